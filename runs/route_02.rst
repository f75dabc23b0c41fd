route_02: detailed routing trial of the cts_02 tree (stopped)
=============================================================

cts_02's tree (re-pipelined RTL, built without repair) was taken through
global routing and into detailed routing with ten threads and
``DETAILED_ROUTE_END_ITERATION=3``, to learn how long detailed routing takes
on the re-pipelined design. The figures below were read off the router's log
while it ran; the machine that ran it was replaced later, so the log is gone
and there is no picture.

The router's first pass took 68 minutes and left 25,860 violations, with
945,687 vias and 682 mm of wire. M2 held most of them: end-of-line keep-out
6,201, recheck 5,114, short 1,781, end-of-line spacing 914, metal spacing 586;
on M3, recheck 3,051 and metal spacing 1,476. The second pass had done 30% in
30 minutes when the run was stopped, to free the machine for the repaired
tree; no routed database was written.

What it decided: a full detailed route takes over three hours here, so the
first full pass to GDS bounds the number of detailed-routing passes and judges
antennas at sign-off (``flow/config.mk``), and the remaining violations go to
the DRC reports.
