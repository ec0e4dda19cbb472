# Routed block at one corner: libraries, database, parasitics and constraints
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_libraries {
  slow {_slow_1p08V_125C _slow_1p08V_125C}
  typ {_typ_1p20V_25C _typ_1p20V_25C}
  fast {_fast_1p32V_m40C _fast_1p32V_m55C}
}
set corner $::env(CORNER)
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner '$corner'"
}
lassign [dict get $corner_libraries $corner] cell_suffix macro_suffix

# One corner a session: with several loaded, a model can take the slow corner's
# figures into a faster one (the minimum period here).
read_liberty $platform/lib/sg13g2_stdcell$cell_suffix.lib
foreach macro $macros {
  read_liberty $sram/lib/$macro$macro_suffix.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# The constraints refer port delays to the clock at the port, since the tree is
# not declared built; the tree's delays are then part of every port path.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every driver has parasitics but the outputs left open, which have no net (the
# spare cells' outputs of release 1.2)
set open_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $open_outputs
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts $annotation
  error "the parasitics do not cover every net of $::env(DB) ($open_outputs outputs are open)"
}
