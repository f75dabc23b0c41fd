place_04: filter registers held in regions under their banks (stopped)
=======================================================================

The floorplan check finds the green and blue filters' registers centred at
x 231.9 and 238.8 um, beside the output FIFO at the east edge, instead of
under their cache banks (96.2 to 159.6 and 190.1 to 253.6 um). After flat
synthesis only a filter's registers keep the unit's name, so this trial put
each filter's registers (77, 62 and 62 cells) in an inclusive region 30 um
deep under its color's banks, made with ``odb::dbRegion_create`` and
``odb::dbGroup_create`` in a hook before timing-driven global placement of
the landing netlist. The combinational cells between them were left free.

The placer did not converge. The main region's overflow stayed near 0.92
while the regions settled, where the same netlist without regions had fallen
to 0.41 by iteration 390:

.. code-block:: text

   iteration   overflow (main)   with regions
         100            0.8260         0.9086
         200            0.7769         0.8528
         300            0.4319         0.9314
         390            0.4109         0.9209

The run was stopped at iteration 390 and the hook was dropped. The previous
attempt, with regions over each filter, diverged the same way (GPL-0307).
The item stays open as floorplan_filters. A region can hold a whole filter
only when its combinational cells keep the unit's name, which needs a
hierarchical synthesis of the filters; that has not been tried.
