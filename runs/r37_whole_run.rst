Whole run r37, the release run
==============================

r37 ran ``make signoff`` in a clean clone of the repository with an empty home folder and 8 threads
for each stage. It started at 06:27 from commit 9d9605b. Before its ECO stage the clone was brought
forward to dd08124 and 8e3e865, which changed only the ECO scripts (placement estimates for the
changed nets, record r38). Those scripts failed in the antenna stage on this same route (r41, two
nets over 400 um beyond their pins), so the run was stopped at 08:09 in that stage. The clone was
brought forward to f60972e, which returns the ECO to the scripts of r32 and r34, and ``make
signoff`` resumed at 08:25 from the routed database. The earlier stages were not run again, and
their scripts are the same at both commits. The run is therefore one chain of committed scripts,
but not one uninterrupted command.

.. list-table:: Stages of r37 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 06:27
     - 06:29
     - 2
   * - floorplan, power grid, global and detailed placement with scan
     - 06:29
     - 06:33
     - 4
   * - clock tree
     - 06:33
     - 06:39
     - 6
   * - global route
     - 06:39
     - 06:45
     - 7
   * - detailed route (0 violations) and extraction
     - 06:45
     - 07:32
     - 47
   * - ECO with placement estimates, stopped in its antenna stage
     - 07:32
     - 08:09
     - 37
   * - functional ECO round, its antenna stage and extraction
     - 08:25
     - 09:07
     - 42
   * - shift ECO round and its antenna stage
     - 09:07
     - 09:30
     - 23
   * - final stage, hand-off views and timing reports
     - 09:30
     - 09:42
     - 12
   * - sign-off (8 jobs), clock report and own checks
     - 09:42
     - 10:23
     - 41

Without the stopped attempt the chain takes 2 h 59 min from a clean checkout.

The routing stage gave exactly r18's route, and both ECO rounds repeated r32 and r34 in their
figures::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   Resized 642 instances. Inserted 63 buffers in 724 nets. Inserted 11 hold buffers.
   ECO: 2511 nets to route again, 14 of them with changed pins on unchanged cells
   ECO wire reach: 407 nets reach further beyond their pins than before (75 over 50 um,
   49 over 100 um, 13 over 200 um, 0 over 400 um), 0 detours
   after ECO: 0 routing violations, 5 nets with antenna violations
   (shift round) ECO: 393 nets to route again; 0 detours
   after ECO: 0 routing violations, 2 nets with antenna violations

The sign-off verdict::

   SIGNOFF FAIL nagoya_jd (not signed off): 25 passed; failed: record; open: antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's work area, and passes in the
project's own checkout (r35). The record check failed because runs/signoff.csv still held r21's
setup and hold slack. The ECO rounds move both on purpose, so ``signoff run --only slack --record``
was run on r37's layout and the file now holds -3.2076 ns and +0.048 ns.

.. list-table:: r37 against r21 (r18 route without ECO) and r35 (r34's layout)
   :header-rows: 1

   * - item
     - r21
     - r35
     - r37
   * - setup, func, ss
     - -1.017 ns, 78 endpoints
     - -3.209 ns, 91 endpoints
     - -3.208 ns, 91 endpoints, TNS -154.5 ns
   * - worst hold or removal, every mode and corner
     - -0.551 ns (removal, shift, ss)
     - +0.048 ns
     - +0.048 ns (hold, shift, ff)
   * - slew over 1 ns, ss
     - 4,755 pins
     - 472 pins
     - 459 pins, worst 5.905 ns
   * - capacitance excesses, ss
     - 8
     - 12
     - 12, worst 322.6 fF at wire4289
   * - antenna
     - 1 net
     - 2 nets
     - 2 nets (u_band0 web0 on met3, u_sym addr0[7] on met4)
   * - core_clk insertion and skew, ss
     - 3.583 and 0.718 ns
     - 3.586 and 0.720 ns
     - 3.586 and 0.720 ns

The own checks of the run: the scan shift check on the final database traced and shifted all eight
chains, and the clock-stop check passed on the RTL and on the final netlist (45 restarts, first full
pulse 2 cycles after each request), as did the four-state and Cholesky latency checks (8 cycles).
The clock report failed on the core_clk insertion and skew caps, and with the sign-off's verdict
``make signoff`` ended with an error, as it must.

The hand-off views (GDS, abstract, Liberty at three corners, both netlists, SPEF, the boundary SDCs
and the timing reports) were all built by the run, and the tables of the integration notes were
generated from it (``make integration-figures RUN=r37``). Excerpts: r37_signoff_summary.txt,
r37_worst_setup.txt and r37_clock_report.txt.
