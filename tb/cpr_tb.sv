// Coruh-CPR top-level testbench
`timescale 1ns/1ps

module cpr_tb;

  localparam int DEPTH      = 1 << 17;
  localparam int MAX_TX     = 1 << 15;
  localparam int MAX_BLOCKS = 1 << 13;
  localparam int STALL_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 100;
  localparam int RESET_CYCLES = 4;
  localparam int PACE_SKIP    = 3;
  localparam int PACE_SLACK   = 4;

  // ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic         pd_valid;
  wire          pd_ready;
  logic [127:0] pd_data;
  logic         pd_last;

  logic         src_valid;
  wire          src_ready;
  logic [39:0]  src_data;

  wire          res_valid;
  logic         res_ready;
  wire  [43:0]  res_data;
  wire          res_last;

  logic         lvl_valid;
  wire          lvl_ready;
  logic [63:0]  lvl_data;
  logic [1:0]   lvl_type;
  logic         lvl_last;

  wire          rec_valid;
  logic         rec_ready;
  wire  [39:0]  rec_data;
  wire          rec_last;

  wire          nbr_valid;
  logic         nbr_ready;
  wire  [39:0]  nbr_data;
  wire          nbr_row;
  wire          nbr_last;

  wire          wt_valid;
  logic         wt_ready;
  wire  [27:0]  wt_data;
  wire          wt_last;

  cpr dut (.*);

  // case contents, widths from the vector files
  logic [31:0]  counts  [8];
  logic [131:0] pd_mem  [DEPTH];
  logic [39:0]  src_mem [DEPTH];
  logic [47:0]  res_mem [DEPTH];
  logic [31:0]  wt_mem  [DEPTH];
  logic [71:0]  lvl_mem [DEPTH];
  logic [43:0]  rec_mem [DEPTH];
  logic [43:0]  nbr_mem [DEPTH];

  int n_pd, n_src, n_res, n_wt, n_lvl, n_rec, n_nbr, n_tx, n_blocks;

  // block and transform block tables, built from the headers
  int blk_w        [MAX_BLOCKS];
  int blk_h        [MAX_BLOCKS];
  int blk_pd_start [MAX_BLOCKS];
  int blk_src_start[MAX_BLOCKS];
  int blk_first_tx [MAX_BLOCKS];
  int tx_beats     [MAX_TX];   // quads, and likewise level beats
  int tx_block     [MAX_TX];
  bit tx_block_end [MAX_TX];

  // run options
  string test_name;
  string case_name;
  int    seed;
  int    lat_fixed;
  bit    lat_random;
  bit    withhold;
  bit    traffic;
  bit    source_mode;
  bit    paced;
  bit    no_stall;
  bit    keep_pace;
  real   period_ns;

  // bench state
  bit      failed;
  bit      armed;
  bit      after_reset_edge;
  int      reset_hold;
  int      phase;
  bit      reset_planned;
  longint  cycle;
  longint  last_progress;
  int      cycle_limit;
  int      drain;

  int  pd_idx, src_idx, lvl_idx;
  bit  pd_busy, src_busy, lvl_busy;
  int  pd_blocks_sent;
  int  src_blk, src_wait, src_wait_blk;
  int  res_idx, wt_idx, rec_idx, nbr_idx;
  bit  pd_taken;

  // partition model
  longint tx_release [MAX_TX];
  int     tx_known;
  int     res_tx;
  int     lvl_tx;
  longint tx_lvl_end [MAX_TX];

  // reconstruction bookkeeping
  int  rec_tx, rec_blocks;
  longint blk_rec_end [MAX_BLOCKS];
  int  nbr_blk, nbr_cols, nbr_rows;
  int  tx8_latency;
  int  big_seen;
  longint big_first, big_ninth;

  // hold checks and ready sampling
  bit          res_wait, wt_wait, rec_wait, nbr_wait;
  logic [44:0] res_prev;
  logic [28:0] wt_prev;
  logic [40:0] rec_prev;
  logic [41:0] nbr_prev;
  logic [2:0]  ready_mid;
  bit          ready_mid_ok;

  // traffic shaping
  int duty [7];
  int duty_left [7];

  function automatic void fail(input string msg);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, case %s, cycle %0d)", msg, test_name, case_name, cycle);
      $finish;
    end
  endfunction

  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Count the beat lines of a vector file and check their width. lvl.hex may
  // carry one more digit, because its line format lists two padding bits
  // beyond its 17 digits. Fields are taken from the LSB, so both read alike.
  function automatic int scan_file(input string path, input int digits, input bit wide_ok);
    int    fd, lines, len;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      len = 0;
      while (len < line.len() && is_hex(line[len]))
        len++;
      if (len == 0)
        continue;
      if (len != digits && !(wide_ok && len == digits + 1)) begin
        fail($sformatf("%s line %0d has %0d hex digits, expected %0d", path, lines + 1, len, digits));
        break;
      end
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    lines [7];
    string files [7] = '{"pd", "src", "res", "wt", "lvl", "rec", "nbr"};
    int    digits [7] = '{33, 10, 12, 8, 17, 11, 11};
    int    i, b, k, tx, q, tx_quads, nbr_in_block, nbr_col, nbr_row_count;
    logic [127:0] header;

    case_name = name;
    dir = {"tests/cases/", name, "/"};
    if (scan_file({dir, "counts.hex"}, 8, 0) != 8)
      fail("counts.hex must hold 8 lines");
    if (failed) return;
    $readmemh({dir, "counts.hex"}, counts);
    for (i = 0; i < 7; i++) begin
      lines[i] = scan_file({dir, files[i], ".hex"}, digits[i], i == 4);
      if (failed) return;
      if (lines[i] != int'(counts[i]) || counts[i] > DEPTH) begin
        fail($sformatf("%s.hex has %0d lines, counts.hex gives %0d (room for %0d)", files[i], lines[i], counts[i], DEPTH));
        return;
      end
    end
    n_pd  = counts[0];
    n_src = counts[1];
    n_res = counts[2];
    n_wt  = counts[3];
    n_lvl = counts[4];
    n_rec = counts[5];
    n_nbr = counts[6];
    n_tx  = counts[7];
    if (n_tx > MAX_TX) begin
      fail($sformatf("%0d transform blocks exceed room for %0d", n_tx, MAX_TX));
      return;
    end
    if (n_pd > 0)  $readmemh({dir, "pd.hex"},  pd_mem,  0, n_pd - 1);
    if (n_src > 0) $readmemh({dir, "src.hex"}, src_mem, 0, n_src - 1);
    if (n_res > 0) $readmemh({dir, "res.hex"}, res_mem, 0, n_res - 1);
    if (n_wt > 0)  $readmemh({dir, "wt.hex"},  wt_mem,  0, n_wt - 1);
    if (n_lvl > 0) $readmemh({dir, "lvl.hex"}, lvl_mem, 0, n_lvl - 1);
    if (n_rec > 0) $readmemh({dir, "rec.hex"}, rec_mem, 0, n_rec - 1);
    if (n_nbr > 0) $readmemh({dir, "nbr.hex"}, nbr_mem, 0, n_nbr - 1);

    // packet framing and block table
    i = 0;
    n_blocks = 0;
    q = 0;
    tx = 0;
    while (i < n_pd) begin
      header = pd_mem[i][127:0];
      if (pd_mem[i][131:129] != 0) begin
        fail($sformatf("pd.hex line %0d has padding bits set", i));
        return;
      end
      if (header[0]) begin
        k = 3;
      end else begin
        if (n_blocks >= MAX_BLOCKS) begin
          fail("too many blocks for the block table");
          return;
        end
        blk_w[n_blocks]         = 8 << header[2:1];
        blk_h[n_blocks]         = 8 << header[4:3];
        blk_pd_start[n_blocks]  = i;
        blk_src_start[n_blocks] = q;
        blk_first_tx[n_blocks]  = tx;
        tx_quads = header[5] ? 16 : 4;
        for (b = 0; b < blk_w[n_blocks] * blk_h[n_blocks] / 4 / tx_quads; b++) begin
          if (tx + b < MAX_TX) begin
            tx_beats[tx + b] = tx_quads;
            tx_block[tx + b] = n_blocks;
            tx_block_end[tx + b] = 0;
          end
        end
        tx += blk_w[n_blocks] * blk_h[n_blocks] / 4 / tx_quads;
        if (tx <= MAX_TX)
          tx_block_end[tx - 1] = 1;
        q += blk_w[n_blocks] * blk_h[n_blocks] / 4;
        k = 1 + blk_w[n_blocks] * blk_h[n_blocks] / 4;
        n_blocks++;
      end
      for (b = 0; b < k; b++) begin
        if (i + b >= n_pd) begin
          fail($sformatf("pd.hex ends inside the packet at line %0d", i));
          return;
        end
        if (pd_mem[i + b][128] != (b == k - 1)) begin
          fail($sformatf("pd.hex line %0d has pd_last %0d", i + b, pd_mem[i + b][128]));
          return;
        end
      end
      i += k;
    end
    blk_src_start[n_blocks] = q;
    blk_first_tx[n_blocks] = tx;

    // cross-check the other files against the block table
    if (q != n_src || q != n_res || q != n_wt || q != n_rec || tx != n_tx) begin
      fail($sformatf("headers give %0d quads and %0d transform blocks, counts.hex gives %0d/%0d/%0d/%0d quads and %0d",
                     q, tx, n_src, n_res, n_wt, n_rec, n_tx));
      return;
    end
    k = 0;
    tx = 0;
    for (i = 0; i < n_lvl; i++) begin
      if (lvl_mem[i][71:68] != 0 || tx >= n_tx || lvl_mem[i][67] != tx_block_end[tx] ||
          lvl_mem[i][66] != (k == tx_beats[tx] - 1)) begin
        fail($sformatf("lvl.hex line %0d does not fit transform block %0d", i, tx));
        return;
      end
      k++;
      if (lvl_mem[i][66]) begin
        k = 0;
        tx++;
      end
    end
    if (tx != n_tx) begin
      fail($sformatf("lvl.hex holds %0d transform blocks, expected %0d", tx, n_tx));
      return;
    end
    b = 0;
    tx = 0;
    k = 0;
    for (i = 0; i < n_res; i++) begin
      if (i == blk_src_start[b + 1])
        b++;
      k++;
      if (res_mem[i][47:45] != 0 || res_mem[i][44] != (k == tx_beats[tx]) ||
          wt_mem[i][31:29] != 0  || wt_mem[i][28] != (i == blk_src_start[b + 1] - 1) ||
          rec_mem[i][43:41] != 0 || rec_mem[i][40] != (i == blk_src_start[b + 1] - 1)) begin
        fail($sformatf("res/wt/rec.hex line %0d does not fit block %0d", i, b));
        return;
      end
      if (k == tx_beats[tx]) begin
        k = 0;
        tx++;
      end
    end
    b = 0;
    nbr_col = 0;
    nbr_row_count = 0;
    for (i = 0; i < n_nbr; i++) begin
      if (b >= n_blocks || nbr_mem[i][43:42] != 0) begin
        fail($sformatf("nbr.hex line %0d is past the last block or has padding set", i));
        return;
      end
      if (nbr_mem[i][40])
        nbr_row_count++;
      else
        nbr_col++;
      nbr_in_block = blk_w[b] / 4 + blk_h[b] / 4;
      if (nbr_mem[i][41] != (nbr_col + nbr_row_count == nbr_in_block) ||
          nbr_col > blk_h[b] / 4 || nbr_row_count > blk_w[b] / 4) begin
        fail($sformatf("nbr.hex line %0d does not fit block %0d", i, b));
        return;
      end
      if (nbr_mem[i][41]) begin
        b++;
        nbr_col = 0;
        nbr_row_count = 0;
      end
    end
    if (b != n_blocks) begin
      fail($sformatf("nbr.hex covers %0d blocks, pd.hex holds %0d", b, n_blocks));
      return;
    end
    $display("case %s: %0d blocks, %0d pd beats, %0d quads, %0d transform blocks, %0d level beats, %0d neighbor beats",
             name, n_blocks, n_pd, q, n_tx, n_lvl, n_nbr);
  endtask

  task automatic clear_state();
    pd_idx = 0;
    src_idx = 0;
    lvl_idx = 0;
    pd_busy = 0;
    src_busy = 0;
    lvl_busy = 0;
    pd_blocks_sent = 0;
    pd_taken = 0;
    src_blk = 0;
    src_wait = 0;
    src_wait_blk = -1;
    res_idx = 0;
    wt_idx = 0;
    rec_idx = 0;
    nbr_idx = 0;
    tx_known = 0;
    res_tx = 0;
    lvl_tx = 0;
    rec_tx = 0;
    rec_blocks = 0;
    nbr_blk = 0;
    nbr_cols = 0;
    nbr_rows = 0;
    tx8_latency = 0;
    big_seen = 0;
    big_first = 0;
    big_ninth = 0;
    res_wait = 0;
    wt_wait = 0;
    rec_wait = 0;
    nbr_wait = 0;
    drain = 0;
    for (int s = 0; s < 7; s++) begin
      duty[s] = 100;
      duty_left[s] = 0;
    end
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick_latency();
    return lat_random ? int'($urandom_range(400, 0)) : lat_fixed;
  endfunction

  // Stream s keeps a duty for a random stretch, from always on to fully off.
  task automatic step_duty(input int s);
    if (duty_left[s] == 0) begin
      case ($urandom % 6)
        0, 1: duty[s] = 100;
        2:    duty[s] = 75;
        3:    duty[s] = 40;
        4:    duty[s] = 10;
        default: duty[s] = 0;
      endcase
      duty_left[s] = $urandom_range(200, 8);
    end else begin
      duty_left[s]--;
    end
  endtask

  function automatic bit open(input int s);
    return !traffic || chance(duty[s]);
  endfunction

  // output checkers
  task automatic check_res();
    logic [44:0] got;
    got = {res_last, res_data};
    if (res_idx >= n_res) begin
      fail($sformatf("res beat %0d not expected (file has %0d): got %h", res_idx, n_res, got));
      return;
    end
    if (got != res_mem[res_idx][44:0]) begin
      fail($sformatf("res beat %0d: expected %h got %h", res_idx, res_mem[res_idx][44:0], got));
      return;
    end
    res_idx++;

    // A return latency L lets the first level beat transfer L edges after
    // res_last, and no earlier than the next edge.
    if (res_last) begin
      tx_release[res_tx] = cycle + longint'(max1(pick_latency())) - 1;
      if (!withhold) begin
        tx_known = res_tx + 1;
      end else if (tx_block_end[res_tx]) begin
        for (int t = blk_first_tx[tx_block[res_tx]]; t < res_tx; t++)
          tx_release[t] = tx_release[res_tx];
        tx_known = res_tx + 1;
      end
      res_tx++;
    end
  endtask

  function automatic int max1(input int value);
    return value < 1 ? 1 : value;
  endfunction

  task automatic check_wt();
    logic [28:0] got;
    got = {wt_last, wt_data};
    if (wt_idx >= n_wt) begin
      fail($sformatf("wt beat %0d not expected (file has %0d): got %h", wt_idx, n_wt, got));
      return;
    end
    if (got != wt_mem[wt_idx][28:0]) begin
      fail($sformatf("wt beat %0d: expected %h got %h", wt_idx, wt_mem[wt_idx][28:0], got));
      return;
    end
    wt_idx++;
  endtask

  task automatic check_rec();
    logic [40:0] got;
    got = {rec_last, rec_data};
    if (rec_idx >= n_rec) begin
      fail($sformatf("rec beat %0d not expected (file has %0d): got %h", rec_idx, n_rec, got));
      return;
    end
    if (got != rec_mem[rec_idx][40:0]) begin
      fail($sformatf("rec beat %0d: expected %h got %h", rec_idx, rec_mem[rec_idx][40:0], got));
      return;
    end

    // latency from the last level beat of a transform block
    if (res_mem[rec_idx][44]) begin
      if (rec_tx < lvl_tx && tx_beats[rec_tx] == 16 && cycle - tx_lvl_end[rec_tx] > longint'(tx8_latency))
        tx8_latency = int'(cycle - tx_lvl_end[rec_tx]);
      rec_tx++;
    end

    if (rec_last) begin
      blk_rec_end[rec_blocks] = cycle;
      if (blk_w[rec_blocks] == 64 && blk_h[rec_blocks] == 64) begin
        big_seen++;
        if (big_seen == 1) big_first = cycle;
        if (big_seen == 9) big_ninth = cycle;
      end
      rec_blocks++;
    end
    rec_idx++;
  endtask

  task automatic check_nbr();
    logic [41:0] got;
    int          col_beats, row_beats;
    got = {nbr_last, nbr_row, nbr_data};
    if (nbr_idx >= n_nbr || nbr_blk >= n_blocks) begin
      fail($sformatf("nbr beat %0d not expected (file has %0d): got %h", nbr_idx, n_nbr, got));
      return;
    end

    // counts per block from the header, apart from the file
    col_beats = blk_h[nbr_blk] / 4;
    row_beats = blk_w[nbr_blk] / 4;
    if (nbr_row) nbr_rows++;
    else         nbr_cols++;
    if (nbr_cols > col_beats || nbr_rows > row_beats ||
        nbr_last != (nbr_cols + nbr_rows == col_beats + row_beats)) begin
      fail($sformatf("nbr beat %0d breaks the count of block %0d (%0d column and %0d row beats so far, %0d and %0d due, nbr_last %0d)",
                     nbr_idx, nbr_blk, nbr_cols, nbr_rows, col_beats, row_beats, nbr_last));
      return;
    end
    if (nbr_last) begin
      nbr_blk++;
      nbr_cols = 0;
      nbr_rows = 0;
    end

    if (got != nbr_mem[nbr_idx][41:0]) begin
      fail($sformatf("nbr beat %0d: expected %h got %h", nbr_idx, nbr_mem[nbr_idx][41:0], got));
      return;
    end
    nbr_idx++;
  endtask

  // A waiting output beat must be offered unchanged in the next cycle.
  task automatic check_holds();
    if (res_wait && !(res_valid && {res_last, res_data} == res_prev))
      fail($sformatf("res beat %0d withdrawn or changed before transfer: was %h", res_idx, res_prev));
    if (wt_wait && !(wt_valid && {wt_last, wt_data} == wt_prev))
      fail($sformatf("wt beat %0d withdrawn or changed before transfer: was %h", wt_idx, wt_prev));
    if (rec_wait && !(rec_valid && {rec_last, rec_data} == rec_prev))
      fail($sformatf("rec beat %0d withdrawn or changed before transfer: was %h", rec_idx, rec_prev));
    if (nbr_wait && !(nbr_valid && {nbr_last, nbr_row, nbr_data} == nbr_prev))
      fail($sformatf("nbr beat %0d withdrawn or changed before transfer: was %h", nbr_idx, nbr_prev));
  endtask

  task automatic note_holds();
    res_wait = rst_n && res_valid && !res_ready;
    wt_wait  = rst_n && wt_valid && !wt_ready;
    rec_wait = rst_n && rec_valid && !rec_ready;
    nbr_wait = rst_n && nbr_valid && !nbr_ready;
    res_prev = {res_last, res_data};
    wt_prev  = {wt_last, wt_data};
    rec_prev = {rec_last, rec_data};
    nbr_prev = {nbr_last, nbr_row, nbr_data};
  endtask

  function automatic bit all_done();
    return pd_idx == n_pd && src_idx == n_src && lvl_idx == n_lvl &&
           res_idx == n_res && wt_idx == n_wt && rec_idx == n_rec && nbr_idx == n_nbr &&
           (test_name != "reset" || phase == 1);
  endfunction

  function automatic string progress();
    return $sformatf("pd %0d/%0d src %0d/%0d lvl %0d/%0d res %0d/%0d wt %0d/%0d rec %0d/%0d nbr %0d/%0d",
                     pd_idx, n_pd, src_idx, n_src, lvl_idx, n_lvl, res_idx, n_res,
                     wt_idx, n_wt, rec_idx, n_rec, nbr_idx, n_nbr);
  endfunction

  // The last reconstructed beats of the blocks after the first few must
  // come no slower than their packets arrive. The window spans an even
  // number of blocks, so that both its ends have the same transform size
  // in a stream that alternates it. At full rate a block's last beat still
  // wanders up to three cycles from its place (gaps of 16, 18 and 20
  // cycles between 8x8 blocks), hence the slack.
  task automatic check_pace();
    int     first, beats;
    longint elapsed;
    first = PACE_SKIP + (n_blocks - 1 - PACE_SKIP) % 2;
    if (n_blocks - 1 - first < 2) begin
      fail($sformatf("%0d blocks leave no window for the pace check", n_blocks));
      return;
    end
    beats = 0;
    for (int b = first + 1; b < n_blocks; b++)
      beats += 1 + blk_w[b] * blk_h[b] / 4;
    elapsed = blk_rec_end[n_blocks - 1] - blk_rec_end[first];
    $display("pace: blocks %0d to %0d in %0d cycles for %0d packet beats, %0.3f cycles a block",
             first, n_blocks - 1, elapsed, beats, real'(elapsed) / real'(n_blocks - 1 - first));
    if (elapsed > longint'(beats + PACE_SLACK))
      fail($sformatf("reconstruction behind the packet stream: blocks %0d to %0d took %0d cycles, their packets %0d beats",
                     first, n_blocks - 1, elapsed, beats));
  endtask

  task automatic finish_pass();
    real interval;
    if (test_name == "workload") begin
      if (big_seen < 9) begin
        fail($sformatf("only %0d 64x64 blocks, nine needed for block64_interval", big_seen));
        return;
      end
      interval = real'(big_ninth - big_first) / 8.0;
      $display("FIGURE block64_interval %0.3f", interval);
      $display("FIGURE block64_cycles %0.3f", interval - 1.0);
      if (interval > 1025.0) begin
        fail($sformatf("block64_interval %0.3f above the 1,025 beats of a 64x64 packet", interval));
        return;
      end
    end
    if (keep_pace) begin
      check_pace();
      if (failed)
        return;
    end
    if (test_name == "latency")
      $display("FIGURE tx8_latency %0d", tx8_latency);
    $display("cycles %0d, %s", cycle, progress());
    $display("BENCH PASS");
    $finish;
  endtask

  // rising edge: transfers, checks
  task automatic sample();
    bit pd_fire, src_fire, lvl_fire;
    cycle++;

    if (armed) begin
      if (after_reset_edge &&
          (pd_ready || src_ready || lvl_ready || res_valid || wt_valid || rec_valid || nbr_valid))
        fail($sformatf("outputs high in the cycle after a reset edge: ready pd %0d src %0d lvl %0d, valid res %0d wt %0d rec %0d nbr %0d",
                       pd_ready, src_ready, lvl_ready, res_valid, wt_valid, rec_valid, nbr_valid));
      if (ready_mid_ok && {pd_ready, src_ready, lvl_ready} != ready_mid)
        fail($sformatf("ready changed within a cycle after the inputs moved: pd/src/lvl %b then %b",
                       ready_mid, {pd_ready, src_ready, lvl_ready}));
      if (!after_reset_edge)
        check_holds();
    end

    if (!rst_n) begin
      if (armed && test_name == "reset" && phase == 0 && reset_planned) begin
        $display("reset at cycle %0d with %s", cycle, progress());
        phase = 1;
        load_case("reset_b");
      end
      armed = 1;
      after_reset_edge = 1;
      clear_state();
      return;
    end
    after_reset_edge = 0;
    if (!armed || failed)
      return;

    if (no_stall && pd_taken && pd_valid && !pd_ready)
      fail($sformatf("pd_ready low with pd beat %0d offered", pd_idx));

    pd_fire  = pd_valid && pd_ready;
    src_fire = src_valid && src_ready;
    lvl_fire = lvl_valid && lvl_ready;

    if (pd_fire) begin
      if (pd_blocks_sent < n_blocks && pd_idx == blk_pd_start[pd_blocks_sent])
        pd_blocks_sent++;
      pd_idx++;
      pd_busy = 0;
      pd_taken = 1;
    end
    if (src_fire) begin
      src_idx++;
      if (src_idx == blk_src_start[src_blk + 1])
        src_blk++;
      src_busy = 0;
    end
    if (lvl_fire) begin
      if (lvl_last) begin
        tx_lvl_end[lvl_tx] = cycle;
        lvl_tx++;
      end
      lvl_idx++;
      lvl_busy = 0;
    end

    if (res_valid && res_ready) check_res();
    if (wt_valid && wt_ready)   check_wt();
    if (rec_valid && rec_ready) check_rec();
    if (nbr_valid && nbr_ready) check_nbr();
    note_holds();
    if (failed)
      return;

    if (pd_fire || src_fire || lvl_fire || (res_valid && res_ready) || (wt_valid && wt_ready) ||
        (rec_valid && rec_ready) || (nbr_valid && nbr_ready))
      last_progress = cycle;

    if (test_name == "reset" && phase == 0 && !reset_planned && res_idx >= n_res * 3 / 5) begin
      reset_planned = 1;
      reset_hold = 3;
    end

    if (all_done()) begin
      drain++;
      if (drain > DRAIN_CYCLES)
        finish_pass();
    end else if (cycle - last_progress > longint'(STALL_CYCLES)) begin
      fail($sformatf("watchdog, no transfer for %0d cycles: %s", STALL_CYCLES, progress()));
    end else if (cycle > longint'(cycle_limit)) begin
      fail($sformatf("watchdog, run longer than %0d cycles: %s", cycle_limit, progress()));
    end
  endtask

  task automatic drive_pd();
    bit go;
    if (pd_busy)
      return;
    go = pd_idx < n_pd && open(0);
    if (paced && pd_blocks_sent < n_blocks && pd_idx == blk_pd_start[pd_blocks_sent] && rec_blocks < pd_blocks_sent)
      go = 0;
    pd_valid = go;
    if (go) begin
      pd_busy = 1;
      {pd_last, pd_data} = pd_mem[pd_idx][128:0];
    end else if (traffic) begin
      pd_data = {$urandom, $urandom, $urandom, $urandom};
      pd_last = 1'($urandom);
    end
  endtask

  // In the source run the second half of the stream starts each block after
  // a random wait of up to one block of quads.
  task automatic drive_src();
    bit go;
    if (src_busy)
      return;
    go = src_idx < n_src && open(1);
    if (source_mode && src_idx >= n_src / 2 && src_idx == blk_src_start[src_blk] && src_wait_blk != src_blk) begin
      src_wait_blk = src_blk;
      src_wait = $urandom_range((blk_src_start[src_blk + 1] - blk_src_start[src_blk]), 0);
    end
    if (src_wait > 0) begin
      src_wait--;
      go = 0;
    end
    src_valid = go;
    if (go) begin
      src_busy = 1;
      src_data = src_mem[src_idx];
    end else if (traffic) begin
      src_data = 40'({$urandom, $urandom});
    end
  endtask

  task automatic drive_lvl();
    bit go;
    if (lvl_busy)
      return;
    go = lvl_idx < n_lvl && lvl_tx < tx_known && cycle >= tx_release[lvl_tx] && open(2);
    lvl_valid = go;
    if (go) begin
      lvl_busy = 1;
      {lvl_last, lvl_type, lvl_data} = lvl_mem[lvl_idx][66:0];
    end else if (traffic) begin
      lvl_data = {$urandom, $urandom};
      lvl_type = 2'($urandom);
      lvl_last = 1'($urandom);
    end
  endtask

  // falling edge: drive the next inputs
  task automatic drive();
    ready_mid = {pd_ready, src_ready, lvl_ready};
    ready_mid_ok = armed;
    if (traffic)
      for (int s = 0; s < 7; s++)
        step_duty(s);

    // Beats in flight are dropped, and valid and ready toggle at random,
    // because no beat may transfer at an edge with rst_n low.
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n = 0;
      {pd_valid, src_valid, lvl_valid} = 3'($urandom);
      {res_ready, wt_ready, rec_ready, nbr_ready} = 4'($urandom);
      pd_data = {$urandom, $urandom, $urandom, $urandom};
      pd_last = 1'($urandom);
      src_data = 40'({$urandom, $urandom});
      lvl_data = {$urandom, $urandom};
      lvl_type = 2'($urandom);
      lvl_last = 1'($urandom);
      return;
    end
    rst_n = 1;
    drive_pd();
    drive_src();
    drive_lvl();
    res_ready = open(3);
    wt_ready  = open(4);
    rec_ready = open(5);
    nbr_ready = open(6);
  endtask

  initial begin
    failed = 0;
    armed = 0;
    after_reset_edge = 0;
    ready_mid_ok = 0;
    ready_mid = 0;
    phase = 0;
    reset_planned = 0;
    cycle = 0;
    last_progress = 0;
    n_pd = 0;
    n_src = 0;
    n_res = 0;
    n_wt = 0;
    n_lvl = 0;
    n_rec = 0;
    n_nbr = 0;
    n_tx = 0;
    n_blocks = 0;
    clear_state();

    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    pd_valid = 0;
    pd_data = 0;
    pd_last = 0;
    src_valid = 0;
    src_data = 0;
    lvl_valid = 0;
    lvl_data = 0;
    lvl_type = 0;
    lvl_last = 0;
    res_ready = 0;
    wt_ready = 0;
    rec_ready = 0;
    nbr_ready = 0;
    reset_hold = RESET_CYCLES - 1;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));

    lat_random  = !(test_name inside {"workload", "b2b8", "alternating", "config", "latency", "withhold"});
    lat_fixed   = test_name inside {"latency", "withhold", "alternating"} ? 0 : 384;
    if ($value$plusargs("lat=%d", lat_fixed))
      lat_random = 0;
    withhold    = test_name == "withhold";
    traffic     = test_name == "backpressure";
    source_mode = test_name == "source";
    paced       = test_name inside {"latency", "drain"};
    no_stall    = test_name inside {"b2b8", "alternating"};
    keep_pace   = test_name inside {"b2b8", "alternating"};

    load_case(test_name == "reset" ? "reset_a" : test_name);
    if (failed) begin
      #1;
      $finish;
    end
    cycle_limit = 200000 + 40 * (n_pd + n_src + n_lvl + n_res + n_rec + n_nbr);
    $display("test %s, seed %0d, latency %s, period %0.3f ns", test_name, seed,
             lat_random ? "random 0..400" : $sformatf("%0d", lat_fixed), period_ns);

    // clock, low then high; the split keeps whole picoseconds
    fork
      begin
        int  period_ps, high_ps;
        period_ps = int'(period_ns * 1000.0);
        high_ps = period_ps / 2;
        forever begin
          #((period_ps - high_ps) * 1ps) clk = 1;
          #(high_ps * 1ps) clk = 0;
        end
      end
    join_none

    forever begin
      @(posedge clk);
      sample();
      @(negedge clk);
      if (!failed)
        drive();
    end
  end

endmodule
