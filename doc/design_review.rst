Helsingor-WRP design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every finding below was shown with a
failing case, and the design was fixed as the table says. Findings R1 to R15
come from the review of the plan, S1 to S6 from a second reading of ordinary
operation, and P1 to P6 from writing the specification and running the RTL.
Every fix is in the design as it stands. P13 is a look at a change of the
shift constraints that found no failing case, and its row gives the reason.

The last column names what covers each finding. A run name such as
``workload`` is a run of the Helsingor-WRP testbench, described in its section
"Runs". The message
model and the pipeline model are the runs of ``make model`` described in Fence
protocol models, and an assertion is one that the RTL checks in every
testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss queues two or three pixels. When the head hits and every enable
       returns at once, C3 pushes a new pixel in for each one that leaves, so
       the queue never drains, grows with each later miss and overflows at
       the second miss of a band.
     - serious
     - Stages C0 to C3 restart only once the replay queue is empty, which
       fixes its depth at one stall's pixels.
     - ``stalls``, the pipeline model (fault 1) and the queue depth assertion
   * - R2
     - With entries freed per cell, a line with v0 mod 8 = 7 needs 20 to 22
       entries a cell at 32 entries. The walker waits for the current cell's
       last pixel, which is frozen behind the next cell's first miss, whose
       tile is never allocated, and the fence deadlocks.
     - serious
     - The walker works one span of eight pixels at a time, in the order that
       pixels use tiles, and frees an entry when the last pixel of its last
       span passes C7. No span may touch more than a quarter of the table.
     - ``mesh`` (v0 mod 8 = 7 on every line, at 64 entries), the
       quarter-table assertion and the message model (fault 6)
   * - R3
     - A 72-pixel cell at a source slope of 0.2 spans 15 rows, so its bounding
       box fetches 30 tiles where the line touches about 12, and a band
       reaches 38,900 beats (57,700 core cycles).
     - serious
     - Per-span walk of R2, and stated mesh limits (scale 1.25, slope 0.25,
       color spread 12 texels, 4 in v below 48 entries). A uniform band at
       the limits needs 30,840 beats (model estimate) and meets its deadline.
     - ``workload`` (FETCH_BEATS 19,703, as the model counts) and ``mesh``
       (slope 0.2 with a zigzag)
   * - R4
     - One valid bit a half cannot tell a fill in flight from a half never
       requested. Read as a miss, the tile gets a second entry and a key hits
       two entries. Read as a hit, the other half is never fetched and the
       band goes black.
     - serious
     - One entry a tile, with each half absent, requested or valid. A missing
       half of a resident tile is requested into the same slot.
     - ``mesh``, the message model (fault 1), the assertion that no key
       matches two entries and the testbench fabric's check that no tile half
       is read twice
       at once
   * - R5
     - Back-pressure keeps the warp within 512 pixels of the link, so from a
       full FIFO one fill of 1.0 us empties it after about 980 cycles and the
       band goes black although half the band is spare.
     - serious
     - The margin is the FIFO's 480-pixel reserve. The specification derives
       the tolerated round trip (lens case 376 fab cycles at 64 entries,
       model estimate) and states it as a requirement on the fabric.
     - ``workload`` at 412 ns (no late band) and ``fabric_over`` at 562 ns
       (band 0 late)
   * - R6
     - On a nearly level line the step rounding carries v across a half
       boundary inside a cell whose end vertices lie in the upper half, so
       pixels read a half that was never requested.
     - serious
     - The walker takes its span bounds from the interpolator's exact
       fixed-point arithmetic.
     - ``mesh`` (rounding below a half edge and below tile edges) and the
       assertion that every miss of a looked-up pixel is on a requested half
   * - R7
     - The bank read clocks run while C6 and C7 are stalled, so the banks read
       pixel A's address again and C7 takes A's texels as B's at release.
     - serious
     - A bank read is enabled only with its stage, and each macro model holds
       its read data while its read enable is low.
     - ``workload`` in normal mode and ``stalls``, compared pixel by pixel
   * - R8
     - An abandoned band leaves entries whose last use is in that band, so
       none is freed and every later band is late. A fab reset alone leaves
       pending entries pending for ever. After a core reset alone, fills of
       old reads land in reallocated slots.
     - serious
     - Abandoning frees the band's entries (pending ones when their fill
       lands). The core frees every requested half once the fab side is out
       of reset. After a core reset alone the fab side counts the old reads
       and drops their beats.
     - ``late``, ``reset_core`` and ``reset_fab`` (1, 20 and every entry
       pending), ``fabric_over`` and the message model (faults 2 to 5)
   * - R9
     - About 15 pixels of an abandoned band sit in the replay queue and the
       frozen stages, complete ahead of the next band and shift it by 15
       pixels until a core reset.
     - serious
     - Abandoning clears every stage's valid bit, the replay queue and the
       pack register. The first FIFO word of each band carries a band mark,
       and the link drops words until the mark of the band it owes.
     - ``late``, ``fabric_over`` and the pipeline model (fault 3)
   * - R10
     - With one buffer at each port, edge pairings and 5% OCV spread a lane's
       data minus clock over about ±20 ps at SS, and with 25 ps setup
       uncertainty the matched launch misses the late side by about 5 ps.
       Taken as 3% of the lane period, the uncertainty would leave 21.5 ps.
     - serious
     - The lane clocks keep core_clk's 25 ps, as they add no jitter of their
       own, and get a designed lag of 6 to 11 ps at SS. Every launch flop and
       port buffer is the same cell, the wires are equal and repair leaves
       them alone.
     - sign-off's port check of ``lnk_d*`` in func at SS and FF, and the
       per-lane skew report, both on the routed design
   * - R11
     - Sinks 255 um from the east core_clk pin sit at about 285 ps, so a
       balanced link leaf puts the lane clocks at 403 to 423 ps against a
       420 ps limit.
     - minor
     - The link leaf gets its own insertion target about 60 ps below the rest
       of the tree, inside the 80 ps skew.
     - the project's clock script at SS, after clock tree synthesis
   * - R12
     - At 64 entries the cells come to 7,960 to 8,360 um², 57 to 60% of a
       225 × 140 um core after repair.
     - minor
     - The core is sized from synthesis at 56% utilization with the growth
       seen in the trial placement.
     - ``make floorplan-check`` on the placed design
   * - R13
     - Vertex rows of 372 bytes packed end to end shift every odd row by two
       16-bit lanes, and rows 10 and 11 cross a 4 KB boundary.
     - minor
     - Each row is a 512-byte record, read as one 12-beat burst.
     - ``stalls`` (rows 10 to 12 read)
   * - R14
     - The platform's fakeregfile_128x64 model has one clock and the wrong
       ports, its writes and fakeram_256x64's OR old and new data, and
       fakeram7_64x256's is an empty stub.
     - minor
     - Each wrapper has its own model with the LEF's port names and plain
       writes.
     - ``stalls`` (slots refilled, basis words reused) and sign-off's check of
       model against LEF
   * - R15
     - The platform marks the scan flops and ICGx1 as don't-use.
     - minor
     - The flow overrides the list and marks DFFHQx4 instead.
     - scan check of ``make floorplan-check``
   * - S1
     - One state a half for all three colors would read every half that any
       color touches for all three, and the steepest allowed band would need
       69,936 beats (model estimate), more than a band's AXI time.
     - serious
     - Each (half, color) of a tile has its own state, so a beat is read only
       for the color that needs it.
     - ``mesh`` (colors 0, 5 and 10 rows apart) and ``workload``
       (FETCH_BEATS)
   * - S2
     - A sample with no time of its own would be extrapolated from its
       arrival, and the transport delay before sending would never be
       predicted.
     - serious
     - The sample carries its age in sender ticks, which POSE_TICK converts
       to core cycles, and the core adds the cycles since the sample arrived.
     - ``pose``
   * - S3
     - With a one-bit band mark, a band abandoned just as its first word is
       written would leave a mark that the link takes as the next band's.
     - serious
     - The band tag sits beside the mark, and the link accepts only the mark
       of the band it owes.
     - ``late_edge`` and the pipeline model (fault 5)
   * - S4
     - A fab reset during the mesh reads would lose beats that the blend
       waits for, and every later band would go black.
     - serious
     - The blend drops partial rows and reissues its reads once the fab side
       is out of reset. A band without a complete mesh at its warp start goes
       black, and later bands run normally.
     - ``reset_fab`` (during a mesh fetch) and ``reset_sweep`` (every fab cycle
       of a mesh burst)
   * - S5
     - An abandon that cleared every valid bit would also clear the next
       band's first pixels behind the late band.
     - serious
     - Every pixel carries its band tag, and an abandon clears only pixels of
       the late band.
     - ``late`` and the pipeline model (fault 4)
   * - S6
     - Under back-pressure the warp runs at the link's rate, so BAND_CYCLES
       could not show the 36,000-cycle limit.
     - minor
     - CTRL.bp_off removes back-pressure and the deadline, and BAND_CYCLES
       is read in that mode.
     - ``workload`` (BAND_CYCLES 35,172 at 125 ns)
   * - P1
     - The first coordinate of a band always misses, because its tiles are
       still on their way, so the first pixel reaches the FIFO one round trip
       after the first coordinate and the 15-cycle latency never holds.
     - serious
     - The band's first coordinate waits for the reads of its first two spans, the
       previous band's last FIFO word and almost-full low. LATENCY then reads
       15.
     - ``workload`` (LATENCY 15 in both modes)
   * - P2
     - The blend for band b+2 starts at band b+1's warp start and writes the
       half of the band mesh that band b, still finishing about 2,800 cycles
       later, is reading.
     - serious
     - Each band's mesh has its own 32 words of the band mesh memory, so bands
       b and b+2 share a macro but not words. Only the blend's writes wait,
       until the band four before has released its part.
     - ``stalls`` and ``mesh`` (consecutive bands compared pixel by pixel)
   * - P3
     - A vertex row of more than 32 vertices does not fit the 12-beat burst,
       so H_ACTIVE above 2232 loses the right-hand cells.
     - minor
     - H_ACTIVE is limited to 2232.
     - the configuration limits of the interface
   * - P4
     - At 32 entries the lens case keeps BAND_CYCLES within 36,000 only for a
       round trip under 81 ns. The RTL at 32 entries measured 50,474 cycles at
       125 ns.
     - serious
     - TAG_ENTRIES is 64.
     - ``workload`` at 64 entries (35,172 cycles at 125 ns)
   * - P5
     - With one tag a tile read and 128 tags, the fetch unit capped the reads
       in flight near 146, and the lens band went black at a 412 ns round
       trip with entries free.
     - serious
     - The fetch unit keeps 96 records of a slot and a six-unit mask, so up
       to 576 tile reads can be in flight.
     - ``workload`` at 412 ns and ``fabric_over``
   * - P6
     - A band start that waited only for the halves of its first span's
       entries also waited for halves that later spans had requested into
       the same entries, and small-panel bands went black from pixel 0.
     - serious
     - The first coordinate waits for every read requested up to the end of
       the second span's lookups, counted in request order.
     - ``stalls``, ``mesh`` and ``late``
   * - P7
     - In the routed and extracted block (run final_01, SS) the search for the
       lowest free tag entry sat between the used flags and the request
       record. The path from ``u_tags.used_q`` to ``u_request.a_slot_q`` had
       14 cells and missed setup by 73.6 ps, with 816 failing endpoints and a
       TNS of −14.97 ns.
     - serious
     - The lowest free entry and a flag that one exists are registered a
       cycle ahead, searched without the entry that the walker takes in the
       same cycle, and the walker allocates from those registers. A freed
       entry can be allocated one cycle later than before.
     - the allocation assertion (one entry, not in use) and the tag
       assertions in every run, ``workload`` (BAND_CYCLES 35,174 at 125 ns,
       LATENCY 15, FETCH_BEATS 19,703), ``stalls`` and ``mesh``, the
       pipeline model, whose walker allocates only an entry that has been
       free for a whole cycle, and setup at SS in the next routed run
   * - P8
     - A probe of the bench's surviving mutants found that when the core saw
       CTRL.enable fall in the cycle in which a band's walk or pixel stream
       launched, neither abort was raised, because the stream was not active
       yet. The stream ran on through the stop (62 tile reads while
       disabled), and every band after the next enable went black.
     - serious
     - The scheduler launches no walk or pixel stream in the cycle that
       enable falls.
     - ``late``, whose stop sweep clears CTRL.enable in the walker's and the
       pixel stream's launch cycles and fails on the scheduler before the
       change (92 reads between a stop and the next enable)
   * - P9
     - The link leaf, fed two levels above the launch flops' first leaf, put
       the lane clocks at 491 ps against 420 (final_01, extracted), and the
       tree step had moved the core mux to the middle of the die, so the
       port's driver drove the 23 fF trunk.
     - serious
     - The clock muxes are held beside their pins through the tree step and
       drive their trees through a BUFx16f. The launch flops and lane
       dividers take their own leaf from the core mux's output and lead the
       tree by 150 to 350 ps (20 to 100 ps since P12, 40 to 300 ps since P13). Every path into a
       launch flop starts at the link's serializer registers.
     - ``scripts/clock_tree.py`` (lane clocks and the lead), ``link_skew.py``
       (every lane pin at SS and FF) and setup on the launch flops at
       sign-off
   * - P10
     - The grid was sized for 100 mW, and final_01 drew 166 mW. The static
       drop read 7.66% on VDD and 6.06% on VSS against 3%, worst beyond the
       last bump column at the east edge.
     - serious
     - M8 and M9 straps of 2.0 um at an 8 um pitch for the pair, the bump
       array centred on the core, and every strap under a pad fed.
     - sign-off's ir check (2.66% and 2.55% in a trial on final_01's
       database) and the next routed run
   * - P11
     - In final_01 to final_03 (extracted, SS) the core_clk insertion was 424
       to 454 ps and the skew 118 to 134 ps. The tree builder put two buffer
       levels behind every clock gate, delayed the ungated register tree by
       two delay buffers to meet them, and hung ten SRAM clock buffers on one
       level-2 node, whose two branches came 20 to 40 ps late.
     - serious
     - A trim step after the builder: each gate drives its own registers, the
       gate buffers, delay buffers and dummy loads are removed, the SRAM
       buffers on a node get a feed buffer of their own, and one level comes
       out of each branch (run cts_09: 70.5 ps and 343.8 ps, estimated;
       final_04, extracted: 94.2 ps and 372.1 ps, both still over).
     - ``scripts/clock_tree.py`` on the extracted final (every core_clk sink
       with the SRAM clock pins), sign-off's clocks check (slew at every
       sink) and the scan flush, which shifts every chain through the new
       tree at gate level
   * - P12
     - In shift the lane pins are timed for hold from the mean scan_clk
       arrival, and the link leaf led it by 312 ps, so the lane pins missed
       output hold by 149.1 ps at SS and 122.3 ps at FF (final_03).
     - serious
     - With the trimmed tree the leaf is delayed by seven BUFx2 stages to a
       lead of about 40 ps, which keeps the lane clocks under 420 ps. In
       final_04 (extracted) the lead is 55.5 ps, the lanes 385 to 387 ps,
       and output hold in shift is met at SS and short by 13.2 ps at FF, a
       miss that stays open.
     - sign-off's slack check in shift at SS, TT and FF, and
       ``scripts/clock_tree.py`` (lane clocks and the lead)
   * - P13
     - In shift the lane pins now count from the link leaf's own clock
       (``scan_link_clk``) and not from the core tree's mean. A one-reviewer
       look at the shift constraints for a path that this reference hides
       found no failing case. A chip register on ``scan_clk`` that captured a
       lane pin in shift would see the pin up to the lead (about 75 ps at FF)
       earlier than the old budget said, but in shift the pins carry chain
       data and no lane clock, so nothing outside captures them. The chain
       hops between the leaf and the core tree are still timed, as paths
       between two clocks of one source with the common path credited, and
       read the same as before on release 1.2's database (+21.5 ps out of the
       leaf and +29.8 ps between its flops, FF). No chain begins or ends on the leaf. A
       netlist change that put another cell type or a second register behind
       a lane pin would move the reference silently.
     - minor
     - The shift constraints find the leaf from the lane pins and stop if a
       path to a lane pin starts anywhere but at a register clock pin, or at
       other than 21 registers. The integration notes say that the lane pins
       carry chain data in shift and are not to be captured.
     - sign-off's slack check in shift at SS, TT and FF (the lane pins and the
       chain hops), its clocks check (port skew of ``scan_link_clk``), and
       the hand-off shift SDC, which names the reference register
   * - P14
     - Odd lane parity, the ECO of ``eco/parity/``, inverts each lane's bit 11
       on its way into the launch flop. A one-reviewer look for a state in
       which the inverted bit breaks something found one case at the pins. A
       core reset clears the launch flops and lane dividers at one edge, so
       the wires are 0 and the lane clocks low while it lasts, and no word is
       sent. When it ends, ``lane_word`` and ``phase`` start at 0, so the first
       word is 0x800, which is odd. With CTRL.enable 0 every lane sends 0x800
       where the frozen design sent 0. In the rest of a late band the color is
       0 with de 1, and the parity is formed even from those bits and then
       inverted, so lane 2 sends 0x400, still odd. In shift the launch flops
       take SI and the copied gates lie only on their D paths, so the chains
       are unchanged, although four of the ten rerouted nets (the QN of the
       three word flops and of ``phase``) also carry a chain hop. The failing
       case is a reset that lands on the edge that launches the second unit
       interval. That word ends with bits 5:0 at 0, so it is even whenever
       the bits that were cut had odd parity. The frozen design cut words in
       the same way.
     - minor
     - None in the RTL, because the launch flops must clear at once to hold
       the wires at 0 in reset. A receiver must ignore the parity of the last
       word before a core reset stops the lane clocks, and the bench judges
       every word from the first one after a reset and skips only that one. The
       interface must give the idle word 0x800 and this rule from release
       1.4.
     - ``reset_core``, ``reset_sweep`` and ``power_up`` with the patched
       receiver, which judges the first word after every reset (all 12 runs
       fail on the frozen RTL with words 000 000 000), ``reset_reg`` and
       ``late`` (0x800 on each lane while disabled), ``late`` and
       ``late_edge`` (black with de 1), and sign-off's slack check in shift
       on the ECO database (runs/parity_01.rst). ``scripts/scan_flush.py``
       shifted all 16 chains of release 1.4's final netlist
       (runs/release_1_4.rst).
