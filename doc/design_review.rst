Helsingor-WRP design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every finding below was shown with a
failing case, and the plan was fixed as the table says. Findings R1 to R15
come from the review of the plan, and S1 to S6 from a second reading of
ordinary operation. The last column names the testbench run or check that
covers each finding. Names of the form "run ..." are testbench runs to be
listed in ``tb/README.rst``.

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
     - run with two misses four cycles apart, a miss during a replay and
       back-to-back misses at the queue head; Murphi pipeline model
   * - R2
     - With entries freed per cell, a line with v0 mod 8 = 7 needs 20 to 22
       entries a cell at 32 entries. The walker waits for the current cell's
       last pixel, which is frozen behind the next cell's first miss, whose
       tile is never allocated, and the fence deadlocks.
     - serious
     - The walker works one span of eight pixels at a time, in the order that
       pixels use tiles, and frees an entry when the last pixel of its last
       span passes C7. No span may touch more than a quarter of the table.
     - run of a line with v0 mod 8 = 7 at 32 and 64 entries; quarter-table
       assertion; Murphi models at the smallest table
   * - R3
     - A 72-pixel cell at a source slope of 0.2 spans 15 rows, so its bounding
       box fetches 30 tiles where the line touches about 12, and a band
       reaches 38,900 beats (57,700 core cycles).
     - serious
     - Per-span walk of R2, and stated mesh limits (scale 1.25, slope 0.25,
       color spread 12 texels, 4 in v below 48 entries). A uniform band at
       the limits needs 30,840 beats (model estimate) and meets its deadline.
     - ``model/wrp_model.py beats``; run of the lens_mesh case printing
       FETCH_BEATS
   * - R4
     - One valid bit a half cannot tell a fill in flight from a half never
       requested. Read as a miss, the tile gets a second entry and a key hits
       two entries. Read as a hit, the other half is never fetched and the
       band goes black.
     - serious
     - One entry a tile, with each half absent, requested or valid. A missing
       half of a resident tile is requested into the same slot.
     - Murphi message model with a lookup during a fill; assertion that no
       key matches two entries; check that no two reads of one address are
       outstanding
   * - R5
     - Back-pressure keeps the warp within 512 pixels of the link, so from a
       full FIFO one fill of 1.0 us empties it after about 980 cycles and the
       band goes black although half the band is spare.
     - serious
     - The margin is the FIFO's 480-pixel reserve. The specification derives
       the tolerated round trip (lens case 376 fab cycles at 64 entries, 171
       at 32, model estimates) and states it as a requirement on the fabric.
     - runs of the lens_mesh case at 330 and 450 fab cycles (64 entries) and
       150 and 205 (32 entries): no late band, then a late band
   * - R6
     - On a nearly level line the step rounding carries v across a half
       boundary inside a cell whose end vertices lie in the upper half, so
       pixels read a half that was never requested.
     - serious
     - The walker takes its span bounds from the interpolator's exact
       fixed-point arithmetic.
     - directed run in which rounding crosses a half boundary; assertion that
       every miss is on a requested half
   * - R7
     - The bank read clocks run while C6 and C7 are stalled, so the banks read
       pixel A's address again and C7 takes A's texels as B's at release.
     - serious
     - A bank read is enabled only with its stage, and each macro model holds
       its read data while its read enable is low.
     - sustained lens_mesh run with back-pressure and fence stalls, compared
       pixel by pixel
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
     - runs of each event with 1, 20 and every entry pending
   * - R9
     - About 15 pixels of an abandoned band sit in the replay queue and the
       frozen stages, complete ahead of the next band and shift it by 15
       pixels until a core reset.
     - serious
     - Abandoning clears every stage's valid bit, the replay queue and the
       pack register. The first FIFO word of each band carries a band mark,
       and the link drops words until the mark of the band it owes.
     - run that holds one fill until band k is late and compares band k+1
       pixel by pixel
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
     - sign-off port check of ``lnk_d*`` in func at SS and FF; per-lane skew
       report at both corners
   * - R11
     - Sinks 255 um from the east core_clk pin sit at about 285 ps, so a
       balanced link leaf puts the lane clocks at 403 to 423 ps against a
       420 ps limit.
     - minor
     - The link leaf gets its own insertion target about 60 ps below the rest
       of the tree, inside the 80 ps skew.
     - the project's clock script at SS
   * - R12
     - At 64 entries the cells come to 7,960 to 8,360 um², 57 to 60% of a
       225 × 140 um core after repair.
     - minor
     - The core is 232 × 145 um (33,640 um²), set from the trial placement.
     - the project's utilization script on the trial placement
   * - R13
     - Vertex rows of 372 bytes packed end to end shift every odd row by two
       16-bit lanes, and rows 10 and 11 cross a 4 KB boundary.
     - minor
     - Each row is a 512-byte record, read as one 12-beat burst.
     - run whose vertex rows lie where packed rows would cross 4 KB
   * - R14
     - The platform's fakeregfile_128x64 model has one clock and the wrong
       ports, its writes and fakeram_256x64's OR old and new data, and
       fakeram7_64x256's is an empty stub.
     - minor
     - Each wrapper has its own model with the LEF's port names and plain
       writes.
     - run that refills a cache slot and reuses a basis word; sign-off's
       check of model against LEF
   * - R15
     - The platform marks the scan flops and ICGx1 as don't-use.
     - minor
     - The flow overrides the list and marks DFFHQx4 instead.
     - the CI placement script's scan check
   * - S1
     - With one state a half for all three colors, chromatic separation
       makes every half that any color touches be read for all three. The
       steepest allowed band would need 69,936 beats (model estimate), more
       than a band's AXI time.
     - serious
     - Each (half, color) of a tile has its own state, so a beat is read only
       for the color that needs it (30,840 beats).
     - ``model/wrp_model.py beats``; lens_mesh run comparing FETCH_BEATS with
       the model's 19,703 for band 0
   * - S2
     - A sample that carries no time of its own is extrapolated from its
       arrival, so the transport delay from sampling to sending is never
       predicted and the image lags the head by that delay.
     - serious
     - The sample carries its age in sender ticks, which POSE_TICK converts
       to core cycles, and the core adds the cycles since the sample arrived.
     - run with nonzero rates and ages, checked against the model's
       extrapolation
   * - S3
     - With a one-bit band mark, a band abandoned just as its first word is
       written leaves a mark in the FIFO, and the link takes it as the start
       of the next band.
     - serious
     - The band tag, the band counter's two low bits, sits beside the mark,
       and the link accepts only the mark of the band it owes.
     - run in which band k is late within its first 16 pixels and band k+1
       is compared pixel by pixel
   * - S4
     - A fab reset during the mesh reads loses beats for which the blend
       waits for ever, so every later band goes black until a core reset.
     - serious
     - The blend drops partial rows and reissues every read of its band when
       the fab side is out of reset. A band whose mesh is incomplete at its
       warp start goes black, and later bands run normally.
     - run with a fab reset in each beat of a mesh burst
   * - S5
     - An abandon that clears every valid bit also clears the first pixels of
       the next band already behind the late one, and the next band starts
       short.
     - serious
     - Every pixel carries its band tag, and an abandon clears only pixels of
       the late band.
     - run in which band k goes late on its last span while band k+1's first
       pixels are in C0 to C3
   * - S6
     - With back-pressure on, the warp runs at the link's rate once the FIFO
       fills, and subtracting full-FIFO cycles does not recover the pipeline's
       own time, so BAND_CYCLES cannot show the 36,000 limit.
     - minor
     - CTRL.bp_off removes back-pressure and the deadline, and BAND_CYCLES
       is read in that mode.
     - sustained lens_mesh run with CTRL.bp_off set, reading BAND_CYCLES

Cases settled in the specification
----------------------------------

Writing the specification showed further cases in the plan. They are settled
as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first coordinate of a band always misses, because its tiles are
       still on their way, so the first pixel reaches the FIFO one round trip
       after the first coordinate and the 15-cycle latency never holds.
     - serious
     - The band's first coordinate waits until every read of its first span
       has returned and the FIFO has 64 free places. LATENCY then reads 15.
     - assertion on LATENCY in every run
   * - P2
     - The blend for band b+2 starts at band b+1's warp start and writes the
       half of the band mesh that band b, still finishing about 2,800 cycles
       later, is reading.
     - serious
     - The blend's writes wait until the band that last used the half has
       released it.
     - sustained lens_mesh run at the tolerated round trip, compared line by
       line
   * - P3
     - A vertex row of more than 32 vertices does not fit the 12-beat burst,
       so H_ACTIVE above 2232 loses the right-hand cells.
     - minor
     - H_ACTIVE is limited to 2232.
     - none needed beyond the configuration limits
   * - P4
     - At 32 entries the lens case's corner spans cut the walker's lead so
       far that BAND_CYCLES stays within 36,000 only for a round trip under
       65 fab cycles (model estimate).
     - serious
     - TAG_ENTRIES stays at 64 unless trial synthesis rules it out.
     - ``model/wrp_model.py throughput``; sustained run at each built size
