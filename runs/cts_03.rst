cts_03: repaired tree of the re-pipelined RTL (stopped in hold repair)
======================================================================

place_05's database was taken through the tree again with cts_02's fixes
(no hold check from scan_en, SRAM clocks a level early, SLVT tree, buffered
enables) and with repair after the tree: setup over the worst 5% of the
failing endpoints, then hold, both corners in one session.

Setup repair took WNS at SS from -94.9 to -25.9 ps and left 339 failing
endpoints, the worst in the tag table's read count:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.870 |   -11785.4 |   -26484.5 |   1116 | u_sched.u_tags.g_entry\[28\].u_en
     864+ |       7 |     431 |        8 |      1 |    25 |    +0.0% |  -25.923 |    -1730.5 |     -294.2 |    339 | u_sched.u_tags.reads_out_q\[6\]$_

Hold repair started at -73.2 ps and -28.0 ns, against -268.0 ps and -681.6 ns
in cts_02's first build, so the scan_en exception removed the false misses.
The worst hold miss is a cache bank's read address (``u_xbar.g_bank[9]``
``raddr_in[1]``), which stayed at -58.4 ps while 2,123 buffers took the total
to -6.4 ns. Then the resizer stopped, as in cts_02:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -73.172 | -28045.271 | u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
     1350 |       0 |    2123 |            0 |    +0.7% | -58.350 |  -6354.032 | u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_filter_b.blend_sum\[9\]$_DFF_P_/QN'.

Cause, read in the database: that register's output also drives the scan
input of ``u_link.lnk_d1[5]``, a link launch flop that the flow keeps from
repair (dont-touch), and the hold miss is on that scan path. The resizer
finds no load that it may buffer and stops instead of skipping the path. The
same net stopped cts_02's first build.

Fix, not yet built: give every link launch flop a buffer beside its scan
input, in ``flow/link_place.tcl`` as for its output, so the scan path into a
held flop ends on a cell that repair may pad, and keep hold repair off the
held flops' own scan pins in the flow's constraints. The SRAM address hold
needs its own look: bank 9's read clock is still the latest SRAM clock (413.5
ps in cts_02) although it is fed a level early.

No database was written by this run, so there is no repaired tree yet.
