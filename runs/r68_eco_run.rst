Run r68: release 1.3, r67's layout with the net ECO stage
==========================================================

r68 takes release 1.2's layout (run r67) through one new stage, ``5_6_eco_nets`` (``flow/eco_nets.tcl``),
between the pin round and the final stage, and builds the final database, GDS and hand-off views again.
The RTL is that of release 1.1 and 1.2. The stage was written for the two figures in which r67 was
worse than r61, the run of release 1.0:

* slew: 4 pins over the 1 ns limit at ss (1.045 ns) against r61's 2 (1.014 ns). The pins sat on one net
  in u_substitution, _03174_: an o2111ai_4 driving one nand2_2 over 373 um of wire. The same net carried
  r67's only setup miss (-0.005 ns at ss).
* core_clk skew at ss: 0.738 ns against r61's 0.728 ns (cap 0.6 ns). The latest sinks were u_sym's
  port1_read_data registers, 0.14 ns after any other, behind the branch buffer engine_clk_tree_3_3_14.

The cause, read on r67's databases
----------------------------------

Every earlier ECO round times the nets that it changes on placement estimates. The extraction of r67's
pin-round database (``flow/extract.tcl`` on ``5_5_eco_pins``, the maximum rules at ss) shows the nets that
they left:

* signal nets with a pin over 0.95 ns at ss: _03174_ (1.044 ns), chol_lane_a_re[31] (1.002 ns, an
  o21ai_4 over 332 um), u_cholesky's _10895_ (0.983 ns, an o41ai_4), subst_lane_b_re[12] (0.963 ns, an
  o221ai_4) and net3780 (0.961 ns, a buf_16 over 935 um to two loads);
* the clock tree: the tree builder put the 15 level-3 buffers under engine_clk_tree_3_3 in one cluster
  near (1,846, 1,874) um. engine_clk_tree_3_3_14 drives three leaf buffers in the strip between u_sym's
  SRAM and the die's north edge, around 2,110 and 2,304 um across at 2,505 um up, whose wire runs round
  the SRAM: 0.332 pF at the buffer, 0.533 ns of slew at the leaves at ss, and the leaves' sinks at 3.54
  to 3.55 ns against 3.41 ns for the next leaf.

The stage
---------

The stage reads that extraction, with placement estimates for the nets that it makes, and

* splits each signal net with a pin over 0.95 ns at ss by a buf_8 beside its driver, which takes the
  old wire and the loads, unless a buffer of buf_8's drive or more drives the net (net3780 was left);
* gives the clock-tree net with the slowest loads (over 0.45 ns) on the path to the latest core_clk sink
  a twin driver at the old driver's place, which takes the far cluster of the loads, and keeps it only
  if the latest arrival comes 5 ps or more earlier;
* takes the leaf buffer of the earliest core_clk sink a size down while the spread of arrivals is over
  0.58 ns, keeping each change only if the spread falls by 5 ps or more with setup and hold no worse;
* legalizes only the new and resized cells, routes every changed net in the guides of the net it came
  from (with the ECO rounds' patches), and fails on a router violation, an unrouted net or a detour.

Three attempts ran in one copy of r67's clone, each from r67's pin-round database; the extraction of
that database was run by hand in the clone with the command that the stage's make rule gives, before
the rule was committed, and make took it as up to date. Each attempt used 8 threads.

1. At adc0e82 the buffer stood halfway between driver and loads, and the stage took the antenna
   diodes off the nets it split. The route ended with 0 violations and one net over the antenna ratio
   (the clock branch's two kept leaf inputs, whose diodes were gone); the repair round after it left
   one met2 short between that net and u_sym's SRAM, which 64 router iterations did not clear, and the
   stage failed (ECO FAIL), as it must.
2. At 732a3d0 the diodes moved with the nets. The route ended clean, but the global router of the ECO
   session, which counts the kept wires as blockages, took the driver's half of _03174_ over 1,201 um
   for 185 um between its pins, and net3780's over 1,166 um, which would have made the slew worse. That
   run was stopped while it wrote the views.
3. At 6d81dbb the buffer stands beside the driver and the changed nets keep their old guides. The
   stage took 11 minutes::

      signal nets with a pin over 0.95 ns: 4 (net3780, 0.961 ns, driven by a buf_16, not split)
      after the signal splits (estimate for new nets): setup WNS 0.073 ns, hold WNS 0.066 ns
      clock round 0: engine_clk_tree_3_3_14_net (0.533 ns at its loads) split, 1 of 3 loads to
        engine_clk_tree_3_3_14_eco_twin; latest core_clk sink 3.550 -> 3.410 ns
      leaf rounds 0 and 1: engine_clk_tree_0_1_7_leaf_1 and _leaf_0 clkbuf_16 -> clkbuf_8,
        spread 0.598 -> 0.589 -> 0.575 ns, setup and hold WNS unchanged
      net ECO guides: gcell 6.9 um, 14 nets routed in old guides (3 with a patch), 0 in new global routes
      after the net ECO: 0 routing violations, 0 nets with antenna violations, 0 detours

The final stage and the hand-off views followed and ended at 16:22. The flow's own hand-off timing
reports give setup +0.072 ns and hold +0.408 ns in func at ss, hold +0.096 ns in func at ff and
+0.056 ns in shift at ff (excerpt r68_handoff_timing.txt).

The estimates of the clock step were short of the extraction. The twin took u_sym's SRAM leaf, but the
kept net to the two register leaves still runs round the SRAM, 1,378 um of wire for 895 um between its
pins, and the latest sink came out at 3.506 ns at ss, not the 3.410 ns of the estimate.
The branch nets to the strip above u_sym (engine_clk_tree_3_3_10, _13 and _14) all run west from the
cluster, up met4 along the SRAM's west edge and east along met3 in the strip; the SRAM's abstract
obstructs met1 and met2 over its whole area and met3 and met4 over nearly all of it (met4 from 7.1 to
676.0 um of its 683.1 um width, full height), so no branch can cross it. After the stage the latest
sinks at ss are the 11 registers on the kept net's two leaves (3.500 to 3.506 ns), then
engine_clk_tree_3_3_13_leaf_2's at 3.432 ns; the earliest is engine_clk_tree_0_1_8_leaf_2's at 2.835 ns.
Read on r68's final database with its ss extraction, outside the flow.

Own checks
----------

The clock report (excerpt r68_clock_report.txt) at ss gives core_clk 3.506 ns insertion and 0.672 ns
skew (FAIL against 3.0 and 0.6 ns), hclk 2.924 and 0.074 ns, rx_clk 3.127 and 0.101 ns; tt (core_clk
1.961 and 0.394 ns) and ff (1.281 and 0.243 ns) pass. The latest sink at ss is still u_sym's
port1_read_data[22] register, the earliest lane 1's partial_im[38] register (2.835 ns, r67: 2.812 ns).

``make -k check-own SCAN_DB=build/flow/6_final.odb`` in the clone passed::

   PASS scan_shift: 8 chains traced and shifted at their expected lengths (52 s)
   PASS clock_stop (netlist): restarts 50, restart_cycles 2
   PASS clock_stop: restarts 50, restart_cycles 2
   PASS four_state: on the yosys netlist of the RTL
   PASS cholesky_latency: FIGURE cholesky_latency_cycles 8

``make sram-paths`` (excerpt r68_sram_paths.txt) gives the worst paths at the SRAM pins, on the
macros' typical view with the SDC's 10% derate: setup from an SRAM +5.134 ns at ss (u_sym's dout0[4]),
to an SRAM +1.516 ns at ss (u_band0's addr0[2]); hold from an SRAM +6.360 ns at ss, to an SRAM
+0.597 ns at ss and +0.182 ns at ff (u_col1's din0[15]).

Sign-off
--------

With the pending list of 6d81dbb, ``signoff run --only slack,electrical`` on r68's layout (6 jobs,
folder r68_groups) passed every item of both groups, and each group failed only because its pending
row had nothing under it ("nothing fails under the pending row ... remove the row"). The rows were
removed and the core_clk rows set to r68's figures (0e550e8). Then
``signoff run signoff/nagoya_jd.toml -D flow=<r68>/build/flow --record`` ran from the project's checkout
with 10 jobs and that list, and renewed runs/signoff.csv (excerpt r68_signoff_summary.txt)::

   SIGNOFF PASS nagoya_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

* slack passed (48 of 48 items): setup +0.0646 ns func at ss, from u_substitution's lane_zero[0] to
  lane 2's operand_a_re[2] (excerpt r68_worst_setup.txt); +5.164 ns at tt and +5.601 ns at ff. Hold and
  removal meet everywhere: worst +0.063 ns (shift removal at tt, rx_rst_n into u_rx_front's reset
  synchronizer), +0.083 ns func at ff.
* electrical passed (19 of 19): no pin over the 1 ns slew limit; the worst is u_band0's SRAM input
  addr1[3] at 0.921 ns at ss, under its 1 ns limit in the SDC. No capacitance or fanout excess.
* clocks passed (16 of 16): the worst register clock pin at tt is 131.6 ps (r67: 110.5 ps), lane 1's
  partial_im[44] register, on one of the two leaves that the stage made a size smaller, against the
  150 ps rule. The core_clk port registers spread 0.460 ns from their mean at ss (r67: 0.498 ns,
  at most 0.5).
* goals passed (2 of 2): slot cycles 43,620 and die area 5,980,796 um2. drc (2,044 s), lvs, routing,
  antenna (0 nets), gatesim, equiv, crossings, ir (0.034%) and the rest passed. Power at the workload
  is 111.1 mW (clock 18.9 mW), cell area 805,551 um2.

The sign-off command does not measure the core_clk insertion and skew caps of the specification; the
own clock report above does, and misses both. They stay in the pending list with r68's figures.

.. list-table:: r68 against r61 and r67
   :header-rows: 1

   * - item
     - r61 (release 1.0)
     - r67 (release 1.2)
     - r68 (release 1.3)
   * - setup, func, ss
     - -0.259 ns, 18 endpoints
     - -0.005 ns, 1 endpoint
     - +0.065 ns
   * - worst hold, every mode and corner
     - +0.049 ns
     - +0.062 ns (shift removal, tt)
     - +0.063 ns (shift removal, tt)
   * - slew over 1 ns
     - 2 pins at ss, 1.014 ns
     - 4 pins at ss, 1.045 ns
     - none
   * - antenna
     - 0 nets
     - 0 nets
     - 0 nets
   * - clock-pin slew at tt (150 ps rule)
     - met
     - met, 110.5 ps
     - met, 131.6 ps
   * - core_clk insertion and skew, ss
     - 3.578 and 0.728 ns
     - 3.550 and 0.738 ns
     - 3.506 and 0.672 ns
   * - die area
     - 6,008,838 um2
     - 5,980,796 um2
     - 5,980,796 um2
   * - power at the workload
     - 109.7 mW
     - 111.1 mW
     - 111.1 mW
   * - sign-off verdict
     - FAIL (antenna, on a pending row with nothing under it, and record; slack and electrical open)
     - FAIL (slack, electrical)
     - PASS

Against the aim that every target r61 met stays met and no listed miss gets worse: every target that
r61 met is met, setup and slew, which r61 missed, now meet, and the core_clk insertion and skew are
better than r61's, though both stay over their caps.

The stage script's comments were extended after the run (commit after 0e550e8); its commands are
those of 6d81dbb, which built this layout.

The picture r68_layout_routed.png beside this record is r68's final GDS (``flow/routed_picture.py``).
