Whole run r49
=============

r49 ran ``make signoff`` in a clean clone of the repository with an empty home folder and 8 threads
for each stage. It started at 13:05 from commit 8d42287, whose ECO routes the nets it touches in
their own guides from the routing stage (record r44_eco_guides.rst). Its functional ECO round
repeated trial r48 to the violation count. It was resumed twice in its functional antenna stage:

* Trial r48's shift round, run ahead of r49 on the same functional result, crashed at its first
  antenna repair (SIGSEGV in setDiodeLoc), because the functional antenna stage had removed diodes
  and left gaps in their names. r49 was stopped at 14:46 in that stage, the clone was brought
  forward to c5604f8, which closes the gaps, and ``make signoff`` resumed at 14:58.
* c5604f8 closed the gaps between the second round's removal and its route, and the router then
  stopped on a renamed diode (``[ERROR DRT-0297] inst ANTENNA_7601 not found in db``) at 15:12.
  The clone was brought forward to 01fedc9, which closes them after the stage's last route, and
  ``make signoff`` resumed at 15:19.

Both commits change only ``flow/eco_antenna.tcl`` among the flow's scripts, so the stages before it
were not run again. The run is one chain of committed scripts, but not one uninterrupted command.

.. list-table:: Stages of r49 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 13:05
     - 13:07
     - 2
   * - floorplan, power grid, global and detailed placement with scan
     - 13:07
     - 13:12
     - 5
   * - clock tree
     - 13:12
     - 13:18
     - 6
   * - global route
     - 13:18
     - 13:26
     - 8
   * - detailed route (0 violations) and extraction
     - 13:26
     - 14:09
     - 43
   * - functional ECO round: repairs and route (0 violations)
     - 14:09
     - 14:35
     - 26
   * - functional antenna stage, stopped
     - 14:35
     - 14:46
     - 11
   * - functional antenna stage after the first resumption, stopped by DRT-0297
     - 14:58
     - 15:12
     - 14
   * - functional antenna stage (three rounds) and extraction
     - 15:19
     - 15:49
     - 30
   * - shift ECO round: repairs and route (0 violations)
     - 15:49
     - 16:03
     - 14
   * - shift antenna stage (three rounds)
     - 16:03
     - 16:15
     - 12
   * - final stage, hand-off views and timing reports
     - 16:15
     - 16:31
     - 16
   * - sign-off (8 jobs), clock report and own checks
     - 16:31
     - 17:12
     - 41

Without the stopped attempts the chain takes 3 h 27 min (13:05 to 14:35, then 15:19 to 17:12) from a clean checkout.

The routing stage reached 0 violations with the same figures as r37 (215 gcells over capacity at
the SRAMs after global routing, 166 nets over the antenna ratio after detailed routing). The ECO
rounds::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   Resized 608 instances. Inserted 85 buffers in 724 nets. Inserted 5 buffers. Resized 24 instances.
   Inserted 11 hold buffers.
   ECO: 2414 nets to route again, 12 of them with changed pins on unchanged cells
   ECO guides: 2374 nets routed in their old guides (346 of them with a pin joined to them by a
     patch), 40 in new global routes
   ECO wire length: 0 of 2313 nets grew by over 100 um to over twice their length
   antenna rounds 1 to 3: 6, 6 and 2 nets over the ratio, 0 routing violations
   ECO wire reach: 324 nets reach further beyond their pins than before (26 over 50 um, 19 over
     100 um, 4 over 200 um, 0 over 400 um), 0 detours
   (shift round) Resized 43 instances. Inserted 5 buffers in 90 nets. Inserted 14 hold buffers.
   ECO: 222 nets to route again; 222 in their old guides (39 with a patch); 0 nets grew
   antenna rounds 1 to 3: 2, 2 and 2 nets over the ratio; 0 detours

The sign-off verdict::

   SIGNOFF FAIL nagoya_jd (not signed off): 25 passed; failed: record; open: antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's work area. The record check
failed on setup alone (-0.338 ns against the recorded -3.208 ns of r37). The ECO's new routes move
setup on purpose, so ``signoff run --only slack --record`` was run on r49's layout afterwards and
runs/signoff.csv now holds -0.3385 ns and +0.048 ns.

.. list-table:: r49 against r37
   :header-rows: 1

   * - item
     - r37
     - r49
   * - setup, func, ss
     - -3.208 ns, 91 endpoints, TNS -154.5 ns
     - -0.338 ns, 33 endpoints, TNS -4.152 ns
   * - worst hold or removal, every mode and corner
     - +0.048 ns (hold, shift, ff)
     - +0.048 ns (hold, shift, ff)
   * - slew over 1 ns
     - 459 pins at ss, 91 at tt, 33 at ff; worst 5.905 ns
     - 353 pins at ss, 12 at tt, 0 at ff; worst 1.877 ns (u_band0's wmask0)
   * - capacitance excesses, ss
     - 12, worst 322.6 fF at wire4289
     - 1, u_col1's dout1[1] at 40.85 fF (at most 27.56 fF)
   * - antenna
     - 2 nets (u_band0 web0, u_sym addr0[7])
     - 2 nets (u_band0 web0 on met3, u_sym din0[3] on met4)
   * - core_clk insertion and skew, ss
     - 3.586 and 0.720 ns
     - 3.588 and 0.720 ns

The own checks of the run: the scan shift check on the final database traced and shifted all eight
chains, the clock-stop check passed on the RTL and on the final netlist (45 restarts, first full
pulse 2 cycles after each request), as did the four-state and Cholesky latency checks (8 cycles).
The clock report failed on the core_clk insertion and skew caps, and with the sign-off's verdict
``make signoff`` ended with an error, as it must.

Excerpts: r49_signoff_summary.txt, r49_worst_setup.txt, r49_clock_report.txt and
r49_handoff_timing.txt. The layout picture in the README is r49's.
