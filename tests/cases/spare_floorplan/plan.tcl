set plan_die {0.000 0.000 780.480 510.300}
set plan_core {20.160 22.680 760.320 487.620}
set plan_corridor_top 60.0
set plan_corridor 40.0
set plan_macros {}
dict set plan_macros u_schedule {303.840 22.680 MX}
set plan_keepouts {}
dict set plan_keepouts u_schedule {303.840 141.460 720.480 181.460}
set plan_regions {}
lappend plan_regions {tmr_west_a a {u_track.u_loop_tmr_} {{20.160 249.480 180.000 257.040} {20.160 306.180 180.000 313.740}}}
lappend plan_regions {tmr_west_b b {u_track.u_loop_tmr_} {{20.160 268.380 180.000 275.940} {20.160 325.080 180.000 332.640}}}
lappend plan_regions {tmr_west_c c {u_track.u_loop_tmr_} {{20.160 287.280 180.000 294.840} {20.160 343.980 180.000 351.540}}}
