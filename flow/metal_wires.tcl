# WIRING BETWEEN SESSIONS
# A net's wire is written as the list of its encoding steps, each with the
# junction number that the decoder gave it, and rebuilt step by step in the
# other session. Junctions refer to those numbers.

proc metal_wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName]]
      } default {
        error "metal wires: step $op of [$net getName] is not handled"
      }
  }
  return $steps
}

proc metal_rule {name layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [$tech findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "metal wires: no rule $name"
  }
  return [$rule getLayerRule [$tech findLayer $layer_name]]
}

proc metal_wire {name steps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal wires: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal wires: $name is wired already"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    set kind [lindex $step 0]

    # A rule step belongs to the path that it follows
    set rule ""
    if {$kind in {path junction short vwire}} {
      set next [lindex $steps [expr {$i + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set rule [lindex $next 1]
        incr i
      }
    }
    switch -- $kind {
      path {
        lassign $step - layer_name type
        set layer [$tech findLayer $layer_name]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [metal_rule $rule $layer_name]
        }
      }
      junction {
        lassign $step - from layer_name type
        if {$rule eq ""} {
          $encoder newPath [dict get $junctions $from] $type
        } else {
          $encoder newPath [dict get $junctions $from] $type [metal_rule $rule $layer_name]
        }
      }
      short {
        lassign $step - from layer_name type
        $encoder newPathShort [dict get $junctions $from] [$tech findLayer $layer_name] $type
      }
      vwire {
        lassign $step - from layer_name type
        $encoder newPathVirtualWire [dict get $junctions $from] [$tech findLayer $layer_name] $type
      }
      point {
        lassign $step - x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step - x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $step - via_name id
        dict set junctions $id [$encoder addVia [$block findVia $via_name]]
      }
      tech_via {
        lassign $step - via_name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $via_name]]
      }
      rect {
        lassign $step - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $step - inst_name pin
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      default {
        error "metal wires: step $kind of $name is not handled"
      }
    }
  }
  $encoder end
}

# PATHS OF A WIRE
# A wire's steps fall into paths, each from a path, junction, short or
# virtual-wire step up to the next.
proc metal_held_name {name} {
  return [regexp {^(Metal5|TopMetal|TopVia|Via4)} $name]
}

proc metal_paths {steps} {
  set paths {}
  foreach step $steps {
    if {[lindex $step 0] in {path junction short vwire} || ![llength $paths]} {
      lappend paths [list $step]
    } else {
      lset paths end [concat [lindex $paths end] [list $step]]
    }
  }
  return $paths
}

proc metal_path_held {path} {
  set first [lindex $path 0]
  if {[metal_held_name [lindex $first [expr {[lindex $first 0] eq "path" ? 1 : 2}]]]} {
    return 1
  }
  foreach step $path {
    if {[lindex $step 0] in {via tech_via} && [metal_held_name [lindex $step 1]]} {
      return 1
    }
  }
  return 0
}

# Whether the points of a path span a box that meets another, widened by a
# margin
proc metal_path_near {path box margin} {
  lassign $box x1 y1 x2 y2
  set xs {}
  set ys {}
  foreach step $path {
    if {[lindex $step 0] in {point point_ext}} {
      lappend xs [lindex $step 1]
      lappend ys [lindex $step 2]
    }
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] >= $x1 - $margin && [tcl::mathfunc::min {*}$xs] <= $x2 + $margin
                && [tcl::mathfunc::max {*}$ys] >= $y1 - $margin && [tcl::mathfunc::min {*}$ys] <= $y2 + $margin}]
}
