// Reconstruction. Blended prediction quads wait in a 32-quad FIFO whose space the reconstruction reader
// holds as credits, one returned on rp_pop for every quad used. A complete transform block in the reorder
// buffer is read in raster quad order into a stage register beside its prediction, added and clipped in the
// next cycle, and the quad goes to a two-entry rec output buffer together with the neighbor beats it
// completes. Those beats enter the neighbor queue when the rec beat is transferred, the column beat ahead of
// the row beat. Reads wait for room in both outputs, so the registered state alone decides them and the
// ready inputs only steer the output registers.
module cpr_recon #(
  parameter int SLOTS = 6,
  parameter int SLOT_WIDTH = $clog2(SLOTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rp_valid,
  input  logic [39:0] rp_data,
  output logic        rp_pop,

  input  logic        rb_done,
  input  logic [8*SLOTS-1:0] rb_info,
  input  logic [47:0] rb_quad,
  output logic [SLOT_WIDTH-1:0] rb_read_slot,
  output logic [2:0]  rb_read_row,
  output logic        rb_read_quad,
  output logic        rb_release,
  output logic        rb_release_tx8,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [39:0] rec_data,
  output logic        rec_last,

  output logic        nbr_valid,
  input  logic        nbr_ready,
  output logic [39:0] nbr_data,
  output logic        nbr_row,
  output logic        nbr_last
);

  localparam int NEIGHBOR_DEPTH = 6;

  // prediction FIFO, one clock gate per entry
  logic [39:0] prediction [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  prediction_count;
  logic        read;

  for (genvar entry = 0; entry < 32; entry++) begin : fifo_entry
    logic gated_clk;

    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (rp_valid && write_pointer == entry[4:0]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [39:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= rp_data;
    end

    assign prediction[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      prediction_count <= '0;
      rp_pop <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(rp_valid);
      read_pointer <= read_pointer + 5'(read);
      prediction_count <= prediction_count + 6'(rp_valid) - 6'(read);
      rp_pop <= read;
    end
  end

  localparam int QUARTERS = 2 * SLOTS;
  localparam int QUARTER_WIDTH = SLOT_WIDTH + 1;

  // reorder buffer read position, in quarters of a slot pair
  logic [QUARTER_WIDTH:0]   rb_full;
  logic [QUARTER_WIDTH-1:0] read_quarter;
  logic [QUARTER_WIDTH:0]   read_sum;
  logic [3:0] quad;
  logic [3:0] info;
  logic       tx8;
  logic       last_quad;
  logic [2:0] row;

  assign info = rb_info[4*read_quarter +: 4];
  assign tx8 = info[3];
  assign row = tx8 ? quad[3:1] : {1'b0, quad[1:0]};
  assign last_quad = tx8 ? (quad == 4'd15) : (quad[1:0] == 2'd3);
  assign rb_read_slot = read_quarter[QUARTER_WIDTH-1:1];
  assign read_sum = read_quarter + (QUARTER_WIDTH+1)'(tx8 ? 3'd4 : 3'd1);
  assign rb_read_row = row;
  assign rb_read_quad = tx8 ? quad[0] : read_quarter[0];
  assign rb_release = read && last_quad;
  assign rb_release_tx8 = tx8;

  // Output space. The stage register counts as a third rec entry: it holds its quad while both rec entries
  // are full, so a read needs only one free place among the three.
  logic [1:0] rec_valid_q;
  logic       stage_valid;
  logic       stage_move;
  logic [2:0] neighbor_reserved;
  logic       rec_pop;
  logic       neighbor_pop;

  assign read = (rb_full != '0) && (prediction_count != 6'd0) && !(stage_valid && rec_valid_q[1])
             && (neighbor_reserved <= 3'(NEIGHBOR_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_full <= '0;
      quad <= '0;
      read_quarter <= '0;
    end else begin
      rb_full <= rb_full + (QUARTER_WIDTH+1)'(rb_done) - (QUARTER_WIDTH+1)'(rb_release);
      if (read)
        quad <= last_quad ? 4'd0 : quad + 4'd1;
      if (rb_release)
        read_quarter <= QUARTER_WIDTH'(read_sum >= (QUARTER_WIDTH+1)'(QUARTERS)
                                      ? read_sum - (QUARTER_WIDTH+1)'(QUARTERS) : read_sum);
    end
  end

  // neighbor beats completed by this quad
  logic right_quad;
  logic column_complete;
  logic row_complete;
  logic block_last;

  assign right_quad = info[2] && (!tx8 || quad[0]);
  assign column_complete = right_quad && row[1:0] == 2'd3;
  assign row_complete = info[1] && row == (tx8 ? 3'd7 : 3'd3);
  assign block_last = info[0] && last_quad;

  // Stage register. The reorder and prediction reads end here, and the add starts from flops in the next cycle.
  logic [47:0] stage_residual;
  logic [39:0] stage_prediction;
  logic        stage_last;
  logic        stage_column;
  logic        stage_row;
  logic        stage_keep;
  logic [1:0]  stage_index;

  assign stage_move = stage_valid && (!rec_valid_q[1] || rec_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read || (stage_valid && !stage_move);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      stage_residual <= rb_quad;
      stage_prediction <= prediction[read_pointer];
      stage_last <= block_last;
      stage_column <= column_complete;
      stage_row <= row_complete;
      stage_keep <= right_quad && row[1:0] != 2'd3;
      stage_index <= row[1:0];
    end
  end

  // add and clip
  logic [39:0] pixels;

  for (genvar lane = 0; lane < 4; lane++) begin : add
    logic signed [12:0] sum;
    assign sum = $signed({3'b000, stage_prediction[10*lane +: 10]})
               + $signed({stage_residual[12*lane + 11], stage_residual[12*lane +: 12]});
    assign pixels[10*lane +: 10] = sum[12] ? 10'd0 : (sum[11:10] != 2'b00) ? 10'd1023 : sum[9:0];
  end

  // Right column pixels of rows 0 to 2 of each group of four. A held stage writes the same value again.
  logic [9:0] column_pixels [3];

  always_ff @(posedge clk) begin
    if (stage_valid && stage_keep)
      column_pixels[stage_index] <= pixels[39:30];
  end

  // rec output buffer: entry 0 drives the port
  typedef struct packed {
    logic [39:0] data;
    logic        last;
    logic        column;
    logic [39:0] column_data;
    logic        row;
  } rec_entry_t;

  rec_entry_t rec_entry [2];
  rec_entry_t rec_new;

  assign rec_new = '{
    data: pixels,
    last: stage_last,
    column: stage_column,
    column_data: {pixels[39:30], column_pixels[2], column_pixels[1], column_pixels[0]},
    row: stage_row
  };
  assign rec_valid = rec_valid_q[0];
  assign rec_data = rec_entry[0].data;
  assign rec_last = rec_entry[0].last;
  assign rec_pop = rec_valid_q[0] && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q <= '0;
    end else begin
      case ({stage_move, rec_pop})
        2'b10: rec_valid_q <= {rec_valid_q[0], 1'b1};
        2'b01: rec_valid_q <= {1'b0, rec_valid_q[1]};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop || !rec_valid_q[0])
      rec_entry[0] <= rec_valid_q[1] ? rec_entry[1] : rec_new;
    if (stage_move && rec_valid_q[0] && (rec_valid_q[1] || !rec_pop))
      rec_entry[1] <= rec_new;
  end

  // neighbor queue: entry 0 drives the port, up to two beats enter per cycle
  typedef struct packed {
    logic [39:0] data;
    logic        row;
    logic        last;
  } neighbor_entry_t;

  neighbor_entry_t neighbor [NEIGHBOR_DEPTH];
  neighbor_entry_t neighbor_next [NEIGHBOR_DEPTH];
  logic       neighbor_valid;
  logic [2:0] neighbor_count;
  logic [2:0] neighbor_count_next;
  logic       push_column;
  logic       push_row;

  assign push_column = rec_pop && rec_entry[0].column;
  assign push_row = rec_pop && rec_entry[0].row;
  assign neighbor_pop = neighbor_valid && nbr_ready;
  assign nbr_valid = neighbor_valid;
  assign nbr_data = neighbor[0].data;
  assign nbr_row = neighbor[0].row;
  assign nbr_last = neighbor[0].last;

  always_comb begin
    neighbor_next = neighbor;
    neighbor_count_next = neighbor_count;
    if (neighbor_pop) begin
      for (int entry = 0; entry < NEIGHBOR_DEPTH - 1; entry++)
        neighbor_next[entry] = neighbor[entry+1];
      neighbor_count_next = neighbor_count - 3'd1;
    end
    if (push_column) begin
      neighbor_next[neighbor_count_next] = '{data: rec_entry[0].column_data, row: 1'b0, last: 1'b0};
      neighbor_count_next = neighbor_count_next + 3'd1;
    end
    if (push_row) begin
      neighbor_next[neighbor_count_next] = '{data: rec_entry[0].data, row: 1'b1, last: rec_entry[0].last};
      neighbor_count_next = neighbor_count_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbor_count <= '0;
      neighbor_valid <= '0;
      neighbor_reserved <= '0;
    end else begin
      neighbor_count <= neighbor_count_next;
      neighbor_valid <= neighbor_count_next != 3'd0;
      neighbor_reserved <= neighbor_reserved + (read ? 3'(column_complete) + 3'(row_complete) : 3'd0)
                         - 3'(neighbor_pop);
    end
  end

  always_ff @(posedge clk) begin
    neighbor <= neighbor_next;
  end

endmodule
