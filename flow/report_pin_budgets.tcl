# Partition pin timing in the flat design, against the port budgets of the partitions' constraints
# Run as: sta -no_init -exit flow/report_pin_budgets.tcl, with FLAT_NETLIST_<level> and FLAT_SPEF_<level> to pick
# other views than build/<level>/6_final.*

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir [expr {[info exists ::env(PIN_OUT)] ? $::env(PIN_OUT) : "$repo_dir/build/pin_budgets"}]
file mkdir $out_dir

proc view {level kind} {
  set name FLAT_[string toupper $kind]_$level
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $::repo_dir/build/$level/6_final.[expr {$kind eq "netlist" ? "v" : "spef"}]
}

# Flat design, as the flat timing check loads it
set ::env(LEVEL) dfd_top
set ::env(BUILD_DIR) $out_dir/kit
source $repo_dir/flow/common.tcl

# Set after common.tcl, whose level settings leave their own corner variable behind
set corner [expr {[info exists ::env(PIN_CORNER)] ? $::env(PIN_CORNER) : "SS"}]
suppress_msg 1212 1111 1010
define_corners [string tolower $corner]
foreach file [concat [cell_libs $corner $place_vts] [memory_libs]] {
  read_liberty $file
}
foreach level {dfd_top dfd_slice dfd_selector} {
  read_verilog [view $level netlist]
}
link_design dfd_top
set partitions {u_slice0 dfd_slice u_slice1 dfd_slice u_slice2 dfd_slice u_slice3 dfd_slice u_selector dfd_selector}
read_spef [view dfd_top spef]
foreach {instance module} $partitions {
  read_spef -path $instance [view $module spef]
}

# Functional constraints, with the partitions' memory derates
set clock_tree_built 1
read_sdc $repo_dir/constraints/dfd_top.func.sdc
foreach module {dfd_slice dfd_selector} {
  set file [open $repo_dir/constraints/$module.func.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
    }
  }
  close $file
}
set period [get_property [get_clocks core_clk] period]

# An output delay is the partition's required time less its own setup uncertainty, so that is taken back here
proc setup_uncertainty {module} {
  set file [open $::repo_dir/constraints/$module.func.sdc]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> value]} {
    error "$module.func.sdc sets no setup uncertainty"
  }
  return $value
}

# Each partition's registers' clock arrival, midway between early and late, as its constraints count port delays
proc mean_clock {instance} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string first $instance/ [get_full_name $pin]] != 0} continue
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The cells just inside a partition pin: its loads for an input and its driver for an output
proc inside_pins {instance port direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port] -filter "direction == $direction"] {
    if {[string first $instance/ [get_full_name $pin]] == 0 && ![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

proc port_name {instance pin} {
  string range [get_full_name $pin] [string length $instance/] end
}

proc worst {values side} {
  if {![llength $values]} {
    return "constant"
  }
  format %.1f [tcl::mathfunc::$side {*}$values]
}

# Latest and earliest input arrival, and the output delay that the top leaves, from the partition's mean clock
set groups {
  u_slice0 {col_data[*] core_rst_n slice_id[*]} {cost_valid cost_data[*]}
  u_slice1 {col_data[*] core_rst_n slice_id[*]} {cost_valid cost_data[*]}
  u_slice2 {col_data[*] core_rst_n slice_id[*]} {cost_valid cost_data[*]}
  u_slice3 {col_data[*] core_rst_n slice_id[*]} {cost_valid cost_data[*]}
  u_selector {cost0_* cost1_* cost2_* cost3_* core_rst_n cfg_weight[*] cfg_conf_threshold[*]}
    {{res_valid res_data[*] res_last} stat_tag_error}
}
set report [open $out_dir/pin_budgets_$corner.txt w]
proc emit {line} {
  puts $line
  puts $::report $line
}

emit "# func, $corner, ps from each partition's mean register clock arrival"
emit [format "%-11s %-22s %5s %8s %8s %9s" instance pins count latest earliest "out delay"]
foreach {instance inputs outputs} $groups {
  set reference [mean_clock $instance]
  set uncertainty [setup_uncertainty [dict get $partitions $instance]]
  foreach pattern $inputs {
    set ports [get_pins [lmap name $pattern { string cat $instance/ $name }]]
    set late {}
    set early {}
    foreach port $ports {
      foreach pin [inside_pins $instance [port_name $instance $port] input] {
        foreach edge {rise fall} {
          set time [get_property $pin arrival_max_$edge]
          if {[string is double -strict $time] && abs($time) < 1e12} {
            lappend late [expr {$time - $reference}]
          }
          set time [get_property $pin arrival_min_$edge]
          if {[string is double -strict $time] && abs($time) < 1e12} {
            lappend early [expr {$time - $reference}]
          }
        }
      }
    }
    emit [format "%-11s %-22s %5d %8s %8s %9s" $instance $pattern [llength $ports] [worst $late max] \
      [worst $early min] -]
  }
  foreach pattern $outputs {
    set ports [get_pins [lmap name $pattern { string cat $instance/ $name }]]
    set delays {}
    foreach port $ports {
      foreach pin [inside_pins $instance [port_name $instance $port] output] {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e12} {
            lappend delays [expr {$period + $reference - $uncertainty - ($arrival + $slack)}]
          }
        }
      }
    }
    emit [format "%-11s %-22s %5d %8s %8s %9s" $instance [join $pattern] [llength $ports] - - [worst $delays max]]
  }
  emit [format "%-11s mean register clock %.1f ps" $instance $reference]
}
close $report
