// The triplication reset synchronizers with the sequencer triplets that they reset.
module reset_sequencer
  import ranging_modem_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic in_first,
  input  logic fabric_reset_seen,
  input  logic reply_pending,
  input  logic parser_grant,
  input  logic parser_done,
  input  logic tag_dropped,
  input  logic schedule_grant,
  input  logic schedule_done,
  input  logic schedule_valid,
  input  logic [15:0] entry_guard,
  input  logic [7:0] entry_burst,
  input  logic record_grant,
  input  logic record_done,
  input  logic record_valid,
  input  logic [15:0] capture_offset,
  input  logic writeback_grant,
  input  logic load_hit,
  input  logic sample_valid,
  input  logic code_done,
  input  logic transform_done,
  input  logic capture_done,
  input  logic peak_valid,
  input  logic detected,
  input  logic result_ready,
  input  logic tracking,
  output logic in_ready,
  output logic payload_write,
  output logic [2:0] payload_index,
  output logic parser_request,
  output logic register_read,
  output logic [2:0] packet_type,
  output logic [7:0] packet_address,
  output logic control_run,
  output logic [7:0] control_last_slot,
  output logic [7:0] threshold,
  output logic [15:0] loop,
  output logic [7:0] packet_error_count,
  output logic [7:0] dropped_tag_count,
  output logic schedule_request,
  output logic record_request,
  output logic writeback_request,
  output logic entry_report,
  output logic record_report,
  output logic short_guard,
  output logic code_start,
  output logic start_code,
  output logic capture_start,
  output logic start_search,
  output logic peak_capture,
  output logic product_capture,
  output logic detect_capture,
  output logic track_arm,
  output logic track_stop,
  output logic result_push,
  output logic [7:0] slot,
  output logic running,
  output logic [15:0] sample_index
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

  sequencer_triplets u_triplets (.*);

endmodule
