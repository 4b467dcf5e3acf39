# Clock tree: tree build, memories on the register tree, port budgets from the tree, setup and hold repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

open_checkpoint 4_place.odb {SS FF} func
estimate_parasitics -placement

# Memory clock pins off the net
# The tree builder gives memories a macro tree of their own, clocked well ahead of the registers, so their clock
# pins leave the net for the build and join the register tree afterwards.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend memory_clocks $pin
  $pin disconnect
}

if {[file exists $flow_dir/$level/cts.tcl]} {
  source $flow_dir/$level/cts.tcl
}

# Tree
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Memories on the leaf net of the nearest register that no clock gate feeds
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    lappend ranked [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $clock]
  }
  set leaf ""
  foreach item [lsort -integer -index 0 $ranked] {
    set net [[lindex $item 1] getNet]
    if {[ungated $net]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "no ungated register leaf for [[$pin getInst] getName]"
  }
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName]/clk on [$leaf getName]"
}

# Port budgets from the mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Timing repair at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect

# Checks that stop the flow
estimate_parasitics -placement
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
if {[llength $problems]} {
  error "clock tree checks failed:\n[join $problems \n]"
}

# Reports
report_stage cts
report_checks -path_delay min -scenes ff -group_path_count 5 > [report_file cts.hold_ff.rpt]
report_clock_skew -setup >> [report_file cts.clock.rpt]
report_clock_skew -hold >> [report_file cts.clock.rpt]

save_checkpoint 5_cts.odb
