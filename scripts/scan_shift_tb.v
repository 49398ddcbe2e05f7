// Scan shift testbench for the cpr gate netlist
`timescale 1ns/1ps
module scan_shift_tb;
  reg        clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  integer    cycles;
  integer    seed;
  integer    cycle;

  cpr dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pd_valid  (1'b0),
    .pd_data   (128'd0),
    .pd_last   (1'b0),
    .src_valid (1'b0),
    .src_data  (40'd0),
    .res_ready (1'b0),
    .lvl_valid (1'b0),
    .lvl_data  (64'd0),
    .lvl_type  (2'd0),
    .lvl_last  (1'b0),
    .rec_ready (1'b0),
    .nbr_ready (1'b0),
    .wt_ready  (1'b0)
  );

  // One line a cycle, sampled just before the rising edge: cycle, scan_in, scan_out
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      #4 $display("%0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("done");
    $finish;
  end
endmodule
