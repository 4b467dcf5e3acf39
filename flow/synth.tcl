# Synthesis: yosys -c flow/synth.tcl, with LEVEL and RTL_FILES from flow.mk

source [file join [file dirname [file normalize [info script]]] common.tcl]
yosys -import

set slow_libs [cell_libs SS $synth_vts]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# Kit cells and memories as black boxes
foreach file [concat $slow_libs [memory_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
set blackbox_args [concat {*}[lmap name [concat $memories $synth_blackboxes] { list --blackboxed-module $name }]]

# Read and elaborate
read_slang --top $level --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

if {[file exists $flow_dir/$level/synth.tcl]} {
  source $flow_dir/$level/synth.tcl
}

# Generic synthesis with parallel-prefix carries and no adder cells
synth -top $level -flatten -run :fine -extra-map +/choices/kogge-stone.v
synth -top $level -run fine:check -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Flops become DFFHQNx1 so that the floorplan can swap them for SDFHx1
dfflibmap -liberty [lindex [cell_libs SS R] end] {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay at the core clock period
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
abc -D $clock_period -constr $constraints {*}[concat {*}[lmap lib $slow_libs { list -liberty $lib }]] {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Reports and netlist
tee -o $reports_dir/synth_check.txt check -assert -mapped
tee -q -o $reports_dir/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $slow_libs [memory_libs]] { list -liberty $lib }]]
set cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:INV* t:TIE* t:HB*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set file [open $reports_dir/synth_cells.txt w]
puts $file "cells $cells"
puts $file "buffers, inverters and ties $buffers"
puts $file "logic cells without them [expr {$cells - $buffers}]"
puts $file "flops $flops"
close $file

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
