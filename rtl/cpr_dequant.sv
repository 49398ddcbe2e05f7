// Level input and dequantizer. Descriptors from the level side of the descriptor queue are copied into a
// two-entry local queue, so the next block's quantizers are at hand when its first level arrives. Levels
// are accepted only while a descriptor is held and, at the start of a transform block, the transpose buffer
// has room for it, so the row pipeline behind never stalls. Each level is multiplied by its quantizer in
// carry-save form, then resolved, masked to 24 bits, signed and clamped to 18 bits in the second stage.
module cpr_dequant (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lvl_valid,
  output logic        lvl_ready,
  input  logic [63:0] lvl_data,
  input  logic [1:0]  lvl_type,

  input  logic        lq_valid,
  input  logic [1:0]  lq_width,
  input  logic [1:0]  lq_height,
  input  logic        lq_tx8,
  input  logic [12:0] lq_dc,
  input  logic [12:0] lq_ac,
  output logic        lq_next,

  input  logic        tb_release,
  input  logic        tb_release_tx8,

  output logic        dq_valid,
  output logic [71:0] dq_data,
  output logic [3:0]  dq_beat,
  output logic [2:0]  dq_slot,
  output logic        dq_tx8,
  output logic        dq_row_adst,
  output logic [3:0]  dq_tag
);

  // local descriptor queue, entry 0 is the block being received
  logic [1:0]  desc_count;
  logic [1:0]  desc_width [2];
  logic [1:0]  desc_height [2];
  logic        desc_tx8 [2];
  logic [12:0] desc_dc [2];
  logic [12:0] desc_ac [2];
  logic        desc_push;
  logic        desc_pop;
  logic        pop_pending;

  assign desc_push = lq_valid && (desc_count != 2'd2);
  assign lq_next = desc_push;

  // A block's last level only marks its entry for removal, and the queue shifts a cycle later. This keeps
  // lvl_valid, which arrives late in the cycle, off the enables of the descriptor registers.
  logic [1:0]  head_width;
  logic [1:0]  head_height;
  logic        head_tx8;
  logic [12:0] head_dc;
  logic [12:0] head_ac;
  logic        head_valid;

  assign head_width = pop_pending ? desc_width[1] : desc_width[0];
  assign head_height = pop_pending ? desc_height[1] : desc_height[0];
  assign head_tx8 = pop_pending ? desc_tx8[1] : desc_tx8[0];
  assign head_dc = pop_pending ? desc_dc[1] : desc_dc[0];
  assign head_ac = pop_pending ? desc_ac[1] : desc_ac[0];
  assign head_valid = (desc_count - 2'(pop_pending)) != 2'd0;

  // position of the next level beat
  logic [3:0] beat;
  logic [3:0] tx_x;
  logic [3:0] tx_y;
  logic [1:0] type_held;
  logic [3:0] last_beat;
  logic [3:0] last_x;
  logic [3:0] last_y;
  logic       transfer;
  logic       first_beat;
  logic       tx_end;
  logic       block_end;
  logic [1:0] beat_type;

  assign last_beat = head_tx8 ? 4'd15 : 4'd3;
  assign last_x = head_tx8 ? ((4'd1 << head_width) - 4'd1) : ((4'd2 << head_width) - 4'd1);
  assign last_y = head_tx8 ? ((4'd1 << head_height) - 4'd1) : ((4'd2 << head_height) - 4'd1);
  assign transfer = lvl_valid && lvl_ready;
  assign first_beat = (beat == 4'd0);
  assign tx_end = (beat == last_beat);
  assign block_end = tx_end && (tx_x == last_x) && (tx_y == last_y);
  assign desc_pop = transfer && block_end;
  assign beat_type = first_beat ? lvl_type : type_held;

  logic [1:0] desc_count_next;
  assign desc_count_next = desc_count + 2'(desc_push) - 2'(pop_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
      pop_pending <= 1'b0;
    end else begin
      desc_count <= desc_count_next;
      pop_pending <= desc_pop;
    end
  end

  // shift by the pending removal
  logic        load0_if_pop;
  logic        load0_if_stay;
  logic        load1_if_pop;
  logic        load1_if_stay;
  logic [1:0]  width0_if_pop;
  logic [1:0]  height0_if_pop;
  logic        tx80_if_pop;
  logic [12:0] dc0_if_pop;
  logic [12:0] ac0_if_pop;
  logic [1:0]  width0_if_stay;
  logic [1:0]  height0_if_stay;
  logic        tx80_if_stay;
  logic [12:0] dc0_if_stay;
  logic [12:0] ac0_if_stay;

  assign load0_if_pop = desc_push && (desc_count == 2'd1);
  assign load0_if_stay = desc_push && (desc_count == 2'd0);
  assign load1_if_pop = desc_push && (desc_count == 2'd2);
  assign load1_if_stay = desc_push && (desc_count == 2'd1);

  assign width0_if_pop = load0_if_pop ? lq_width : desc_width[1];
  assign height0_if_pop = load0_if_pop ? lq_height : desc_height[1];
  assign tx80_if_pop = load0_if_pop ? lq_tx8 : desc_tx8[1];
  assign dc0_if_pop = load0_if_pop ? lq_dc : desc_dc[1];
  assign ac0_if_pop = load0_if_pop ? lq_ac : desc_ac[1];
  assign width0_if_stay = load0_if_stay ? lq_width : desc_width[0];
  assign height0_if_stay = load0_if_stay ? lq_height : desc_height[0];
  assign tx80_if_stay = load0_if_stay ? lq_tx8 : desc_tx8[0];
  assign dc0_if_stay = load0_if_stay ? lq_dc : desc_dc[0];
  assign ac0_if_stay = load0_if_stay ? lq_ac : desc_ac[0];

  always_ff @(posedge clk) begin
    desc_width[0] <= pop_pending ? width0_if_pop : width0_if_stay;
    desc_height[0] <= pop_pending ? height0_if_pop : height0_if_stay;
    desc_tx8[0] <= pop_pending ? tx80_if_pop : tx80_if_stay;
    desc_dc[0] <= pop_pending ? dc0_if_pop : dc0_if_stay;
    desc_ac[0] <= pop_pending ? ac0_if_pop : ac0_if_stay;
    if (pop_pending ? load1_if_pop : load1_if_stay) begin
      desc_width[1] <= lq_width;
      desc_height[1] <= lq_height;
      desc_tx8[1] <= lq_tx8;
      desc_dc[1] <= lq_dc;
      desc_ac[1] <= lq_ac;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      tx_x <= '0;
      tx_y <= '0;
    end else if (transfer) begin
      beat <= tx_end ? 4'd0 : beat + 4'd1;
      if (block_end) begin
        tx_x <= '0;
        tx_y <= '0;
      end else if (tx_end && tx_x == last_x) begin
        tx_x <= '0;
        tx_y <= tx_y + 4'd1;
      end else if (tx_end) begin
        tx_x <= tx_x + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && first_beat)
      type_held <= lvl_type;
  end

  // Transpose buffer space in quarters: a 4x4 block takes one half of a slot of four rows, an 8x8 block
  // two whole slots. A block has a multiple of four 4x4 transform blocks, so an 8x8 one always starts
  // on quarter 0 or 4. Eight 4x4 blocks in flight hold them for an 8x8 block's longer turnaround.
  logic [3:0] tb_free;
  logic [3:0] tb_free_next;
  logic [2:0] slot;
  logic [3:0] beat_next;
  logic       next_tx8;
  logic       allocate;

  assign allocate = transfer && first_beat;
  assign tb_free_next = tb_free - (allocate ? (head_tx8 ? 4'd4 : 4'd1) : 4'd0)
                      + (tb_release ? (tb_release_tx8 ? 4'd4 : 4'd1) : 4'd0);
  assign beat_next = (transfer && tx_end) ? 4'd0 : (transfer ? beat + 4'd1 : beat);
  assign next_tx8 = desc_pop ? ((desc_count == 2'd2) ? desc_tx8[1] : lq_tx8) : (head_valid ? head_tx8 : lq_tx8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_free <= 4'd8;
      slot <= '0;
      lvl_ready <= 1'b0;
    end else begin
      tb_free <= tb_free_next;
      if (allocate)
        slot <= slot + (head_tx8 ? 3'd4 : 3'd1);
      lvl_ready <= (desc_count_next - 2'(desc_pop) != 2'd0)
                && (beat_next != 4'd0 || tb_free_next >= (next_tx8 ? 4'd4 : 4'd1));
    end
  end

  logic [2:0] tx_slot;
  always_ff @(posedge clk) begin
    if (allocate)
      tx_slot <= slot;
  end

  // level input register
  logic        input_valid;
  logic [63:0] input_levels;
  logic [12:0] input_dc_q;
  logic [12:0] input_ac_q;
  logic [3:0]  input_beat;
  logic [2:0]  input_slot;
  logic        input_tx8;
  logic        input_row_adst;
  logic [3:0]  input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= transfer;
  end

  // Loaded every cycle and qualified by input_valid, so lvl_valid reaches only the control registers
  always_ff @(posedge clk) begin
    input_levels <= lvl_data;
    input_dc_q <= first_beat ? head_dc : head_ac;
    input_ac_q <= head_ac;
    input_beat <= beat;
    input_slot <= first_beat ? slot : tx_slot;
    input_tx8 <= head_tx8;
    input_row_adst <= beat_type[0];
    input_tag <= {beat_type[1], tx_x == last_x, tx_y == last_y, tx_x == last_x && tx_y == last_y};
  end

  // stage 1: |level| * q kept as level * q, modulo 2^24, in carry-save form
  function automatic void add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                               output logic [23:0] sum, output logic [23:0] carry);
    sum = a ^ b ^ c;
    carry = {((a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0])), 1'b0};
  endfunction

  logic        product_valid;
  logic [23:0] product_sum [4];
  logic [23:0] product_carry [4];
  logic [3:0]  product_negative;
  logic [3:0]  product_beat;
  logic [2:0]  product_slot;
  logic        product_tx8;
  logic        product_row_adst;
  logic [3:0]  product_tag;

  for (genvar lane = 0; lane < 4; lane++) begin : multiply
    logic [12:0] q;
    logic [15:0] level;
    logic [23:0] term [13];
    logic [23:0] level1 [9];
    logic [23:0] level2 [6];
    logic [23:0] level3 [4];
    logic [23:0] level4 [3];
    logic [23:0] sum;
    logic [23:0] carry;

    assign q = (lane == 0) ? input_dc_q : input_ac_q;
    assign level = input_levels[16*lane +: 16];

    for (genvar position = 0; position < 13; position++) begin : partial
      assign term[position] = q[position] ? ({{8{level[15]}}, level} << position) : '0;
    end

    // 13 -> 9 -> 6 -> 4 -> 3 -> 2
    always_comb begin
      for (int group = 0; group < 4; group++)
        add3(term[3*group], term[3*group+1], term[3*group+2], level1[2*group], level1[2*group+1]);
      level1[8] = term[12];
      for (int group = 0; group < 3; group++)
        add3(level1[3*group], level1[3*group+1], level1[3*group+2], level2[2*group], level2[2*group+1]);
      for (int group = 0; group < 2; group++)
        add3(level2[3*group], level2[3*group+1], level2[3*group+2], level3[2*group], level3[2*group+1]);
      add3(level3[0], level3[1], level3[2], level4[0], level4[1]);
      level4[2] = level3[3];
      add3(level4[0], level4[1], level4[2], sum, carry);
    end

    always_ff @(posedge clk) begin
      product_sum[lane] <= sum;
      product_carry[lane] <= carry;
      product_negative[lane] <= level[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    product_beat <= input_beat;
    product_slot <= input_slot;
    product_tx8 <= input_tx8;
    product_row_adst <= input_row_adst;
    product_tag <= input_tag;
  end

  // stage 2: resolve, restore the sign and clamp to [-131072, 131071]
  for (genvar lane = 0; lane < 4; lane++) begin : clamp
    logic [23:0] product;
    logic [17:0] value;

    // a negative level gives product - 2^24 unless the masked product is zero
    assign product = product_sum[lane] + product_carry[lane];
    always_comb begin
      if (!product_negative[lane])
        value = (product[23:17] != 7'd0) ? 18'h1ffff : {1'b0, product[16:0]};
      else if (product == 24'd0)
        value = '0;
      else
        value = (product[23:17] != 7'h7f) ? 18'h20000 : {1'b1, product[16:0]};
    end

    always_ff @(posedge clk) begin
      dq_data[18*lane +: 18] <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dq_valid <= 1'b0;
    else
      dq_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    dq_beat <= product_beat;
    dq_slot <= product_slot;
    dq_tx8 <= product_tx8;
    dq_row_adst <= product_row_adst;
    dq_tag <= product_tag;
  end

endmodule
