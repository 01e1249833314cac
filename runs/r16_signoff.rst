Sign-off on the routed layout
=============================

``signoff run signoff/nagoya_jd.toml --record -j 8`` ran every group, both modes and all three
corners on the final stage's output of the r14 route (``build/flow/6_final.*``), in 30 minutes. The
verdict lines are in ``excerpts/r16_signoff_summary.txt`` and the worst setup path in
``excerpts/r16_worst_setup.txt``. The run read the pending list of the placed design, so every group
that passed on the layout also failed once on a row with nothing under it (``nothing fails under the
pending row``). Those rows were then removed, and ``runs/signoff.csv``, which this run wrote, was empty
before it, so the record check failed for want of a row.

A second whole run on the same files (r17, ``signoff run signoff/nagoya_jd.toml -j 6``) with the
trimmed pending list and the record ended ``SIGNOFF OPEN``: 26 groups passed, the record among them,
and antenna, slack, clocks and electrical failed only under their pending rows.

Passed on the layout: size, structure, equivalence, RTL comparison, crossings, placement, macros,
grid, routing (0 violations), DRC (KLayout deck), LVS (SRAMs as black boxes), gate-level simulation,
power (101.5 mW), IR drop (0.03%), corners, parasitics, constraints, SDC and exceptions, with lock,
design, bench, coverage, mutants and goals.

Left open, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - cause
   * - slack
     - setup -0.904 ns at ss (72 endpoints); shift hold -1.896 ns, output hold -1.059 ns, removal -0.469 ns
     - no repair on extracted parasitics (r15); hclk and rx_clk trees about 2 ns ahead of core_clk in shift mode
   * - electrical
     - 4,378 pins over the 1 ns slew at ss, worst 2.467 ns at antenna diodes; 6 capacitance excesses
     - diodes hung on long nets by antenna repair after the last slew repair
   * - antenna
     - 186 nets, worst ratio 455 against 400
     - the router's wires after global-route antenna repair; no repair after detailed routing
   * - clocks
     - clock-pin slew 524 ps at tt against 150; shift port registers 2.151 ns from the mean against 1.5
     - leaves of up to 36 sinks; the small trees in shift mode

The clock report (``make clock-report``) on the same layout gives core_clk 3.314 to 4.225 ns (skew
0.911 ns) at ss, 1.824 to 2.363 ns (0.539 ns) at tt and 1.182 to 1.536 ns (0.354 ns) at ff; hclk
1.334 ns and rx_clk 1.866 ns at ss at most. The own checks all passed on this layout's netlist and the
RTL: scan shift (eight chains), clock stop on the RTL and on the final netlist (restart 2 cycles),
four-state and Cholesky latency (8 cycles).
