// Prediction buffer: eight single-port macros shared by both predictions through a pool of 128 segments of 16 words.
// A prediction beat that opens a group of 16 quads takes a segment from the free list, and the reconstruction reader
// hands both segments of a group back once it has read the group's last two quads. Parser beats wait in a small write
// queue and go to their macro pair whenever that pair's class is not being read, while the forward and reconstruction
// readers share the macros on alternating cycles under credits from their own downstream FIFOs.
module cpr_pbuf #(
  parameter int FWD_DEPTH = 16,
  parameter int PRED_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wb_valid,
  input  logic         wb_pred,
  input  logic [127:0] wb_data,
  output logic         wb_ready,

  input  logic         fd_valid,
  input  logic [1:0]   fd_width,
  input  logic [1:0]   fd_height,
  input  logic         fd_tx8,
  input  logic         fd_polarity,
  output logic         fd_next,

  input  logic         rd_valid,
  input  logic [1:0]   rd_width,
  input  logic [1:0]   rd_height,
  input  logic         rd_polarity,
  output logic         rd_next,

  output logic         fo_valid,
  output logic [63:0]  fo_p0,
  output logic [63:0]  fo_p1,
  output logic         fo_polarity,
  output logic         fo_tb_last,
  output logic         fo_blk_last,
  input  logic         fq_pop,

  output logic         ro_valid,
  output logic [63:0]  ro_p0,
  output logic [63:0]  ro_p1,
  output logic         ro_polarity,
  input  logic         rp_pop
);

  // Four write queue slots rather than three: the accept below looks only at registered slot state, and the
  // worst read pattern leaves three beats queued at the end of a cycle, so the fourth keeps wb_ready high.
  localparam int SLOTS = 4;
  localparam int FWD_CREDIT_BITS = $clog2(FWD_DEPTH + 1);
  localparam int REC_CREDIT_BITS = $clog2(PRED_DEPTH + 1);

  // Stream positions in quads. Both predictions of a block walk the same positions, and every beat starts on an
  // even one. Quad x of prediction p sits in macro (x + 4p) mod 8, row 2 * segment + x[3].
  logic [11:0] write0_pos;
  logic [11:0] write1_pos;
  logic [11:0] fwd_pos;
  logic [11:0] rec_pos;

  // write queue slots
  logic [SLOTS-1:0]         slot_valid;
  logic [10:0]              slot_pair [SLOTS];  // position >> 1
  logic [6:0]               slot_segment [SLOTS];
  logic [SLOTS-1:0]         slot_pred;
  logic [127:0]             slot_data [SLOTS];
  logic [SLOTS-1:0]         slot_older [SLOTS];

  // segment pool
  logic [7:0] alloc_count;
  logic [6:0] free_write;  // counts entry pairs
  logic [7:0] free_read;
  logic [6:0] free_head;
  logic       segment_ready;
  logic       release_pending;
  logic [6:0] write0_segment;
  logic [6:0] write1_segment;
  logic [6:0] map0 [128];
  logic [6:0] map1 [128];
  logic [6:0] rec_segment0;
  logic [6:0] rec_segment1;

  // accept a beat
  logic [11:1] beat_pos;
  logic        beat_opens_group;
  logic [6:0]  alloc_segment;
  logic [6:0]  beat_segment;
  logic        push;
  logic        alloc;
  logic [SLOTS-1:0] free_slot;

  assign beat_pos = wb_pred ? write1_pos[11:1] : write0_pos[11:1];
  assign beat_opens_group = beat_pos[3:1] == 3'd0;
  assign alloc_segment = alloc_count[7] ? free_head : alloc_count[6:0];
  assign beat_segment = beat_opens_group ? alloc_segment : (wb_pred ? write1_segment : write0_segment);
  assign wb_ready = ~&slot_valid & (~beat_opens_group | segment_ready);
  assign push = wb_valid & wb_ready;
  assign alloc = push & beat_opens_group;

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  // read decision for the next cycle
  logic                       next_is_rec;
  logic [FWD_CREDIT_BITS-1:0] fwd_credit;
  logic [REC_CREDIT_BITS-1:0] rec_credit;
  logic [8:0]                 fwd_count;
  logic [8:0]                 rec_count;
  logic                       fwd_hit;
  logic                       fwd_clear;
  logic                       rec_clear;
  logic                       fwd_go;
  logic                       rec_go;
  logic                       read_go;
  logic [3:1]                 read_pos;
  logic [6:0]                 read_segment0;
  logic [6:0]                 read_segment1;
  logic [8:0]                 fwd_size;
  logic [8:0]                 rec_size;
  logic                       fwd_blk_end;
  logic                       rec_blk_end;
  logic                       fwd_tb_end;

  assign fwd_go = ~next_is_rec & fd_valid & fwd_clear & (fwd_credit >= FWD_CREDIT_BITS'(2));
  assign rec_go = next_is_rec & rd_valid & rec_clear & (rec_credit >= REC_CREDIT_BITS'(2));
  assign read_go = fwd_go | rec_go;

  // block geometry: a block has 8 << (width + height) quad pairs
  assign fwd_size = 9'((10'd8 << ({1'b0, fd_width} + {1'b0, fd_height})) - 10'd1);
  assign rec_size = 9'((10'd8 << ({1'b0, rd_width} + {1'b0, rd_height})) - 10'd1);
  assign fwd_blk_end = fwd_count == fwd_size;
  assign rec_blk_end = rec_count == rec_size;
  assign fwd_tb_end = fd_tx8 ? (fwd_count[2:0] == 3'd7) : fwd_count[0];

  // Oldest queue entry whose class is not being read. The choice is made for both outcomes of the read decision
  // (index 1 with a read, 0 without) from registers alone, and read_go picks one late.
  logic [SLOTS-1:0] eligible [2];
  logic [SLOTS-1:0] choice [2];
  logic [1:0]       choice_go;
  logic [1:0]       choice_port [2];
  logic [7:0]       choice_addr [2];
  logic [SLOTS-1:0] write_sel;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [10:0] pair;
      logic [6:0]  segment;
      logic        pred;

      for (int i = 0; i < SLOTS; i++) begin
        eligible[c][i] = slot_valid[i] & ~(c[0] & (slot_pair[i][0] == read_pos[1]));
      end
      for (int i = 0; i < SLOTS; i++) begin
        choice[c][i] = eligible[c][i];
        for (int j = 0; j < SLOTS; j++) begin
          if (slot_older[j][i] && eligible[c][j]) begin
            choice[c][i] = 1'b0;
          end
        end
      end
      choice_go[c] = |eligible[c];
      pair = '0;
      segment = '0;
      pred = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (choice[c][i]) begin
          pair |= slot_pair[i];
          segment |= slot_segment[i];
          pred |= slot_pred[i];
        end
      end
      choice_port[c] = {pair[1] ^ pred, pair[0]};
      choice_addr[c] = {segment, pair[2]};
    end
  end

  assign write_sel = read_go ? choice[1] : choice[0];

  // Position checks and the read position one cycle ahead, so the compares stay out of the read decision. Each
  // is used only in its reader's cycle and computed in the other reader's cycle, when that reader's position holds
  // still. A beat pushed in between can only meet fwd_pos if prediction 1 had not reached it, which blocks the
  // read anyway, and a slot written in between is already cleared here.
  always_comb begin
    fwd_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      fwd_hit |= slot_valid[i] && !write_sel[i] && (slot_pair[i] == fwd_pos[11:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_clear <= 1'b0;
      rec_clear <= 1'b0;
      read_pos <= '0;
    end else begin
      fwd_clear <= (fwd_pos != write1_pos) & ~fwd_hit;
      rec_clear <= (rec_pos != fwd_pos) | fwd_go;
      read_pos <= next_is_rec ? fwd_pos[3:1] : rec_pos[3:1];
    end
  end

  // queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && free_slot[i]) begin
          slot_valid[i] <= 1'b1;
          slot_older[i] <= '0;
          for (int j = 0; j < SLOTS; j++) begin
            if (j != i) begin
              slot_older[j][i] <= slot_valid[j] & ~write_sel[j];
            end
          end
        end else if (write_sel[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Queue payload. Every empty slot loads the offered beat, so the load enable never waits for the accept
  // decision, and only the slot chosen by free_slot is marked valid.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         slot_gclk;
    logic [10:0]  pair;
    logic [6:0]   segment;
    logic         pred;
    logic [127:0] data;

    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (wb_valid & ~slot_valid[i]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      pair <= beat_pos[11:1];
      segment <= beat_segment;
      pred <= wb_pred;
      data <= wb_data;
    end

    assign slot_pair[i] = pair;
    assign slot_segment[i] = segment;
    assign slot_pred[i] = pred;
    assign slot_data[i] = data;
  end

  // pointers, phase and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_pos <= '0;
      write1_pos <= '0;
      fwd_pos <= '0;
      rec_pos <= '0;
      next_is_rec <= 1'b0;
      fwd_credit <= FWD_CREDIT_BITS'(FWD_DEPTH);
      rec_credit <= REC_CREDIT_BITS'(PRED_DEPTH);
      fwd_count <= '0;
      rec_count <= '0;
      fd_next <= 1'b0;
      rd_next <= 1'b0;
    end else begin
      if (push && !wb_pred) begin
        write0_pos <= write0_pos + 12'd2;
      end
      if (push && wb_pred) begin
        write1_pos <= write1_pos + 12'd2;
      end
      if (fwd_go) begin
        fwd_pos <= fwd_pos + 12'd2;
        fwd_count <= fwd_blk_end ? 9'd0 : fwd_count + 9'd1;
      end
      if (rec_go) begin
        rec_pos <= rec_pos + 12'd2;
        rec_count <= rec_blk_end ? 9'd0 : rec_count + 9'd1;
      end
      next_is_rec <= ~next_is_rec;
      fwd_credit <= fwd_credit - (fwd_go ? FWD_CREDIT_BITS'(2) : '0) + FWD_CREDIT_BITS'(fq_pop);
      rec_credit <= rec_credit - (rec_go ? REC_CREDIT_BITS'(2) : '0) + REC_CREDIT_BITS'(rp_pop);
      fd_next <= fwd_go & fwd_blk_end;
      rd_next <= rec_go & rec_blk_end;
    end
  end

  // Segment pool. The first 128 allocations after reset come from a counter, so the free list storage needs no
  // reset. An allocation reaches segment_ready one cycle late, so the cycle after it is held off, which costs
  // nothing because groups open at most every eighth beat.
  logic       free_empty;
  logic [6:0] free_entry [128];

  assign free_empty = {free_write, 1'b0} == free_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
      free_write <= '0;
      free_read <= '0;
      segment_ready <= 1'b1;
      release_pending <= 1'b0;
    end else begin
      if (alloc && !alloc_count[7]) begin
        alloc_count <= alloc_count + 8'd1;
      end
      if (alloc && alloc_count[7]) begin
        free_read <= free_read + 8'd1;
      end
      if (release_pending) begin
        free_write <= free_write + 7'd1;
      end
      segment_ready <= ~alloc & (~alloc_count[7] | ~free_empty);
      release_pending <= rec_go & (rec_pos[3:1] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    free_head <= free_entry[free_read[6:0]];
  end

  // Free list, one entry pair per returned group. It is written in the cycle after the reconstruction reader leaves
  // the group, while that reader's id registers still hold the old group (they reload only at the end of that cycle).
  for (genvar e = 0; e < 64; e++) begin : g_free
    logic        free_gclk;
    logic [13:0] segments;

    cpr_clock_gate gate (
      .clk     (clk),
      .enable  (release_pending && (free_write[5:0] == 6'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (free_gclk)
    );

    always_ff @(posedge free_gclk) begin
      segments <= {rec_segment1, rec_segment0};
    end

    assign free_entry[2 * e] = segments[6:0];
    assign free_entry[2 * e + 1] = segments[13:7];
  end

  // group maps and the open group of each prediction
  always_ff @(posedge clk) begin
    if (alloc && !wb_pred) begin
      map0[beat_pos[10:4]] <= alloc_segment;
      write0_segment <= alloc_segment;
    end
    if (alloc && wb_pred) begin
      map1[beat_pos[10:4]] <= alloc_segment;
      write1_segment <= alloc_segment;
    end
  end

  // One lookup per map serves both readers: each cycle looks up the group of the reader whose cycle comes next, into
  // read_segment0/1. A reader that crosses into a new group therefore finds the new ids at its next read, and a
  // group opened by a beat that is still queued cannot be read before the lookup has seen its map entry. The
  // reconstruction reader's ids are also kept for the free list.
  logic [6:0] lookup_group;
  logic [6:0] lookup_segment0;
  logic [6:0] lookup_segment1;

  assign lookup_group = next_is_rec ? fwd_pos[10:4] : rec_pos[10:4];
  assign lookup_segment0 = map0[lookup_group];
  assign lookup_segment1 = map1[lookup_group];

  always_ff @(posedge clk) begin
    read_segment0 <= lookup_segment0;
    read_segment1 <= lookup_segment1;
    if (!next_is_rec) begin
      rec_segment0 <= lookup_segment0;
      rec_segment1 <= lookup_segment1;
    end
  end

  // Macro port registers: port k drives macros 2k and 2k+1. A read at position x uses port x[2:1] for prediction 0
  // and port x[2:1] ^ 2 for prediction 1, so it never meets a write of the other class.
  logic [3:0]       port_ce;
  logic [3:0]       port_we;
  logic [7:0]       port_addr [4];
  logic [SLOTS-1:0] port_slot;
  logic [63:0]      port_wdata_even;
  logic [63:0]      port_wdata_odd;
  logic [3:0]       port_read;
  logic [3:0]       capture_en;
  logic [3:0]       port_hit;
  logic [3:0]       port_write [2];
  logic [7:0]       port_next [4];

  // per port: read here, write here with and without a read, next address
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_hit[k] = k[0] == read_pos[1];
      for (int c = 0; c < 2; c++) begin
        port_write[c][k] = choice_go[c] && (2'(k) == choice_port[c]);
      end
      if (!read_go) begin
        port_next[k] = choice_addr[0];
      end else if (port_write[1][k]) begin
        port_next[k] = choice_addr[1];
      end else if (k[1] == read_pos[2]) begin
        port_next[k] = {read_segment0, read_pos[3]};
      end else begin
        port_next[k] = {read_segment1, read_pos[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
      port_we <= '0;
      port_read <= '0;
      capture_en <= '0;
    end else begin
      port_read <= read_go ? port_hit : 4'd0;
      port_we <= read_go ? port_write[1] : port_write[0];
      port_ce <= read_go ? (port_hit | port_write[1]) : port_write[0];
      capture_en <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= port_next;
    port_slot <= write_sel;
  end

  // Write data is taken straight from the chosen slot in the access cycle, which keeps the 128-bit select out of
  // the read decision path. A slot freed by the write can take a new beat only at the same edge the macro samples.
  always_comb begin
    port_wdata_even = '0;
    port_wdata_odd = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (port_slot[i]) begin
        port_wdata_even |= slot_data[i][63:0];
        port_wdata_odd |= slot_data[i][127:64];
      end
    end
  end

  // macros and their capture registers
  logic [63:0] macro_rdata [8];
  logic [63:0] captured [8];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    cpr_sram ram (
      .clk   (clk),
      .ce    (port_ce[m / 2]),
      .we    (port_we[m / 2]),
      .addr  (port_addr[m / 2]),
      .wdata ((m % 2 == 0) ? port_wdata_even : port_wdata_odd),
      .rdata (macro_rdata[m])
    );

    always_ff @(posedge clk) begin
      if (capture_en[m / 2]) begin
        captured[m] <= macro_rdata[m];
      end
    end
  end

  // read tags, aligned with the access, the capture and the select cycle
  logic [2:0] tag_valid;
  logic [2:0] tag_rec;
  logic [1:0] tag_port [3];
  logic [2:0] tag_polarity;
  logic [2:0] tag_tb_last;
  logic [2:0] tag_blk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    tag_rec <= {tag_rec[1:0], next_is_rec};
    tag_port[0] <= read_pos[2:1];
    tag_port[1] <= tag_port[0];
    tag_port[2] <= tag_port[1];
    tag_polarity <= {tag_polarity[1:0], next_is_rec ? rd_polarity : fd_polarity};
    tag_tb_last <= {tag_tb_last[1:0], fwd_tb_end};
    tag_blk_last <= {tag_blk_last[1:0], fwd_blk_end};
  end

  // rotate captured words into quad order
  logic [63:0] sel_p0_first;
  logic [63:0] sel_p0_second;
  logic [63:0] sel_p1_first;
  logic [63:0] sel_p1_second;
  logic [1:0]  p1_port;

  assign p1_port = tag_port[2] ^ 2'd2;
  assign sel_p0_first = captured[{tag_port[2], 1'b0}];
  assign sel_p0_second = captured[{tag_port[2], 1'b1}];
  assign sel_p1_first = captured[{p1_port, 1'b0}];
  assign sel_p1_second = captured[{p1_port, 1'b1}];

  logic load_fwd;
  logic load_rec;

  assign load_fwd = tag_valid[2] & ~tag_rec[2];
  assign load_rec = tag_valid[2] & tag_rec[2];

  // Each reader gets two quads at most every second cycle, so its second quad waits one cycle in a hold register
  logic        fwd_hold_valid;
  logic [63:0] fwd_hold_p0;
  logic [63:0] fwd_hold_p1;
  logic        fwd_hold_tb_last;
  logic        fwd_hold_blk_last;
  logic        rec_hold_valid;
  logic [63:0] rec_hold_p0;
  logic [63:0] rec_hold_p1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fwd_hold_valid <= 1'b0;
      ro_valid <= 1'b0;
      rec_hold_valid <= 1'b0;
    end else begin
      fo_valid <= load_fwd | fwd_hold_valid;
      fwd_hold_valid <= load_fwd;
      ro_valid <= load_rec | rec_hold_valid;
      rec_hold_valid <= load_rec;
    end
  end

  // forward quads
  always_ff @(posedge clk) begin
    if (load_fwd) begin
      fo_p0 <= sel_p0_first;
      fo_p1 <= sel_p1_first;
      fo_polarity <= tag_polarity[2];
      fo_tb_last <= 1'b0;
      fo_blk_last <= 1'b0;
      fwd_hold_p0 <= sel_p0_second;
      fwd_hold_p1 <= sel_p1_second;
      fwd_hold_tb_last <= tag_tb_last[2];
      fwd_hold_blk_last <= tag_blk_last[2];
    end else if (fwd_hold_valid) begin
      fo_p0 <= fwd_hold_p0;
      fo_p1 <= fwd_hold_p1;
      fo_tb_last <= fwd_hold_tb_last;
      fo_blk_last <= fwd_hold_blk_last;
    end
  end

  // reconstruction quads
  always_ff @(posedge clk) begin
    if (load_rec) begin
      ro_p0 <= sel_p0_first;
      ro_p1 <= sel_p1_first;
      ro_polarity <= tag_polarity[2];
      rec_hold_p0 <= sel_p0_second;
      rec_hold_p1 <= sel_p1_second;
    end else if (rec_hold_valid) begin
      ro_p0 <= rec_hold_p0;
      ro_p1 <= rec_hold_p1;
    end
  end

endmodule
