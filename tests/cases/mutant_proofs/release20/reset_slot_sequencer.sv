// The four core reset synchronizers with the slot sequencer that they reset, wired as in the top.
module reset_slot_sequencer
  import ranging_modem_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic in_first,
  input  logic fabric_reset_seen,
  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,
  output logic out_first,
  output logic schedule_enable,
  output logic schedule_write,
  output logic [7:0] schedule_address,
  output logic [31:0] schedule_write_data,
  input  logic [31:0] schedule_read_data,
  output logic links_enable,
  output logic links_write,
  output logic [7:0] links_address,
  output logic [63:0] links_write_data,
  input  logic [63:0] links_read_data,
  input  logic sample_valid,
  output logic code_start,
  output logic capture_start,
  output logic [9:0] code_state,
  output logic [31:0] doppler,
  output logic [31:0] doppler_rate,
  input  logic code_done,
  input  logic capture_done,
  output logic start_code,
  output logic start_search,
  input  logic transform_done,
  output logic peak_start,
  input  logic peak_valid,
  input  logic [10:0] peak_index,
  input  logic [12:0] peak_metric,
  input  logic [23:0] metric_sum,
  output logic track_arm,
  output logic track_stop,
  output logic [15:0] samples_since_capture,
  output logic [10:0] track_peak_index,
  output logic [31:0] carrier_integrator_in,
  output logic [31:0] code_correction_in,
  output logic [3:0] carrier_shift,
  output logic [3:0] integrator_shift,
  output logic [3:0] code_shift,
  output logic [3:0] lock_threshold,
  input  logic tracking,
  input  logic [31:0] carrier_integrator_out,
  input  logic [31:0] code_correction_out,
  output logic [7:0] slot,
  input  logic tag_valid,
  input  logic [3:0][31:0] tag_words,
  output logic tag_pop,
  input  logic tag_dropped
);

  logic rst_n;
  logic [2:0] rst_tmr_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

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

  slot_sequencer u_sequencer (.*);

endmodule
