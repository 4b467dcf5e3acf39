# Cells by unit: yosys -c flow/unit_cells.tcl, with LEVEL and RTL_FILES as for flow/synth.tcl

source [file join [file dirname [file normalize [info script]]] common.tcl]
yosys -import

set slow_libs [cell_libs SS $synth_vts]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# Kit cells and memories as black boxes
foreach file [concat $slow_libs [memory_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
set blackbox_args [concat {*}[lmap name [concat $memories $synth_blackboxes] { list --blackboxed-module $name }]]

# Read and elaborate, keeping every RTL module as a module of its own
read_slang --top $level --keep-hierarchy --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

if {[file exists $flow_dir/$level/synth.tcl]} {
  source $flow_dir/$level/synth.tcl
}

proc lines {text} {
  lsearch -all -inline -not [lmap line [split $text "\n"] { string trim $line }] {}
}

# Building blocks are flattened into the module that uses them, as constants, unused bits and the inverters behind
# QN flop outputs cross them in the flat netlist. Kept apart, the slice's five column trees alone come to 15,190
# cells, nearly the whole flat slice, and a gated register keeps an inverter on every bit.
set blocks {dfd_clock_gate dfd_sync dfd_sram_256x64 dfd_sram_64x256 dfd_sram_128x64
  dfd_gated_register dfd_slice_csa_tree dfd_selector_order dfd_selector_pick}
set modules [lines [tee -q -s result.string select -list-mod *]]
foreach module $modules {
  if {[lindex [split $module {$}] 0] ni $blocks} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten

# The mapping of flow/synth.tcl
synth -top $level -run :fine -extra-map +/choices/kogge-stone.v
synth -top $level -run fine:check -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

dfflibmap -liberty [lindex [cell_libs SS R] end] {*}$dont_use_args
opt
setundef -zero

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

# Cells of each unit, without its subunits, and with them. Memories and black-boxed partitions count as one cell each,
# as in the flat count.
set modules [lines [tee -q -s result.string select -list-mod *]]

proc submodules {module} {
  set result {}
  foreach type [lines [tee -q -s result.string select -list-mod $module/c:* %M]] {
    if {$type in $::modules} {
      lappend result $type
    }
  }
  return $result
}

proc instances {module child} {
  lmap path [lines [tee -q -s result.string select -list $module/t:$child]] { lindex [split $path /] end }
}

proc count {args} {
  lindex [tee -q -s result.string select -count {*}$args] 0
}

# Returns the totals (cells, and cells without buffers, inverters and ties) and the report rows below PATH
proc walk {path module depth} {
  set own [count $module/c:*]
  set own_logic [expr {$own - [count $module/t:BUF* $module/t:INV* $module/t:TIE* $module/t:HB*]}]
  set children {}
  foreach child [submodules $module] {
    foreach instance [instances $module $child] {
      lappend children [list $instance $child]
    }
  }

  set own [expr {$own - [llength $children]}]
  set own_logic [expr {$own_logic - [llength $children]}]
  set total $own
  set logic $own_logic
  set rows {}
  foreach pair [lsort -dictionary -index 0 $children] {
    lassign $pair instance child
    lassign [walk $instance $child [expr {$depth + 1}]] child_total child_logic child_rows
    incr total $child_total
    incr logic $child_logic
    lappend rows {*}$child_rows
  }

  set name [lindex [split $module {$}] 0]
  set row [format "%-50s %-24s %8d %8d %8d" "[string repeat {  } $depth]$path" $name $own $total $logic]
  list $total $logic [linsert $rows 0 $row]
}

lassign [walk $level $level 0] total logic rows
set file [open $reports_dir/unit_cells.txt w]
foreach channel [list stdout $file] {
  puts $channel [format "%-50s %-24s %8s %8s %8s" instance module own total logic]
  puts $channel [join $rows "\n"]
}
close $file
tee -q -o $reports_dir/unit_stat.txt stat -top $level
