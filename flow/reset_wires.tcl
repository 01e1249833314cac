# Reset nets in an ECO route

# Remove the wire of every net on a flop's RESET_B pin
# With their wires kept, the router of r63's functional round stopped on RESET_B pins whose access
# points all lay outside the box of the router worker that held them (DRT-1231), with and without
# repair margins, and again on two other flops once the first pin's nets were routed again. The
# functional round therefore routes every reset net again from its guides.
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

# Route, and route again with the reset nets' wires removed if the router meets a pin it cannot reach
# Routing the reset nets again takes the router many more iterations (r63's functional round), so the
# other routes do it only when the router stops on DRT-1231.
proc detailed_route_eco {block args} {
  if {![catch {detailed_route {*}$args} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "router stopped on a pin without access point (DRT-1231), routing again with the reset nets"
  remove_reset_wires $block
  detailed_route {*}$args
}
