# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros. The
full-size design is routed without a router violation and has been through the whole sign-off, and it is not signed
off: the misses are listed below and in [signoff/pending](signoff/pending).

![Routed layout](doc/layout_routed.png)

## Targets and results

The layout figures come from the whole sign-off run r21 on the r18 route (new core_clk tree, antenna rounds after
detailed routing), made from commit 6fb13e0 with the final stage run stage by stage, not from one `make signoff`.
Each run is listed in [runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,625 at LANES = 3 | testbench, `+test=workload` |
| setup slack, func | at least 0 | -1.017 ns at ss (78 endpoints, TNS -29.6 ns), from the substitution unit to the lane operand registers; missed | r21 |
| hold slack, func | at least 0 | met at every corner | r21 |
| setup and hold slack, shift | at least 0 | setup met; removal -0.551 ns at ss from hresetn at the AHB reset synchronizer (35 endpoints), hold -0.040 ns at ff into the core request synchronizer (4 endpoints); missed | r21 |
| core_clk insertion delay | at most 3.0 ns | 3.583 ns at ss (missed), 1.997 ns at tt, 1.300 ns at ff | r21 final, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 2.942 ns at ss | r21 final, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.718 ns at ss (missed), 0.415 at tt, 0.260 at ff; hclk 0.064, rx_clk 0.147 at ss | r21 final, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | met | r21 (117 ps in r19) |
| port registers near their mean (sign-off rule) | 1.5 ns in shift | met | r21 (0.454 ns in r19) |
| slew and capacitance (Liberty and SDC) | no excess | 4,755 pins over 1 ns at ss (59 at tt, 8 at ff), the worst 2.605 ns on a substitution net with an antenna diode; 8 capacitance excesses at ss; missed | r21 |
| antenna rule | no violation | 1 net (u_sym's addr0[7] on met4, ratio 11,116 against 9,225); missed | r21 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 45 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r18 final netlist (seed 1) | clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | latency check, `tests/cholesky_latency` |
| scan shift | every chain shifts | 8 chains traced and shifted at their lengths on the r18 final database | scan shift check |
| static IR drop, each rail | at most 3% | 0.03% (0.62 mV) | r19 |
| power | (reported) | 108.9 mW at the workload (clock 18.5 mW), 51.3 mW of it the SRAMs' stated figure | r19 |
| utilization at the floorplan | 46% | 45.99% (49.3% after routing) | r12_place, r19 |
| aspect ratio, die area | at most 1.5; at most 6,010,000 um² | 1.09; 6,008,838 um² (2,350.1 x 2,556.8 um) | r19 |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 93,133 at LANES = 3 | r19 |
| routing | no violation | 0 router violations | r18, r21 |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r21 |
| gate-level simulation, equivalence | pass | pass | r21 |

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
each. `runs/signoff.csv` holds the main figures that `signoff run --record` wrote in r21, against which the record
check compares later runs.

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
The twelve testbench runs pass on the RTL, bit-exact to the reference model. The layout is routed without a router
violation and passes DRC, LVS, IR drop, gate-level simulation, equivalence, the crossing, structure and grid checks,
and the sign-off's clock rules (clock-pin slew and port registers near their mean). The own checks pass on the r18
final layout except the clock report at the slow corner. Placement regions that pulled the substitution unit and
the links east made global routing longer and more congested (run r23), so the central placement stays.

Open, each with its figure above and a row in [signoff/pending](signoff/pending):

- setup at the slow corner (-1.017 ns) and the slew and capacitance excesses. The ECO rounds that repair them on the
  extracted layout are in the chain but do not yet improve the layout. Their rerouted nets now stay near their pins
  (none over 400 um beyond them, against 21 in r27) and their antenna repair routes in 16 min from a session of its
  own (r32), but sign-off r33 on the functional round still gives -3.709 ns of setup (905 slew pins, 45 capacitance
  excesses), because each round times the nets it creates or changes on wire-load models (EST-0027) and so picks cells
  for wires it does not see (runs r24 to r33);
- shift-mode removal from hresetn at the AHB reset synchronizer (-0.551 ns) and a hold miss of 0.040 ns into the core
  request synchronizer at the fast corner. The ECO's shift round meets both at every corner (sign-off r35, worst
  +0.048 ns), but on a layout whose setup the functional round made worse (-3.209 ns), so the figures above stay r21's;
- one net over the antenna ratio, at an SRAM address pin (five after the ECO's functional round in r33, at SRAM data
  and write-enable pins);
- the core_clk tree: insertion 3.583 ns and skew 0.718 ns at the slow corner against 3.0 and 0.6 ns. Six cells lie in
  series from the pin to every sink, each 0.4 to 0.6 ns at the slow corner, and five other tree designs did no better
  (specification, core_clk tree);
- one whole `make signoff` from a clean checkout. r30 ran one from a clean clone of edb3171: synthesis to clock tree
  in 12 min and, for the first time, a routing stage that ends at 0 violations (56 min); its ECO then stalled in the
  antenna reroute exactly as r29 did, and it was stopped. The split antenna stage (r32) fixes that stall; the whole
  chain has not yet run with it.
