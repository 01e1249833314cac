# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros.

This is release 1.0, handed to chip integration from the release run r49, and it is **not signed off**. `make
signoff` rebuilt the full-size layout from a clean checkout to GDS with its hand-off views, and the sign-off ended
SIGNOFF FAIL with setup at the slow corner (-0.338 ns), slew and capacitance, and two antenna nets open, while the
clock report misses the core_clk insertion and skew caps. Every miss is listed below and in
[signoff/pending](signoff/pending). The figures come from commit 01fedc9, the scripts that r49 ran (record
[runs/r49_whole_run.rst](runs/r49_whole_run.rst)); r49 was resumed twice in its ECO antenna stage, as its record says.

![Routed layout of r49](doc/layout_routed.png)

## Targets and results

Each run is listed in [runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,625 at LANES = 3 | r49 sign-off, `+test=workload` |
| setup slack, func | at least 0 | -0.338 ns at ss (33 endpoints, TNS -4.152 ns), from the substitution unit to the lane operand registers; +4.852 ns at tt, +5.478 ns at ff; missed | r49 |
| hold slack, func | at least 0 | met at every corner (worst +0.071 ns at ff) | r49 |
| setup, hold and removal, shift | at least 0 | met at every corner (worst hold +0.048 ns at ff) | r49 |
| core_clk insertion delay | at most 3.0 ns | 3.588 ns at ss (missed), 2.000 ns at tt, 1.303 ns at ff | r49, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 2.943 ns at ss | r49, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.720 ns at ss (missed), 0.416 at tt, 0.261 at ff; hclk 0.064, rx_clk 0.148 at ss | r49, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | 117.3 ps | r49 |
| port registers near their mean (sign-off rule) | 1.5 ns in shift | 0.457 ns | r49 |
| slew and capacitance (Liberty and SDC) | no excess | 353 pins over 1 ns at ss (12 at tt, none at ff), the worst 1.877 ns at u_band0's wmask0 pins; 1 capacitance excess at every corner, u_col1's SRAM output dout1[1] at 40.85 fF against 27.56 fF at ss; missed | r49 |
| antenna rule | no violation | 2 nets (u_band0's web0 on met3, u_sym's din0[3] on met4); missed | r49 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 45 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r49 final netlist (seed 1) | r49, clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | r49, `tests/cholesky_latency` |
| scan shift | every chain shifts | 8 chains traced and shifted at their lengths on the r49 final database | r49, scan shift check |
| static IR drop, each rail | at most 3% | 0.034% (0.62 mV, VSS) | r49 |
| power | (reported) | 109.0 mW at the workload (clock 18.5 mW), 51.3 mW of it the SRAMs (19.3 mW from their Liberty, 32.0 mW assumed at 4 mW each) | r49 |
| utilization at the floorplan | 46% | 45.99% (49.4% after routing) | r12_place, r49 |
| aspect ratio, die area | at most 1.5; at most 6,010,000 um² | 1.09; 6,008,838 um² (2,350.1 x 2,556.8 um) | r49 |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 93,133 at LANES = 3 | r49 |
| routing | no violation | 0 router violations | r49 |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r49 |
| gate-level simulation, equivalence, crossings | pass | pass | r49 |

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
`make signoff` takes about 3 hours 30 minutes on 8 threads (r49, without its stopped attempts). `runs/signoff.csv` holds the main figures of r21, with the
setup and hold slack renewed from the release run r49 (`signoff run --only slack --record`), against which the record
check compares later runs. In a clone outside the project's work area the lock check has nothing to compare and is
not applicable; it passes in the project's checkout.

Between routing and the final stage, `make signoff` extracts the routed layout (`flow/extract.tcl`, in a session of its
own, because extraction rewrites the routed wires in a form that the router misreads) and runs two ECO rounds on it
(`flow/eco.tcl`). Each round first repairs the antennas of the routed wires, then slew and capacitance, on the
extraction with placement estimates for the nets that the repairs create or change. The functional round goes on to
setup and hold, and the shift round to hold and removal in shift mode. Each round routes again every net on a new,
resized or moved cell and every net whose pins changed. A net whose pins all lie in the guides that it, or the one net
its pins were on, had before the round is routed in those guides again, with a one-gcell patch to any pin that a
resized or legalized cell moved up to four gcells off them; only the others take new global routes (no congestion
iterations). The global router of the ECO session counts the kept wires as blockages and gave nets whose pins had not
moved guides hundreds of um wide, which cost r37 about 2 ns of setup (record [runs/r44_eco_guides.rst](runs/r44_eco_guides.rst)).
Each round reports the nets whose wire grew by over 100 um to over twice its length; it does not fail on them. It fails
if a router violation or an unrouted net is left, or if a net's wire reaches more than 400 um beyond its pins and
200 um further than before the round (`flow/wire_reach.tcl`; `scripts/check_wire_reach.tcl` compares two databases
the same way and failed on r27's ECO database with 21 such nets). The antenna repair after the route, its router
pass and these checks run in a session of their own (`flow/eco_antenna.tcl`): inside the editing session the
router stalled on the repair's diodes (r29), from a fresh session it routed the same diodes in 16 min (r32). Nets still
over the antenna ratio get a second round, which removes their diodes with their wires and routes them again, and a
third, which repairs them on the new wires, since the repair passes over nets that have diodes. The routing stage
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
clean checkout (r49, resumed twice in its ECO antenna stage, see its record). The layout is routed without a router
violation and passes DRC, LVS, IR drop, gate-level simulation, equivalence, the crossing, structure and grid checks, and
the sign-off's clock rules (clock-pin slew and port registers near their mean). Every hold and removal check meets in
both modes. The own checks pass on the r49 final layout (scan shift through all eight chains, clock stop on the RTL and on the final netlist, four-state and Cholesky latency) except the clock report at the slow corner. The hand-off views and the integration notes
([doc/integration.rst](doc/integration.rst)) are built from r49. Placement regions that pulled the substitution unit
and the links east made global routing longer and more congested (run r23), so the central placement stays.

The ECO rounds no longer lose setup: they route the nets they touch in the guides that the routing stage left for
them (runs r44 to r48, record [runs/r44_eco_guides.rst](runs/r44_eco_guides.rst)). In r49 setup at the slow corner is
-0.338 ns, against -1.038 ns on the route before the ECO and -3.208 ns after the ECO of r37, with 353 slew pins
(459 in r37) and 1 capacitance excess (12).

A functional ECO round that gives each tie load a tie cell of its own, buffers beside the SRAM pins above and repairs
with margins was measured on r49's route (trial r53, record [runs/r53_eco_margins.rst](runs/r53_eco_margins.rst)):
setup -0.264 ns before the antenna stage against -0.322 ns, 118 slew pins at the slow corner, web0 closed, but the
slew repair's new repeaters, routed in their parent nets' guides, left two detours, and none of the four forms of
the round tried in whole run r52 (record [runs/r52_whole_run.rst](runs/r52_whole_run.rst)) completed the round: the
first fails the reach check as in r53, and the last left 19 shorts where the direct-path guides given to split nets
cross the SRAM u_col1. `make signoff` runs r49's ECO,
and the changes are in the history for the next attempt.

Open, each with its figure above and a row in [signoff/pending](signoff/pending):

- setup at the slow corner (-0.338 ns, 33 endpoints, TNS -4.152 ns). The worst path runs from the substitution unit's
  round_lane register through 24 cells, among them a buf_2 at fanout 10, to the lanes' operand registers, with its own
  routed wires; the functional round's setup repair did not close it (its estimate read +0.008 ns before routing). Three
  ECO designs were measured on the same route: wire-load repairs (r37, -3.208 ns), placement estimates (r38, -2.339 ns
  before the antenna stage, failed its reach check) and routes in each net's own guides (r49). Replicating the
  round_lane register next to each lane is a change to the RTL with this report as its reason, not made;
- 353 slew pins over 1 ns at the slow corner, the worst at the band SRAMs' write-mask pins (1.877 ns), most of them
  within 0.3 ns of the limit, and u_col1's SRAM output dout1[1] over its 27.56 fF capacitance limit at every corner.
  Of the 322 input pins among them, 127 are loads of two tie cells that drive 79 and 106 pins (the write masks of all
  eight SRAMs among them), since the project's floorplan stage never splits tie fanout; most of the rest are nets that
  the slew repair passed on placement estimates and whose routed wires came out longer. dout1[1] drives a register
  130 um away over met3;
- two nets over the antenna ratio at SRAM inputs (u_band0's web0 on met3, u_sym's din0[3] on met4), with long met3 and
  met4 wires into pins of 0.06 um² gate area. Three rounds of repair, the second removing their diodes and wires and
  routing them again, left both. web0's driver stands 1.34 mm away;
- the core_clk tree: insertion 3.588 ns and skew 0.720 ns at the slow corner against 3.0 and 0.6 ns. Six cells lie in
  series from the pin to every sink, each 0.4 to 0.6 ns at the slow corner, and five other tree designs did no better
  (specification, core_clk tree).
