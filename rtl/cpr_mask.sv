// Difference weight mask in two stages: the first forms |p0 - p1| without its five low bits, the second
// rounds, clips and applies the polarity. The difference p0 - p1 goes on to the blend.
module cpr_mask #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [63:0]          in_p0,
  input  logic [63:0]          in_p1,
  input  logic                 in_polarity,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [67:0]          out_diff,
  output logic [63:0]          out_p1,
  output logic [27:0]          out_weight,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // distance
  logic [67:0] diff;
  logic [43:0] distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [16:0] a;
      logic signed [16:0] b;
      logic signed [16:0] forward_diff;
      logic [10:0]        reverse_distance;

      a = 17'(signed'(in_p0[16 * i +: 16]));
      b = 17'(signed'(in_p1[16 * i +: 16]));
      forward_diff = a - b;
      reverse_distance = 11'((b - a) >>> 5);
      diff[17 * i +: 17] = forward_diff;
      distance[11 * i +: 11] = forward_diff[16] ? reverse_distance : forward_diff[15:5];
    end
  end

  logic                 mid_valid;
  logic [67:0]          mid_diff;
  logic [63:0]          mid_p1;
  logic [43:0]          mid_distance;
  logic                 mid_polarity;
  logic [TAG_WIDTH-1:0] mid_tag;

  always_ff @(posedge clk) begin
    mid_diff <= diff;
    mid_p1 <= in_p1;
    mid_distance <= distance;
    mid_polarity <= in_polarity;
    mid_tag <= in_tag;
  end

  // Round2 by 6 and the shift by 4 keep distance bits 15:10, rounded up by a carry out of bits 9:5. The clip,
  // the offset of 38 and the polarity fold into one small adder: 64 - m is 26 - step below the clip.
  logic [27:0] weight;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0] high;
      logic       round_up;
      logic       saturate;
      logic [6:0] sum;

      high = mid_distance[11 * i + 5 +: 6];
      round_up = &mid_distance[11 * i +: 5];
      saturate = (high > 6'd26) | ((high == 6'd26) & round_up);
      sum = (mid_polarity ? {1'b0, ~high} : {1'b0, high}) + (mid_polarity ? 7'd26 : 7'd38)
            + 7'(mid_polarity ^ round_up);
      if (saturate) begin
        weight[7 * i +: 7] = mid_polarity ? 7'd0 : 7'd64;
      end else begin
        weight[7 * i +: 7] = mid_polarity ? {1'b0, sum[5:0]} : sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_diff <= mid_diff;
    out_p1 <= mid_p1;
    out_weight <= weight;
    out_tag <= mid_tag;
  end

endmodule
