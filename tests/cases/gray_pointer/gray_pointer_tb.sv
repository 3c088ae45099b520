// ============================================================================
// gray_pointer_tb.sv     Elastic-buffer write pointer sequence check
// ============================================================================

`timescale 1ns/1ps

module gray_pointer_tb #(
  parameter int DEPTH = 8
);

  localparam int STEPS = 2 * DEPTH;

  logic        clk;
  logic        rst_n;
  logic        write_valid;
  logic        read_valid;
  logic [95:0] read_entry;

  logic [4:0]  codes [$];
  logic [4:0]  previous;
  int          errors;
  int          writes;

  rpb_elastic_buffer #(
    .DEPTH (DEPTH)
  ) dut (
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_valid (write_valid),
    .write_entry ('0),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .scan_en     (1'b0),
    .read_valid  (read_valid),
    .read_entry  (read_entry)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  function automatic int bits_changed(input logic [4:0] a, input logic [4:0] b);
    return $countones(a ^ b);
  endfunction

  // Every step must change one bit, and a cycle without a write none
  always @(posedge clk) begin
    #0.1;
    if (rst_n) begin
      if (bits_changed(previous, dut.write_pointer) != (write_valid ? 1 : 0)) begin
        errors++;
        $display("FAIL DEPTH=%0d step %0d: %b -> %b", DEPTH, writes, previous, dut.write_pointer);
      end
      if (write_valid) begin
        writes++;
        codes.push_back(dut.write_pointer);
      end
    end
    previous = dut.write_pointer;
  end

  initial begin
    errors      = 0;
    writes      = 0;
    rst_n       = 1'b0;
    write_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    codes.push_back(dut.write_pointer);

    // Three laps back to back, then three with idle cycles between writes
    repeat (3 * STEPS) begin
      @(negedge clk);
      write_valid = 1'b1;
    end
    while (writes < 6 * STEPS) begin
      @(negedge clk);
      write_valid = ($urandom_range(0, 2) != 0);
    end
    @(negedge clk);
    write_valid = 1'b0;
    @(negedge clk);

    // One lap holds 2*DEPTH distinct codes and then repeats
    for (int i = 0; i < STEPS; i++) begin
      for (int j = i + 1; j < STEPS; j++) begin
        if (codes[i] == codes[j]) begin
          errors++;
          $display("FAIL DEPTH=%0d codes %0d and %0d are both %b", DEPTH, i, j, codes[i]);
        end
      end
    end
    for (int i = STEPS; i < codes.size(); i++) begin
      if (codes[i] != codes[i - STEPS]) begin
        errors++;
        $display("FAIL DEPTH=%0d code %0d is %b, one lap earlier %b", DEPTH, i, codes[i], codes[i - STEPS]);
      end
    end

    if (errors == 0) begin
      $display("PASS DEPTH=%0d %0d steps over %0d codes", DEPTH, writes, STEPS);
    end else begin
      $fatal(1, "FAIL DEPTH=%0d %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
