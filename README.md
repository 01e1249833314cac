# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros.

This is release 1.0, handed to chip integration from the release run r37, and it is **not signed off**. `make
signoff` rebuilt the full-size layout from a clean checkout to GDS with its hand-off views, and the sign-off ended
SIGNOFF FAIL with setup at the slow corner, slew and capacitance, and two antenna nets open, while the clock report
misses the core_clk insertion and skew caps. Every miss is listed below and in [signoff/pending](signoff/pending).
The figures come from commit f60972e, the scripts that r37 ran (record [runs/r37_whole_run.rst](runs/r37_whole_run.rst)).

![Routed layout of r37](doc/layout_routed.png)

## Targets and results

Each run is listed in [runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,625 at LANES = 3 | r37 sign-off, `+test=workload` |
| setup slack, func | at least 0 | -3.208 ns at ss (91 endpoints, TNS -154.5 ns), from the substitution unit to the lane operand registers; +4.853 ns at tt, +5.474 ns at ff; missed | r37 |
| hold slack, func | at least 0 | met at every corner (worst +0.067 ns at ff) | r37 |
| setup, hold and removal, shift | at least 0 | met at every corner (worst hold +0.048 ns at ff) | r37 |
| core_clk insertion delay | at most 3.0 ns | 3.586 ns at ss (missed), 1.998 ns at tt, 1.300 ns at ff | r37, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 2.934 ns at ss | r37, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.720 ns at ss (missed), 0.415 at tt, 0.259 at ff; hclk 0.064, rx_clk 0.148 at ss | r37, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | 117.5 ps | r37 |
| port registers near their mean (sign-off rule) | 1.5 ns in shift | 0.462 ns | r37 |
| slew and capacitance (Liberty and SDC) | no excess | 459 pins over 1 ns at ss (91 at tt, 33 at ff), the worst 5.905 ns at u_operand_buffer; 12 capacitance excesses at ss, the worst 322.6 fF on the repair buffer wire4289; missed | r37 |
| antenna rule | no violation | 2 nets (u_band0's web0 on met3, u_sym's addr0[7] on met4); missed | r37 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 45 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r37 final netlist (seed 1) | r37, clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | r37, `tests/cholesky_latency` |
| scan shift | every chain shifts | 8 chains traced and shifted at their lengths on the r37 final database | r37, scan shift check |
| static IR drop, each rail | at most 3% | 0.034% (0.62 mV, VSS) | r37 |
| power | (reported) | 109.0 mW at the workload (clock 18.5 mW), 51.3 mW of it the SRAMs (19.3 mW from their Liberty, 32.0 mW assumed at 4 mW each) | r37 |
| utilization at the floorplan | 46% | 45.99% (49.4% after routing) | r12_place, r37 |
| aspect ratio, die area | at most 1.5; at most 6,010,000 um² | 1.09; 6,008,838 um² (2,350.1 x 2,556.8 um) | r37 |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 93,133 at LANES = 3 | r37 |
| routing | no violation | 0 router violations | r37 |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r37 |
| gate-level simulation, equivalence, crossings | pass | pass | r37 |

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS is signed off
- OpenROAD-flow-scripts (synthesis) and `openroad` (every later stage)
- `yosys`, `sta`, `verilator`, `iverilog`, `klayout`, `python3` with numpy

## Use

`make ci` runs the checks that every change must pass, in about 14 minutes: the sign-off command's lock, design,
testbench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, and the
floorplan and scan check with its fault case.

`make signoff` rebuilds the layout from a clean checkout to GDS (synthesis, floorplan, placement, clock tree, routing,
the ECO rounds and the final stage), writes the hand-off views (`make handoff`: GDS, abstract, Liberty at three
corners, netlists with and without supply pins, SPEF, the boundary SDC of each mode and timing reports), and then runs
the whole sign-off, the clock report and the own checks (`make check-own`: scan shift, clock stop on the RTL and on the
final netlist, four-state and Cholesky latency). Each stage writes its database under `build/flow` and restarts from
the one before it. `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc` and `timing-reports` build one hand-off view
each, and `make integration-figures RUN=NAME` writes the tables of the integration notes from a finished run.
`make signoff` takes about 3 hours on 8 threads (r37). `runs/signoff.csv` holds the main figures of r21, with the
setup and hold slack renewed from the release run r37 (`signoff run --only slack --record`), against which the record
check compares later runs. In a clone outside the project's work area the lock check has nothing to compare and is
not applicable; it passes in the project's checkout.

Between routing and the final stage, `make signoff` extracts the routed layout (`flow/extract.tcl`, in a session of its
own, because extraction rewrites the routed wires in a form that the router misreads) and runs two ECO rounds on it
(`flow/eco.tcl`). Each round first repairs the antennas of the routed wires, then slew and capacitance. The functional round goes on to setup and hold, and the shift round to hold and removal in shift mode. Each
round routes again every net on a new, resized or moved cell and every net whose pins changed, with global routes
kept inside each net's pin box (no congestion iterations, because the global router of a fresh session counts the
kept wires as blockages and sent nets far round in r27), then repairs any antenna that the new wires broke. It fails
if a router violation or an unrouted net is left, or if a net's wire reaches more than 400 um beyond its pins and
200 um further than before the round (`flow/wire_reach.tcl`; `scripts/check_wire_reach.tcl` compares two databases
the same way and failed on r27's ECO database with 21 such nets). The antenna repair after the route, its router
pass and these checks run in a session of their own (`flow/eco_antenna.tcl`): inside the editing session the
router stalled on the repair's diodes (r29), from a fresh session it routed the same diodes in 16 min (r32). The routing stage
leaves the antennas of its detailed route to the functional round, so that one route serves both repairs.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the testbench and its runs are in [doc/verification.rst](doc/verification.rst),
and the notes for chip integration, the hand-off views among them, are in [doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL is frozen from the commit that takes one cycle out of the Cholesky column recurrence. At the freeze it
synthesizes to 93,087 cells (93,133 in the sign-off's own count), with 625,445 um² of standard cells after scan
replacement and 2,088,656 um² of macros, which set the 2,328.1 x 2,535.0 um core at 46% utilization. A later change to
the RTL needs a reason from a report, a review or a failing test. Coverage runs in CI.

## Status

Closed: the specification, the interface and the review of the plan ([doc/design_review.rst](doc/design_review.rst)).
The twelve testbench runs pass on the RTL, bit-exact to the reference model. `make signoff` runs end to end from a
clean checkout (r37, resumed once at its ECO stage, see its record). The layout is routed without a router violation
and passes DRC, LVS, IR drop, gate-level simulation, equivalence, the crossing, structure and grid checks, and the
sign-off's clock rules (clock-pin slew and port registers near their mean). Every hold and removal check meets in both
modes, since the ECO's shift round closed the shift-mode removal and hold misses of r21. The own checks pass on the
r37 final layout except the clock report at the slow corner. The hand-off views and the integration notes
([doc/integration.rst](doc/integration.rst)) are built from r37. Placement regions that pulled the substitution unit
and the links east made global routing longer and more congested (run r23), so the central placement stays.

Open, each with its figure above and a row in [signoff/pending](signoff/pending):

- setup at the slow corner (-3.208 ns). The route before the ECO reads -1.038 ns (r21 signed it off at -1.017 ns); the
  ECO rounds take the slew excesses from 4,755 (r21) to 459 but lose about 2 ns of setup, because the nets that the
  functional round routes again grow long in the congested centre even where their pins stay put (r42: 45 nets gained over 20 fF, one from
  22 to 188 fF on the worst path). Timing the changed nets on placement estimates in place of wire-load models made the
  round 1.4 ns better before its antenna stage, but its global route sent four nets 400 to 650 um round and the stage
  failed its reach check (r38, r41), so the chain keeps the wire-load repairs. Guides taken from each net's own wire
  are the next fix to try;
- 459 slew pins and 12 capacitance excesses at the slow corner, the worst at nets that the ECO routed again;
- two nets over the antenna ratio, at SRAM inputs (u_band0's web0 on met3, u_sym's addr0[7] on met4) where diodes
  are already present;
- the core_clk tree: insertion 3.586 ns and skew 0.720 ns at the slow corner against 3.0 and 0.6 ns. Six cells lie in
  series from the pin to every sink, each 0.4 to 0.6 ns at the slow corner, and five other tree designs did no better
  (specification, core_clk tree);
- the check on each rerouted net's growth in length, which the reach check beyond the pin box does not catch, has not
  been written.
