# Port slack tables for the hand-off SDC and its checks: a line for each port with its setup and hold slack in ps,
# or none where the port is unconstrained

# From the worst path that starts at an input or ends at an output. The port's own slack property is no use
# here, because OpenSTA gives an input that drives nothing a finite slack.
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst [format %.3f $slack]
        }
      }
      lappend slacks $worst
    }
    dict set found [get_full_name $port] $slacks
  }
  return $found
}

proc write_port_slacks {path title} {
  set slacks [port_slacks]
  set file [open $path w]
  puts $file "# $title"
  foreach name [lsort -dictionary [dict keys $slacks]] {
    puts $file "$name [dict get $slacks $name]"
  }
  close $file
}

proc read_port_slacks {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] #*]
  close $file
  set found {}
  foreach line $lines {
    dict set found [lindex $line 0] [lrange $line 1 2]
  }
  return $found
}

# How far apart two slacks are: 0 where both are none, inf where only one is
proc slack_difference {first second} {
  if {$first eq "none" || $second eq "none"} {
    return [expr {$first eq $second ? 0.0 : "Inf"}]
  }
  expr {abs($first - $second)}
}
