cts_04: repair after the tree with the held flops released for hold (stopped by hand)
=====================================================================================

place_05's database was taken through the tree with ``flow/cts_post.tcl``
changed so that setup repair runs first with the link launch flops held, and
hold repair then runs with those flops released (their output nets stay
dont-touch). Corners slow and fast in one session, 8 threads,
``TNS_END_PERCENT=5``, ``HOLD_SLACK_MARGIN=15``.

Setup repair gave cts_03's result again (the run repeats at a fixed thread
count): WNS at SS from -94.9 to -25.9 ps, 339 failing endpoints, worst at the
tag table's read count (``u_sched.u_tags.reads_out_q[6]``).

Hold repair passed the point where cts_03 stopped (RSZ-3009 at iteration
1,350), so releasing the held flops cured that crash. Its course, from the log
(iteration, buffers added, worst slack and total at the worse corner):

.. code-block:: text

   iteration  buffers  area    WNS (ps)   TNS (ps)   worst endpoint
           0        0  +0.0%   -73.172  -28045.271  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
        1000     1740  +0.5%   -58.350   -9166.869  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
        2000     2805  +0.9%   -58.350   -4404.420  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
        5000     5861  +1.8%   -58.350   -4049.165  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
        7000     7802  +2.4%   -58.350   -3966.940  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
        7750     8940  +2.8%   -13.016    -654.662  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[2]
        8250     9941  +3.1%   -13.016     -61.582  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[2]
        8750    10543  +3.3%   -13.016     -61.582  u_xbar.g_bank[9].u_bank.u_macro/raddr_in[2]

From iteration 2,000 to 7,000 about 5,000 buffers moved the total by less
than half a nanosecond, and from 8,250 on each iteration added a buffer with
no change at all. The run was stopped at iteration 8,760; the repair runs
inside the tree step, so no database was written.

Cause, read at FF on the unrepaired tree of the same placement
(``base/4_cts.odb``, placement parasitics, ``constraints/wrp_func.sdc`` with
the tree built): 2,102 endpoints miss hold, worst -72.5 ps, total -24.8 ns.
1,314 are scan inputs, 404 functional register inputs (``u_fetch.cache_wdata``
249, ``u_pose.hold`` 128 among them), 71 SRAM read-address pins and 313 SRAM
write-data pins. The worst is bank 9's read address:

.. code-block:: text

   u_xbar.bank_raddr[64]$_DFF_P_/CLK                          206.8  (gated leaf)
   u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]                256.6  data arrival
   clkbuf_3_7_0_core_clock_regs/Y        BUFx8   28.2 fF        181.8
   clkbuf_sram_u_xbar_g_bank_9__..._rclk/Y  BUFx12  37.5 fF      221.4
   u_xbar.g_bank[9].u_bank.u_macro/rclk   slew 129.2, wire 56.7  278.2
   library hold time                                            50.0
   slack                                                       -72.5

The SRAM clock buffer stood at the leaf buffer that it copies, and drove 37.5
fF of wire to the macro's clock pin, so the macro was clocked 70 ps after the
register that launches its address, against the 50 ps hold of the macro.

Changes for cts_05 (``flow/cts_post.tcl``): each SRAM clock buffer stands at
its pin, just outside the macro's halo, and is fed three levels above the
nearest register leaf; hold repair may use the kit's delay cells HB1 to HB4
(LVT, RVT), which the platform's don't-use list bars; hold repair's buffer
share is capped at 8%; the database after setup repair is written as
``4_1_setup.odb``.
