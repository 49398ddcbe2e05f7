// Clock gate wrapper, held open during reset so gated registers still see it
module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
