# Power grid: M1/M2 rails, straps up to the level's top layer, memories joined from M5

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

read_views SS
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} [concat {*}$pdn_straps] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach strap $pdn_straps {
  set upper [lindex $strap 0]
  # Vias between M6 and M7 straps are spread to 78 nm, because pdngen's default array breaks the V6 spacing rule
  if {$lower eq "M6" && $upper eq "M7"} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch 0.078
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
  set lower $upper
}

# Memories: their M4 supply bars meet the M5 straps
set present {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $memories && $master ni $present} {
    lappend present $master
  }
}
if {[llength $present]} {
  define_pdn_grid -name memories -macro -cells $present -halo [lrepeat 4 $macro_halo] -grid_over_boundary
  add_pdn_connect -grid memories -layers {M4 M5}
}

if {[file exists $flow_dir/$level/pdn.tcl]} {
  source $flow_dir/$level/pdn.tcl
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn.odb
