// Column pass of the inverse transform and the reorder buffer. Once a transform block is complete in the
// transpose buffer and the reorder buffer has room for it, its columns are issued one per cycle without a
// break, so the pass never stalls inside a transform block. Each column goes through the shared 1-D
// datapath with a final Round2 by 4 and is written into the reorder buffer, which reconstruction reads by
// quads. It is a ring of six slots of four rows, of which an 8x8 block fills two and a 4x4 block the left or
// right four columns of one. The third 8x8 place holds the quads that wait when an 8x8 block follows 4x4
// blocks, whose turnaround is 16 cycles shorter, so the level input never waits at that change.
module cpr_itx_col #(
  parameter int SLOTS = 6,
  parameter int SLOT_WIDTH = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tb_done,
  input  logic [39:0]  tb_info,
  input  logic [127:0] column_data,
  output logic [1:0]   column_slot,
  output logic [2:0]   column_lane,
  output logic         tb_release,
  output logic         tb_release_tx8,

  input  logic         rb_release,
  input  logic         rb_release_tx8,
  input  logic [SLOT_WIDTH-1:0] rb_read_slot,
  input  logic [2:0]   rb_read_row,
  input  logic         rb_read_quad,
  output logic [47:0]  rb_quad,
  output logic [8*SLOTS-1:0] rb_info,
  output logic         rb_done
);

  localparam int INPUT_WIDTH = 16;
  localparam int OUTPUT_WIDTH = INPUT_WIDTH - 2;

  localparam int QUARTERS = 2 * SLOTS;
  localparam int QUARTER_WIDTH = SLOT_WIDTH + 1;

  // issue control, with buffer space counted in quarters of a slot pair
  logic [3:0]               tb_full;
  logic [QUARTER_WIDTH:0]   rb_free;
  logic                     active;
  logic [2:0]               next_index;
  logic [2:0]               column_quarter;
  logic [QUARTER_WIDTH-1:0] write_quarter;
  logic [QUARTER_WIDTH:0]   write_sum;
  logic [2:0]               column_index;
  logic [2:0]               write_column;
  logic [3:0]               released;
  logic                     issue;
  logic                     start;
  logic                     last_column;
  logic [4:0]               info;
  logic [3:0]               size;

  assign info = tb_info[5*column_quarter +: 5];
  assign size = info[4] ? 4'd4 : 4'd1;
  assign issue = active || (tb_full != 4'd0 && rb_free >= (QUARTER_WIDTH+1)'(size));
  assign start = issue && !active;
  assign column_index = active ? next_index : 3'd0;
  assign column_slot = column_quarter[2:1];
  assign column_lane = info[4] ? column_index : {column_quarter[0], column_index[1:0]};
  assign write_column = info[4] ? column_index : {write_quarter[0], column_index[1:0]};
  assign write_sum = write_quarter + (QUARTER_WIDTH+1)'(size);
  assign released = !rb_release ? 4'd0 : rb_release_tx8 ? 4'd4 : 4'd1;
  assign last_column = column_index == (info[4] ? 3'd7 : 3'd3);
  assign tb_release = issue && last_column;
  assign tb_release_tx8 = info[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_full <= '0;
      rb_free <= (QUARTER_WIDTH+1)'(QUARTERS);
      active <= 1'b0;
      next_index <= '0;
      column_quarter <= '0;
      write_quarter <= '0;
    end else begin
      tb_full <= tb_full + 4'(tb_done) - 4'(start);
      rb_free <= rb_free + (QUARTER_WIDTH+1)'(released) - (QUARTER_WIDTH+1)'(start ? size : 4'd0);
      if (issue) begin
        active <= !last_column;
        next_index <= column_index + 3'd1;
      end
      if (tb_release) begin
        column_quarter <= column_quarter + size[2:0];
        write_quarter <= QUARTER_WIDTH'(write_sum >= (QUARTER_WIDTH+1)'(QUARTERS)
                                       ? write_sum - (QUARTER_WIDTH+1)'(QUARTERS) : write_sum);
      end
    end
  end

  // column input register
  logic         column_valid;
  logic [127:0] column_q;
  logic [1:0]   column_mode;
  logic [QUARTER_WIDTH+7:0] column_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= issue;
  end

  always_ff @(posedge clk) begin
    column_q <= column_data;
    column_mode <= {info[4], info[3]};
    column_tag <= {write_quarter, write_column, last_column, info[4], info[2:0]};
  end

  // 1-D transform
  logic                      transform_valid;
  logic [QUARTER_WIDTH+7:0] transform_tag;
  logic [8*OUTPUT_WIDTH-1:0] transform_data;

  cpr_itx_1d #(
    .INPUT_WIDTH  (INPUT_WIDTH),
    .OUTPUT_WIDTH (OUTPUT_WIDTH),
    .TAG_WIDTH    (QUARTER_WIDTH+8),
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
  logic [47:0]              buffer [SLOTS][8];
  logic [3:0]               block_info [QUARTERS];
  logic [QUARTER_WIDTH-1:0] first_quarter;
  logic [SLOT_WIDTH-1:0]    first_slot;
  logic                     block_tx8;

  assign first_quarter = transform_tag[QUARTER_WIDTH+7:8];
  assign first_slot = first_quarter[QUARTER_WIDTH-1:1];
  assign block_tx8 = transform_tag[3];

  // An 8x8 block starts on a quarter that is a multiple of four, so its second slot never wraps
  for (genvar slot = 0; slot < SLOTS; slot++) begin : storage_slot
    logic        upper;
    logic        covered;

    // an 8x8 block puts rows 4 to 7 into the slot after its first
    assign upper = first_slot != SLOT_WIDTH'(slot);
    assign covered = !upper || (block_tx8 && first_slot + SLOT_WIDTH'(1) == SLOT_WIDTH'(slot));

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
      block_info[first_quarter] <= transform_tag[3:0];
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : info_out
    assign rb_info[4*quarter +: 4] = block_info[quarter];
  end

  // quad read
  logic [SLOT_WIDTH-1:0] read_slot;
  assign read_slot = rb_read_slot + SLOT_WIDTH'(rb_read_row[2]);

  for (genvar lane = 0; lane < 4; lane++) begin : read
    assign rb_quad[12*lane +: 12] = buffer[read_slot][{rb_read_quad, 2'(lane)}][12*rb_read_row[1:0] +: 12];
  end

endmodule
