// ============================================================================
// solan_rpb_xcheck_tb.sv Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module solan_rpb_xcheck_tb;

  localparam int MIN_RESET_CYCLES = 16;
  localparam int RUN_CYCLES       = 400;

  localparam logic [1:0] KIND_UNIT          = 2'd0;
  localparam logic [1:0] KIND_PRODUCER      = 2'd1;
  localparam logic [1:0] KIND_CONSUMER      = 2'd2;
  localparam logic [1:0] KIND_CONFIGURATION = 2'd3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk;
  logic [3:0] rx_fclk;
  logic       scan_clk;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = !core_clk;
  end

  // Phases of 131 to 881 ps keep every rx_fclk edge apart from the core_clk
  // edges and from the sampling points of this bench.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      rx_fclk[lane] = 1'b0;
      #(0.631 + 0.25 * lane);
      forever #0.5 rx_fclk[lane] = !rx_fclk[lane];
    end
  end

  // scan_clk is parked low in functional mode. An unknown test_mode then
  // turns each rising edge of core_clk and rx_fclk into an edge to unknown,
  // which every flop still takes.
  initial scan_clk = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic [3:0]    tx_fclk;

  logic [63:0]   in_data    [4];
  logic [7:0]    in_ctrl    [4];
  logic [23:0]   in_req     [4];
  logic [255:0]  out_data   [4];
  logic          out_valid  [4];
  logic [3:0]    out_tag    [4];
  logic          out_err    [4];
  logic [1:0]    out_credit [4];

  solan_rpb dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .rx_fclk     (rx_fclk),
    .in0_data    (in_data[0]),
    .in0_ctrl    (in_ctrl[0]),
    .in0_req     (in_req[0]),
    .in1_data    (in_data[1]),
    .in1_ctrl    (in_ctrl[1]),
    .in1_req     (in_req[1]),
    .in2_data    (in_data[2]),
    .in2_ctrl    (in_ctrl[2]),
    .in2_req     (in_req[2]),
    .in3_data    (in_data[3]),
    .in3_ctrl    (in_ctrl[3]),
    .in3_req     (in_req[3]),
    .tx_fclk     (tx_fclk),
    .out0_data   (out_data[0]),
    .out0_valid  (out_valid[0]),
    .out0_tag    (out_tag[0]),
    .out0_err    (out_err[0]),
    .out0_credit (out_credit[0]),
    .out1_data   (out_data[1]),
    .out1_valid  (out_valid[1]),
    .out1_tag    (out_tag[1]),
    .out1_err    (out_err[1]),
    .out1_credit (out_credit[1]),
    .out2_data   (out_data[2]),
    .out2_valid  (out_valid[2]),
    .out2_tag    (out_tag[2]),
    .out2_err    (out_err[2]),
    .out2_credit (out_credit[2]),
    .out3_data   (out_data[3]),
    .out3_valid  (out_valid[3]),
    .out3_tag    (out_tag[3]),
    .out3_err    (out_err[3]),
    .out3_credit (out_credit[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Outputs, sampled a quarter period after each core_clk edge
  // ==========================================================================

  bit          checking;
  int          errors;

  // Credits held by each lane, and pulses, words and error answers seen
  int          unit_credits     [4];
  int          request_credits  [4];
  int          unit_pulses      [4];
  int          request_pulses   [4];
  int          data_words       [4];
  int          error_words      [4];

  initial begin
    checking = 1'b0;
    errors   = 0;
    for (int lane = 0; lane < 4; lane++) begin
      unit_credits[lane]    = 0;
      request_credits[lane] = 0;
      unit_pulses[lane]     = 0;
      request_pulses[lane]  = 0;
      data_words[lane]      = 0;
      error_words[lane]     = 0;
    end
  end

  always @(posedge core_clk) begin
    #0.25;
    if (checking) begin
      if ($isunknown(scan_out) || $isunknown(tx_fclk)) begin
        errors++;
        if (errors <= 20) $display("XCHECK FAIL %0.3f ns: scan_out %h tx_fclk %b", $realtime, scan_out, tx_fclk);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown({out_valid[lane], out_err[lane], out_tag[lane], out_credit[lane]})) begin
          errors++;
          if (errors <= 20)
            $display("XCHECK FAIL %0.3f ns: lane %0d valid %b err %b tag %b credit %b", $realtime, lane,
                     out_valid[lane], out_err[lane], out_tag[lane], out_credit[lane]);
        end
        else begin
          unit_credits[lane]    += out_credit[lane][0];
          request_credits[lane] += out_credit[lane][1];
          unit_pulses[lane]     += out_credit[lane][0];
          request_pulses[lane]  += out_credit[lane][1];
          if (out_valid[lane] && out_err[lane]) error_words[lane]++;
          if (out_valid[lane] && !out_err[lane]) data_words[lane]++;
        end
      end
    end
  end

  // ==========================================================================
  // Inbound lanes
  // ==========================================================================

  // An idle lane sends 0 only in its two valid bits and the reserved bits,
  // and leaves every field that they do not enable unknown.
  task automatic idle(int lane);
    in_data[lane] = 'x;
    in_ctrl[lane] = {3'b000, 1'b0, 3'bxxx, 1'b0};
    in_req[lane]  = 'x;
  endtask

  task automatic unknown(int lane);
    in_data[lane] = 'x;
    in_ctrl[lane] = 'x;
    in_req[lane]  = 'x;
  endtask

  function automatic logic [63:0] marker(int row, int picture, int column);
    marker        = '0;
    marker[6:0]   = 7'(row);
    marker[9:7]   = 3'(picture);
    marker[20:10] = 11'(column);
  endfunction

  // Picture of 16 columns and 4 CTU rows, four unit and four request credits
  function automatic logic [63:0] configuration();
    configuration        = '0;
    configuration[10:0]  = 11'd16;
    configuration[17:11] = 7'd4;
    configuration[19:18] = 2'd3;
    configuration[21:20] = 2'd3;
  endfunction

  function automatic logic [23:0] request(int tag, int row, int column);
    request        = '0;
    request[3:0]   = 4'(tag);
    request[16:10] = 7'(row);
    request[23:17] = 7'(column);
  endfunction

  bit traffic_start;

  initial traffic_start = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // Static tasks, since Icarus 13 crashes on automatic tasks in a generate
    // block. Each lane calls its own from one process only.

    // Beats are driven 200 ps after an rx_fclk edge and held for one cycle
    task send_beat(logic [1:0] kind, logic last, logic [63:0] data);
      @(posedge rx_fclk[lane]);
      #0.2;
      in_data[lane] = data;
      in_ctrl[lane] = {3'b000, 1'b0, last, kind, 1'b1};
      in_req[lane]  = 'x;
    endtask

    task end_packet();
      @(posedge rx_fclk[lane]);
      #0.2;
      idle(lane);
    endtask

    task send_request(logic [23:0] bits);
      wait (request_credits[lane] > 0);
      request_credits[lane]--;
      @(posedge rx_fclk[lane]);
      #0.2;
      in_data[lane] = 'x;
      in_ctrl[lane] = {3'b000, 1'b1, 3'bxxx, 1'b0};
      in_req[lane]  = bits;
      end_packet();
    endtask

    // Single-beat packet that takes a unit credit
    task send_single(logic [1:0] kind, logic [63:0] data);
      wait (unit_credits[lane] > 0);
      unit_credits[lane]--;
      send_beat(kind, 1'b1, data);
      end_packet();
    endtask

    task send_unit(int row, int column);
      logic [63:0] position;
      wait (unit_credits[lane] > 0);
      unit_credits[lane]--;
      position        = {$urandom, $urandom};
      position[51:48] = 4'(row);
      position[62:52] = 11'(column);
      position[63]    = 1'b0;
      send_beat(KIND_UNIT, 1'b0, {$urandom, $urandom});
      send_beat(KIND_UNIT, 1'b0, {$urandom, $urandom});
      send_beat(KIND_UNIT, 1'b0, {$urandom, $urandom});
      send_beat(KIND_UNIT, 1'b1, position);
      end_packet();
    endtask

    // Link start, configuration on lane 0, two units between producer markers,
    // then one read inside the window and one outside it
    task lane_traffic();
      while (unit_pulses[lane] == 0) begin
        send_beat(KIND_CONSUMER, 1'b1, marker(lane, 0, 0));
        end_packet();
      end
      if (lane == 0) send_single(KIND_CONFIGURATION, configuration());
      send_single(KIND_PRODUCER, marker(lane, 0, 0));
      send_unit(0, 0);
      send_unit(9, 1);
      send_single(KIND_PRODUCER, marker(lane, 0, 2));
      send_request(request(5, 16 * lane, 0));
      send_request(request(6, 16 * lane, 20));
    endtask

    initial begin
      wait (traffic_start);
      lane_traffic();
    end
  end

  // ==========================================================================
  // Reset and run
  // ==========================================================================

  int reset_cycles;

  initial begin
    reset_cycles = MIN_RESET_CYCLES;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Every input but the clocks and rst_n unknown before and during reset
    rst_n     = 1'b1;
    test_mode = 1'bx;
    scan_en   = 1'bx;
    scan_in   = 'x;
    for (int lane = 0; lane < 4; lane++) unknown(lane);
    repeat (4) @(posedge core_clk);

    // rst_n changes at a falling edge, half a period before it is sampled
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    rst_n     = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    checking  = 1'b1;
    for (int lane = 0; lane < 4; lane++) idle(lane);
    traffic_start = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);

    // The run only counts if every lane got credits and both kinds of answer
    for (int lane = 0; lane < 4; lane++)
      if (unit_pulses[lane] == 0 || request_pulses[lane] == 0 || data_words[lane] == 0 || error_words[lane] == 0) begin
        errors++;
        $display("XCHECK FAIL lane %0d: %0d unit and %0d request credits, %0d words and %0d error answers after reset",
                 lane, unit_pulses[lane], request_pulses[lane], data_words[lane], error_words[lane]);
      end

    if (errors != 0) $fatal(1, "XCHECK FAIL %0d unknown or missing outputs after a reset of %0d cycles", errors, reset_cycles);
    $display("XCHECK PASS reset of %0d cycles, no unknown control output", reset_cycles);
    $finish;
  end

endmodule
