// West-edge input: prediction and source skids, the packet parser, the quantizer table and the descriptor queue.
// The parser frames packets by their lengths, sends data beats to the prediction buffer and writes one descriptor
// per block header. Three readers walk the descriptor queue in order (forward reader, reconstruction reader and
// level side), and an entry is reused only after all three have moved past it.
module cpr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [127:0] pd_data,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [39:0]  src_data,

  output logic         sq_valid,
  output logic [39:0]  sq_data,
  input  logic         sq_take,

  output logic         wb_valid,
  output logic         wb_pred,
  output logic [127:0] wb_data,
  input  logic         wb_ready,

  output logic         fd_valid,
  output logic [1:0]   fd_width,
  output logic [1:0]   fd_height,
  output logic         fd_tx8,
  output logic         fd_polarity,
  input  logic         fd_next,

  output logic         rd_valid,
  output logic [1:0]   rd_width,
  output logic [1:0]   rd_height,
  output logic         rd_polarity,
  input  logic         rd_next,

  output logic         lq_valid,
  output logic [1:0]   lq_width,
  output logic [1:0]   lq_height,
  output logic         lq_tx8,
  output logic [12:0]  lq_dc,
  output logic [12:0]  lq_ac,
  input  logic         lq_next
);

  // input skids
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;

  cpr_relay #(.WIDTH(128)) pd_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pd_valid),
    .in_ready  (pd_ready),
    .in_data   (pd_data),
    .out_valid (head_valid),
    .out_ready (head_take),
    .out_data  (head_data)
  );

  cpr_relay #(.WIDTH(40)) src_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .in_data   (src_data),
    .out_valid (sq_valid),
    .out_ready (sq_take),
    .out_data  (sq_data)
  );

  // parser
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    BLOCK_DATA,
    CONFIG_LOW,
    CONFIG_HIGH
  } parse_state_t;

  parse_state_t state;
  logic         data_pred;
  logic [8:0]   beats_left;
  logic [8:0]   beats_reload;
  logic         desc_full;
  logic         is_config;
  logic         header_take;
  logic         block_header;
  logic [2:0]   header_size;

  assign is_config = head_data[0];
  assign header_size = {1'b0, head_data[2:1]} + {1'b0, head_data[4:3]};

  always_comb begin
    case (state)
      EXPECT_HEADER: head_take = head_valid & (is_config | ~desc_full);
      BLOCK_DATA:    head_take = head_valid & wb_ready;
      default:       head_take = head_valid;
    endcase
  end

  assign header_take = head_take & (state == EXPECT_HEADER);
  assign block_header = header_take & ~is_config;

  assign wb_valid = head_valid & (state == BLOCK_DATA);
  assign wb_pred = data_pred;
  assign wb_data = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      data_pred <= 1'b0;
      beats_left <= '0;
    end else if (head_take) begin
      case (state)
        EXPECT_HEADER: begin
          state <= is_config ? CONFIG_LOW : BLOCK_DATA;
          data_pred <= 1'b0;
          beats_left <= 9'((10'd8 << header_size) - 10'd1);
        end
        BLOCK_DATA: begin
          if (beats_left != '0) begin
            beats_left <= beats_left - 9'd1;
          end else if (!data_pred) begin
            data_pred <= 1'b1;
            beats_left <= beats_reload;
          end else begin
            state <= EXPECT_HEADER;
          end
        end
        CONFIG_LOW: state <= CONFIG_HIGH;
        default:    state <= EXPECT_HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_header) begin
      beats_reload <= 9'((10'd8 << header_size) - 10'd1);
    end
  end

  // Quantizer table, one gate per configuration beat. Reset opens the gates, so the clear needs no clock enable.
  logic        table_gclk [2];
  logic [12:0] table_dc [8];
  logic [12:0] table_ac [8];

  for (genvar half = 0; half < 2; half++) begin : g_table
    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (head_take && (state == (half == 0 ? CONFIG_LOW : CONFIG_HIGH))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (table_gclk[half])
    );

    for (genvar k = 0; k < 4; k++) begin : g_segment
      logic [12:0] dc;
      logic [12:0] ac;

      always_ff @(posedge table_gclk[half]) begin
        if (!rst_n) begin
          dc <= '0;
          ac <= '0;
        end else begin
          dc <= head_data[26 * k +: 13];
          ac <= head_data[26 * k + 13 +: 13];
        end
      end

      assign table_dc[4 * half + k] = dc;
      assign table_ac[4 * half + k] = ac;
    end
  end

  // descriptor queue
  localparam int DESC_BITS = 32;

  logic [6:0]           desc_write;
  logic [6:0]           fwd_ptr;
  logic [6:0]           rec_ptr;
  logic [6:0]           lvl_ptr;
  logic [6:0]           fwd_ptr_next;
  logic [6:0]           rec_ptr_next;
  logic [6:0]           lvl_ptr_next;
  logic [DESC_BITS-1:0] desc_new;
  logic [DESC_BITS-1:0] desc_entry [64];
  logic [2:0]           segment;

  assign segment = head_data[9:7];
  assign desc_new = {table_ac[segment], table_dc[segment], head_data[6:1]};

  for (genvar e = 0; e < 64; e++) begin : g_desc
    logic                 entry_gclk;
    logic [DESC_BITS-1:0] entry;

    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (block_header && (desc_write[5:0] == 6'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= desc_new;
    end

    assign desc_entry[e] = entry;
  end

  // The queue is full when any reader is a whole lap behind the writer
  assign desc_full = ((desc_write[6] != fwd_ptr[6]) && (desc_write[5:0] == fwd_ptr[5:0]))
                   | ((desc_write[6] != rec_ptr[6]) && (desc_write[5:0] == rec_ptr[5:0]))
                   | ((desc_write[6] != lvl_ptr[6]) && (desc_write[5:0] == lvl_ptr[5:0]));

  assign fwd_ptr_next = fwd_ptr + 7'(fd_next);
  assign rec_ptr_next = rec_ptr + 7'(rd_next);
  assign lvl_ptr_next = lvl_ptr + 7'(lq_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= '0;
      fwd_ptr <= '0;
      rec_ptr <= '0;
      lvl_ptr <= '0;
      fd_valid <= 1'b0;
      rd_valid <= 1'b0;
      lq_valid <= 1'b0;
    end else begin
      desc_write <= desc_write + 7'(block_header);
      fwd_ptr <= fwd_ptr_next;
      rec_ptr <= rec_ptr_next;
      lvl_ptr <= lvl_ptr_next;
      fd_valid <= fwd_ptr_next != desc_write;
      rd_valid <= rec_ptr_next != desc_write;
      lq_valid <= lvl_ptr_next != desc_write;
    end
  end

  // reader outputs
  // Every reader takes only the fields it needs, so some bits of each read stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DESC_BITS-1:0] fwd_desc;
  logic [DESC_BITS-1:0] rec_desc;
  logic [DESC_BITS-1:0] lvl_desc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fwd_desc = desc_entry[fwd_ptr_next[5:0]];
  assign rec_desc = desc_entry[rec_ptr_next[5:0]];
  assign lvl_desc = desc_entry[lvl_ptr_next[5:0]];

  always_ff @(posedge clk) begin
    fd_width <= fwd_desc[1:0];
    fd_height <= fwd_desc[3:2];
    fd_tx8 <= fwd_desc[4];
    fd_polarity <= fwd_desc[5];
    rd_width <= rec_desc[1:0];
    rd_height <= rec_desc[3:2];
    rd_polarity <= rec_desc[5];
    lq_width <= lvl_desc[1:0];
    lq_height <= lvl_desc[3:2];
    lq_tx8 <= lvl_desc[4];
    lq_dc <= lvl_desc[18:6];
    lq_ac <= lvl_desc[31:19];
  end

endmodule
