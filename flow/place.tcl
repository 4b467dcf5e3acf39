# Placement: timing-driven global placement, scan stitching, repair and legalisation

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/scan.tcl
set_thread_count $threads

open_checkpoint 3_pdn.odb {SS FF} func

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location
foreach line [stitch_scan_chains $scan_chains] {
  puts "scan: $line"
}

# A buffer at every port, the scan outputs included, so that no port meets logic directly. Clock ports are left
# to the tree.
buffer_ports -inputs -outputs

if {[file exists $flow_dir/$level/place.tcl]} {
  source $flow_dir/$level/place.tcl
}

# Electrical and timing repair
estimate_parasitics -placement
# A level's configuration may add margins to electrical repair (repair_design_args)
repair_design {*}[expr {[info exists repair_design_args] ? $repair_design_args : {}}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

# Checks that stop the flow
check_constraints place
check_placement -verbose
set problems [concat [check_macros] [check_supplies]]
if {[slvt_share] > 32.0} {
  lappend problems [format "SLVT share %.1f%% is over 32%%" [slvt_share]]
}
if {[llength $problems]} {
  error "placement checks failed:\n[join $problems \n]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
report_stage place
report_checks -path_delay min -scenes ff -group_path_count 5 > [report_file place.hold_ff.rpt]

# Static drop with the timer's default activity, fed from the top straps as the parent level will
set_pdnsim_net_voltage -net VDD -voltage 0.63
utl::teeStringBegin
analyze_power_grid -net VDD -corner ss -source_type STRAPS -voltage_file [report_file place.ir_vdd.csv]
set drop [utl::teeStringEnd]
set file [open [report_file place.ir.rpt] w]
puts $file [string trim $drop]
close $file
report_power -corner ss > [report_file place.power.rpt]

save_checkpoint 4_place.odb

# Layout picture
write_def [report_file place.def]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/draw_layout.py [report_file place.def] [report_file place.png] \
  $tech_lef {*}[cell_lefs $place_vts] {*}[memory_lefs] {*}$extra_lefs 2>@1
