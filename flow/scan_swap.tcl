# Every flip-flop becomes its scan twin here, because the scan replacement of the
# layout tool fails once the power grid exists. Until the chains are stitched, the
# scan enable already reaches SCE and each scan input reads the cell's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# The crossing exceptions name pins of the flip-flops that are replaced
unset_path_exceptions -from [get_clocks clk_core]
unset_path_exceptions -from [get_clocks clk_fabric]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $twins [$master getName]]]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "scan swap: $name has no output net"
  }
  [$scan findITerm SCD] connect $output
  if {[$inst isDoNotTouch]} {
    $scan setDoNotTouch 1
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_slgcp* [$master getName]]} {
    puts "not swapped: [$inst getName] ([$master getName])"
    incr left
  }
}
puts "scan swap: $swapped flip-flops replaced, $left sequential cells without a scan twin"

# The constraints are read again, so that the crossing exceptions find the new cells
read_sdc $::env(FLOW_SDC)
