# Kit paths, corners and procedures shared by every stage and level

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/$level"}]
set reports_dir $build_dir/reports
file mkdir $reports_dir $build_dir/logs

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Synthesis maps to RVT and LVT with RVT flops; SLVT is left for repair
set synth_vts {R L}
set place_vts {R L SL}

set memories {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Liberty by corner (SS, FF, TT) and Vt (R, L, SL)
proc cell_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# The memories' Liberty files are single-corner and serve every corner
proc memory_libs {} {
  lmap name $::memories { string cat $::lib_dir/$name.lib }
}

proc memory_lefs {} {
  lmap name $::memories { string cat $::lef_dir/$name.lef }
}

# Kept out of synthesis and repair: weak drives, scan flops and clock gates (placed by the flow and the RTL only),
# and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* DFFHQNx2* DFFHQNx3*}

set scan_flop SDFHx1_ASAP7_75t_R
set plain_flop DFFHQNx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R

# Level settings: sizes, layers, grid and placement targets
set extra_lefs {}
array set extra_libs {SS {} FF {} TT {}}
source $flow_dir/$level/config.tcl

# Everything below runs in OpenROAD only

# Views for the named corners (SS, FF, TT)
proc read_views {corners} {
  # The kit's Liberty puts timing groups on some output pins, which OpenSTA ignores
  suppress_message STA 1212
  # The fast corner's XOR, XNOR and half-adder cells carry arcs that the slow corner's lack
  suppress_message STA 1111
  read_lef $::tech_lef
  foreach file [concat [cell_lefs $::place_vts] [memory_lefs] $::extra_lefs] {
    read_lef $file
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [concat [cell_libs $corner $::place_vts] [memory_libs] $::extra_libs($corner)] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

# Fail on any object that the constraints name and the design lacks
# The flow leaves scan_en free (flow_scan_free), except when it writes views
proc read_constraints {mode} {
  set ::flow_scan_free [expr {!([info exists ::writing_views] && $::writing_views)}]
  set sdc $::repo_dir/constraints/$::level.$mode.sdc
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set missing [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $output]
  if {$missing} {
    error "$sdc names $missing objects that the design lacks"
  }
}

# Parasitic estimates and the layers that placement and routing may use
proc set_layers {} {
  source $::platform_dir/setRC.tcl
  # The kit's clock wire estimate (51 ohm/um) is an average of the thin layers; the tree is routed on M5 and above
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}

proc open_checkpoint {name corners mode} {
  read_views $corners
  read_db $::build_dir/$name
  set_dont_use $::dont_use_cells
  read_constraints $mode
  set_layers
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name
}

proc report_file {name} {
  return $::reports_dir/$name
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays stop the flow
proc check_constraints {stage} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set output [utl::teeStringEnd]
  set file [open [report_file $stage.check_setup.rpt] w]
  puts $file $output
  close $file
  if {[string trim $output] ne ""} {
    error "check_setup found problems, see [report_file $stage.check_setup.rpt]"
  }
}

# Cells by threshold voltage, without taps, fill and macros
proc vt_share {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [vt_share]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}
}

proc report_stage {stage} {
  set file [report_file $stage.timing.rpt]
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} >> $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
  utl::teeStringBegin
  report_design_area
  set area [utl::teeStringEnd]
  set file [open [report_file $stage.area.rpt] w]
  puts $file [string trim $area]
  close $file
  set counts [vt_share]
  set file [open [report_file $stage.vt.rpt] w]
  puts $file [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.1f%%" [tcl::mathop::+ {*}[dict values $counts]] \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [slvt_share]]
  close $file
}

# The registers' clock arrivals at SS, without memories and clock gates: max, mean, min and spread in STAGE.clock.rpt.
# Returns the max and the spread.
proc report_clock_arrivals {stage clock} {
  set latencies [lindex [::clock_arrival::measure $clock] 1]
  set arrivals [lmap {pin corners} $latencies { sta::time_sta_ui [dict get $corners ss] }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set file [open [report_file $stage.clock.rpt] w]
  puts $file [format "%s at ss, %d registers: max %.1f ps  mean %.1f ps  min %.1f ps  spread %.1f ps" $clock \
    [llength $arrivals] $latest [mean_clock_arrival $clock ss] $earliest [expr {$latest - $earliest}]]
  close $file
  report_clock_latency -clocks $clock -scenes ss >> [report_file $stage.clock.rpt]
  return [list $latest [expr {$latest - $earliest}]]
}

# Every macro inside the core, on the site and row grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set site_pitch [expr {round($::site_width * $units)}]
  set row_pitch [expr {round($::row_height * $units)}]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_pitch || ($y0 - [$core yMin]) % $row_pitch} {
      lappend problems "$name is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  return $problems
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  return $problems
}
