# Scan insertion by odb: flop swap at the floorplan, chain stitching after global placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every DFFHQNx1 becomes an SDFHx1 of the same name, its scan enable on the scan_en port
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_master [$db findMaster $::scan_flop]
  set enable_net [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plain_flop} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# The clock port that reaches a pin through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Cells left driving nothing once a port has been taken off their net
proc remove_orphans {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The RTL's placeholder drivers of the scan outputs are removed with the swap, because deleting cells after
# timing-driven placement crashes repair_design
proc free_scan_outputs {chains} {
  foreach {clock inputs outputs} [concat {*}$chains] {
    foreach name $outputs {
      set bterm [[ord::get_db_block] findBTerm $name]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        remove_orphans $old
      }
    }
  }
}

# Flops of one clock, in a serpentine over horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The clock gate that drives a flop, or for an ungated flop its 40 um tile
proc clock_group {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  set tile [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$flop getLocation] x y
  return "tile [expr {$x / $tile}] [expr {$y / $tile}]"
}

# Flops of one clock, group by group
# Stitched by location alone, most hops of the top's chains ran between flops under different clock gates or taps,
# 30 to 70 ps apart at FF, and hold repair put 3,532 buffers on them for shift mode in t19 (none between flops of
# one gate). The flops of each clock gate, and the ungated ones of each tile, now follow each other, so that a
# chain changes branch only between groups. The groups go in a serpentine over their centres.
proc scan_order {flops} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group $flop] $flop
  }
  set keyed {}
  dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex [$flop getLocation] 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex [$flop getLocation] 1 }]] / [llength $members]}]
    set row [expr {$y / (40 * $units)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[serpentine [lindex $item 2] [expr {10 * $units}]]
  }
  return $order
}

# chains: {clock_port {scan_in bits} {scan_out bits}} for each clock domain
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop} continue
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  set report {}
  foreach {clock inputs outputs} [concat {*}$chains] {
    if {![dict exists $domains $clock]} {
      error "no scan flop is clocked by $clock"
    }
    set flops [scan_order [dict get $domains $clock]]
    dict unset domains $clock
    set count [llength $inputs]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set members [lrange $flops $first $last]

      # A synchronizer's first stage may not end a chain, because its output can be metastable
      set tail [lindex $members end]
      if {[string match *first_stage* [$tail getName]]} {
        set index [lsearch -not -glob [lmap inst $members { $inst getName }] *first_stage*]
        if {$index < 0} {
          error "chain $chain of $clock holds only synchronizer stages"
        }
        set swapped [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $swapped
      }

      set previous [port_net [lindex $inputs $chain]]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$output getNet]
      }
      [[ord::get_db_block] findBTerm [lindex $outputs $chain]] connect $previous
      lappend report "$clock chain $chain: [llength $members] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
    }
  }
  if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
  }
  return $report
}
