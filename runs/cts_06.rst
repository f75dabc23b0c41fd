cts_06: tree and repair of a fresh placement, the first tree to reach routing
=============================================================================

The design was synthesised and placed again from the committed files (``make
place``, six threads; the scan inputs' func delay at 30% of a core_clk period)
and taken through the tree with ``make cts FLOW_CORES=8`` (corners slow and
fast in one session, ``TNS_END_PERCENT=5``, ``HOLD_SLACK_MARGIN=15``).
The tree step took 25.8 minutes.

.. image:: cts_06.png

The picture is ``4_cts.odb``: 92,245 cells, 6,230 taps and the 20 macros.

Placement, ideal clocks, SS, func (``3_timing.rpt``): core_clk WNS -1.1 ps,
TNS -2.0 ps, 3 endpoints; the lane ports -99.6 ps with ideal lane clocks
(place_05: -78.4 ps), which only the tree's lane clocks can judge.

Setup repair (672 s), SS and FF, placement parasitics:

.. code-block:: text

      Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
        0* |       0 |       0 |        0 | ... | -153.881 |   -13869.9 |   -30618.7 |   1024 | u_sched.u_tags.g_entry\[23\].u_entry_gate.u_icg_split1/ENA
     final |       3 |     703 |        5 | ... |  -12.255 |     -312.2 |      -37.5 |      4 | u_sched.u_tags.reads_out_q\[8\]$_SDFF_PP0_/D

The worst paths before repair are the tag table's entry clock-gate enables;
after repair four endpoints miss, the worst the tag table's read count.

Hold repair (708 s), with the held link flops released and the delay cells
allowed, began with 7,170 endpoints (worst -78.7 ps at bank 9's write data,
total -40.9 ns) and ended with 3,712 hold buffers (+3.0% area), worst -16.9 ps
on the scan input of ``u_fetch.u_fill_fifo.rd_data[3]``, total -89.9 ps. The
log's iteration count ran to 7,170, the number of endpoints that failed at the
start, past the 2,500 set by ``-max_iterations``, so that cap did not bound
this run.

Clock tree at SS, placement parasitics (``scripts/clock_tree.py --estimate``):

.. code-block:: text

   figure                                             ps    limit
   core_clk skew, late side                        119.3       80   FAIL
   core_clk skew, early side                       102.7       80   FAIL
   core_clk insertion (latest sink, late)          433.6      350   FAIL
   lnk_clk0 insertion (late, either edge)          515.5      420   FAIL
   lnk_clk1 insertion (late, either edge)          514.3      420   FAIL
   lnk_clk2 insertion (late, either edge)          515.5      420   FAIL
   lane clocks against each other                    1.2      150   pass

   group              pins  early min  early max   late min   late max
   registers         11910      302.9      376.2      350.9      433.6
   SRAM clocks          22      273.5      328.1      314.2      378.5

The registers alone span 82.7 ps late; the SRAM clocks, fed three levels above
their leaves on purpose, add the rest of the skew figure. Insertion and the
lane clocks are later than cts_02's (413.5 and 461 ps).

Taken on to global and detailed routing (the first full pass).
