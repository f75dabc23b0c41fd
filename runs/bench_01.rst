bench_01: band throughput against the table size and the fetch depth
=====================================================================

The throughput figure is BAND_CYCLES, read by the bench's ``workload`` run
with CTRL.bp_off set, a fabric round trip of 125 ns and full bandwidth, on
the lens, pupil-swim and chromatic-aberration band of ``tests/cases/lens_mesh``.
The limit is 36,000 core cycles.

.. list-table::
   :header-rows: 1

   * - TAG_ENTRIES
     - tile reads in flight
     - band_cycles
     - FETCH_BEATS
   * - 32
     - 64
     - 50,474
     - 19,703
   * - 64
     - 64
     - 47,991
     - 19,703
   * - 64
     - 128
     - 35,194
     - 19,703
   * - 64
     - 96 records, up to 576
     - 35,172
     - 19,703

The reference model gives 46,003 at 32 entries and 34,588 at 64 for a 100
fab-cycle round trip, so 32 entries cannot keep the tolerated round trip that
the specification derives, and TAG_ENTRIES stays at 64. At 64 entries the
walker was never behind: a stall monitor showed ``treq_ready`` low for 28,099
of 47,988 cycles, so the fetch unit's limit of 64 reads in flight bound the
rate (about 85 are needed at 125 ns). With 128 single-read tags, whole small
bands went black: the first coordinate waited for every read of the first
span's entries, including later spans' reads into the same entries. The band
start now counts the reads requested up to the first span in request order,
and the fetch unit keeps 96 records of a slot and a unit mask.

After the fix all 12 bench runs pass (LATENCY 15). Not checked: the 32-entry
bench points, which need their own build.
