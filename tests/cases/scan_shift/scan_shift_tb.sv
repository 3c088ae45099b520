// ============================================================================
// scan_shift_tb.sv       Shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARE    = 256;
  localparam int MAX_CYCLES = MAX_LENGTH + COMPARE;
  localparam int SNAPSHOTS  = 32;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int     length   [CHAINS];
  int     inverted [CHAINS];
  string  domain   [CHAINS];
  int     cycles;
  bit     table_ok;

  // Each line of the table holds chain, domain, length and inversion (0 or 1)
  task automatic read_chain_table();
    string  path;
    int     file;
    int     fields;
    int     chain;
    string  name;
    int     chain_length;
    int     chain_inverted;
    bit     seen [CHAINS];

    table_ok = 1'b1;
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains=FILE");
      table_ok = 1'b0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot open %s", path);
      table_ok = 1'b0;
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %d\n", chain, name, chain_length, chain_inverted);
      if (fields != 4 || chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1) begin
        $display("SCAN SHIFT FAIL bad line in %s", path);
        table_ok = 1'b0;
        break;
      end
      seen[chain]     = 1'b1;
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted;
      domain[chain]   = name;
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (!seen[i]) begin
        $display("SCAN SHIFT FAIL chain %0d missing from %s", i, path);
        table_ok = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_clk;
  logic [3:0]    rx_fclk;
  logic          scan_clk;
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
  // Shift mode
  // ==========================================================================

  // test_mode and scan_en are set before the first scan_clk edge and never
  // change, so every root mux passes scan_clk and every clock gate is open.
  // The functional clocks are parked low. rst_n is held asserted, which the
  // shift must not depend on because the reset is synchronous and SE selects
  // SI at every flop.
  initial begin
    core_clk  = 1'b0;
    rx_fclk   = 4'b0000;
    scan_clk  = 1'b0;
    rst_n     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 16'h0000;
    for (int lane = 0; lane < 4; lane++) begin
      in_data[lane] = 64'd0;
      in_ctrl[lane] = 8'd0;
      in_req[lane]  = 24'd0;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One PRBS31 generator per chain, each from its own seed, so that two
  // chains of equal length swapped at the pins would also be caught.
  logic [30:0]  prbs [CHAINS];
  logic         driven   [CHAINS][MAX_CYCLES];
  logic         observed [CHAINS][MAX_CYCLES];

  function automatic logic prbs_step(int chain);
    logic bit_out;
    bit_out     = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is sampled, and scan_in changed, 1 ns after each falling edge.
  // The sample taken before rising edge n holds the bit driven before edge
  // n - length. The listed flops are sampled at the same point in each of
  // the last SNAPSHOTS cycles.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      if (cycle >= cycles - SNAPSHOTS) begin
        sample_flops(cycle - (cycles - SNAPSHOTS));
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        driven[chain][cycle]   = prbs_step(chain);
        scan_in[chain]         = driven[chain][cycle];
      end
      #1.5;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Flop states
  // ==========================================================================

  // The run script writes sample_flops() from the chain file. It copies the
  // QN of the flop at each listed position into one bit of flop_state.
  logic [SNAPSHOTS-1:0]  flop_state [CHAINS][MAX_LENGTH];

  `include "chain_flops.svh"

  // ==========================================================================
  // Check
  // ==========================================================================

  // Samples after the flush that differ from the bits driven delay cycles
  // earlier, counted up to limit
  function automatic int mismatches(int chain, int delay, int invert, int limit);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles && count < limit; cycle++) begin
      if (observed[chain][cycle] !== (driven[chain][cycle - delay] ^ invert[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_mismatch(int chain);
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (driven[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // Before rising edge n the flop at position p holds the bit driven before
  // edge n - 1 - p, inverted once by each of its p + 1 flops.
  function automatic bit holds_expected(int chain, int position);
    int  cycle;
    bit  match;
    match = 1'b1;
    for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
      cycle = cycles - SNAPSHOTS + snapshot;
      if (flop_state[chain][position][snapshot] !== (driven[chain][cycle - 1 - position] ^ !position[0])) begin
        match = 1'b0;
      end
    end
    return match;
  endfunction

  function automatic int wrong_positions(int chain);
    int count;
    count = 0;
    for (int position = 0; position < length[chain]; position++) begin
      if (!holds_expected(chain, position)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_wrong_position(int chain);
    for (int position = 0; position < length[chain]; position++) begin
      if (!holds_expected(chain, position)) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Icarus gives $isunknown() of an array element as 1 whatever its value,
  // so each sample is compared with 0 and 1 instead.
  function automatic int unknowns(int chain);
    int count;
    count = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // A failing chain is searched for the delay and inversion that it does
  // show, with at least COMPARE samples behind each candidate.
  function automatic string seen_as(int chain);
    string  text;
    text = "shows no consistent length";
    for (int delay = cycles - COMPARE; delay > 0; delay--) begin
      if (mismatches(chain, delay, 0, 1) == 0) begin
        text = $sformatf("shows length %0d, inverted no", delay);
      end
      if (mismatches(chain, delay, 1, 1) == 0) begin
        text = $sformatf("shows length %0d, inverted yes", delay);
      end
    end
    return text;
  endfunction

  initial begin
    int     longest;
    int     failed;
    int     errors;
    int     first;
    int     unknown;
    int     wrong;
    string  seen;
    string  result;

    read_chain_table();
    if (!table_ok) begin
      $finish;
    end

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN SHIFT FAIL a chain of %0d flops is longer than the bench takes", longest);
      $finish;
    end
    cycles = longest + COMPARE;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h1234567 + 31'h2468ACF * 31'(chain + 1);
    end

    shift();

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors  = mismatches(chain, length[chain], inverted[chain], cycles);
      first   = first_mismatch(chain);
      unknown = unknowns(chain);
      wrong   = wrong_positions(chain);
      result  = "PASS";
      if (errors != 0 || wrong != 0) begin
        failed++;
        result = "FAIL";
      end
      if (errors != 0) begin
        seen   = seen_as(chain);
        result = $sformatf("%s, %0d samples differ, %0d unknown, first at cycle %0d, %s",
                           result, errors, unknown, first, seen);
      end
      if (wrong != 0) begin
        first  = first_wrong_position(chain);
        result = $sformatf("%s, %0d positions hold a wrong bit, first at position %0d",
                           result, wrong, first);
      end
      $display("SCAN chain %2d  %-9s  length %5d  inverted %-3s  compared %5d  %s",
               chain, domain[chain], length[chain], inverted[chain] ? "yes" : "no",
               cycles - length[chain], result);
    end

    // Final state, after the last rising edge
    #1;
    if ($isunknown(scan_out)) begin
      failed++;
      $display("SCAN SHIFT FAIL scan_out %b after the flush", scan_out);
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles of scan_clk", CHAINS, cycles);
    end
    else begin
      $display("SCAN SHIFT FAIL %0d of %0d checks", failed, CHAINS + 1);
    end
    $finish;
  end

endmodule
