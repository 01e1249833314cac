Placement for routing
=====================

The routed layout of r09 and r10 had a global-route overflow of 509, 71,295 router
violations after two passes, and setup at -7.861 ns on global-route parasitics. Extracting the r10
layout gave -9.284 ns (TNS -1,095.3 ns) at the slow corner, so the global-route figure was not
pessimistic: the placement estimate was the optimistic one. Three causes were found in the reports
and each was fixed in placement. Every trial below was judged by global routing on the placed
database, with the stage's reserve of 0.3, 0.2, 0.1 and 0.1 on met1 to met4 and ten passes, before any
clock tree.

Capture registers on the wrong side of the SRAMs
------------------------------------------------

The read pins of port 1 face the die edge or a capture gap, and the placer had pulled their capture
registers across the macros towards the logic they feed, so the read data and the clock pins were
wired round the macros. ``flow/capture_placement.tcl`` now puts each of the 512 capture registers in
the rows along its port's pins, one row clear of the macro, locks them through global placement and
lets detailed placement legalize them. Exclusive regions were tried first, and global placement could
not spread the 16 small regions (their target density came out at -0.02 and their overflow stayed at
1.2). In the first trial with registers at their pins, the worst path ran from a port 1 capture
register of ``u_rx_buf1`` whose output goes round the macro::

   2    0.353    4.515    3.847    3.847 ^ u_rx_buf1/port1_read_data[10]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)

The placement estimate draws that net straight across the macro, so repair never saw it. Every
capture register now gets the drive-4 flop.

Cells packed at the centre
--------------------------

The standard cells fill only about a fifth of the space between the macros, and at a target
density of 0.5 they packed into a block at the centre. Lane nets there were routed three times their
placed length (a nand2_1 in lane 2 drove 0.159 pF over a net whose pins lie 335 um apart). A target of
0.35 spreads them. Routability-driven placement was tried as well, and it gave more wire and worse
slack at 0.35.

Optimistic wire estimate
------------------------

The placement estimate used met2 for every signal wire. Global routing puts long horizontal runs on
met3, whose capacitance is 0.23 fF/um at the maximum rules against 0.146 for met2. The estimate now
takes met3 across and met2 up (``set_wire_rc -layers {met3 met2}``), so placement repair buffers the
nets that routing will make long.

.. list-table:: Global routing on the placed database, slow corner, before any clock tree
   :header-rows: 1

   * - trial
     - overflow
     - usage
     - setup WNS (ns)
     - setup TNS (ns)
   * - r09 (before, on the clock tree)
     - 509
     - 27.7%
     - -7.861
     - -793.9
   * - registers at their pins, density 0.5
     - 294
     - 26.9%
     - -6.625
     - -652.3
   * - same, routability-driven
     - 211
     - 29.1%
     - -4.138
     - -338.4
   * - registers at their pins, density 0.5, reserve 0.45, 0.35, 0.1, 0.1
     - 2,614
     - 32.0%
     - -8.182
     - -884.8
   * - density 0.35 (RTL of this run from here)
     - 233
     - 29.0%
     - -3.158
     - -357.2
   * - density 0.35, routability-driven
     - 253
     - 30.0%
     - -3.979
     - -325.7
   * - density 0.35, met3 and met2 estimate
     - 246
     - 29.1%
     - -3.457
     - -266.1
   * - r12 (kept: the above with drive-4 capture registers), on its clock tree
     - 249
     - 29.5%
     - -1.691
     - -147.7

Every gcell still over capacity touches an SRAM: they lie along the pin edges, where the macro's
obstruction leaves one or two vertical tracks in a gcell. On the ``density 0.35, met3 and met2``
placement, repair_design on global-route parasitics took 4 minutes and brought setup from -3.457 to
-1.383 ns (TNS -88.4 ns), so the routing stage now repairs slew and setup after global routing, outside
incremental routing, as the stock flow does.

The kept placement (r12_place in ``runs.csv``) reads setup -0.034 ns (TNS -0.1 ns) and hold +0.075 ns
on the placement estimate. Detailed placement moved one cell by up to 213.8 um, which was not traced.
