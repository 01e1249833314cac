ECO on the r18 route: connectivity fixed, antenna repair too heavy
===================================================================

The r20 trial on the r18 route stopped on DRT-0206 on three nets. Its log shows the cause::

   [INFO RSZ-0043] Swapped pins on 6 instances.

Setup repair swaps the inputs of commutative cells without moving or resizing them, so the nets on
those pins kept wires that ended on the wrong pin. The ECO now records every net's pins before repair
and removes the wires of each net whose pins changed, besides the nets of new, resized and moved
cells. This run repeated the trial on the same database and parasitics (6 threads, alongside the
whole run r22)::

   before ECO: setup WNS -1.011 ns, TNS -28.9 ns, hold WNS 0.030 ns
   Resized 644 instances. Inserted 62 buffers in 728 nets.
   Swapped pins on 6 instances. Inserted 10 hold buffers.
   ECO: 2345 nets to route again, 12 of them with changed pins on unchanged cells

The router passed its post-processing this time and reached 0 violations after 1 h 53 min
(20,870 violations after the first pass, 1,145 after the eighth). The router's own check then found
36 nets over the antenna ratio, and the stage's antenna repair, which ran five iterations at a margin
of 30 as in global routing, inserted 535, 116, 63, 32 and 11 diodes (GRT-0121 warns that routed
wires take one iteration). The following route started from 5,310 violations and was at 332 after
twenty passes, with the last passes single-threaded at 20 to 25 minutes each. The run was stopped
there, 2 h 20 min after the first route had ended, and wrote no database.

The stage now repairs antennas on routed wires with one iteration at a margin of 10, as the routing
stage's rounds do. Not run in this trial: the shift round, the final stage and any sign-off.
