// Clock gate and SRAM models for the scan and reset simulations

// The enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// The flow swaps every gate for this SLVT gate of four times the drive before the clock tree
module ICGx4_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// Read before write, words read X until written. As in the kit's own model, an idle cycle
// leaves rd_out X, and an access with an unknown control or address spoils every word.
module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] memory [0:255];
  integer    word;

  always @(posedge clk)
    if (ce_in === 1'b0)
      rd_out <= {64{1'bx}};
    else if (ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1) && ^addr_in !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
endmodule
