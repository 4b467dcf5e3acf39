# Top placement: depth handshake flags beside their pin

# depth_tready arrives 444 ps into the cycle, so every register that it reaches must stand in the east I/O
# channel with its pins. The placer pulled the handshake flags towards their loads in the spine instead (run t10:
# word_sent 130 um and tile_sent 220 um from the pin, -74.5 ps at global route). Every register and gate in the
# pin's cone up to the next registers that stands west of the channel moves into it, level with the pin's buffer.
# Their outputs then have the whole cycle to reach the spine.
set block [ord::get_db_block]
set selector ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfd_selector"} {
    set selector $inst
  }
}
if {$selector eq ""} {
  error "depth flags: no selector"
}
set channel_west [[$selector getBBox] xMax]
set channel_middle [expr {($channel_west + [[$block getCoreArea] xMax]) / 2}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set port_net [[$block findBTerm depth_tready] getNet]
set buffer ""
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
}
if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "depth flags: depth_tready should drive one port buffer"
}
set anchor_y [lindex [$buffer getLocation] 1]

set cone {}
set visited [dict create]
set nets [list [output_net $buffer]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend cone $inst
    if {[$master isSequential] || [string match ICG* [$master getName]]} continue
    set next [output_net $inst]
    if {$next ne ""} {
      lappend nets $next
    }
  }
}

set moved 0
set units [$block getDbUnitsPerMicron]
foreach inst $cone {
  lassign [$inst getLocation] x y
  if {$x >= $channel_west} continue
  puts [format "depth flags: %s moved from (%.1f, %.1f) um" [$inst getName] [expr {$x / double($units)}] \
    [expr {$y / double($units)}]]
  $inst setLocation $channel_middle $anchor_y
  incr moved
}
puts "depth flags: [llength $cone] cells in the cone of depth_tready, $moved moved into the east channel"
detailed_placement
