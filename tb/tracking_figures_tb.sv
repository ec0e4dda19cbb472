`timescale 1ns/1ps
module tracking_figures_tb;
  import ranging_modem_pkg::*;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [15:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [31:0] link_in_data = '0;
  logic link_in_first = 1'b0;
  logic link_in_valid = 1'b0;
  logic link_in_ready;
  logic [31:0] link_out_data;
  logic link_out_first;
  logic link_out_valid;
  logic link_out_ready = 1'b1;
  logic [136:0] frame_out;
  logic [7:0] scan_out;

  ranging_modem dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .epoch_strobe(epoch_strobe),
    .link_in_data(link_in_data),
    .link_in_first(link_in_first),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_out_data(link_out_data),
    .link_out_first(link_out_first),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .frame_in(137'd0),
    .frame_out(frame_out),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // CLOCKS
  // Core at 7.52 ns, fabric at 20 ns with an odd offset
  always #3.76 clk_core = ~clk_core;

  initial begin
    #7.3;
    forever #10.0 clk_fabric = ~clk_fabric;
  end

  // Cycle n starts at core edge n. An input for cycle n is driven at its falling
  // edge and taken by the edge that ends it.
  longint edge_count = 0;
  always @(posedge clk_core) edge_count++;

  // SETTINGS
  string event_path;
  string record_path;
  int slots = 1;
  int burst = 48;                      // in units of 1,024 samples
  int guard = 5000;
  int capture_offset = 100;
  int code_state = 'h1A5;
  int loop_word = 'h1637;
  int detect = 128;
  int tail = 3000;
  int record_file;

  // EVENT FILE
  // One event a line, cycle relative to the first played cycle: sample VALUE,
  // strobe, stop (clear run) or reset (core reset of four cycles)
  logic [15:0] sample_at [longint];
  bit strobe_at [longint];
  bit stop_at [longint];
  bit reset_at [longint];
  longint last_event = 0;
  int sample_count = 0;
  int strobe_count = 0;
  int stop_count = 0;
  int reset_count = 0;

  task automatic read_events();
    int fd;
    int fields;
    longint cycle;
    string kind;
    int value;
    fd = $fopen(event_path, "r");
    if (fd == 0) $fatal(1, "cannot open the event file %s", event_path);
    forever begin
      fields = $fscanf(fd, "%d %s %h", cycle, kind, value);
      if (fields != 3) break;
      case (kind)
        "sample": begin
          sample_at[cycle] = 16'(value);
          sample_count++;
        end
        "strobe": begin
          strobe_at[cycle] = 1'b1;
          strobe_count++;
        end
        "stop": begin
          stop_at[cycle] = 1'b1;
          stop_count++;
        end
        "reset": begin
          reset_at[cycle] = 1'b1;
          reset_count++;
        end
        default: $fatal(1, "unknown event %s at cycle %0d", kind, cycle);
      endcase
      if (cycle > last_event) last_event = cycle;
    end
    if (!$feof(fd)) $fatal(1, "unreadable line in %s after cycle %0d", event_path, last_event);
    $fclose(fd);
  endtask

  // LINK IN
  typedef struct {
    logic first;
    logic [31:0] data;
  } word_t;
  word_t inbound [$];

  always @(negedge clk_fabric) begin
    link_in_valid = inbound.size() > 0;
    link_in_first = link_in_valid ? inbound[0].first : 1'b0;
    link_in_data = link_in_valid ? inbound[0].data : 32'h0;
  end

  always @(posedge clk_fabric) begin
    if (link_in_valid && link_in_ready === 1'b1) void'(inbound.pop_front());
  end

  task automatic send(logic first, logic [31:0] data);
    inbound.push_back('{first, data});
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] value);
    send(1'b1, {PKT_CONFIG_WRITE, 20'd0, address});
    send(1'b0, value);
  endtask

  task automatic wait_sent();
    while (inbound.size() > 0) @(posedge clk_fabric);
    repeat (40) @(posedge clk_core);
  endtask

  // LINK OUT
  logic [31:0] packet [$];

  function automatic int packet_length(logic [31:0] header);
    case (header[31:28])
      PKT_SEARCH_RESULT: return 3;
      PKT_TIME_TAG: return 4;
      PKT_READ_DATA: return (header[27:24] == PKT_LINK_READ) ? 9 : 2;
      default: return 1;
    endcase
  endfunction

  function automatic void write_packet();
    string words;
    case (packet[0][31:28])
      PKT_TIME_TAG:
        $fdisplay(record_file, "TAG slot=%0d valid=%0d lost=%0d epoch=%0d cycles=%0d chips=%0d fraction=%0d carrier=%0d",
                  packet[0][27:20], packet[0][19], packet[0][18], packet[0][15:0], packet[1][31:16],
                  packet[1][9:0], packet[2], packet[3]);
      PKT_SEARCH_RESULT:
        $fdisplay(record_file, "RESULT slot=%0d link=%0d flags=%0d index=%0d metric=%0d sum=%0d",
                  packet[0][27:20], packet[0][19:14], packet[0][2:0], packet[1][26:16], packet[1][12:0],
                  packet[2][23:0]);
      default: begin
        words = "";
        foreach (packet[k]) words = {words, $sformatf(" %h", packet[k])};
        $fdisplay(record_file, "PACKET words=%s", words);
      end
    endcase
    packet = {};
  endfunction

  always @(posedge clk_fabric) begin
    if (link_out_valid === 1'b1 && link_out_ready) begin
      if (link_out_first === 1'b1 && packet.size() > 0) write_packet();
      packet.push_back(link_out_data);
      if (packet.size() >= packet_length(packet[0])) write_packet();
    end
  end

  // PLAYING
  bit playing = 1'b0;
  longint origin = 0;

  task automatic stop_run();
    config_write(REG_CONTROL, {16'd0, 8'(slots - 1), 8'd0});
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  always @(negedge clk_core) begin
    longint t;
    t = edge_count - origin;
    sample_valid = playing && sample_at.exists(t);
    sample_data = sample_valid ? sample_at[t] : 16'h0;
    epoch_strobe = playing && strobe_at.exists(t);
    if (playing && stop_at.exists(t)) stop_run();
    if (playing && reset_at.exists(t)) fork core_reset(); join_none
  end

  // SLOTS
  // Slot s runs on link s + 1, whose record starts the loops from zero
  function automatic logic [31:0] schedule_entry(int link);
    return {8'(burst), 16'(guard), 2'b00, 6'(link)};
  endfunction

  task automatic load_link(int link);
    logic [63:0] record [4];
    record[0] = {38'd0, 10'(code_state), 16'(capture_offset)};
    record[1] = '0;
    record[2] = '0;
    record[3] = '0;
    send(1'b1, {PKT_LINK_WRITE, 22'd0, 6'(link)});
    for (int k = 0; k < 4; k++) begin
      send(1'b0, record[k][31:0]);
      send(1'b0, record[k][63:32]);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("events=%s", event_path)) $fatal(1, "no +events");
    if (!$value$plusargs("record=%s", record_path)) $fatal(1, "no +record");
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("guard=%d", guard));
    void'($value$plusargs("offset=%d", capture_offset));
    void'($value$plusargs("code=%h", code_state));
    void'($value$plusargs("loop=%h", loop_word));
    void'($value$plusargs("detect=%d", detect));
    void'($value$plusargs("tail=%d", tail));
    read_events();
    record_file = $fopen(record_path, "w");
    if (record_file == 0) $fatal(1, "cannot write %s", record_path);

    // resets
    repeat (8) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fabric);

    // tables, registers and the run
    for (int s = 0; s < slots; s++) begin
      send(1'b1, {PKT_SCHEDULE_WRITE, 20'd0, 8'(s)});
      send(1'b0, schedule_entry(s + 1));
      load_link(s + 1);
    end
    config_write(REG_DETECT, 32'(detect));
    config_write(REG_LOOP, 32'(loop_word));
    wait_sent();
    config_write(REG_CONTROL, {16'd0, 8'(slots - 1), 8'd1});
    wait_sent();

    // The first sample comes well after the guard, so it is burst sample 0
    @(negedge clk_core);
    origin = edge_count + guard + 200;
    playing = 1'b1;
    $fdisplay(record_file, "ORIGIN cycle=%0d", origin);
    while (edge_count < origin + last_event + tail) @(negedge clk_core);
    $fdisplay(record_file, "PLAYED samples=%0d strobes=%0d stops=%0d resets=%0d", sample_count, strobe_count,
              stop_count, reset_count);
    $fdisplay(record_file, "DONE cycle=%0d", edge_count);
    $fclose(record_file);
    $finish;
  end

endmodule
