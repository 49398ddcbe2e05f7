// Column pass of the inverse transform and the reorder buffer. Once a transform block is complete in the
// transpose buffer and the reorder buffer has room for it, its columns are issued one per cycle without a
// break, so the pass never stalls inside a transform block. Each column goes through the shared 1-D
// datapath with a final Round2 by 4 and is written into the reorder buffer, which reconstruction reads by
// quads. Like the transpose buffer, it is a ring of four slots of four rows (two per 8x8 block).
module cpr_itx_col (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tb_done,
  input  logic [19:0]  tb_info,
  input  logic [127:0] column_data,
  output logic [1:0]   column_slot,
  output logic [2:0]   column_index,
  output logic         tb_release,
  output logic         tb_release_tx8,

  input  logic         rb_release,
  input  logic         rb_release_tx8,
  input  logic [1:0]   rb_read_slot,
  input  logic [2:0]   rb_read_row,
  input  logic         rb_read_quad,
  output logic [47:0]  rb_quad,
  output logic [15:0]  rb_info,
  output logic         rb_done
);

  localparam int INPUT_WIDTH = 16;
  localparam int OUTPUT_WIDTH = INPUT_WIDTH - 2;

  // issue control
  logic [2:0] tb_full;
  logic [2:0] rb_free;
  logic       active;
  logic [2:0] next_index;
  logic [1:0] write_slot;
  logic       issue;
  logic       start;
  logic       last_column;
  logic [4:0] info;
  logic [2:0] size;

  assign info = tb_info[5*column_slot +: 5];
  assign size = info[4] ? 3'd2 : 3'd1;
  assign issue = active || (tb_full != 3'd0 && rb_free >= size);
  assign start = issue && !active;
  assign column_index = active ? next_index : 3'd0;
  assign last_column = column_index == (info[4] ? 3'd7 : 3'd3);
  assign tb_release = issue && last_column;
  assign tb_release_tx8 = info[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_full <= '0;
      rb_free <= 3'd4;
      active <= 1'b0;
      next_index <= '0;
      column_slot <= '0;
      write_slot <= '0;
    end else begin
      tb_full <= tb_full + 3'(tb_done) - 3'(start);
      rb_free <= rb_free + (rb_release ? (rb_release_tx8 ? 3'd2 : 3'd1) : 3'd0) - (start ? size : 3'd0);
      if (issue) begin
        active <= !last_column;
        next_index <= column_index + 3'd1;
      end
      if (tb_release) begin
        column_slot <= column_slot + size[1:0];
        write_slot <= write_slot + size[1:0];
      end
    end
  end

  // column input register
  logic         column_valid;
  logic [127:0] column_q;
  logic [1:0]   column_mode;
  logic [9:0]   column_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= issue;
  end

  always_ff @(posedge clk) begin
    column_q <= column_data;
    column_mode <= {info[4], info[3]};
    column_tag <= {write_slot, column_index, last_column, info[4], info[2:0]};
  end

  // 1-D transform
  logic                      transform_valid;
  logic [9:0]                transform_tag;
  logic [8*OUTPUT_WIDTH-1:0] transform_data;

  cpr_itx_1d #(
    .INPUT_WIDTH  (INPUT_WIDTH),
    .OUTPUT_WIDTH (OUTPUT_WIDTH),
    .TAG_WIDTH    (10),
    .SHIFT4       (4),
    .SHIFT8       (4)
  ) transform (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (column_valid),
    .in_mode   (column_mode),
    .in_tag    (column_tag),
    .in_data   (column_q),
    .out_valid (transform_valid),
    .out_tag   (transform_tag),
    .out_data  (transform_data)
  );

  // saturate to 12 bits, exact after the final clip because the prediction is 0 to 1023
  logic [95:0] saturated;

  for (genvar row = 0; row < 8; row++) begin : saturate
    logic signed [OUTPUT_WIDTH-1:0] value;
    assign value = $signed(transform_data[row*OUTPUT_WIDTH +: OUTPUT_WIDTH]);
    assign saturated[12*row +: 12] = (value > OUTPUT_WIDTH'(2047)) ? 12'h7ff
                                   : (value < -OUTPUT_WIDTH'(2048)) ? 12'h800 : value[11:0];
  end

  // reorder buffer, one clock gate per column of each slot
  logic [47:0] buffer [4][8];
  logic [3:0]  block_info [4];
  logic [1:0]  first_slot;
  logic        block_tx8;

  assign first_slot = transform_tag[9:8];
  assign block_tx8 = transform_tag[3];

  for (genvar slot = 0; slot < 4; slot++) begin : storage_slot
    logic        upper;
    logic        covered;

    // an 8x8 block puts rows 4 to 7 into the slot after its first
    assign upper = first_slot != slot[1:0];
    assign covered = !upper || (block_tx8 && first_slot + 2'd1 == slot[1:0]);

    for (genvar column = 0; column < 8; column++) begin : storage_column
      logic        write;
      logic        gated_clk;
      logic [47:0] stored;

      assign write = transform_valid && covered && transform_tag[7:5] == column[2:0];

      cpr_clock_gate gate (
        .clk     (clk),
        .enable  (write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= upper ? saturated[95:48] : saturated[47:0];
      end

      assign buffer[slot][column] = stored;
    end
  end

  assign rb_done = transform_valid && transform_tag[4];

  always_ff @(posedge clk) begin
    if (rb_done)
      block_info[first_slot] <= transform_tag[3:0];
  end

  assign rb_info = {block_info[3], block_info[2], block_info[1], block_info[0]};

  // quad read
  logic [1:0] read_slot;
  assign read_slot = rb_read_slot + {1'b0, rb_read_row[2]};

  for (genvar lane = 0; lane < 4; lane++) begin : read
    assign rb_quad[12*lane +: 12] = buffer[read_slot][{rb_read_quad, 2'(lane)}][12*rb_read_row[1:0] +: 12];
  end

endmodule
