// The triplication reset synchronizers with the tracking loop triplet that they reset.
module reset_loop
  import ranging_modem_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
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

  logic [2:0] rst_tmr_n;

  reset_sync u_tmr_reset_sync_a (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_tmr_n[0])
  );

  reset_sync u_tmr_reset_sync_b (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_tmr_n[1])
  );

  reset_sync u_tmr_reset_sync_c (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_tmr_n[2])
  );

  loop_triplet u_triplets (.*);

endmodule
