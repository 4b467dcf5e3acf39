# Functional ECO: brings the top's routed layout to the RTL
#
# The top's layout is built from its layout base, the netlist of release 1.1 (flow/flow.mk,
# flow/dfd_top/layout_base.patch). The RTL differs from it in one term of the tile input's slot bookkeeping: under a
# drop, a slot stays full only if tile_active && !release_slot && read_slot == slot, where the base leaves out
# !release_slot. The base's netlist builds each slot's keep term in its own way:
# - slot 0: an OR3 of ~tile_active, read_slot and ~slot_full[0] gives the keep term's complement. It becomes an OR4
#   whose fourth input is release_slot.
# - slot 1: an AO32 takes tile_active on B2 into the product drop & slot_full[1] & read_slot & tile_active. B2 now
#   takes tile_active & !release_slot from a new NOR2 of ~tile_active and release_slot.
# release_slot is the sequencer's NOR3 of ~pass[1], ~pass[0] and the rest of the last-column condition. The patch
# adds one cell and turns one OR3 into an OR4. Synthesis names its cells and nets in the same order each time, so the
# patch names them as the base's synthesis does, and stops unless each one is connected as written above. Sign-off's
# equiv check proves the result equal to the RTL's own synthesis (build/dfd_top/rtl/1_synth.v), and its rtl check
# to the RTL.
#
# Only the patch's cells are legalised, and every other cell stays where the ECO stage put it. Only the nets that
# the patch touches are routed again, with every other wire held as it is (see the route below). The stage also
# swaps one trunk buffer of the clock in place (see Clock: the selector's branch).

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/dfd_top/feco_procs.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_checkpoint 6_eco.odb {SS FF} func
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

# The cells and nets of the base's synthesis that the patch edits
set keep0_or3 _18732_
set keep1_ao32 _21092_
set release_net _08991_
set tile_active_reg u_column_source.u_sequencer.tile_active_reg
set read_slot_reg u_column_source.u_sequencer.read_slot_reg
set slot_full_reg {u_column_source.u_tile_input.slot_full[0]_reg u_column_source.u_tile_input.slot_full[1]_reg}
set pass_reg {u_column_source.u_sequencer.pass[0]_reg u_column_source.u_sequencer.pass[1]_reg}

proc feco_error {text} {
  error "feco: $text; the routed database is not the layout base that this patch was written for"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    feco_error "no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    feco_error "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    feco_error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The register output and the parity of inverters that drive a net, through the repair's buffers and inverters
proc net_source {net} {
  set parity 0
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port:[$net getName] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      set parity [expr {!$parity}]
      set net [pin_net $inst A]
    } else {
      return [list [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName] $parity]
    }
  }
  feco_error "net [$net getName] has over 16 buffers and inverters in front of it"
}

# The first cell in front of a net that is not a buffer
proc net_driver {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      feco_error "net [$net getName] has no driving cell"
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
  feco_error "net [$net getName] has over 16 buffers in front of it"
}

proc expect_source {net expected} {
  set source [net_source $net]
  if {$source ne $expected} {
    feco_error "net [$net getName] comes from $source, not $expected"
  }
}

# The patch's inputs, as the base's synthesis connects them
set or3 [find_inst $keep0_or3]
if {![regexp {^OR3x1_ASAP7_75t_(R|L|SL)$} [[$or3 getMaster] getName] -> or3_vt]} {
  feco_error "$keep0_or3 is a [[$or3 getMaster] getName], not an OR3x1"
}
expect_source [pin_net $or3 A] [list $tile_active_reg/QN 0]
expect_source [pin_net $or3 B] [list $read_slot_reg/QN 1]
expect_source [pin_net $or3 C] [list [lindex $slot_full_reg 0]/QN 0]

set ao32 [find_inst $keep1_ao32]
if {![regexp {^AO32x} [[$ao32 getMaster] getName]]} {
  feco_error "$keep1_ao32 is a [[$ao32 getMaster] getName], not an AO32"
}
expect_source [pin_net $ao32 B2] [list $tile_active_reg/QN 1]
set product [net_driver [pin_net $ao32 B1]]
if {![regexp {^AND2x} [[$product getMaster] getName]]} {
  feco_error "$keep1_ao32/B1 comes from a [[$product getMaster] getName], not an AND2"
}
set slot_read [net_driver [pin_net $product B]]
if {![regexp {^NOR2x} [[$slot_read getMaster] getName]]} {
  feco_error "[$product getName]/B comes from a [[$slot_read getMaster] getName], not a NOR2"
}
expect_source [pin_net $slot_read A] [list [lindex $slot_full_reg 1]/QN 0]
expect_source [pin_net $slot_read B] [list $read_slot_reg/QN 0]

set release [find_net $release_net]
set release_driver [net_driver $release]
if {![regexp {^NOR3x} [[$release_driver getMaster] getName]]} {
  feco_error "$release_net is driven by a [[$release_driver getMaster] getName], not a NOR3"
}
expect_source [pin_net $release_driver A] [list [lindex $pass_reg 1]/QN 0]
expect_source [pin_net $release_driver B] [list [lindex $pass_reg 0]/QN 0]

# Cells, places, net pins and wires before the patch
proc cell_place {inst} {
  set box [$inst getBBox]
  list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [wire_steps $wire]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [cell_place $inst]
}
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_data $net]
  }
}

# Clock: the selector's branch
# The layout base clocks the selector early against the cost stations that feed it: on release 1.1's layout (t37)
# flat timing's worst register pair, cost station 3 into the selector's input register, has 100.7 ps of setup skew,
# over the specification's 100 ps. clkbuf_trunk_south drives the selector's branch alone: its two delay buffers, then
# the selector's pin driver. As LVT in place of SLVT (the same footprint and pins, so no wire changes) it delays the
# selector's clock pin by 9.7 ps at SS and 3.0 ps at FF, and the slope at the pin stays as it is. On t42's netlist so
# changed, flat timing (probe f2) gave 92.4 ps for that pair in place of 101.1, a spread of 44.4 ps in place of
# 50.3, and the same worst slack in each of its four sessions but func:FF setup (227.7 in place of 229.3 ps).
set selector_root [find_inst clkbuf_trunk_south]
if {[[$selector_root getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
  feco_error "clkbuf_trunk_south is a [[$selector_root getMaster] getName], not a BUFx16f_ASAP7_75t_SL"
}
set net [pin_net $selector_root Y]
for {set hops 0} {1} {incr hops} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    feco_error "net [$net getName] of the selector's clock branch has [llength $loads] cell loads and\
      [llength [$net getBTerms]] ports"
  }
  set load [lindex $loads 0]
  if {[[$load getInst] getName] eq "u_selector" && [[$load getMTerm] getName] eq "core_clk"} break
  if {$hops == 3 || ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
    feco_error "clkbuf_trunk_south does not drive the selector's clock pin through three buffers alone"
  }
  set net [pin_net [$load getInst] Y]
}
# With the swap inside the incremental global route, the cell's two nets came out with no wires (t43's first try).
# The swap comes ahead of it, and the two nets' wires are drawn again from their steps, so that they stay as they
# were whatever swapMaster does to them.
set branch_nets [list [pin_net $selector_root A] [pin_net $selector_root Y]]
set branch_wires [lmap net $branch_nets { wire_steps [$net getWire] }]
$selector_root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach net $branch_nets steps $branch_wires {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  draw_wire_steps $net $steps
}

# The patch
global_route -start_incremental
set touched [list $release [pin_net $ao32 B2]]

# Slot 0: the OR3 becomes an OR4 in its place, with release_slot on D
set or4_master [[ord::get_db] findMaster OR4x1_ASAP7_75t_$or3_vt]
set or4 [odb::dbInst_create $block $or4_master feco_slot0_keep]
set origin [$or3 getOrigin]
$or4 setOrigin [lindex $origin 0] [lindex $origin 1]
$or4 setOrient [$or3 getOrient]
$or4 setPlacementStatus PLACED
foreach pin {A B C Y} {
  set net [pin_net $or3 $pin]
  lappend touched $net
  [$or3 findITerm $pin] disconnect
  [$or4 findITerm $pin] connect $net
}
[$or4 findITerm D] connect $release
odb::dbInst_destroy $or3

# Slot 1: B2 of the AO32 takes tile_active & !release_slot from a new NOR2 beside it
set nor2 [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R] feco_slot1_keep]
set origin [$ao32 getOrigin]
$nor2 setOrigin [lindex $origin 0] [lindex $origin 1]
$nor2 setOrient [$ao32 getOrient]
$nor2 setPlacementStatus PLACED
set keep1 [odb::dbNet_create $block feco_slot1_keep_net]
[$nor2 findITerm A] connect [pin_net $or4 A]
[$nor2 findITerm B] connect $release
[$ao32 findITerm B2] disconnect
[$ao32 findITerm B2] connect $keep1
[$nor2 findITerm Y] connect $keep1
lappend touched $keep1

# Legalise the patch's two cells only
set patch [list $or4 $nor2]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $patch} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route
# Only the touched nets are routed, in a session of their own with every other signal net held as special wiring
# (feco_route.tcl), because the router rips up and reroutes the wires that it keeps in its windows (t42: 744
# spacing violations left, then every wire destroyed). It does not hold its wires to corner spacing against special
# wiring (s70), so its checker then looks at them with every net a signal net (feco_check.tcl), and the nets that a
# violation names are routed in a new round.
set touched [lsort -unique $touched]
global_route -end_incremental -congestion_report_file [report_file feco.congestion.rpt]

set route_dir $build_dir/feco
file mkdir $route_dir
set ::env(FECO_DEF) $route_dir/patched.def
set ::env(FECO_NETS) $route_dir/route_nets.txt
set ::env(FECO_STEPS) $route_dir/route_wires.txt
set ::env(FECO_BOX) $route_dir/route_box.txt
set ::env(FECO_CHECK_DB) $route_dir/check.odb
set ::env(FECO_DRC) [report_file feco.drc.rpt]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# The signal nets that a violations report names
proc violation_nets {} {
  set names {}
  if {[file exists $::env(FECO_DRC)]} {
    set file [open $::env(FECO_DRC)]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names $name
      }
    }
    close $file
  }
  return [lsort -unique $names]
}

# The routed nets' wires, drawn again in this database and read back step by step
proc draw_routed_wires {route_names} {
  set routed [read_lines $::env(FECO_STEPS)]
  if {[llength $routed] != [llength $route_names]} {
    error "feco: [llength $routed] wires came back for [llength $route_names] nets"
  }
  foreach line $routed {
    lassign $line name steps
    set net [$::block findNet $name]
    if {$net eq "NULL" || $name ni $route_names} {
      error "feco: a wire came back for $name, which was not routed"
    }
    if {[wire_steps [draw_wire_steps $net $steps]] ne $steps} {
      error "feco: the wire of $name reads back differently from the router's"
    }
  }
}

# Rounds of route, drawing and check
check_no_masks [[ord::get_db] getTech]
set route_names [lsort -unique [lmap net $touched { $net getName }]]
set max_rounds 4
for {set round 1} {1} {incr round} {
  foreach name $route_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_def $::env(FECO_DEF)
  set file [open $::env(FECO_NETS) w]
  puts $file [join $route_names \n]
  close $file
  puts "feco: round $round, routing [llength $route_names] nets"
  exec $openroad -no_init -exit $flow_dir/dfd_top/feco_route.tcl >@ stdout 2>@ stderr
  set stage route
  if {![routing_violations $::env(FECO_DRC)]} {
    draw_routed_wires $route_names
    write_db $::env(FECO_CHECK_DB)
    exec $openroad -no_init -exit $flow_dir/dfd_top/feco_check.tcl >@ stdout 2>@ stderr
    set stage check
    if {![routing_violations $::env(FECO_DRC)]} break
  }
  set more {}
  foreach name [violation_nets] {
    if {$name ni $route_names} {
      lappend more $name
    }
  }
  if {$round == $max_rounds || ![llength $more]} break
  puts "feco: the $stage found [routing_violations $::env(FECO_DRC)] violations, which name [llength $more] more\
    nets: [join $more]"
  lappend route_names {*}$more
  set route_names [lsort $route_names]
}
file delete $::env(FECO_CHECK_DB)

save_checkpoint 6_feco.odb

# What the patch changed: cells, net pins and wires
set units [$block getDbUnitsPerMicron]
set file [open [report_file feco.changes.rpt] w]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [cell_place $inst]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
  lassign $place master x y orient
  if {![dict exists $places_before $name]} {
    set before new
  } elseif {[lrange [dict get $places_before $name] 1 end] eq [lrange $place 1 end]} {
    set before "in place, was [lindex [dict get $places_before $name] 0]"
  } else {
    incr moved
    set before "moved, was [dict get $places_before $name]"
  }
  puts $file [format "cell %s %s at (%.3f, %.3f) um %s, %s" $name $master [expr {double($x) / $units}] \
    [expr {double($y) / $units}] $orient $before]
}
foreach name [dict keys $places_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts $file "cell $name removed, was [dict get $places_before $name]"
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    puts $file "net $name new, [llength [$net getITerms]] pins"
    continue
  }
  if {[dict get $pins_before $name] ne [net_pins $net]} {
    puts $file "net $name [llength [dict get $pins_before $name]] pins, now [llength [$net getITerms]]"
  }
  if {[dict get $wires_before $name] ne [wire_data $net]} {
    lappend rerouted $name
  }
}
puts $file "nets whose wires changed: [llength $rerouted]"
set touched_names [lmap net $touched { $net getName }]
set held_changed 0
foreach name $rerouted {
  if {$name in $touched_names} {
    puts $file "  $name"
  } elseif {$name in $route_names} {
    puts $file "  $name (not touched by the patch, routed again for a violation that names it)"
  } else {
    puts $file "  $name (held, yet changed)"
    incr held_changed
  }
}
close $file
puts "feco: [llength $rerouted] nets rerouted, $moved cells of the base moved; see [report_file feco.changes.rpt]"

# Checks that stop the flow
set problems {}
if {$moved} {
  lappend problems "$moved cells of the base moved"
}
if {$held_changed} {
  lappend problems "$held_changed nets that were held have other wires"
}
set violations [routing_violations $::env(FECO_DRC)]
if {$violations} {
  lappend problems "$violations routing violations, see [report_file feco.drc.rpt]"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules && [check_antennas -report_file [report_file feco.antenna.rpt]]} {
  lappend problems "antenna violations, see [report_file feco.antenna.rpt]"
}
if {[llength $problems]} {
  error "functional ECO checks failed:\n[join $problems \n]"
}
