# Finish: fill, final checks, database, DEF, netlist, extracted timing, GDS and picture

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

# A level with a functional ECO hook finishes from that ECO's database, one with an ECO hook from the ECO's
set ::clock_tree_built 1
if {[file exists $flow_dir/$level/feco.tcl]} {
  set routed 6_feco.odb
} elseif {[file exists $flow_dir/$level/eco.tcl]} {
  set routed 6_eco.odb
} else {
  set routed 6_route.odb
}
open_checkpoint $routed {SS FF} func

# The final reports read the constraints as sign-off does, with scan_en held at 0 again
set_case_analysis 0 [get_ports scan_en]

if {[file exists $flow_dir/$level/finish.tcl]} {
  source $flow_dir/$level/finish.tcl
}

# Fill
# Fillers only, in every Vt that placement uses: decap cells placed after routing can break spacing to the wires
set fill_cells [concat {*}[lmap vt $place_vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fill_cells
global_connect

# Checks that stop the flow
check_placement -verbose
set problems [concat [check_macros] [check_supplies]]
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
if {[llength $problems]} {
  error "final checks failed:\n[join $problems \n]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlist, before extraction drops the router's patches
save_checkpoint 6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

# Reports
report_stage final
report_checks -path_delay min -scenes ff -group_path_count 5 > [report_file final.hold_ff.rpt]
report_clock_arrivals final core_clk
report_clock_skew -setup >> [report_file final.clock.rpt]
report_power -corner ss > [report_file final.power.rpt]

# GDS: the DEF merged with the kit's cell layouts
# The kit has no layout for the memories, so they stay empty cells and the GDS keeps them as black boxes
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [concat $tech_lef [cell_lefs $place_vts] [memory_lefs] $extra_lefs]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $build_dir 2>@1
set gds_files [lmap vt $place_vts { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
# A level's hook names the layouts of its hardened blocks (block_gds)
if {[info exists block_gds]} {
  lappend gds_files {*}$block_gds
}
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=$level -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@stdout 2>@1

# Layout picture
exec $python $flow_dir/draw_layout.py $build_dir/6_final.def [report_file route.png] {*}$lefs 2>@1
