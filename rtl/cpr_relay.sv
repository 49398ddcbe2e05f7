// Full-throughput register stage with a skid entry and registered ready
module cpr_relay #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_load;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_load = pop | ~out_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= spare_valid | push;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (push) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~spare_valid;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    // The spare entry follows the input while it is empty, so in_valid reaches only the control registers
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
