Whole run from a clean checkout
===============================

``make signoff`` was started in a fresh clone of commit 6a327b2 with an empty home folder, on 8
threads, the first attempt at one whole run. Synthesis, floorplan, placement and the clock tree
repeated r12 and r18 exactly (the placed database is byte-identical, and the clock tree stage gives
the same slack lines), and took 12 minutes.

.. list-table:: Stage times (UTC, from the log files and the router's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis to clock tree, ended 16:45
     - 12 min
   * - routing stage, ended 20:48
     - 4 h 03 min
   * - of it the first detailed route
     - 53 min
   * - of it the first two antenna rounds
     - 1 h 15 min and 1 h 02 min

Other runs shared the machine during the routing stage (r23, r24 and r25, 4 to 6 threads each), so
the stage took longer than r18's.

The routing stage ended as r18 did before its shorts were cleared by hand: four antenna rounds (166,
18, 5 and 1 nets over the ratio) and the same two met1 shorts between u_engine/u_operand_buffer/_06428_
and u_engine/net4129, which the two new clearing rounds in the same session did not clear::

   antenna round 4: 2 router violations
   clearing round 2: wires of 2 nets removed
   after detailed routing: 1 antenna nets, 2 router violations

The stage writes its database with violations, and the chain went on to extraction and the ECO. The
ECO was then stopped twice and restarted from the same routed database with a corrected script,
pulled into the clone: at 20:54 (commit 6d93066, so that the ECO routes again the nets that the
routing stage's last report names, since a router in a fresh session had cleared those shorts in r18)
and at 21:18 (commit f5dcc46, incremental global routing opened before the repairs and a failure on
unrouted nets, after sign-off r26 had found 27 unrouted nets). The run is therefore not one piece.
