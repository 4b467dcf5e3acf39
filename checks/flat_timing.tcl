# Flat timing and clock arrivals of dfd_top with its partitions' netlists and parasitics
# Run as: sta -no_init -exit checks/flat_timing.tcl

set script_path [file normalize [info script]]
set repo_dir [file dirname [file dirname $script_path]]
set start_time [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_root [setting FLAT_BUILD $repo_dir/build]
set out_dir [file normalize [setting FLAT_OUT $build_root/flat_checks]]
set sessions [setting FLAT_SESSIONS {func:SS func:FF shift:SS shift:FF}]
set estimate [setting FLAT_ESTIMATE 0]
set sta_binary [setting FLAT_STA sta]
set session_minutes [setting FLAT_MINUTES 40]

set levels {dfd_top dfd_slice dfd_selector}
set partitions {u_slice0 dfd_slice u_slice1 dfd_slice u_slice2 dfd_slice u_slice3 dfd_slice u_selector dfd_selector}

# Limits across the hierarchy, in ps
set insertion_limit 595.0
set skew_limit 100.0
# Each level's registers against its clock pin plus its timing view's mean latency
set view_latency_limit 2.0

# Bus hops: name, start registers, pins passed, end registers. Registers are named by the prefix of
# their top-level instance names; an empty field leaves that end open.
set hops {
  {"broadcast: launch to west station" {u_column_source.launch_} {} {u_broadcast_station_west.}}
  {"broadcast: launch to east station" {u_column_source.launch_} {} {u_broadcast_station_east.}}
  {"broadcast: west station to slice 0" {u_broadcast_station_west.} {u_slice0/col_data[*]} {}}
  {"broadcast: west station to slice 1" {u_broadcast_station_west.} {u_slice1/col_data[*]} {}}
  {"broadcast: east station to slice 2" {u_broadcast_station_east.} {u_slice2/col_data[*]} {}}
  {"broadcast: east station to slice 3" {u_broadcast_station_east.} {u_slice3/col_data[*]} {}}
  {"cost 0: slice to station" {} {u_slice0/cost_*} {g_cost[0].u_cost_station.}}
  {"cost 1: slice to station" {} {u_slice1/cost_*} {g_cost[1].u_cost_station.}}
  {"cost 2: slice to station" {} {u_slice2/cost_*} {g_cost[2].u_cost_station.}}
  {"cost 3: slice to station" {} {u_slice3/cost_*} {g_cost[3].u_cost_station.}}
  {"cost 0: station to selector" {g_cost[0].u_cost_station.} {u_selector/cost0_*} {}}
  {"cost 1: station to selector" {g_cost[1].u_cost_station.} {u_selector/cost1_*} {}}
  {"cost 2: station to selector" {g_cost[2].u_cost_station.} {u_selector/cost2_*} {}}
  {"cost 3: station to selector" {g_cost[3].u_cost_station.} {u_selector/cost3_*} {}}
  {"result: selector to station 0" {} {u_selector/res_*} {u_result_station0.}}
  {"result: station 0 to station 1" {u_result_station0.} {} {u_result_station1.}}
  {"result: station 1 to depth output" {u_result_station1.} {} {u_depth_output.}}
  {"reset: launch to stations" {u_reset_launch.} {} {u_reset_station_}}
  {"reset: west station to slice 0" {u_reset_station_west.} {u_slice0/core_rst_n} {}}
  {"reset: west station to slice 1" {u_reset_station_west.} {u_slice1/core_rst_n} {}}
  {"reset: east station to slice 2" {u_reset_station_east.} {u_slice2/core_rst_n} {}}
  {"reset: east station to slice 3" {u_reset_station_east.} {u_slice3/core_rst_n} {}}
  {"reset: selector station to selector" {u_reset_station_selector.} {u_selector/core_rst_n} {}}
}

proc peak_memory_mb {} {
  if {[catch {open /proc/self/status} file]} {
    return 0
  }
  set text [read $file]
  close $file
  if {[regexp {VmHWM:\s+(\d+)\s+kB} $text -> kb]} {
    return [expr {$kb / 1024}]
  }
  return 0
}

proc elapsed_s {} {
  expr {([clock milliseconds] - $::start_time) / 1000.0}
}

proc format_slack {value} {
  if {$value eq ""} {
    return "missing"
  }
  format %.1f $value
}

# Netlists and parasitics

# OpenROAD writes an estimate with a placeholder date, so an estimate is known by its header
proc is_estimate {spef} {
  set file [open $spef]
  set head [read $file 2000]
  close $file
  regexp {\*DATE "11:11:11 Fri 11 11, 1111"} $head
}

proc newest_database {level} {
  foreach name {6_final.odb 6_route.odb 5_cts.odb 4_place.odb} {
    set path $::build_root/$level/$name
    if {[file exists $path]} {
      return $path
    }
  }
  error "$level has no placed database in $::build_root/$level"
}

# Netlist and placement parasitics written from a level's database, for development before extraction
proc write_estimate {level} {
  set database [setting FLAT_DB_$level [newest_database $level]]
  set folder $::out_dir/estimates/$level
  file mkdir $folder
  set script $folder/write.tcl
  set file [open $script w]
  puts $file "source $::repo_dir/flow/common.tcl"
  puts $file "read_views SS"
  puts $file "read_db $database"
  puts $file "set_layers"
  puts $file "estimate_parasitics -placement -spef_file $folder/$level.spef"
  puts $file "write_verilog -remove_cells {FILLER* TAPCELL*} $folder/$level.v"
  close $file
  file delete -force $folder/$level.spef $folder/$level.v
  set openroad [setting FLAT_OPENROAD openroad]
  if {[catch {exec env LEVEL=$level BUILD_DIR=$folder THREADS=1 $openroad -no_init -exit $script > $folder/write.log 2>@1} message]} {
    error "$level: writing estimates from $database failed, see $folder/write.log"
  }
  foreach path [list $folder/$level.spef $folder/$level.v] {
    if {![file exists $path]} {
      error "$level: $path was not written, see $folder/write.log"
    }
  }
  return [list $folder/$level.v $folder/$level.spef $database]
}

proc level_views {level} {
  set netlist [setting FLAT_NETLIST_$level $::build_root/$level/6_final.v]
  set spef [setting FLAT_SPEF_$level $::build_root/$level/6_final.spef]
  if {![file exists $netlist]} {
    set missing "no netlist $netlist"
  } elseif {![file exists $spef]} {
    set missing "no extracted parasitics $spef"
  } elseif {![is_estimate $spef]} {
    return [dict create netlist [file normalize $netlist] spef [file normalize $spef] source extracted]
  } elseif {$::estimate} {
    return [dict create netlist [file normalize $netlist] spef [file normalize $spef] source "estimated, as given"]
  } else {
    set missing "$spef holds placement estimates, not extracted parasitics"
  }
  if {!$::estimate} {
    error "$level: $missing. FLAT_ESTIMATE=1 times it with placement estimates instead, for development only"
  }
  puts "$level: $missing, so placement estimates are written from its database"
  lassign [write_estimate $level] netlist spef database
  return [dict create netlist $netlist spef $spef source "estimated from [file tail $database]"]
}

# One session: one mode at one corner

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message\n$output"
  }
  return $output
}

proc load_design {views corner} {
  set ::env(LEVEL) dfd_top
  set ::env(BUILD_DIR) $::out_dir/kit
  uplevel #0 [list source $::repo_dir/flow/common.tcl]
  # The kit's Liberty puts timing groups on some output pins, and its fast corner has extra arcs.
  # The two clocks are asynchronous and their crossings are bounded by max_delay, so no common period is expected.
  suppress_msg 1212 1111 1010
  define_corners [string tolower $corner]
  foreach file [concat [cell_libs $corner $::place_vts] [memory_libs]] {
    read_liberty $file
  }

  foreach level $::levels {
    read_verilog [dict get $views $level netlist]
  }
  set output [capture {link_design dfd_top}]
  if {[regexp -line {^.*(not found|black box).*$} $output line]} {
    error "linking dfd_top: $line"
  }
  foreach {instance module} $::partitions {
    set cell [get_cells $instance]
    if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
      error "$instance is not linked to the netlist of $module"
    }
  }

  set output [capture {read_spef [dict get $views dfd_top spef]}]
  foreach {instance module} $::partitions {
    append output [capture {read_spef -path $instance [dict get $views $module spef]}]
  }
  set warnings [regexp -all -line {^Warning} $output]
  if {$warnings} {
    puts $output
    error "reading the parasitics gave $warnings warnings"
  }
}

proc apply_constraints {mode} {
  set ::clock_tree_built 1
  set sdc $::repo_dir/constraints/dfd_top.$mode.sdc
  set output [capture {read_sdc $sdc}]
  if {[regexp -line {^Warning.*not found.*$} $output line]} {
    error "$sdc: $line"
  }

  # The partitions' memories carry the derate of their own constraints
  foreach partition {dfd_slice dfd_selector} {
    set sdc $::repo_dir/constraints/$partition.$mode.sdc
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set found 0
    foreach line $lines {
      if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
        incr found
      }
    }
    if {$found < 2} {
      error "$sdc has no early and late derate for its memories"
    }
  }
}

proc register_names {} {
  set names {}
  foreach cell [all_registers -cells] {
    dict set names [get_full_name $cell] $cell
  }
  return $names
}

proc registers_named {prefixes} {
  set found {}
  foreach prefix $prefixes {
    dict for {name cell} $::registers {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc worst_path {side from through to} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach {flag field} [list -from $from -to $to] {
    if {[llength $field]} {
      set cells [registers_named $field]
      if {![llength $cells]} {
        return ""
      }
      lappend options $flag $cells
    }
  }
  if {[llength $through]} {
    set pins [get_pins -quiet $through]
    if {![llength $pins]} {
      return ""
    }
    lappend options -through $pins
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Worst slack at the registers and memories of each level, to compare with each level's own timing
proc level_slacks {} {
  set rows {}
  set top_cells {}
  dict for {name cell} $::registers {
    if {[string first / $name] < 0} {
      lappend top_cells $cell
    }
  }
  set levels [list top $top_cells]
  foreach {instance module} $::partitions {
    lappend levels $instance [registers_named $instance/]
  }
  foreach {level cells} $levels {
    set slacks {}
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths -to $cells -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < $worst} {
          set worst [$path_end slack]
        }
      }
      lappend slacks [expr {$worst eq "" ? "" : [sta::time_sta_ui $worst]}]
    }
    lappend rows [list "endpoints in $level" {*}$slacks]
  }
  return $rows
}

proc bus_slacks {report} {
  set rows {}
  foreach hop $::hops {
    lassign $hop name from through to
    set slacks {}
    foreach side {max min} {
      set worst [worst_path $side $from $through $to]
      if {$worst eq ""} {
        lappend slacks ""
        continue
      }
      lappend slacks [sta::time_sta_ui [$worst slack]]
      puts $report "\n$name, [expr {$side eq "max" ? "setup" : "hold"}]"
      puts $report [capture {sta::report_path_end $worst}]
    }
    lappend rows [list $name {*}$slacks]
  }
  return $rows
}

proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set memory [string match fakeram* [get_property [$pin instance] ref_name]]
    lappend arrivals [list [get_full_name $pin] $memory $early $late]
  }
  if {![llength $arrivals]} {
    error "core_clk reaches no register"
  }
  return $arrivals
}

proc clock_group {name memory} {
  if {[regexp {^(u_slice\d|u_selector)/} $name -> instance]} {
    set level $instance
  } else {
    set level top
  }
  return "$level [expr {$memory ? "memories" : "registers"}]"
}

# Clock latency against the views

# Elmore delay (ps) from a partition's port to each load of the net behind it, from the partition's own SPEF and
# the loads' pin capacitance, as OpenSTA reduces the net
proc port_elmore {spef instance net scene} {
  set file [open $spef]
  set text [read $file]
  close $file
  set units {OHM 1 KOHM 1e3 MOHM 1e6 F 1 PF 1e-12 FF 1e-15}
  if {![regexp {\*R_UNIT\s+(\S+)\s+(\w+)} $text -> r_scale r_unit] || ![regexp {\*C_UNIT\s+(\S+)\s+(\w+)} $text -> c_scale c_unit]
      || ![dict exists $units [string toupper $r_unit]] || ![dict exists $units [string toupper $c_unit]]} {
    error "$spef has no resistance or capacitance unit"
  }
  set ohms [expr {$r_scale * [dict get $units [string toupper $r_unit]]}]
  set farads [expr {$c_scale * [dict get $units [string toupper $c_unit]]}]

  set names {}
  set start [string first *NAME_MAP $text]
  if {$start >= 0} {
    set map [string range $text $start [string first *PORTS $text $start]]
    foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)\s*$} $map] {
      dict set names $index [string map {\\ {}} $name]
    }
  }
  set key $net
  dict for {index name} $names {
    if {$name eq $net} {
      set key $index
    }
  }
  set start [string first "*D_NET $key " $text]
  if {$start < 0} {
    error "$spef has no net $net"
  }

  set section ""
  set port ""
  set loads {}
  set caps {}
  set resistors {}
  foreach line [split [string range $text $start [string first *END $text $start]] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] in {*CONN *CAP *RES *END}} {
      set section [lindex $fields 0]
      continue
    }
    if {$section eq "*CONN" && [lindex $fields 0] eq "*P"} {
      set port [lindex $fields 1]
    } elseif {$section eq "*CONN" && [lindex $fields 0] eq "*I" && [lindex $fields 2] eq "I"} {
      set node [lindex $fields 1]
      set colon [string last : $node]
      set cell [string range $node 0 [expr {$colon - 1}]]
      if {[dict exists $names $cell]} {
        set cell [dict get $names $cell]
      }
      dict set loads $node $instance/[string map {\\ {}} $cell]/[string range $node [expr {$colon + 1}] end]
    } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
      # A coupling capacitance counts as grounded, as OpenSTA takes it by default
      set node [lindex $fields 1]
      if {[llength $fields] == 4 && ![own_node $node $key $port $loads]} {
        set node [lindex $fields 2]
      }
      dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [lindex $fields end] * $farads}]
    } elseif {$section eq "*RES" && [llength $fields] == 4 && [lindex $fields 1] ne [lindex $fields 2]} {
      lassign $fields id from to value
      dict lappend resistors $from [list $to [expr {$value * $ohms}]]
      dict lappend resistors $to [list $from [expr {$value * $ohms}]]
    }
  }
  if {$port eq "" || ![dict size $loads]} {
    error "$spef: $net has no port or no loads"
  }
  dict for {node name} $loads {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [$pin liberty_port] eq "NULL"} {
      error "$spef: load $name of $net is not a cell pin in the linked design"
    }
    dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [[$pin liberty_port] capacitance $scene max]}]
  }

  # Tree from the port; a resistor that closes a loop is left out
  set order [list $port]
  set parent [dict create $port ""]
  set resistance [dict create $port 0.0]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![dict exists $resistors $node]} continue
    foreach resistor [dict get $resistors $node] {
      lassign $resistor next value
      if {![dict exists $parent $next]} {
        dict set parent $next $node
        dict set resistance $next $value
        lappend order $next
      }
    }
  }
  set below {}
  foreach node [lreverse $order] {
    set cap [expr {([dict exists $below $node] ? [dict get $below $node] : 0.0) + ([dict exists $caps $node] ? [dict get $caps $node] : 0.0)}]
    dict set below $node $cap
    set up [dict get $parent $node]
    if {$up ne ""} {
      dict set below $up [expr {([dict exists $below $up] ? [dict get $below $up] : 0.0) + $cap}]
    }
  }
  set delay [dict create $port 0.0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr {[dict get $delay [dict get $parent $node]] + [dict get $resistance $node] * [dict get $below $node]}]
  }
  set found {}
  dict for {node name} $loads {
    if {![dict exists $delay $node]} {
      error "$spef: $net does not reach $name from its port"
    }
    dict set found $name [expr {[dict get $delay $node] * 1e12}]
  }
  return $found
}

proc own_node {node key port loads} {
  expr {[string equal -length [string length $key:] $key: $node] || $node eq $port || [dict exists $loads $node]}
}

proc midway {pin} {
  expr {([arrival $pin max] + [arrival $pin min]) / 2.0}
}

proc late_slew {pin} {
  set value [get_property $pin slew_max_rise]
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] has no slew"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# OpenSTA times no hierarchical pin, so a partition's clock pin is timed from the first loads behind it. The wire
# from the top's driver to each first load is split at the pin by the Elmore delay on either side, and its slope
# is interpolated on the squares, as OpenSTA's slew grows along a wire. Each first load gives its own figure,
# weighted by the registers behind it.
proc partition_pin {instance spef scene registers} {
  set first_loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"] {
    if {[string first $instance/ [get_full_name $pin]] == 0 && [$pin liberty_port] ne "NULL"} {
      lappend first_loads $pin
    }
  }
  if {![llength $first_loads]} {
    error "no cell behind $instance/core_clk"
  }
  set driver ""
  foreach load $first_loads {
    set edges [[lindex [$load vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set from [[$edges next] from_pin]
      if {$driver ne "" && $from ne $driver} {
        error "$instance/core_clk has two drivers, [get_full_name $driver] and [get_full_name $from]"
      }
      set driver $from
    }
    $edges finish
  }
  if {$driver eq "" || [string first $instance/ [get_full_name $driver]] == 0} {
    error "$instance/core_clk is not driven from the top"
  }

  set elmore [port_elmore $spef $instance core_clk $scene]
  set counts {}
  set sums {}
  foreach {pin time} $registers {
    foreach source [clock_sources $pin] {
      if {$source in $first_loads} {
        dict incr counts $source
        dict set sums $source [expr {([dict exists $sums $source] ? [dict get $sums $source] : 0.0) + $time}]
        break
      }
    }
  }

  set driver_time [midway $driver]
  set driver_slew [late_slew $driver]
  set loads {}
  set top_shares {}
  foreach load $first_loads {
    set name [get_full_name $load]
    if {![dict exists $elmore $name]} {
      error "[get_full_name $load] is on $instance/core_clk but not on core_clk in $spef"
    }
    set inside [dict get $elmore $name]
    set whole [expr {[sta::find_elmore $driver $load rise max] * 1e12}]
    lappend top_shares [expr {$whole - $inside}]
    set share [expr {$whole > 0 ? ($whole - $inside) / $whole : 1.0}]
    set time [midway $load]
    set slew [late_slew $load]
    set pin_time [expr {$driver_time + ($time - $driver_time) * $share}]
    set pin_slew [expr {sqrt($driver_slew ** 2 + max(0.0, $slew ** 2 - $driver_slew ** 2) * $share ** 2)}]
    set count [expr {[dict exists $counts $load] ? [dict get $counts $load] : 0}]
    set flat [expr {$count ? [dict get $sums $load] / $count : ""}]
    lappend loads [list [string range $name [string length $instance/] end] $count $time $slew $pin_time $pin_slew $flat]
  }
  # The top's share of the wire is the same seen from every first load, unless the parasitics did not join at the pin
  set spread [expr {[tcl::mathfunc::max {*}$top_shares] - [tcl::mathfunc::min {*}$top_shares]}]
  if {$spread > 0.05 || [tcl::mathfunc::min {*}$top_shares] < -0.05} {
    error "$instance/core_clk: the top's Elmore delay to the pin differs by [format %.2f $spread] ps between the first loads, so its parasitics do not join at the pin"
  }

  set total [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]]
  if {!$total} {
    error "no register behind $instance/core_clk"
  }
  set time 0.0
  set slew 0.0
  foreach load $loads {
    lassign $load name count load_time load_slew pin_time pin_slew
    set time [expr {$time + $pin_time * $count / $total}]
    set slew [expr {$slew + $pin_slew * $count / $total}]
  }
  return [dict create pin $time slope $slew driver [get_full_name $driver] driver_slope $driver_slew first_loads $loads]
}

# The top's own clock pin. The constraints give core_clk a driving cell, whose delay OpenSTA puts on the edge from
# the port to its loads, so the port itself reads 0 while the edge reaches the pin after the driver. The pin's
# arrival is therefore taken at the port's loads less the wire's Elmore delay to each (the trunk's root buffer,
# 3 um away), and its slope there; counting from the port put the driver's delay, about 5 ps at SS, inside the
# top's latency (k12).
proc top_pin {port} {
  set times {}
  set slews {}
  set loads {}
  set pins {}
  set edges [[lindex [$port vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend pins [[$edges next] to_pin]
  }
  $edges finish
  foreach pin [lsort -unique $pins] {
    if {[$pin liberty_port] eq "NULL"} continue
    set wire [expr {[sta::find_elmore $port $pin rise max] * 1e12}]
    lappend times [expr {[midway $pin] - $wire}]
    lappend slews [late_slew $pin]
    lappend loads [list [get_full_name $pin] 0 [midway $pin] [late_slew $pin] [lindex $times end] [lindex $slews end] ""]
  }
  if {![llength $times]} {
    error "core_clk reaches no cell at the top"
  }
  return [dict create pin [mean $times] slope [mean $slews] first_loads $loads]
}

# Mean latency from the level's clock pin that its timing view measured (flow/abstract.tcl)
proc view_clock {level corner} {
  set path $::build_root/$level/views/${level}_$corner.clock
  if {![file exists $path]} {
    return [list "" "" "no timing view $path"]
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {core_clk registers (\d+) mean (-?[0-9.]+)} $text -> count latency]} {
    return [list "" "" "$path gives no measured clock latency"]
  }
  return [list $count $latency ""]
}

# Each level's registers against its clock pin plus its view's mean latency. The registers are those that the
# view counts, through the same procedure: flops and latches without clock gates and memories.
proc view_latencies {corner views} {
  set scene [string tolower $corner]
  set ::clock_sources {}
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::memories] core_clk] {
    set level [expr {[regexp {^([^/]+)/} [get_full_name [$pin instance]] -> instance] ? $instance : "dfd_top"}]
    dict lappend registers $level $pin [expr {[dict get $corners $scene] * 1e12}]
  }

  set port [sta::get_port_pin_error port core_clk]
  set rows {}
  foreach {level module} [list dfd_top dfd_top {*}$::partitions] {
    if {![dict exists $registers $level]} {
      error "core_clk reaches no register of $level"
    }
    set times [dict values [dict get $registers $level]]
    set row [dict create level $level module $module flat_count [llength $times] flat [mean $times]]
    if {$level eq "dfd_top"} {
      set row [dict merge $row [top_pin $port]]
    } else {
      set row [dict merge $row [partition_pin $level [dict get $views $module spef] $scene [dict get $registers $level]]]
    }
    lassign [view_clock $module $corner] count latency problem
    dict set row view_count $count
    dict set row view $latency
    dict set row problem $problem
    lappend rows $row
  }
  return $rows
}

# Each pin's arrival is taken midway between its early and late arrival, as the flow's own clock reports take it
proc clock_summary {arrivals} {
  set groups {}
  foreach entry $arrivals {
    lassign $entry name memory early late
    set middle [expr {($early + $late) / 2.0}]
    foreach group [list all [clock_group $name $memory]] {
      dict lappend groups $group $middle
    }
    if {[string match u_depth_output.* $name]} {
      dict lappend groups "depth output registers" $middle
    }
    dict lappend groups late $late
  }
  set rows {}
  dict for {group values} $groups {
    if {$group eq "late"} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  if {![dict exists $groups "depth output registers"]} {
    error "no depth output registers (u_depth_output.*) among the clock sinks"
  }
  set all [dict get $groups all]
  return [dict create rows $rows latest [tcl::mathfunc::max {*}[dict get $groups late]] \
    insertion [tcl::mathfunc::max {*}$all] spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Skew between the launch and capture clocks of the worst path into every endpoint, with OCV and CRPR: for setup the
# launch clock's late arrival less the capture clock's early one, for hold the early launch less the late capture,
# each less the pessimism at the last pin that both clock paths share. Only paths from a register to a register or
# memory count: report_clock_skew also takes clock gates' enable checks, where the gate sits early in the tree by
# design, and it crashes here once those checks are disabled.
# The path ends' own clk_skew is not used. It adds the clock uncertainty, which is a margin on slack and not a
# difference in arrival, and on hold paths it subtracts the CRPR instead of adding it (t17, k4: -168.9 ps for a
# pair whose arrivals differ by 107.2 ps with 53.7 ps of shared pessimism).
# The pins of the clock network above a clock pin, nearest first, found on the timing graph so that the walk
# crosses the partitions' ports
proc clock_sources {pin} {
  if {[dict exists $::clock_sources $pin]} {
    return [dict get $::clock_sources $pin]
  }
  set sources {}
  set vertex [lindex [$pin vertices] 0]
  for {set depth 0} {$depth < 400} {incr depth} {
    set next ""
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[sta::is_clock [$edge from_pin]]} {
        set next [$edge from]
        break
      }
    }
    $edges finish
    if {$next eq ""} {
      break
    }
    set vertex $next
    lappend sources [$vertex pin]
  }
  dict set ::clock_sources $pin $sources
  return $sources
}

proc clock_pin_of {instance} {
  set pins [concat [get_pins -quiet -of_objects $instance -filter "lib_pin_name == CLK"] \
    [get_pins -quiet -of_objects $instance -filter "lib_pin_name == clk"]]
  if {[llength $pins] != 1} {
    error "[get_full_name $instance] has [llength $pins] clock pins"
  }
  return $pins
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] has no $side clock arrival"
  }
  return $value
}

# The register pairs are taken from the path ends first, because reading arrivals can start a new search, which
# frees the path ends (sta crashed on t17 when both were done in one loop)
proc pair_skew {side} {
  set pairs {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set end [[$path_end pin] instance]
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port] || ![dict exists $::registers [get_full_name $end]]
        || ![dict exists $::registers [get_full_name [$start instance]]]
        || [get_property [get_property $path_end startpoint_clock] name] ne "core_clk"
        || [get_property [get_property $path_end endpoint_clock] name] ne "core_clk"} {
      continue
    }
    lappend pairs [list [get_full_name [$start instance]] [get_full_name $end]]
  }
  if {![llength $pairs]} {
    error "no $side path runs between two registers of core_clk"
  }

  set ::clock_sources {}
  set worst ""
  foreach pair $pairs {
    lassign $pair start end
    set launch [clock_pin_of [dict get $::registers $start]]
    set capture [clock_pin_of [dict get $::registers $end]]
    set capture_sources [clock_sources $capture]
    # No shared pin below the clock port leaves no pessimism to take back
    set pessimism 0.0
    foreach source [clock_sources $launch] {
      if {$source in $capture_sources} {
        set pessimism [expr {[arrival $source max] - [arrival $source min]}]
        break
      }
    }
    if {$side eq "max"} {
      set skew [expr {[arrival $launch max] - [arrival $capture min] - $pessimism}]
    } else {
      set skew [expr {[arrival $launch min] - [arrival $capture max] + $pessimism}]
    }
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew $start $end]
    }
  }
  return $worst
}

# report_clock_skew as it stands, for the record: the figure includes the setup or hold uncertainty
proc clock_skew_report {side} {
  set report [capture {report_clock_skew -$side -digits 2}]
  if {![regexp {Clock core_clk\n(.*?)(\nClock |$)} $report -> text]
      || ![regexp "(-?\[0-9.\]+) $side skew" $text -> total]} {
    error "report_clock_skew -$side has no section for core_clk:\n$report"
  }
  return [list $total $text]
}

proc run_session {session views} {
  lassign [split $session :] mode corner
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "unknown session $session, expected MODE:CORNER with MODE func or shift and CORNER SS or FF"
  }
  set name ${mode}_$corner
  load_design $views $corner
  apply_constraints $mode
  set ::registers [register_names]

  set report [open $::out_dir/$name.rpt w]
  puts $report "dfd_top flat, $mode mode at $corner"
  dict for {level entry} $views {
    puts $report "$level: [dict get $entry netlist], [dict get $entry spef] ([dict get $entry source])"
  }
  set summary [dict create session $session views $views]

  # Whole design
  foreach {key command side} {setup worst_slack_cmd max setup_tns total_negative_slack_cmd max \
      hold worst_slack_cmd min hold_tns total_negative_slack_cmd min} {
    set value [sta::time_sta_ui [sta::$command $side]]
    # No path at all leaves the worst slack at infinity
    if {abs($value) > 1e12} {
      set value ""
    }
    dict set summary $key $value
  }
  puts $report [capture {report_parasitic_annotation}]
  puts $report [capture {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}]
  puts $report [capture {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}]

  # Levels and buses
  dict set summary levels [level_slacks]
  dict set summary buses [bus_slacks $report]

  # Port registers' clock latency, which the neighbours must match (integration notes)
  if {$mode eq "func"} {
    set ports {}
    foreach {label pattern} {tile {u_column_source.u_tile_input.pin_*} depth {u_depth_output.u_port.data_out* u_depth_output.depth_tvalid_reg}} {
      set times {}
      foreach pin [get_pins -quiet -of_objects [get_cells $pattern] -filter "lib_pin_name == CLK"] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early]} {
          lappend times [expr {($early + $late) / 2.0}]
        }
      }
      if {![llength $times]} {
        error "no clocked $label port registers ($pattern)"
      }
      dict set ports $label [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    dict set summary port_registers $ports
  }

  # Clock latency against the views
  if {$mode eq "func"} {
    dict set summary view_latency [view_latencies $corner $views]
  }

  # Clock across the hierarchy, at SS in functional mode
  if {$mode eq "func" && $corner eq "SS"} {
    set arrivals [clock_arrivals]
    set clock [clock_summary $arrivals]
    foreach row [lrange [dict get $summary view_latency] 1 end] {
      dict set clock partition_pins [dict get $row level] [dict get $row pin]
    }
    foreach side {setup hold} sta_side {max min} {
      dict set clock ${side}_pair [pair_skew $sta_side]
      lassign [clock_skew_report $side] total text
      dict set clock ${side}_report $total
      puts $report $text
    }
    dict set summary clock $clock
    set file [open $::out_dir/clock_arrivals.txt w]
    puts $file "# core_clk at SS, func: pin, memory, early and late arrival (ps)"
    foreach entry [lsort -index 3 -real $arrivals] {
      puts $file [join $entry " "]
    }
    close $file
  }
  close $report

  dict set summary seconds [elapsed_s]
  dict set summary memory_mb [peak_memory_mb]
  set file [open $::out_dir/$name.summary w]
  puts $file $summary
  close $file
  return $summary
}

# Results and verdict

proc session_problems {summary} {
  set problems {}
  set session [dict get $summary session]
  foreach key {setup hold} {
    set value [dict get $summary $key]
    if {$value eq ""} {
      lappend problems "$session: no $key check was timed"
    } elseif {$value < 0} {
      lappend problems "$session: worst $key slack [format_slack $value] ps"
    }
  }
  foreach row [dict get $summary buses] {
    lassign $row name setup hold
    foreach key {setup hold} {
      set value [set $key]
      if {$value eq ""} {
        lappend problems "$session: $name has no timed $key path"
      } elseif {$value < 0} {
        lappend problems "$session: $name $key slack [format_slack $value] ps"
      }
    }
  }
  if {[dict exists $summary view_latency]} {
    foreach row [dict get $summary view_latency] {
      set level [dict get $row level]
      if {[dict get $row problem] ne ""} {
        lappend problems "$session: $level: [dict get $row problem]"
        continue
      }
      set expected [expr {[dict get $row pin] + [dict get $row view]}]
      set difference [expr {[dict get $row flat] - $expected}]
      if {abs($difference) > $::view_latency_limit} {
        lappend problems [format "%s: %s registers clock at %.1f ps, %+.1f ps from the pin (%.1f) plus the view's mean latency (%.1f), limit %.0f" \
          $session $level [dict get $row flat] $difference [dict get $row pin] [dict get $row view] $::view_latency_limit]
      }
      if {[dict get $row flat_count] != [dict get $row view_count]} {
        lappend problems "$session: $level has [dict get $row flat_count] registers on core_clk and its view counted [dict get $row view_count]"
      }
    }
  }
  if {[dict exists $summary clock]} {
    set clock [dict get $summary clock]
    if {[dict get $clock insertion] > $::insertion_limit} {
      lappend problems "clock insertion [format %.1f [dict get $clock insertion]] ps over $::insertion_limit"
    }
    if {[dict get $clock spread] > $::skew_limit} {
      set groups [lsearch -all -inline -not -index 0 [dict get $clock rows] all]
      set earliest [lindex [lsort -real -index 2 $groups] 0 0]
      set latest [lindex [lsort -real -decreasing -index 4 $groups] 0 0]
      lappend problems "clock arrivals spread [format %.1f [dict get $clock spread]] ps, over $::skew_limit, from $earliest to $latest"
    }
    foreach side {setup hold} {
      lassign [dict get $clock ${side}_pair] skew start end
      if {abs($skew) > $::skew_limit} {
        lappend problems "$side skew [format %.1f $skew] ps from $start to $end, over $::skew_limit"
      }
    }
  }
  return $problems
}

proc print_results {summaries} {
  set first [lindex $summaries 0]
  dict for {level entry} [dict get $first views] {
    puts [format "%-13s %s" $level "[dict get $entry source]: [dict get $entry netlist]"]
  }

  puts ""
  puts [format "%-38s %s" "Slack (ps)" [join [lmap summary $summaries { format "%-17s" [dict get $summary session] }] ""]]
  puts [format "%-38s %s" "" [join [lmap summary $summaries { format "%-8s %-8s" setup hold }] ""]]
  set line [format "%-38s" "whole design, worst"]
  foreach summary $summaries {
    append line [format "%-8s %-8s " [format_slack [dict get $summary setup]] [format_slack [dict get $summary hold]]]
  }
  puts $line
  set line [format "%-38s" "whole design, total negative"]
  foreach summary $summaries {
    append line [format "%-8s %-8s " [format_slack [dict get $summary setup_tns]] [format_slack [dict get $summary hold_tns]]]
  }
  puts $line
  foreach key {levels buses} {
    set count [llength [dict get $first $key]]
    for {set index 0} {$index < $count} {incr index} {
      set line [format "%-38s" [lindex [dict get $first $key] $index 0]]
      foreach summary $summaries {
        lassign [lindex [dict get $summary $key] $index] name setup hold
        append line [format "%-8s %-8s " [format_slack $setup] [format_slack $hold]]
      }
      puts $line
    }
  }

  foreach summary $summaries {
    if {![dict exists $summary clock]} continue
    set clock [dict get $summary clock]
    puts ""
    puts "core_clk arrivals at SS, func (ps, midway between early and late)"
    puts [format "%-24s %7s %8s %8s %8s %8s" "Sinks" "count" "min" "mean" "max" "spread"]
    set means {}
    foreach row [lsort -index 0 [dict get $clock rows]] {
      lassign $row group count low mean high spread
      puts [format "%-24s %7d %8.1f %8.1f %8.1f %8.1f" $group $count $low $mean $high $spread]
      dict set means $group $mean
    }
    set line "partitions' clock pins:"
    dict for {instance time} [dict get $clock partition_pins] {
      append line [format " %s %.1f" $instance $time]
    }
    puts "$line ps"
    puts [format "insertion %.1f ps (limit %.0f), latest late arrival %.1f ps, spread %.1f ps (limit %.0f)" \
      [dict get $clock insertion] $::insertion_limit [dict get $clock latest] [dict get $clock spread] $::skew_limit]
    foreach side {setup hold} {
      lassign [dict get $clock ${side}_pair] skew start end
      puts [format "%s skew on the worst path into a register: %.1f ps (limit %.0f), %s to %s" $side $skew $::skew_limit $start $end]
    }
    puts [format "report_clock_skew, with clock gates and uncertainty: setup %.1f ps, hold %.1f ps" \
      [dict get $clock setup_report] [dict get $clock hold_report]]
  }

  foreach summary $summaries {
    if {![dict exists $summary view_latency]} continue
    puts ""
    puts "core_clk registers against the views, [dict get $summary session] (ps, midway between early and late; slope late)"
    puts [format "%-12s %7s %7s %8s %7s %8s %8s %8s %8s" Level "flat" "view" "pin" "slope" "view" "pin+view" "flat" "less"]
    foreach row [dict get $summary view_latency] {
      if {[dict get $row problem] ne ""} {
        puts [format "%-12s %7d %s" [dict get $row level] [dict get $row flat_count] [dict get $row problem]]
        continue
      }
      set expected [expr {[dict get $row pin] + [dict get $row view]}]
      puts [format "%-12s %7d %7d %8.1f %7.1f %8.1f %8.1f %8.1f %+8.1f" [dict get $row level] [dict get $row flat_count] \
        [dict get $row view_count] [dict get $row pin] [dict get $row slope] [dict get $row view] $expected \
        [dict get $row flat] [expr {[dict get $row flat] - $expected}]]
      foreach load [dict get $row first_loads] {
        lassign $load name count time slew pin_time pin_slew flat
        puts [format "  %-26s %5d registers, arrival %.1f, slope %.1f, pin %.1f, slope there %.1f, registers %s" \
          $name $count $time $slew $pin_time $pin_slew [expr {$count ? [format %.1f $flat] : "-"}]]
      }
    }
  }

  puts ""
  puts "Port registers' clock arrival, func (ps, midway between early and late): count, min, mean, max"
  foreach summary $summaries {
    if {![dict exists $summary port_registers]} continue
    dict for {label entry} [dict get $summary port_registers] {
      lassign $entry count low mean high
      puts [format "%-10s %-6s %5d %8.1f %8.1f %8.1f" [dict get $summary session] $label $count $low $mean $high]
    }
  }

  puts ""
  foreach summary $summaries {
    puts [format "%-10s %6.0f s %6d MB" [dict get $summary session] [dict get $summary seconds] [dict get $summary memory_mb]]
  }
}

# Driver: every session in a child process, two at a time, with one corner loaded in each

proc start_session {session} {
  set name [string map {: _} $session]
  set log [open $::out_dir/$name.log w]
  set command [list env FLAT_SESSION=$session FLAT_VIEWS=$::out_dir/views.tcl FLAT_OUT=$::out_dir \
    $::sta_binary -no_init -exit $::script_path 2>@1]
  set pipe [open |$command r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list relay_session $session $pipe $log]
  set ::timers($session) [after [expr {$::session_minutes * 60000}] [list stop_session $session $pipe]]
}

proc relay_session {session pipe log} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} {
    return
  }
  after cancel $::timers($session)
  fconfigure $pipe -blocking 1
  if {[catch {close $pipe} message]} {
    dict set ::outcomes $session "failed: [lindex [split [string trim $message] \n] end]"
  } elseif {![dict exists $::outcomes $session]} {
    dict set ::outcomes $session done
  }
  close $log
  incr ::running -1
  if {[llength $::waiting]} {
    set ::waiting [lassign $::waiting next]
    incr ::running
    start_session $next
  }
  if {!$::running} {
    set ::finished 1
  }
}

proc stop_session {session pipe} {
  dict set ::outcomes $session "stopped after $::session_minutes minutes"
  catch {exec kill {*}[pid $pipe]}
}

proc run_all {} {
  file mkdir $::out_dir
  foreach session $::sessions {
    set name [string map {: _} $session]
    file delete -force $::out_dir/$name.summary $::out_dir/$name.log $::out_dir/$name.rpt
  }
  set views {}
  foreach level $::levels {
    dict set views $level [level_views $level]
  }
  set file [open $::out_dir/views.tcl w]
  puts $file $views
  close $file

  set ::outcomes {}
  set ::waiting [lrange $::sessions 2 end]
  set ::running 0
  set ::finished 0
  foreach session [lrange $::sessions 0 1] {
    incr ::running
    start_session $session
  }
  vwait ::finished

  set summaries {}
  set problems {}
  foreach session $::sessions {
    set name [string map {: _} $session]
    set path $::out_dir/$name.summary
    if {[dict get $::outcomes $session] ne "done" && ![file exists $path]} {
      lappend problems "$session [dict get $::outcomes $session], see $::out_dir/$name.log"
      continue
    }
    set file [open $path]
    set summary [read $file]
    close $file
    lappend summaries $summary
    lappend problems {*}[session_problems $summary]
  }
  if {[llength $summaries]} {
    print_results $summaries
  }
  puts [format "all sessions %.0f s" [elapsed_s]]
  if {[dict exists $views dfd_top] && [lsearch -glob [lmap {level entry} $views { dict get $entry source }] estimated*] >= 0} {
    puts "note: some levels are timed with placement estimates, so these figures are for development only"
  }
  return $problems
}

proc finish {problems} {
  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL: $problem"
    }
    puts "flat timing: FAIL"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

if {[info exists ::env(FLAT_SESSION)]} {
  if {[catch {
    if {[info exists ::env(FLAT_VIEWS)]} {
      set file [open $::env(FLAT_VIEWS)]
      set views [read $file]
      close $file
    } else {
      file mkdir $out_dir
      set views {}
      foreach level $levels {
        dict set views $level [level_views $level]
      }
    }
    set summary [run_session $::env(FLAT_SESSION) $views]
  } message]} {
    puts "flat timing: ERROR in $::env(FLAT_SESSION): $message"
    exit 2
  }
  print_results [list $summary]
  finish [session_problems $summary]
}

if {[catch {run_all} problems]} {
  puts "flat timing: ERROR: $problems"
  exit 2
}
finish $problems
