# Functional ECO: shared procedures

# Kit, memory and partition LEFs
proc read_lefs {} {
  read_lef $::tech_lef
  foreach file [concat [cell_lefs $::place_vts] [memory_lefs] $::extra_lefs] {
    read_lef $file
  }
}

# The lines of a file
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# A routed wire as a list of steps that name their layers, vias, rules and pins, so that it can be drawn again in
# another database:
#   path LAYER TYPE RULE          a new path on LAYER
#   junction ID TYPE RULE         a new path from the point or via with id ID
#   short ID LAYER TYPE RULE      a short from the point or via with id ID
#   vwire ID LAYER TYPE RULE      a virtual wire from the point or via with id ID
#   point X Y ID                  a point, in database units
#   point_ext X Y EXT ID          a point with a wire extension
#   via NAME ID / tech_via NAME ID
#   rect DX1 DY1 DX2 DY2          a patch relative to the last point
#   iterm INST PIN / bterm PORT   the pin that the last point or via meets
# RULE is "-" or NDR:LAYER, a layer of a non-default rule. ID is the decoder's junction id of the point or via.
# Mask colours are left out, and check_no_masks stops the copy on a kit that has them. The top's wires hold only
# path, point, point_ext, tech_via and rect steps (all 19,742 nets of release 1.1's ECO database came back with
# the same opcodes and data). The junction, short, vwire and via steps are untried.

proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  # The decoder's getRect takes references, which Tcl cannot pass; a patch is read from the wire's own data, where
  # each one is a RECT opcode (14 in the low five bits) with the first offset and three operands after it
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
      set type [$decoder getWireType]
      set junction [expr {$op == $::odb::dbWireDecoder_PATH ? {} : [$decoder getJunctionValue]}]
      set rule -
      if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
        $decoder next
        set layer_rule [$decoder getRule]
        set rule "[[$layer_rule getNonDefaultRule] getName]:[[$layer_rule getLayer] getName]"
      }
      if {$op == $::odb::dbWireDecoder_PATH} {
        lappend steps [list path $layer $type $rule]
      } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
        lappend steps [list junction $junction $type $rule]
      } elseif {$op == $::odb::dbWireDecoder_SHORT} {
        lappend steps [list short $junction $layer $type $rule]
      } else {
        lappend steps [list vwire $junction $layer $type $rule]
      }
      continue
    }
    switch -- $op \
      $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_RECT {
        if {![llength $rects]} {
          error "wire steps: more patches decoded than the wire of [[$wire getNet] getName] holds"
        }
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire steps: opcode $op in the wire of [[$wire getNet] getName]"
      }
  }
  if {[llength $rects]} {
    error "wire steps: [llength $rects] patches of the wire of [[$wire getNet] getName] were not decoded"
  }
  return $steps
}

# Draws the steps as the wire of a net that has none, in the open database; returns the new wire
proc draw_wire_steps {net steps} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    error "wire steps: [$net getName] already has a wire"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  # Junction ids of the steps, to the encoder's
  set ids [dict create]
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {path junction short vwire}} {
      set rule_name [lindex $step end]
      set args {}
      if {$rule_name ne "-"} {
        lassign [split $rule_name :] ndr_name rule_layer
        set ndr [$block findNonDefaultRule $ndr_name]
        if {$ndr eq "NULL"} {
          set ndr [$tech findNonDefaultRule $ndr_name]
        }
        if {$ndr eq "NULL"} {
          error "wire steps: no non-default rule $ndr_name for [$net getName]"
        }
        set args [list [$ndr getLayerRule [$tech findLayer $rule_layer]]]
      }
    }
    switch -- $kind {
      path {
        $encoder newPath [$tech findLayer [lindex $step 1]] [lindex $step 2] {*}$args
      }
      junction {
        $encoder newPath [dict get $ids [lindex $step 1]] [lindex $step 2] {*}$args
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $step 1]] [$tech findLayer [lindex $step 2]] [lindex $step 3] \
          {*}$args
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $step 1]] [$tech findLayer [lindex $step 2]] \
          [lindex $step 3] {*}$args
      }
      point {
        dict set ids [lindex $step 3] [$encoder addPoint [lindex $step 1] [lindex $step 2]]
      }
      point_ext {
        dict set ids [lindex $step 4] [$encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3]]
      }
      via {
        set via [$block findVia [lindex $step 1]]
        if {$via eq "NULL"} {
          error "wire steps: no via [lindex $step 1] for [$net getName]"
        }
        dict set ids [lindex $step 2] [$encoder addVia $via]
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        if {$via eq "NULL"} {
          error "wire steps: no via [lindex $step 1] for [$net getName]"
        }
        dict set ids [lindex $step 2] [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        set inst [$block findInst [lindex $step 1]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $step 2]]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
          error "wire steps: [lindex $step 1]/[lindex $step 2] is not a pin of [$net getName]"
        }
        $encoder addITerm $iterm
      }
      bterm {
        set bterm [$block findBTerm [lindex $step 1]]
        if {$bterm eq "NULL" || [$bterm getNet] ne $net} {
          error "wire steps: port [lindex $step 1] is not on [$net getName]"
        }
        $encoder addBTerm $bterm
      }
      default {
        error "wire steps: unknown step $kind"
      }
    }
  }
  $encoder end
  return $wire
}

# The kit must have no mask colours, which the steps leave out
proc check_no_masks {tech} {
  foreach layer [$tech getLayers] {
    if {[$layer getNumMasks] > 1} {
      error "wire steps: layer [$layer getName] has [$layer getNumMasks] masks, which the steps leave out"
    }
  }
}

# Violations in a detailed router's report, 0 if it wrote none
proc routing_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
