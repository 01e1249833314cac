Shift round with the committed scripts
======================================

r34 ran the chain after the functional round by hand, with the scripts of bf24e9f, from r32's
functional result (the ``fresh`` variant, signed off as r33): extraction (5 threads, 1 min),
``flow/eco.tcl`` in shift mode (6 threads, 04:42 to 05:06), ``flow/eco_antenna.tcl`` (6 threads,
05:06 to 05:14), the final stage (05:14 to 05:17) and the whole sign-off as r35 (8 jobs, from
05:17)::

   before ECO: setup WNS 20.789 ns, TNS 0.0 ns, hold WNS -0.372 ns
   before ECO: 5 nets over the antenna ratio
   Found 166 slew violations. Found 3 capacitance violations.
   Resized 101 instances. Inserted 19 buffers in 164 nets.
   Found 21 endpoints with hold violations. Inserted 14 hold buffers.
   ECO: 393 nets to route again, 0 of them with changed pins on unchanged cells
   after repair, before routing (estimate): setup WNS 20.789 ns, TNS 0.0 ns, hold WNS 0.052 ns
   detailed route: 5,406 violations at the first iteration, 0 after 10, 16 min 28 s
   after the ECO route: 10 nets over the antenna ratio; 56 diodes
   second route (own session): 263, 25, 18, 0 violations, 2 min 36 s
   ECO wire reach: 59 nets reach further beyond their pins than before (14 over 50 um, 8 over
   100 um, 7 over 200 um, 0 over 400 um), 0 detours
   after ECO: 0 routing violations, 2 nets with antenna violations

Both stages of the round passed their own checks, and the chain from the functional round's database
to sign-off took 36 min. The shift round's estimate (hold WNS 0.052 ns) is, like the functional
round's, made with the new and changed nets on wire-load models (record r32).

Sign-off r35 on the shift round's final database (8 jobs, 05:17 to 05:52)::

   SIGNOFF FAIL nagoya_jd (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

.. list-table:: Sign-off r35 against r33 (functional round only) and r21 (no ECO)
   :header-rows: 1

   * - item
     - r21
     - r33
     - r35
   * - setup, func, ss
     - -1.017 ns, 78 endpoints
     - -3.709 ns, 108 endpoints
     - -3.209 ns, 91 endpoints
   * - worst hold or removal, every mode and corner
     - -0.551 ns (removal, shift, ss)
     - -0.542 ns (removal, shift, ss)
     - +0.048 ns (shift, ff): met
   * - slew over 1 ns, ss
     - 4,755 pins
     - 905 pins, worst 4.895 ns
     - 472 pins, worst 5.906 ns
   * - capacitance excesses, ss
     - 8
     - 45
     - 12, worst 322.6 fF on the repair buffer wire4289 (at most 81.49)
   * - antenna
     - 1 net
     - 5 nets
     - 2 nets (u_band0 web0 on met3, a u_sym net on met4)

The shift round closes the removal miss at the AHB reset synchronizer and the hold misses into the
core request synchronizer at every corner, with the hold margin of 0.05 ns, and halves the slew and
capacitance excesses that the functional round left. Setup stays worse than without the ECO, for the
reason given in record r32. DRC, LVS, routing, parasitics, clocks and the other checks pass; the
record check fails on the changed setup and hold figures against r21's. The scan shift check passed
on this final database, and the clock-stop check on its final netlist passed (45 restarts of the
root gate in one slot, each at 2 cycles).
