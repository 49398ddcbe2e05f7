// Four-state reset check of cpr: handshake outputs and scan_out known once reset has been seen
`timescale 1ns/1ps

module cpr_xcheck_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;

  reg          pd_valid = 1'b0;
  reg  [127:0] pd_data = 128'd0;
  reg          pd_last = 1'b0;
  reg          src_valid = 1'b0;
  reg  [39:0]  src_data = 40'd0;
  reg          lvl_valid = 1'b0;
  reg  [63:0]  lvl_data = 64'd0;
  reg  [1:0]   lvl_type = 2'd0;
  reg          lvl_last = 1'b0;
  reg          res_ready = 1'b0;
  reg          rec_ready = 1'b0;
  reg          nbr_ready = 1'b0;
  reg          wt_ready = 1'b0;

  wire         pd_ready;
  wire         src_ready;
  wire         lvl_ready;
  wire         res_valid;
  wire [43:0]  res_data;
  wire         res_last;
  wire         rec_valid;
  wire [39:0]  rec_data;
  wire         rec_last;
  wire         nbr_valid;
  wire [39:0]  nbr_data;
  wire         nbr_row;
  wire         nbr_last;
  wire         wt_valid;
  wire [27:0]  wt_data;
  wire         wt_last;
  wire [7:0]   scan_out;

  cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .pd_valid  (pd_valid),
    .pd_ready  (pd_ready),
    .pd_data   (pd_data),
    .pd_last   (pd_last),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .lvl_valid (lvl_valid),
    .lvl_ready (lvl_ready),
    .lvl_data  (lvl_data),
    .lvl_type  (lvl_type),
    .lvl_last  (lvl_last),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .nbr_row   (nbr_row),
    .nbr_last  (nbr_last),
    .wt_valid  (wt_valid),
    .wt_ready  (wt_ready),
    .wt_data   (wt_data),
    .wt_last   (wt_last)
  );

  integer seed = 1;
  integer cycle = 0;
  integer edges_since_reset = 0;
  integer judged = 0;
  integer findings = 0;
  integer data_unknown = 0;
  integer traffic = 0;
  reg     pd_taken = 1'b0;
  reg     src_taken = 1'b0;
  reg     lvl_taken = 1'b0;
  integer beats_in = 0;
  integer beats_out = 0;
  reg [7:0] reported = 8'd0;

  // Edges counted from the first one that sees rst_n low
  always @(posedge clk)
    if (edges_since_reset > 0 || rst_n === 1'b0)
      edges_since_reset <= edges_since_reset + 1;

  // Each output's first X is shown, the rest are counted
  task judge(input integer index, input [8*10-1:0] name, input [7:0] value);
    begin
      if (^value === 1'bx) begin
        findings = findings + 1;
        if (!reported[index])
          $display("X from cycle %0d on %0s", cycle, name);
        reported[index] = 1'b1;
      end
    end
  endtask

  task sample;
    if (edges_since_reset >= 2) begin
      judged = judged + 1;
      judge(0, "pd_ready", pd_ready);
      judge(1, "src_ready", src_ready);
      judge(2, "lvl_ready", lvl_ready);
      judge(3, "res_valid", res_valid);
      judge(4, "wt_valid", wt_valid);
      judge(5, "rec_valid", rec_valid);
      judge(6, "nbr_valid", nbr_valid);
      judge(7, "scan_out", scan_out);
      if (res_valid === 1'b1 && ^{res_data, res_last} === 1'bx ||
          wt_valid === 1'b1 && ^{wt_data, wt_last} === 1'bx ||
          rec_valid === 1'b1 && ^{rec_data, rec_last} === 1'bx ||
          nbr_valid === 1'b1 && ^{nbr_data, nbr_row, nbr_last} === 1'bx)
        data_unknown = data_unknown + 1;
    end
  endtask

  // Sources hold a beat until it is taken, sinks are ready at random
  task drive;
    begin
      if (!pd_valid || pd_taken) begin
        pd_valid = traffic && $random(seed) % 2;
        pd_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
        pd_last = $random(seed) % 2;
      end
      if (!src_valid || src_taken) begin
        src_valid = traffic && $random(seed) % 2;
        src_data = {$random(seed), $random(seed)};
      end
      if (!lvl_valid || lvl_taken) begin
        lvl_valid = traffic && $random(seed) % 2;
        lvl_data = {$random(seed), $random(seed)};
        lvl_type = $random(seed);
        lvl_last = $random(seed) % 2;
      end
      res_ready = traffic && $random(seed) % 2;
      rec_ready = traffic && $random(seed) % 2;
      nbr_ready = traffic && $random(seed) % 2;
      wt_ready = traffic && $random(seed) % 2;
    end
  endtask

  // Power-up, reset, idle, traffic with a one-cycle reset in it, idle
  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      #1 sample;
      rst_n = !(cycle >= 3 && cycle < 13 || cycle == 330);
      traffic = cycle >= 120 && cycle < 520;
      drive;
      if (!traffic) begin
        pd_valid = 1'b0;
        src_valid = 1'b0;
        lvl_valid = 1'b0;
      end
      #3 sample;
      pd_taken = rst_n && pd_valid && pd_ready === 1'b1;
      src_taken = rst_n && src_valid && src_ready === 1'b1;
      lvl_taken = rst_n && lvl_valid && lvl_ready === 1'b1;
      beats_in = beats_in + pd_taken + src_taken + lvl_taken;
      beats_out = beats_out + (rst_n && res_valid === 1'b1 && res_ready) + (rst_n && wt_valid === 1'b1 && wt_ready)
                + (rst_n && rec_valid === 1'b1 && rec_ready) + (rst_n && nbr_valid === 1'b1 && nbr_ready);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("beats in %0d, beats out %0d", beats_in, beats_out);
    $display("judged %0d samples, findings %0d, data X while valid %0d", judged, findings, data_unknown);
    $finish;
  end

endmodule
