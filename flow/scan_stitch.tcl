# Chains are stitched by the places of the first global placement, which lets the
# pin placer put the scan ports near their chains, and stitched again after the
# final global placement, when the flip-flops have moved towards their pins. Chain 7
# holds the fabric-clock flip-flops and chains 0 to 6 the core-clock ones in equal
# parts, one vertical strip of the core each. A chain runs up one half of its strip
# and down the other, so that both ends lie near the test ports on the south edge.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set band_height [expr {round(4 * 3.78 * [$block getDbUnitsPerMicron])}]

proc clock_port {iterm} {
  # Port that clocks a pin, through clock gates, buffers and inverters
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc single_stage {inst} {
  # A buffer or an inverter: one signal input, one signal output
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_source {net} {
  # The port or the cell that drives a net through buffers and inverters
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![single_stage $inst]} {
      return [list cell $inst]
    }
    set net [[input_of $inst] getNet]
  }
  return {none {}}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc u_order {units band_height} {
  # West half upwards and east half downwards, each in bands that alternate
  # direction; a synchronizer pair stays one unit
  if {![llength $units]} {
    return {}
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign $unit members x y
    set band [expr {$y / $band_height}]
    if {$x < $middle} {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend west [list $band $key $members]
    } else {
      set key [expr {$band % 2 ? $x : -$x}]
      lappend east [list [expr {-$band}] $key $members]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# FLIP-FLOPS BY CLOCK
set flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan stitch: [$inst getName] is clocked by '$port'"
  }
  dict lappend flops $port $inst
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage, so
# its output feeds that flip-flop alone and no chain ends on it.
set second_of {}
set seconds {}
foreach inst [concat [dict get $flops clk_core] [dict get $flops clk_fabric]] {
  if {![string match {*.stage1$*} [$inst getName]]} {
    continue
  }
  # Placement may buffer the wire between the two stages
  set found {}
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [$master getName]]} {
        lappend found [$load getInst]
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: first stage [$inst getName] feeds [llength $found] flip-flops"
  }
  dict set second_of [$inst getName] [lindex $found 0]
  dict set seconds [[lindex $found 0] getName] 1
}
puts "scan stitch: [dict size $second_of] synchronizer first stages kept beside their second stages"

proc units_of {insts second_of seconds} {
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lappend units [list $members {*}[center $inst]]
  }
  return $units
}

# CHAIN ENDS
# On the second run the head of each chain is the net that its scan input drives
# now, behind the port buffer, and the buffers that placement put on the old links
# are removed once nothing reads them.
set restitch [expr {[$block findInst scan_out_gate_0] ne "NULL"}]
set heads {}
set link_cells {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set heads $chain [$block findNet "scan_in\[$chain\]"]
}
if {$restitch} {
  foreach inst [concat [dict get $flops clk_core] [dict get $flops clk_fabric]] {
    set scan_input [$inst findITerm SCD]
    set net [$scan_input getNet]
    lassign [net_source $net] kind what
    if {$kind eq "port" && [regexp {^scan_in\[(\d)\]$} $what -> chain]} {
      dict set heads $chain $net
    }
    set driver $net
    while {$kind ne "port" && $driver ne "NULL"} {
      set next NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [single_stage [$iterm getInst]]} {
          dict set link_cells [[$iterm getInst] getName] [$iterm getInst]
          set next [[input_of [$iterm getInst]] getNet]
        }
      }
      set driver $next
    }
    $scan_input disconnect
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    [[$block findInst "scan_out_gate_$chain"] findITerm A] disconnect
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name inst} $link_cells {
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      set loads 0
      if {$output ne "NULL"} {
        set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
      }
      if {!$loads} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        dict unset link_cells $name
        incr removed
        set again 1
      }
    }
  }
  puts "scan stitch: $removed buffers of the first chains removed"
}

proc pin_x {block name} {
  set location [[$block findBTerm $name] getFirstPinLocation]
  return [lindex $location 1]
}

# CHAIN ORDER
# Strips are taken from west to east. Once the ports are placed, strips go to the
# chains in the order of their ports, and a chain whose input lies east of its
# output runs the other way.
set strips {}
set core_units [lsort -integer -index 1 [units_of [dict get $flops clk_core] $second_of $seconds]]
set total [llength [dict get $flops clk_core]]
set strip {}
set counted 0
foreach unit $core_units {
  lappend strip $unit
  incr counted [llength [lindex $unit 0]]
  if {[llength $strips] < $core_chains - 1 && $counted >= round(double($total) * ([llength $strips] + 1) / $core_chains)} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip
set fabric_units [units_of [dict get $flops clk_fabric] $second_of $seconds]

set chain_strip {}
if {$restitch} {
  set by_pins {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend by_pins [list $chain [expr {[pin_x $block "scan_in\[$chain\]"] + [pin_x $block "scan_out\[$chain\]"]}]]
  }
  set index 0
  foreach item [lsort -integer -index 1 $by_pins] {
    dict set chain_strip [lindex $item 0] [lindex $strips $index]
    incr index
  }
} else {
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chain_strip $chain [lindex $strips $chain]
  }
}
dict set chain_strip $core_chains $fabric_units

set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set order [u_order [dict get $chain_strip $chain] $band_height]
  if {$restitch && [pin_x $block "scan_in\[$chain\]"] > [pin_x $block "scan_out\[$chain\]"]} {
    set order [lreverse $order]
  }
  lappend chains [concat {*}$order]
}

# STITCHING
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set chain 0
foreach order $chains {
  set previous [dict get $heads $chain]
  if {$previous eq "NULL"} {
    error "scan stitch: no net for scan_in\[$chain\]"
  }
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set last [lindex $order end]
  if {[string match {*.stage1$*} [$last getName]]} {
    error "scan stitch: chain $chain ends on a synchronizer's first stage"
  }

  # The output is gated with the scan enable, so it stays low in functional mode
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    set output [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $output
  }

  # A buffer drives the port, as at every other output. Timing-driven placement
  # removes buffers and does not buffer an output that is constant in functional
  # mode, so the buffer is put in again on each run.
  set output [[$gate findITerm X] getNet]
  if {[llength [$output getBTerms]]} {
    set port [lindex [$output getBTerms] 0]
    set suffix [expr {$restitch ? "placed_" : ""}]
    set gated [odb::dbNet_create $block "scan_out_gated_$suffix$chain"]
    [$gate findITerm X] disconnect
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$suffix$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    lassign [center $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$gate findITerm A] connect $previous
  lassign [center $last] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flip-flops, from [[lindex $order 0] getName] to [$last getName]"
  incr chain
}
global_connect

# DEAD BUFFERS
# A buffer that placement put on a scan connection drives nothing once the chains
# are stitched again, and is taken out with its net.
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm [expr {[string match sg13g2_buf_* [$master getName]] ? "X" : "Y"}]] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan stitch: $removed buffers that drive nothing taken out"
