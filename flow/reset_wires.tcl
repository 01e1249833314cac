# Removal of the reset nets' wires ahead of an ECO route

# Remove the wire of every net on a flop's RESET_B pin
# With their wires kept, the router of an ECO round stopped on RESET_B pins whose access points all
# lay outside the box of the router worker that held them (DRT-1231, run r63, with and without repair
# margins, and again on two other flops once the first pin's nets were routed again). Routed again
# from their guides, all 178 reset nets of that layout passed (trial on r63's functional round).
proc remove_reset_wires {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reset nets routed again: [dict size $nets]"
  return $nets
}
