=======================
nagoya_jd specification
=======================

nagoya_jd is the joint detector of the TD-SCDMA handset modem. For each
downlink slot it takes the received chips, a 16-tap channel estimate and up to
eight active SF16 codes, and it returns MMSE soft symbols for both data
half-bursts. It is a multi-slot block-linear equalizer with decision-directed
channel tracking, built as one flat block in sky130hd with the top module
``nagoya_jd``. It runs on a 75 MHz core clock and holds about 38,000 cells and
eight SRAM macros.

What is seen at the ports and registers is specified in the interface
specification.


Processing
==========

Slot and windows
----------------

A slot is 864 chips: 352 data chips, a 144-chip midamble, 352 data chips and a
16-chip guard. At SF16 each half-burst carries 22 symbols per code. You solve
each half-burst in two windows of 12 symbol periods and keep 11 symbols from
each, so the symbol at the inner edge of each window, whose interference from
the next symbol is not modelled, is discarded.

.. list-table:: Windows of a slot
   :header-rows: 1

   * - window
     - half-burst
     - first chip
     - symbols covered
     - symbols kept
     - solve order
     - taps at start
   * - 0
     - first
     - 0
     - 0 to 11
     - 0 to 10
     - second
     - tracked after window 1
   * - 1
     - first
     - 160
     - 10 to 21
     - 11 to 21
     - first
     - link estimate
   * - 2
     - second
     - 496
     - 0 to 11
     - 0 to 10
     - third
     - link estimate
   * - 3
     - second
     - 656
     - 10 to 21
     - 11 to 21
     - fourth
     - tracked after window 2

The channel estimate is measured on the midamble, so each half-burst is solved
outward from it, window 1 before window 0 and window 2 before window 3. The
link taps are parked in u_sym and reloaded at the start of each half-burst.

A window has 96 unknowns (12 symbols by 8 codes, symbol-major, unknown
``j = 8n + k`` for symbol ``n`` and code ``k``) and 207 received chips
(12 x 16 + 15). Each system-matrix column is a 31-chip response, so the Gram
matrix is block Toeplitz with a lower band of 16 diagonals. Codes beyond the
active count give zero columns, and their unknowns come out as zero.

The midamble's contribution to the chips next to it is not cancelled. The last
15 chips of window 1 overlap the midamble, and the first 15 chips of window 2
hold the channel's response to the midamble's last chips. The reference model
(``--report``, floating point, eight codes, noise variance 0.5 per component,
8 slots) measures the loss in the SINR of the kept symbols.

.. list-table:: Loss from the uncancelled midamble
   :header-rows: 1

   * - window
     - SINR with midamble (dB)
     - SINR without (dB)
     - loss (dB)
   * - 0
     - 13.48
     - 13.48
     - 0.00
   * - 1
     - 12.43
     - 12.99
     - 0.57
   * - 2
     - 12.72
     - 13.19
     - 0.47
   * - 3
     - 13.11
     - 13.11
     - 0.00

Phases of a window
------------------

Every window runs the same phases, one after the other, on one shared set of
``LANES`` complex multiply-accumulate lanes.

#. Column build. The matrix builder convolves the 16 taps with each scrambled
   code to form the 31-entry columns. It needs only additions and
   subtractions, one entry a cycle.
#. Gram band. The lanes form the 36 distinct products of the same-symbol block
   (31 terms) and the 64 of the next-symbol block (15 terms), and write the
   1,536 band words with the noise variance added on the diagonal. Every
   column is written to both column SRAMs, and the phase streams one code
   from u_col0 against the held code from u_col1, through both ports of each.
   This phase is bound by those reads, and every streamed word is used twice,
   at offsets 0 and 16.
#. Matched filter. The lanes filter the 207 chips with the conjugate taps
   (192 x 16 products), and the results are despread by the codes. Every chip
   factor is +1, -1, +j or -j, so despreading needs only additions.
#. Cholesky. The banded Cholesky engine factors the band in place, one column
   at a time, left-looking, about 120 products a column.
#. Substitution. Forward substitution works by column axpy and backward
   substitution by column dot product, 96 steps each. Both read both ports of
   every band SRAM.
#. Output and tracking. The soft symbols are written to u_sym and leave on the
   soft link. After windows 1 and 2, the tap tracker takes QPSK decisions on
   the soft symbols, spreads them back to 192 chips, forms the residual of the
   received chips against those chips filtered by the taps, and correlates the
   residual with the spread decisions (2 x 3,072 products) to update the
   taps.

The tracker's step is the TRACK_STEP register, and a step of zero turns
tracking off. The tracked window positions lie wholly inside the data
half-burst, so midamble chips never enter the update, because the uncancelled
midamble would bias it.

The reference model's report checks that tracking never makes the taps worse
than the link estimate. It runs 10 slots of eight codes at a step of 48, with a
link estimate error of -25 dB, and measures the tap error against the true taps
at each window's centre, relative to the channel power.

.. list-table:: Tap error at the window centre (dB)
   :header-rows: 1

   * - window
     - taps
     - drifting, used
     - drifting, link
     - static, used
     - static, link
   * - 0
     - tracked after window 1
     - -12.5
     - -11.3
     - -26.2
     - -24.6
   * - 1
     - link
     - -16.9
     - -16.9
     - -24.6
     - -24.6
   * - 2
     - link
     - -15.8
     - -15.8
     - -24.6
     - -24.6
   * - 3
     - tracked after window 2
     - -11.9
     - -10.7
     - -26.4
     - -24.6

The drifting channel turns by 0.35 rad and changes linearly by 15% per half
slot, away from the midamble centre.

Soft symbols leave in time order, so the symbols of window 1 wait in u_sym
until window 0 has been solved.

Cholesky recurrence
-------------------

The recurrence fixes one latency. From the cycle in which the diagonal sum of
column ``j`` is complete to the write of its first scaled entry, SRAM read and
write included, at most 8 core cycles pass. The reciprocal square root takes at
most 4 of them. The scaled column is forwarded to the lanes, so column ``j+1``
never waits for an SRAM round trip.

The band layout puts band entry (column ``c``, diagonal ``d``) at linear
address ``a = 16c + d``, in bank ``a mod 3`` at word ``a div 3``. Every access
walks a column, so consecutive entries fall in different banks. A row's
entries lie 15 apart and so all in one bank, so the band is never read along a
row.


Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - cells (estimate)
   * - receive front end and chip writer
     - jd_rx_front, jd_rx_writer
     - rx_clk
     - 1,000
   * - AHB-Lite slave, registers, status
     - jd_ahb_regs
     - hclk
     - 2,200
   * - clock and reset control, root gate, crossings
     - jd_clock_control
     - core, ungated
     - 300
   * - estimate and soft output links
     - jd_est_link, jd_soft_link
     - core, ungated
     - 1,100
   * - slot and window sequencer
     - jd_sequencer
     - core, gated
     - 900
   * - matrix builder and code generator
     - jd_matrix_builder
     - core, gated
     - 2,800
   * - MAC lanes (LANES = 3, planned at 4, range 3 to 5)
     - jd_mac_lane
     - core, gated
     - 4 x 3,400
   * - operand buffer and lane crossbar
     - jd_operand_buffer
     - core, gated
     - 3,000
   * - Cholesky engine and reciprocal square root
     - jd_cholesky, jd_rsqrt
     - core, gated
     - 4,500
   * - substitution
     - jd_substitution
     - core, gated
     - 1,800
   * - tap tracker and tap registers
     - jd_tap_tracker
     - core, gated
     - 3,000
   * - SRAM wrappers, capture registers, port muxes
     - jd_sram_512x32, jd_sram_256x32
     - as their ports
     - 3,000
   * - total at LANES = 4
     -
     -
     - about 37,200

``jd_engine`` groups every gated unit and the six engine SRAMs under the gated
clock. SRAMs, the clock gate and synchronizers sit behind the wrappers
``jd_sram_512x32``, ``jd_sram_256x32``, ``jd_clock_gate`` (around
``sky130_fd_sc_hd__sdlclkp_4``) and ``jd_sync``. Every flop has an
asynchronous active-low reset, from its own domain except where a crossing
needs another domain's reset (section Crossings), and the receive side's slot
numbers have none.

Each MAC lane has four 40-bit complex accumulators, takes one product a cycle
(``a * b`` or ``a * conj(b)``, optionally negated) and shows the new
accumulator value 4 edges after its input. Inputs to one accumulator in
consecutive cycles are allowed. Each pipeline stage holds at most one 16 x 16
multiply, or half of one.


Memories
========

All eight memories are kit macros with one read-write and one read port:
``sky130_sram_2kbyte_1rw1r_32x512_8`` (512x32, 683.1 x 416.5 um) and
``sky130_sram_1kbyte_1rw1r_32x256_8`` (256x32, 479.8 x 397.5 um).

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - port 0 (read-write)
     - port 1 (read)
   * - u_rx_buf0, u_rx_buf1
     - 512x32
     - one received slot each, 432 words
     - chip writer, rx_clk
     - engine reads, gated core clock
   * - u_col0, u_col1
     - 256x32
     - the window's columns, the same in each
     - builder writes, Gram reads (u_col0 the streamed code, u_col1 the held code)
     - Gram reads
   * - u_band0, u_band1, u_band2
     - 512x32
     - one window's Gram band, then its factor in place, 1,536 words
     - band writes, Cholesky and substitution reads
     - Cholesky and substitution reads
   * - u_sym
     - 512x32
     - matched-filter output, substitution vectors, soft symbols
     - engine
     - output and engine reads

Receive buffer words hold two chips. Chip ``i`` of a slot is in word ``i div
2``, in bits 15:0 for even ``i`` and bits 31:16 for odd ``i``, each as {I[7:0],
Q[7:0]}. The writer uses the byte mask to write one chip at a time.

Column ``k`` entry ``m`` is at word ``32k + m`` of each column SRAM, and word
``32k + 31`` is unused.

.. list-table:: u_sym map
   :header-rows: 1

   * - words
     - contents
   * - 0 to 191
     - matched-filter output z[p]
   * - 192 to 287
     - despread output y[j]
   * - 288 to 383
     - solution x of windows 0 and 3
   * - 384 to 479
     - solution x of windows 1 and 2
   * - 480 to 511
     - link taps, word 480 + 16b + l for tap l, with the bank b alternating
       between frames so that the taps of the slot in detection stay while
       the next frame arrives

Substitution reads y and writes u, then x, in place in the window's x area.
Output and tracking read x from there.

Every SRAM wrapper registers read data on the next rising edge of the port's
clock, with no logic in front, because the macro drives its read data after the
falling edge. An address given at edge ``t`` gives data that logic can use at
edge ``t+2``. A write at edge ``t`` is seen by a read of the same address at
edge ``t+1``. The two ports never read and write one address in the same
cycle.


Arithmetic
==========

The reference model and the RTL agree bit for bit. Every stored value is a
two's complement integer. Complex values are stored as one 32-bit word
{re[15:0], im[15:0]} and every rounding step applies to each component.

Notation
--------

::

   rnd(x, s) = (x + 2^(s-1)) >> s      for s >= 1 (arithmetic shift, round half up)
   rnd(x, 0) = x
   sat(x)    = x clamped to [-32768, 32767]
   Q(x, s)   = sat(rnd(x, s))

Every sum is an exact integer sum. The lanes accumulate in 40 bits, which
cannot overflow for these formats, so the order of accumulation is free. Every
multiplier operand is a 16-bit signed value, and 8-bit chips are sign-extended.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - chip r[t]
     - signed 8-bit I and Q
   * - tap h[l], l = 0 to 15
     - signed 16-bit I and Q
   * - noise variance sigma2
     - unsigned 16-bit, in the scale of the Gram diagonal
   * - code index c_k, count K
     - 4 bits each, K limited to 8
   * - scrambling word SC
     - 16 bits, bit q set means chip q is -1
   * - tracker step mu
     - unsigned 8-bit
   * - columns B, band A, factor L, y, u, x, z
     - signed 16-bit I and Q
   * - diagonal of the factor
     - mantissa R (8,192 to 16,384) and exponent e (0 to 7)
   * - accumulators
     - signed 40-bit I and Q

The shift constants live only in the package ``jd_pkg``, from which the model
reads them. Every shift amount stays at or above zero for every ``e`` from 0
to 7.

The constants also fix the scales at the links. A tap is the channel tap in
chip LSBs per unit symbol component, times 2^H_SC. The noise variance is the
chip noise variance per component in LSB², times
2^(2 H_SC - 2 S_COL - S_GRAM). A unit symbol component then comes out as a soft
value of 2^(2 S_COL + S_GRAM - H_SC - S_MF - S_DESP + X_BWD). With the values
below, these factors are 2,048, 8 and 1,024.

.. list-table:: Shift constants
   :header-rows: 1

   * - name
     - value
     - used in
   * - S_COL
     - 2
     - column build
   * - S_GRAM
     - 15
     - Gram band
   * - S_MF
     - 7
     - channel matched filter
   * - S_DESP
     - 2
     - despreading
   * - T_L
     - 7
     - factor scale
   * - U_FWD
     - 6
     - forward substitution
   * - X_BWD
     - 11
     - backward substitution
   * - H_SC
     - 11
     - received chips in the residual
   * - S_RES
     - 4
     - residual
   * - S_G
     - 5
     - tap correlation
   * - S_TRK
     - 10
     - tap update

Codes
-----

The Walsh chip ``w_c[q] = (-1)^popcount(c & q)``, for ``q`` from 0 to 15. The
scrambling chip ``s[q]`` is -1 when bit ``q`` of SC is set and +1 otherwise.
The chip factor of code ``k`` is
``v_k[q] = w_{c_k}[q] * s[q] * j^(q mod 4)``, which is one of +1, -1, +j and
-j. For ``k >= K``, ``v_k = 0``.

Window ``w`` takes ``r_w[t] = r[start_w + t]`` for ``t`` from 0 to 206, with
the first chips of the window table.

Quantization steps
------------------

1. Column build, for ``m`` from 0 to 30::

      B_k[m] = Q(sum over q + l = m of v_k[q] * h[l], S_COL)

2. Gram band. For column ``j = 8n + k``, diagonal ``d`` from 0 to 15 and row
   ``i = j + d = 8n' + k'``, the entry is zero when ``i >= 96``. Otherwise::

      n' = n      acc = sum for m = 0..30 of conj(B_k'[m]) * B_k[m]
      n' = n + 1  acc = sum for m = 0..14 of conj(B_k'[m]) * B_k[m + 16]
      A[i][j] = Q(acc, S_GRAM)                                  for d > 0
      A[j][j] = (sat(Q(acc_re, S_GRAM) + sigma2), 0)            for d = 0

   The entry is stored at band address ``a = 16j + d``.

3. Matched filter, for ``p`` from 0 to 191 and ``j = 8n + k``::

      z[p] = Q(sum for l = 0..15 of r_w[p + l] * conj(h[l]), S_MF)
      y[j] = Q(sum for q = 0..15 of z[16n + q] * conj(v_k[q]), S_DESP)

4. Cholesky, for ``j`` from 0 to 95 in order, and for each row ``i`` from ``j``
   to ``min(j + 15, 95)``::

      acc_i = sum for k = max(0, i - 15) .. j - 1 of L[i][k] * conj(L[j][k])
      s_i   = sat(A[i][j] - rnd(acc_i, 2 * T_L))
      dd    = max(re(s_j), 1)
      (R_j, e_j) = rsqrt(dd)
      L[i][j] = Q(s_i * R_j, 21 - T_L - e_j)                    for i > j

   Only terms with ``j - k <= 15`` contribute. The diagonal word at address
   ``16j`` holds {R_j[15:0], e_j[15:0]} instead of an entry.

5. Forward substitution ``L u = y``, for ``j`` from 0 to 95::

      facc_j = sum for i = max(0, j - 15) .. j - 1 of L[j][i] * u[i]
      u[j]   = Q(sat(y[j] - rnd(facc_j, T_L + U_FWD)) * R_j, 21 - e_j - U_FWD)

6. Backward substitution ``L^H x = u``, for ``j`` from 95 down to 0::

      bacc_j = sum for i = j + 1 .. min(95, j + 15) of conj(L[i][j]) * x[i]
      x[j]   = Q(sat(u[j] - rnd(bacc_j, T_L + X_BWD - U_FWD)) * R_j,
                 21 - e_j + U_FWD - X_BWD)

7. Output. The soft word of a kept symbol is {x_re, x_im}.

8. Tracking, after windows 1 and 2 only, and only when ``mu`` is not zero::

      dec(n, k) = sign(x_re) + j * sign(x_im)     for k < K, sign(0) = +1
      dec(n, k) = 0                               for k >= K
      sd[16n + q] = sum over k of dec(n, k) * v_k[q]          p = 0..191
      e[t]  = (r_w[t] << H_SC) - sum for l = 0..15 of h[l] * sd[t - l]
      eq[t] = Q(e[t], S_RES)                                  t = 15..191
      g[l]  = sum for t = 15..191 of eq[t] * conj(sd[t - l])  l = 0..15
      h[l]  = sat(h[l] + rnd(mu * Q(g[l], S_G), S_TRK))

Reciprocal square root
----------------------

``rsqrt(dd)`` takes ``dd`` from 1 to 32767 and returns a mantissa ``R`` and an
exponent ``e`` such that ``1 / sqrt(dd)`` is about ``R * 2^(e - 21)``. It
normalises, reads a piecewise-linear seed and leaves the denormalisation to the
exponent.

#. ``e`` is the smallest value from 0 to 7 for which
   ``m = dd << (2e)`` is at least 2^14, so ``m`` lies in [2^14, 2^16).
#. ``idx = (m >> 10) - 16`` (0 to 47) and ``f = m & 1023``.
#. The table holds ``A_t[i] = round(2^21 / sqrt((i + 16) * 1024))`` for ``i``
   from 0 to 48, rounded half up, so ``A_t[0] = 16384`` and
   ``A_t[48] = 8192``. The slope table holds ``D_t[i] = A_t[i] - A_t[i+1]``.
#. ``R = A_t[idx] - ((D_t[idx] * f + 512) >> 10)``.

The unit takes at most 4 cycles.

Precision
---------

The reference model's report compares the fixed-point detector with a
floating-point MMSE detector on the same slots, 4 slots for each row. No value
saturates in these runs, and the largest stage uses 0.41 of its range (the
despread output).

.. list-table::
   :header-rows: 1

   * - codes
     - noise variance
     - fixed against float (dB)
     - SINR, float (dB)
     - SINR, fixed (dB)
   * - 8
     - 0.5
     - 59.6
     - 12.38
     - 12.38
   * - 8
     - 0.1
     - 58.9
     - 17.81
     - 17.81
   * - 8
     - 2.0
     - 60.6
     - 6.93
     - 6.93
   * - 4
     - 0.5
     - 63.8
     - 13.78
     - 13.78
   * - 1
     - 0.5
     - 65.5
     - 14.45
     - 14.46


Clocking
========

.. list-table::
   :header-rows: 1

   * - domain
     - clock port
     - period
     - reset port
     - insertion cap
     - skew cap
   * - core
     - core_clk
     - 13.333 ns (75 MHz)
     - core_rst_n
     - 3.0 ns
     - 0.6 ns
   * - receive
     - rx_clk
     - 97.656 ns (10.24 MHz), stops between slots
     - rx_rst_n
     - none
     - 0.6 ns
   * - bus
     - hclk
     - 20.0 ns (50 MHz)
     - hresetn
     - 3.5 ns
     - 0.6 ns

The three clocks are asynchronous to each other. Insertion and skew count every
clock sink of the domain, SRAM clock pins included.

Root gate
---------

core_clk feeds a small ungated branch (clock control, the link port registers
and the crossing receivers) and one root gate, which feeds the whole engine and
the core-side SRAM clock pins. The gate is ``sky130_fd_sc_hd__sdlclkp_4``,
driven by the flop ``gate_open`` on its GATE pin and by test_mode on its SCE
pin. The gated clock pulses at edge ``t`` exactly when gate_open was 1 during
the cycle before ``t``. There is no second gate level, because it would not fit
the 3.0 ns insertion cap on this die.

The gate closes when no slot is queued, the engine is idle and no estimate word
waits at the link, or when halt is set and the engine has paused. The engine
pauses for halt only at a window boundary, with no SRAM read in flight and no
soft word waiting. The gate reopens on a queued slot, an estimate word at the
link or a cleared halt.

Every transfer between ungated logic and the gated engine is qualified by
gate_open. An ungated register gives a word to the engine, or takes one from
it, only at an edge where gate_open is 1, and that edge also clocks the engine.
A one-cycle engine output (slot released, estimate discarded) is counted only
at such an edge. A closed gate therefore can neither repeat nor drop a word or
an event.

Restart
-------

The restart request is the core_clk edge at which the wake condition (a
queued slot, an estimate word in the link or the output of the halt
synchronizer) is registered in the core domain. gate_open rises at the next
edge and the gate passes the edge after that, so the first full gated pulse
comes 2 cycles after the request, within the 4 that the interface
specification allows (section Engine clock and restart). The gate is a
latch-based cell, so no pulse is truncated.

Crossings
---------

Nothing else crosses between the domains.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - fill toggle (one per buffer, slot number held stable while the buffer is held)
     - rx to core
     - two-flop synchronizer per toggle, the slot number qualified by it
   * - release toggle (one per buffer)
     - core to rx
     - two-flop synchronizer per toggle
   * - configuration write count (2-bit Gray)
     - hclk to core
     - two-flop synchronizer per bit
   * - scrambling code and tracker step (registers)
     - hclk to core
     - sampled while the synchronized write count is still, taken when two samples agree
   * - halt (level)
     - hclk to core
     - two-flop synchronizer, reset by the core reset only
   * - slot done, slot skipped, estimate discarded (16-bit Gray count per kind)
     - core to hclk
     - two-flop synchronizer per bit, read as the counter
   * - slot dropped (16-bit Gray count)
     - rx to hclk
     - two-flop synchronizer per bit, read as the counter
   * - gate_open, halted (levels)
     - core to hclk
     - two-flop synchronizer
   * - each reset
     - its pin to its own domain
     - reset synchronizer
   * - core reset, for buffer ownership
     - its pin to rx
     - reset synchronizer on rx_clk
   * - hclk reset, for the event counts
     - its pin to core and rx
     - reset synchronizers on core_clk and on rx_clk

Two resets act beyond their own domain, each through a reset synchronizer on
the clock of the flops that it clears, so that both ends of a crossing are
cleared together. The core reset clears the fill toggles and the receive side's
copies of the release toggles (Buffer ownership). The hclk reset clears the
event counts in the core and receive domains, together with the counters that
read them. The receive side's slot numbers have no reset (Buffer ownership).
Every other flop is reset by its own domain's reset, and every
protocol above returns to idle by itself after either side has been reset.

Each kind of event is counted in a 16-bit Gray code in the domain that makes
it, so one bit changes per event and the hclk side can read the count through
a synchronizer on each bit at any time. Each event, and each drop, first
passes a register in the count's reset domain, because a core or rx reset can
end it at any moment and the count is not reset with it. A drop is therefore
counted at the second rx_clk edge after its strobe reaches the writer, also on
consecutive rx_clk cycles, and a core event at the core_clk edge after the one
that makes it. The
counter register is the synchronized count in binary, and an IRQ_STATUS bit is
set at the hclk edge after its synchronized count changes. An hclk stop of any
length therefore loses no event up to the 16-bit wrap, and a core or rx reset,
which does not touch the counts, neither adds nor loses one. Events made while
the hclk reset is on its way into their domain are not counted, because their
count is then held at zero.

Buffer ownership
----------------

The receive buffers are the crossing for chips. Port 0 is written on rx_clk and
port 1 is read on the gated core clock, so a core_clk stop of any length loses
no chip and only delays detection.

Each buffer ``b`` has two toggles. The receive side flips ``fill_toggle[b]``
two rx_clk edges after the writer takes chip 863 of a slot into buffer ``b``,
once the chip is in the macro. The core flips ``free_toggle[b]`` at the
core_clk edge that releases the slot (done or skipped). The buffer is held
while the two differ. The receive side compares its own fill toggle with its
synchronized copy of the release toggle and writes no held buffer. The core
compares its synchronized copy of the fill toggle with its own release toggle
and queues the buffer, with its slot number, at the first core_clk edge at
which they differ. The number is stable by then, because the buffer is held.

Each side reads the other's toggle on its own clock only, so a completed slot
reaches the core with no further rx_clk edge, and a release reaches the
receive side on three rx_clk edges with no further core_clk edge. Either clock
can therefore stop right after its own toggle. The third edge is a register
on the held level in the writer's own reset domain, because a core reset
changes the level at any moment, and the writer keeps a buffer closed for one
more edge after its last chip so that the buffer's new held level has passed
that register.

The toggles and the receive side's synchronizers are reset by the core reset
alone, on the receive side through its own synchronizer on rx_clk. A core
reset therefore frees both buffers at once, whether either clock runs. A slot
being written goes on, unless its fill toggle would flip while that
synchronizer still holds the reset, and then it is lost and its buffer stays
free. An rx reset clears only the writer's state, so it abandons a slot whose
fill toggle has not flipped and keeps every other. The slot numbers have no
reset, so neither reset changes the number of a held slot or of the slot being
written.

The core also keeps which queued buffer was written first, and the engine takes
that one. When both are queued at the same edge, the older slot number in
wrapping order goes first.

Configuration
-------------

The core keeps the scrambling code and tracker step (``cfg_scramble``,
``cfg_step``) in ungated registers, and the engine latches them at slot start
without waiting. A core reset sets them to zero.

The hclk side counts writes to SCRAMBLE and TRACK_STEP in a 2-bit Gray code,
and the core synchronizes the count. While the synchronized count stays the
same, the core samples both registers directly at every core_clk edge. Once the
count has been still for four edges and two consecutive samples agree, it loads
the older sample. A register changes at one hclk edge only, so two equal
samples always hold a value that the registers held. The count and the compare
together keep the core from loading a value caught while a register changed,
also when the hclk reset clears the registers, which changes the count only if
it was not zero.

The core repeats this at every edge, so its configuration follows the registers
at the seventh or eighth core_clk edge after a write, within 8 cycles after an
hclk reset, and within 7 cycles after core_clk restarts or a core reset ends,
whether hclk runs or not. Nothing is sent back to the hclk side, so this
crossing has no handshake to hang.


Resets and modes
================

Each reset asserts asynchronously and releases through a two-flop synchronizer
(``jd_sync`` with its input tied high) in its own domain's clock. The core reset
has a second synchronizer on rx_clk for buffer ownership, and the hclk reset
has two more, on core_clk and on rx_clk, for the event counts (Crossings). A
reset of one domain leaves the other domains running. What each reset alone
does at the ports, and its minimum length, are given in the interface
specification.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
     - resets
     - root gate
   * - func
     - 0
     - 0
     - core_clk, rx_clk, hclk as in the clocking table
     - through their synchronizers
     - gate_open
   * - shift
     - 1
     - 1
     - all three ports carry the 20 MHz test clock
     - straight from the pins, through a mux after each synchronizer
     - open through SCE


Floorplan
=========

::

    north: AHB pins in the gap between u_col1 and u_sym
    +-----------------------------------------------------+
    |      [u_col0] [u_col1]   gap    [  u_sym   ]    R0  |
    |  port 1 capture                                     |
    | [u_rx_buf1 R0]                                      |
    | rx front end, chip writer     lanes, operand buffer | east: core_clk,
    | [u_rx_buf0 MX]                Cholesky, tracker     | est_*, soft_*
    |  port 1 capture                                     |
    |  [  u_band0  ] [  u_band1  ] [  u_band2  ]      MX  |
    +-----------------------------------------------------+
    south: core_rst_n and test pins in the gap between u_band1 and u_band2

The floorplan follows the data flow. Chips enter on the west, the estimate
enters and the soft symbols leave on the east edge, which faces the demapper,
and the AHB enters on the north edge.

In R0, the data pins of port 0 are on the bottom edge of each macro and the
read data of port 1 on the top edge. The band SRAMs line
the south edge in MX, so their port 0 faces the Cholesky engine. The column
SRAMs and u_sym line the north edge in R0, with u_sym at the east end next to
the output link. The two receive buffers face each other across a channel that
runs to the west edge and holds the receive front end and chip writer, so port
0 of each faces the writer. Their port 1 faces outward, north and south, into
gaps of at least 150 um that hold its capture registers. Each macro row keeps a
strip of 40 to 60 um of rows between the macros and the die edge for the
capture registers of the port that faces it. A macro's read data can drive
only 0.028 pF, so every capture register sits within about 100 um of its pins.
The lanes sit at the centre, where every memory is within about 1.2 mm.

The standard cells gather in a block of about 1.1 x 1.3 mm at the centre, and
the east part of the core between u_sym and u_band2 holds few of them. This is
intended. The substitution unit has 64 nets to u_sym and about 1,900 to the
units at the centre, and the links already sit at the east pins. Placement
regions that pulled the substitution unit towards u_sym lengthened the global
route by 19.5% and made its overflow, setup slack and antenna count worse (run
r23). At global route the centre uses at most 70% of the met3 tracks and 62%
of met4, and every gcell over capacity lies at an SRAM pin edge.

Macros stay in R0, MX, MY or R180, because a rotated SRAM turns its met4 pins
against the routing direction.

Signals and clocks use met1 to met4. The grid is met1 rails along the rows and
straps 1.6 um wide on met4 and met5, at a pitch of 27.1 um and 27.2 um. met5
belongs to the chip grid and carries supply only, and the block's supply pins
are on met5. Each SRAM ring joins the met5 straps over it. The static drop is
held to 3% of the supply on each rail with 4 mW for each SRAM.

The core_clk tree starts at a clkbuf_16 just inside the east pin, which drives
the trunk to the root gate at the centre of the core. Below the gate the sinks
are split by count into 4, 4 and 8 parts, each part driven by its own clkbuf_16
at its parent's hub, and then into leaves of at most 14 sinks at their
centroids, so every sink has the same depth (derived under core_clk tree
below). The ungated branch hangs below a clkbuf_16 beside the gate, and delay
cells balance it to the gated tree. Clock nets are routed on met3 and met4
only, the horizontal and vertical layers with the lowest resistance below the
chip grid. The SRAM clock pins are taken off the macro tree and hung on the
register tree, and each receive-buffer rx_clk pin has a clkbuf_16 of its own.
hclk and rx_clk have small trees next to their pins, delayed at their ports to
the core_clk tree's mean arrival.

Each group of pins is held to its gap. The receive pins lie on the west edge
between the two receive buffers, the AHB pins on the north edge between u_col1
and u_sym, the east pins between the two macro rows, and the south pins
between u_band1 and u_band2. Pins on the east and west edges are on met3 and
those on the north and south edges on met2.


Scan
====

There are eight chains, each in one domain. Chains 0 to 5 shift on core_clk,
chain 6 on hclk and chain 7 on rx_clk, each from scan_in and to scan_out of the
same index. They are stitched by placement. Scan flops
(``sky130_fd_sc_hd__sdfrtp_*``) replace the others at the floorplan, so that
placed timing already includes them. Synchronizer flops, reset synchronizers
included, are left off the chains. In the latest placement (run r07_place)
chains 0 to 5 hold 1,176 or 1,177 flops each, chain 6 holds 168 and chain 7
holds 169.


Sizes and margins
=================

Die size
--------

The macros take 2.089 mm² of the core.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm²)
   * - 512x32
     - 683.10 x 416.54
     - 6
     - 1.707
   * - 256x32
     - 479.78 x 397.50
     - 2
     - 0.381
   * - total
     -
     - 8
     - 2.089

The cells were estimated at 0.45 mm² before synthesis: 37,200 cells at about
12 um² each, taking one cell in five as a scan flop (31.3 um² for sdfrtp_1) and
the rest at about 7.5 um², between a nand2_1 (3.8 um²) and a full adder
(20.0 um²). Macros and cells together then come to about 2.54 mm², so 46%
utilization at the floorplan needs a core of about 5.51 mm².

The shape is set by the macro rows. The south row holds three 512x32 macros,
2,049 um side by side, with a 60 um channel between u_band0 and u_band1 and a
gap of at least 120 um between u_band1 and u_band2 for the south pins, so the
core must be at least 2,229 um wide. The west column stacks u_col0 (397.5 um),
a port 1 gap of 150 um, u_rx_buf1 (416.5 um), the receive channel, u_rx_buf0
(416.5 um), a second gap of 150 um, u_band0 (416.5 um) and two edge strips of
50 um, which is 2,047 um before the channel. A core of 2.25 mm by 2.45 mm
(5.51 mm²) therefore holds the rows with about 400 um for the receive channel.
Its aspect ratio is 1.09, under the 1.5 allowed.

The floorplan script repeats this sizing from the cells that synthesis gives.
After scan flops have replaced the others, it measures the standard cell and
macro area, divides by 0.46, and keeps the aspect ratio of 2.45 to 2.25 unless
the south row needs more width. The core is snapped to sites and rows, and the
die adds a margin of 11.04 um on the east and west and 10.88 um on the north
and south.

.. list-table:: Floorplan sizes
   :header-rows: 1

   * - figure
     - estimate
     - first floorplan (r02_gpl_timing_driven)
     - latest floorplan (r07_place)
   * - LANES
     - 4
     - 4
     - 3
   * - standard cells after synthesis
     - 37,200
     - 140,394
     - 93,626
   * - scan flops
     - about 7,400
     - 9,484
     - 7,396
   * - standard cell area (mm²)
     - 0.45
     - 0.887
     - 0.632
   * - macro area (mm²)
     - 2.089
     - 2.089
     - 2.089
   * - core (mm)
     - 2.25 x 2.45
     - 2.438 x 2.655
     - 2.331 x 2.538
   * - die (mm)
     - about 2.27 x 2.47
     - 2.460 x 2.676
     - 2.353 x 2.560
   * - utilization at the floorplan
     - 46%
     - 45.98%
     - 46.00%
   * - aspect ratio
     - 1.09
     - 1.09
     - 1.09
   * - receive channel (um)
     - about 400
     - 618.5
     - 501.2
   * - port 1 capture gaps (um)
     - 150
     - 156.2 and 154.5
     - 156.2 and 154.5

The first floorplan comes from the first synthesis at LANES = 4, whose cell
count is 3.8 times the estimate, so its die is about 8% larger each way than
planned. The latest, at LANES = 3, is about 4% larger each way, and placement
repair brings its utilization to 48.1%.

Cycle budget
------------

A slot lasts 864 chips at 1.28 Mchip/s, 675 us, which is 50,625 core_clk
cycles. An eight-code slot must complete in at most 45,000 cycles, which leaves
5,625 cycles for clock stops and link stalls within the slot.

The plan's phase figures at LANES = 4 bind the microarchitecture. For the
other lane counts, the lane-bound part of each phase (its products divided by
LANES) is scaled and the rest is kept. The Gram phase is bound by column reads
(64 column pairs of 31 words on two ports, 992 cycles) at LANES = 4 and 5. At
LANES = 3 the lanes fall behind in the 7 cycles of each of the 36 same-symbol
pairs in which both streamed words take both offsets, which adds 252 cycles.

.. list-table:: Cycles per window and slot, eight codes
   :header-rows: 1

   * - phase
     - complex products per window
     - cycles outside the lanes
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - column build
     - none (adders)
     - 260
     - 260
     - 260
     - 260
   * - Gram band
     - 2,076
     - read-bound
     - 1,252
     - 1,000
     - 1,000
   * - matched filter
     - 3,072
     - 32
     - 1,056
     - 800
     - 646
   * - Cholesky
     - 11,520
     - 1,120
     - 4,960
     - 4,000
     - 3,424
   * - substitution
     - 2,880
     - 930
     - 1,890
     - 1,650
     - 1,506
   * - output and tracking
     - 6,144
     - 164
     - 2,212
     - 1,700
     - 1,393
   * - window
     -
     -
     - 11,630
     - 9,410
     - 8,229
   * - four windows, slot set-up and output tail (700)
     -
     -
     - 47,220
     - 38,340
     - 33,616
   * - margin to 45,000
     -
     -
     - -2,220
     - 6,660
     - 11,384
   * - margin to 50,625
     -
     -
     - 3,405
     - 12,285
     - 17,009

The Cholesky figure allows about 12 cycles a column outside the lanes for the
8-cycle recurrence and the lane latency. By this budget LANES = 3 misses by
about 5%, so it could be taken only once a measured count showed that it fits,
which the workload run now shows. The measured
figure is the testbench line ``FIGURE slot_cycles``, the worst eight-code slot
of the workload run, from the later of the slot's last chip and its estimate's
last word to its last soft word accepted with soft_ready held high. At the
chosen LANES = 3 the workload run measures 43,625 cycles, 3,595 fewer than
planned, which fits with 1,375 cycles to spare. Built with LANES = 4, the same
run measures 37,779 cycles.

core_clk tree
-------------

The cap is 3.0 ns from the core_clk pin to every sink at the slow corner, with
at most 0.6 ns of skew, and the sign-off allows at most 150 ps of slew at any
clock pin at the typical corner. The tree has 6,744 gated sinks (the engine's
registers and its 12 SRAM clock pins) and 218 ungated ones. The SRAM capture
registers sit at the macros' pins, at the die's edges, so the sinks cover the
whole die. The pin is on the east edge and the root gate at the centre, so the
longest path is the 1.1 mm trunk to the gate and then about 2.4 mm to the far
corners.

The leaf size follows from the slew bar. At the typical corner a clkbuf_16 has
an output transition of about 0.05 ns plus 0.93 ns per pF above 28 fF, so
0.12 ns at 0.10 pF. A leaf of at most 14 sinks (2.3 fF each) within 200 um
(half perimeter) carries 0.05 to 0.10 pF and gives 70 to 120 ps at the pins,
and about 1.6 times that at the slow corner.

Above the leaves, the stage delay follows from the load. At the slow corner a
clkbuf_16 takes about 0.16 ns plus 1.0 ns per pF, and more with a slow input.
In the r14 tree every buffer drove all its children across its region, at 290
to 460 fF, and took 0.5 to 1.04 ns. Here the sinks are split by count into 4,
then 4, then 8 parts (128 parts of about 53 sinks), and every part has its own
clkbuf_16 at its parent's hub, the centroid of the parent's sinks. That buffer
drives one wire to its part's hub and the next bank's inputs (7.5 fF each), 0.12
to 0.24 pF. At the last level a part's leaves are shared out among buffers at
the hub, at most four to a buffer, because a sparse part at the die's edge
breaks into many leaves. Every sink then has the same six cells from the pin.

.. list-table:: core_clk path, slow corner, placement estimates (run r18)
   :header-rows: 1

   * - stage
     - cell and load
     - delay (ns)
   * - port and its wire
     -
     - 0.10
   * - input buffer at the east pin
     - clkbuf_16, 1.1 mm trunk (0.21 pF)
     - 0.47
   * - root gate at the centre
     - sdlclkp_4, four bank inputs (0.035 pF)
     - 0.50 to 0.56
   * - levels 1 to 3
     - clkbuf_16, 0.12 to 0.24 pF each
     - 1.2 to 1.6
   * - leaf
     - clkbuf_16, 0.05 to 0.10 pF
     - 0.30 to 0.48
   * - total
     -
     - 2.61 to 3.22

The ungated branch has a clkbuf_16 beside the gate and splits of 2, 2 and 2.
Its mean arrival is brought up to the gated tree's by delay cells below that
buffer. The hclk and rx_clk trees are built by the tool and delayed at their
ports in the same way, so that in shift mode, with one test clock on every
port, the port registers of all three domains arrive within the 1.5 ns spread
and paths between the domains see no large skew.

The tree designs below were built on the same placement and measured at the
clock tree stage with placement estimates. Splits with fewer levels load each
buffer with more bank inputs, and buf_16 (13.3 fF of input) loses on the banks
what it gains in drive.

.. list-table:: core_clk tree designs, slow corner, placement estimates
   :header-rows: 1

   * - design
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - r14: halves to leaves of 36, one buffer for each group of 16 leaves, a ring at the gate
     - 2.94
     - 3.63
     - 0.69
   * - splits of 4, 4, 4, leaves of 14
     - 2.67
     - 3.34
     - 0.67
   * - splits of 8, 16, leaves of 14 within 120 um
     - 2.51
     - 3.38
     - 0.86
   * - splits of 4, 16 with buf_16
     - 3.09
     - 3.65
     - 0.56
   * - splits of 4, 4, 8 with buf_16
     - 2.69
     - 3.31
     - 0.62
   * - splits of 4, 4, 8 with clkbuf_16 (built)
     - 2.61
     - 3.22
     - 0.61

The built tree misses the cap by about 0.2 ns at placement estimates, and the
routed wires add about 0.35 ns more. The floor is set by the six cells in
series, each 0.4 to 0.6 ns at the slow corner, and no split removes one of
them without loading the others. A non-default rule with wider spacing on the
upper levels was not tried, because those wires cross the SRAM pin edges whose
gcells are already over capacity.

Port budgets
------------

Every port has a modelled driver (buf_2) and a 20 fF load. Input and output
delays count from the mean clock arrival at the registers on the port paths, so
the clock insertion cancels, and only each register's offset from that mean is
charged. Those registers must lie within 2% of the period or 300 ps of the mean,
whichever is larger. Setup uncertainty is 3% of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - period (ns)
     - outside (ns)
     - uncertainty (ns)
     - left inside (ns)
   * - rx_data, rx_valid, rx_slot in
     - rx_clk
     - 97.656
     - 44.0
     - 2.93
     - 50.73
   * - AHB inputs
     - hclk
     - 20.0
     - 11.0
     - 0.60
     - 8.40
   * - hrdata, hreadyout, hresp, irq out
     - hclk
     - 20.0
     - 10.0
     - 0.60
     - 9.40
   * - est_data, est_first, est_valid in
     - core_clk
     - 13.333
     - 6.0
     - 0.40
     - 6.93
   * - est_ready out
     - core_clk
     - 13.333
     - 5.3
     - 0.40
     - 7.63
   * - soft_data, soft_first, soft_valid out
     - core_clk
     - 13.333
     - 5.3
     - 0.40
     - 7.63
   * - soft_ready in
     - core_clk
     - 13.333
     - 6.0
     - 0.40
     - 6.93
   * - scan_in, scan_out of chains 0 to 5 in func
     - core_clk
     - 13.333
     - 5.3
     - 0.40
     - 7.63
   * - every port in shift
     - test clock
     - 50.0
     - 20.0
     - 1.50
     - 28.5

The tightest are the east ports. An output spends about 0.75 ns from clock to
output of a dfrtp at the slow corner and up to 0.3 ns of offset from the mean,
which leaves about 6.6 ns for the wire and the output buffer. An input has
6.9 ns for the input buffer, the wire and the setup of its register. Every
east port register is still placed at the east edge, because the pins sit about
1.1 mm from the engine. Every output comes straight from a flop, except
scan_out and the constant hreadyout and hresp. The input delays have a minimum
of zero, so each input's hold check is against its register's offset from the
mean and the 50 ps hold uncertainty.

SRAM read half period
---------------------

The macro drives its read data after the falling edge of its clock, and the
wrapper captures it at the next rising edge, so a read has half a period. For
core_clk that is 6.667 ns.

.. list-table:: Read path, core_clk
   :header-rows: 1

   * - item
     - ns
   * - half period
     - 6.667
   * - setup uncertainty
     - -0.40
   * - clock to read data after the falling edge, 28 fF (typical view 0.53, with a 10% derate for a typical-only view)
     - -0.58
   * - capture flop setup, slow corner
     - -0.28
   * - wire of at most 100 um
     - -0.05
   * - skew between the macro clock pin and the capture flop, at the cap
     - -0.60
   * - left
     - 4.76

The kit gives the macros a typical view only, so these figures are estimates.
The 4.8 ns left must cover the difference between the typical view and the
real macro at the slow corner. The simulation model of the macro drives read
data 3 ns after the falling edge, which the half period still holds. Port 0 of
the receive buffers runs on rx_clk, whose half period is 48.8 ns.


Cell count from the first synthesis
===================================

The first synthesis at full size (run r01_synth_area_script, LANES = 4) gives
the cells below, counted per unit without its submodules and macros.
Synchronizers and the root gate are counted with the unit that holds them. The
count is 3.8 times the estimate and over the sign-off ceiling of 114,000 cells
(1.5 times 76,000), so it stood as an open item until the engine's area was
cut. The lanes, the operand
buffer, the Cholesky engine, the substitution unit and the tap tracker are each
four to eight times their estimates.

The synthesis settings account for part of the excess. ABC's area script, with
no adder map, gives about twice the cell count of the stock settings (72,088
cells) for about 15% more area. Later RTL with the same settings comes to
between 108,000 and 110,000 cells, under the ceiling by less than 6%, as the
run record for r01 gives. The latest synthesis, of run r07_place at LANES = 3,
has 93,626 cells, 18% under the ceiling, after the engine's area was cut.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - first synthesis
     - flops
     - r07_place
     - flops
   * - jd_rx_front, jd_rx_writer
     - 1,000
     - 335
     - 111
     - 335
     - 111
   * - jd_ahb_regs
     - 2,200
     - 1,059
     - 192
     - 1,059
     - 192
   * - jd_clock_control
     - 300
     - 331
     - 78
     - 331
     - 78
   * - jd_est_link, jd_soft_link
     - 1,100
     - 771
     - 140
     - 771
     - 140
   * - jd_sequencer
     - 900
     - 864
     - 188
     - 870
     - 188
   * - jd_matrix_builder
     - 2,800
     - 9,490
     - 484
     - 6,863
     - 343
   * - jd_mac_lane (each)
     - 3,400
     - 12,477
     - 596
     - 12,715
     - 596
   * - jd_operand_buffer
     - 3,000
     - 26,842
     - 2,511
     - 11,770
     - 1,180
   * - jd_cholesky, jd_rsqrt
     - 4,500
     - 19,184
     - 292
     - 15,787
     - 1,407
   * - jd_substitution
     - 1,800
     - 14,017
     - 131
     - 6,966
     - 280
   * - jd_tap_tracker
     - 3,000
     - 15,665
     - 2,501
     - 8,972
     - 1,217
   * - SRAM wrappers and engine port muxes
     - 3,000
     - 1,927
     - 512
     - 1,756
     - 512
   * - total at LANES = 4
     - 37,200
     - 140,394
     - 9,524
     - 93,626 at LANES = 3
     - 7,436


Lane count
==========

LANES sets both the area and the cycle count, and values from 3 to 5 are
accepted. The plan started at 4. The estimate put a lane at about 3,400 cells,
and the first synthesis measures 12,477 cells and 596 flops for each. The
Cholesky engine and the substitution unit schedule on lanes 0 to 2 at every
LANES value, so the design builds and detects bit-exactly at 3, 4 and 5 lanes,
and a fifth lane gains nothing.

.. list-table:: Measured slot figure (workload run)
   :header-rows: 1

   * - LANES
     - planned cycles
     - measured cycles
     - margin to 45,000
   * - 3
     - 47,220
     - 43,625
     - 1,375 (3.1%)
   * - 4
     - 38,340
     - 37,779
     - 7,221 (16.0%)
   * - 5
     - 33,616
     - 37,779
     - 7,221 (16.0%)

The package ``jd_pkg`` holds ``LANES = 3``. It fits the cycle budget and saves
one lane of cells, but it leaves only 1,375 cycles, so any later change to the
schedule must be measured against the budget again. A return to LANES = 4
would restore 7,221 cycles of margin at the cost of one lane.

RTL freeze
==========

The RTL is frozen at the commit that takes one cycle out of the Cholesky
column recurrence, the last change that the layout runs called for. The
recurrence now takes 8 cycles from the diagonal sum to the write of the first
scaled entry, and the workload run measures 43,625 cycles for the worst
eight-code slot at LANES = 3. Coverage runs in CI from this point.

The frozen RTL sets the outline as follows (run r12_place).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 93,087
   * - flops replaced by scan flops
     - 7,275
   * - standard cell area after scan replacement
     - 625,445 um²
   * - macro area
     - 2,088,656 um²
   * - utilization at the floorplan
     - 45.99%
   * - core
     - 2,328.06 x 2,535.04 um
   * - die
     - 2,350.14 x 2,556.80 um (aspect ratio 1.09)

A later change to the RTL needs a reason from a report, a review or a failing
test, and it is recorded with that reason in the run records. After release
1.0, port-level tests failed on the frozen RTL at the crossings between the
clock domains, under clock stops and resets, so the freeze allowed the change
to buffer ownership, the configuration crossing and the event counts that is
described under Crossings.
