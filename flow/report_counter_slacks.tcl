# Setup slack at the next-state pin of each status counter register of the
# configuration copies, slow corner, functional mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DB)
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
foreach copy {a b c} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_sequencer.u_config_tmr_$copy/state_q\[$bit\]\$_DFF_PN0_"
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {![llength $pin]} {
      puts "report_counter_slacks: no pin $name/D"
      exit 1
    }
    set slack ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      puts "report_counter_slacks: no path to $name/D"
      exit 1
    }
    puts $out [format "%s %.4f" $name $slack]
  }
}
close $out
