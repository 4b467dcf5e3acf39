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

# The moved registers' scan enables get a buffer of their own beside them, so that electrical repair sees one
# load at the channel instead of several at the far end of a spine net: in run s7 the worst slew of the top was
# 608 ps, at word_sent_reg/SE, on a 49-load scan-enable net whose one far load stood in this channel.
set enable_loads [dict create]
foreach inst $cone {
  if {![[$inst getMaster] isSequential]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict lappend enable_loads [[$iterm getNet] getName] "[$inst getName]/SE"
}
set index 0
dict for {net pins} $enable_loads {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $pins] \
    -location [list [expr {$channel_middle / double($units)}] [expr {$anchor_y / double($units)}]] \
    -buffer_name depth_flags_enable_buf_$index -net_name depth_flags_enable_$index
  puts "depth flags: [llength $pins] scan enables of $net behind depth_flags_enable_buf_$index"
  incr index
}

# Drivers of the selector's west-edge inputs stand west of its edge, in the spine
# The cost and configuration pins sit on the selector's west edge, 47 to 151 um up, over the abutted east slices.
# The placer left some of their drivers in the east I/O channel (run t13: 25 of cost0's, 27 of cost3's, 12 of
# cfg_conf_threshold's and 6 of cfg_weight's), whose wires to the west edge then went round the selector through
# the channel under it, because the selector blocks M1 to M6 and M7 runs north-south: 335 ps slews and -132.9 ps
# flat from the stations to the selector. Global placement also leaves drivers over the east slices, which
# legalisation then took to the east channel as well (65 in a first try of this step). Every driver outside the
# spine's last 40 um therefore moves to the spine's east end, at the height of its pin as far as the spine allows.
set selector_west [[$selector getBBox] xMin]
set spine_bottom -1
set spine_top -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfd_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] != $selector_west} continue
  if {[$box yMax] <= [[$selector getBBox] yMin] + ([[$selector getBBox] yMax] - [[$selector getBBox] yMin]) / 2} {
    set spine_bottom [$box yMax]
  } else {
    set spine_top [$box yMin]
  }
}
if {$spine_bottom < 0 || $spine_top < 0 || $spine_top <= $spine_bottom} {
  error "selector inputs: no spine found between the east slices"
}
set low [expr {$spine_bottom + $units}]
set high [expr {$spine_top - 2 * $units}]
set driver_x [expr {$selector_west - 3 * $units}]
set moved_drivers 0
set checked 0
foreach iterm [$selector getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getMTerm] getName]
  if {![string match cost* $name] && ![string match cfg_* $name]} continue
  incr checked
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    if {[[$driver getMaster] isBlock]} continue
    lassign [$driver getLocation] x y
    if {$x < $selector_west && $x >= $selector_west - 40 * $units && $y >= $spine_bottom && $y < $spine_top} continue
    set new_y [expr {min(max($pin_y, $low), $high)}]
    $driver setLocation $driver_x $new_y
    incr moved_drivers
  }
}
puts "selector inputs: $checked west-edge inputs, $moved_drivers drivers moved to the spine's east end"
detailed_placement
