Whole run r65: the changed crossings through sign-off
=====================================================

r65 lays out the RTL with the mended crossings (commits 435d65a and cf0ebe8), as r63 did, and repairs
the misses that r63's partial sign-off had shown to be new:

* rx_clk's input net at 1.388 ns of slew at ss. The tree builder had put rx_clk's root buffer 885 um
  from the port, and the port's driver (the SDC's buf_2) drove that wire. The clock tree stage now puts
  a clkbuf_8 just inside the hclk and rx_clk ports, ahead of the balancing delay cells (d3d70fa).
* u_sym's din0[0] over the antenna ratio (met4 side area 10,102 against 5,785, with 11 diodes). The
  SRAMs' input pins carry a gate area of only 0.06 um2 in the run-time abstracts, so no diode count meets
  the rule on a long met4 wire. The ECO antenna stage now buffers each SRAM pin still over the ratio after
  three rounds (cb7c501).
* An SRAM input over the slew limit, found on r65's own functional round: u_band0's addr1[5] at 1.21 ns
  at ss, a 1,458 um wire from a buf_16 with 61 diodes. The rounds' slew repair judges a net on its
  Steiner tree and saw nothing to mend. A last ECO stage now buffers every SRAM input over 0.9 ns, takes
  the diodes off the old net and splits a wire over 500 um halfway (f8f4c74).

The run
-------

r65 ran ``make signoff`` with 8 threads for each stage and an empty home folder, in a copy of r63's clone
brought to commit d3d70fa. Synthesis, floorplan and placement read nothing that changed after cf0ebe8,
so make kept r63's results of those stages (95,064 cells) and started at the clock tree at 00:00. At
00:15, during the clock tree stage, the clone was brought to cb7c501, which changes only the ECO antenna
stage, read first at 03:02.

The pin stage was written while the shift round ran, and the clone was brought to f8f4c74 at 04:03. The
first make then stopped at the final stage (04:06), which now reads the pin stage's database. A second
``make signoff`` at 04:06 began the functional round's antenna stage again, because f8f4c74 also renamed
an argument in that stage's scripts, which left their output unchanged. It was stopped after 3 minutes,
before it wrote a database, the scripts' dates were set back to 03:00, and a third ``make signoff`` ran
from the pin stage at 04:11. The functional antenna stage's log of the first make was overwritten in
the stopped attempt. Its lines, as read during the run, are given below.

::

   cts: rx_clk 3 delay cells (r63: 0), mean 2.862 ns; hclk 4, mean 2.820 ns; gated mean 2.791 ns
   cts: setup WNS -0.008 ns, TNS -0.0 ns, hold WNS 0.100 ns, utilization 49.1%
   global route: 244 gcells over capacity at the SRAMs, 0 elsewhere
   5_1_antennas_repair_timing: setup WNS 0.163 ns, TNS 0.0 ns, hold WNS 0.066 ns
   detailed route: 0 violations after 15 iterations (00:57 to 02:22; 61 violations held at iterations 12 and 13)
   after detailed routing: 156 antenna nets, 0 router violations
   (functional round)
   before ECO: setup WNS -0.474 ns, TNS -6.3 ns, hold WNS 0.082 ns   (r63: -0.593 ns)
   slew at ss before the round: rx_clk's net no longer listed; u_band0 addr1[5] 1.15 ns
   Found 185 slew violations. Resized 158 instances. Inserted 18 buffers in 46 nets.
   ECO: 1067 nets to route again (191 reset nets among them); estimate +0.189 ns before routing
   detailed route: 0 violations
   (functional antenna stage)
   after the ECO route: 15 nets over the antenna ratio
   antenna rounds 1 to 3: 1 net left (u_sym's din0[12], side area 8,156 against 7,062)
   antenna round 4: antenna_buffer_5_3_eco_1 drives u_sym din0[12], placed at 1848.74 2059.04 um
   antenna round 4: 0 routing violations, 0 nets over the antenna ratio; 0 detours
   (shift round)
   before ECO: hold WNS -0.917 ns; 9 hold buffers; 209 nets routed again; 0 violations
   shift antenna stage: 0 nets over the ratio, 0 routing violations, 0 detours
   (pin stage)
   u_band0 addr1[5] 1.208 ns, addr1[6] 0.916 ns, u_col1 addr0[3] 0.931 ns at ss
   pin buffers: 3, diodes removed: 118, repeaters: 2
   pin route: 0 routing violations, 1 net over the antenna ratio; after one diode round 0 and 0; 0 detours

Before the final stage, an STA of a trial of the pin stage on the functional round's database (outside
the flow, with its own extraction) read setup +0.005 ns, hold +0.084 ns and no pin over the slew limit
at ss.

Sign-off
--------

The final stage, the hand-off views and the timing reports ran from 04:35 to 04:58. Two sign-offs of
the final database then ran side by side: the one inside ``make signoff`` (8 jobs), and
``signoff run signoff/nagoya_jd.toml -D flow=<r65>/build/flow --record`` from the project's checkout
(6 jobs, from 04:39), which wrote runs/signoff.csv. Both read the pending list of before r65. The
record run ended::

   SIGNOFF FAIL nagoya_jd (not signed off): 25 passed; failed: slack, clocks, electrical, goals;
   not applicable: frozen, rebuilt, levels, faults, record

* slack (48 of 49) and electrical (19 of 20) failed only because nothing was left under their pending
  rows: setup meets at every corner in both modes (worst +0.0005 ns, func at ss, from u_substitution's
  lane_zero[1] to lane 1's operand_a_im[13]), hold too (worst +0.044 ns, shift at tt), and no pin breaks
  the slew or capacitance limits. The rows were removed.
* clocks failed on one clock pin over the 150 ps slew rule at tt: u_rx_buf1's port0_read_data[20] at
  241.73 ps. The tree builder hung that register on clknet_2_2__leaf_rx_clk, a level-2 net of 809 um
  that also feeds five leaf buffers, and r63's final database has the same net, so this came with the
  changed RTL's tree and was not seen in r63, whose partial sign-off left clocks out. A pending row
  now lists it.
* goals failed on the die area: 6,045,705 um2 against at most 6,010,000. The floorplan sizes the core
  for 46% utilization, and the crossings' cells grew it (641,303 um2 of cells against 625,445 at the
  freeze). r63's floorplan is the same. A pending row now lists it.

The sign-off inside ``make signoff`` gave the same verdicts and also an error in routing, where one
tile of the rule check was killed (exit -9) while both sign-offs ran, and the record check, which
compared with r61's record. The record run's routing check passed (0 violations, 0 opens). With the
present pending list, ``--only clocks,electrical,slack`` gave PASS, PASS and OPEN. A whole sign-off
with that list was not run.

.. list-table:: r65 against r61
   :header-rows: 1

   * - item
     - r61 (release 1.0)
     - r65 (release 1.1)
   * - setup, func, ss
     - -0.259 ns, 18 endpoints
     - +0.0005 ns
   * - worst hold, every mode and corner
     - +0.049 ns
     - +0.044 ns (shift, tt)
   * - slew over 1 ns
     - 2 pins at ss, 1.014 ns
     - none
   * - antenna
     - 0 nets
     - 0 nets
   * - clock-pin slew at tt
     - 116.6 ps
     - 241.7 ps (1 pin over 150 ps)
   * - core_clk insertion and skew, ss
     - 3.578 and 0.728 ns
     - 3.466 and 0.629 ns
   * - die area
     - 6,008,838 um2
     - 6,045,705 um2
   * - synthesized cells, sign-off cell area
     - 93,133, 781,214 um2
     - 95,169, 807,820 um2
   * - power at the workload
     - 109.7 mW
     - 111.4 mW

Against the aim that no miss listed for release 1.0 gets worse: setup, slew and the core_clk tree are better,
but the clock-pin slew rule and the die area goal, both met by r61, are now missed. Both are left
open: the first needs an ECO that moves one clock pin to a leaf net, the second a new run from the
floorplan with the core held at release 1.0's size.

The picture r65_layout_routed.png beside this record is r65's final GDS (``flow/routed_picture.py``).

Own checks
----------

After the sign-off, ``make signoff`` ran the clock report and the own checks. The clock report at ss
gives core_clk 3.466 ns insertion and 0.629 ns skew (FAIL against 3.0 and 0.6 ns), hclk 2.933 and
0.076 ns, and rx_clk 3.080 and 0.423 ns; tt and ff pass. The scan shift check failed::

   ERROR netlist: sky130_fd_sc_hd__edfxtp_1 u_rx_writer/buffer_tag[0]$_DFFE_PP_ is neither a scan flop nor a synchronizer flop
   (and the same for the other 15 bits)
   chain 0..7: traced at 1177, 1178, 1177, 1178, 1177, 1178, 128 and 185 flops; 0 of 1242 bits wrong in each
   FAIL scan_shift: 16 errors (16 in the trace, 0 in the shift) (155 s)

u_rx_writer's buffer_tag registers, new with the mended crossings, have an enable and no reset.
Synthesis maps them to edfxtp_1, and the floorplan's scan replacement takes only the df* cells, so they
are on no chain (r63 has the same). The make stopped there, so the clock-stop check on the final netlist
was run afterwards with ``make -k check-clock-stop check-clock-stop-netlist`` in the same clone.

That check first stopped on its own cell-model check, since the final netlist now holds
sky130_fd_sc_hd__edfxtp_1 (the buffer tags) and the check had no model for it::

   FAIL cell models: sky130_fd_sc_hd__edfxtp_1 is a state table in .../sky130_fd_sc_hd.v, with no own model before it

With a model of that cell added to tests/clock_stop/flop_models.sv (copied into the clone, then
committed), it passed on the RTL and on r65's final netlist, 30 stops of each clock and 50 restarts of
the engine clock with the first pulse 2 cycles after each request (seed 1). The four-state and Cholesky
latency checks, which ``make signoff`` did not reach, passed on the RTL from the project's checkout
(``cholesky_latency_cycles 8``).
