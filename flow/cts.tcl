# Clock tree: tree build, memories on the register tree, port budgets from the tree, setup and hold repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

open_checkpoint 4_place.odb {SS FF} func
estimate_parasitics -placement

# The clock port that a net reaches through buffers alone, or nothing behind a clock gate
proc clock_port {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Memory clock pins off the net
# The tree builder gives memories a macro tree of their own, clocked well ahead of the registers, so their clock
# pins leave the net for the build and join the register tree afterwards.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set memory_port($pin) [clock_port [$pin getNet]]
  if {$memory_port($pin) eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lappend memory_clocks $pin
  $pin disconnect
}

if {[file exists $flow_dir/$level/cts.tcl]} {
  source $flow_dir/$level/cts.tcl
}

# Tree
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# A level's hook may build its own trunk and name the nets below it (clock_tree_nets), which alone get a tree.
# The wire from the port to the trees is then the trunk itself, which is not repaired, because repair would
# buffer its long nets on the straight line over the partitions.
set tree_nets -repair_clock_nets
if {[info exists clock_tree_nets]} {
  # The tree builder splits the names at spaces, so they go as one plain string, without list quoting
  set tree_nets [list -clk_nets [join $clock_tree_nets " "]]
}
# A level's hook may add options of the tree builder (clock_tree_options)
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_nets \
  {*}$clock_tree_options

# Memories on the leaf net of the nearest register of their own clock that no clock gate feeds
set units [$block getDbUnitsPerMicron]
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # A clock gate's input net is upstream of its registers: three of the top's banks hung there came up to
    # 125 ps before the earliest register (run t13)
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    lappend ranked [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $clock]
  }
  set leaf ""
  foreach item [lsort -integer -index 0 $ranked] {
    set net [[lindex $item 1] getNet]
    if {[clock_port $net] eq $memory_port($pin)} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "no ungated register leaf of $memory_port($pin) for [[$pin getInst] getName]"
  }

  # A buffer of its own beside the leaf's buffer, because the memory's pin and wire on the leaf itself made
  # every register of that leaf 20 ps late
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set name [string map {. _ \\ "" [ _ ] _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], $x - 2 * $units)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk beside [$leaf getName]"
}

# Port budgets from the mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# A level's hook may delay the branches of its own trunk to meet its blocks (balance_clock_tree)
if {[llength [info procs balance_clock_tree]]} {
  balance_clock_tree
  estimate_parasitics -placement
}

# Early leaves
# The tree builder leaves a few small branches (a register or two on an upper level, small gated nets) 20 to 40 ps
# ahead of the rest. Each leaf net that is more than a third of the skew budget ahead of the median register gets a
# clock buffer in front of its registers, up to three rounds.
proc leaf_arrivals {} {
  set arrivals {}
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] [list [sta::time_sta_ui [dict get $corners ss]] $pin]
  }
  return $arrivals
}

for {set round 1} {$round <= 3} {incr round} {
  set arrivals [leaf_arrivals]
  set all [lsort -real [lmap item [concat {*}[dict values $arrivals]] { lindex $item 0 }]]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set raised 0
  dict for {net items} $arrivals {
    set times [lmap item $items { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean > $median - $clock_skew_budget / 3.0} continue
    set loads [lmap item $items { lindex $item 1 }]
    set name [string map {. _ \\ "" [ _ ] _} $net]
    set x 0
    set y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / double($units) / [llength $loads]}]
      set y [expr {$y + $load_y / double($units) / [llength $loads]}]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_early_${round}_$name -net_name clknet_early_${round}_$name
    puts [format "cts: %s at %.1f ps, median %.1f ps, one buffer added" $net $mean $median]
    incr raised
  }
  if {!$raised} break
  estimate_parasitics -placement
}

# Timing repair at both corners
repair_timing -setup -repair_tns 100
# A level may let hold buffers take more than the tool's own share of its instances (hold_buffer_percent)
if {[info exists hold_buffer_percent]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
global_connect

# The database is saved ahead of the checks, so that a failed tree can be read; make reruns the stage until
# the checks pass
estimate_parasitics -placement
save_checkpoint 5_cts.odb

# Reports
report_stage cts
report_checks -path_delay min -scenes ff -group_path_count 5 > [report_file cts.hold_ff.rpt]

# Checks that stop the flow
check_constraints cts
check_placement -verbose
set problems [check_supplies]
# Skew here is the spread of the registers' arrivals. OpenSTA's own skew also counts the clock gates' enable
# checks, whose gates sit near the root by design.
lassign [report_clock_arrivals cts core_clk] insertion skew
if {$insertion > $clock_insertion_budget} {
  lappend problems [format "clock insertion %.1f ps is over the budget of %s ps" $insertion $clock_insertion_budget]
}
if {$skew > $clock_skew_budget} {
  lappend problems [format "clock skew %.1f ps is over the budget of %s ps" $skew $clock_skew_budget]
}
report_clock_skew -setup >> [report_file cts.clock.rpt]
report_clock_skew -hold >> [report_file cts.clock.rpt]
# A level may route on past its clock budgets (clock_budgets_stop 0), so that the misses are measured after
# extraction; its supply and constraint checks still stop the flow
if {[info exists clock_budgets_stop] && !$clock_budgets_stop} {
  foreach problem [lsearch -all -inline -glob $problems "clock *"] {
    puts "cts: not stopping: $problem"
  }
  set problems [lsearch -all -inline -not -glob $problems "clock *"]
}
if {[llength $problems]} {
  error "clock tree checks failed:\n[join $problems \n]"
}


