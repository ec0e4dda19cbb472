# Worst paths of a metal-only fix at one corner: through the used spares, and
# launched or captured by the registers on the leaves that share the new leaf's
# parent net. Setup is read at the slow corner and hold at the fast one, each in
# a session of its own.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib max] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib min]]
lassign [dict get $libraries $corner] cell_library macro_suffix kind
set check [expr {$kind eq "max" ? "setup" : "hold"}]

read_liberty $cell_library
foreach macro $macros {
  read_liberty $sram/lib/${macro}$macro_suffix
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# SIBLING LEAVES
# Registers clocked from the leaves on the parent net
set parent [$block findNet $::env(PARENT_NET)]
if {$parent eq "NULL"} {
  puts "report_metal_paths: no net $::env(PARENT_NET)"
  exit 1
}
set sinks {}
set leaves {}
foreach iterm [$parent getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set leaf [[$iterm getInst] findITerm X]
  if {$leaf eq "NULL" || [$leaf getNet] eq "NULL"} {
    continue
  }
  lappend leaves [[$iterm getInst] getName]
  foreach sink [[$leaf getNet] getITerms] {
    if {![$sink isOutputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend sinks [[$sink getInst] getName]
    }
  }
}

# PATCH CELLS
set patch {}
foreach name $::env(PATCH_CELLS) {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    puts "report_metal_paths: no cell $name"
    exit 1
  }
  lappend patch {*}[get_pins -of_objects $inst -filter "direction == output"]
}

set out [open $::env(REPORT) w]
proc worst {out label kind args} {
  global corner check
  # One path a group comes back; the least slack of them counts
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts $out [format "%-34s %-5s %-4s no path" $label $check $corner]
    return
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts $out [format "%-34s %-5s %-4s %7.3f ns  %s -> %s" $label $check $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst $out "whole design" $kind
if {[llength $patch]} {
  worst $out "through the patch" $kind -through $patch
}
set sibling_cells [get_cells $sinks]
worst $out "from the parent's leaves" $kind -from $sibling_cells
worst $out "into the parent's leaves" $kind -to $sibling_cells

# Clock arrival at each leaf's sinks
puts $out ""
foreach name [lsort $leaves] {
  set leaf_net [[[$block findInst $name] findITerm X] getNet]
  set arrivals {}
  foreach sink [$leaf_net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals]} {
    puts $out [format "leaf %-32s %2d sinks, clock arrival %.4f to %.4f ns" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $out
puts "report_metal_paths: $corner written to $::env(REPORT)"
