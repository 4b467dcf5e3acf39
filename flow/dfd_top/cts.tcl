# Top clock trunk: core_clk from the southwest corner to the centre of the slice quad, with branches to the
# slices, the selector, the spine stations, the tile-bank field and the east I/O channel. The tree builder then
# builds only the register trees below the trunk's taps, and balance_clock_tree delays each branch to meet the
# partitions' registers. The field hangs on one root of its own, whose delay all its sinks share.

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Floorplan by query
set slices {}
set selector ""
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dfd_slice"} {
    lappend slices $inst
  } elseif {$master eq "dfd_selector"} {
    set selector $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $slices] != 4 || $selector eq "" || ![llength $banks]} {
  error "clock trunk: expected four slices, a selector and the tile banks"
}
set slice_west [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] xMin }]]
set slice_south_top [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMax }]]
set slice_north_bottom [tcl::mathfunc::max {*}[lmap slice $slices { [$slice getBBox] yMin }]]
set spine_y [microns [expr {($slice_south_top + $slice_north_bottom) / 2}]]
set bank_east [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
set bank_west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set field_x [microns [expr {($bank_east + $slice_west) / 2}]]
set selector_box [$selector getBBox]
set selector_east [$selector_box xMax]

proc clock_pin_xy {inst} {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}
set west_pins {}
set east_pins {}
foreach slice $slices {
  lassign [clock_pin_xy $slice] x y
  if {[[$slice getBBox] xMin] == $slice_west} {
    lappend west_pins $x
  } else {
    lappend east_pins $x
  }
}
set west_x [lindex $west_pins 0]
set east_x [lindex $east_pins 0]
set centre_x [expr {($west_x + $east_x) / 2}]
lassign [clock_pin_xy $selector] selector_pin_x selector_pin_y
set south_channel_y [microns [expr {([$core yMin] + [$selector_box yMin]) / 2}]]
set east_channel_x [microns [expr {($selector_east + [$core xMax]) / 2}]]

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {[microns [$port_box xMax]] + 3}]
set root_y [expr {[microns [$core yMin]] + 3}]

# Trunk buffers
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The sinks leave the port's net before the trunk takes it
set sinks [lmap iterm [$port_net getITerms] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# The trunk runs along the south channel to the selector's clock pin, and up the field's east channel and along
# the spine to the quad's centre. Every direction has a buffer and a net of its own, because on one net the
# router's tree took the selector's branch round through the spine (377 um).
# The trunk's buffers are SLVT. In RVT each BUFx24 stage took about 50 ps at SS (run t11), and in a trial on that
# tree the SLVT trunk reached the slices' buffers 89 ps sooner.
set root [trunk_buffer root BUFx16f_ASAP7_75t_SL $root_x $root_y $port_net]
set to_centre [trunk_buffer to_centre BUFx24_ASAP7_75t_SL $field_x $south_channel_y $root]
set to_south [trunk_buffer to_south BUFx24_ASAP7_75t_SL $field_x $south_channel_y $root]
set spine_entry [trunk_buffer spine_entry BUFx24_ASAP7_75t_SL $field_x $spine_y $to_centre]
set centre [trunk_buffer centre BUFx24_ASAP7_75t_SL $centre_x $spine_y $spine_entry]
set slices_west [trunk_buffer slices_west BUFx16f_ASAP7_75t_SL $west_x $spine_y $centre]
set slices_east [trunk_buffer slices_east BUFx16f_ASAP7_75t_SL $east_x $spine_y $centre]
set south [trunk_buffer south BUFx16f_ASAP7_75t_SL $selector_pin_x $south_channel_y $to_south]
set to_east [trunk_buffer to_east BUFx16f_ASAP7_75t_SL $selector_pin_x $south_channel_y $to_south]

# Channels of the tile-bank field, west to east: the gaps between its memory columns
set field_channels {}
set edge [$core xMin]
foreach column [lsort -integer -unique [lmap bank $banks { [$bank getBBox] xMin }]] {
  set column_east [tcl::mathfunc::max {*}[lmap bank $banks { expr {[[$bank getBBox] xMin] == $column ? [[$bank getBBox] xMax] : 0} }]]
  if {$column > $edge + 5 * $units} {
    lappend field_channels [list $edge $column]
  }
  set edge [expr {max($edge, $column_east)}]
}
lappend field_channels [list $edge $slice_west]
proc field_channel {x} {
  set index 0
  foreach channel $::field_channels {
    if {$x < [lindex $channel 1]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# Clock gates among their registers
# The placer puts a clock gate near its enable logic, which can leave it on the far side of a memory from its
# registers. In a first tree of this top (t20) bank 3's entry gate stood east of its memory with 66 of its 73
# registers west of it, and its gate buffer and delay buffer were legalised 37 um away from it, so that its
# registers clocked 100 ps after the rest of the field. A gate more than 20 um from its registers' centre moves
# there, and the enable path takes the difference, which timing repair sees.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 1 }]] / [llength $loads]}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
  if {$distance > 20} {
    $inst setLocation $x $y
    puts [format "cts: %s moved %.1f um to its %d registers" [$inst getName] $distance [llength $loads]]
  }
}
detailed_placement

# Inserted clock buffers are legalised before each measurement, because a buffer placed on a full row can land
# tens of microns from where it was put
proc legalise_and_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}

# Sinks by region
# The top's registers go to taps by region, with clock gates apart from plain registers, because the tree
# builder does not balance a gated branch against a plain one. The channels north and south of the quad
# (cost station bits beside the selector's pins) get taps of their own, because on the spine's tap those few
# registers 90 um away set the whole tree's delay.
# The column source's registers go to the field's taps wherever they are placed (the write bus in the west
# channel, the launch register in the spine), so that they share the field's root with the memories. Only the
# tile stream's port registers keep the west tap.
proc column_source_sink {name} {
  expr {[string match u_column_source.* $name] && ![regexp {^u_column_source\.u_tile_input\.(pin_|tile_tready)} $name]}
}
set last_channel [expr {[llength $field_channels] - 1}]
set slice_north_top [tcl::mathfunc::max {*}[lmap slice $slices { [$slice getBBox] yMax }]]
set groups [dict create]
foreach sink $sinks {
  lassign $sink inst pin
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master isBlock]} {
    if {$inst eq $selector} {
      set net $south
    } elseif {[[$inst getBBox] xMin] == $slice_west} {
      set net $slices_west
    } else {
      set net $slices_east
    }
    # Each partition's clock pin has a driver of its own beside the branch buffer as its last stage, the cell
    # that the partition's views take for their clock slope budget (flow/clock_slope.tcl). Delay for the branch
    # goes in front of that driver. The selector gets a BUFx16f: behind a BUFx4f its long clock wire made its
    # registers clock 5.1 ps (SS) and 4.6 ps (FF) later than its pin plus its view, where an edge of the same
    # slope on an ideal port does not see the driver's resistance (k15).
    set branch_buffer [$block findInst [regsub {^clknet_} [$net getName] clkbuf_]]
    lassign [$branch_buffer getLocation] branch_x branch_y
    set label [string map {. _ / _ \\ "" [ _ ] _} [$inst getName]]
    set driver_cell [expr {$inst eq $selector ? "BUFx16f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] clkbuf_delay_pin_$label]
    set driven [odb::dbNet_create $block clknet_delay_pin_$label]
    $driven setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    $driver setLocation $branch_x $branch_y
    $driver setPlacementStatus PLACED
    [$inst findITerm $pin] connect $driven
    continue
  }
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    error "clock trunk: [$inst getName] ([$master getName]) on core_clk is neither a register, a clock gate nor a block"
  }
  set kind [expr {[string match ICG* [$master getName]] ? "gates" : "plain"}]
  set side [expr {$x < $centre_x * $units ? "west" : "east"}]
  set quarter [expr {$x < $centre_x * $units ? ($x < $west_x * $units ? "west_outer" : "west_inner") \
    : ($x < $east_x * $units ? "east_inner" : "east_outer")}]
  if {[string match u_column_source.launch_* [$inst getName]]} {
    set region launch
  } elseif {$x < $bank_west && ![column_source_sink [$inst getName]]} {
    set region west
  } elseif {$x < $slice_west} {
    set region field_[field_channel $x]
  } elseif {[column_source_sink [$inst getName]]} {
    set region field_$last_channel
  } elseif {$x >= $selector_east} {
    set region east
  } elseif {$y >= $slice_north_top} {
    set region north_$side
  } elseif {$y < $slice_south_top - 5 * $units} {
    set region south
  } else {
    set region spine_$quarter
  }
  dict lappend groups ${region}_$kind [$inst findITerm $pin]
}

# Field root
# Every tap west of the slices hangs on one root in the field's middle channel, fed from the trunk's root,
# and the field's delay to the partitions goes in front of that root. Each tap then carries only its own
# trim, so a memory and the registers that write and read it share the clock down to the root. In release 1.0
# each field tap had its own chain of up to ten delay buffers, and a memory's pairs lost about 63 ps to OCV.
set field_sinks {}
dict for {group iterms} $groups {
  if {[regexp {^(west|field_\d+|launch)_} $group]} {
    lappend field_sinks {*}$iterms
  }
}
set field_root_y [expr {[tcl::mathop::+ {*}[lmap iterm $field_sinks { lindex [[$iterm getInst] getLocation] 1 }]] \
  / double([llength $field_sinks]) / $units}]
set field_root_x [microns [expr {[tcl::mathop::+ {*}[lindex $field_channels [expr {min(1, $last_channel)}]]] / 2}]]
set field_root [trunk_buffer field BUFx16f_ASAP7_75t_SL $field_root_x $field_root_y $root]

# Taps, beside their registers, in the field on the middle line of their channel. The spine's outer east
# quarter, with the cost stations in the corner between slice and selector, hangs on the centre, one stage up,
# because its tree came out 60 ps slower than any other branch (run t8).
set tap_buffer BUFx12f_ASAP7_75t_R
set branches [dict create west $field_root east $to_east south $to_east north_west $slices_west \
  north_east $slices_east spine_west_outer $slices_west spine_west_inner $slices_west \
  spine_east_inner $slices_east spine_east_outer $centre]
set taps [dict create]
dict for {group iterms} $groups {
  set region [regsub {_(plain|gates)$} $group ""]
  set tap_x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]] \
    / double([llength $iterms]) / $units}]
  set tap_y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]] \
    / double([llength $iterms]) / $units}]
  set branch [expr {[dict exists $branches $region] ? [dict get $branches $region] : $field_root}]
  if {[regexp {^field_(\d+)$} $region -> channel]} {
    set tap_x [microns [expr {[tcl::mathop::+ {*}[lindex $field_channels $channel]] / 2}]]
  }
  set net [trunk_buffer tap_$group $tap_buffer $tap_x $tap_y $branch]
  dict set taps $group $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# The tree builder's own macro avoidance took the spine taps' buffers out of the spine, which it counted as
# blocked between the slices, to the channel under the selector and east of it (runs t11 and t12: 100 to 150 um
# away, and 21 station registers 80 ps after the rest). Without it, the buffers stand among their registers, and
# legalisation moves only those that land on a macro.
set clock_tree_options -no_obstruction_aware

# Nets that get a tree: the taps, every clock gate's output and the fabric clock
set clock_tree_nets [lmap net [dict values $taps] { $net getName }]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_tree_nets [[[$block findBTerm fab_clk] getNet] getName]
puts "cts: trunk of [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_trunk_*]] buffers,\
  trees on [llength $clock_tree_nets] nets"

# Branch delays
# Each branch's registers should clock with the partitions' registers, which clock at their pin plus the mean
# latency that their views measured. Every branch that is early against the latest gets delay buffers at its root,
# up to six rounds, until it is within 8 ps.
proc pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found core_clk ss]
}

# The branch that a register's clock comes from: the input of its tap's buffer, or of the tree builder's
# clone of it, or else of the first cell below the trunk
proc register_branch {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set input ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock trunk: [sta::get_full_name $pin] reaches [$net getName] below no trunk buffer"
    }
    set name [$driver getName]
    if {[regexp {^(clone_\d+_)?clkbuf_trunk_tap_} $name]} {
      return "$name/A"
    }
    if {[string match clkbuf_trunk_* $name]} {
      return $input
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set input "[$driver getName]/[[$input getMTerm] getName]"
    set net [[$driver findITerm [lindex [split $input /] end]] getNet]
  }
  error "clock trunk: [sta::get_full_name $pin] is more than 100 cells below the trunk"
}

# Mean arrival at SS of each group of registers: {root_pin seconds}
proc group_arrivals {groups} {
  set times [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set name [sta::get_full_name $pin]
    if {[dict exists $groups $name]} {
      dict lappend times [dict get $groups $name] [dict get $corners ss]
    }
  }
  return [dict map {root values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# The partitions' registers: clock pin plus the view's tree
proc partition_arrivals {} {
  set arrivals [dict create]
  foreach inst [concat $::slices [list $::selector]] {
    set pin [$inst getName]/core_clk
    dict set arrivals $pin [expr {[pin_arrival [get_pins $pin]] + [view_clock_latency [[$inst getMaster] getName] SS]}]
  }
  return $arrivals
}

# Delay buffers in front of each root pin that is early, up to six rounds, until every group is within 8 ps of
# the target (the latest group). The count is rounded to the nearest, because a partition's buffer went 23 to
# 31 ps past the target when any shortfall got one (run t12). A buffer in front of a tap gives about 23 ps (t12).
# A partition's pin already has a driver of its own, and new ones go in front of it, so that the pin keeps the
# driver that its views assume: about the same step as at a tap. (Without the pin's own buffer the first in front
# of a slice gave 40 ps and of the selector 54 ps, and in tree t28 the selector went from 26 ps early to 29 ps
# late on one.)
proc align_groups {label groups {with_partitions 0}} {
  set tap_step 23e-12
  set partition_step 23e-12
  set selector_step 23e-12
  set tolerance 8e-12
  set measure {
    set arrivals [group_arrivals $groups]
    if {$with_partitions} {
      set arrivals [dict merge $arrivals [partition_arrivals]]
    }
  }
  eval $measure
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {root arrival} $arrivals {
    puts [format "cts: %s %s starts at %.1f ps" $label $root [expr {$arrival * 1e12}]]
  }
  for {set round 1} {$round <= 6} {incr round} {
    set added 0
    dict for {root arrival} $arrivals {
      set short [expr {$target - $arrival}]
      if {$short <= $tolerance} continue
      set pin [get_pins $root]
      set db_pin [sta::sta_to_db_pin $pin]
      set inst [$db_pin getInst]
      set master [$inst getMaster]
      set step [expr {![$master isBlock] ? $tap_step : ([$master getName] eq "dfd_selector" ? $selector_step : $partition_step)}]
      set cell BUFx4f_ASAP7_75t_R
      if {[string match clkbuf_trunk_tap_launch_* [$inst getName]]} {
        set step $::launch_step
        set cell BUFx4f_ASAP7_75t_SL
      }
      set count [expr {int($short / $step + 0.5)}]
      if {!$count} continue

      # A tap's or a clock gate's delay goes beside it, so that the trunk's own buffer still drives the long
      # wire to it. A partition's goes in front of its pin's driver, beside the branch buffer.
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [[$db_pin getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
          }
        }
        set pin [get_pins [$inst getName]/A]
      }
      lassign [$inst getLocation] x y
      set location [list [microns $x] [microns $y]]
      set name [string map {. _ / _ \\ "" [ _ ] _} $root]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
          -buffer_name clkbuf_delay_${label}_${round}_${index}_$name -net_name clknet_delay_${label}_${round}_${index}_$name
      }
      incr added $count
    }
    if {!$added} break
    legalise_and_estimate
    eval $measure
  }
  dict for {root arrival} $arrivals {
    puts [format "cts: %s %s at %.1f ps (target %.1f ps)" $label $root [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
  }
}

# The launch register's tap takes SLVT delay buffers (about 13 ps each at SS, as in the ECO). The field's other
# delay is RVT cells, which at FF keep about 0.45 of their delay at SS, while the spine's trunk, which clocks the
# broadcast stations, is mostly wire and SLVT and keeps about 0.66. Aligned at SS on RVT, the launch register
# clocked 45 ps before the west station at FF, and hold repair padded that hop with 375 buffers (tree t28). SLVT
# keeps about 0.69, so at FF the launch register clocks nearer the stations that it feeds, and later than the
# word registers that feed it through the column reader's multiplexers.
set launch_step 13e-12

proc is_tap {inst} {
  regexp {^(clone_\d+_)?clkbuf_trunk_tap_} [$inst getName]
}

# The clock gate that a register's clock passes, or nothing
proc register_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clkbuf_trunk_* [$driver getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "[$driver getName]/CLK"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# First the clock gates under each tap among themselves, then the taps against the partitions
proc balance_clock_tree {} {
  set block [ord::get_db_block]

  # The tree builder clones a tap, with its clock gate, for registers far from the rest, and hangs the clone
  # on the tap's own branch net. Each clone moves to the trunk buffer nearest to it, because its wire from
  # the field to the selector (200 um) slowed the whole field branch.
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]] && ![string match clkbuf_trunk_tap_* [$inst getName]]
        && [$inst getName] ne "clkbuf_trunk_field"} {
      lappend trunk $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_clkbuf_trunk_tap_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set ranked [lmap buffer $trunk {
      lassign [$buffer getLocation] buffer_x buffer_y
      list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer
    }]
    set nearest [lindex [lsort -integer -index 0 $ranked] 0 1]
    # A field tap's clone stays on the field's root
    if {[regexp {^clone_\d+_clkbuf_trunk_tap_(west|field_\d+|launch)_} [$inst getName]]} {
      set nearest [$block findInst clkbuf_trunk_field]
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
    puts "cts: [$inst getName] moved to [$nearest getName]"
  }
  estimate_parasitics -placement

  # Each memory's buffer on its bank's window gate's clock net, before any branch is measured: on the field's
  # root, the twelve buffers and their wires slowed the whole field by about 33 ps, which the alignments below
  # then balanced, and moving them to their banks afterwards left the field that much early (t31's tree)
  set block [ord::get_db_block]
  foreach memory [get_cells -filter "ref_name == fakeram_256x64"] {
    set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $memory -filter "lib_pin_name == clk"]]
    set buffer [memory_buffer $clock_pin]
    set gate [$block findInst [regsub {u_sram\.u_ram$} [[$clock_pin getInst] getName] u_window_gate.u_icg]]
    if {$gate eq "NULL"} {
      error "clock trunk: no window gate beside [get_full_name $memory]"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$gate findITerm CLK] getNet]
  }
  legalise_and_estimate

  # A clock gate drives the root of its own tree, which stands among its registers, through a buffer beside
  # it, because an ICGx1 on that wire gave 84 ps and a 156 ps slew in a trial of this trunk
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set net [[$inst findITerm GCLK] getNet]
    set name [string map {. _ \\ "" [ _ ] _} [$inst getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_gate_$name -net_name clknet_gate_$name
  }
  legalise_and_estimate

  set branches [dict create]
  set gates [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set name [sta::get_full_name $pin]
    set branch [register_branch $pin]
    dict set branches $name $branch
    set gate [register_gate $pin]
    if {$gate ne ""} {
      dict set gates $branch $name $gate
    }
  }
  set index 0
  dict for {branch members} $gates {
    if {[llength [lsort -unique [dict values $members]]] > 1} {
      align_groups gates[incr index] $members
    }
  }

  # The field's taps among themselves, then the field as one branch against the rest
  set field_taps [dict filter $branches script {pin branch} { regexp {clkbuf_trunk_tap_(west|field_\d+|launch)_} $branch }]
  align_groups field $field_taps
  set branches [dict map {pin branch} $branches {
    expr {[dict exists $field_taps $pin] ? "clkbuf_trunk_field/A" : $branch}
  }]
  align_groups branch $branches 1
  memory_lead

  # Hold delay cells for the repair that follows the tree
  unset_dont_use [get_lib_cells $::hold_delay_cells]
}

# Memory lead
# The memories' model holds every input 50 ps past the clock at every corner. Each memory's own buffer hangs on the
# net that clocks its bank's window gate, so that it shares every stage but its last with its word registers and
# parts from the bank's other registers only below the field's root. It then clocks before them by the gate, the
# gate's buffer and the tree below it, and RVT delay buffers trim that to the designed lead, or further where the
# pair skew or the spread needs it (flow/dfd_top/memory_clock.tcl; floorplan document, section Field clock). RVT
# keeps the lead's share at FF that of the register path: a chain of 15 SLVT buffers from the field's root, tried
# first, clocked the memories 50 ps early at SS and 36 ps late at FF, and hold repair padded 1,918 write data
# inputs (tree t27).
source $::flow_dir/dfd_top/memory_clock.tcl
set ::memory_room 5e-12

proc memory_buffer {clock_pin} {
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      if {[string match clkbuf_memory_* [$buffer getName]]} {
        return $buffer
      }
    }
  }
  error "clock trunk: [$clock_pin getName] has no clock buffer of its own"
}

proc memory_lead {} {
  set block [ord::get_db_block]
  set step 23e-12
  set memories {}
  foreach memory [get_cells -filter "ref_name == fakeram_256x64"] {
    set clock_pin [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
    set buffer ""
    foreach iterm [[[sta::sta_to_db_pin $clock_pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clkbuf_memory_* [$buffer getName]]} {
      error "clock trunk: [get_full_name $clock_pin] has no clock buffer of its own"
    }
    dict set memories [get_full_name $memory] [list $clock_pin $buffer [memory_partner_clocks $memory] 0]
  }
  set latest [latest_register]
  dict for {name entry} $memories {
    lassign $entry clock_pin buffer partners count
    memory_report "cts: before delay" $name [memory_timing $clock_pin $partners $latest]
  }

  # Rounds of delay buffers, each followed by one legalisation. The lead rounds to the nearest buffer; a limit
  # takes as many as it needs.
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set latest [latest_register]
    dict for {name entry} $memories {
      lassign $entry clock_pin buffer partners count
      set timing [memory_timing $clock_pin $partners $latest]
      lassign $timing lead skew worst spread
      set by_lead [expr {int(($lead - $::memory_lead) / $step + 0.5)}]
      set by_limits [expr {int(ceil(([memory_short [list 0.0 $skew $worst $spread]]) / $step))}]
      set more [expr {max($by_lead, $by_limits)}]
      if {$more <= 0} continue
      lassign [$buffer getLocation] x y
      set label [string map {. _ \\ "" [ _ ] _} [$buffer getName]]
      for {set index 0} {$index < $more} {incr index} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$buffer getName]/A] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name clkbuf_delay_lead_${round}_${index}_$label -net_name clknet_delay_lead_${round}_${index}_$label
      }
      dict set memories $name [list $clock_pin $buffer $partners [expr {$count + $more}]]
      incr added $more
    }
    if {!$added} break
    legalise_and_estimate
  }

  set latest [latest_register]
  dict for {name entry} $memories {
    lassign $entry clock_pin buffer partners count
    memory_report "cts: $count delay buffers" $name [memory_timing $clock_pin $partners $latest]
  }
}
