# Runs one of the flow's checks on a small case: CASE names its folder
set case $::env(CASE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[file exists $case/design.def]} {
  read_def $case/design.def
} else {
  read_verilog $case/netlist.v
  link_design case_top
}
if {[file exists $case/constraints.sdc]} {
  read_sdc $case/constraints.sdc
}

source [file dirname [info script]]/checks.tcl
set channel [open $case/check]
set check [string trim [read $channel]]
close $channel
file mkdir build/flow
check_$check build/flow/case_check_setup.txt
