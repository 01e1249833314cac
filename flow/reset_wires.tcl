# Reset nets in an ECO route

# Remove the wire of every net on a flop's RESET_B pin
# With their wires kept, the router of r63's functional round stopped on RESET_B pins whose access
# points all lay outside the box of the router worker that held them (DRT-1231), with and without
# repair margins, and again on two other flops once the first pin's nets were routed again. With all
# 191 reset nets routed again from their guides, the round's route ended with 0 violations. Its
# antenna stage met DRT-1231 on another flop, and routing the reset nets again in the same session
# after that stop left 246 violations, so every ECO route now removes them before it starts.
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
