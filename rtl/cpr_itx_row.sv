// Row pass of the inverse transform and the transpose buffer. An 8-point row arrives as two level beats
// (the left half is held for one beat), a 4-point row as one. Rows go through the shared 1-D datapath
// with a final Round2 by 1 (8x8) or 0 (4x4), are clamped to 16 bits and written into the transpose
// buffer, which the column pass reads a column at a time. The buffer is a ring of four slots of four rows.
// An 8x8 block fills two slots, and a 4x4 block the left or right half of one, so the buffer holds two
// 8x8 blocks or eight 4x4 blocks. The level side assigns the quarters.
module cpr_itx_row (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dq_valid,
  input  logic [71:0]  dq_data,
  input  logic [3:0]   dq_beat,
  input  logic [2:0]   dq_slot,
  input  logic         dq_tx8,
  input  logic         dq_row_adst,
  input  logic [3:0]   dq_tag,

  input  logic [1:0]   column_slot,
  input  logic [2:0]   column_lane,
  output logic [127:0] column_data,
  output logic [39:0]  tb_info,
  output logic         tb_done
);

  localparam int INPUT_WIDTH = 18;
  localparam int OUTPUT_WIDTH = INPUT_WIDTH + 2;

  // input assembly
  logic [71:0] left_half;
  logic        row_valid;
  logic [2:0]  row_index;
  logic [3:0]  buffer_row;
  logic        row_last;
  logic [4:0]  info [8];

  always_ff @(posedge clk) begin
    if (dq_valid && dq_tx8 && !dq_beat[0])
      left_half <= dq_data;
  end

  // the row input clamp to 18 bits is the width of the dequantizer output
  assign row_valid = dq_valid && (!dq_tx8 || dq_beat[0]);
  assign row_index = dq_tx8 ? dq_beat[3:1] : {1'b0, dq_beat[1:0]};
  assign row_last = dq_tx8 ? (dq_beat == 4'd15) : (dq_beat[1:0] == 2'd3);

  assign buffer_row = {dq_slot[2:1], 2'b00} + {1'b0, row_index};

  // transform block description per first quarter: {tx8, column adst, right, bottom, block last}
  always_ff @(posedge clk) begin
    if (dq_valid && dq_beat == 4'd0)
      info[dq_slot] <= {dq_tx8, dq_tag};
  end

  assign tb_info = {info[7], info[6], info[5], info[4], info[3], info[2], info[1], info[0]};

  logic [143:0] row_data;
  assign row_data = dq_tx8 ? {dq_data, left_half} : {72'd0, dq_data};

  // 1-D transform
  logic                        transform_valid;
  logic [6:0]                  transform_tag;
  logic [8*OUTPUT_WIDTH-1:0]   transform_data;

  cpr_itx_1d #(
    .INPUT_WIDTH  (INPUT_WIDTH),
    .OUTPUT_WIDTH (OUTPUT_WIDTH),
    .TAG_WIDTH    (7),
    .SHIFT4       (0),
    .SHIFT8       (1)
  ) transform (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid),
    .in_mode   ({dq_tx8, dq_row_adst}),
    .in_tag    ({buffer_row, dq_tx8, dq_slot[0], row_last}),
    .in_data   (row_data),
    .out_valid (transform_valid),
    .out_tag   (transform_tag),
    .out_data  (transform_data)
  );

  // clamp to 16 bits
  logic [127:0] clamped;

  for (genvar lane = 0; lane < 8; lane++) begin : clamp
    logic signed [OUTPUT_WIDTH-1:0] value;
    assign value = $signed(transform_data[lane*OUTPUT_WIDTH +: OUTPUT_WIDTH]);
    assign clamped[16*lane +: 16] = (value > OUTPUT_WIDTH'(32767)) ? 16'h7fff
                                  : (value < -OUTPUT_WIDTH'(32768)) ? 16'h8000 : value[15:0];
  end

  // transpose buffer, one clock gate per half row
  logic [127:0] buffer [16];
  logic         row_tx8;
  logic         row_right;
  logic [63:0]  right_data;

  assign row_tx8 = transform_tag[2];
  assign row_right = transform_tag[1];
  assign right_data = row_tx8 ? clamped[127:64] : clamped[63:0];

  for (genvar row = 0; row < 16; row++) begin : storage
    logic row_write;

    assign row_write = transform_valid && transform_tag[6:3] == row[3:0];

    for (genvar half = 0; half < 2; half++) begin : storage_half
      logic        write;
      logic        gated_clk;
      logic [63:0] stored;

      assign write = row_write && (row_tx8 || row_right == half[0]);

      cpr_clock_gate gate (
        .clk     (clk),
        .enable  (write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= half ? right_data : clamped[63:0];
      end

      assign buffer[row][64*half +: 64] = stored;
    end
  end

  assign tb_done = transform_valid && transform_tag[0];

  // column read
  for (genvar row = 0; row < 8; row++) begin : read
    logic [3:0] source_row;
    assign source_row = {column_slot, 2'b00} + 4'(row);
    assign column_data[16*row +: 16] = buffer[source_row][16*column_lane +: 16];
  end

endmodule
