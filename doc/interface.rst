=================================
nagoya_jd interface specification
=================================

You feed nagoya_jd one received slot at a time on the receive stream and one
channel estimate per slot on the estimate link, and it returns one soft frame
per detected slot on the soft output link. The AHB-Lite slave sets the
scrambling code, the tracker step and halt, and reads status and event counts.
The function and arithmetic behind the ports are given in the nagoya_jd
specification.


Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ns)
     - notes
   * - rx_clk
     - in
     - 1
     -
     - west
     -
     - 10.24 MHz, stops between slots
   * - rx_rst_n
     - in
     - 1
     -
     - west
     -
     - receive reset, active low
   * - rx_data
     - in
     - 16
     - rx_clk
     - west
     - 44.0 in
     - chip I in 15:8 and Q in 7:0, signed; slot number in 7:0 with a strobe
   * - rx_valid
     - in
     - 1
     - rx_clk
     - west
     - 44.0 in
     - one chip
   * - rx_slot
     - in
     - 1
     - rx_clk
     - west
     - 44.0 in
     - slot strobe
   * - hclk
     - in
     - 1
     -
     - north
     -
     - 50 MHz
   * - hresetn
     - in
     - 1
     -
     - north
     -
     - bus reset, active low
   * - hsel, hwrite, hready
     - in
     - 1 each
     - hclk
     - north
     - 11.0 in
     -
   * - haddr
     - in
     - 12
     - hclk
     - north
     - 11.0 in
     - bits 11:2 decoded
   * - htrans
     - in
     - 2
     - hclk
     - north
     - 11.0 in
     - bit 1 marks a transfer
   * - hsize
     - in
     - 3
     - hclk
     - north
     - 11.0 in
     - ignored
   * - hwdata
     - in
     - 32
     - hclk
     - north
     - 11.0 in
     -
   * - hrdata
     - out
     - 32
     - hclk
     - north
     - 10.0 out
     - registered
   * - hreadyout
     - out
     - 1
     - hclk
     - north
     - 10.0 out
     - always 1 (no wait states)
   * - hresp
     - out
     - 1
     - hclk
     - north
     - 10.0 out
     - always 0 (OKAY)
   * - irq
     - out
     - 1
     - hclk
     - north
     - 10.0 out
     - level, registered
   * - core_clk
     - in
     - 1
     -
     - east
     -
     - 75 MHz
   * - core_rst_n
     - in
     - 1
     -
     - south
     -
     - core reset, active low
   * - est_data
     - in
     - 32
     - core_clk
     - east
     - 6.0 in
     -
   * - est_first, est_valid
     - in
     - 1 each
     - core_clk
     - east
     - 6.0 in
     -
   * - est_ready
     - out
     - 1
     - core_clk
     - east
     - 5.3 out
     - low while the core is in reset
   * - soft_data
     - out
     - 32
     - core_clk
     - east
     - 5.3 out
     -
   * - soft_first, soft_valid
     - out
     - 1 each
     - core_clk
     - east
     - 5.3 out
     - soft_valid low while the core is in reset
   * - soft_ready
     - in
     - 1
     - core_clk
     - east
     - 6.0 in
     -
   * - test_mode, scan_en
     - in
     - 1 each
     -
     - south
     - 20.0 in shift
     - both 0 in functional mode
   * - scan_in
     - in
     - 8
     - chain clock
     - south
     - 20.0 in shift
     - chains 0 to 5 core_clk, 6 hclk, 7 rx_clk
   * - scan_out
     - out
     - 8
     - chain clock
     - south
     - 20.0 out in shift
     - last flop of each chain

Input and output delays count from the mean clock arrival at the port
registers. Every output but scan_out, hreadyout and hresp comes straight from a
flop. Every port is modelled with a buf_2 driver and a 20 fF load. The supply
pins (VDD and VSS) are on met5.

With test_mode = 1 the root clock gate is held open, and each domain's reset
comes straight from its pin instead of from its synchronizer, so a transfer in
the first cycle after a reset pin rises is taken (an AHB access sampled at the
first hclk edge after hresetn rises, and est_ready high at the second core_clk
edge after core_rst_n rises). scan_en = 1 selects the scan path of every chain
flop. In functional mode both must be 0.


Receive stream
==============

The receive stream is sampled at rising edges of rx_clk. A slot starts with a
strobe cycle (rx_slot = 1), which carries the slot number in rx_data[7:0] and no
chip, whatever rx_valid is. The 864 chips of the slot follow, one in each cycle
with rx_valid = 1 and rx_slot = 0. Gaps between chips are allowed.

A slot is complete at the fourth rising edge of rx_clk after the edge that
samples its 864th chip, so rx_clk must give at least 4 more rising edges before
it stops. From that edge the slot is held for detection whatever core_clk does,
and neither an rx reset nor an rx_clk stop loses it. The core queues it at the
third or fourth rising core_clk edge after it completes, or at the third after
core_clk restarts if core_clk is stopped. The two buffers are taken in the
order their slots were written.

A slot stays held until it has been skipped, or until 3 core_clk cycles after
its last soft word has entered the output link (2 cycles for a slot with K = 0).
The core_clk edge that releases the buffer is the last one that the release
needs, so core_clk can stop right after it. A strobe sampled at the third
rising rx_clk edge after the release, or later, is taken. A strobe sampled at
the first or second edge may be taken or dropped, and either is correct.

Chips beyond the 864th before the next strobe are ignored. A strobe before the
864th chip abandons the partial slot and starts a new slot, with the new number,
in the same buffer. A strobe while both buffers are held drops that slot. Its
chips are then ignored, and SLOTS_DROPPED counts it. Every dropped strobe is
counted, also on consecutive rx_clk cycles.

After rx_rst_n rises, strobes sampled at the first 4 rising edges of rx_clk are
ignored, and a strobe sampled at the fifth edge or later is taken. After rx_clk
restarts from a stop, give it 4 cycles before a strobe as well. A buffer that
the core released during the stop is free for that strobe.


Estimate link
=============

The estimate link is a valid/ready link on core_clk. A word moves at a rising
edge where est_valid and est_ready are both 1. est_ready comes from a flop.

An estimate frame is 19 words, and est_first is 1 on word 0 only.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0, header
     - 7:0
     - slot tag
   * -
     - 11:8
     - code count K, values above 8 taken as 8
   * - 1, code list
     - 4k+3:4k
     - SF16 code index of code k, for k from 0 to 7 (codes k >= K ignored)
   * - 2, noise
     - 15:0
     - noise variance sigma2, unsigned
   * - 3 to 18, taps
     - 31:16
     - I of tap l = word - 3, signed
   * -
     - 15:0
     - Q of tap l, signed

Bits that the table does not name are ignored.

Taps are the channel taps in chip LSBs per unit symbol component, times
2,048. The noise variance is the chip noise variance per component in LSB²,
times 8. Both factors follow from the shift constants given in the nagoya_jd
specification (section Formats).

The block holds one whole frame ahead of the slot that uses it, and two more
words wait in the link. est_ready falls when both are full and rises again when
the held frame is used or discarded. It also falls while the engine parks a tap
word in its symbol memory, for at most 10 core_clk cycles at a time while halt
is clear, so the estimator must follow est_ready on every word.

Words before the first est_first after a core reset are discarded, and so are
words after the 19th word of a frame that are not marked est_first. A word
with est_first in the middle of a frame starts the frame again from that word,
and the partial frame is discarded without a count.


Soft output link
================

The soft output link is a valid/ready link on core_clk. A word moves at a
rising edge where soft_valid and soft_ready are both 1. soft_valid stays high
with stable soft_data and soft_first until the word is taken.

A soft frame is a header word with soft_first = 1, then 44 words for each of
the K codes.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0, header
     - 31:12
     - zero
   * -
     - 11:8
     - code count K
   * -
     - 7:0
     - slot tag
   * - 1 to 44K, symbols
     - 31:16
     - soft symbol x, I, signed
   * -
     - 15:0
     - soft symbol x, Q, signed

A soft value of 1,024 stands for a unit symbol component, when the taps and
noise variance follow the scales of the estimate frame. Symbols leave in time
order, by half-burst (0, then 1), then by symbol (0 to 21), then by code (0 to
K-1). A frame with K = 0 is a header alone. A frame is sent only for a slot
whose estimate tag matched its number.

The demapper can hold soft_ready low for as long as it needs. The engine then
stops at its output phase, and once both receive buffers are held, further
slots are dropped.


Tags
====

The slot number comes with the strobe and is kept with its buffer. It is never
loaded from an estimate. When a slot is taken for detection, the block waits
for a whole estimate frame and compares its tag with the slot's number as the
signed 8-bit difference ``diff = tag - number``.

.. list-table::
   :header-rows: 1

   * - diff
     - estimate
     - outcome
   * - 0
     - matches
     - the slot is detected with it and a soft frame follows
   * - -128 to -1
     - older than the slot
     - the estimate is discarded (EST_DISCARDED counts it) and the next frame is compared
   * - 1 to 127
     - newer than the slot
     - the slot is skipped (SLOTS_SKIPPED counts it, no soft frame) and the estimate is kept for the next slot

The block waits for an estimate without limit. The slot counter of the modem
must count every strobe it sends, dropped slots included, so that the tags of
later estimates stay in step.


Registers
=========

The slave has zero wait states and always answers OKAY. A transfer is taken
when hsel, hready and htrans[1] are 1 at a rising edge of hclk. Write data are
taken in the data phase that follows. Registers are 32-bit words decoded on
haddr[11:2], and every write writes the whole word whatever hsize is.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4E4A0100
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 halt
   * - 0x008
     - SCRAMBLE
     - RW
     - 0
     - bits 15:0 scrambling code, bit q set makes chip q -1
   * - 0x00C
     - TRACK_STEP
     - RW
     - 0
     - bits 7:0 tracker step mu, 0 turns tracking off
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 gate_open (engine clock running), bit 1 halted (halt set and engine clock stopped)
   * - 0x014
     - SLOTS_DONE
     - RO
     - 0
     - bits 15:0 slots detected, each with a soft frame
   * - 0x018
     - SLOTS_DROPPED
     - RO
     - 0
     - bits 15:0 slots dropped at the receiver
   * - 0x01C
     - SLOTS_SKIPPED
     - RO
     - 0
     - bits 15:0 slots skipped for a newer estimate
   * - 0x020
     - EST_DISCARDED
     - RO
     - 0
     - bits 15:0 estimates discarded as older than their slot
   * - 0x024
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 slot done, bit 1 slot dropped, bit 2 slot skipped, bit 3 estimate discarded
   * - 0x028
     - IRQ_ENABLE
     - RW
     - 0
     - the IRQ_STATUS bits
   * - others
     -
     - RO
     - 0
     - writes ignored

Unused bits read 0. The counters wrap at 16 bits and are cleared by hresetn
only. Every event sets its IRQ_STATUS bit and adds one to its counter, so no
event is lost in a clock stop or in a core or rx reset. irq is 1 while a bit is
set in both IRQ_STATUS and IRQ_ENABLE. It comes from a flop that changes at the
same hclk edge as those registers.

Each event is counted first in its own clock domain, at the edge that the
table below gives. Its counter, its IRQ_STATUS bit and irq change at the third
rising hclk edge after that edge, or at the fourth when the first hclk edge
comes too close to it. If hclk is stopped, they change at the third rising hclk
edge after it restarts.

.. list-table::
   :header-rows: 1

   * - event
     - counted in its own domain at
   * - slot done (bit 0)
     - the core_clk edge after the one that releases the slot (Receive stream)
   * - slot dropped (bit 1)
     - the third rising rx_clk edge after the edge that samples its strobe
   * - slot skipped (bit 2)
     - the core_clk edge after the one that releases the slot
   * - estimate discarded (bit 3)
     - the core_clk edge after the one that discards the frame

A read returns the value that the register takes at the edge that samples the
read's address phase. A read that follows a write to the same register
therefore returns the new value, and a read of a counter or of IRQ_STATUS in
the cycle of an event includes that event. When a write to IRQ_STATUS and an
event of the same bit meet in one cycle, the event wins and the bit stays set.

The core takes SCRAMBLE and TRACK_STEP straight from the registers, whether
hclk runs or not. A write reaches the core at the seventh or eighth rising
core_clk edge after the hclk edge of its data phase, unless another write to
either register follows before then, in which case the later write sets the
time. A write made while core_clk is stopped reaches the core within 7 core_clk
cycles after the restart. The core never holds a value that the two registers
did not hold together.

A slot uses the configuration that the core holds when its estimate has matched
and detection starts. A write close to that moment takes effect in that slot or
in the next, and either is correct. A slot that starts between a write of
SCRAMBLE and a write of TRACK_STEP can use the new value of one with the old
value of the other, so change both while the engine is idle or halted if they
must change together.

STATUS is read through synchronizers, so it lags the core by about two hclk
cycles.


Halt
====

Setting CTRL.halt stops detection at the next window boundary, with no SRAM
read in flight and no soft word inside the engine, and then stops the engine
clock. STATUS.halted is then 1. If the engine is idle, it stops as soon as halt
reaches the core. Clearing CTRL.halt restarts it from the same point, and the
soft output is the same as without the halt.

The halt is not seen while the engine waits for an estimate for a slot it has
taken. It pauses at the first window boundary after that estimate arrives.
A halt that is set and cleared within a few cycles may or may not pause the
engine, and either is correct.

If halt is set while an estimate frame arrives, the words that the engine
takes before it stops are kept, and the rest wait in the link with est_ready
low until halt is cleared. No word is lost or repeated. Soft words already in
the link, at most two, still leave while the engine is halted.


Engine clock and restart
========================

The block stops its engine clock itself when no slot is queued, the engine is
idle and no estimate word waits, or when it is halted. The engine clock starts
again on a queued slot, an estimate word at the link or a cleared halt.

The restart request is the core_clk edge at which the wake condition is
registered in the core domain. For a cleared halt, it is the edge at which the
output of the halt synchronizer falls. The first full pulse of the engine clock
follows within 4 core_clk cycles of the request. The gate is latch-based, so
no pulse is ever truncated, when it opens or when it closes.

A slot taken for detection keeps the engine clock running while it waits for
its estimate, so STATUS reads gate_open 1 and halted 0.


Resets
======

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in that domain. The reset of a domain ends on the second
rising edge of its clock after its pin rises. A reset of one domain alone leaves
the other two domains running, and no port accepts a transfer while the logic
behind it is in reset.

Hold each reset pin low for at least 4 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
   * - core_rst_n
     - core_clk
     - 4 cycles, 53.3 ns
   * - rx_rst_n
     - rx_clk
     - 4 cycles, 390.6 ns
   * - hresetn
     - hclk
     - 4 cycles, 80.0 ns

A reset asserts without a clock, so the clock can run or be stopped during the
reset. The release needs two rising edges of the domain's own clock.

Core reset
----------

A core reset alone does the following.

* est_ready and soft_valid are low during the reset. est_ready rises at the
  first core_clk edge after the reset ends.
* A slot in detection and every queued slot are lost, and both receive buffers
  are freed at once, even while core_clk or rx_clk is stopped. Nothing is
  counted for them. A strobe sampled at the last rising rx_clk edge before
  core_rst_n falls may be taken or dropped, and either is correct.
* A slot being written goes on and is queued when it completes. A slot that
  completes while core_rst_n is low, or at one of the first two rising rx_clk
  edges after it rises, is lost instead and its buffer freed.
* A soft frame in progress stops. The next frame starts with soft_first, so the
  demapper must drop a frame that ends early.
* A partial estimate frame, a whole frame held ahead of its slot and any words
  in the link are lost. The link then discards words until the next est_first.
* The core's configuration is zero during the reset. The core takes SCRAMBLE
  and TRACK_STEP within 7 core_clk cycles after the reset ends, whether hclk
  runs or not, and no slot can start detection that early, because its whole
  estimate frame must arrive first.
* The reset neither adds nor loses a count, so every event made before it is
  counted, also while hclk is stopped.
* The halt level is synchronized again from CTRL.

The tags of later slots and estimates stay in step, because the slot number
comes with each strobe.

rx reset
--------

An rx reset alone abandons the slot being written and frees only its buffer.
Every complete slot is kept, whatever core_clk does. A slot is kept if
rx_rst_n falls after the fourth rising rx_clk edge after the edge that samples
its 864th chip, and abandoned if rx_rst_n falls before that edge. If the two
coincide, the slot may be kept or abandoned, and either is correct.

The stream is ignored during the reset and for 4 rx_clk cycles after it.
Strobes sampled at the last two rising rx_clk edges before rx_rst_n falls are
ignored as well, and are not counted. Otherwise the reset neither adds nor
loses a count.

hclk reset
----------

An hclk reset alone sets every register to its reset value, so it clears CTRL
(which releases a halt), the counters, IRQ_STATUS and irq. Detection and both
links go on.

SCRAMBLE and TRACK_STEP are zero from the moment hresetn falls, and the core
takes the zero values within 8 core_clk cycles, or within 7 cycles after
core_clk restarts if it is stopped. A slot that starts detection before then
uses the old configuration, never a mix of old and zero values. Write SCRAMBLE
and TRACK_STEP after every hclk reset to set the values for later slots.

The counts on their way to the counters are cleared with them, so the counters
start again from zero. An event is not counted if the edge that the table in
section Registers gives for it falls while hresetn is low or is one of the first
three rising edges of its own clock after hresetn rises (rx_clk for a drop,
core_clk for the other events). Every later event is counted.

The hclk reset ends on the second rising edge of hclk after hresetn rises. The
bus must not select the block before then. A transfer whose address phase is
sampled at that edge or earlier is answered OKAY and has no effect, and a read
returns 0. A transfer sampled at the next edge is taken. A fabric that
synchronizes the same hresetn with two flops meets this rule.


Clock stops
===========

.. list-table::
   :header-rows: 1

   * - clock
     - stopped
     - behaviour
   * - core_clk
     - at any time, for any length
     - Chips keep being written on rx_clk, so no chip is lost and detection is only delayed. Buffers that the core released before the stop are free for the next slots. Once both buffers are held, further slots are dropped and counted. No word moves on either link. The hclk side keeps working. Halt changes reach the core after the restart, and SCRAMBLE and TRACK_STEP within 7 core_clk cycles of it. STATUS shows the last state.
   * - rx_clk
     - between slots, or at any time
     - A partial slot goes on with the next chip after the restart. Give 4 rx_clk edges after the 864th chip before stopping, and 4 cycles after a restart before a strobe.
   * - hclk
     - at any time, for any length
     - Detection goes on with the values in SCRAMBLE and TRACK_STEP, also after a core reset during the stop, and with the last halt level. The counters and IRQ_STATUS take every event of the stop at the third rising hclk edge after the restart, up to the 16-bit wrap of the counters.

Every output of a stopped domain holds its value.


Throughput
==========

An eight-code slot takes at most 45,000 core_clk cycles, from the later of its
last chip and its estimate's last word to its last soft word, with soft_ready
held high. A slot lasts 50,625 core_clk cycles, so the block keeps up with the
stream while core_clk runs and the demapper takes every word at once.
