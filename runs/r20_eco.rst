ECO stage: the router's read-back
=================================

r15 stopped because the router raised DRT-1010 on wires that it had written itself. This run traced
the cause on the r14 route (4 threads, a copy of the database).

The ECO stage extracts the layout before it repairs, and extraction rewrites every net's wire in the
database: the router's form, one path for each segment with its patch rectangles, becomes long
connected paths without the rectangles. The router's reader mishandles that form in two ways. It
checks for a turn only before a plain point, not before an extended one, so a turn into an extended
point gives a slanted segment. Decoded, ``u_engine/u_band0/net739`` reads::

   as routed:       PATH met3 (2990,413100) (7820,413100) | PATH met3 (7820,413100) (7820,413270)
                    | PATH met3 (7820,413270) POINT_EXT(11040,413270)
   after extraction: POINT 2990 413100, TECH_VIA M2M3_PR, POINT 7820 413100, POINT 7820 413270,
                    POINT_EXT 11040 413270 0

which the reader turns into (7.82, 413.1) to (11.04, 413.27), the logged error. It also takes the
layer after each via from the path's first layer, so a path with two vias puts wires on a wrong layer.

.. list-table:: Reduced copy holding the logged nets, first router pass
   :header-rows: 1

   * - wires
     - DRT-1010
     - violations
   * - as routed
     - none
     - 0
   * - after extraction
     - all six logged errors
     - not reached
   * - after extraction, paths split
     - none
     - 4 met3 minimum area (patch rectangles lost)
   * - after extraction, routed wires put back
     - none
     - 0

The stage now copies every wire before extraction and puts it back afterwards, and stops if any net
would still read back slanted or on a wrong layer. On the full r14 route it found 450 nets that would
read back slanted, every net named in r15 among them, and 98,140 with a wrong layer, and none after
the restore. The ten-attempt retry loop is gone.

The full ECO run on r14 then repaired as before (setup WNS from -0.902 ns, 644 cells resized and 57
buffers added, 2,266 nets to route again) and passed the read, but stopped 11 minutes in, during the
router's first pass::

   [ERROR DRT-1231] Pin u_engine/u_sequencer/slot_skipped$_DFF_PN0_/RESET_B does not have access point

A pin-access run after the ECO's placement changes listed 17 SRAM pins without a preferred access
point, all on unchanged macros, and not that pin, so the cause is not found. The likely one is that
restored wires of untouched nets cover the access points of pins whose nets are routed again. Not
run: a complete ECO, the shift round, and any slack or antenna figure after the ECO. The stage stays
out of the chain to the final stage.

A second trial on the r18 route (after the two shorted nets were routed again) extracted the layout in
a session of its own, which writes only the parasitics, and ran the ECO on the untouched database with
those parasitics read back (4 threads)::

   before ECO: setup WNS -1.011 ns, TNS -28.9 ns, hold WNS 0.030 ns
   hclk: 0 delay buffers, register mean 2.876 ns and latest 2.894 ns, core_clk mean 3.136 ns
   Found 739 slew violations. Resized 644 instances. Inserted 62 buffers in 728 nets.
   setup repair: final WNS -0.006 ns, 56 instances resized; 10 hold buffers
   ECO: 2333 nets to route again

The router passed pin access without DRT-1231 and ran its passes (20,869, 7,005 and 6,092
violations after the first three), and then stopped in post-processing, 70 minutes in::

   Error: checkConnectivity break, net u_engine/u_substitution/_02469_
   Error: checkConnectivity break, net u_engine/u_substitution/_03007_
   Error: checkConnectivity break, net u_engine/u_operand_buffer/net1416
   [ERROR DRT-0206] checkConnectivity error.

The third net is driven by a buffer that the repair inserted. The likely cause is that the stage
removes the wires of the nets it lists as touched only, so a net on a cell that the legalizer moved
keeps a wire that no longer reaches its pin; this is not yet confirmed. The slack figures after
repair are estimates: the nets that repair made have no extracted parasitics and were timed by wire
load. The stage now takes this form (``flow/extract.tcl`` and ``make eco``), still outside the chain
to the final stage, because no round of it has finished. Next: remove the wires of every net on a moved or resized cell.
