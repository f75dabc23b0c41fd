route_01: routing trial on the be4 tree (stopped)
=================================================

cts_01's last tree (be4, landing RTL, no timing repair) was taken through
global routing without repair (``SKIP_INCREMENTAL_REPAIR=1``) and into
detailed routing with six threads, to see the routing load of the floorplan
before the re-pipelined RTL reached it.

Global routing had no overflow after its extra iterations, with 25% of the
derated resources in use and M7 almost empty, so the floorplan and the layer
adjustments (M2 0.5, M3 0.35, M4 to M7 0.2) leave room:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              527249        230124           43.65%             0 /  0 /  0
   M3              903109        314521           34.83%             0 /  0 /  0
   M4              844364        254393           30.13%             0 /  0 /  0
   M5              917262        154266           16.82%             0 /  0 /  0
   M6              763771        191458           25.07%             0 /  0 /  0
   M7              774692         21557            2.78%             0 /  0 /  0
   Total          4729596       1199523           25.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 847101 um

Detailed routing was slow: the first of its iterations had reached 90%
after 101 minutes, with 13,800 violations open and 28 GB in use.

.. code-block:: text

       Completing 90% with 13800 violations.
       elapsed time = 01:41:05, memory = 28367.13 (MB).

It was stopped there, to free the memory for the re-pipelined design's own
detailed routing, which runs with ten threads. No DRC, antenna or timing
figure comes from this trial.
