Helsingor-WRP specification
===========================

Helsingor-WRP is the beam-racing warp engine of the headset display processor,
one for each eye. Just before the panel scans out each 16-line band, it warps
that band of the eye buffer through a lens and pupil-swim mesh, corrected for
the head pose and pupil position extrapolated to the band's emission time, and
sends the result to the display PHY. It is one flat block, ``wrp``, in ASAP7 at
1188 MHz, with 20 SRAM macros and a tag table of 64 entries. Its cell count is
given in the table of results in the README.

What you see at the ports and registers, including the arithmetic that sets
every output pixel, is in the Helsingor-WRP interface. This document describes
how the block is built and derives its sizes and margins. The reference model,
``model/wrp_model.py``, is bit-exact for the pixel path and models the
scheduler at the level of tile reads. Figures marked as model estimates come
from its runs, listed in `What was run`_.

Band arithmetic
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - core_clk
     - 1188 MHz, 841.75 ps
     - twice the 594 MHz pixel clock
   * - line
     - 2250 pixel clocks, 4500 core cycles, 3.788 us
     - total timing 2250 × 2200
   * - band
     - 16 lines, 72,000 core cycles, 135 bands a frame
     - 2160 / 16
   * - pixels a band
     - 34,560, which take 34,560 cycles at one a cycle
     - under the 36,000 cycles, half a band, that the throughput limit allows
   * - link drain
     - 0.5 pixel a core cycle in active video, 0.48 averaged over a line
     - one pixel a lane clock, 2160 pixels in 4500 cycles
   * - active link time of a band
     - 16 × 4320 = 69,120 core cycles
     - the band's pixels at the link rate
   * - output FIFO
     - 512 pixels, 256 words of two pixels
     - 2 × 128 words of 64 bits
   * - FIFO reserve
     - 480 pixels, 960 core cycles of link time
     - 512 less 32 places kept for pixels in flight

The warp runs at up to twice the link's rate, so in normal operation the
output FIFO fills and back-pressure holds the warp to the link's rate. The
margin against a stalled fetch is therefore the FIFO's reserve of 960 cycles,
not the spare half of the band. The spare half of the band only sets how fast
the FIFO refills after a stall.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Module
     - Clock
     - Job
   * - ``wrp_sched``
     - core
     - panel timing, band start and deadline, fetch walker, tag table of
       TAG_ENTRIES entries, 12-port tag compare, replay queue, pipeline stall
   * - ``wrp_pose``
     - fab, core
     - newest pose sample, linear extrapolation to a band's emission time
   * - ``wrp_blend``
     - core
     - mesh reads, four-way blend of two vertex rows, pose correction, band
       mesh writes
   * - ``wrp_coord``
     - core
     - band mesh memories, cell setup, walker and pixel coordinate streams,
       bank keys
   * - ``wrp_xbar``
     - core, fab
     - tile cache, bank read addresses, texel select and 2 × 2 parity crossbar
   * - ``wrp_filter`` × 3
     - core
     - bilinear filter of one color, 8-bit texels to 10-bit values
   * - ``wrp_ofifo``
     - core
     - pixel packing and output FIFO over two macros
   * - ``wrp_link``
     - core
     - launch flops, lane clock dividers, sync and parity bits, black fill
   * - ``wrp_fetch``
     - fab, core
     - AXI read master, tile fills into the cache, mesh beats to the core
   * - ``wrp_regs``
     - reg, core
     - register port, configuration push and status sampling

Every cell that is not plain logic sits behind a wrapper. ``wrp_sram_1r1w``
holds a fakeregfile_128x64, ``wrp_sram_basis`` a fakeram_256x64 and
``wrp_sram_band`` a fakeram7_64x256. ``wrp_clock_gate`` holds an ICGx1,
and ``wrp_clock_mux``, ``wrp_sync``, ``wrp_reset_sync``, ``wrp_reset_fanout``
and ``wrp_async_fifo`` hold the clock selection, the reset synchronizers and
every crossing. Each macro
wrapper has its own simulation model with the LEF's port names, because the
platform's models do not match these macros.

Tiles and meshes come in from the north, cache reads go down into the filters,
pixels go east to the link, and the meshes run along the south.

Pixel pipeline
--------------

The pipeline takes one output coordinate a core cycle and writes one pixel a
cycle into the output FIFO.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Unit
     - Work
   * - C0
     - wrp_coord
     - the pixel stream issues the band's next pixel
   * - C1, C2
     - wrp_coord
     - six accumulators (U and V of three colors), clamp, integer and fraction
   * - C3
     - wrp_coord
     - 12 bank keys (tile, half, lane)
   * - C4
     - wrp_sched
     - input select (C3 or the replay queue head), tag compare against every
       entry
   * - C5
     - wrp_sched
     - hit encode to slot numbers, miss into the replay queue, stall
       registered
   * - C6
     - wrp_xbar
     - bank read addresses registered into the 12 macros
   * - C7
     - wrp_xbar
     - read data registered, 768 bits, entry release reported
   * - C8
     - wrp_xbar
     - lane select and 2 × 2 parity crossbar
   * - C9 to C11
     - wrp_filter
     - horizontal blend, vertical blend, rounding to 10 bits
   * - C12
     - wrp_ofifo
     - two pixels packed into one 64-bit word
   * - C13
     - wrp_ofifo
     - macro write registers, the word is written at the end of the cycle

A band's first coordinate is issued only when three conditions hold together:
every tile read that the walker has requested up to the end of its lookups for
the band's second span (or its only span) has filled, counted in request order,
the previous band's last FIFO word has been written (or that band abandoned),
and the FIFO's almost-full flag is low. The pixels of the first two spans then
hit at C4. Pixel 8, the second span's first, is compared in cycle 12, and a
miss there would stall the first word's write in cycle 14. With the pipeline
empty at least 32 pixel places are free, so the first word is
written without a stall.

The first coordinate's pixel reaches the FIFO in the word that it shares with
the second pixel. Pixel 0 is in C0 in cycle 0 and pixel 1 in cycle 1, so the
word is in the write registers in cycle 14 and written at that cycle's closing
edge, which is the 15 cycles that the deadline arithmetic assumes. No stage
holds more than one multiply or one 24-bit carry chain.

The C7 stage rests on the macro's 218 ps clock-to-output plus a 10% derate, from
a typical-only Liberty view, so its slack is an estimate until the macros have
corner models.

Tile cache
~~~~~~~~~~

Each color plane has four banks, one for each parity (x mod 2, y mod 2), so a
2 × 2 footprint reads exactly one texel from each bank of its color. The bank
of color c and parity (px, py) is number ``c × 4 + py × 2 + px``. A bank word
holds eight texels of one tile half, the two rows of parity py times the four
columns of parity px. Slot s of the cache is words 2s (half 0) and 2s+1
(half 1) of every bank, so the 128-word banks hold 64 tiles. The texel in tile
column x and row y (0 to 7) lies in lane ``{y[1], x[2:1]}`` of its word.

A tile read beat carries one half of one color, four rows of eight texels, and
writes one word in each of that color's four banks, so fills need no staging.
Bank (px, py) takes beat byte ``8r + x`` into lane ``{r[1], x[2:1]}`` for every
row r with ``r[0] = py`` and column x with ``x[0] = px``.

For a pixel's footprint of one color, the bank of parity (px, py) reads
column ``x = u0`` if ``u0[0] = px`` and ``u0 + 1`` otherwise, and row
``y = v0`` if ``v0[0] = py`` and ``v0 + 1`` otherwise. Its key is
``{x[11:3], y[11:3], y[2], {y[1], x[2:1]}}``, tile column, tile row, half and
lane. The crossbar takes t00 from bank ``(u0[0], v0[0])``, t10 from
``(~u0[0], v0[0])``, t01 from ``(u0[0], ~v0[0])`` and t11 from
``(~u0[0], ~v0[0])``.

Fence
~~~~~

Each tag entry holds one tile (tile column and row) and a state for each of
its six (half, color) pairs: absent, requested or valid. No tile ever has two
entries. The compare at C4 matches each of the 12 keys against every entry
and hits only where the state of that key's half and color is valid.

A miss found at C4 in cycle t reaches every pipeline enable in cycle t+2
through a registered and replicated stall. The missing pixel and the pixels
that reach the compare before the stall lands, at most three, are kept in
order in the replay queue in front of the compare. The queue holds two
pixels, the missing pixel and the one compared in the cycle after it, and a
missing head is compared again every second cycle. Stages C5 to C13 restart two
cycles after the head hits. Stages C0 to C3 restart only once the queue is
empty, so the queue never holds more than one stall's pixels. The rules that
fix this sequence, and the models that check them, are given in Fence protocol
models. Output back-pressure uses the same enables. The output FIFO asserts
almost-full while fewer than 16 words (32 pixel places) are free, which covers
the 14 stages from C0 to C13, the two queue entries, the two cycles that the
stall takes to land and the registered almost-full flag.

``wrp_sched`` drives ``front_en`` (C0 to C3) and ``back_en`` (C5 to C13). Stage
data registers sit behind ``wrp_clock_gate`` cells, so the stall drives a few
dozen clock gates, not thousands of flop enables. Valid bits run on the free
clock, so that an abandon can clear them during a stall. A bank read is enabled
only with its stage, and the macro holds its read data while the read enable is
low, so a stall never replaces data in flight.

Every pixel carries its band's two-bit tag. Abandoning a band clears the valid
bit of every pixel of that band in every stage, the replay queue and the pack
register, stops the walker and the pixel stream if they are still on it, and
frees every entry whose last use is in that band. An entry with a read still
outstanding is freed when the read completes, because an entry is never
reallocated while a fill for it is in flight.

Fetch walker
~~~~~~~~~~~~

The walker runs ahead of the pixel stream one span of eight output pixels at a
time. For each span, ``wrp_coord`` gives the walker the smallest and largest u0
and v0 of each color over the span, computed with exactly the pixel
arithmetic. Because u and v are linear within a cell and a span never crosses a
cell, these are the clamped values at the span's first and last pixels. The
span's footprint of one color is columns u_min to u_max+1 and rows v_min to
v_max+1. The walker looks up every tile that the three footprints touch, one
lookup a cycle on its own search port, in order of tile column and then tile
row. For a resident tile it requests every needed (half, color) that is
absent, into the same slot. For a new tile it allocates a free entry and
requests every needed (half, color). Each entry records the last span (band
tag and span number) that needs it. The entry is freed when the last pixel of
that span passes C7. If a lookup and a release meet on one entry in one cycle,
the lookup wins and the entry stays.

The free entry for a new tile is found one cycle ahead. A priority search over
the 64 used flags does not fit in one core cycle in front of the allocation,
the entry write enables and the request record, so in every cycle the table
registers the lowest free entry and a flag that one exists. When a lookup
allocates in that cycle, the search leaves out the entry it takes. A lookup
therefore allocates from registers. An entry freed in cycle t shows free in
cycle t+1 and can be allocated from cycle t+2.

The walker never needs the entries of the pixels that a stall has frozen. When
a pixel of span W misses at C4, the pixels in C5, C6 and the replay queue can
belong to span W−1, whose entries cannot be released until the miss resolves.
If span W still has tiles to allocate, only entries of spans up to W−2 can be
freed. The walker therefore asserts that no span touches more than a quarter of
the table's entries, so that two spans in flight and the span being walked
always fit.

The walker's lead is the table less the entries held by the pixels in flight.
With the span at C7 holding two tile columns and up to one more span between
C4 and C7, a line whose footprint touches n tile rows in each column gives a
lead of ``L = TAG_ENTRIES / n − 3`` spans.

Mesh limits
~~~~~~~~~~~

The quarter-table rule bounds how steep, how large and how far apart in color
a band mesh may be. With a span of eight pixels at scale k (eye buffer texels
a panel pixel along a line, the mesh's magnification from panel to eye buffer)
and slope s (eye buffer rows a panel pixel along a line), one color's
footprint spans ``7k + 2`` columns and ``7s + 2`` rows before rounding. The
union over the colors adds their spread. At the worst alignment, w texel
columns or rows touch ``floor((w + 6) / 8) + 1`` tiles.

.. list-table::
   :header-rows: 1

   * - Limit
     - TAG_ENTRIES 48 to 64
     - TAG_ENTRIES 32 to 47
   * - scale, texels a pixel, ``|du/dx|``
     - 1.25
     - 1.25
   * - slope, rows a pixel, ``|dv/dx|``
     - 0.25
     - 0.25
   * - color spread in u, texels
     - 12
     - 12
   * - color spread in v, texels
     - 12
     - 4
   * - worst span footprint
     - 4 tile columns × 3 tile rows = 12 tiles, a quarter of 48
     - 4 × 2 = 8 tiles, a quarter of 32

The limits apply to every line of every cell of the blended, pose-corrected
band mesh, so the calibrated meshes must leave room for the largest pose
rotation. A band that breaks them can stall for lack of entries, and then goes
out black at its deadline, and the next band runs normally. The lens case's
colors lie up to 6 texels apart in v (in integer parts), inside the 64-entry
limits and outside the 32-entry ones, and its spans still touch at most 6
tiles.

Fetch budget
~~~~~~~~~~~~

The fetch unit is one half of one color of one tile, one 32-byte beat. A pixel
reads source rows v0 and v0+1, so it needs both halves of a tile when v0 mod 8
is 3, and the lower half of one tile and the upper half of the next when v0
mod 8 is 7. Whole-tile reads would cost 16 lines × about 300 tiles × 6 beats,
28,800 beats a band. Because the walker's lead is less than a line, every line
reads its own halves again.

At 800 MHz the AXI returns at most one beat a fab cycle, 0.673 beat a core
cycle or 5.39 beats a span at one pixel a cycle. The table gives the tile beats
of band 0 of three meshes, as the model counts them with the walker at full
lead (model estimates).

.. list-table::
   :header-rows: 1

   * - Mesh
     - Scale
     - Slope
     - Spread u, v
     - Beats a band
     - Beats a span
     - AXI time, core cycles
   * - level identity
     - 1.00
     - 0
     - 0, 0
     - 16,200
     - 3.75
     - 24,057
   * - lens case (tests/cases/lens_mesh)
     - 1.11
     - 0.18
     - 6, 6
     - 19,703
     - 4.56
     - 29,259
   * - steepest allowed, uniform over the band
     - 1.25
     - 0.25
     - 12, 12
     - 30,840
     - 7.14
     - 45,797

Each color's half tiles have their own state, so chromatic separation does not
multiply the beats. With one state a half for all three colors, every half that
any color touches would be read for all three, and the steepest allowed band
would need 69,936 beats (model estimate), 103,900 core cycles of AXI time, more
than the band's 72,000. With separate states the three colors need 10,288, 10,288 and 10,264
beats.

A band at the steepest allowed geometry is bound by AXI bandwidth. It takes
about 45,800 cycles, within the band's active link time of 69,120 cycles, so
it meets its deadline but not the 36,000-cycle throughput limit. At 64 entries
and a 100 fab cycle round trip, the throughput limit holds for meshes whose
lines need at most about 5.3 beats a span, averaged over stretches of about 60
spans. The lens case needs 4.56 on average. The model reports the beats of any
band mesh (``python3 model/wrp_model.py beats``). It assumes the walker at full
lead, so a tile that a later span touches again within the
lead is still resident. A pixel stream that runs closer behind the walker frees
entries sooner and can read more. In the lens case at full width a tile is
touched only by consecutive spans of one line, so FETCH_BEATS should equal the
model's count.

Fetch unit
~~~~~~~~~~

Tile requests cross from the walker to ``wrp_fetch`` through an eight-entry
asynchronous FIFO, and each becomes one AR with ID 0. The fetch unit keeps its
outstanding tile reads as 96 records, each a cache slot and a mask of the six
units of that slot (half 0 and half 1 of each color, in that order). A read
for the slot of the newest record and a unit above every unit already in its
mask joins that record, so the reads of one tile share a record and up to 576
tile reads can be in flight. The walker waits while all 96 records are in use.
Because ID 0 returns in order, each beat belongs to the lowest unit still open
in the oldest record. The beat is written into that slot's cache words on
``fab_clk``, and its completion (slot, half, color) crosses to the core through
a second eight-entry asynchronous FIFO. A completion can enter that FIFO a few
cycles after its cache write when the FIFO is full, which only delays it.

Mesh requests cross one at a time, because the blend's next request is taken
only once the fetch unit has loaded the previous one into AR. The fetch unit
keeps up to eight mesh bursts outstanding. Mesh beats cross to the blend
through a single held slot, about 8 fab cycles a beat, and tile beats wait
behind a mesh beat in the R register while that slot is full. AR alternates
between tile and mesh requests when both wait. ``axi_rready`` comes from a
register and rises only when the next beat can move on in its first cycle.

Tolerated fabric round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric round trip is the time from the AR handshake of a tile read to its
R beat at the ports. The block adds about 14 core cycles of its own (the
request crossing, the cache write and the completion crossing). When the FIFO
is full, back-pressure holds the pipeline at the link's rate, 0.48 pixel a
cycle over a line, and a read that the walker requests L spans ahead lands in
time if

    round trip + 14 ≤ 8L / 0.48.

A line whose footprint touches two tile rows in every column holds half the
lead. Such a line runs slower than the link, and it drains the FIFO by
``0.48 T − 2160`` pixels while it takes T cycles. The line is allowed to drain
at most the 480-pixel reserve, so ``T ≤ 5500`` cycles, and the line runs at
``8L₂ / (round trip + 14)`` pixels a cycle. Hence

    round trip + 14 ≤ 8L₂ × 5500 / 2160 = 20.4 L₂.

For a level identity mesh, lines 7 and 15 of every band straddle a tile row,
with ``L₂ = TAG_ENTRIES / 2 − 3``. At 64 entries ``L₂ = 29`` and the round
trip may be 577 core cycles (486 ns). At 32 entries ``L₂ = 13`` and it may be
251 core cycles (211 ns). The lines that touch one tile row allow about
1000 cycles at 64 entries, so they do not set the limit.

The model simulates the walker, the table, an in-order fabric at full
bandwidth with a fixed round trip, the pixel stream with its stalls, the FIFO
and the link over two consecutive bands, and finds the longest round trip with
no late pixel. Its figures lie within 8% of the derivation (model
estimates).

.. list-table::
   :header-rows: 1

   * - Mesh
     - TAG_ENTRIES 64
     - TAG_ENTRIES 32
   * - level identity
     - 603 core cycles, 508 ns, 406 fab cycles
     - 270 core cycles, 227 ns, 182 fab cycles
   * - lens case
     - 559 core cycles, 471 ns, 376 fab cycles
     - 254 core cycles, 214 ns, 171 fab cycles
   * - steepest allowed
     - 270 core cycles, 227 ns, 182 fab cycles
     - 189 core cycles, 159 ns, 127 fab cycles

The model leaves out the block's own mesh beats, so the integration
requirement on the fabric rests on a measurement of the RTL. With the steepest
allowed mesh uniform over two bands, LEAD 4000, back-pressure on and a fabric
of fixed round trip and full bandwidth that returns waiting ID 0 beats first,
both bands kept their deadline at a round trip of up to 171 fab cycles at 64
entries and 119 at 32, and a band went late at 172 and 120. The measurement
was made with a probe bench outside the testbench, and no run of the testbench
checks these figures; the run records name the RTL and the probe. A tile read
must therefore return within 150 fab cycles (188 ns) at 64 entries, or 105 fab
cycles (131 ns) at 32, under the block's own load, which leaves a margin of
12% below the measured limit.

The testbench checks the limit on the lens case at 64 entries with a fabric of
fixed round trip and full bandwidth. The ``workload`` run uses 330 fab cycles
(412 ns) and must see no late band, and the ``fabric_over`` run uses 450 fab
cycles (562 ns), in which band 0 must be late. The two points lie 12% under and
20% over the model's limit, which leaves room for a difference between the
model and the RTL in the block's own cycles. Runs of ``workload`` with other
values of ``+under_ns`` find the RTL's own limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Lens case, TAG_ENTRIES 64
     - Round trip
     - Result
   * - model limit
     - 471 ns, 376 fab cycles
     - last round trip with no late pixel (model estimate)
   * - ``workload``, normal mode
     - 412 ns, 330 fab cycles
     - band exact, LATE_COUNT 0
   * - ``workload``, ``+under_ns=450``
     - 450 ns, 360 fab cycles
     - band exact
   * - ``workload``, ``+under_ns=470``
     - 470 ns, 376 fab cycles
     - band 0 late, black from pixel 15,090 (line 6)
   * - ``fabric_over``
     - 562 ns, 450 fab cycles
     - band 0 late, black from pixel 2516, band 1 exact

The RTL therefore tolerates a round trip of at least 450 ns and less than
470 ns, just under the model's 471 ns. The ``+under_ns`` runs at 450 and 470 ns used a fetch unit that
differs from the one in the repository only in how the record write enable is
written.

Throughput
~~~~~~~~~~

Apart from the band's first read, whose round trip falls before the first
coordinate, the pixel stream stalls where the walker's lead does not cover the
round trip at one pixel a cycle, and where the AXI cannot deliver a span's
beats in eight cycles. BAND_CYCLES is measured with CTRL.bp_off set, because
back-pressure would otherwise hold the warp to the link's rate.

.. list-table::
   :header-rows: 1

   * - Mesh, fabric round trip 100 fab cycles (125 ns)
     - TAG_ENTRIES 64
     - TAG_ENTRIES 32
   * - level identity
     - 34,871
     - 37,130
   * - lens case
     - 34,588
     - 46,003
   * - steepest allowed
     - 45,806
     - 56,352

These are model estimates of BAND_CYCLES for band 0. The ``workload`` run of
the testbench measures the lens case on the RTL with CTRL.bp_off set and a
fabric round trip of 125 ns (100 fab cycles) at full bandwidth. The RTL
figures below are from that run on the RTL of commit e7158f8 with the bench
of 60bfe16.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Lens case band 0, TAG_ENTRIES 64
     - Model
     - RTL
     - Run
   * - BAND_CYCLES
     - 34,588
     - 35,137
     - ``workload``, CTRL.bp_off set, 125 ns
   * - FETCH_BEATS
     - 19,703
     - 19,703
     - ``workload``, equal to the tile reads that the fabric saw
   * - LATENCY
     - 15
     - 15
     - ``workload``, both modes

The longest round trip that keeps BAND_CYCLES within 36,000 is a second
requirement on the fabric, tighter than the one for the deadline. The model
gives it below. The RTL has been measured only at 125 ns.

.. list-table::
   :header-rows: 1

   * - Mesh
     - TAG_ENTRIES 64
     - TAG_ENTRIES 32
   * - level identity
     - 197 fab cycles (246 ns)
     - 79 fab cycles (99 ns)
   * - lens case
     - 158 fab cycles (198 ns)
     - 65 fab cycles (81 ns)

At 32 entries the lens case needs a round trip under 81 ns, because its corner
spans touch two tile rows and more than one tile column, which cuts a lead
that is already half as long.

Among level meshes, scale 1 is the worst case. Every fourth line has
v0 mod 4 = 3 along its whole length and needs 6 beats a span, 8.9 core cycles
of AXI time, and lines 7 and 15 also hold half the lead.

Table size
~~~~~~~~~~

TAG_ENTRIES may be set from 32 to 64 without a change at any port, and it
moves the cell count more than any other parameter. The first synthesis of the
whole block, flat in ASAP7 with the flow's synthesis step, gave 99,530 cells at
64 entries, before any area reduction. Of the sizes allowed, 32 entries lies
nearest the estimate of 48,000 cells, but it does not keep the tolerated round
trip. At 32 entries the lens case needs a fabric round trip under 81 ns to keep
BAND_CYCLES under 36,000. The model gives 46,003 cycles at 100 fab cycles, and
the ``workload`` run of an RTL build at 32 entries measured 50,474 cycles at
125 ns. TAG_ENTRIES is therefore 64. The cell count after the area reductions,
which changed no port and no function, is given in the table of results in the
README.

Mesh path
~~~~~~~~~

The blend for band b+1 starts at band b's warp start. It asks ``wrp_pose`` for
the pose and pupil extrapolated to band b+1's emission time, selects the four
meshes, and reads vertex rows b+1 and b+2 of each, eight bursts of 12 beats, 96
beats in all. A vertex row of up to 32 vertices (384 bytes) lies in a 512-byte record
so that it never crosses a 4 KB boundary. The basis memories hold one mesh
each, words 0 to 47 for the top row (beat k in words 4k to 4k+3) and 48 to 95
for the bottom row. The blend then writes one word a vertex, 32 words, into
the band's own part of the band mesh memory. Bit 0 of the band tag selects one
of the two macros and bit 1 their lower or upper 32 words, so bands b and b+2
share a macro but not words. The word
holds the top row's six values in bits ``16j`` to ``16j+15`` for j = 0 to 5,
the bottom row's for j = 6 to 11, and zeros above.

The blend starts, asks for its pose and reads its meshes at the warp start
without waiting for any reader. Only its first band mesh write waits until the
band four before, the last to use the same part, has released it, which
happens when the walker and the pixel stream have both finished its last
line, long before. Band b's streams can still run when band b+1's warp start
arrives, because a back-pressured band finishes about 1000 cycles before its
link time ends and band b+1's warp start is 4000 cycles earlier. The blend for
band b+2 then writes the macro that band b still reads. A write wins the
macro's single port, and the setup engine's read waits a cycle.

A fab reset during the mesh reads discards the partial rows, and the blend
issues every read of the band again once ``fab_alive`` rises.

Output FIFO and link
~~~~~~~~~~~~~~~~~~~~

An output FIFO word holds the first pixel in bits 29:0, the second in 59:30, the
band mark in bit 60 (set in the first word of a band), the band tag in bits 62:61
and 0 in bit 63. A band's pixel count, 16 × H_ACTIVE, is even, so no word is
half full.

``wrp_link`` reads a word every second pixel and launches each lane's two unit
intervals on successive core_clk edges. At a late event the FIFO is empty by
definition, so only the words written in the few cycles before the abandon
takes effect can remain, and the link discards them during the black
remainder.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Role
   * - ``core_clk``
     - port, east
     - 0.8417 ns
     - pipeline, SRAM reads, link launch
   * - ``lnk_clk0`` to ``lnk_clk2``
     - generated at those output ports
     - 1.6835 ns
     - core_clk divided by 2, forwarded, no internal sinks
   * - ``fab_clk``
     - port, north
     - 1.25 ns
     - AXI, pose input, cache writes, asynchronous
   * - ``reg_clk``
     - port, west
     - 5.0 ns
     - register port, asynchronous, always on
   * - ``scan_clk``
     - port, west
     - 10.0 ns
     - scan shift only

Setup uncertainty is 25 ps on core_clk and 3% on the others, and hold
uncertainty is 8 ps. The lane clocks carry core_clk's 25 ps, because they are
core_clk's own edges through a divider, which adds no jitter of its own.

The modes are ``func`` and ``shift``. A ``wrp_clock_mux`` at each of the core,
fab and reg roots selects ``scan_clk`` when ``scan_mode`` is 1, and each mode's
SDC defines only its own clocks and holds ``scan_mode`` and ``scan_en`` by case
analysis.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - How
   * - fab
     - core
     - fill completions (slot, half, color)
     - ``wrp_async_fifo`` with Gray pointers, eight entries
   * - core
     - fab
     - tile read requests
     - ``wrp_async_fifo``, eight entries
   * - fab
     - core
     - pose samples, mesh beats
     - one held slot each, with a toggle handshake
   * - core
     - fab
     - mesh read requests
     - one held slot, with a toggle handshake
   * - reg
     - core
     - configuration push
     - request and acknowledge handshake with held data
   * - core
     - reg
     - status samples
     - request and acknowledge handshake with held data

A pose sample is held in its slot from the cycle that ``pose_ready`` accepts
it until the core has taken it, about 6 to 8 fab cycles, and ``pose_ready`` is
low for that time. Every crossing path is bounded by a set_max_delay of at most
one core_clk period. A foreign signal is first sampled only in ``wrp_sync``. Each async FIFO
side holds its own side in reset while it does not see the other side alive,
so a reset of one side alone flushes both. The cache is written on fab_clk and
read on core_clk. A half is read only after its completion has crossed through
an async FIFO, which follows the cache write by at least two core cycles.

Resets
~~~~~~

``core_rst_n``, ``fab_rst_n`` and ``reg_rst_n`` are asserted asynchronously
and released through ``wrp_reset_sync``, two DFFASRHQNx1 flops that are not
scanned and are held released in scan mode. Every other flop has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous one. The
synchronized core reset fans out through two levels of replicated registers,
since one net cannot reach every core flop in 842 ps. ``core_rst_n`` has a
second ``wrp_reset_sync`` on fab_clk, which only gates ``pose_ready``, so that
the pose port refuses samples from the fall of ``core_rst_n``.

The minimum reset length follows from the longest chain that one reset must
clear. A reset must pass its own synchronizer and fan-out (4 cycles of its
clock), reach the far side of every crossing as a synchronized alive bit
(2 cycles of the far clock), and let the far side flush (2 more). For the core
reset seen by the register domain this is 4 × 0.84 ns + 4 × 5 ns, about
23 ns, and the register reset seen by the core takes the same. The specified
100 ns (20 reg_clk cycles) is four times the longest chain. What each reset
alone does is given in the interface's section "Resets".

Scan
~~~~

Every flop outside the synchronizers is a scan flop, in 16 chains that do not
mix clock domains. The scan outputs are gated by ``scan_mode``, so they are 0
in ``func``. The platform lists the scan flops and ICGx1 as don't-use, so the
flow overrides that list and marks DFFHQx4, which has no scan twin, instead.

The chains are stitched by location at global placement, before there is a
clock tree. Once the tree is built, each chain keeps its flops, its head and
its last flop, and takes the rest in falling order of clock arrival, in bins
of 15 ps, by x within a bin. A scan hop then runs from a later leaf to an
earlier one or within one bin, and its hold margin is the flop's clock to
output less the scan input's hold time, 10 to 20 ps at FF. Hold repair aims
8 ps above zero, which covers the 4 to 6 ps by which a block's hold reads worse
in the chip's flat timing. A link launch flop stays behind the flop that fed
it, since repair may not buffer its scan input. In final_02, with the placement's order
and a 15 ps margin, 5,584 of the 7,120 delay cells that hold repair added sat
on scan inputs; final_03's tree step, with both changes, added 2,585 delay
cells where final_02's had added 6,654.

In ``shift`` every port counts from the mean ``scan_clk`` arrival at the
registers that serve it, 50% of the scan period on each side. The trees reach
their registers at different times in shift, because each is built for its
own functional clock, so two of them get a clock of their own, generated from
``scan_clk`` without division.

.. list-table::
   :header-rows: 1

   * - Clock in shift
     - Defined at
     - Ports that count from it
   * - ``scan_reg_clk``
     - the reg root's clock mux output
     - ``reg_*`` and the scan ports of the chains on the reg tree
   * - ``scan_link_clk``
     - the clock pins of the 18 lane launch flops and the 3 lane dividers
     - ``lnk_d0`` to ``lnk_d2``, ``lnk_clk0`` to ``lnk_clk2``
   * - ``scan_clk``
     - the port
     - every other port

The reg tree reaches its registers about 270 ps before the core tree. The
link leaf leads the core tree by its designed lead, and in shift the lane
dividers shift chain data, so no lane clock runs and nothing outside captures
the lane pins. Counted from the core tree's mean, which the leaf leads, the
lane pins missed output hold at FF (release 1.2: -18.9 ps). The leaf's flops are found
from the lane pins, and the constraints stop if they are not exactly 21
registers. Chain hops between the leaf and the core tree stay timed, as paths
between two clocks of one source, and no chain begins or ends on the leaf.

Link timing
~~~~~~~~~~~

Each lane's data must change within ±40 ps of its lane clock's edges at the
pins, at SS and FF. The setup uncertainty of 25 ps leaves data minus clock at
most +15 ps at SS, and the 8 ps hold uncertainty leaves it at least −32 ps.
With one buffer at each port, the four pairings of data and clock edges and
5% OCV spread a lane's data minus clock over about ±20 ps at SS. The center of
that spread must therefore lie between −12 and −5 ps, which is a designed lag
of about 6 to 11 ps on each lane clock's path at SS. Taken as 3% of the lane
period (50.5 ps), the uncertainty would have left 21.5 ps, narrower than the
24 to 41 ps spread of any standard-cell output stage at SS.

Every launch flop and port buffer of the link is the same cell, the 21 launch
flops (18 data and 3 dividers) sit next to their pins on one clock leaf, the
flop-to-pin wires are equal, and repair leaves these cells alone. UI0 and UI1
of a lane are launched by core_clk rising edges, with the lane clock's divider
launched by the same edges.

Floorplan
---------

The core is 251.424 × 157.14 um (39,509 um²), width over height 1.6 with the
long edge north. It is sized from synthesis so that standard cells, taps and
macros fill 56% of it after placement. The trial placement grew the cells by
17% over synthesis (scan flops, buffers and taps), and setup repair adds about
2%. The macros take 9,854 um². The flow settings hold the core size, which
follows each new synthesis. The floorplan script finds every macro and pin by
query.

.. list-table::
   :header-rows: 1
   :widths: 16 7 13 64

   * - Macros
     - Count
     - Size, um
     - Placement
   * - tile cache
     - 12
     - 8.36 × 33.6
     - north row, directly below a fab_clk strip of 16.2 um along the north
       edge, in six mirrored pairs from west to east (R0 R1, R2 R3, G0 G1,
       G2 G3, B0 B1, B2 B3), so that each color's two pairs sit above that
       color's filter
   * - output FIFO
     - 2
     - 8.36 × 33.6
     - flush with the east edge at its south end, stacked, pin edges west,
       below the link's launch flops
   * - basis mesh rows
     - 4
     - 16.72 × 42.0
     - flush with the south edge in the west half, two mirrored pairs, beside
       ``wrp_blend``
   * - band mesh
     - 2
     - 33.25 × 46.8
     - flush with the south edge east of the basis memories, one mirrored pair,
       beside ``wrp_coord``

Within a pair the two pin edges face a shared channel of 15 um, so the
channel's rows get taps and room for hold buffers. Pairs stand back to back.
Any other channel between macros narrower than 14 um is blocked to placement.
The six cache pairs take 6 × (2 × 8.36 + 15) = 190.3 um. The red group starts
at the west edge, the blue group ends at the east edge, and the rest of the
width forms two gaps of 30.6 um between the color groups. The cache row spans
y = 107.3 to 140.9 um and the south macros reach y = 46.8 um, so the logic
band between them, which holds the tag compare, the bank addresses,
``wrp_coord``, the crossbar and the filters, is 60.5 um tall. The south row
takes 2 × (2 × 16.72 + 15) + (2 × 33.25 + 15) = 178.4 um, and the width left
before the FIFO is shared into three gaps of 21.6 um.

Each color's filter is anchored under its own banks for the final global
placement. The register that takes each read-data pin is placed in the bank's
pin channel, in the row of that pin and next to the halo. The filter's stage
registers are placed in a block of rows under the middle of the color's four
banks, halfway down the logic band. Both sets are FIRM while global placement
arranges the lane selects and the filter arithmetic around them, and are then
released to PLACED, because repair resizes them and detailed placement must be
free to move a register that has grown. The read registers alone do not hold a
filter in place. The stages from the texel registers to the output FIFO carry
about the same number of bits, so wirelength favors no point on that path, and
the green filter then follows its lane-select and weight registers east to the
FIFO. Fences are not used, since regions holding the filter registers stopped
global placement from converging (place_04).

.. code-block:: text

       north: axi_*, pose_*, fab_clk, fab_rst_n
      +----------------------------------------------------------------+
      | wrp_fetch strip (fab_clk), 16.2 um                             |
      | [R0|R1][R2|R3] [G0|G1][G2|G3] [B0|B1][B2|B3]       tile cache  |
      | wrp_sched tag compare and bank addresses under the cache       |
    W | wrp_regs  wrp_coord  wrp_xbar, filters R | G | B   wrp_link    | E
      | wrp_pose  wrp_blend                     wrp_ofifo      [F0]    |
      | [basis 0|1][basis 2|3]   [band A|band B]               [F1]    |
      +----------------------------------------------------------------+
       west: reg_*, scan_*, reg_clk, scan_clk, reg_rst_n
       east: lnk_*, core_clk, core_rst_n

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north
     - ``axi_*`` (313), ``pose_*`` (130), ``fab_clk``, ``fab_rst_n``
     - 445
   * - west
     - ``reg_*`` (83), ``scan_*`` (34), ``reg_clk``, ``scan_clk``,
       ``reg_rst_n``
     - 120
   * - east
     - ``lnk_clk0`` to ``lnk_clk2``, ``lnk_d0`` to ``lnk_d2`` (21),
       ``core_clk``, ``core_rst_n``
     - 23

The 445 north pins leave 0.56 um a pin along the 251 um edge, and go on the
vertical layers M5 and M7. The west and east pins go on M4 and M6. The lane
pins sit together at the middle of the east edge, above the FIFO, with
``core_clk`` beside them. Signal routing uses M1 to M7, and M8 and M9 carry
only power.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tree
     - Target at SS
   * - core_clk
     - skew at most 80 ps, insertion at most 350 ps
   * - link leaf of core_clk
     - tapped right after the core mux, leading the mean register arrival
       by 40 to 300 ps, outside the skew figure
   * - lnk_clk0 to lnk_clk2
     - at most 420 ps from the core_clk pin to each lane pin, lanes within
       150 ps of each other, designed lag of 6 to 11 ps against their data
   * - fab_clk
     - skew at most 80 ps, insertion at most 300 ps
   * - reg_clk
     - skew at most 150 ps, insertion at most 500 ps
   * - scan_clk
     - shift only, balanced for hold at FF

Sinks 255 um from the east core_clk pin sit at about 285 ps, so a balanced link
leaf would put the lane clocks at 403 to 423 ps, and final_01, with the leaf fed
two levels above the flops' first leaf, put them at 491 ps. The launch flops
and the lane dividers therefore take their own leaf from the core mux's output,
and the mux stands beside core_clk, just south of the lane pins, held there
through the tree step. Every lane pin launches from the leaf's one buffer, so
the lanes keep their alignment, and each launch flop's scan output has a
buffer beside the flop, so every lane's held net carries the same short stub
and the scan hop to the next chain flop is on a net that repair can reach.

The leaf is fed through seven BUFx2 stages and a BUFx12 after the tap, which
set its lead on the mean register arrival. Nothing at the pins depends on the
lead, because the lane pins count from the leaf itself in both modes: in
``func`` from their forwarded lane clocks, which leave from the leaf, and in
``shift`` from the leaf's own clock (see `Scan`_). The bounds come from the
lane clock target and from the paths into the launch flops.

- Lower bound. In release 1.2 (extracted, SS) a lane pin sits about 134 ps
  after its leaf and the mean register arrival is 324.3 ps, so the lane clocks
  stay under 420 ps with a lead of 38 ps or more. The bound is 40 ps.
- Upper bound. Each picosecond of lead is a picosecond of setup lost on the
  paths into the launch flops, which all start at the link's own serializer
  registers. In release 1.2 the worst of them kept 296.7 ps at SS with a lead
  of 62.7 ps (``u_link.phase`` to ``lnk_d1[3]``), so a lead of about 350 ps
  would use it all. The bound is 300 ps.

The scan hop from the leaf's last flop into the core tree also loses a
picosecond of hold for each picosecond of lead, but it can take a hold buffer
(release 1.2: +21.5 ps at FF), so it sets no bound. The leaf stays as built,
with a designed lead of about 60 ps (release 1.2: 62.7 ps, lane clocks at
394.8 to 396.3 ps). The launch flops drive only their pins and their scan
successors, so the lead adds no functional hold path.

Each clock mux drives its tree through a BUFx16f beside it, because the trunk
from the east edge to the middle of the register mass is about 26 fF, which
the AO22x2 mux alone drove in 59 ps. The insertion target counts from the
core_clk pin. The latest register's budget in the trim trials (cts_09, placement
parasitics, late arrival at SS) is given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
   * - port and its driving cell
     - 2
   * - core mux, AO22x2
     - 33
   * - trunk buffer, BUFx16f
     - 27
   * - root buffer, with 124 um of trunk
     - 70
   * - three branch levels
     - 106
   * - leaf buffer
     - 47
   * - clock gate and its wire to the register
     - 58
   * - total
     - 344

The tree builder puts two buffer levels behind every clock gate, builds the
gates' inputs as a tree of their own, and then delays the ungated register
tree with two delay buffers until the two trees' average arrivals meet. In
final_01 to final_03 that left the insertion at 424 to 454 ps and the skew at
118 to 134 ps. A trim step after the builder therefore changes the core_clk
tree only, and leaves the fabric and register-port trees as built:

- Each gate drives its registers itself, an ICGx4, or an ICGx5 above 14
  registers, since it has at most 20 and stands among them. The buffers
  behind the gates, the delay buffers and the builder's dummy loads are
  removed.
- Both branches are then one level deeper than the target allows. The gate
  tree's level-3 buffers, each of which splits into two level-4 buffers close
  by, are removed and the level-2 buffers take a BUFx16f. The register tree's
  head buffer, which drives only the level-0 buffer beside it, is removed.
- A leaf buffer that reaches its gates over more than 40 um takes a BUFx16f.

Clustering settings, gates hung below the leaves, larger branch buffers and
removing the delay buffers alone were tried before and missed one target or
the other (Clock tree trials in the run records).

The cache read clocks and the other SRAM clocks hang on the register
tree, not on a separate macro tree, because an SRAM clock pin and its wire on a
leaf make that leaf about 140 ps late. Each SRAM clock pin gets its own buffer,
which stands at the pin and is fed three levels above the nearest register
leaf, so the macro is clocked ahead of the registers that drive its address
and data: the macros' 50 ps input hold then needs few delay cells, and the read
data gains the same time. The SRAM buffers that hang on one tree node are fed
through a buffer of their own placed toward them, because ten of them on one
level-2 node made both of its branches 20 to 40 ps late.

Repair after the tree works on setup first, then on hold. Hold repair may use
the kit's delay cells, and its buffer share is capped, so that a path that it
can't mend ends the repair rather than filling the core.

Before the tree is built, every clock gate that drives more than 20
registers is split into copies of at most 20, each placed among its own
registers, and the clock muxes stand beside their functional clock pins. A
gate with hundreds of registers would need three or four buffer levels behind
it, and the tree builder would then delay every other branch to match. The fab_clk insertion target leaves about
300 ps of the 652 ps that an AXI output has inside the block (1250 ps less the
560 ps outside and 37.5 ps of uncertainty) for the launch flop and the port
buffer.

Power grid
~~~~~~~~~~

The rails are on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9, fed
from bumps on M9 at a 40 um pitch in a checkerboard of VDD and VSS. The bump
array is centred on the core, with seven columns and four rows, so that every
point of the core lies within 20 um of a bump column and a bump row, and within
40 um of a bump of each rail along a row. A bump is a 16 um pad, and it feeds
every M9 strap of its rail under it. The block is flat, so the whole 3% static
IR drop of each rail belongs to its own grid. It is shared as 1.0% in the
rails, 1.0% in the straps and vias below M8, 0.5% in the M8 and M9 mesh, and
0.5% held in reserve.

The macro powers at full rate are 1.2 mW for each 128 × 64 macro, 2.0 mW for
each 256 × 64 and 2.5 mW for each 64 × 256, 29.8 mW in all, which are estimates
because they rest on typical-only models. The cache row carries 14.4 mW in
about 6,400 um², the densest load in the block. The grid was first sized for
100 mW. The sign-off run of final_01 measured 166 mW with the sustained
workload's activity (237 mA at 0.7 V, 4.2 W/mm² over the core), and the grid
is sized again for that power:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Sheet resistance of one rail
   * - M5
     - 0.12 um at 5.4 um
     - 20.8 Ω/sq
   * - M6
     - 0.288 um at 5.4 um
     - 7.1 Ω/sq
   * - M7
     - 0.544 um at 10.8 um
     - 8.0 Ω/sq
   * - M8, M9
     - 2.0 um at 8 um (was 1.6 um at 20 um)
     - 1.6 Ω/sq (was 5.0 Ω/sq)

M8 and M9 carry only the grid, and 2.0 um is their widest strap, so the mesh
gets its conductance from the pitch. Each bump serves about 3,200 um², that is
17 mA, and spreading that current from a pad of 8 um radius over a cell of
32 um radius in a 1.6 Ω/sq sheet drops about 4 mV (0.6%), against about 12 mV
in the first mesh. M5 to M7 keep their straps, so the signal tracks on M2 to
M7 are unchanged, and every M8 strap now crosses each M7 strap of its rail
every 8 um, which adds V7 arrays 2.5 times as often.

Before the grid was changed, two trials on final_01's routed database read the
drop with sign-off's ir check. With the first mesh and the bump array centred,
VDD dropped 4.42% and VSS 6.52%, the VSS worst at the south-east corner, where
the last VSS strap stopped 9 um short of the core's edge. With the mesh above
and the centred array, VDD dropped 2.66% and VSS 2.55% (average 0.6% and
0.7%), the worst under the cache row's macros. These are trial figures on a
grid rebuilt into a finished database; the final figures come from the sign-off
run of the block.

Late changes
~~~~~~~~~~~~

A functional change that comes after a release can be made as an ECO on that
release's final database, so that the frozen design still builds as it was
released. ``rtl/``, ``tb/``, ``model/`` and the flow then stay as they are.
The change is kept in ``eco/NAME/`` as patches of the RTL, the bench and the
model, which ``make`` applies to a fresh copy under ``build/eco/NAME/``, with a
``design.json`` there that names the patched files. The patched RTL is
synthesized on its own, and that netlist is the change's ``files.synth``. The
layout change is a script on the released final database that adds its cells
in free space, with every placed cell locked, and routes only the nets whose
pins it changes. Each change has its own sign-off configuration,
``signoff/wrp_NAME.toml``, with the block's locked limits, a ``[frozen]``
table that keeps the ports, pins, pin order, outline, placement, clock tree
and the layers from V7 up, and goals on the cells and nets that the planned
edit changes.

A change that needs a new layout run is made in the RTL, which is then the new
freeze, and the whole flow and sign-off run again.

Odd lane parity is in the RTL (``rtl/wrp_link.sv``). The ECO that first made
it, on an earlier release's database, is kept in ``eco/parity/``,
``flow/eco_parity.tcl`` and ``signoff/wrp_parity.toml``. These files are
outside the build and the landing checks, and run at the commit that the
README names.

What was run
------------

The figures above marked as model estimates come from these runs of the
reference model, on one CPU thread each.

.. code-block:: text

    python3 model/wrp_model.py beats
    python3 model/wrp_model.py round-trip
    python3 model/wrp_model.py band-cycles --fab-cycles 100
    python3 model/wrp_model.py throughput

The model's scheduler is transaction-level. It takes the block's own cycles
as 6 core cycles from request to AR and 8 from R beat to completion, a miss
penalty of 2 cycles, and 9 stages from the compare to the FIFO write, and it
leaves out the 96 mesh beats a band.

The RTL figures come from the testbench runs named beside them, which are
described in the Helsingor-WRP testbench, and the first cell count from the
flow's synthesis step. The fence's rules were checked by the runs given in
Fence protocol models. No placement, routing or timing analysis was run for
this document, so the utilization, the power and every timing figure other
than the model's and the testbench's are plan figures.
