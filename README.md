# nagoya_jd

nagoya_jd is the joint detector of a TD-SCDMA handset modem, a multi-slot MMSE block-linear equalizer with
decision-directed channel tracking. It is built in sky130hd for a 75 MHz core clock, with eight SRAM macros. The
full-size design is routed without a router violation and has been through the whole sign-off, and it is not signed
off: the misses are listed below and in [signoff/pending](signoff/pending).

![Routed layout](doc/layout_routed.png)

## Targets and results

The layout figures come from the sign-off run r16 on the r14 route, and a second whole run on the same files (r17)
ended SIGNOFF OPEN, every failure under a pending row. The figures in the table are r16's, and each run is listed in
[runs/runs.csv](runs/runs.csv) with a record beside it. Testbench runs are in
[doc/verification.rst](doc/verification.rst).

| target | limit | measured | run |
|---|---|---|---|
| eight-code slot, core_clk cycles | at most 45,000 | 43,625 at LANES = 3 | testbench, `+test=workload` |
| setup slack, func | at least 0 | -0.904 ns at ss (72 endpoints, TNS -18 ns); +5.024 ns at tt, +5.690 ns at ff; missed | r16 |
| hold slack, func | at least 0 | +0.368 ns at ss, +0.144 ns at tt, +0.068 ns at ff | r16 |
| setup and hold slack, shift | at least 0 | setup +19.318 ns; hold -1.896 ns at ss (44 endpoints into synchronizers), output hold -1.059 ns (24 bus outputs), removal -0.469 ns (core reset synchronizer); missed | r16 |
| core_clk insertion delay | at most 3.0 ns | 4.225 ns at ss, 2.363 ns at tt, 1.536 ns at ff; missed at ss | r16, `make clock-report` |
| hclk insertion delay | at most 3.5 ns | 1.334 ns at ss | r16, `make clock-report` |
| skew in each domain | at most 0.6 ns | core_clk 0.911 ns at ss (missed), 0.539 at tt, 0.354 at ff; hclk 0.064, rx_clk 0.101 at ss | r16, `make clock-report` |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | 524 ps, 1,522 of 7,315 pins over; missed | r16 |
| port registers in shift mode (sign-off rule) | within 1.5 ns of the mean | 2.151 ns (hclk registers 1.21 ns against a mean of 3.36 ns); missed | r16 |
| slew and capacitance (Liberty and SDC) | no excess | 4,378 pins over 1 ns at ss, the worst at antenna diodes (2.467 ns), 6 capacitance excesses; missed | r16 |
| antenna rule | no violation | 186 nets over the ratio (worst 455 against 400); missed | r16 |
| engine clock restart | first full pulse within 4 cycles, none truncated, over at least 30 restarts in one slot | 2 cycles over 45 restarts, with 30 stops of each clock, none truncated and every soft word bit-exact, on the RTL and on the r14 final netlist (seed 1) | clock-stop check |
| Cholesky column latency | at most 8 core cycles | 8 cycles | latency check, `tests/cholesky_latency` |
| static IR drop, each rail | at most 3% | 0.03% (0.62 mV) | r16 |
| power | (reported) | 101.5 mW at the workload, 51.3 mW of it the SRAMs' stated figure | r16 |
| utilization at the floorplan | 46% | 45.99% (49.0% after routing) | r12_place |
| aspect ratio | at most 1.5 | 1.09 (2,350.1 x 2,556.8 um die) | r12_place |
| synthesized cells | at most 114,000 (1.5 times 76,000) | 93,133 at LANES = 3 | r16 |
| routing | no violation | 0 router violations after 13 passes | r14_route |
| DRC and LVS | clean | clean (KLayout deck, netlist against layout, SRAMs as black boxes) | r16 |
| gate-level simulation, equivalence | pass | pass | r16 |

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS is signed off
- OpenROAD-flow-scripts (synthesis) and `openroad` (every later stage)
- `yosys`, `sta`, `verilator`, `iverilog`, `klayout`, `python3` with numpy

## Use

`make ci` runs the checks that every change must pass, in about 14 minutes: the sign-off command's lock, design,
testbench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, and the
floorplan and scan check with its fault case.

`make signoff` rebuilds the layout from a clean checkout to GDS (synthesis, floorplan, placement, clock tree, routing
and the final stage), writes the hand-off views, and then runs the whole sign-off, the clock report and the own checks
(`make check-own`: scan shift, clock stop on the RTL and on the final netlist, four-state and Cholesky latency). In runs
r12 to r16 the stages took about 7 minutes to placement, 2 for the clock tree, 58 for routing (45 of them in the
router), 8 for the final stage and 30 for the sign-off on 8 threads. Each stage writes its
database under `build/flow` and restarts from the one before it. `make gds`, `lef`, `liberty`, `netlist`, `spef` and
`sdc` build one hand-off view each. `runs/signoff.csv` holds the main figures that `signoff run --record` wrote in
r16, against which the record check compares later runs.

The ECO stage (`make eco`, `flow/eco.tcl`) is not in the chain to the final stage yet. It repairs timing on the
extracted layout and delays the hclk and rx_clk trees to the core_clk tree, but its router could not read back some of
its own wires (runs/r15_eco.rst).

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
The twelve testbench runs pass on the RTL, bit-exact to the reference model. The layout is routed clean and passes
DRC, LVS, IR drop, gate-level simulation, equivalence and the crossing, structure and grid checks.

Open, each with its figure above and a row in [signoff/pending](signoff/pending):

- setup at the slow corner (-0.904 ns) and the slew excesses, which the ECO stage repairs once its router runs through;
- the 186 nets over the antenna ratio that the router's own check found after routing;
- shift-mode hold, output hold and removal, and the port-register spread in shift mode, all from the hclk and rx_clk
  trees arriving about 2 ns before the core_clk tree; the ECO stage's delay buffers at the clock pins address them;
- the core_clk tree: insertion 4.225 ns and skew 0.911 ns at the slow corner, and clock-pin slew of 524 ps at the
  typical corner against the sign-off's 150 ps. Leaves drive up to 36 sinks through five clkbuf_16 stages, and a
  tree that meets the slew rule needs smaller leaves, which makes the insertion cap harder still.
