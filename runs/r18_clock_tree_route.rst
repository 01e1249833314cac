Clock tree and routing of the r12 placement, second tree
========================================================

The clock tree stage (``make cts``) was rebuilt to the tree derived in the specification (core_clk
tree). Six designs were measured first, each on the r12 placement with placement estimates, with the
stage stopped after the tree (``CTS_STOP``). Their earliest and latest core_clk sinks at the slow
corner are in the specification's table. Splits of 4, 4 and 8 with clkbuf_16 gave the lowest latest
arrival (3.22 ns) at 0.61 ns of skew, and were built::

   engine_clk: 6744 sinks, levels 4 4 8, leaves of at most 14, 813 buffers
   core_clk_ungated: 1 delay cells, mean 2.733 ns, latest 3.054 ns, gated mean 2.784 ns
   hclk: 5 delay cells, mean 2.792 ns, latest 2.806 ns, gated mean 2.784 ns
   rx_clk: 5 delay cells, mean 2.781 ns, latest 2.876 ns, gated mean 2.784 ns
   clock pins: worst slew 0.195 ns at the slow corner
   cts: setup WNS 0.001 ns, TNS 0.0 ns, hold WNS 0.102 ns, cell area 2881915 um2, utilization 48.8%

The first trial (splits of 4, 4 and 4) left the ungated link registers at 0.59 ns of clock-pin slew,
because the ungated branch took one level fewer and a leaf drove sinks 1 mm apart. The trials with a
120 um leaf spread broke sparse parts at the die's edge into up to 17 leaves on one buffer (0.43 pF);
the built tree shares such leaves out, at most four to a buffer. The receive buffers' rx_clk pins were
hung on a leaf 180 um away at 0.315 ns of slew; each now has its own buffer.

Routing (``make route``, 8 threads) then ran as in r14, with the new antenna rounds after detailed
routing:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - global route
     - 215 gcells over capacity, all at SRAM pin edges (r14: 211)
     - 1 min
   * - repair_design, repair_timing on global-route parasitics
     - setup WNS -2.423 to -0.109 ns
     - 7 min
   * - antenna repair on the global route
     - setup WNS back to -0.623 ns (TNS -14.1 ns), 17,800 um² of diodes
     - 1 min
   * - detailed route
     - 0 violations after 13 passes
     - 43 min
   * - antenna rounds 1 to 4
     - 166, 18, 5 and 1 nets over the ratio; 2 router violations left
     - 1 h 56 min

The clock report on the detailed route before the antenna rounds (the r18a final stage, extracted)::

   clock      sinks  srams    min_ns    max_ns  skew_ns
   core_clk    6962     14     2.865     3.581    0.716   ss_100C_1v60 (r14: 3.314 4.225 0.911)
   core_clk    6962     14     1.583     1.996    0.414   tt_025C_1v80
   core_clk    6962     14     1.041     1.300    0.259   ff_n40C_1v95
   hclk         192      0     2.878     2.942    0.064   ss_100C_1v60 (r14: 1.270 1.334)
   rx_clk       177      2     2.647     2.794    0.147   ss_100C_1v60 (r14: 1.765 1.866)

The tree misses the 3.0 ns insertion cap by 0.58 ns and the 0.6 ns skew cap by 0.12 ns at the slow
corner. The latest sinks are the capture registers at the band SRAMs' south pins, 2.4 mm from the
gate. The sign-off's clock rules (150 ps at the clock pins at tt, port registers near their mean)
pass on this layout (run r19).

Each antenna round reroutes in the same router session, which reads nothing back from the database.
The rounds took far longer than planned: the first started from 12,511 violations and ran its 30
passes. Two met1 shorts between ``u_engine/u_operand_buffer/_06428_`` and ``u_engine/net4129`` at
(1373.3, 1032.4) survived every round. Not done: repair of slew and capacitance after the antenna
diodes, which the issue asks for.
