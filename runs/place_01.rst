place_01: first placement on the designed floorplan
====================================================

A netlist taken before the area work on ``wrp_fetch`` and ``wrp_pose`` was
placed on the 251.4 x 157.1 um core (53% utilization at the floorplan) with the cache pairs on the north edge, the
basis and band memories on the south edge and the output FIFO at the east.
Timing at SS 0.63 V 100 C in func, placement parasitics, ideal clocks:

.. code-block:: text

   wns max -212.30
   tns max -41238.11
   core_clk       -212.3     -39696.0      916
   lnk_clk0       -101.9       -517.0        6
   Startpoint: u_blend.r_tag[2]$_DFF_P_      Endpoint: u_blend.operand_a[16]   -212.3
   Startpoint: u_coord.u_setup.diff_line[2]  Endpoint: u_coord.u_setup.line_q  -185.0

The worst paths are the blend's operand select into its shared multiplier and
the setup engine's line multiply, both long ripple adders after a wide select.
The lane-clock paths miss by about 100 ps because the launch flops were not yet
placed beside their pins. Placement repair was added as a hook after detailed
placement for place_02.

.. image:: place_01.png
   :width: 480
