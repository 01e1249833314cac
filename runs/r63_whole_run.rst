Whole run r63: the crossing mend through the layout
===================================================

r63 lays out the RTL with the mended crossings (commits 435d65a and cf0ebe8). The RTL freeze allowed
the change because the testbench's crossing tests, written from the interface specification, failed
on the frozen RTL (ed96f55, release 1.0) in seven cases under clock stops and resets:

#. A buffer released while rx_clk was stopped stayed held while core_clk was stopped (four-phase
   written/full handshake), so the next slot was dropped.
#. An rx reset during a core_clk stop lost every complete slot that the core had not yet seen.
#. Two configuration writes during a core_clk stop, then an hclk stop, left the core with a mix of the
   new and the old values.
#. An hclk reset during a core_clk stop did not bring the reset values to the core when the core's
   acknowledge toggle was 1.
#. Four or more events of a kind during an hclk stop were counted modulo 4 (2-bit Gray counts).
#. A dropped slot during an hclk stop was not counted.
#. Strobes on consecutive rx_clk cycles were not all counted as drops.

The failing lines at ed96f55 and the passing runs on the mended RTL are in the verification notes
(section Crossing tests). The mend: buffer ownership crosses as a fill toggle and a release toggle
per buffer, each read on the far side's own clock, with the receive side's copies reset by the core
reset through a synchronizer on rx_clk; the core samples SCRAMBLE and TRACK_STEP itself while a
synchronized Gray count of their writes stays still and loads a sample once two agree; every event
kind has a 16-bit Gray count in its own domain, reset by hresetn through a synchronizer on that
domain's clock, and the counters read the synchronized counts. The held levels, drops and core events
pass one register into the reset domain that uses them (cf0ebe8).

The run
-------

r63 ran ``make signoff`` in a clean clone of commit cf3f2bb from 17:26, with an empty home folder and 8
threads for each stage, and was stopped by hand in its clock-tree stage at 17:34 when cf0ebe8 added the
registers on the held levels, drops and core events. It was started again in a clean clone of cf0ebe8
at 17:34. cf3f2bb also gives the functional ECO round the margins of trial r62 (10% on slew and
capacitance, 0.2 ns on setup). The stages up to detailed routing ran through::

   synthesis: 95,064 cells (93,133 at r61)
   ties: 16 tie cells before the split, 290 after
   SRAM pin buffers: 2 inputs driven from over 1 mm
   cts: setup WNS -0.008 ns, TNS -0.0 ns, hold WNS 0.101 ns, cell area 2915765 um2, utilization 49.1%
   global route: 244 gcells over capacity at the SRAMs, 0 elsewhere
   5_1_global_route: setup WNS -2.618 ns, TNS -182.4 ns, hold WNS 0.066 ns, cell area 2915765 um2
   5_1_repair_timing: setup WNS -0.040 ns, TNS -0.1 ns, hold WNS 0.066 ns, cell area 2940906 um2
   5_1_antennas: setup WNS -1.346 ns, TNS -30.4 ns, hold WNS 0.066 ns, cell area 2957056 um2
   5_1_antennas_repair_timing: setup WNS 0.100 ns, TNS 0.0 ns, hold WNS 0.066 ns, cell area 2958874 um2
   detailed route: 0 violations (17:34 to 19:17)
   after detailed routing: 164 antenna nets, 0 router violations

r61 read -0.163 ns after its clock tree, -0.046 ns after the routing stage's last repair and 137 antenna
nets after detailed routing.

The functional ECO round and DRT-1231
-------------------------------------

The functional round started from -0.593 ns (r61: -0.538 ns), put 479 diodes on the 164 nets over the
antenna ratio, repaired 192 slew violations (164 cells resized, 15 buffers) and 44 setup endpoints (32
cells resized), and estimated +0.182 ns before routing 965 nets again. Its detailed route stopped two
minutes in::

   [ERROR DRT-1231] Pin u_engine/g_lane\[1\].u_lane/partial_re\[38\]$_DFF_PN0_/RESET_B does not have access point

The reset net on that pin (core_reset_n_split_73229, 72 pins) kept its wire in the round, and no cell
within 8 um and one row of the flop had changed (compared on a copy of the round's database written just
before the route). Commit 5eb38c2 took the margins out again, on the guess that they had caused it, and
r63 went on from the round at 19:36: the round without margins routed 303 nets again and stopped on the
same pin. Trials on the copy, each in a session of its own:

* running ``pin_access`` ahead of the route: the same stop on the same pin;
* ``detailed_route -no_pin_access``: the router stopped on a failed assertion (a pin access index out of
  range) in its guide processing;
* removing the wires of the six nets on that flop and routing again in the same session: the router
  got to 40% and stopped on the RESET_B pins of u_band1's port0_read_data[13] and u_tap_tracker's
  taps[23];
* removing the wires of all 178 nets on a RESET_B pin first: the route went past those points and
  was falling to 125 violations at its tenth iteration when it was stopped;
* later, on the functional round's routed database, the antenna stage with ``detailed_route
  -min_access_points 6``: the same stop as without it, on the same pin as r63's antenna stage.

The router raises DRT-1231 when none of a pin's access points lies inside the box of the worker that
holds the pin. Why the pins of kept reset nets meet it in this layout and did not in r61 was not found.

Commits 49196cf and 828af2a put the margins back, route every net on a RESET_B pin again in the
functional round, and remove the reset nets' wires and route again in the same session if another route
stops on DRT-1231. r63 went on from the round at 20:29::

   reset nets routed again: 191
   ECO: 1143 nets to route again, 23 of them with changed pins on unchanged cells
   ECO guides: 1117 nets routed in their old guides (169 of them with a pin joined to them by a patch), 26 in new global routes
   after repair, before routing (estimate): setup WNS 0.182 ns, TNS 0.0 ns, hold WNS 0.087 ns
   detailed route: 12 iterations in 27 min, 12,599 violations after the first, 245 after the eighth, 0 after the last
   ECO wire length: 0 of 1128 nets grew by over 100 um to over twice their length

The antenna stage then found 16 nets over the ratio, repaired them and stopped on DRT-1231 at
u_engine/g_lane[2].u_lane/operand_b_im[6]'s RESET_B. The fallback removed the reset nets' wires and
routed again in the same session, which stalled::

   antenna round 1: 246 routing violations, 2 nets over the antenna ratio
   ECO FAIL: detailed routing ends with 246 violations, 0 unrouted nets () and 0 detours

Commit 1667536 removes the reset nets' wires ahead of every ECO route, in both rounds and in every
route of the antenna stages, and drops the fallback. For the functional round this is what r63 ran,
so its routed database was kept (the script's date was set back so that make did not repeat it), and
r63 went on from the antenna stage at 21:38.

The later stages (1667536)
--------------------------

From 21:38 the antenna stage of the functional round removed the reset nets' wires ahead of each of
its three routes and routed clean each time::

   after the ECO route: 16 nets over the antenna ratio
   antenna round 1: 0 routing violations, 3 nets over the antenna ratio
   antenna round 2: 44 diodes removed and 3 nets to route again
   antenna round 2: 0 routing violations, 2 nets over the antenna ratio
   antenna round 3: 0 routing violations, 2 nets over the antenna ratio

The two nets left are u_sym's din0[0] and din0[12] on met4 (partial area ratios 1,891 and 1,492).
An STA of this database with its extraction (a script outside the flow, func mode, slow and fast
corners) read setup -0.116 ns, TNS -0.139 ns, hold +0.089 ns (r61 at the same point: -0.251 ns), and
seven pins over the 1 ns slew limit at ss: the rx_clk input net at 1.39 ns, and four pins at 1.01 to
1.02 ns. (Correction, from reading r63's databases later: the diode on that net, ANTENNA_7, came from the
routing stage's antenna repair at global route, and the slew comes from the port's driver, the SDC's
buf_2, on the 885 um wire to the rx_clk tree's root buffer, which was already 1.38 ns when the
functional round began. See record r65.)

The shift round (hold -0.870 ns before, 12 hold buffers, 222 nets routed again with the reset nets)
routed clean, and its antenna stage left one net over the ratio (u_sym's din0[0]) after three rounds,
with no routing violation and no detour. The final stage wrote the GDS at 22:51, and the hand-off views
were being written when this record was closed (23:05). The whole sign-off, the clock report and the own
checks of r63 have not run. A sign-off of some groups on r63's final database, from the project's
checkout (``signoff run ... -D flow=<r63>/build/flow --only slack,electrical,antenna,corners,crossings``),
gave::

   PASS  crossings    12 of 12 items passed, 254 s
   FAIL  antenna      0 of 1 items passed, 531 s
           fail nets: 1 nets break an antenna rule: u_engine/u_sym/net1955 on met4 at u_engine/u_sym/u_macro/din0[0] (ratio 10102.00, at most 5785.00)
   OPEN  electrical   17 of 19 items passed, 674 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst clkbuf_0_rx_clk/A 1.388 ns (at most 1), ANTENNA_7/DIODE 1.388 ns (at most 1)
   OPEN  slack        47 of 48 items passed, 677 s
           fail setup/func/ss_100C_1v60: -0.12708 ns (at least 0), u_engine/u_substitution/phase[2]$_DFFE_PN0P_/Q to u_engine/g_lane[2].u_lane/operand_a_im[3]$_DFF_PN0_/D; 2 of 15371 endpoints miss, by 0.157 ns in all
   PASS  corners      12 of 12 items passed, 678 s

Against r61: setup at ss -0.127 ns at 2 endpoints against -0.259 ns at 18, better; slew 5 pins at ss with
the worst at 1.388 ns (rx_clk's input net) against 2 pins at 1.014 ns, worse; antenna 1 net against 0,
worse. Both are new misses of the changed layout, not yet repaired: the rx_clk tree's root buffer stands
885 um from its port, which drives that wire from the SDC's buf_2 (first written here as a diode from the
functional antenna stage; the diode came from the routing stage and adds little), and u_sym's din0[0]
kept its ratio through three antenna rounds in each stage.

The picture
r63_layout_routed.png beside this record is r63's final GDS (``flow/routed_picture.py``).
