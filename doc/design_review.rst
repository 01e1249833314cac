=======================
nagoya_jd design review
=======================

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it in ordinary operation, at its limits,
through errors and mode changes, and against its budgets. Rows R1 to R11 are
the faults found then. A second review of the plan, worked the same way, found
R12 to R16. Every fix is now part of the nagoya_jd specification and the
interface specification, and each row names the testbench run or script that
covers it.

Runs named ``test=...`` are runs of the top-level testbench. The other checks
are the clock-stop script, the insertion script and the floorplan check script,
which measure what the sign-off command does not, and the reference model's
report. The testbench results are those of the sign-off of run r68, which
ran the twelve testbench runs on the RTL of release 1.1 (the crossings changed
after release 1.0) with Verilator 5.046. The clock-stop script passes on that
RTL and on the final netlist of r68. The insertion script and the sign-off,
which gives the sign-off checks named here, ran on the routed layout of r68
(r67's layout from ``make signoff`` at 8eecad4, with the net ECO stage). With
the project's pending list the sign-off of that layout passes (SIGNOFF PASS),
and the clock report misses the core_clk insertion and skew caps, which are
pending rows. The floorplan check runs in every CI run on the placed design of
the floorplan under the routed layout (46.48% utilization, gaps of 156.2 and
154.5 um), and passed at commit 6577979.
The model figures come from the reference model's report.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Halt travelled in the slot-start snapshot. With the engine clock stopped no slot starts, so a cleared halt never reached the core and the block hung until core_rst_n. Stopping at any cycle also froze a one-cycle push to the soft link, and the ungated link repeated the word on every cycle.
     - serious
     - Halt has its own two-flop synchronizer into the clock control. The engine stops for halt only at a window boundary with nothing in flight. Every signal from the gated engine to ungated logic is a level under a handshake.
     - test=halt, idle and busy, bit-exact, and the clock-stop script
     - test=halt passes, and the clock-stop script passes (30 stops of each clock, first pulse 2 cycles after each request; 50 restarts on the RTL and on the r67 and r68 final netlists, 45 on release 1.0 and r61)
   * - R2
     - Windows solved in time order carried taps tracked on chips far from the midamble into window 2, whose tap error came to about twice that of the link estimate, and window 1's residual took in the uncancelled midamble.
     - serious
     - Each half-burst starts from the link taps and is solved outward from the midamble (window 1, then 0, then 2, then 3). Midamble chips never enter the tap update.
     - model report with a drifting channel, each window's tap error no worse than the link estimate's, and test=workload bit-exact to the model
     - model report passes (windows 0 and 3 at -12.5 and -11.9 dB against -11.3 and -10.7 dB for the link taps), test=workload passes bit-exact
   * - R3
     - Substitution read one port per band SRAM, 3 words a cycle, so a 16-word column took 6 cycles and each window lost about 384 cycles.
     - minor
     - Substitution reads both ports of every band SRAM.
     - test=workload, FIGURE slot_cycles
     - test=workload passes, 43,625 cycles a slot at LANES = 3, cycles per phase not printed
   * - R4
     - After one dropped slot or a core reset, the slot count and the estimate tags stayed one apart, so every later slot was skipped.
     - serious
     - Tags compare in wrapping order, an older estimate is discarded and a newer one skips the slot. The slot number now comes with the strobe (R12).
     - test=overrun, test=tags
     - both pass
   * - R5
     - A core reset after two words of an estimate frame left the parser two words off for good, and a reset during output left the demapper miscounting.
     - serious
     - est_first and soft_first mark the first word of a frame. After a reset each side discards words until the next first word.
     - test=link_reset
     - passes
   * - R6
     - The slave's reset synchronizer held it in reset for two hclk edges after hresetn rose while hreadyout was high, so a transfer in that time completed with OKAY and was lost.
     - serious
     - The hclk reset ends on the second edge after hresetn rises, and the bus must not select the block before then. This is a rule of the port, given in the integration notes.
     - test=reset_each (access in the first cycle after the reset ends) and test=registers
     - both pass
   * - R7
     - The chip writer ran on core_clk behind an 8-word FIFO, so a core_clk stop of more than about 6 us during a slot lost chips.
     - serious
     - The chip writer and port 0 of each receive buffer run on rx_clk. Buffer ownership crosses as a fill toggle and a release toggle per buffer, each read on the far side's own clock, so a completed slot or a released buffer needs no further edge of the other clock. An rx reset frees only the buffer being written.
     - test=clock_stop (core_clk stopped for more than 10 us in mid-slot, bit-exact) and the clock-stop script
     - both pass: test=clock_stop in the sign-off of r68, and the clock-stop script on the RTL and on the r68 final netlist.
   * - R8
     - Releasing rx_rst_n while rx_clk was stopped needed two rx_clk edges, so a strobe on the first chips after the restart was lost.
     - minor
     - The front end takes a strobe from the fifth rx_clk edge after release or restart, and the interface states it.
     - test=reset_each and test=clock_stop, strobe at exactly that edge
     - both pass
   * - R9
     - The output and tracking phase needs a residual and a correlation, 2 x 3,072 products, about 1,700 cycles, not 1,000. At LANES = 3 the slot then comes to about 47,200 cycles, over the 45,000 allowed.
     - serious
     - The phase is budgeted at 1,700 cycles, so a slot takes about 38,300 cycles at LANES = 4. LANES = 3 is taken only if a measured count fits.
     - test=workload, FIGURE slot_cycles at the chosen LANES against 45,000
     - passes, 43,625 cycles at the chosen LANES = 3 and 37,779 at LANES = 4 (measured before the Cholesky change)
   * - R10
     - With the core_clk pin on the south edge, a met3 trunk, the root gate and a unit gate, the far sinks came to 3.1 to 3.6 ns before derates, over the 3.0 ns cap.
     - serious
     - No unit gates. The core_clk pin is on the east edge, and the trunk and spines run on the upper layers (met3 and met4) with clkbuf_16 about every millimetre, estimated at 2.8 ns.
     - insertion script on the routed layout at the slow corner
     - still open: with one buffer for each part of the sinks (splits of 4, 4 and 8, leaves of 14) the clock report on the routed layout of r68 gives 3.506 ns with 0.672 ns skew at the slow corner, over both caps, and 1.961 ns with 0.394 ns at the typical corner (r67: 3.550 ns and 0.738 ns, r65: 3.466 ns and 0.629 ns, r61: 3.578 ns and 0.728 ns, r49: 3.588 ns and 0.720 ns, r37: 3.586 ns and 0.720 ns) (r18 route before the ECO: 3.581 ns and 0.716 ns, r14: 4.225 ns and 0.911 ns). Five other tree designs measured at the clock tree stage did no better (specification, core_clk tree).
   * - R11
     - Port 1's read data leave the top edge of a receive buffer, north or south, not toward the engine, and the 0.028 pF that the macro can drive allows about 120 um of wire.
     - minor
     - Port 1 capture registers sit in gaps of at least 150 um above and below the receive buffers, within 100 um of the pins.
     - floorplan check script and the electrical check of the sign-off
     - floorplan check passes on the placed design (gaps of 156.2 and 154.5 um, CI run at 6577979). In the sign-offs of r67 and r68 the capacitance check finds no excess at any corner (the largest receive-buffer load was not read again; in r61 it was u_rx_buf1's dout1[1] at 8.681 fF at tt against 27.56 fF) (r49: one excess at each corner, u_col1's dout1[1] at 40.85 fF at the slow corner).
   * - R12
     - After a core reset the slot counter was reloaded from the next estimate header. If that estimate belonged to a slot already lost in the reset, the counter locked one slot behind, and every later slot was detected with the wrong estimate.
     - serious
     - The receive stream sends the slot number with each strobe, and the number is kept with its buffer. It is never loaded from an estimate.
     - test=tags, test=reset_each, test=reset_all
     - all pass
   * - R13
     - The handshake that protected queued buffers was cleared by an rx reset, so the receive side took a buffer that was queued or in detection as free and overwrote it.
     - serious
     - Buffer ownership is reset by the core reset alone, on the receive side through a synchronizer on rx_clk. An rx reset clears only the writer's state, so every complete slot is kept, whatever core_clk does.
     - test=reset_each, test=reset_all
     - both pass in the sign-off of r68.
   * - R14
     - The reset of one domain cleared the near flops of a crossing in another domain asynchronously, while that domain's logic was running on them, which could corrupt a transfer or leave a handshake one-sided.
     - serious
     - Every flop is reset by its own domain's reset, except the receive side's buffer ownership (core reset) and the event counts in the core and receive domains (hclk reset), which take that reset through a synchronizer on their own clock, so both ends of those crossings are cleared together. The writer's held levels, each drop and each core event pass one register into the reset domain that uses them, because the other reset can change them at any moment. Every crossing protocol returns to idle by itself after either side is reset.
     - test=reset_each, test=reset_all and the crossings check of the sign-off
     - both pass in the sign-off of r68, and so does its crossings check (12 of 12 items, structure only).
   * - R15
     - A valid/ready transfer between an ungated link and the gated engine could complete on one side only when the gate closed, so a word was lost or repeated.
     - serious
     - Every transfer between ungated logic and the gated engine is qualified by gate_open, so it happens only at an edge that also clocks the engine.
     - test=backpressure, test=clock_stop, test=halt
     - all pass
   * - R16
     - Detection waited for a configuration snapshot at slot start, so it stalled when hclk was stopped, or when the request was lost after a core reset.
     - serious
     - The core keeps its configuration in ungated registers and uses it without waiting. It takes SCRAMBLE and TRACK_STEP from the registers whenever their write count has been still for four core_clk edges and two samples agree, with no handshake, so it follows the registers whether hclk runs or not.
     - test=config, test=reset_each, test=reset_all, test=clock_stop
     - all pass in the sign-off of r68.
