place_02: placement with setup repair after detailed placement
===============================================================

The RTL as it stood before the fetch-record and band-start fixes (TAG_ENTRIES
64, the area versions of ``wrp_coord``, ``wrp_fetch`` and ``wrp_pose``) was
synthesised to 76,442 cells (62,653 without buffers, inverters and ties; 16.1%
SLVT) and placed on the 251.4 x 157.1 um core, 55% utilization at the
floorplan. A hook after detailed placement ran ``repair_timing -setup`` with
placement parasitics and legalised the result.

.. code-block:: text

   [INFO RSZ-0045] Inserted 226 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 2791 instances: 734 up, 0 up match, 0 down, 2057 VT
   wns max -120.17
   tns max -13070.59
   core_clk       -120.2     -11477.2      314
   lnk_clk0       -100.3       -529.6        6
   Startpoint: u_blend.c_tag[2]   Endpoint: u_blend.c_result[16]   -120.2 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - WNS, core_clk, ps
     - -212.3
     - -120.2
   * - TNS, ps
     - -41,238
     - -13,071
   * - failing core_clk endpoints
     - 916
     - 314

Repair stopped improving the worst path after about 4,000 iterations (23
minutes). The worst path is the blend's accumulate stage: the stage tag
selects among the blended values and the pose offsets, and a 14-bit add with
a carry in from the lower half then feeds ``c_result``, all in one cycle. The
fix belongs in the RTL: register the selected operand one stage earlier (the
blend has 72,000 cycles a band, so the latency costs nothing).

The lane-data paths miss by about 100 ps because clocks are ideal here and the lane clock's own launch
through its divider flop is not counted until the tree is built; they are
judged after clock-tree synthesis.

Not checked: hold (waits for the tree), the fast corner and the shift mode.

.. image:: place_02.png
   :width: 480
