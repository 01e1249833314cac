===========================
nagoya_jd integration notes
===========================

nagoya_jd is the joint detector of the TD-SCDMA handset modem, delivered as one
hard block in sky130hd with eight SRAM macros inside. It takes chips from the
receive front end on the west edge, channel estimates from the estimator and
soft symbols to the demapper on the east edge, and an AHB-Lite slave port on
the north edge. The port and register behaviour is given in the interface
specification, and these notes cover what you need to place, clock, reset,
supply and test the block in the chip.

This is release 1.3. The sign-off command passes it (SIGNOFF PASS,
``signoff run --record`` on the layout of run r68), but it misses two targets
of the specification that the command does not measure: the core_clk tree has
3.506 ns insertion and 0.672 ns skew at the slow corner against 3.0 ns and
0.6 ns (the project's clock report). Release 1.3 has the RTL of releases 1.1
and 1.2 and the layout of release 1.2 (run r67) with one more ECO stage on
it: four long signal nets get a buffer beside their driver, one core_clk
branch gets a second driver, and two core_clk leaf buffers are one size
smaller. Setup meets at every corner, +0.065 ns at ss, so the block meets
75 MHz there with 65 ps to spare on its worst path, and hold meets in both
modes at every corner.

No pin breaks the capacitance limits, no net the antenna rule, no clock pin
the 150 ps clock-slew rule at tt, and DRC, LVS, routing, parasitics, IR drop,
gate-level simulation, equivalence and crossings pass. The die is
2,344.2 x 2,551.4 um (5,980,796 um2), 12.8 um narrower and 13.6 um lower than
release 1.1's (r65) and 5.9 um narrower and 5.4 um lower than release 1.0's
(r61), and the same as release 1.2's. The floorplan places the SRAMs and the
pins by the same rules in all of them, so the pins keep their edges.

Every figure below names the run that made it, and the views you receive are
built from the same final database. The core_clk figures stay provisional
until the tree meets its caps. Release 1.0 (run r61) had the same ports and register
map. Release 1.1 changed the crossings between the clock domains, and the
sections Resets and Clock stops give their behaviour; releases 1.2 and 1.3
change the layout only.


Connections and pins
====================

.. include:: figures/pins.rst

.. list-table:: Connections by edge
   :header-rows: 1

   * - edge
     - connect to
   * - west
     - the RF transceiver's receive stream and clock, and the receive reset
   * - north
     - an AHB-Lite slave port of the fabric and one interrupt input
   * - east
     - the modem clock generator's core clock, the estimator's output link and the demapper's input link
   * - south
     - the core reset and the chip's test controller
   * - over the core
     - the chip power grid

The block routes signals and clocks on met1 to met4 only. Tie test_mode and
scan_en low if the chip has no test controller.

Every input and output has a budget against its clock, counted from the mean
arrival of that clock at the block's port registers. The table below gives the
budgets in functional mode, with the worst slack of each group of ports from
the hand-off timing reports. The limit is the largest delay outside the block
that the port still meets at the slow corner, so the budget plus the setup
slack. The reset ports have no clock and are held to one period of their own
clock, as a maximum delay.

.. include:: figures/ports_func.rst

Every port is modelled with a buf_2 driver and a 20 fF load. Unused inputs
(haddr[1:0], hsize, htrans[0], hwdata[31:16]) and constant outputs (hreadyout,
hresp and the hrdata bits that no register drives) have no timed path. The
scan ports in functional mode keep 40% of their chain's clock period, which is
met (scan rows of the table).


Clocks and clock roots
======================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - pin
     - source
     - insertion cap
     - skew cap
   * - core_clk
     - 13.333 ns (75 MHz)
     - east, met3
     - the modem clock generator, on the same root as the demapper
     - 3.0 ns
     - 0.6 ns
   * - hclk
     - 20.0 ns (50 MHz)
     - north, met2
     - the AHB fabric clock, on the same root as the fabric
     - 3.5 ns
     - 0.6 ns
   * - rx_clk
     - 97.656 ns (10.24 MHz)
     - west, met3
     - the RF transceiver, asynchronous to the others and stopped between slots
     - none
     - 0.6 ns

The three clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Balance your core_clk tree so that the
demapper's and the estimator's link registers see the edge at the block's mean
core_clk arrival, and balance the fabric's hclk tree to the block's mean hclk
arrival, because the port budgets count from those means.

.. include:: figures/clocks.rst

Insertion is the late rising arrival from the clock pin at every sink, SRAM
clock pins included, with the 5% derate. The mean register arrival is the one
that the port budgets count from. The core_clk tree runs from the east
pin to the root gate at the centre and then over all engine sinks, and delay
cells bring the hclk and rx_clk trees and the ungated core_clk branch to the
gated tree's mean, so that one test clock on all three pins in shift mode sees
the domains within 0.5 ns of each other. The core_clk tree misses its
insertion and skew caps at the slow corner.


Resets
======

Each clock domain has its own active-low reset. A reset asserts
asynchronously, so the clock may run or be stopped while it is low, and it is
released through a two-flop synchronizer in its own domain. core_rst_n also
clears buffer ownership on the receive side through a synchronizer on rx_clk,
and hresetn clears the event counts on the core and receive sides through
synchronizers on core_clk and rx_clk. You can drive the resets from any source
without synchronizing them, in any order, alone or together.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - reset ends
     - first use of the ports after the reset ends
   * - core_rst_n
     - core_clk
     - 4 core_clk cycles, 53.3 ns
     - on the second rising core_clk edge after core_rst_n rises
     - est_ready rises at the next core_clk edge, and the estimator may hand over a word from then on. The first soft word is the header of the next detected slot, with soft_first.
   * - rx_rst_n
     - rx_clk
     - 4 rx_clk cycles, 390.6 ns
     - on the second rising rx_clk edge after rx_rst_n rises
     - a strobe is taken at the fifth rising rx_clk edge after rx_rst_n rises or later, and strobes at the first four are ignored
   * - hresetn
     - hclk
     - 4 hclk cycles, 80.0 ns
     - on the second rising hclk edge after hresetn rises
     - a transfer whose address phase is sampled at the third rising hclk edge after hresetn rises or later is taken. One sampled earlier is answered OKAY and has no effect, and a read returns 0.

The fabric must not select the block before the hclk reset ends. A fabric
whose own reset synchronizer takes the same hresetn through two flops meets
this rule.

A reset of one domain leaves the other two domains running, and nothing
hangs. No port accepts a transfer while the logic behind it is in reset, so
est_ready and soft_valid are low during a core reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - reset
     - effect
   * - core_rst_n
     - The slot in detection and every queued slot are lost, and both receive buffers are freed at once, even with core_clk or rx_clk stopped. A slot being written goes on and is queued when it completes, unless it completes while core_rst_n is low or at one of the first two rising rx_clk edges after it rises. A soft frame in progress stops, so the demapper must drop a frame that ends early. A partial estimate frame, a whole frame held ahead of its slot and any words in the link are lost, and the link discards words until the next est_first. The core takes SCRAMBLE and TRACK_STEP again within 7 core_clk cycles after the reset ends, with or without hclk, and the halt level is synchronized again. No event count is added or lost.
   * - rx_rst_n
     - The slot being written is abandoned and only its buffer is freed. Every complete slot is kept, whatever core_clk does (interface specification, section rx reset). No drop count is added or lost, except for strobes sampled at the last two rx_clk edges before the reset.
   * - hresetn
     - Every register returns to its reset value, so CTRL (and with it a halt), the counters, IRQ_STATUS and irq are cleared, together with the counts on their way to the counters. Detection and both links go on. The core takes the reset values of SCRAMBLE and TRACK_STEP (zero) within 8 core_clk cycles, so write both again after every hclk reset.

The testbench runs each reset alone in mid-traffic, and all three together at
their minimum lengths (runs reset_each and reset_all). The hand-off timing
reports check recovery and removal at every asynchronous reset pin, and the
table below gives the pins and their worst slack in functional mode. In
functional mode every pin meets both at the slow and fast corners. The flops
of the three reset synchronizers take their reset straight from the pin, so
their release has no clock check in functional mode and is resolved by the
synchronizer.

.. include:: figures/reset_pins.rst


Clock stops
===========

The block stops its own engine clock behind a root gate, the kit's latch-based
sdlclkp_4 cell, so you do not need to stop core_clk to save power. The gate closes when no slot is
queued, the engine is idle and no estimate word waits, or when CTRL.halt is
set. A halt takes effect only at the next window boundary, with no SRAM read
in flight and nothing waiting on a link. The gate opens again on a queued
slot, an estimate word at the link or a cleared halt.

The first full gated pulse follows within 4 core_clk cycles of the restart
request, and no pulse is ever truncated. The request is the core_clk edge at
which the wake condition is registered in the core domain, or for a cleared
halt the edge at which the halt synchronizer's output falls. The clock-stop
check measured 2 cycles over 50 restarts, with none truncated, on the RTL and
on the final netlists of runs r67 and r68.

You can also stop any of the three clocks from outside, for any length,
without losing or duplicating a chip or a symbol, under these rules.

.. list-table:: Stopping a clock from outside
   :header-rows: 1

   * - clock
     - when
     - what to observe
   * - core_clk
     - at any time
     - Chips keep arriving on rx_clk and detection waits. A buffer that the core released before the stop is free for the next slot. Once both receive buffers are held, further slots are dropped and counted in SLOTS_DROPPED. No word moves on either link. SCRAMBLE and TRACK_STEP written during the stop reach the core within 7 core_clk cycles after the restart.
   * - rx_clk
     - between slots, or at any time
     - Give at least 4 rising rx_clk edges after the edge that samples a slot's 864th chip before you stop the clock, so that the slot is complete. After a restart, give 4 rising edges before the next strobe. A partial slot goes on with the next chip after the restart, and a buffer that the core released during the stop is free.
   * - hclk
     - at any time
     - Detection goes on with the values in SCRAMBLE and TRACK_STEP and the last halt level. Every event during the stop is counted when hclk restarts, up to the 16-bit wrap of the counters.

Every output of a stopped domain holds its value.


Power
=====

The block's grid has met1 rails, met4 straps (1.6 um wide, 27.14 um pitch)
and met5 straps, and each SRAM's ring is joined to the met5 straps over it.
The supply pins VDD and VSS are the met5 straps themselves. They run east to
west across the core, with VDD and VSS alternating, as the table below gives
them. met5 belongs to the chip grid, so your grid must reach the block on
met5. Continue every strap across the margin between its ends and the west and
east edges to your met5 straps or ring, at the positions given in the
abstract. The abstract marks every layer, met5 included, as blocked over the
whole block, so no chip wire can cross it.

.. include:: figures/supply_pins.rst

The power is that of the testbench's sustained eight-code workload, and the IR
analysis loads the grid with the same power.

.. include:: figures/power.rst

The drops of the levels add, so the drop of your grid up to the block's met5
straps comes on top of the block's own, and the 3% limit is shared between the
levels.


Test
====

The block has two modes, functional and scan shift. In shift, set test_mode
and scan_en to 1 and drive the 20 MHz test clock into core_clk, rx_clk and
hclk. The root gate is then open through its test enable, and each reset
comes straight from its pin. In functional mode both test pins must be 0.

.. include:: figures/scan_chains.rst

Chain ``n`` runs from scan_in[n] to scan_out[n]. Synchronizer flops are not on
the chains. The tester budget is 20 ns on every port in shift, 40% of the
test period, and the table below gives the slack of every port in shift
mode. Setup, hold and removal in shift mode meet at both corners (the shift
rows of the hand-off timing reports in the next section). The scan shift check
traced and shifted all eight chains on the final databases of r67 and r68, with every
flop but the synchronizers on a chain; the 16 enable flops of u_rx_writer's
buffer_tag registers (rx_clk) are enable scan flops (sedfxtp) on chain 7.

.. include:: figures/ports_shift.rst


Timing at the boundary
======================

The hand-off timing reports time the final database with the extracted
parasitics of its corner, one session for each mode and corner. Their worst
figures are below. The hold column leaves out the asynchronous reset pins,
whose removal check has a column of its own, and a failing recovery or removal
check gives the number of pins that fail it.

.. include:: figures/timing_summary.rst

The SRAM macros have a typical Liberty view only. Timing at the slow and fast
corners therefore uses that view with a 10% derate on the macros, and these
figures are estimates:

* The slack of every path that starts or ends at an SRAM pin, at ss and ff.
  On the final database of r68 with each corner's extraction, ``make
  sram-paths`` gives 5.134 ns of setup slack at ss from the SRAMs (u_sym's
  dout0[4] into its capture register) and 1.516 ns to them (u_band0's
  addr0[2]), and hold slack of 0.597 ns at ss and 0.182 ns at ff to them
  (u_col1's din0[15]).
* The Liberty timing models at ss_100C_1v60 and ff_n40C_1v95, wherever an arc
  passes an SRAM.
* The SRAM share of the power (power table), and so the total.

No port path passes an SRAM, so the port budgets, the recovery and removal
figures and the hclk figures do not rest on the SRAM view. The 4 mW per SRAM
in the IR analysis is an assumption of the specification, not a measurement,
and the power figures count it on top of the macros' Liberty power.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout, each from the final
database, and every target builds the layout first if it is out of date. The
views are build products and are not kept in the repository. The corners are
ss_100C_1v60 (slow), tt_025C_1v80 (typical) and ff_n40C_1v95 (fast). Files land
in the flow folder (``build/flow``, or ``FLOW_OUT``).

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
     - contents
   * - GDS
     - ``make gds``
     - 6_final.gds
     - the routed layout with the kit's SRAM layouts merged in
   * - LEF
     - ``make lef``
     - views/nagoya_jd.lef
     - the abstract, with signal pins on their edges on met2 and met3 and the supply pins on met5
   * - Liberty
     - ``make liberty``
     - views/nagoya_jd_CORNER.lib
     - the timing model at each of the three corners, each written in a session with only its own corner loaded, in functional mode
   * - netlist
     - ``make netlist``
     - views/nagoya_jd.v, views/nagoya_jd_pg.v
     - the final Verilog netlist with scan chains, without supply pins and with them (VDD and VSS, tap cells included); fill cells are left out of both
   * - SPEF
     - ``make spef``
     - 6_final_CORNER.spef
     - extracted parasitics at each of the three corners
   * - SDC
     - ``make sdc``
     - views/nagoya_jd_func.sdc, views/nagoya_jd_shift.sdc
     - the constraints of each mode at the block's boundary, with port objects only
   * - timing reports
     - ``make timing-reports``
     - views/timing/MODE_CORNER/
     - func and shift at ss_100C_1v60 and ff_n40C_1v95: setup, hold, recovery and removal paths, every asynchronous reset pin, every port against its budget, and a summary

The boundary constraints keep the clocks ideal, so each port delay is the plain
budget against its clock. They suit the block's Liberty model, whose arcs
already hold the insertion delay. If you time the netlist with its SPEF and
propagated clocks instead, add the mean register arrival of the corner (clock
roots table) to every input delay and subtract it from every output delay, so
that the budgets keep counting from that arrival.

A timing report fails when a file that it reads is missing or when a section
comes out empty, for example a reset pin with no check. ``make
timing-reports-fault`` shows both cases failing. Short excerpts of the reports
of runs r67 and r68 are kept with the run records.
