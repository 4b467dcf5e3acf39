# Functional ECO: detailed route of the listed nets, with every other signal wire held as special wiring

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/dfd_top/feco_procs.tcl
set_thread_count $threads

# From the DEF: with the nets made special in a session read from the .odb, the router crashed at its end in
# dbITerm::setAccessPoint (t43's first try)
read_lefs
read_def $::env(FECO_DEF)
set block [ord::get_db_block]
check_no_masks [[ord::get_db] getTech]

# Nets to route
set route_nets {}
foreach name [read_lines $::env(FECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "feco route: $name is not a signal net of the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "feco route: $name still has a wire in the DEF"
  }
  lappend route_nets $net
}

# Other signal nets held as special wiring
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $route_nets || [$net getWire] eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  incr held
}
puts "feco route: [llength $route_nets] nets to route, $held held as special wiring"

# Global and detailed route, as in the route stage
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file [file rootname $::env(FECO_DRC)].congestion.rpt -verbose

file delete $::env(FECO_DRC)
detailed_route -output_drc $::env(FECO_DRC) -drc_report_iter_step 5 -verbose 1
for {set pass 1} {$pass <= 2 && [routing_violations $::env(FECO_DRC)]} {incr pass} {
  puts "feco route: [routing_violations $::env(FECO_DRC)] violations left, detailed route again"
  detailed_route -output_drc $::env(FECO_DRC) -drc_report_iter_step 5 -verbose 1
}

# Routed wires as steps
set file [open $::env(FECO_STEPS) w]
set box {}
foreach net $route_nets {
  if {[$net getWire] eq "NULL"} {
    error "feco route: [$net getName] was not routed"
  }
  set steps [wire_steps [$net getWire]]
  puts $file [list [$net getName] $steps]
  foreach step $steps {
    if {[lindex $step 0] in {point point_ext}} {
      lassign $step - x y
      set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
        [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
  }
}
close $file
puts "feco route: [routing_violations $::env(FECO_DRC)] violations, wires of [llength $route_nets] nets in\
  $::env(FECO_STEPS)"

# Box of the routed wires' points
set file [open $::env(FECO_BOX) w]
puts $file $box
close $file
