# Spare-cell map of the final database: island, instance, cell, place and band
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bands of the triplication regions
set bands {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend bands [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# With MARK_USED set, each spare also gets its status, and a used spare the net
# that its output drives
set mark [expr {[info exists ::env(MARK_USED)] && $::env(MARK_USED)}]

proc spare_serves {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return [$net getName]
    }
  }
  return ""
}

# The map gives orientations as the DEF does
set def_orient {R0 N MX FS R180 S MY FN R90 W R270 E MXR90 FW MYR90 FE}

set rows {}
set touchable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(i[0-9]+[abc]?)_} $name -> island]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  set box [$inst getBBox]
  set band "-"
  foreach entry $bands {
    lassign $entry region x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set band $region
    }
  }
  lassign [$inst getLocation] x y
  set row [format "%s,%s,%s,%.3f,%.3f,%s,%s" $island $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]] $band]
  if {$mark} {
    set serves [spare_serves $inst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      append row ",tie,"
    } else {
      append row [expr {$serves eq "" ? ",free," : ",used,$serves"}]
    }
  }
  lappend rows $row
}
if {![llength $rows]} {
  error "spare map: no spare cells in $::env(DB)"
}
if {[llength $touchable]} {
  error "spare map: [llength $touchable] spares are not dont_touch, such as [lindex $touchable 0]"
}
set out [open $::env(MAP) w]
puts $out "island,instance,cell,x_um,y_um,orient,band[expr {$mark ? {,status,serves} : {}}]"
puts $out [join [lsort $rows] "\n"]
close $out
puts "spare map: [llength $rows] cells, all dont_touch, written to $::env(MAP)"
