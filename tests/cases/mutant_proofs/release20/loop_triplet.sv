// The three tracking loop copies with their voters, wired as in the tracking channel.
module loop_triplet
  import ranging_modem_pkg::*;
(
  input  logic clk,
  input  logic [2:0] rst_tmr_n,
  input  logic scan_en,
  input  logic arm,
  input  logic stop,
  input  logic align,
  input  logic dump,
  input  logic lock_up,
  input  logic [31:0] integrator_delta,
  input  logic [31:0] proportional,
  input  logic [31:0] correction_delta,
  input  logic [31:0] code_proportional,
  input  logic [31:0] doppler,
  input  logic [31:0] carrier_integrator_in,
  input  logic [31:0] code_correction_in,
  output logic busy,
  output logic ready,
  output logic tracking,
  output logic [3:0] lock_count,
  output logic [31:0] carrier_integrator_out,
  output logic [31:0] code_correction_out,
  output logic [31:0] carrier_step,
  output logic [31:0] code_step
);

  logic [135:0] state_a;
  logic [135:0] state_b;
  logic [135:0] state_c;

  track_loop_copy u_loop_tmr_a (
    .clk(clk),
    .rst_n(rst_tmr_n[0]),
    .scan_en(scan_en),
    .state(state_a),
    .other_state_1(state_b),
    .other_state_2(state_c),
    .arm(arm),
    .stop(stop),
    .align(align),
    .dump(dump),
    .lock_up(lock_up),
    .integrator_delta(integrator_delta),
    .proportional(proportional),
    .correction_delta(correction_delta),
    .code_proportional(code_proportional),
    .doppler(doppler),
    .carrier_integrator_in(carrier_integrator_in),
    .code_correction_in(code_correction_in),
    .busy(busy),
    .ready(ready),
    .tracking(tracking),
    .lock_count(lock_count),
    .carrier_integrator(carrier_integrator_out),
    .code_correction(code_correction_out),
    .carrier_step(carrier_step),
    .code_step(code_step)
  );

  track_loop_copy u_loop_tmr_b (
    .clk(clk),
    .rst_n(rst_tmr_n[1]),
    .scan_en(scan_en),
    .state(state_b),
    .other_state_1(state_a),
    .other_state_2(state_c),
    .arm(arm),
    .stop(stop),
    .align(align),
    .dump(dump),
    .lock_up(lock_up),
    .integrator_delta(integrator_delta),
    .proportional(proportional),
    .correction_delta(correction_delta),
    .code_proportional(code_proportional),
    .doppler(doppler),
    .carrier_integrator_in(carrier_integrator_in),
    .code_correction_in(code_correction_in),
    .busy(),
    .ready(),
    .tracking(),
    .lock_count(),
    .carrier_integrator(),
    .code_correction(),
    .carrier_step(),
    .code_step()
  );

  track_loop_copy u_loop_tmr_c (
    .clk(clk),
    .rst_n(rst_tmr_n[2]),
    .scan_en(scan_en),
    .state(state_c),
    .other_state_1(state_a),
    .other_state_2(state_b),
    .arm(arm),
    .stop(stop),
    .align(align),
    .dump(dump),
    .lock_up(lock_up),
    .integrator_delta(integrator_delta),
    .proportional(proportional),
    .correction_delta(correction_delta),
    .code_proportional(code_proportional),
    .doppler(doppler),
    .carrier_integrator_in(carrier_integrator_in),
    .code_correction_in(code_correction_in),
    .busy(),
    .ready(),
    .tracking(),
    .lock_count(),
    .carrier_integrator(),
    .code_correction(),
    .carrier_step(),
    .code_step()
  );

endmodule
