===========================
nagoya_jd integration notes
===========================

nagoya_jd is the joint detector of the TD-SCDMA handset modem, delivered as one
hard block in sky130hd. It sits between the receive front end, which feeds it
chips on the west edge, the channel estimator and demapper on the east edge,
and the AHB fabric on the north edge. The port and register behaviour is given
in the interface specification.


Connections by edge
===================

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - connect to
   * - west
     - rx_clk, rx_rst_n, rx_data[15:0], rx_valid, rx_slot
     - the RF transceiver's receive stream and clock, and the receive reset
   * - north
     - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready, hrdata[31:0], hreadyout, hresp, irq
     - an AHB-Lite slave port of the fabric and one interrupt input
   * - east
     - core_clk
     - the modem clock generator's 75 MHz core clock, on the same root as the demapper
   * - east
     - est_data[31:0], est_first, est_valid, est_ready
     - the channel estimator's output link
   * - east
     - soft_data[31:0], soft_first, soft_valid, soft_ready
     - the demapper's input link
   * - south
     - core_rst_n
     - the core reset
   * - south
     - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - the chip's test controller, with test_mode and scan_en tied low when it is absent

The signal pins are on met2 (north and south edges) and met3 (east and west
edges), and the block routes signals and clocks on met1 to met4 only. The
supply pins VDD and VSS are the block's met5 straps, at a pitch of 27.2 um,
where the chip grid lands on them. Nothing of the block is on met5 but supply.
Inside the block, met1 rails and met4 straps carry the supply, and each SRAM's
met4 ring is joined to the met5 straps over it.

Every input has the budget of the interface specification, counted from the
mean clock arrival at the block's port registers. The block's insertion delay
is at most 3.0 ns for core_clk and 3.5 ns for hclk, so that you can balance it
with the demapper and with the fabric on the same roots. Skew is at most
0.6 ns in each domain.


Resets
======

The block has three resets, one per clock domain, all active low (core_rst_n,
rx_rst_n and hresetn). Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain, so you can drive them from any source
without synchronizing them yourself. Hold each one low for at least 4 cycles
of its own clock. The clock may be stopped meanwhile.

You can reset any domain while the others run. Nothing hangs, and the block
recovers by itself. What each reset alone does at the ports is given in the
interface specification. In short, a core reset loses the slots held in the
block and any partial frames on the links, an rx reset loses only the slot
being received, and an hclk reset clears the registers and counters.

The AHB reset needs one rule from the fabric. The block's reset ends on the
second rising edge of hclk after hresetn rises, and the fabric must not select
the block before then. A transfer sampled at that edge or earlier is answered
OKAY and lost. A fabric whose own reset synchronizer has two flops on the same
hresetn meets this rule. After every hclk reset, write SCRAMBLE and TRACK_STEP
again, because the block returns them to zero and sends that to the core.


Clock stops
===========

The block stops its own engine clock, behind a latch-based root gate, when no
slot is queued, and when it is halted through CTRL. You do not need to stop
core_clk for power.

You can also stop any of the three clocks from outside, at any time and for any
length, without losing or duplicating a chip or a symbol.

* core_clk. The receive buffers are written on rx_clk, so chips keep arriving
  and detection only waits. Once both buffers are held, further slots are
  dropped and counted in SLOTS_DROPPED.
* rx_clk. The transceiver can stop it between slots. Give it at least 4 more
  rising edges after the last chip of a slot, so that the slot is queued, and 4
  cycles after a restart before the next strobe.
* hclk. Detection goes on with the last configuration. Events during the stop
  are not all counted.

When the engine clock restarts, the first full pulse follows within 4 core_clk
cycles of the request, and no pulse is truncated.


Test
====

The block has two modes, functional and scan shift. In shift, set test_mode
and scan_en to 1 and drive the 20 MHz test clock into core_clk, rx_clk and
hclk. The root gate is then open through its test enable, and each reset comes
straight from its pin.

There are eight scan chains, each in one clock domain. Chains 0 to 5 shift on
core_clk, chain 6 on hclk and chain 7 on rx_clk. Chain ``n`` runs from
scan_in[n] to scan_out[n]. In the latest placement, chains 0 to 5 hold 1,176
or 1,177 flops each, chain 6 holds 168 and chain 7 holds 169. Synchronizer flops are not
on the chains. The tester budget is 20 ns on every port in shift.


Hand-off views
==============

Each view has a make target of its own, and every target builds the layout
first if it is out of date. The corners are ss_100C_1v60 (slow), tt_025C_1v80
(typical) and ff_n40C_1v95 (fast). Files land in the flow folder
(``build/flow``, or ``FLOW_OUT``).

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
     - contents
   * - GDS
     - ``make gds``
     - 6_final.gds
     - the routed layout with the SRAM macros
   * - LEF
     - ``make lef``
     - views/nagoya_jd.lef
     - the abstract, with signal pins on met2 and met3 and supply pins on met5
   * - Liberty
     - ``make liberty``
     - views/nagoya_jd_CORNER.lib
     - the timing model at each corner, each written in a session with only its own corner loaded
   * - netlist
     - ``make netlist``
     - 6_final.v
     - the final Verilog netlist, scan chains included, without fill and tap cells
   * - SPEF
     - ``make spef``
     - 6_final_CORNER.spef
     - extracted parasitics at each corner
   * - SDC
     - ``make sdc``
     - views/nagoya_jd.sdc
     - the functional constraints, with those of the shift mode kept beside them in the repository

No view has been signed off yet, and the open items are listed in the README.
The SRAM macros have a typical Liberty view only. The block's
timing at the slow and fast corners therefore rests on that view with a 10%
derate, and its SRAM paths are estimates.
