// Mask blend of two predictions, written as 64 * p1 + w * (p0 - p1) so each pixel needs one multiply.
// The first stage leaves the product in carry-save form, and the second adds, rounds and clips.
module cpr_blend #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [67:0]          in_diff,
  input  logic [63:0]          in_p1,
  input  logic [27:0]          in_weight,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [39:0]          out_pred,
  output logic [27:0]          out_weight,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Products in carry-save form: nine terms (six weight bits of the difference, the 64 case, 64 * p1 and the
  // rounding constant) reduce through four 3:2 levels, so the first stage holds no carry-propagate add.
  logic [24:0]          partial_sum [4];
  logic [24:0]          partial_carry [4];
  logic                 mid_valid;
  logic [27:0]          mid_weight;
  logic [TAG_WIDTH-1:0] mid_tag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [24:0] term [9];
      logic [24:0] level1 [6];
      logic [24:0] level2 [4];
      logic [24:0] level3 [3];
      logic [24:0] diff;
      logic [6:0]  weight;

      diff = 25'(signed'(in_diff[17 * i +: 17]));
      weight = in_weight[7 * i +: 7];
      for (int k = 0; k < 7; k++) begin
        term[k] = weight[k] ? (diff << k) : 25'd0;
      end
      term[7] = 25'(signed'({in_p1[16 * i +: 16], 6'd0}));
      term[8] = 25'd512;

      for (int g = 0; g < 3; g++) begin
        level1[2 * g] = term[3 * g] ^ term[3 * g + 1] ^ term[3 * g + 2];
        level1[2 * g + 1] = ((term[3 * g] & term[3 * g + 1]) | (term[3 * g] & term[3 * g + 2])
                            | (term[3 * g + 1] & term[3 * g + 2])) << 1;
      end
      for (int g = 0; g < 2; g++) begin
        level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
        level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2])
                            | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
      end
      level3[0] = level2[0] ^ level2[1] ^ level2[2];
      level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
      level3[2] = level2[3];
      partial_sum[i] <= level3[0] ^ level3[1] ^ level3[2];
      partial_carry[i] <= ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    end
    mid_weight <= in_weight;
    mid_tag <= in_tag;
  end

  // sum, round, clip
  logic [39:0] pred;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [24:0] sum;
      logic signed [14:0] rounded;

      sum = signed'(partial_sum[i] + partial_carry[i]);
      rounded = 15'(sum >>> 10);
      if (rounded < 15'sd0) begin
        pred[10 * i +: 10] = 10'd0;
      end else if (rounded > 15'sd1023) begin
        pred[10 * i +: 10] = 10'd1023;
      end else begin
        pred[10 * i +: 10] = rounded[9:0];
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
    out_pred <= pred;
    out_weight <= mid_weight;
    out_tag <= mid_tag;
  end

endmodule
