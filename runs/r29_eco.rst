ECO with global routes inside the pin boxes, and the wire-reach check
=====================================================================

Run r27 showed the ECO's global router, in a fresh session, counting the kept detailed wires as
blockages and sending some rerouted nets far round (record r27). Commit edb3171 changes two things in
``flow/eco.tcl``: the incremental global route of the touched nets runs with
``-congestion_iterations 0``, so each net keeps the pattern routes of its own pin box, and the round
measures each net's reach beyond the box of its pins before and after (``flow/wire_reach.tcl``) and
fails on a detour: a net reaching more than 400 um beyond its pins and 200 um further than before.

Wire-reach check on a bad input
-------------------------------
``scripts/check_wire_reach.tcl`` compares two databases in two sessions. On r27's ECO database
against the detailed route it started from, it fails, as it must::

   1417 nets reach further beyond their pins than before (251 over 50 um, 161 over 100 um,
   70 over 200 um, 21 over 400 um), 21 detours
     write_address\[2\]        9.7 um before,   866.6 um after
     net4337                    0.0 um before,   711.0 um after
     u_engine/lane_acc_im\[458\] 111.1 um before, 643.5 um after
   WIRE REACH FAIL

The routing stage's own detailed route (r18, before antenna rounds) already has 198 nets reaching more
than 100 um and 2 more than 400 um beyond their pins (the worst 504 um, net3692), so the check
counts only growth.

r29: the functional round on r18's detailed route
-------------------------------------------------
Run by hand with 6 threads, from 00:19, on the same input as r27 (r18's detailed route before its
antenna rounds, with r25's extraction). The repairs were those of r25 (no slew margin)::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   before ECO: 166 nets over the antenna ratio
   Inserted 440 diodes.
   Found 737 slew violations. Resized 642 instances. Inserted 63 buffers in 724 nets.
   Inserted 11 hold buffers.
   ECO: 2511 nets to route again, 14 of them with changed pins on unchanged cells

The first detailed route reached 0 violations in 24 min 52 s (22,411 at the first iteration, r27 took
42 min from 53,949). Its antenna check then found 50 nets over the ratio, and the repair put 197 diodes
on them (legalization moved 78 cells). The second detailed route did not converge::

   violations by iteration: 4986 2203 1863 1488 1098 1050 986 900 864 761 557 514 498 475 428
   401 395 712 496 463 362 313 308 303 295 717 426 378 351 348 179 160 145 172 133 125 124 121
   120 120 110 121

After 42 iterations and 2 h 40 min it stood at 110 to 121 violations with iterations of 5 to 10 min, so
the run was stopped at 03:49; r27's second route (568 diodes) had reached 0 in 14 iterations and r25's
(687 diodes) in 50 min. The round wrote no database, so its timing was not measured. r32 (record
r32) repeated the round up to the first route and ran the antenna repair and second route from it in
a fresh session: the same 197 diodes were routed to 0 violations in 16 min. So the stall belongs to
the repair and route inside the ECO's own session, and the ECO now does them in a session of its own.

The whole run r30 (record r30) reached the same point with identical violation counts at every
iteration (the detailed router repeats exactly at 6 and 8 threads here) and was stopped with it.
