=============================
nagoya_jd verification plan
=============================

The top-level testbench ``tb/nagoya_jd_tb.sv`` (module ``nagoya_jd_tb``) drives
nagoya_jd only through its ports and checks it against the interface
specification and the test cases that the reference model writes. It holds the
design once, as ``dut``, with no parameter changed, and it never looks inside
it. Every run builds from the same sources and is chosen with a plusarg, so
you can repeat any run by hand with the command line that the sign-off command
writes beside the run's log.

A run can name several tests, separated by commas (``+test=config,cross_config``).
Between two tests every domain is reset at its minimum length, as in
``reset_all``, and the expected counters start again from zero. The sign-off
command takes at most twelve runs, so each crossing test shares a run with the
older test of the same subject.

Testbench
=========

The three clocks run at their functional periods (core_clk 13.333 ns, rx_clk
97.656 ns, hclk 20 ns), and each can be stopped with its level low and
restarted. Inputs change 1 ns after the rising edge of their clock, and outputs
are sampled at the edge, so the testbench sees what the port registers see.
soft_ready is driven from the sampling process itself.

The testbench is built from these parts:

* a receive driver, which sends a strobe with the slot number in rx_data[7:0]
  and then 864 chips, either in consecutive cycles, one every 8 cycles (the
  real chip rate), or with random gaps and random data while rx_valid is low,
* an estimate driver, which sends queued frames, whole or in part, with
  optional random gaps on est_valid,
* an AHB master, which runs transfers back to back with no idle cycle
  between address phases, so a read that follows a write to the same register
  is always exercised,
* a soft frame monitor, which follows every word taken on the soft link and
  compares it with the expected frame of the tag in the header.

Each run reads ``tests/cases/base``, ``tests/cases/mixed`` and
``tests/cases/edge`` with ``$readmemh`` from the project root. A slot's soft frame depends only on its
own chips, estimate and configuration, so the testbench can send a case slot
under any slot number: it puts the number in the strobe and in the estimate
header, and expects the case's frame with that number in its header. Before a
run starts, every case frame is checked against its estimate header (tag,
code count and length, with a code count above 8 taken as 8).

Expected outcome of a slot
--------------------------

Every slot number that a run uses is given one of three outcomes.

.. list-table::
   :header-rows: 1

   * - outcome
     - used for
     - check
   * - must appear
     - every slot that the specification says is detected
     - its frame completes exactly once, bit-exact
   * - may appear
     - slots in detection, queued or being output when a reset hits them
     - if its frame appears it is bit-exact, and a partial frame is accepted
       only when a core reset came after its header
   * - never appears
     - dropped, skipped and abandoned slots, and slots whose estimate never
       arrives whole
     - a header with its number is an error

A frame is always compared word by word, whatever its outcome, so a repeated,
lost or reordered symbol shows as a mismatch. A frame that ends early without a
core reset, a word outside a frame, a second delivery of one number, and a
header with an unknown number are errors.

Port rules checked in every run
-------------------------------

* hreadyout is 1 and hresp is 0 at every hclk edge, in reset as well.
* soft_valid and est_ready fall within 0.5 ns of core_rst_n falling and stay
  low while it is low.
* After core_rst_n rises, est_ready is low at the first three core_clk edges
  and high at the fourth, unless halt has been written in the run. In shift
  mode (test_mode high when core_rst_n rises) the core reset comes straight
  from the pin, so est_ready is low at the first edge and high at the second.
* A soft word that waits (soft_valid high, soft_ready low) keeps its data and
  soft_first until it is taken, unless a core reset comes first.
* The event counters match the events that the run caused, wherever the
  interface specification makes the count exact.

Each run prints its progress with the simulated time, reports every failure as
a line containing ``ERROR`` with the expected and the received value, and ends
with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that passes 20 ms
of simulated time with ``BENCH FAIL``.

Timing conventions
------------------

The minimum cases of the interface specification are driven exactly.

* A reset pin is held low for 4 rising edges of its own clock and released
  1 ns after the fourth.
* After rx_rst_n rises or rx_clk restarts, the strobe is sampled at the fifth
  rising edge of rx_clk.
* After hresetn rises, the first address phase is sampled at the third rising
  edge of hclk, the first edge at which the hclk reset has ended. The
  registers run also places address phases at the first and second edges,
  where the functional mode must ignore them and read 0, and the shift mode
  (test_mode high, scan_en low) must take them, because its bus reset comes
  straight from hresetn (the modes table of the plan).
* After core_rst_n rises, est_valid is already high with the next word, so the
  first word moves at the first edge at which est_ready is high.

Runs
====

The table gives each test. Three runs hold two tests each:
``+test=clock_stop,cross_buffers``, ``+test=overrun,cross_counts`` and
``+test=config,cross_config``. The other nine runs hold one test each.

.. list-table::
   :header-rows: 1
   :widths: 16 50 20

   * - plusargs
     - what the run does
     - covers
   * - ``+test=workload``
     - Four eight-code slots of ``base`` back to back at the real chip rate,
       each estimate sent at its slot's strobe, soft_ready held high. Prints
       ``FIGURE slot_cycles N``, the worst slot in core_clk cycles from the
       later of its last chip and its estimate's last word to its last soft
       word. Checks the counters, IRQ_STATUS and irq for slot done. This run
       gives the activity for power.
     - throughput (R3, R9), R2 bit-exact
   * - ``+test=codes``
     - Every slot of ``mixed`` (1 to 8 codes, other code sets, a header-only
       frame) with its scrambling code and tracker step written over AHB.
       Before the first slot, two estimates are offered and the link must
       take exactly 21 words (one frame ahead and two words) and then hold
       est_ready low. Then the three slots of ``edge`` with tracker step 255:
       rsqrt exponent 7 on every pivot, a singular Gram band with clamped
       pivots and saturated Cholesky entries, saturated soft values, a code
       count of 12 and code-list nibbles beyond the count that must be
       ignored.
     - code counts, configuration, estimate link depth, arithmetic corners
   * - ``+test=backpressure``
     - Four slots with random gaps in the chip stream, est_valid low 40% of the
       time, soft_ready random, soft_ready held low for 20 us in mid-frame, and
       a strobe cycle with rx_valid high.
     - link handshakes, R15
   * - ``+test=reset_each``
     - A core reset during detection with a second slot queued, a core reset
       during output, an rx reset at chip 400 while another slot is in
       detection followed by a strobe at the fifth edge, a strobe at the
       fourth edge after another rx reset (ignored, so no count changes), and
       an hclk reset in the middle of register traffic followed by a write
       and reads in the first cycle after the reset ends. The next slots must
       be detected.
     - R6, R8, R12, R13, R14, R16
   * - ``+test=reset_all +seed=1``
     - Five steps. In each, one slot is in detection or output at a random
       point and a second has just been received with part of its estimate
       sent. All three resets fall together at their minimum lengths, from 3
       to 10 rx_clk cycles after that slot's last chip, across its fill
       toggle, with a SCRAMBLE write 0 to 4 hclk cycles before, while the core
       takes the registers. The second slot must never appear. After the
       resets one slot must be detected while another fills the second buffer
       and is skipped for a newer estimate, so both buffers are shown free,
       and the counters must read 1 done, 0 dropped, 1 or 2 skipped and 0
       discarded.
     - R12, R13, R14, R16
   * - ``+test=clock_stop``
     - core_clk stopped for 12 us during reception, 15 us during detection
       and 11 us during output; rx_clk stopped for 20 us between slots (strobe
       at the fifth edge) and in mid-slot; hclk stopped for 2 ms while three
       ``mixed`` slots run on the last configuration. The counters after the
       hclk restart hold all three slots.
     - R7, R8, R15, R16
   * - ``+test=halt``
     - Halt set while idle (STATUS.halted, again after a core reset, and a
       queued slot waits 400 us with no output), cleared, then set in
       mid-slot (no soft word for 100 us once halted), six short halts at
       random points over two more slots, and a halt released by an hclk
       reset. Ends with STATUS at 0 once idle.
     - R1, R15
   * - ``+test=overrun``
     - A slot waits for its estimate, a second is queued, and three strobes
       that follow are dropped (one of them on a partial slot). SLOTS_DROPPED,
       IRQ_STATUS and irq are checked, both held slots must come out
       bit-exact, and the next slot discards the dropped slot's estimate. Also
       a strobe before the 864th chip and chips past the 864th.
     - R4, queued slot never overwritten
   * - ``+test=tags``
     - A late estimate, an older estimate (discarded), a newer estimate (slot
       skipped), tags wrapping through 255 and 0, a core reset with a slot
       queued and its estimate still to come, and three core resets 2.0, 3.2
       and 3.8 rx_clk cycles after a slot's last chip, before and while its
       fill toggle flips, with its estimate and the next slot's sent after
       the reset. No slot may come out with another slot's estimate, and a
       third slot must then be taken into the second buffer (one skip, no
       drop).
     - R4, R12
   * - ``+test=link_reset``
     - A core reset with 9 of 19 estimate words taken, followed by the other
       10 words without est_first (to be discarded); a frame restarted by
       est_first in its middle, twice; a frame restarted after 6 words and a
       pause while its slot waits, sent at full rate, whose words 0 to 3 must
       move on four consecutive edges; three words without est_first after a
       whole frame; a core reset with a soft frame half read and soft_valid
       waiting. The counters must show no event for the resets.
     - R5
   * - ``+test=registers``
     - A write and a read at the first and second hclk edges after hresetn
       rises, in functional mode (ignored, the read returns 0) and in shift
       mode (both taken), and a core reset in shift mode. Accesses in the first cycle after hresetn's release
       window, reset values, field widths, read-only and unmapped words, byte and halfword
       writes, transfers with hsel, hready or htrans[1] low, every event bit
       with the counters, RW1C and irq with each enable bit. Then 2,048
       estimates are discarded and hresetn is pulsed in shift mode with hclk
       stopped, after which IRQ_STATUS and the counters must read 0.
     - R6, register map
   * - ``+test=config``
     - SCRAMBLE and TRACK_STEP written once and a core reset after them (later
       slots must use them), a configuration written while a slot runs (that
       slot keeps its own), and a core reset while hclk is stopped, after
       which the slots must use the written configuration again once hclk
       runs.
     - R16
   * - ``+test=cross_buffers``
     - Buffer ownership when clocks stop and resets fall between two clock
       domains. With core_clk stopped, an rx reset of 6 rx_clk cycles falls 40
       rx_clk edges after one complete slot, after two, and after a complete
       slot and a partial one. Every complete slot must be detected once
       core_clk runs again, and only the partial slot's buffer is freed, so the
       next slot is taken and the one after it is dropped. Then two slots are
       written in a core_clk stop, rx_clk stops 6 edges after the second slot's
       864th chip, and core_clk runs until both slots are detected, or both are
       skipped for a newer estimate, or a core reset frees both buffers.
       core_clk then stops before rx_clk restarts, and the two slots sent 200
       rx_clk cycles after the restart must both be taken and detected once
       core_clk runs. The counters are checked after each step.
     - crossing faults 1 and 2
   * - ``+test=cross_config``
     - The configuration that the core uses when core_clk or hclk is stopped.
       SCRAMBLE and TRACK_STEP are changed during a core_clk stop, first
       SCRAMBLE and then TRACK_STEP, and later in the other order. hclk then
       stops after 500 cycles, and core_clk restarts. The slot sent 5,000
       core_clk cycles later must come out with both new values. Then two hclk
       resets of 6 cycles are applied during core_clk stops, with two and
       with three configuration writes before them. The registers must read 0,
       and the next slot must give the frame that the same slot gave after an
       hclk reset with core_clk running. The cases hold no frame for a zero
       configuration, so that frame is recorded in the run, and the run fails
       if it equals the frame of the configuration written before.
     - crossing faults 3 and 4
   * - ``+test=cross_counts``
     - Event counts across hclk stops. One slot is dropped in each of two hclk
       stops in a row. A slot is dropped and three slots are detected in one
       stop. Four slots are detected, four are skipped for a newer estimate and
       four estimates are discarded in one stop. Eight strobes arrive on
       consecutive rx_clk cycles while both buffers are held. Every event must
       be counted, and IRQ_STATUS and irq are checked after each restart. The
       held slots must come out after the drops.
     - crossing faults 5, 6 and 7

Results
=======

In sign-off r35 all twelve runs pass on the RTL, built with Verilator 5.046
(``--timing``) by the sign-off command, and they pass again on the synthesized
netlist and on the r34 final netlist from three random starts and from all
ones. The sign-offs of the release runs r37, r49 and r61 pass the same bench and
gate-level checks, each on its own final netlist, and so does the sign-off of
r65, r67 and r68 on the RTL of release 1.1 with the crossing tests and the two
steps added for the mutants of the second draw. In r35 the runs took 20.3 s of wall time together, and the bench check
45 s with its build. Both depend on the load of the machine. The workload gives
``FIGURE slot_cycles 43625``, against the 45,000-cycle limit of the
specification. Seeds 2 to 7 of ``test=reset_all`` and
seeds 2 and 3 of ``test=halt``, ``test=backpressure`` and ``test=tags`` passed on
the RTL of r37 as well, each ending ``BENCH PASS``. They were run with the
bench that the sign-off of r37 built, by its command line with ``+seed=N``.
They pass again on the present RTL, with the testbench that holds the crossing
tests, built as given under Crossing tests.

.. list-table::
   :header-rows: 1

   * - run (r35)
     - simulated time (ms)
     - wall time (s)
     - frames completed
   * - test=workload
     - 3.3
     - 1.3
     - 4
   * - test=codes
     - 5.5
     - 2.5
     - 10
   * - test=backpressure
     - 2.6
     - 1.1
     - 4
   * - test=reset_each
     - 5.2
     - 2.1
     - 7
   * - test=reset_all,seed=1
     - 5.0
     - 2.3
     - 5
   * - test=clock_stop
     - 4.0
     - 1.5
     - 6
   * - test=halt
     - 3.1
     - 1.5
     - 4
   * - test=overrun
     - 3.0
     - 1.1
     - 4
   * - test=tags
     - 7.7
     - 3.1
     - 11
   * - test=link_reset
     - 2.5
     - 1.2
     - 3
   * - test=registers
     - 1.5
     - 0.9
     - 2
   * - test=config
     - 3.4
     - 1.6
     - 6

A copy of ``tests/cases/base`` with one bit of one expected soft word flipped
makes ``test=workload`` end with ``BENCH FAIL`` and an ``ERROR`` line that
gives the frame, the word, and both values, so the comparison is seen to fail.

Crossing tests
--------------

The three crossing tests reproduce seven faults that the RTL at commit ed96f55
(release 1.0) shows at its clock-domain crossings. Each input keeps the rules of
the interface specification: resets of at least 4 cycles, 4 rx_clk edges after
a 864th chip before rx_clk stops, 4 rx_clk cycles after a restart before a
strobe, and no bus access before the hclk reset ends.

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 46

   * - fault
     - input and expected outcome
     - test
     - result at ed96f55
   * - 1
     - Two slots written during a core_clk stop, rx_clk stopped, both slots
       detected, skipped or lost to a core reset, core_clk stopped again
       before rx_clk restarts. The next two slots must be taken.
     - cross_buffers
     - The next two slots are dropped in all three cases, for example
       ``ERROR frame 119 not complete after 800 us (0 words seen)`` and
       ``slots after the release in an rx_clk stop: done 3, dropped 2``.
   * - 2
     - An rx reset 40 rx_clk edges after one or two complete slots, or a
       complete and a partial slot, during a core_clk stop. The complete slots
       must be detected.
     - cross_buffers
     - Every complete slot is lost, for example ``ERROR frame 110 not complete
       after 800 us (0 words seen)``, and with a partial slot the next two
       slots are taken instead of one (``SLOTS_DROPPED expected 1``, read 0).
   * - 3
     - SCRAMBLE and TRACK_STEP written during a core_clk stop, then hclk
       stopped. The next slot must use both new values.
     - cross_config
     - The slot uses the first register written with the other's old value.
       Frame 140 has 22 of 44 symbols wrong and frame 141 352 of 352
       (``ERROR frame 140 word 1: expected 04a602d6, got 04aa02ce``).
   * - 4
     - An hclk reset during a core_clk stop. The next slot must use the zero
       configuration.
     - cross_config
     - With two writes before the reset, the slot uses the configuration from
       before the reset (frame 143, 44 of 44 symbols wrong). With three writes
       the slot is right, because the fault shows only for one state of the
       snapshot acknowledge toggle.
   * - 5
     - Four slots detected, four skipped and four estimates discarded during
       one hclk stop. Each counter must add 4 and IRQ_STATUS must read 0xD.
     - cross_counts
     - The counters add 0 and IRQ_STATUS reads 0 (``SLOTS_DONE expected 11``,
       ``register 024 expected 0000000d, got 00000000``).
   * - 6
     - One drop in each of two hclk stops in a row, and a drop followed by
       three detected slots in one stop. Each drop must be counted and set
       IRQ_STATUS bit 1.
     - cross_counts
     - The second stop counts no drop and leaves IRQ_STATUS and irq at 0, and
       the drop before three detected slots is not counted (IRQ_STATUS reads
       1, not 3).
   * - 7
     - Eight strobes on consecutive rx_clk cycles with both buffers held.
       SLOTS_DROPPED must add 8.
     - cross_counts
     - SLOTS_DROPPED adds 7. It reads 8 after the burst, where 9 is expected
       after the one drop counted before it.

The testbench was built with the RTL at ed96f55 (``verilator --binary
--timing``, Verilator 5.046), and each crossing test was run alone
(``+test=cross_buffers`` and so on) and in its sign-off run
(``+test=clock_stop,cross_buffers`` and so on). Every one of these runs ends
with ``BENCH FAIL``, with 33 error lines for cross_buffers, 12 for
cross_config and 10 for cross_counts. Built with the present RTL, the same
runs end with ``BENCH PASS``, and so do the other nine runs. The sign-off
command's bench, coverage and mutant checks were then run on the present RTL
(``signoff run signoff/nagoya_jd.toml --only bench,coverage,mutants``). All
twelve runs pass in 29.9 s of wall time together, the workload gives
``FIGURE slot_cycles 43620``, coverage reaches 99.7% of lines and 99.5% of
branches, and the mutant check catches 28 of 30 mutants over all modules and
18 of 20 in control logic, with 2 of each proved equivalent. The four survivors
are the four mutants of the table under Mutants. The whole sign-offs of r65, r67 and r68
later ran these tests on the RTL and on their final netlists (bench 17 of 17
items, gate-level simulation 24 of 24, in each).

.. list-table::
   :header-rows: 1

   * - run, present RTL
     - simulated time (ms)
     - wall time (s)
     - frames completed
   * - test=clock_stop,cross_buffers
     - 6.8
     - 3.6
     - 19
   * - test=overrun,cross_counts
     - 4.6
     - 2.8
     - 17
   * - test=config,cross_config
     - 6.8
     - 2.9
     - 11

Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. Five of them once survived every run. One is now caught by a new
test, and four change no output under any input, for the reasons given. The
sign-off command does not finish the proof of these four on this design, so
it lists them as survivors.

In sign-off r35 the check catches 28 of the 30 mutants over all modules and 18
of the 20 in control logic, and proves two more of each equivalent. Coverage
reaches 99.5% of lines and 99.3% of branches.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant
     - what it changes
     - answer
   * - jd_cholesky, ``23 - 32'(exponent)`` with bit 5 stuck at 1 (the
       saturation test of a scaled entry)
     - Nothing. In the netlist the mutated difference feeds only the test of
       bit 22 of the shifted product, which is bit 29 of the product. The
       product is a saturated 16-bit sum s_i times R, and R is at most 2^14,
       so its magnitude is at most 2^29, bits 29 and 30 always agree and that
       test never fires.
     - Equivalent. The ``edge`` slots drive the range test that it belongs
       to: with every part of the test removed in a copy of the RTL,
       ``test=codes`` fails on ``edge`` slot 1 (219 of 265 words) and slot 2
       (138 of 353).
   * - jd_ahb_regs, test_mode stuck at 0 in the bus reset mux
     - In shift mode the bus reset still ends two edges after hresetn rises.
     - Caught by ``test=registers``: in shift mode the write and read at the
       first edges after hresetn rises read back 0. Forcing test_mode to 1
       there instead fails the functional-mode half of the same check, and
       the core reset mux held in functional mode fails the shift-mode core
       reset (est_ready still low at the second edge).
   * - jd_cholesky, fetch_bank_base[0] inverted in
       ``5'(fetch_bank_base) + 5'd15`` (the row 15 entry word)
     - Nothing. Only the word field of the split offset is used, and offsets 15
       to 18 all give word 5, so the address is the same for every bank base,
       3 included.
     - Equivalent.
   * - jd_tap_tracker, the T_FILL arm never taken for track_sub
     - Nothing. track_sub changes only in T_RESIDUAL and T_CORRELATE and is
       cleared on the step that leaves them, so it is already 0 in T_FILL.
     - Equivalent.
   * - jd_operand_buffer, gram_code never reset
     - Nothing at the ports. Every Gram phase loads gram_code with 0 as it
       leaves G_IDLE. Before that it drives only the column SRAM addresses,
       with both ports disabled, and tokens marked invalid.
     - Equivalent at the ports (a RAM's pins while idle).

Second draw
-----------

The sign-off mutant check with seed 2 (``signoff run signoff/nagoya_jd.toml
--only mutants --seed 2``) draws other mutants. On the RTL of commit cb7c501
and the testbench of that commit, it catches 27 of the 30 mutants over all
modules and 15 of the 20 in control logic, and sets one aside (an idle RAM
pin). The eight survivors are given below with their numbers in that draw.
Two of them change what the ports show under inputs that the interface
specification allows, and each is now caught by a new step of an existing
test. The other six change nothing at the ports, or only the cycle at which a
soft frame leaves.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - mutant
     - what it changes
     - answer
   * - 4, jd_ahb_regs, the output flop of the EST_DISCARDED synchronizer for
       Gray bit 11 never reset
     - In functional mode nothing. The bus reset ends two hclk edges after
       hresetn rises and holds the first flop at 0 until then, so the output
       flop takes 0 before any register can use it. In shift mode the bus
       reset comes straight from hresetn, and if hclk is stopped over the whole
       reset the old bit survives it. With 2,048 to 6,143 estimates discarded
       before the reset, the first edge afterwards sees a new event and sets
       IRQ_STATUS bit 3.
     - Caught by the new last step of ``test=registers``, which discards 2,048
       estimates and then pulses hresetn in shift mode with hclk stopped.
       With the mutation made by hand in a copy of the RTL, the run ends with
       ``BENCH FAIL`` and ``ERROR shift-mode bus reset in an hclk stop:
       IRQ_STATUS 00000008, EST_DISCARDED 00000000, SLOTS_DONE 00000000, all 0
       expected``.
   * - 110, jd_sequencer, ``~est_word_first`` stuck at 1 in link_tap_write
     - A first word that restarts a frame after three or more of its words is
       parked in the symbol memory as a tap word of the frame in progress. The
       new frame writes all 16 taps over it before they can be used, but
       est_ready falls after the first word. The interface specification lets
       est_ready fall only while the frame ahead and the link are full or
       while a tap word is parked, so with no frame held and the engine clock
       running, the first four words of a frame must move at full rate.
     - Caught by a new step of ``test=link_reset``. A frame restarted after 6
       words and a pause is sent at full rate while its slot waits. With the
       mutation made by hand, the run ends with ``BENCH FAIL`` and ``ERROR
       restarted frame: words 0 to 3 took 5 core_clk edges at full rate, 4
       expected``.
   * - 1, jd_sequencer, slot_tag bit 5 stuck at 0 when a newer estimate skips
       the slot
     - Nothing at the ports. slot_tag is read only for the soft frame header,
       and every slot that sends a header has loaded slot_tag from its
       matching estimate at the edge that starts it. A skipped slot goes back
       to idle without a header.
     - Equivalent at the ports. ``tests/mutant_proofs`` proves that both
       slot_tag values agree in every state but idle, check and release, and
       that output_start rises only in the header and output states. That
       the tap tracker reads slot_tag only while it pushes a header, which
       follows output_start, is argued from the RTL.
   * - 2, jd_mac_lane (lane 1), product_re never reset
     - Nothing. product_re is loaded at every edge, and the accumulators take
       it only at an edge with product_write set. That flag is reset with the
       lane and is set from partial_valid, which is reset as well, so it rises
       no earlier than the second edge after a reset, when product_re holds a
       new product.
     - Equivalent, proved by ``tests/mutant_proofs``.
   * - 107, jd_substitution, lane_zero never reset
     - Nothing at the ports. The start of every substitution loads lane_zero
       before the first request. While the unit is not running, every lane
       request it forms is marked invalid, and the lane mux passes its
       requests only in the substitution phase.
     - Equivalent at the ports, argued.
   * - 93, jd_tap_tracker, fetch_active inverted at every reader, its own
       hold included
     - The decision fetch reads the symbol memory on every second cycle
       instead of every cycle, and makes eight reads of its own after a core
       reset, whose results the next load overwrites. The tracker waits for
       its decisions in the load state, and the fetch of each later symbol
       still ends long before that symbol is needed, so the values are
       unchanged. The worst slot of ``test=workload`` takes 43,716 cycles
       instead of 43,620.
     - Not caught. Only the cycle at which a frame leaves changes, and the
       interface specification fixes no latency below the 45,000-cycle bound.
   * - 99, jd_tap_tracker, the arm of the residual and correlation passes
       never taken for wait_count
     - wait_count is not loaded with 16 as a pass ends and keeps what the last
       wait left, which is 0 after a core reset and 31 after every wait. The
       first wait after a core reset then lasts 1 cycle and every later one
       32 cycles instead of 17. The short wait always follows a residual pass,
       after which the correlation still waits for a decision load and the
       16-cycle fill. The tracker's timing depends on no input, and every run
       gives bit-exact frames with the mutation. The worst slot of
       ``test=workload`` takes 43,709 cycles.
     - Not caught, for the same reason as 93.
   * - 102, jd_operand_buffer, the match of the flush state stuck at 1 in the
       logic of flush_count
     - flush_count is never loaded with 24 and stays 0, so the Gram phase
       skips its 24-cycle flush. It still ends only when the entry queue, the
       band writer and the zero diagonals are done. Its timing depends on no
       input, and every run gives bit-exact frames with the mutation, so no
       band entry arrives after that. Each Gram phase is 24 cycles shorter,
       and the worst slot of ``test=workload`` takes 43,524 cycles.
     - Not caught, for the same reason as 93.

With the two new steps, the check with seed 2 catches 28 of the 30 mutants
over all modules and 16 of the 20 in control logic, and the survivors are
numbers 1, 2, 93, 99, 102 and 107 of the table. With the default draw it
still catches 28 of 30 and 18 of 20, with two of each proved equivalent.
Coverage reaches 99.7% of lines and 99.5% of branches. All twelve runs pass,
in 36.0 s and 29.3 s of wall time together in the two sign-off runs, which
run four at a time. ``test=registers`` now simulates 2.6 ms and
``test=link_reset`` 2.6 ms. These figures come from the sign-off command's
bench, coverage and mutant checks (``--only bench,coverage,mutants``, default
draw and seed 2) on the RTL of commit cb7c501 with the new steps. The slot
figures of mutants 93, 99 and 102 come from ``test=workload`` on the mutant
bench that the first seed-2 check built, run with ``+signoff_mutant=N``. The
same bench gives 43,620 cycles with no mutant.

The two pair models of ``tests/mutant_proofs`` are written from the RTL by
``make_pairs.py`` and proved by k-induction with SymbiYosys and yices, from a
reset, in a few seconds (``tests/mutant_proofs/run.sh``). Each proof fails
when its twin is made wrong on purpose: ``FAULT=wrong_product`` gives a
counterexample at step 4, and ``FAULT=wrong_tag`` leaves the sequencer
unproved.

Own checks on the netlist
=========================

The clock-stop check (``make check-clock-stop``, ``tests/clock_stop``) runs on
the RTL and, with ``make check-clock-stop-netlist``, on the final netlist. The
netlist build takes the kit's combinational cell models, the project's model of
the root gate's clock gate and the project's flop models, with every flop and
memory word starting at a random value. Verilator updates the kit's state-table
flops at once, so a flop later in the clock tree takes the new value of a flop
clocked on the same edge, and on the r10 netlist the column SRAMs were then
never written. The project's models update as RTL flops do and hold the reset
value while the reset is low, as the cell does. ``check_cell_models.py`` fails
the check if a flop or latch of the netlist has no project model.

The check resets every domain and sends one eight-code slot of the base case
while it stops each of core_clk, rx_clk and hclk 30 times, four of the core_clk
stops over 10 us. The root gate closes between estimate words and reopens on
the next one, because the words come 8 to 150 cycles apart. Two partial frames
of 8 to 14 words go ahead of the real frame, to be discarded at its est_first,
so the slot gets more restarts than its own 19 words give. Halt is set once
while estimate words arrive, so that they wait in the link, once while the
engine is idle, and then repeatedly in detection, so that the engine pauses at
the window boundaries before windows 0, 2 and 3. Each restart is timed from
its request to the first gated pulse, every gated pulse must match a whole
core_clk pulse, and every soft word must be bit-exact. The check fails on a
restart over 4 cycles, on fewer than 30 restarts of the root gate and on fewer
than 30 stops of any clock. Note that the 4-cycle limit applies to the root
gate only. Stops of the three input clocks are judged by the pulse check and
the bit-exact output.

The figures below come from the frozen RTL and from the r34 final netlist,
the layout of sign-off r35, with seed 1. The netlist was built on 4 threads.
The check on the r18 final netlist (run r21) gave the same 45 restarts at
2 cycles and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - final netlist
   * - root gate restarts
     - 45 (40 on an estimate word, 1 on the queued slot, 4 on a cleared halt)
     - 45, the same
   * - worst restart
     - 2 cycles
     - 2 cycles
   * - gated pulses, truncated
     - 43,784, none
     - 43,784, none
   * - soft words
     - 353, bit-exact
     - 353, bit-exact
   * - build, run
     - 17 s, under 1 s
     - 331 s, 20 s

On the RTL, seeds 1 to 20 give 38 to 49 restarts, all at 2 cycles. The check
fails with the partial frames left out (``FAULT=few_restarts``, 21 restarts, 1
error, on the RTL and on the r14 netlist), a corrupted soft word (1 error), a
restart limit of 1 cycle (44 errors, as the run ends after 20) and a
truncated gate (42 errors), each on the RTL. The netlist runs with zero delay,
so the check judges function and the gate's behaviour, and timing is left to
static analysis.

Weaknesses
==========

* Counters are never driven past 16 bits, so their wrap is not checked.
* The cases hold no frame for SCRAMBLE and TRACK_STEP both zero, so
  ``cross_config`` compares the slots after an hclk reset in a core_clk stop
  with a frame that the same run records, not with the reference model.
* An rx reset is placed 40 rx_clk edges after a slot's 864th chip, well past
  the edge from which the slot is kept, and that edge itself is not swept.
* An event and a write of its IRQ_STATUS bit in the same hclk cycle cannot be
  placed from the ports, so the rule that the event wins is not checked.
* Scan shift (scan_en high) is not run. test_mode is raised only around the
  bus and core reset checks of ``test=registers``, with scan_en low, so the
  shift-mode rx reset and the root gate's test enable are left to the scan
  shift simulation.
* The reset sweeps place the resets by time after the last chip, one step a
  run and a seed, so a single run does not meet every cycle of every
  crossing. Other seeds (``+seed=N``) place them differently.
* The estimate link depth and the est_ready timing after a core reset are
  checked only where the interface specification states them exactly.
* The longest fall of est_ready while the engine parks a tap word (10 core_clk
  cycles in the interface specification) is a bound read from the RTL. No run
  measures it.
* A core or rx reset that asserts at a clock edge of a register it does not
  reset (the writer's held levels, a drop or a core event on its way to its
  count) is not placed by any run, and the sign-off's crossings check does not
  judge reset-domain crossings. The registers that guard these paths rest on
  the RTL as written.
* No run writes SCRAMBLE or TRACK_STEP within a few core_clk cycles of a
  core_clk stop or restart, where the core's two samples straddle the stop.
* The testbench checks no cycle count, so a change that only moves the cycle
  at which a frame leaves is not caught while the frame stays bit-exact. Three
  mutants of the seed-2 draw (93, 99 and 102) survive for this reason.
* Before the shift-mode bus reset with hclk stopped, only EST_DISCARDED is
  driven high (2,049). The other counts hold 1 to 3, so the same lost reset
  on a higher Gray bit of another count's synchronizer would not be caught.
* Mutant 107 of the seed-2 draw (lane_zero never reset) is judged equivalent
  by argument only, and mutant 1 partly so. A k-induction of two whole copies
  of jd_substitution was tried and did not close.
