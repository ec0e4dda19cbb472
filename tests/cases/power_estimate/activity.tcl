set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(run)" {1000 0.5}
set "::so::activity(load_a)" {2e+06 0.05}
set "::so::activity(load_b_n)" {1e+06 0.04}
set "::so::activity(load_c)" {1e+06 0.1}
set "::so::activity(data\[0\])" {5e+07 0.5}
set "::so::activity(data\[1\])" {5e+07 0.5}
set "::so::activity(data\[2\])" {5e+07 0.5}
set "::so::activity(data\[3\])" {5e+07 0.5}
set "::so::activity(state_in\[0\])" {1000 0.5}
set "::so::activity(state_in\[1\])" {500 0.5}
set "::so::activity(state_in\[2\])" {0 0}
set "::so::activity(u_c_gate.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_c_gate.u_cell.GATE)" {1000 0.5}
set "::so::activity(u_c_gate.u_cell.GCLK)" {1e+08 0.25}
set "::so::activity(u_c_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_a.word_reg\[0\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.word_reg\[0\].D)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[0\].Q)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[1\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.word_reg\[1\].D)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[1\].Q)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[2\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.word_reg\[2\].D)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[2\].Q)" {1e+06 0.5}
set "::so::activity(u_a.word_reg\[3\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.word_reg\[3\].D)" {0 0}
set "::so::activity(u_a.word_reg\[3\].Q)" {0 0}
set "::so::activity(u_a.count_reg\[0\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.count_reg\[0\].D)" {5e+07 0.5}
set "::so::activity(u_a.count_reg\[0\].Q)" {5e+07 0.5}
set "::so::activity(u_a.count_reg\[1\].CLK)" {2e+08 0.5}
set "::so::activity(u_a.count_reg\[1\].D)" {5e+07 0.5}
set "::so::activity(u_a.count_reg\[1\].Q)" {5e+07 0.5}
set "::so::activity(u_c.acc_reg\[0\].CLK)" {1e+08 0.25}
set "::so::activity(u_c.acc_reg\[0\].D)" {2e+06 0.5}
set "::so::activity(u_c.acc_reg\[0\].Q)" {2e+06 0.5}
set "::so::activity(u_c.acc_reg\[1\].CLK)" {1e+08 0.25}
set "::so::activity(u_c.acc_reg\[1\].D)" {2e+06 0.5}
set "::so::activity(u_c.acc_reg\[1\].Q)" {2e+06 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[0\].CLK)" {2e+08 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[0\].D)" {1000 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[0\].Q)" {1000 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[1\].CLK)" {2e+08 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[1\].D)" {500 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[1\].Q)" {500 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[2\].CLK)" {2e+08 0.5}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[2\].D)" {0 0}
set "::so::activity(u_b.u_state_tmr_a.state_q_reg\[2\].Q)" {0 0}
set "::so::activity(u_b.pipe_reg.CLK)" {2e+08 0.5}
set "::so::activity(u_b.pipe_reg.D)" {5e+07 0.5}
set "::so::activity(u_b.pipe_reg.Q)" {5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
