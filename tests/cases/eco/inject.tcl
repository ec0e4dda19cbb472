proc smallest {inst} {
  # The drive-1 cell of the same family, or "" where there is none or the cell must stay
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
      || [string match clkbuf* [$inst getName]] || ![regexp {^(.*)_([0-9]+)$} $master -> family drive]
      || $drive <= 1 || ![llength [get_lib_cells -quiet */${family}_1]]} {
    return ""
  }
  return ${family}_1
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# SETUP
# Cells on the latest core paths drop to drive 1 until a dozen paths fail.
set downsized 0
set paths [find_timing_paths -path_delay max -corner slow -path_group clk_core -group_path_count 200 -endpoint_path_count 1]
foreach path $paths {
  foreach inst [path_cells $path] {
    set target [smallest $inst]
    if {$target ne ""} {
      replace_cell [$inst getName] $target
      incr downsized
    }
  }
  if {[sta::endpoint_violation_count max] >= 12} {
    break
  }
}

# HOLD
# Hold buffers come out of the ten closest fast-corner hold paths.
set hold_buffers {}
set paths [find_timing_paths -path_delay min -corner fast -path_group clk_core -group_path_count 10 -endpoint_path_count 1]
foreach path $paths {
  foreach inst [path_cells $path] {
    if {[string match hold* [$inst getName]] && [$inst getName] ni $hold_buffers} {
      lappend hold_buffers [$inst getName]
    }
  }
}

# FANOUT
# Two fanout buffers come out, so that their drivers see every load.
set fanout_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {![string match fanout* [$inst getName]] || $input eq "NULL" || $output eq "NULL" || [llength $fanout_buffers] == 2} {
    continue
  }
  set input [$input getNet]
  set output [$output getNet]
  if {[llength [$input getITerms]] + [llength [$output getITerms]] > 12
      && ![llength [$input getBTerms]] && ![llength [$output getBTerms]]} {
    lappend fanout_buffers [$inst getName]
  }
}

# Buffers are removed by name only: an empty list would strip every buffer.
set removed [concat $hold_buffers $fanout_buffers]
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "eco case: $downsized cells downsized, [llength $hold_buffers] hold buffers and [llength $fanout_buffers] fanout buffers removed"
