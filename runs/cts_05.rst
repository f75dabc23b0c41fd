cts_05: SRAM clock buffers at their pins, delay cells for hold (cut off in hold repair)
=======================================================================================

place_05's database was taken through the tree with the changes that cts_04
called for (``flow/cts_post.tcl``): each SRAM clock buffer stands at its pin
and is fed three levels above the nearest register leaf, hold repair may use
the delay cells HB1 to HB4, and its buffer share is capped at 8%. Corners slow
and fast in one session, 4 threads, ``TNS_END_PERCENT=5``,
``HOLD_SLACK_MARGIN=15``.

Figures below were read off the run's log while it ran; the machine that ran
it was replaced before the run ended, so the log and the database after setup
repair (``4_1_setup.odb``) are gone, and there is no layout picture.

Setup repair (2,002 s) ended at SS with WNS -46.1 ps, TNS -508 ps and 9
failing endpoints, against 339 failing endpoints after cts_04's setup repair:
the SRAM clocks now lead their registers, so the read data of the cache and
the tag table gain time. The worst path ran from ``scan_in[11]`` to the scan
input of ``u_fetch.cache_wdata[69]``, a flop on fab_clk at a chain head: the
func constraints gave the scan inputs half a core_clk period from the mean
register arrival, and that reference carries about 375 ps of tree latency,
which the crossing bound's ``-ignore_clock_latency`` does not take off. Before
repair the same head missed its 841.7 ps bound by 65 ps.

Hold repair began with 7,288 failing endpoints, worst -76.6 ps, total -39.6 ns
at the worse corner. By iteration 1,880 it had brought the total to -654 ps
for 0.9% more area, with the worst endpoint stuck at -33.4 ps on the scan input
of ``u_coord.u_setup.read_state[3]``. The run ended there, when the machine
stopped; no tree database was written.

Changes for the next tree: the scan inputs' func input delay is 30% of a
core_clk period (``constraints/wrp_func.sdc``, and the port budget in the
sign-off configuration); hold repair is capped at 2,500 iterations, so a path
it can't mend ends it; the stock repair after global routing is skipped
(``flow/config.mk`` says why).
