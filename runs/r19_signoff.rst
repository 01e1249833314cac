Sign-off on the r18 route before its antenna rounds
===================================================

The r18 routing stage was still in its antenna rounds, so its first database after detailed routing
(0 router violations) went through the final stage on its own (r18a, 4 minutes) and then through the
whole sign-off::

   signoff run signoff/nagoya_jd.toml -D flow=build/r18a --out build/signoff/r19 -j 8 --record

The verdict was SIGNOFF FAIL, only because the clocks group now passes: the pending row for it no
longer had a miss under it. 25 groups passed, DRC and LVS among them; antenna, slack and electrical
failed under their rows.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (r14 route)
     - r19 (r18 route)
   * - clock-pin slew at tt
     - 524 ps
     - 117 ps
   * - port registers from their mean
     - 2.151 ns
     - 0.454 ns
   * - setup, func, ss
     - -0.904 ns (72 endpoints)
     - -1.044 ns (77 endpoints)
   * - hold, shift, ss
     - -1.896 ns
     - -0.551 ns (removal from hresetn at the AHB reset synchronizer)
   * - hold, shift, ff
     -
     - -0.038 ns into the core request synchronizer (4 endpoints)
   * - slew over 1 ns at ss
     - 4,378 pins
     - 4,587 pins (59 at tt), worst 2.62 ns
   * - capacitance excesses
     - 6
     - 7
   * - antenna nets
     - 186
     - 166
   * - power at the workload
     - 101.5 mW
     - 108.9 mW (clock 18.5 mW)

The balanced hclk and rx_clk trees removed the shift-mode hold misses into the synchronizers and on
hrdata, and the removal miss moved from the core reset synchronizer to the AHB one. The worst setup
path runs from the substitution unit's round_lane register through its buffer chain to a lane operand
register, as in r16. The slew misses sit mostly a little over 1 ns on nets whose repair used
global-route parasitics. Not run: the ECO stage (run r20) and any repair on extracted parasitics.
