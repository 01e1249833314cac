# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros.

This is release 1.3, handed to chip integration from run r68. `signoff run --record` on its layout gives
**SIGNOFF PASS** (29 checks passed, none failed or open), but two targets of the specification that the sign-off
command does not measure stay missed: the core_clk tree's insertion delay (3.506 ns at ss against at most 3.0 ns) and
skew (0.672 ns against at most 0.6 ns), which the project's clock report measures. Both are listed below and in
[signoff/pending](signoff/pending). Release 1.3 has the RTL of releases 1.1 and 1.2, which carries the mended
clock-domain crossings (section RTL freeze), and release 1.2's layout (run r67, `make signoff` from the floorplan at
commit 8eecad4) with one more ECO stage, `flow/eco_nets.tcl`, at commit 6d81dbb: four long signal nets get a buffer
beside their driver, among them the net that carried r67's setup and slew misses, one core_clk branch gets a second
driver and two core_clk leaf buffers go a size down. r68 ran that stage and the final stage with its hand-off views in
a copy of r67's build, then `signoff run --record` from the project's checkout with the pending list of 0e550e8, the
clock report and the own checks (record [runs/r68_eco_run.rst](runs/r68_eco_run.rst)). `make signoff` from a clean
checkout runs r67's stages and then the new one; that whole rebuild was not run for r68. Release 1.2 came from run r67
(record [runs/r67_whole_run.rst](runs/r67_whole_run.rst)), release 1.1 from run r65 at commit f8f4c74 (record
[runs/r65_whole_run.rst](runs/r65_whole_run.rst)), release 1.0 from run r61 at commit 8350f53 (record
[runs/r61_whole_run.rst](runs/r61_whole_run.rst)).

![Routed layout of r68](doc/layout_routed.png)

## Targets and results

Each run is listed in [runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,620 at LANES = 3 | r68 sign-off, `+test=workload` |
| setup slack, func | at least 0 | met at every corner: +0.065 ns at ss (u_substitution's lane_zero[0] to lane 2's operand_a_re[2]), +5.164 ns at tt, +5.601 ns at ff | r68 |
| hold slack, func | at least 0 | met at every corner (worst +0.083 ns at ff) | r68 |
| setup, hold and removal, shift | at least 0 | met at every corner (worst +0.063 ns, removal at tt) | r68 |
| core_clk insertion delay | at most 3.0 ns | 3.506 ns at ss (missed), 1.961 ns at tt, 1.281 ns at ff | r68, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 2.924 ns at ss | r68, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.672 ns at ss (missed), 0.394 at tt, 0.243 at ff; hclk 0.074, rx_clk 0.101 at ss | r68, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | met, worst 131.6 ps (sign-off clocks check, 16 of 16 items) | r68 |
| port registers near their mean (sign-off rule) | 0.5 ns in func, 1.5 ns in shift | core_clk 0.460 ns at ss in func; 0.463 ns in shift | r68 |
| slew and capacitance (Liberty and SDC) | no excess | none; worst slew 0.921 ns at ss (u_band0's SRAM input addr1[3]) | r68 |
| antenna rule | no violation | 0 nets | r68 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 50 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r68 final netlist (seed 1) | r68, clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | RTL of release 1.1, `tests/cholesky_latency` |
| scan shift | every chain shifts, every flop but the synchronizers on a chain | the 8 chains (7,394 scan flops, the 16 enable flops among them as sedfxtp) trace and shift at their lengths | r68, scan shift check |
| static IR drop, each rail | at most 3% | 0.034% (0.62 mV) | r68 |
| power | (reported) | 111.1 mW at the workload (clock 18.9 mW), 51.3 mW of it the SRAMs (32.0 mW of that assumed at 4 mW each) | r68 |
| utilization at the floorplan | 46% | 46.48% (the flow's setting is 46.5%, within half a point of 46%; 46.3% is the least setting that holds the die under its goal) | r67 |
| aspect ratio, die area | at most 1.5; at most 6,010,000 um² | 1.09; 5,980,796 um² (2,344.2 x 2,551.4 um) | r68 (floorplan of r67) |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 95,169 at LANES = 3 (90,299 without buffers and ties) | r68 (synthesis of r63) |
| routing | no violation | 0 router violations | r68 |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r68 |
| gate-level simulation, equivalence, crossings | pass | pass | r68 |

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
`make signoff` took 2 hours 50 minutes on 8 threads in r61. In r67 the stages from the floorplan to the hand-off
views took 4 h 50 min on 8 threads (global and detailed routing 2 h, the functional round with its antenna stage
100 min, every ECO route laying the reset nets again), and the sign-off about 45 min on 10 jobs. In r68 the net
ECO stage took 11 minutes and the final stage with the views 9 (its extraction of the pin stage's layout, 3 minutes,
not counted), and the sign-off 35 minutes on 10 jobs. `runs/signoff.csv` holds the main figures of r68 (`signoff run
--record` on its layout), against which the record check compares later runs. In a
clone outside the project's work area the lock check has nothing to compare and is not applicable; it passes in the project's checkout.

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
third, which repairs them on the new wires, since the repair passes over nets that have diodes. A fourth round puts a
buffer beside each SRAM input pin still over the ratio and routes the split nets again, since the pins' gate area of
0.06 um² in the run-time abstracts leaves no diode count that meets the rule on a long met4 wire (u_sym's din0[0] in
r63), and a fifth repairs what is left with diodes. The routing stage leaves the antennas of its detailed route to the
functional round, so that one route serves both repairs.

After the shift round, an ECO stage (`flow/eco_pins.tcl`) times the layout on the functional round's extraction
and buffers every SRAM input over 0.9 ns of slew at the slow corner. The buffer stands beside the pin, the old net's
antenna diodes are removed, and a wire over 500 um gets a second buffer halfway. In r65 the rounds' own repairs had
left u_band0's addr1[5] at 1.21 ns, with 61 diodes on 1,458 um of wire, because they judge a net on its Steiner tree.

A last stage (`flow/eco_nets.tcl`, `make eco-nets`) extracts the pin stage's layout and reads that extraction,
since every earlier round times the nets it changes on placement estimates. It puts a buf_8 beside the driver of each
signal net with a pin over 0.95 ns of slew at ss (unless a buf_8 or stronger buffer drives it), gives the clock-tree
net with the slowest loads on the path to the latest core_clk sink a twin driver for its far cluster of loads, and
takes the earliest core_clk sink's leaf buffer a size down while the spread of arrivals is over 0.58 ns, keeping
each clock change only if it helps on its estimate. It routes every changed net in the guides of the net it came
from. On r67's layout (run r68) it split four nets, among them the o2111ai_4 net that carried r67's slew and setup
misses, gave engine_clk_tree_3_3_14 a twin and resized two leaves (record
[runs/r68_eco_run.rst](runs/r68_eco_run.rst)). `make sram-paths` reports the worst setup and hold slack of the paths
at the SRAM pins on the final layout at ss and ff.

The clock tree stage puts a clkbuf_8 just inside the hclk and rx_clk ports, ahead of the delay cells that balance
those trees, so that neither the port's driver nor a delay cell drives the wire to the tree's root. In r63 that
wire ran 885 um from rx_clk's port, at 1.388 ns of slew at the slow corner. After building the hclk and rx_clk trees
it moves any register clock pin that the tree builder hung on an inner net of those trees to the leaf net with the
nearest load: in r63 and r65 one rx_clk register sat on an 809 um level-2 net at 241.7 ps of slew at tt. In r67's
tree no register sat on an inner net, so the step moved nothing.

The floorplan replaces every flop but the synchronizers by its scan twin, the enable flops (edfxtp) by the enable
scan flop (sedfxtp), and sizes the core for 46.5% utilization, so that the die of release 1.1's cells stays under
its 6,010,000 um² goal (46% gave 6,045,705 um² in r65).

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
The twelve testbench runs pass on the RTL, bit-exact to the reference model. The layout of release 1.3 (r68) passes
the whole sign-off: `signoff run --record` on it from the project's checkout, with the pending list of commit 0e550e8,
ended SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record not applicable) and renewed
`runs/signoff.csv`. Setup and hold meet in both modes at every corner, no pin breaks the slew or capacitance limits, no
net the antenna rule, and routing, DRC, LVS, IR drop, gate-level simulation, equivalence, crossings, clocks and goals
pass. Of the own checks on r68, the scan shift check passes (8 chains, every flop but the synchronizers on a chain),
the clock-stop check passes on the RTL and on the final netlist (50 restarts, first pulse 2 cycles after each
request), the four-state and Cholesky latency checks pass, and the clock report misses the core_clk caps at the slow
corner. Placement regions that pulled the substitution unit and the links east made global routing longer and more
congested (run r23), so the central placement stays.

r68 against r61, the run of release 1.0: every target that r61 met is met; setup at the slow corner +0.065 ns against
-0.259 ns at 18 endpoints, no slew pin over the limit against 2 at 1.014 ns, core_clk insertion at ss 3.506 ns against
3.578 ns and skew 0.672 ns against 0.728 ns. Against r67 (release 1.2), the net ECO stage mended r67's setup miss
(-0.005 ns) and slew miss (4 pins at 1.045 ns), and took the core_clk insertion from 3.550 to 3.506 ns and the skew
from 0.738 to 0.672 ns. It raised the worst register clock pin slew at tt from 110.5 to 131.6 ps, on a leaf it made
smaller, under the 150 ps rule.

Open, each with its figure above and a row in [signoff/pending](signoff/pending):

- the core_clk tree: insertion 3.506 ns and skew 0.672 ns at the slow corner against 3.0 and 0.6 ns (the clock
  report; the sign-off command does not measure these caps). Six cells lie in series from the pin to every sink, each
  0.4 to 0.6 ns at the slow corner, and five other tree designs did no better (specification, core_clk tree). The
  latest sinks are u_sym's port1_read_data registers, whose leaf buffers stand in the strip between u_sym's SRAM and
  the die's north edge, 1,378 um of wire round the SRAM from their branch buffer. The net ECO stage's estimate of
  that branch (3.410 ns) fell 0.096 ns short of the final extraction.
