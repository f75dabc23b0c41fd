Helsingor-WRP interface
=======================

Helsingor-WRP reads a tiled eye buffer and a set of calibrated lens meshes over
AXI, takes head pose and pupil samples from a stream, and sends the warped image
to the display PHY on three DDR lanes, one 16-line band at a time, just ahead of
the panel's scan. This page gives what you can see at the block's ports and
registers: the ports, the register map, the memory layouts that the block reads,
the pose sample, the link format, the arithmetic that sets every output pixel,
the band sequence, the resets, and the outcome wherever two requests meet. It is
meant to be enough to verify the block without its RTL. The internal structure
and the derivation of its sizes and margins are in the Helsingor-WRP
specification.

Numbers in the form Qm.n have m integer and n fraction bits. Signed values are
two's complement, and ``>>`` on a signed value is an arithmetic shift that
rounds toward minus infinity. These follow Potekhin and Tarasov, *Development of
DSP Systems Based on FPGAs*, sections 1.2 to 1.4 (number formats) and 4.4
(multiply-accumulate filters).

Ports
-----

All ports are scalars or packed vectors of module ``wrp``, in the order of the
table. The parameter ``TAG_ENTRIES`` (32 to 64, default 64) sets the size of the
tag table and changes no port.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 10 6 55

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - 1188 MHz main clock, twice the pixel clock
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - 800 MHz fabric clock, asynchronous to ``core_clk``
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - 200 MHz register clock, always on, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 100 MHz, scan shift only
   * - ``core_rst_n``
     - in
     - 1
     -
     - east
     - core domain reset, active low, asynchronous assertion
   * - ``fab_rst_n``
     - in
     - 1
     -
     - north
     - fabric domain reset and AXI ARESETn, active low
   * - ``reg_rst_n``
     - in
     - 1
     -
     - west
     - register domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - 0 in functional operation, 1 selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - scan
     - west
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - west
     - chain outputs, 0 while ``scan_mode`` is 0
   * - ``axi_arvalid``
     - out
     - 1
     - fab
     - north
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - fab
     - north
     - read address ready
   * - ``axi_arid``
     - out
     - 1
     - fab
     - north
     - 0 for tile reads, 1 for mesh reads
   * - ``axi_araddr``
     - out
     - 40
     - fab
     - north
     - byte address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - fab
     - north
     - 0 for tile reads, 11 for mesh reads
   * - ``axi_rvalid``
     - in
     - 1
     - fab
     - north
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - fab
     - north
     - read data ready
   * - ``axi_rid``
     - in
     - 1
     - fab
     - north
     - read ID
   * - ``axi_rdata``
     - in
     - 256
     - fab
     - north
     - read data, byte n in bits 8n+7 to 8n
   * - ``axi_rresp``
     - in
     - 2
     - fab
     - north
     - nonzero sets STATUS.axi_error, the data are still used
   * - ``axi_rlast``
     - in
     - 1
     - fab
     - north
     - last beat of a burst
   * - ``pose_valid``
     - in
     - 1
     - fab
     - north
     - pose sample valid
   * - ``pose_ready``
     - out
     - 1
     - fab
     - north
     - pose sample accepted when high with ``pose_valid``
   * - ``pose_data``
     - in
     - 128
     - fab
     - north
     - pose and pupil sample
   * - ``reg_req``
     - in
     - 1
     - reg
     - west
     - register request
   * - ``reg_ack``
     - out
     - 1
     - reg
     - west
     - register acknowledge
   * - ``reg_wr``
     - in
     - 1
     - reg
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg
     - west
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - west
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``lnk_clk0`` to ``lnk_clk2``
     - out
     - 1 each
     -
     - east
     - forwarded lane clocks, ``core_clk`` divided by 2 (594 MHz)
   * - ``lnk_d0`` to ``lnk_d2``
     - out
     - 6 each
     - lane N
     - east
     - lane data, DDR, edge-aligned with ``lnk_clkN``

The integration ties ARSIZE to 5 (32 bytes), ARBURST to INCR and every other
AR field to its default. ``axi_rready`` comes from a register and can be low for
a cycle at a time, so the fabric must honor it.

Port timing
~~~~~~~~~~~

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
drive 5 fF. Inputs and outputs of a clock domain use the share of that clock's
period given below for the logic outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``axi_*``
     - ``fab_clk``
     - 45% (560 ps) in and out
   * - ``pose_*``
     - ``fab_clk``
     - 40% (500 ps) in and out
   * - ``reg_*``
     - ``reg_clk``
     - 50% (2.5 ns) in and out
   * - every port in scan shift
     - ``scan_clk``
     - 50% in and out
   * - ``lnk_d*``
     - ``lnk_clkN``
     - every data edge within ±40 ps of its lane clock's edge at the pins, at SS and FF

The three lane clocks reach their pins within 150 ps of each other.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You drive
``reg_wr``, ``reg_addr`` and ``reg_wdata`` and then raise ``reg_req``, holding
all four stable. The block raises ``reg_ack``. For a read, ``reg_rdata`` is
valid for as long as ``reg_ack`` is high. You then drop ``reg_req``, the block
drops ``reg_ack``, and you can start the next request once ``reg_ack`` is low.
Every request is acknowledged within 16 ``reg_clk`` cycles of ``reg_req``
rising while the register domain is out of reset, including those to unmapped
addresses (reads return 0, writes are ignored) and writes to read-only
registers (ignored). A status read in the first cycles after a register reset
is acknowledged once the first status sample taken after the reset has
arrived, at most 11 ``reg_clk`` cycles after ``reg_rst_n`` rises.

Configuration reaches the core domain as a complete copy of every configuration
register, pushed after each accepted write and after each core reset. A write
is acknowledged once no push is in flight, and its own push follows. The core
applies a write within 16 ``reg_clk`` cycles of its acknowledge while both the
core and register domains are out of reset, and it never applies a later write
before an earlier one. After a core reset the configuration is pushed again and
applied within 16 ``reg_clk`` cycles of the release.

While CTRL.enable is 1, writes to every configuration register other than CTRL
are acknowledged and ignored, so you must write the timing, address and mesh
registers before you set CTRL.enable.

Register map
~~~~~~~~~~~~

Addresses are byte addresses on ``reg_addr``. Every register is 32 bits wide,
and bits not listed read 0. Any other address, one that is not a multiple of 4
included, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 7 13 6 50 24

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ID
     - RO
     - [31:0] block identifier
     - 0x5752_5001
   * - 0x04
     - CTRL
     - RW
     - [0] enable, [1] bp_off
     - 0x0000_0000
   * - 0x08
     - STATUS
     - RO
     - [0] core_alive, [1] fab_alive, [2] axi_error
     - 0x0000_0000
   * - 0x0C
     - H_TIMING
     - RW
     - [11:0] H_ACTIVE, [27:16] H_TOTAL (pixels)
     - 0x08CA_0870 (2160, 2250)
   * - 0x10
     - V_TIMING
     - RW
     - [11:0] V_ACTIVE, [27:16] V_TOTAL (lines)
     - 0x0898_0870 (2160, 2200)
   * - 0x14
     - H_SYNC
     - RW
     - [11:0] HS_START, [27:16] HS_END (pixels)
     - 0x08A4_0878 (2168, 2212)
   * - 0x18
     - V_SYNC
     - RW
     - [11:0] VS_START, [27:16] VS_END (lines)
     - 0x0878_0874 (2164, 2168)
   * - 0x1C
     - LEAD
     - RW
     - [19:0] warp start lead, core cycles
     - 0x0000_0FA0 (4000)
   * - 0x20
     - EYE_BASE
     - RW
     - [31:0] eye buffer address bits 39:8
     - 0x0000_0000
   * - 0x24
     - EYE_PITCH
     - RW
     - [9:0] tile records per tile row
     - 0x0000_0000
   * - 0x28
     - MESH_BASE
     - RW
     - [30:0] mesh address bits 39:9
     - 0x0000_0000
   * - 0x2C
     - MESH_PITCH
     - RW
     - [15:0] 512-byte records per calibrated mesh
     - 0x0000_0000
   * - 0x30
     - MESH_GRID
     - RW
     - [3:0] nx, [7:4] ny
     - 0x0000_0022
   * - 0x34
     - LENS_CENTER
     - RW
     - [15:0] center_u, [31:16] center_v, Q12.4 texels
     - 0x0000_0000
   * - 0x38
     - POSE_TICK
     - RW
     - [15:0] core cycles per sender tick
     - 0x0000_04A4 (1188)
   * - 0x40
     - LATE_COUNT
     - RO
     - [15:0] late bands since core reset, saturating at 0xFFFF
     - 0x0000_0000
   * - 0x44
     - BAND_CYCLES
     - RO
     - [17:0] cycles of the last band, see below
     - 0x0000_0000
   * - 0x48
     - LATENCY
     - RO
     - [7:0] first-pixel latency of the last band
     - 0x0000_0000
   * - 0x4C
     - FETCH_BEATS
     - RO
     - [23:0] tile beats of the last band walked
     - 0x0000_0000

STATUS.core_alive is 1 while the core domain is out of reset.
STATUS.fab_alive is 1 while the core sees the fab domain out of reset.
STATUS.axi_error is set by a read beat with a nonzero ``axi_rresp``, except a
beat of a read issued before a core reset, which is dropped. It stays set until
a core reset. Every status register reads 0 while the core domain is in reset.

In the core, core_alive falls within 2 ``core_clk`` cycles of the assertion of
``core_rst_n`` and rises within 4 of its release. fab_alive falls within
1 ``fab_clk`` and 3 ``core_clk`` cycles of the assertion of ``fab_rst_n`` and
rises within 3 ``fab_clk`` and 3 ``core_clk`` cycles of its release. axi_error
is set 3 ``core_clk`` cycles after the block moves the beat on from its read
register, which is in the ``fab_clk`` cycle after the beat's handshake for a
tile beat and up to 9 ``fab_clk`` cycles after it for a mesh beat. The age of
a status read's value, given in `Requests that meet`_, comes on top of these
delays.

LATENCY is updated when a band's first output FIFO word is written, and
BAND_CYCLES and FETCH_BEATS when its last word is written. The core domain
takes three core cycles after the write for LATENCY and BAND_CYCLES and two for
FETCH_BEATS, so for one core cycle FETCH_BEATS can show the new band while
BAND_CYCLES still shows the one before. A status read is a snapshot of all
three, so read them after the band has ended if you need one band's figures.
A band abandoned before one of these events leaves that register as it was.

* BAND_CYCLES counts from the cycle in which the band's first coordinate is
  issued to the cycle in which its last output FIFO word is written, both
  included. It includes every cycle in which output back-pressure held the
  pipeline, so you measure the throughput with CTRL.bp_off set. The throughput
  limit is 36,000.
* LATENCY counts from the cycle in which the band's first coordinate is issued
  up to and including the cycle whose closing edge writes the band's first
  output FIFO word, which holds pixels 0 and 1. A band that starts without a
  stall reads 15, and the limit is 15.
* FETCH_BEATS counts the tile read beats that the walker requested for the
  band's spans, each beat once.

Configuration limits
~~~~~~~~~~~~~~~~~~~~

The block is specified for the following values. Outside them the output is
undefined, but the block recovers at the next band or at the next enable.

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - H_ACTIVE
     - multiple of 72, from 72 to 2232, so that a vertex row has at most 32
       vertices and fits one 12-beat burst
   * - V_ACTIVE
     - multiple of 16, from 16 to 4080
   * - H_TOTAL, V_TOTAL
     - greater than H_ACTIVE and V_ACTIVE
   * - HS_START, HS_END, VS_START, VS_END
     - less than or equal to the totals
   * - LEAD
     - less than one band's scan time (32 × H_TOTAL core cycles), and long
       enough for the first fetch round trip plus 15 cycles
   * - EYE_PITCH
     - at least the eye buffer's width in tiles
   * - MESH_PITCH
     - at least V_ACTIVE/16 + 1
   * - nx, ny
     - at least 2 each
   * - meshes
     - every blended, pose-corrected band mesh within the limits of the
       specification's section "Mesh limits"

Eye buffer and tile reads
-------------------------

The eye buffer holds 8-bit texels of three colors (0 red, 1 green, 2 blue) in
8 × 8 tiles. Tile (tx, ty) covers texel columns 8tx to 8tx+7 and rows 8ty to
8ty+7, and is a 256-byte record at byte address
``EYE_BASE × 256 + (ty × EYE_PITCH + tx) × 256``. A record never crosses a 4 KB
boundary.

.. list-table::
   :header-rows: 1

   * - Record bytes
     - Content
   * - 0 to 31
     - rows 0 to 3 (half 0) of red
   * - 32 to 63
     - half 0 of green
   * - 64 to 95
     - half 0 of blue
   * - 96 to 127
     - rows 4 to 7 (half 1) of red
   * - 128 to 159
     - half 1 of green
   * - 160 to 191
     - half 1 of blue
   * - 192 to 255
     - unused, never read

Within one 32-byte block, byte ``8r + x`` is the texel in column x (0 to 7) and
row ``4h + r`` (r from 0 to 3) of the tile, for half h.

A tile read is one 32-byte beat of one half of one color: ARID 0, ARLEN 0 and
address ``EYE_BASE × 256 + (ty × EYE_PITCH + tx) × 256 + half × 96 + color × 32``.
Except while the reads of a core reset drain, the block never has two tile
reads of one address outstanding. Up to 576 tile reads and eight mesh bursts
can be outstanding at once. The order of
tile reads is the walker's and you must not rely on it. The fabric must return
ID 0 reads in the order that it accepted them.

Mesh records and mesh reads
---------------------------

A calibrated mesh m (0 to nx·ny − 1) gives the eye buffer position of every
vertex for one pupil position. Vertex rows r = 0 to V_ACTIVE/16 lie at panel
lines 16r, and vertices i = 0 to H_ACTIVE/72 at panel pixels 72i. Row r of mesh
m is a 512-byte record at byte address
``MESH_BASE × 512 + (m × MESH_PITCH + r) × 512``, read as one burst with ARID 1
and ARLEN 11 (384 bytes). Vertex i occupies bytes 12i to 12i+11 as six 16-bit
little-endian values, u_R, v_R, u_G, v_G, u_B and v_B, each unsigned Q12.4
texels. Bytes after the last vertex are ignored.

For each band the block reads the two vertex rows of each of four meshes, eight
bursts in an order that you must not rely on. ID 1 beats may interleave with
ID 0 beats, and ID 1 bursts return in order.

Pose sample
-----------

A pose sample is accepted on ``fab_clk`` when ``pose_valid`` and
``pose_ready`` are both high. Samples cross into the core one at a time, and
the core keeps the newest sample that it has taken. ``pose_ready`` is low from
each accepted sample until the core has taken it, 6 to 8 ``fab_clk`` cycles,
and at most 20 while an extrapolation runs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - age
     - unsigned, sender ticks from sampling to sending
   * - 31:16
     - off_u
     - signed Q12.4 texels
   * - 47:32
     - off_v
     - signed Q12.4 texels
   * - 63:48
     - rot
     - signed Q0.15, sine of a small rotation about the lens center
   * - 75:64
     - off_u_rate
     - signed, off_u LSBs per 2\ :sup:`18` core cycles
   * - 87:76
     - off_v_rate
     - signed, off_v LSBs per 2\ :sup:`18` core cycles
   * - 99:88
     - rot_rate
     - signed, rot LSBs per 2\ :sup:`18` core cycles
   * - 107:100
     - pupil_x
     - unsigned Q3.5 mesh grid units
   * - 115:108
     - pupil_y
     - unsigned Q3.5 mesh grid units
   * - 121:116
     - pupil_x_rate
     - signed, pupil LSBs per 2\ :sup:`18` core cycles
   * - 127:122
     - pupil_y_rate
     - signed, pupil LSBs per 2\ :sup:`18` core cycles

Until the first sample after a core reset, every value and rate is 0.

Output pixel arithmetic
-----------------------

Every output pixel follows exactly from the calibrated meshes, the pose sample,
the eye buffer and the configuration, by the steps below. The reference model
(``model/wrp_model.py``) implements them.

Extrapolation
~~~~~~~~~~~~~

The pose for a band is extrapolated once, when the band's mesh blend starts
(see `Band sequence`_), to the band's emission time, the link start of the
band's line 8. Let ``held`` be the core cycles from the sample's arrival in the
core to that moment and ``ahead`` the core cycles from that moment to the
emission time. Then::

    A  = min(age * POSE_TICK + held, 2^20 - 1)
    dt = min(A + ahead, 2^20 - 1)
    off_u_e = sat16(off_u + ((off_u_rate * dt) >> 18))      # likewise off_v, rot
    pupil_x_e = clamp(pupil_x + ((pupil_x_rate * dt) >> 18), 0, 255)   # likewise pupil_y

where ``sat16`` saturates to the signed 16-bit range.

Mesh blend
~~~~~~~~~~

The extrapolated pupil selects four meshes and their weights::

    ix = min(pupil_x_e >> 5, nx - 2)
    fx = 31 if (pupil_x_e >> 5) > nx - 2 else pupil_x_e & 31      # likewise iy, fy
    m00 = iy * nx + ix,  m10 = m00 + 1,  m01 = m00 + nx,  m11 = m00 + nx + 1
    w00 = (32 - fx) * (32 - fy),  w10 = fx * (32 - fy),  w01 = (32 - fx) * fy,  w11 = fx * fy

Each of the six values of each vertex of the band's two rows is blended as
``m = (w00*v00 + w10*v10 + w01*v01 + w11*v11 + 512) >> 10``. The pose
correction is then applied to the blended U and V of the same vertex and color,
each result saturated to 0 to 65535::

    u' = m_u + off_u_e - ((rot_e * (m_v - center_v)) >> 15)
    v' = m_v + off_v_e + ((rot_e * (m_u - center_u)) >> 15)

Band b uses rows b (``top``) and b+1 (``bot``), both blended with band b's
pupil and pose.

Coordinate interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

A band line y (0 to 15) is split into cells of 72 pixels. Cell c covers pixels
72c to 72c+71 and uses vertices c and c+1. For each color and axis, with
``top`` and ``bot`` the corrected values::

    L     = top[c]   * 16 + (bot[c]   - top[c])   * y       # Q12.8
    R     = top[c+1] * 16 + (bot[c+1] - top[c+1]) * y
    step  = ((R - L) * 58254) >> 19                          # Q13.11, signed
    start = L << 3                                           # Q13.11
    acc_0 = start,  acc_(i+1) = acc_i + step                 # 24-bit two's complement

Pixel i of the cell takes ``acc_i``. Its integer part and 6-bit fraction are::

    if acc < 0:                 u0 = 0,          fu = 0
    elif (acc >> 11) >= 4095:   u0 = 4094,       fu = 63
    else:                       u0 = acc >> 11,  fu = (acc >> 5) & 63

and likewise v0 and fv from the V accumulator.

Bilinear filter
~~~~~~~~~~~~~~~

Each color reads its own four texels, t00 at (u0, v0), t10 at (u0+1, v0), t01
at (u0, v0+1) and t11 at (u0+1, v0+1), and filters them::

    a   = t00 * (64 - fu) + t10 * fu
    b   = t01 * (64 - fu) + t11 * fu
    c   = a * (64 - fv) + b * fv
    out = (c + 512) >> 10                                    # 0 to 1020

The output pixel holds red in bits 9:0, green in 19:10 and blue in 29:20.
Within a band, pixels go out in raster order, line 0 from left to right first.

Link
----

Each lane carries one color (lane 0 red, lane 1 green, lane 2 blue) as a 12-bit
word a pixel, sent in two unit intervals of one ``core_clk`` period (842 ps)
each. The lane clock rises at the start of the first unit interval and falls at
the start of the second, and data and clock change on the same ``core_clk``
edge.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
     - Unit interval
     - Wires
   * - 11
     - parity, making the count of ones in the 12-bit word odd
     - first (clock high)
     - ``lnk_dN[5]``
   * - 10
     - sync bit: hsync on lane 0, vsync on lane 1, de on lane 2
     - first
     - ``lnk_dN[4]``
   * - 9:6
     - color bits 9:6
     - first
     - ``lnk_dN[3:0]``
   * - 5:0
     - color bits 5:0
     - second (clock low)
     - ``lnk_dN[5:0]``

Parity is odd from release 1.4 and even up to release 1.3. With odd parity
every word holds a one, so a lane stuck at 0 or an open PHY input fails the
parity check at its first word, in blanking and on black pixels too. Every
word is odd from the first lane clock period after the core reset ends,
including the words of a disabled link (0x800 on each lane, so ``lnk_dN[5]``
is 1 while the lane clock is high). A word that an asserted core reset cuts
short can carry a wrong parity.

The panel counters h (pixels, 0 to H_TOTAL − 1) and v (lines, 0 to V_TOTAL − 1)
advance once a lane clock period. The first unit interval of a position's word
is launched 5 or 6 core cycles after the ``core_clk`` edge at which the
counters reach that position, depending on the lane clock's phase when the
core sees the enable. A pixel is active while h < H_ACTIVE and v < V_ACTIVE,
and de is 1 exactly then. hsync is 1 while HS_START ≤ h < HS_END and vsync
while VS_START ≤ v < VS_END, both active high. In blanking the color bits are
0.

.. list-table::
   :header-rows: 1

   * - State
     - Data wires
     - Lane clocks
   * - core domain in reset
     - 0
     - low
   * - CTRL.enable 0
     - 0x800 on each lane from release 1.4 (0 up to release 1.3)
     - toggling
   * - enabled, pixel of a band that is on time
     - the band's pixel, sync bits and parity
     - toggling
   * - enabled, rest of a late band
     - color 0 with de 1, sync bits and parity as usual
     - toggling

With CTRL.bp_off set, the pipeline never waits for the output FIFO and no band
is abandoned, so the pixels on the link and LATE_COUNT are not meaningful. A
band that overruns delays the bands after it, and which of them are warped, and
when their reads go out, is free. Use this mode only to measure BAND_CYCLES.

Band sequence
-------------

When the core sees CTRL.enable rise, the panel counters start at h = 0 of line
V_ACTIVE, the start of vertical blanking, and a running band counter starts at
0 with the first band scanned, band 0 of the next frame. Band b covers lines 16b
to 16b+15, and bands follow one another across frames.

* The link start of band b is h = 0 of line 16b.
* Its warp start is LEAD core cycles earlier. At the warp start, if band b's
  mesh is ready, the fetch walker and the pixel stream start the band. The
  band's first coordinate is issued once every tile read requested up to the
  end of the walker's lookups for the band's second span (or its only span) has returned, the
  previous band's last output FIFO word has been written (or that band
  abandoned), and the FIFO is not almost full (at least 32 free pixel places).
  Its first pixels then reach the FIFO without a stall, and LATENCY reads 15.
* The mesh blend for band b+1 starts at band b's warp start. For the first band
  after enable it starts when the core sees the enable. If LEAD is more than
  half the time from the enable to band 0's link start, band 1's blend starts
  at that halfway point, and so does band 0's warp start if LEAD is at most
  that whole time; if LEAD is more, band 0's warp start has passed before the
  enable. The blend's pose
  request and mesh reads never wait for a reader. It writes the band's mesh
  only after every reader of the previous band to use the same part of the
  band mesh memory (the band four before) has finished with it. With a fabric inside the
  round trip requirement (the specification, Tolerated fabric round trip), a
  blend writes its last band mesh word at most 4,200 core cycles after it
  starts.
* A band whose mesh is not ready at its warp start, or whose warp start passed
  before the enable, is not warped and goes out black as a late band.

If the output FIFO holds no pixel of the band that the link owes at an active
pixel, the band is late. The link sends black for the rest of its active pixels,
LATE_COUNT is incremented, and the block abandons the band at once. Pixels of
later bands already in the pipeline are kept, and the next band starts on
schedule, or at once if its warp start has already passed. The first FIFO word
of each band carries a band mark with the band counter's two low bits, and the
link drops words until it finds the mark of the band that it owes.

When the core sees CTRL.enable fall, it stops the link and the pipeline at
once, waits for the outstanding tile reads to return (beats of mesh reads still
outstanding are dropped when they come), and returns to its reset state but
keeps the status registers and the newest pose sample. A write of
CTRL.enable = 1 during that wait takes effect when the wait ends. Tile reads
that the walker had requested before the stop, or before a band was abandoned,
are still issued, at most 40.

Resets
------

``core_rst_n``, ``fab_rst_n`` and ``reg_rst_n`` are asserted asynchronously and
released synchronously inside the block. Each must be held low for at least
100 ns (20 ``reg_clk`` cycles) with every clock running. You may assert them
alone or together, in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when asserted alone
   * - core
     - The pipeline, tag table, output FIFO, link, mesh blend and pose
       extrapolator are cleared, and the status registers read 0. The fab
       domain counts the tile and mesh reads that were issued and not yet
       complete, and drops their beats without writing the cache. After the
       release, the register domain pushes the configuration again, and if
       CTRL.enable is 1 the band sequence starts anew.
   * - fab
     - The AXI side and the pose input are reset and no read survives. Once
       STATUS.fab_alive is 1 again, the core frees every requested tile half
       and the mesh blend reissues every read of the band it was fetching. A
       band whose pixels need a lost tile read goes out black from its
       deadline. Every band whose mesh blend starts after STATUS.fab_alive
       rises is correct.
   * - reg
     - CTRL and the configuration registers return to their reset values, and
       the configuration is pushed to the core, which sees CTRL.enable fall and
       stops. The status registers keep the core's values.

No port accepts a transfer while the logic behind it is in reset.
``axi_arvalid``, ``axi_rready``, ``pose_ready`` and ``reg_ack`` are low from
the first rising edge of their clock after their reset is asserted, and stay
low while it is asserted. Their resets are ``fab_rst_n`` for the AXI outputs,
``fab_rst_n`` and ``core_rst_n`` for ``pose_ready`` and ``reg_rst_n`` for
``reg_ack``. During a core reset alone the fab domain issues no new read from
the seventh ``fab_clk`` edge after ``core_rst_n`` falls, counting as the first
the first edge at or after the fall: the fall reaches the tile request FIFO's
alive bit within three ``core_clk`` periods (the reset fan-out's two registers
and the alive bit), under 3 ns with the cells' delays, so before the fourth
``fab_clk`` edge;
the bit's two-stage ``fab_clk`` synchronizer drops the fab side's view of the
core after the fifth, and a request already in the FIFO's output register can
still be issued at the sixth. The fab domain keeps accepting
beats to drain the reads issued before, whose beats it drops. A request that you raise during a
reset is served once the logic behind the port is out of reset, so a
four-phase request or an offered pose sample is never lost, only delayed.

``scan_mode`` must change only while all three resets are asserted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A register write while a configuration push is in progress
     - The acknowledge waits until the push has ended, and the write goes to
       the core with the next push.
   * - A write of any configuration register other than CTRL while CTRL.enable
       is 1
     - Acknowledged and ignored, and a read returns the old value.
   * - A write of CTRL while enabled
     - CTRL.enable = 0 stops the block. A change of CTRL.bp_off applies at
       once, and BAND_CYCLES of the band in progress is then not meaningful.
   * - A status read while the core updates the register
     - The value is one that the core held at most 16 ``reg_clk`` cycles
       before ``reg_ack`` rose, with every field from that one cycle.
   * - A status read while the core domain is in reset, or is reset during the
       read
     - Acknowledged, and returns 0 or a value sampled before the reset.
   * - A reg reset during a register transfer
     - ``reg_ack`` falls and every configuration register takes its reset
       value. A write
       acknowledged before the reset is lost, and a request still held high
       when the reset ends is served then.
   * - A core or reg reset during a configuration push
     - The push is abandoned, and a complete push follows once both domains
       are out of reset.
   * - Pose samples arriving faster than the core uses them
     - Every sample accepted reaches the core in order, and the core keeps the
       newest. The fields of two samples never mix.
   * - A pose sample arriving while an extrapolation starts
     - The order is free. The extrapolation uses the old or the new sample,
       whole.
   * - A tile half requested while an earlier read of it is outstanding
     - Never happens. The block waits for the outstanding read.
   * - A read beat for a cache slot that pixels in flight are reading
     - Never happens. A slot is reused only after every pixel that reads it has
       passed the bank read, and a half is read only after its fill completes.
   * - A tile read returning after its band was abandoned
     - Written into the cache and not used. The entry becomes free when the
       read completes.
   * - A core reset while tile or mesh reads are outstanding
     - The beats of those reads are accepted and dropped. New reads may be
       issued before they have drained, and the per-ID order of the fabric
       tells old from new.
   * - A core reset while ``axi_arvalid`` waits for ``axi_arready``
     - ``axi_arvalid`` stays high until the address is accepted, and the read
       is dropped like the others.
   * - A fab reset during the mesh reads of a band
     - The partial rows are discarded and the reads reissued. If the mesh is
       not complete at the band's warp start, the band goes out black.
   * - A fab reset during tile reads
     - As the fab reset row of the reset table says.
   * - ID 0 and ID 1 beats interleaved
     - Accepted in any interleaving.
   * - A band late while the next band's warp start has passed
     - The next band starts at once.
   * - A write of CTRL.enable = 1 while the block is still stopping
     - Takes effect when the outstanding tile reads have returned.
