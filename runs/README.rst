Runs
====

Each run that decided something has a record here. Figures are at SS 0.63 V
100 C in func with placement parasitics unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Area
     - Decided
   * - synth_01
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 99,530 cells, 23,100 um2 with macros
     - area work on coord, fetch and pose
   * - bench_01
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - TAG_ENTRIES 64, fetch records, band-start wait
   * - place_01
     - detailed placement
     - -212.3
     - -41,238
     - not timed
     - not routed
     - not routed
     - 53% utilization
     - setup repair after placement
   * - place_02
     - detailed placement, setup repair
     - -120.2
     - -13,071
     - not timed
     - not routed
     - not routed
     - 76,442 cells, 55% utilization
     - blend accumulate select needs its own stage
   * - synth_02
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 79,105 cells (64,941 without buffers, inverters and ties), 20,560 um2 with macros, 15.4% SLVT
     - the landing's netlist
