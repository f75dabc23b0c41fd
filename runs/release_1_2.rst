release_1_2: setup met with useful skew and centred lane clocks
===============================================================

Release 1.2 is commit 25156d7, which holds its record (``runs/signoff.csv``)
and ``signoff/pending``. Its database was built by ``make signoff THREADS=13
ECO_CORES=14`` in a fresh clone of 043f22b, whose flow files are those of
25156d7, and judged in that checkout, moved to 25156d7, by ``signoff run
signoff/wrp.toml --release -j 10``. The block is not signed off: the lane
pins' hold in shift and the clock tree's insertion remain (below).

.. image:: release_1_2.png

The routed database of variant ``base``, and every stage before it, was
reused from release 1.1's build. ``make signoff`` now keys those stages on
the content of everything that they read (the RTL, ``design.json``, ``flow/``
but the ECO scripts, the installed flow and platform, the tools' versions and
the pinned thread counts). Between bc84e51 and 043f22b only ``flow/eco.tcl``
changed among those files, so the key of release 1.1's build was written into
a copy of it, and the flow's make found every stage up to date; it drew
``base``'s GDS again (18 s), which the ECO does not read. Release 1.1 had
rebuilt this database from an empty folder (placement checksum
``f9a3f58c1d11f851a699``). Changing any keyed file was seen to give another
key and to remove the old one, so that every stage runs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - reuse check, placement report, base's GDS
     - 3 min
   * - sign-off's parasitics of ``base``
     - 5 min
   * - ECO repair (``flow/eco.tcl``)
     - 6 min
   * - ECO routing: first attempt blocked by 3 held nets, second clean
     - 43 min
   * - ECO final stage and GDS
     - 9 min
   * - sign-off run (-j 13)
     - 41 min
   * - views, link report and own scripts
     - 19 min

127.5 minutes in all. The ECO of ``make signoff`` is the one that runs/eco_03
tried up to its repair:

.. code-block:: text

   ECO: slack before, worst over the slow and fast corners
   worst slack max -28.7
   ECO: 44 capture registers skewed
   ECO: slack after the clock edits, worst over the slow and fast corners
   worst slack max -8.6
   tns max -28.9
   ECO: slack after, worst over the slow and fast corners
   worst slack max 5.4
   worst slack min 0.8
   ECO: 246 instances new or changed, 69 swapped to another flavor in place and left wired, 1 removed, 10 more nets with changed pins, 245 nets rewired
   ECO: 0 routing violations left
   ECO: wiring of 87254 held nets unchanged, 489 nets routed

make signoff's sign-off run
---------------------------

``signoff run signoff/wrp.toml -D variant=base-eco -j 13``:

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 352 s
           fail output_hold/shift/FF: -0.018925 ns (at least 0), u_link.lnk_d1[1]$_SDFF_PN0_/QN to lnk_d1[1]; 21 of 112 endpoints miss, by 0.3792 ns in all
   PASS  clocks       19 of 19 items passed, 1763 s
   PASS  rtl          7 of 7 items passed, 2466 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.000775, recorded as -0.030731 (within 0.0168)
   SIGNOFF FAIL wrp (not signed off): 27 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The record failed because setup moved from
-30.7 to +0.8 ps. ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same database wrote the new figures, and 25156d7 holds them:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - Setup, worst (SS, func)
     - -30.7 ps on 25 endpoints
     - +0.8 ps (``l2_match_q[18]`` to ``reads_out_q[6]``)
   * - Lane outputs, setup at SS
     - -5.8 ps on 18 of 93
     - +2.8 ps
   * - Hold, worst
     - -27.1 ps (shift, FF, AXI, pose and lane outputs)
     - -18.9 ps (shift, FF, the 21 lane pins)
   * - Clock slew at TT
     - 63.9 ps on 2 sinks
     - met
   * - Cell area
     - 13,046.7 um2
     - 13,052.9 um2
   * - Power (TT, bench workload)
     - 158.3 mW
     - 158.4 mW
   * - core_clk skew, insertion
     - 81.4 ps, 364.4 ps
     - 78.9 ps, 361.5 ps
   * - Lane clocks
     - 385.3 to 386.8 ps
     - 394.8 to 396.3 ps
   * - Link data minus lane clock
     - -20.5 to +20.8 ps
     - -29.9 to +12.2 ps

The release run
---------------

``signoff run signoff/wrp.toml --release -j 10`` in the same checkout at
25156d7, on the same database (56 minutes, rtl the longest check):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        47 of 48 items passed, 282 s
           fail output_hold/shift/FF: -0.018925 ns (at least 0), u_link.lnk_d1[1]$_SDFF_PN0_/QN to lnk_d1[1]; 21 of 112 endpoints miss, by 0.3792 ns in all
   PASS  clocks       19 of 19 items passed, 1854 s
   FAIL  rtl          3 of 6 items passed, 3356 s
           fail outputs: 1 of 106 outputs differ from the RTL: pose_ready
           fail registers: 2984 of 14519 registers' next states differ from the RTL: u_sched.u_band.pix_band[0], u_sched.u_band.pix_band[1], u_sched.u_band.pix_start, u_sched.u_band.pix_wait_q, u_sched.u_tags.first_done_q and 2979 more
           fail macros: 34 of 2874 macro inputs differ from the RTL: u_xbar.g_bank[9].u_bank.u_macro/raddr_in[0], u_xbar.g_bank[9].u_bank.u_macro/ren_in, ...
           note: 25 registers of the final netlist have no partner: u_coord.u_pixel.pixel_index[0], ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL wrp (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 17 figures equal to 25156d7's record. Slack
fails because a release admits no open item, on the lane pins' hold in shift
alone. The rtl check failed here on the files that make signoff's run had
passed an hour before (7 of 7), with the signature of its two earlier
failures (``pose_ready``, ``pix_band``, ``pix_start``, ``pix_wait_q``, the
34 SRAM inputs, ``pixel_index`` without a partner); it now stands at six
passes and three failures, and every failure has come in a release run or a
whole run. Its ``tool:`` row, which a release does not admit, stays.
``scripts/rtl_cosim.py``, which stands in for it, passed on this database's
final netlist (16,703 core cycles, 4 bands, 0 mismatched output samples and
0 mismatched macro edges, 624 s). Every other check passed.

Own scripts and the link report
-------------------------------

.. code-block:: text

   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -29.9 to +12.2 ps over SS and FF (window +-40)
   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 87 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 22 s
   clock_tree: FAIL, core_clk skew 78.9 ps, insertion 361.5 ps, lanes 394.8 to 396.3 ps, lane spread 1.6 ps, link lead 62.7 ps
   vt_share: PASS, SLVT 10738 of 85952 cells, 12.5% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

The useful-skew buffers stay 3 ps or more before the latest register clock,
and the tree's insertion fell by 2.9 ps; which of the ECO's edits moved the
latest sink was not traced. The lane clocks took the 8.6 ps of their RVT output
buffers and stay inside 420 ps.

What is left
------------

- Hold in shift on the 21 lane pins, -18.9 ps at FF (-20.7 ps before). They
  launch from the link leaf, which leads the core tree's mean arrival by
  62.7 ps so that the lane clocks meet 420 ps, and every port in shift is
  timed from that mean. A cell delay in the leaf buys about 1 ps at FF for
  2.7 ps at SS (runs/cts_09). A delay made of wire, which is the same at SS
  and FF, is the step that has not been tried.
- core_clk insertion, 361.5 ps against 350 ps, after three attempts on the
  tree.
- The second ECO round stops in the resizer (runs/eco_03) and is not part of
  the flow.
