// Coruh-CPR top: AV1 difference-weighted compound reconstruction, luma
module cpr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [127:0] pd_data,
  input  logic         pd_last,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [39:0]  src_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [43:0]  res_data,
  output logic         res_last,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic [63:0]  lvl_data,
  input  logic [1:0]   lvl_type,
  input  logic         lvl_last,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [39:0]  rec_data,
  output logic         rec_last,

  output logic         nbr_valid,
  input  logic         nbr_ready,
  output logic [39:0]  nbr_data,
  output logic         nbr_row,
  output logic         nbr_last,

  output logic         wt_valid,
  input  logic         wt_ready,
  output logic [27:0]  wt_data,
  output logic         wt_last
);

  localparam int FWD_DEPTH = 16;
  localparam int PRED_DEPTH = 32;

  // Chains are stitched in the layout; packets are framed by their headers
  assign scan_out = '0;

  // Reset pipeline
  // The units take a registered copy of rst_n, so the reset fan-out starts from a register.
  // The port handshakes are closed from the first edge with rst_n low until the edge after
  // the units have taken their reset, as the interface specification requires.
  logic         rst_q;
  logic         port_open;
  logic         pd_ready_reg;
  logic         src_ready_reg;
  logic         lvl_ready_reg;
  logic         res_valid_reg;
  logic         wt_valid_reg;
  logic         rec_valid_reg;
  logic         nbr_valid_reg;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    port_open <= rst_n & rst_q;
  end

  assign pd_ready = pd_ready_reg & port_open;
  assign src_ready = src_ready_reg & port_open;
  assign lvl_ready = lvl_ready_reg & port_open;
  assign res_valid = res_valid_reg & port_open;
  assign wt_valid = wt_valid_reg & port_open;
  assign rec_valid = rec_valid_reg & port_open;
  assign nbr_valid = nbr_valid_reg & port_open;

  logic         unused_inputs;
  assign unused_inputs = ^{scan_in, pd_last, lvl_last};

  // Ingress to buffer and forward path
  logic         sq_valid;
  logic [39:0]  sq_data;
  logic         sq_take;
  logic         wb_valid;
  logic         wb_pred;
  logic [127:0] wb_data;
  logic         wb_ready;
  logic         fd_valid;
  logic [1:0]   fd_width;
  logic [1:0]   fd_height;
  logic         fd_tx8;
  logic         fd_polarity;
  logic         fd_next;
  logic         rd_valid;
  logic [1:0]   rd_width;
  logic [1:0]   rd_height;
  logic         rd_polarity;
  logic         rd_next;
  logic         lq_valid;
  logic [1:0]   lq_width;
  logic [1:0]   lq_height;
  logic         lq_tx8;
  logic [12:0]  lq_dc;
  logic [12:0]  lq_ac;
  logic         lq_next;

  cpr_ingress u_ingress (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .pd_valid,
    .pd_ready(pd_ready_reg),
    .pd_data,
    .src_valid,
    .src_ready(src_ready_reg),
    .src_data,
    .sq_valid,
    .sq_data,
    .sq_take,
    .wb_valid,
    .wb_pred,
    .wb_data,
    .wb_ready,
    .fd_valid,
    .fd_width,
    .fd_height,
    .fd_tx8,
    .fd_polarity,
    .fd_next,
    .rd_valid,
    .rd_width,
    .rd_height,
    .rd_polarity,
    .rd_next,
    .lq_valid,
    .lq_width,
    .lq_height,
    .lq_tx8,
    .lq_dc,
    .lq_ac,
    .lq_next
  );

  // Prediction buffer
  logic         fo_valid;
  logic [63:0]  fo_p0;
  logic [63:0]  fo_p1;
  logic         fo_polarity;
  logic         fo_tb_last;
  logic         fo_blk_last;
  logic         fq_pop;
  logic         ro_valid;
  logic [63:0]  ro_p0;
  logic [63:0]  ro_p1;
  logic         ro_polarity;
  logic         rp_pop;

  cpr_pbuf #(
    .FWD_DEPTH(FWD_DEPTH),
    .PRED_DEPTH(PRED_DEPTH)
  ) u_pbuf (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .wb_valid,
    .wb_pred,
    .wb_data,
    .wb_ready,
    .fd_valid,
    .fd_width,
    .fd_height,
    .fd_tx8,
    .fd_polarity,
    .fd_next,
    .rd_valid,
    .rd_width,
    .rd_height,
    .rd_polarity,
    .rd_next,
    .fo_valid,
    .fo_p0,
    .fo_p1,
    .fo_polarity,
    .fo_tb_last,
    .fo_blk_last,
    .fq_pop,
    .ro_valid,
    .ro_p0,
    .ro_p1,
    .ro_polarity,
    .rp_pop
  );

  // Forward mask and blend
  logic         fwd_mask_valid;
  logic [67:0]  fwd_mask_diff;
  logic [63:0]  fwd_mask_p1;
  logic [27:0]  fwd_mask_weight;
  logic [1:0]   fwd_mask_tag;
  logic         fwd_blend_valid;
  logic [39:0]  fwd_blend_pred;
  logic [27:0]  fwd_blend_weight;
  logic [1:0]   fwd_blend_tag;

  cpr_mask #(
    .TAG_WIDTH(2)
  ) u_fwd_mask (
    .clk,
    .rst_n(rst_q),
    .in_valid(fo_valid),
    .in_p0(fo_p0),
    .in_p1(fo_p1),
    .in_polarity(fo_polarity),
    .in_tag({fo_blk_last, fo_tb_last}),
    .out_valid(fwd_mask_valid),
    .out_diff(fwd_mask_diff),
    .out_p1(fwd_mask_p1),
    .out_weight(fwd_mask_weight),
    .out_tag(fwd_mask_tag)
  );

  cpr_blend #(
    .TAG_WIDTH(2)
  ) u_fwd_blend (
    .clk,
    .rst_n(rst_q),
    .in_valid(fwd_mask_valid),
    .in_diff(fwd_mask_diff),
    .in_p1(fwd_mask_p1),
    .in_weight(fwd_mask_weight),
    .in_tag(fwd_mask_tag),
    .out_valid(fwd_blend_valid),
    .out_pred(fwd_blend_pred),
    .out_weight(fwd_blend_weight),
    .out_tag(fwd_blend_tag)
  );

  // Subtractor, residual and weight outputs
  cpr_fwd #(
    .FWD_DEPTH(FWD_DEPTH)
  ) u_fwd (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .bq_valid(fwd_blend_valid),
    .bq_pred(fwd_blend_pred),
    .bq_weight(fwd_blend_weight),
    .bq_tb_last(fwd_blend_tag[0]),
    .bq_blk_last(fwd_blend_tag[1]),
    .fq_pop,
    .sq_valid,
    .sq_data,
    .sq_take,
    .res_valid(res_valid_reg),
    .res_ready,
    .res_data,
    .res_last,
    .wt_valid(wt_valid_reg),
    .wt_ready,
    .wt_data,
    .wt_last
  );

  // Reconstruction mask and blend
  logic         rec_mask_valid;
  logic [67:0]  rec_mask_diff;
  logic [63:0]  rec_mask_p1;
  logic [27:0]  rec_mask_weight;
  logic [0:0]   rec_mask_tag;
  logic         rp_valid;
  logic [39:0]  rp_data;
  logic [27:0]  rec_blend_weight;
  logic [0:0]   rec_blend_tag;

  cpr_mask #(
    .TAG_WIDTH(1)
  ) u_rec_mask (
    .clk,
    .rst_n(rst_q),
    .in_valid(ro_valid),
    .in_p0(ro_p0),
    .in_p1(ro_p1),
    .in_polarity(ro_polarity),
    .in_tag(1'b0),
    .out_valid(rec_mask_valid),
    .out_diff(rec_mask_diff),
    .out_p1(rec_mask_p1),
    .out_weight(rec_mask_weight),
    .out_tag(rec_mask_tag)
  );

  cpr_blend #(
    .TAG_WIDTH(1)
  ) u_rec_blend (
    .clk,
    .rst_n(rst_q),
    .in_valid(rec_mask_valid),
    .in_diff(rec_mask_diff),
    .in_p1(rec_mask_p1),
    .in_weight(rec_mask_weight),
    .in_tag(rec_mask_tag),
    .out_valid(rp_valid),
    .out_pred(rp_data),
    .out_weight(rec_blend_weight),
    .out_tag(rec_blend_tag)
  );

  // Level path
  logic         tb_release;
  logic         tb_release_tx8;
  logic         dq_valid;
  logic [71:0]  dq_data;
  logic [3:0]   dq_beat;
  logic [2:0]   dq_slot;
  logic         dq_tx8;
  logic         dq_row_adst;
  logic [3:0]   dq_tag;

  cpr_dequant u_dequant (
    .clk,
    .rst_n(rst_q),
    .lvl_valid,
    .lvl_ready(lvl_ready_reg),
    .lvl_data,
    .lvl_type,
    .lq_valid,
    .lq_width,
    .lq_height,
    .lq_tx8,
    .lq_dc,
    .lq_ac,
    .lq_next,
    .tb_release,
    .tb_release_tx8,
    .dq_valid,
    .dq_data,
    .dq_beat,
    .dq_slot,
    .dq_tx8,
    .dq_row_adst,
    .dq_tag
  );

  // Row pass and transpose buffer
  logic [1:0]   column_slot;
  logic [2:0]   column_lane;
  logic [127:0] column_data;
  logic [39:0]  tb_info;
  logic         tb_done;

  cpr_itx_row u_itx_row (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .dq_valid,
    .dq_data,
    .dq_beat,
    .dq_slot,
    .dq_tx8,
    .dq_row_adst,
    .dq_tag,
    .column_slot,
    .column_lane,
    .column_data,
    .tb_info,
    .tb_done
  );

  // Column pass and reorder buffer
  localparam int REORDER_SLOTS = 6;
  localparam int REORDER_SLOT_WIDTH = $clog2(REORDER_SLOTS);

  logic         rb_release;
  logic         rb_release_tx8;
  logic [REORDER_SLOT_WIDTH-1:0] rb_read_slot;
  logic [2:0]   rb_read_row;
  logic         rb_read_quad;
  logic [47:0]  rb_quad;
  logic [8*REORDER_SLOTS-1:0] rb_info;
  logic         rb_done;

  cpr_itx_col #(.SLOTS(REORDER_SLOTS)) u_itx_col (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .tb_done,
    .tb_info,
    .column_data,
    .column_slot,
    .column_lane,
    .tb_release,
    .tb_release_tx8,
    .rb_release,
    .rb_release_tx8,
    .rb_read_slot,
    .rb_read_row,
    .rb_read_quad,
    .rb_quad,
    .rb_info,
    .rb_done
  );

  // Add, clip, reconstructed and neighbor outputs
  cpr_recon #(.SLOTS(REORDER_SLOTS)) u_recon (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .rp_valid,
    .rp_data,
    .rp_pop,
    .rb_done,
    .rb_info,
    .rb_quad,
    .rb_read_slot,
    .rb_read_row,
    .rb_read_quad,
    .rb_release,
    .rb_release_tx8,
    .rec_valid(rec_valid_reg),
    .rec_ready,
    .rec_data,
    .rec_last,
    .nbr_valid(nbr_valid_reg),
    .nbr_ready,
    .nbr_data,
    .nbr_row,
    .nbr_last
  );

endmodule
