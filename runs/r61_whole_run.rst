Whole run r61: the release run
==============================

r61 ran ``make signoff`` in a clean clone of commit 8350f53, with an empty home folder and 8 threads
for each stage, in one uninterrupted command from 00:21 to 03:11 (2 h 50 min). 8350f53 splits tie
fanout and buffers far-driven SRAM inputs at placement, keeps the delay cells out of the placement
and routing repairs, repairs slew and capacitance with 20% margins on the global routes, and repairs
slew, capacitance and setup again after the antenna diodes (record r56_route_repairs.rst). The ECO
rounds and every later stage are r49's.

.. list-table:: Stages of r61 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 00:21
     - 00:22
     - 1
   * - floorplan, power grid, global and detailed placement with scan
     - 00:22
     - 00:25
     - 3
   * - clock tree
     - 00:25
     - 00:31
     - 6
   * - global route with its repairs
     - 00:31
     - 00:47
     - 16
   * - detailed route (0 violations) and extraction
     - 00:47
     - 01:30
     - 43
   * - functional ECO round: repairs and route (0 violations)
     - 01:30
     - 01:50
     - 20
   * - functional antenna stage (three rounds) and extraction
     - 01:50
     - 02:07
     - 17
   * - shift ECO round: repairs and route (0 violations)
     - 02:07
     - 02:21
     - 14
   * - shift antenna stage (one round)
     - 02:21
     - 02:26
     - 5
   * - final stage, hand-off views and timing reports
     - 02:26
     - 02:34
     - 8
   * - sign-off (8 jobs), clock report and own checks
     - 02:34
     - 03:11
     - 37

The stages up to the global route repeated trial r60 to the digit. From the logs::

   ties: 15 tie cells before the split, 287 after
   SRAM pin buffers: 3 inputs driven from over 1 mm
   cts: setup WNS -0.163 ns, TNS -0.2 ns, hold WNS 0.102 ns, cell area 2894707 um2, utilization 49.0%
   global route: 215 gcells over capacity at the SRAMs, 0 elsewhere
   5_1_repair_timing: setup WNS -0.091 ns, TNS -0.2 ns, hold WNS 0.042 ns, cell area 2919269 um2
   5_1_antennas: setup WNS -0.698 ns, TNS -9.3 ns, hold WNS 0.042 ns, cell area 2931323 um2
   5_1_antennas_repair_timing: setup WNS -0.046 ns, TNS -0.1 ns, hold WNS 0.042 ns, cell area 2932444 um2
   detailed route: 0 violations
   after detailed routing: 137 antenna nets, 0 router violations
   (functional round)
   before ECO: setup WNS -0.538 ns, TNS -7.4 ns, hold WNS 0.053 ns
   Found 9 slew violations. Resized 8 instances. No hold violations found.
   ECO: 228 nets to route again, 0 of them with changed pins on unchanged cells
   ECO guides: 228 nets routed in their old guides (52 of them with a pin joined to them by a patch), 0 in new global routes
   after repair, before routing (estimate): setup WNS 0.013 ns, TNS 0.0 ns, hold WNS 0.053 ns
   after the ECO route: 11 nets over the antenna ratio
   antenna rounds 1 to 3: 2, 1 and 0 nets over the ratio, 0 routing violations
   ECO wire reach: 32 nets reach further beyond their pins than before (1 over 50 um, 1 over 100 um, 0 over 200 um, 0 over 400 um), 0 detours
   (shift round)
   before ECO: setup WNS 21.539 ns, TNS 0.0 ns, hold WNS -0.621 ns
   Found 2 slew violations. Inserted 1 buffers in 2 nets. Inserted 12 hold buffers.
   ECO: 26 nets to route again; after the ECO route: 0 nets over the antenna ratio

Own STA of the functional round's database with its extraction (a script outside the flow):
setup -0.251 ns, 12 pins at most 0.01 ns over the slew limit at ss.

The sign-off inside the run::

   SIGNOFF FAIL nagoya_jd (not signed off): 25 passed; failed: antenna, record; open: slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

The antenna check found 0 nets over the ratio and failed only because the pending row
nagoya_jd:antenna had nothing left under it; the record check failed only on the cell area
(781,214 um² against the recorded 757,190 um² of r21, over the 2% band; r49: 760,945 um²), which the new repairs raised on purpose.
The row was removed, the other rows renewed, and ``signoff run signoff/nagoya_jd.toml -D
flow=<r61>/build/flow --record`` was run on r61's layout from the project's checkout (row
r61_record in runs.csv), which renews runs/signoff.csv. It ended::

   SIGNOFF OPEN nagoya_jd (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

with the lock check passing in the project's checkout and the record check not applicable while it
records.

.. list-table:: r61 against r49 (r55 repeated r49 to the last digit)
   :header-rows: 1

   * - item
     - r49
     - r61
   * - setup, func, ss
     - -0.338 ns, 33 endpoints, TNS -4.152 ns
     - -0.259 ns, 18 endpoints, TNS -1.752 ns
   * - setup, func, tt and ff
     - +4.852 and +5.478 ns
     - +5.054 and +5.416 ns
   * - worst hold or removal, every mode and corner
     - +0.048 ns (hold, shift, ff)
     - +0.049 ns (hold, shift, ff)
   * - slew over 1 ns
     - 353 pins at ss, 12 at tt; worst 1.877 ns (u_band0's wmask0)
     - 2 pins at ss, 0 at tt; worst 1.014 ns (u_operand_buffer _13492_ and its load)
   * - capacitance excesses
     - 1 at each corner (u_col1's dout1[1], 40.85 fF at ss)
     - 0
   * - antenna
     - 2 nets (u_band0 web0, u_sym din0[3])
     - 0 nets
   * - core_clk insertion and skew, ss
     - 3.588 and 0.720 ns
     - 3.578 and 0.728 ns
   * - cell area (sign-off), power at the workload
     - 760,945 um², 109.0 mW
     - 781,214 um², 109.7 mW

The worst path is still round_lane[0] to a lane's operand register (runs/excerpts/r61_worst_setup.txt):
27 cells, four buffers at fanout 10 to 12 carrying round_lane (2.9 ns of the path, no delay cell
now), and 0.80 ns of clock skew against it.

The own checks passed (scan shift through all eight chains on the final database, clock stop on the
RTL and on the final netlist with 45 restarts and a first pulse 2 cycles after each request,
four-state, Cholesky latency of 8 cycles). The clock report failed on the core_clk insertion and
skew caps, and ``make signoff`` ended with an error, as it must.

Excerpts: r61_signoff_summary.txt, r61_worst_setup.txt, r61_clock_report.txt and
r61_handoff_timing.txt. The layout picture in the README is r61's.
