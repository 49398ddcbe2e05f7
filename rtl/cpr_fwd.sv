// Forward outputs: blended quads wait in a FIFO whose space the forward reader holds as credits, meet their
// source quads, and leave as residual and weight beats. The oldest quad sits in a head register ahead of the
// subtract, so the FIFO read mux ends at a flop. A quad is taken only when both output skids have space, and the
// weight beat then crosses the block through two relay stages to the east edge.
module cpr_fwd #(
  // power of two
  parameter int FWD_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bq_valid,
  input  logic [39:0] bq_pred,
  input  logic [27:0] bq_weight,
  input  logic        bq_tb_last,
  input  logic        bq_blk_last,
  output logic        fq_pop,

  input  logic        sq_valid,
  input  logic [39:0] sq_data,
  output logic        sq_take,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [43:0] res_data,
  output logic        res_last,

  output logic        wt_valid,
  input  logic        wt_ready,
  output logic [27:0] wt_data,
  output logic        wt_last
);

  localparam int PTR_BITS = $clog2(FWD_DEPTH);
  localparam int ENTRY_BITS = 70;

  // blended quad FIFO
  logic [PTR_BITS:0]     fifo_write;
  logic [PTR_BITS:0]     fifo_read;
  logic [ENTRY_BITS-1:0] fifo_entry [FWD_DEPTH];
  logic                  fifo_empty;

  for (genvar e = 0; e < FWD_DEPTH; e++) begin : g_fifo
    logic                  entry_gclk;
    logic [ENTRY_BITS-1:0] entry;

    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (bq_valid && (fifo_write[PTR_BITS-1:0] == PTR_BITS'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= {bq_blk_last, bq_tb_last, bq_weight, bq_pred};
    end

    assign fifo_entry[e] = entry;
  end

  assign fifo_empty = fifo_write == fifo_read;

  // Head register. It loads from the FIFO, or straight from the input when the FIFO is empty. The input beat is
  // then written into the FIFO as well and skipped by the read pointer, so the entry clock gates do not wait for
  // the take decision. The head and the FIFO together hold at most the forward reader's credit.
  logic                  head_valid;
  logic                  head_load;
  logic                  head_fill;
  logic                  head_gclk;
  logic [ENTRY_BITS-1:0] fifo_head;

  // take one quad
  logic res_space;
  logic wt_space;
  logic take;

  assign take = head_valid & sq_valid & res_space & wt_space;
  assign fq_pop = take;
  assign sq_take = take;
  assign head_load = ~head_valid | take;
  assign head_fill = head_load & (~fifo_empty | bq_valid);

  cpr_clock_gate head_gate (
    .clk     (clk),
    .enable  (head_fill),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (fifo_empty)
      fifo_head <= {bq_blk_last, bq_tb_last, bq_weight, bq_pred};
    else
      fifo_head <= fifo_entry[fifo_read[PTR_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      head_valid <= 1'b0;
    end else begin
      fifo_write <= fifo_write + (PTR_BITS + 1)'(bq_valid);
      fifo_read <= fifo_read + (PTR_BITS + 1)'(head_fill);
      if (head_load)
        head_valid <= ~fifo_empty | bq_valid;
    end
  end

  // residual
  logic [43:0] residual;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residual[11 * i +: 11] = {1'b0, sq_data[10 * i +: 10]} - {1'b0, fifo_head[10 * i +: 10]};
    end
  end

  cpr_relay #(.WIDTH(45)) res_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (res_space),
    .in_data   ({fifo_head[68], residual}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_last, res_data})
  );

  // weights, output skid then two relay stages
  logic [2:0]  relay_valid;
  logic [3:1]  relay_ready;
  logic [28:0] relay_data [3];

  assign relay_ready[3] = wt_ready;

  cpr_relay #(.WIDTH(29)) wt_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (wt_space),
    .in_data   ({fifo_head[69], fifo_head[67:40]}),
    .out_valid (relay_valid[0]),
    .out_ready (relay_ready[1]),
    .out_data  (relay_data[0])
  );

  for (genvar s = 1; s < 3; s++) begin : g_relay
    cpr_relay #(.WIDTH(29)) stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (relay_valid[s - 1]),
      .in_ready  (relay_ready[s]),
      .in_data   (relay_data[s - 1]),
      .out_valid (relay_valid[s]),
      .out_ready (relay_ready[s + 1]),
      .out_data  (relay_data[s])
    );
  end

  assign wt_valid = relay_valid[2];
  assign {wt_last, wt_data} = relay_data[2];

endmodule
