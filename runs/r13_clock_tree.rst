Clock tree on the r12 placement
===============================

The clock tree stage of r08 ran unchanged on the r12 placement (``make cts``, 2 minutes on 8 threads).
With the capture registers at their pins, each SRAM clock pin now has registers beside it, and the
bisection puts it on a leaf with them. The figures are at the slow corner on placement estimates,
which now take met4 for clock wires and met3 and met2 for signals, from ``scripts/clock_report.tcl``::

   clock      sinks  srams    min_ns    max_ns  skew_ns  latest_sink
   core_clk    6962     14     2.939     3.629    0.690  u_engine/u_sym/u_macro/clk0
   hclk         192      0     1.182     1.240    0.058  u_ahb_regs/snapshot_scramble[0]$_DFFE_PN0P_/CLK
   rx_clk       177      2     1.828     1.946    0.118  u_rx_buf0/u_macro/clk0

The latest sink's path shows where the time goes::

   2    0.208    0.328    0.424   13.849 ^ core_clk_input_buffer3880/X (sky130_fd_sc_hd__clkbuf_16)
   4    0.046    0.240    0.541   14.389 ^ u_clock_control/u_root_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   4    0.335    0.515    0.580   14.969 ^ engine_clk_tree_level1_3/X (sky130_fd_sc_hd__clkbuf_16)
  16    0.446    0.674    0.867   15.836 ^ engine_clk_tree_level2_15/X (sky130_fd_sc_hd__clkbuf_16)
  26    0.270    0.419    0.706   16.542 ^ engine_clk_tree_leaf_254/X (sky130_fd_sc_hd__clkbuf_16)

The second level drives 16 leaves over up to a quarter of the die and takes 0.87 ns. A variant with at
most 8 leaves a second-level buffer (32 buffers, eight on the ring) took 0.1 ns off the latest sink
but 0.23 ns off the earliest, so skew rose to 0.823 ns, and it was not kept. After the tree, repair and
legalization, the stage reads setup -0.074 ns (TNS -0.1 ns) and hold +0.101 ns.

Both core_clk figures still miss their caps (3.0 ns and 0.6 ns). The skew comes from leaf groups
that reach far-off SRAM clock pins and from unequal second-level loads, and the insertion from five
clkbuf_16 stages of 0.4 to 0.9 ns. Balancing the leaves by load and wire length, and a second-level
buffer per region of like size, were not tried.
