final_04: fourth full pass, the trimmed core_clk tree
=====================================================

final_03's placement (``3_place.odb``, unchanged: no flow change acts before
the tree step) was carried through the tree step with the flow at commit
1e7a3a4, which adds the tree trim and the delayed link leaf (runs/cts_09), and
the flow's ``do-cts`` (eight threads), ``do-5_1_grt`` (ten) and
``do-5_2_route``.

Tree step
---------

20.8 minutes. The trim reported:

.. code-block:: text

   Clock tree trim: 596 gates drive their registers, 1788 gate buffers, 40 delay buffers and 816 dummy loads removed
   Clock tree trim: 9 level buffers removed
   Clock tree trim: 9 leaf buffers upsized
   Clock tree trim: SRAM clock buffers fed from 4 buffers of their own

The first attempt stopped with SIGSEGV in ``repair_design`` after the trim,
which had destroyed the removed cells in the tree step's own session: the
resizer's list of drivers still held their pins. The trim now only
disconnects them, and the step before global routing
(``flow/global_route_pre.tcl``) removes them with their empty nets (2,624
cells and 1,837 nets).

Setup repair took core_clk from -166.7 ps to +0.05 ps, and hold repair from
-155.7 ps (2,758 endpoints, TNS -25.7 ns) to -57.4 ps on one scan input
(``u_sched.u_timing.multiplicand_q[8]``, TNS -0.43 ns). The tree, read by
``scripts/clock_tree.py --estimate`` on ``4_cts.odb``:

.. code-block:: text

   core_clk skew, late side                         70.5       80   pass
   core_clk skew, early side                        57.0       80   pass
   core_clk insertion (latest sink, late)          341.9      350   pass
   lnk_clk0 insertion (late, either edge)          397.9      420   pass
   lnk_clk1 insertion (late, either edge)          396.7      420   pass
   lnk_clk2 insertion (late, either edge)          397.9      420   pass
   lane clocks against each other                    1.2      150   pass
   link leaf lead on the mean register arrival      41.0   20-100  pass

Global routing and the stalled detailed route
---------------------------------------------

The first global route (ten threads) had no overflow, 866 mm, and its repair
left setup at -29.9 ps (47 endpoints, TNS -1.2 ns) and hold at +6.3 ps.
Detailed routing (ten threads) then went 29,215, 3,483, 2,483, 128, 25, 16, 15
and 15 violations in its first eight passes (2 hours 42 minutes, 35 GB), every
one left a metal spacing violation between a clock gate's net and a register
it clocks. The tree builder gives its inner nets a non-default rule of double
spacing (``CTS_NDR_200``). In final_03 no net with that rule reached a
register, and after the trim the 596 gate nets did. The route was stopped in
its ninth pass.

The step before global routing now takes the rule off every clock net that
reaches a register (596 nets). The second global route from the same tree
database (ten threads): no overflow, 863 mm, setup after repair -25.0 ps (57
endpoints, TNS -0.90 ns, worst ``u_sched.u_tags.reads_out_q[8]``), hold +7.9
ps with 327 delay cells.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              339488        167612           49.37%             0 /  0 /  0
   M3              720284        305031           42.35%             0 /  0 /  0
   M4              747950        296744           39.67%             0 /  0 /  0
   M5             1026488        187497           18.27%             0 /  0 /  0
   M6              767714        236126           30.76%             0 /  0 /  0
   M7              777402         19178            2.47%             0 /  0 /  0

``scripts/utilization.py`` on ``5_1_grt.odb``: 58.4% (final_03's: 59.6%), and
``scripts/vt_share.py``: SLVT 12.4% of 85,756 cells.
