Whole run r55
=============

r55 ran ``make signoff`` in a clean clone of commit 31cd3ba, with an empty home folder and 8 threads
for each stage, in one uninterrupted command from 23:04 to 02:14 (3 h 10 min). 31cd3ba's flow,
scripts, constraints and RTL are those of 01fedc9, the scripts that r49 ended with, so r55 is r49
without its stops. It ran beside whole runs r56 to r61 (record r56_route_repairs.rst and r61_whole_run.rst).

.. list-table:: Stages of r55 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 23:04
     - 23:05
     - 1
   * - floorplan, power grid, global and detailed placement with scan
     - 23:05
     - 23:08
     - 3
   * - clock tree
     - 23:08
     - 23:13
     - 5
   * - global route
     - 23:13
     - 23:20
     - 7
   * - detailed route (0 violations) and extraction
     - 23:20
     - 00:02
     - 42
   * - functional ECO round: repairs and route (0 violations)
     - 00:02
     - 00:28
     - 26
   * - functional antenna stage (three rounds) and extraction
     - 00:28
     - 00:57
     - 29
   * - shift ECO round: repairs and route (0 violations)
     - 00:57
     - 01:10
     - 13
   * - shift antenna stage (three rounds)
     - 01:10
     - 01:27
     - 17
   * - final stage, hand-off views and timing reports
     - 01:27
     - 01:35
     - 8
   * - sign-off (8 jobs), clock report and own checks
     - 01:35
     - 02:14
     - 39

Every stage repeated r49's figures: 215 gcells over capacity at the SRAMs after global routing, 166
nets over the antenna ratio after detailed routing, ``before ECO: setup WNS -1.038 ns, TNS -28.4
ns``, the functional round's estimate of +0.008 ns before routing and its 2,414 nets routed again
(2,374 in their old guides), antenna rounds of 6, 6 and 2 nets in the functional round and 2, 2 and
2 in the shift round, and no detour.

The sign-off verdict::

   SIGNOFF OPEN nagoya_jd (not signed off): 26 passed; open: antenna, slack, electrical; not
   applicable: lock, frozen, rebuilt, levels, faults

The record check passed, since runs/signoff.csv holds r49's slack. The figures equal r49's to the
last digit the sign-off prints: setup -0.33847 ns at ss (33 of 15,015 endpoints, TNS -4.152 ns), hold
+0.048 ns (shift, ff), 353 slew pins at ss with the worst 1.877 ns at u_band0's wmask0, u_col1's
dout1[1] at 40.85 fF, 2 antenna nets, 0 router and DRC violations, 109.0 mW.

The own checks passed (scan shift through all eight chains on the final database, clock stop on the
RTL and on the final netlist, four-state, Cholesky latency). The clock report failed on the core_clk
insertion and skew caps (3.588 and 0.720 ns at ss), and ``make signoff`` ended with an error, as it
must.
