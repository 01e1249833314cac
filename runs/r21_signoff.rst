Sign-off on the r18 route
=========================

The r18 routing stage ended with one antenna net and two met1 shorts between
``u_engine/u_operand_buffer/_06428_`` and ``u_engine/net4129``. A fresh openroad session removed both
nets' wires and ran the detailed router on the database, which routed them again in 2 passes (26 violations, then 0)::

   fix: 0 router violations, 1 antenna nets

The routing stage now does the same in its own session. The repaired route went through the final
stage (4 minutes), the whole sign-off with the pending rows of r19, the clock report and the own
checks::

   signoff run signoff/nagoya_jd.toml -D flow=build/r18fix --out build/signoff/r21 -j 8 --record

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (before the antenna rounds)
     - r21
   * - setup, func, ss
     - -1.044 ns (77 endpoints)
     - -1.017 ns (78 endpoints, TNS -29.6 ns)
   * - removal, shift, ss
     - -0.551 ns
     - -0.551 ns (35 endpoints)
   * - hold, shift, ff
     - -0.038 ns
     - -0.040 ns (4 endpoints)
   * - slew over 1 ns at ss
     - 4,587 pins
     - 4,755 pins
   * - capacitance excesses at ss
     - 7
     - 8
   * - antenna nets
     - 166
     - 1 (u_sym's addr0[7] on met4, ratio 11,116 against 9,225)
   * - core_clk at ss (clock report)
     - 2.865 to 3.581 ns
     - 2.865 to 3.583 ns (skew 0.718 ns)

Own checks on the r21 final stage: scan shift through all eight chains passes, clock stop on the
final netlist passes (45 restarts, 2 cycles, bit-exact), the RTL checks (clock stop, four-state,
Cholesky latency 8 cycles) pass, and the clock report fails at the slow corner only, on core_clk
insertion and skew.

The antenna rounds took the antenna nets from 166 to 1 and did not move timing or slew, which were
repaired on global-route parasitics only. Not run: the ECO stage, the hand-off timing reports on this
layout, and ``make signoff`` in one piece.
