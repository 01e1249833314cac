# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros.

This is release 1.0, handed to chip integration from the release run r61, and it is **not signed off**. `make
signoff` rebuilt the full-size layout from a clean checkout to GDS with its hand-off views in one uninterrupted command
(2 h 50 min), and the sign-off of that layout with the project's pending list ends SIGNOFF OPEN: setup at the slow
corner (-0.259 ns) and two slew pins (1.014 ns against 1 ns) are open, and the clock report misses the core_clk
insertion and skew caps. Every miss is listed below and in [signoff/pending](signoff/pending). The figures come from
commit 8350f53, the scripts that r61 ran (record [runs/r61_whole_run.rst](runs/r61_whole_run.rst)).

Since release 1.0 the RTL of the crossings between the clock domains has changed (section RTL freeze), and the layout
of the changed RTL is **not finished**. Whole run r63 took it to a final GDS with 0 router violations, but its hand-off
views, whole sign-off and own checks have not run, and a partial sign-off shows new slew and antenna misses (record
[runs/r63_whole_run.rst](runs/r63_whole_run.rst)). The table
below and the integration notes give r61's figures, which belong to the RTL of release 1.0.

![Routed layout of r61](doc/layout_routed.png)

## Targets and results

Each run is listed in [runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,625 at LANES = 3 | r61 sign-off, `+test=workload` |
| setup slack, func | at least 0 | -0.259 ns at ss (18 endpoints, TNS -1.752 ns), from the substitution unit to the lane operand registers; +5.054 ns at tt, +5.416 ns at ff; missed | r61 |
| hold slack, func | at least 0 | met at every corner (worst +0.053 ns at ff) | r61 |
| setup, hold and removal, shift | at least 0 | met at every corner (worst hold +0.049 ns at ff) | r61 |
| core_clk insertion delay | at most 3.0 ns | 3.578 ns at ss (missed), 1.984 ns at tt, 1.293 ns at ff | r61, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 2.933 ns at ss | r61, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.728 ns at ss (missed), 0.408 at tt, 0.258 at ff; hclk 0.064, rx_clk 0.149 at ss | r61, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | 116.6 ps | r61 |
| port registers near their mean (sign-off rule) | 1.5 ns in shift | 0.471 ns | r61 |
| slew and capacitance (Liberty and SDC) | no excess | 2 pins over 1 ns at ss (1.014 ns, u_operand_buffer's _13492_ and its one load), none at tt or ff; no capacitance excess; missed | r61 |
| antenna rule | no violation | 0 nets | r61 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 45 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r61 final netlist (seed 1) | r61, clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | r61, `tests/cholesky_latency` |
| scan shift | every chain shifts | 8 chains traced and shifted at their lengths on the r61 final database | r61, scan shift check |
| static IR drop, each rail | at most 3% | 0.034% (0.62 mV, VSS) | r61 |
| power | (reported) | 109.7 mW at the workload (clock 18.5 mW), 51.3 mW of it the SRAMs (19.3 mW from their Liberty, 32.0 mW assumed at 4 mW each) | r61 |
| utilization at the floorplan | 46% | 45.99% (49.7% after routing) | r12_place, r61 |
| aspect ratio, die area | at most 1.5; at most 6,010,000 um² | 1.09; 6,008,838 um² (2,350.1 x 2,556.8 um) | r61 |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 93,133 at LANES = 3 | r61 |
| routing | no violation | 0 router violations | r61 |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r61 |
| gate-level simulation, equivalence, crossings | pass | pass | r61 |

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
`make signoff` took 2 hours 50 minutes on 8 threads in r61; the ECO routes now also lay the reset nets again, which took r63's functional round 27 minutes of routing, so expect more. `runs/signoff.csv` holds the main figures of the
release run r61 (`signoff run --record` on its layout), against which the record
check compares later runs. In a clone outside the project's work area the lock check has nothing to compare and is
not applicable; it passes in the project's checkout.

Ahead of routing, the placement stage gives every load of a tie cell a tie of its own and puts a buffer beside each
SRAM input whose driver stands over 1 mm away, and the routing stage repairs slew and capacitance on the global routes
with 20% margins, then repairs slew, capacitance and setup (0.2 ns margin) again after its antenna diodes; neither
stage lets the repairs use the delay cells (record [runs/r56_route_repairs.rst](runs/r56_route_repairs.rst)).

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

Every ECO route first removes the wires of the nets on the flops' RESET_B pins, and the router lays them again from
their guides (`flow/reset_wires.tcl`). With those wires kept, r63's routes stopped on RESET_B pins that the router
could not reach (DRT-1231), and the functional round routed clean once they were removed (record
[runs/r63_whole_run.rst](runs/r63_whole_run.rst)). Its router then needed 27 minutes and 12 iterations for the
1,143 nets.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the testbench and its runs are in [doc/verification.rst](doc/verification.rst),
and the notes for chip integration, the hand-off views among them, are in [doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL is frozen from the commit that takes one cycle out of the Cholesky column recurrence. At the freeze it
synthesizes to 93,087 cells (93,133 in the sign-off's own count), with 625,445 um² of standard cells after scan
replacement and 2,088,656 um² of macros, which set the 2,328.1 x 2,535.0 um core at 46% utilization. A later change to
the RTL needs a reason from a report, a review or a failing test. Coverage runs in CI.

After release 1.0 the crossings between the clock domains were changed (commits 435d65a and cf0ebe8), with that
reason: the testbench's crossing tests, written from the interface specification, failed on the frozen RTL under
clock stops and resets (lost slots, a mixed or stale configuration, lost event counts; record
[runs/r63_whole_run.rst](runs/r63_whole_run.rst) and [doc/verification.rst](doc/verification.rst)). Buffer ownership
now crosses as toggles, the core samples SCRAMBLE and TRACK_STEP itself, and every event kind has a 16-bit Gray count.

## Status

Closed: the specification, the interface and the review of the plan ([doc/design_review.rst](doc/design_review.rst)).
The twelve testbench runs pass on the RTL, bit-exact to the reference model. `make signoff` runs end to end from a
clean checkout in one uninterrupted command (r55 on the previous scripts, r61 on the present ones). The layout is
routed without a router violation and passes DRC, LVS, the antenna rule, IR drop, gate-level simulation, equivalence,
the crossing, structure and grid checks, capacitance, and the sign-off's clock rules (clock-pin slew and port
registers near their mean). Every hold and removal check meets in both modes. The own checks pass on the r61 final
layout (scan shift through all eight chains, clock stop on the RTL and on the final netlist, four-state and Cholesky
latency) except the clock report at the slow corner. The hand-off views and the integration notes
([doc/integration.rst](doc/integration.rst)) are built from r61. Placement regions that pulled the substitution unit
and the links east made global routing longer and more congested (run r23), so the central placement stays.

r61 against r49, the previous release run (r55 repeated r49 to the last digit, uninterrupted; record
[runs/r55_whole_run.rst](runs/r55_whole_run.rst)): setup at the slow corner -0.259 ns against -0.338 ns, slew pins 2
against 353, capacitance excesses 0 against 1, antenna nets 0 against 2. The causes were read on r49 (record
[runs/r53_eco_margins.rst](runs/r53_eco_margins.rst)) and fixed ahead of detailed routing (record
[runs/r56_route_repairs.rst](runs/r56_route_repairs.rst)): two tie cells drove 127 of the slew pins, the routing
stage's repairs had sized a buffer on the worst path into a delay cell, its antenna diodes were never repaired after,
and u_band0's web0 was driven from 1.34 mm. The route before the ECO read -0.538 ns (r49: -1.038 ns), so the
functional ECO round routed 228 nets again instead of 2,414.

The crossings changed after release 1.0, and the testbench's runs, coverage and mutant checks pass on the changed
RTL (CI; the verification notes give the crossing tests, which fail on the RTL of release 1.0). The changed RTL has
been through synthesis (95,064 cells), placement, the clock tree, routing (0 violations) and the functional ECO round
(0 violations, +0.182 ns estimated before its route), the shift round and the final stage in r63.

Open, each with its figure above and a row in [signoff/pending](signoff/pending) where the sign-off judges it:

- the layout and sign-off of the changed RTL. r63 reached its final GDS; its hand-off views, whole sign-off, clock
  report and own checks have not run. Some sign-off groups on its final database give setup -0.127 ns at ss (2
  endpoints, better than r61), crossings passing, but 5 slew pins up to 1.388 ns (an antenna diode on rx_clk's input
  net) and 1 antenna net (u_sym's din0[0]), both worse than r61 and not yet repaired (record r63);

- setup at the slow corner (-0.259 ns, 18 endpoints, TNS -1.752 ns). The worst path runs from the substitution unit's
  round_lane register through four buffers at fanout 10 to 12 (2.9 ns of the path) and 27 cells in all to the lanes'
  operand registers, with 0.80 ns of clock skew against it. Replicating the round_lane register next to each lane is
  a change to the RTL with this report as its reason, not made;
- 2 pins over 1 ns of slew at the slow corner: u_operand_buffer's _13492_ (o211ai_4) drives its one load over 371 um
  of wire at 1.014 ns. The functional ECO round repairs without margins; with 10% slew and capacitance margins and a
  0.2 ns setup margin on r61's route (trial r62, record [runs/r62_eco_margins.rst](runs/r62_eco_margins.rst), not in
  the flow) the round left no slew pin and -0.189 ns of setup before its antenna stage, which passed;
- the core_clk tree: insertion 3.578 ns and skew 0.728 ns at the slow corner against 3.0 and 0.6 ns. Six cells lie in
  series from the pin to every sink, each 0.4 to 0.6 ns at the slow corner, and five other tree designs did no better
  (specification, core_clk tree).
