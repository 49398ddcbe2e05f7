// One-dimensional AV1 inverse transform shared by the row and column passes (DCT4, ADST4, DCT8, ADST8).
// Stages 1, 3 and 5 are constant multiplies, one carry-save tree of shift-add (CSD) terms per lane whose
// terms are selected by the transform type, and stages 2 and 4 resolve those lanes with their Round2 by 12
// and do the Hadamard adds with their clamps. DCT4 runs on the even half of DCT8, and ADST4 splits each
// output into two products that stage 2 adds before a single rounding; the output resolves stage 5.
module cpr_itx_1d #(
  parameter int INPUT_WIDTH = 18,
  parameter int SHIFT4 = 0,
  parameter int SHIFT8 = 1,
  parameter int OUTPUT_WIDTH = INPUT_WIDTH + 2 - SHIFT4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic [1:0]                      in_mode,
  input  logic [TAG_WIDTH-1:0]            in_tag,
  input  logic [8*INPUT_WIDTH-1:0]        in_data,
  output logic                            out_valid,
  output logic [TAG_WIDTH-1:0]            out_tag,
  output logic [8*OUTPUT_WIDTH-1:0]       out_data
);

  // Words between stages are clamped to INPUT_WIDTH bits, except that ADST4 results, which are never
  // clamped, take two more bits in lanes 0 to 3. A tree keeps 12 fraction bits above that adder width.
  localparam int WIDTH = INPUT_WIDTH;
  localparam int WIDE = INPUT_WIDTH + 2;
  localparam int TREE_WIDTH = WIDE + 12;

  // mode = {size8, adst}; kind 0 DCT, 1 ADST4, 2 ADST8
  localparam int DCT = 0;
  localparam int ADST4 = 1;
  localparam int ADST8 = 2;

  // Products per tree lane: two {source lane, constant} pairs, constants scaled by 4096.
  // Stage 1 reads the inputs after the 4-point remap (y0..y3 on lanes 0, 2, 4, 6).
  localparam int STAGE1_SOURCE [3][8][2] = '{
    '{'{0, 4}, '{0, 4}, '{1, 7}, '{1, 7}, '{2, 6}, '{2, 6}, '{5, 3}, '{5, 3}},
    '{'{0, 4}, '{0, 4}, '{0, 4}, '{0, 4}, '{2, 6}, '{2, 6}, '{6, 0}, '{2, 6}},
    '{'{7, 0}, '{7, 0}, '{5, 2}, '{5, 2}, '{3, 4}, '{3, 4}, '{1, 6}, '{1, 6}}
  };
  localparam int STAGE1_CONSTANT [3][8][2] = '{
    '{'{2896, 2896}, '{2896, -2896}, '{799, -4017}, '{4017, 799},
      '{3784, 1567}, '{1567, -3784}, '{3406, -2276}, '{2276, 3406}},
    '{'{1321, 3803}, '{2482, -1321}, '{3344, -3344}, '{3803, 2482},
      '{3344, 2482}, '{3344, -3803}, '{3344, 0}, '{-3344, -1321}},
    '{'{4076, 401}, '{401, -4076}, '{3612, 1931}, '{1931, -3612},
      '{2598, 3166}, '{3166, -2598}, '{1189, 3920}, '{3920, -1189}}
  };

  // stage 3 trees on lanes 4 to 7, lanes 0 to 3 pass
  localparam int STAGE3_SOURCE [3][4][2] = '{
    '{'{4, 0}, '{5, 0}, '{7, 6}, '{7, 6}},
    '{'{3, 0}, '{2, 0}, '{0, 0}, '{0, 0}},
    '{'{4, 5}, '{4, 5}, '{7, 6}, '{7, 6}}
  };
  localparam int STAGE3_CONSTANT [3][4][2] = '{
    '{'{4096, 0}, '{4096, 0}, '{2896, 2896}, '{2896, -2896}},
    '{'{4096, 0}, '{4096, 0}, '{0, 0}, '{0, 0}},
    '{'{3784, 1567}, '{1567, -3784}, '{3784, -1567}, '{1567, 3784}}
  };

  // Stage 5 trees on lanes 2 to 5 with the ADST8 output permutation and negation folded in. The ADST8
  // rotation by 32 multiplies the pre-added sources 8 to 11 (lanes 4 + 5, 7 + 6, 7 - 6 and 5 - 4) once.
  localparam int STAGE5_SOURCE [3][4][2] = '{
    '{'{2, 0}, '{3, 0}, '{4, 0}, '{5, 0}},
    '{'{2, 0}, '{3, 0}, '{4, 0}, '{5, 0}},
    '{'{8, 0}, '{9, 0}, '{10, 0}, '{11, 0}}
  };
  localparam int STAGE5_CONSTANT [3][4][2] = '{
    '{'{4096, 0}, '{4096, 0}, '{4096, 0}, '{4096, 0}},
    '{'{4096, 0}, '{4096, 0}, '{4096, 0}, '{4096, 0}},
    '{'{2896, 0}, '{-2896, 0}, '{2896, 0}, '{2896, 0}}
  };

  localparam int FIRST_LANE [3] = '{0, 4, 2};
  localparam int LANE_COUNT [3] = '{8, 4, 4};

  function automatic int product_source(int stage, int kind, int lane, int index);
    case (stage)
      0:       return STAGE1_SOURCE[kind % 3][lane % 8][index % 2];
      1:       return STAGE3_SOURCE[kind % 3][lane % 4][index % 2];
      default: return STAGE5_SOURCE[kind % 3][lane % 4][index % 2];
    endcase
  endfunction

  function automatic int product_constant(int stage, int kind, int lane, int index);
    case (stage)
      0:       return STAGE1_CONSTANT[kind % 3][lane % 8][index % 2];
      1:       return STAGE3_CONSTANT[kind % 3][lane % 4][index % 2];
      default: return STAGE5_CONSTANT[kind % 3][lane % 4][index % 2];
    endcase
  endfunction

  // width of a source lane: stage 1 reads inputs, later trees read lanes 0 to 3 at the wide width
  function automatic int source_width(int stage, int source);
    if (source >= 8)
      return WIDTH + 1;
    return (stage == 0 || source >= 4) ? WIDTH : WIDE;
  endfunction

  // non-adjacent form of a constant: {negative digits, positive digits}
  function automatic logic [31:0] csd(int value);
    int          rest;
    logic [15:0] positive;
    logic [15:0] negative;
    rest = (value < 0) ? -value : value;
    positive = '0;
    negative = '0;
    for (int position = 0; position < 16; position++) begin
      if (rest % 4 == 1) begin
        positive[position] = 1'b1;
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        negative[position] = 1'b1;
        rest = rest + 1;
      end
      rest = rest / 2;
    end
    return (value < 0) ? {positive, negative} : {negative, positive};
  endfunction

  // term number `term` of a lane, most significant digit first: source*64 + shift*2 + negative, or -1
  function automatic int term_code(int stage, int kind, int lane, int term);
    int          count;
    logic [31:0] digits;
    count = 0;
    for (int index = 0; index < 2; index++) begin
      digits = csd(product_constant(stage, kind, lane, index));
      for (int position = 15; position >= 0; position--)
        if (digits[position] || digits[16+position]) begin
          if (count == term)
            return product_source(stage, kind, lane, index) * 64 + position * 2 + (digits[16+position] ? 1 : 0);
          count++;
        end
    end
    return -1;
  endfunction

  function automatic int term_count(int stage, int kind, int lane);
    int          count;
    logic [31:0] digits;
    count = 0;
    for (int index = 0; index < 2; index++) begin
      digits = csd(product_constant(stage, kind, lane, index));
      for (int position = 0; position < 16; position++)
        if (digits[position] || digits[16+position])
          count++;
    end
    return count;
  endfunction

  function automatic int most_terms(int stage, int lane);
    int count;
    count = 0;
    for (int kind = 0; kind < 3; kind++)
      if (term_count(stage, kind, lane) > count)
        count = term_count(stage, kind, lane);
    return count;
  endfunction

  // A term enters its tree as an unsigned word with the sign bit inverted, so it needs no sign extension.
  // The bias row returns the offsets of those words, the negations and the rounding.
  function automatic logic [TREE_WIDTH-1:0] bias(int stage, int lane, int mode);
    int          kind;
    int          shift;
    int          source;
    int          width;
    logic [31:0] digits;
    longint      total;
    kind = (mode % 2 == 0) ? DCT : (mode == 3) ? ADST8 : ADST4;
    shift = (mode >= 2) ? SHIFT8 : SHIFT4;
    total = 2048;
    if (stage == 0 && kind == ADST4 && lane >= 4)
      total = 0;
    if (stage == 2) begin
      if (kind == ADST8 && (lane == 3 || lane == 5))
        total = 2047;
      if (shift > 0)
        total += longint'(1) << (shift + 11);
    end
    for (int index = 0; index < 2; index++) begin
      source = product_source(stage, kind, lane - FIRST_LANE[stage], index);
      width = source_width(stage, source);
      digits = csd(product_constant(stage, kind, lane - FIRST_LANE[stage], index));
      for (int position = 0; position < 16; position++)
        if (digits[position] || digits[16+position]) begin
          total -= longint'(1) << (width - 1 + position);
          if (digits[16+position])
            total += longint'(1) << position;
        end
    end
    return TREE_WIDTH'(total);
  endfunction

  function automatic int level_size(int rows, int level);
    int size;
    size = rows;
    for (int step = 0; step < level; step++)
      if (size > 2)
        size = 2 * (size / 3) + size % 3;
    return size;
  endfunction

  function automatic int tree_depth(int rows);
    int depth;
    depth = 0;
    while (level_size(rows, depth) > 2)
      depth++;
    return depth;
  endfunction

  // pipeline control
  logic [5:1]           valid;
  logic [1:0]           mode [1:5];
  logic [TAG_WIDTH-1:0] tag [1:5];
  logic [2:0]           kind [0:5];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[4:1], in_valid};
  end

  always_ff @(posedge clk) begin
    mode[1] <= in_mode;
    tag[1] <= in_tag;
    for (int stage = 2; stage <= 5; stage++) begin
      mode[stage] <= mode[stage-1];
      tag[stage] <= tag[stage-1];
    end
  end

  // one-hot kind per stage
  always_comb begin
    kind[0] = {in_mode == 2'd3, in_mode == 2'd1, !in_mode[0]};
    for (int stage = 1; stage <= 5; stage++)
      kind[stage] = {mode[stage] == 2'd3, mode[stage] == 2'd1, !mode[stage][0]};
  end

  // 4-point remap: y0..y3 go to lanes 0, 2, 4, 6 and the odd lanes are zero
  logic [WIDE-1:0] tree_source [3][12];

  for (genvar lane = 0; lane < 8; lane++) begin : remap
    logic [WIDTH-1:0] value;
    if (lane == 0) begin : direct
      assign value = in_data[0 +: WIDTH];
    end else if (lane % 2 == 0) begin : even
      assign value = in_mode[1] ? in_data[lane*WIDTH +: WIDTH] : in_data[(lane/2)*WIDTH +: WIDTH];
    end else begin : odd
      assign value = in_mode[1] ? in_data[lane*WIDTH +: WIDTH] : '0;
    end
    assign tree_source[0][lane] = WIDE'($signed(value));
  end

  for (genvar source = 8; source < 12; source++) begin : no_sum
    assign tree_source[0][source] = '0;
    assign tree_source[1][source] = '0;
  end

  // stages 1, 3 and 5: carry-save trees
  logic [WIDE-1:0]       high_sum [3][8];
  logic [WIDE-1:0]       high_carry [3][8];
  logic [12:0]           fraction [3][8];

  for (genvar stage = 0; stage < 3; stage++) begin : tree
    logic [2:0] select;
    logic [1:0] select_mode;

    if (stage == 0) begin : first_select
      assign select = kind[0];
      assign select_mode = in_mode;
    end else begin : later_select
      assign select = kind[2*stage];
      assign select_mode = mode[2*stage];
    end

    for (genvar lane = FIRST_LANE[stage]; lane < FIRST_LANE[stage] + LANE_COUNT[stage]; lane++) begin : lane_tree
      localparam int TERMS = most_terms(stage, lane - FIRST_LANE[stage]);
      localparam int ROWS = TERMS + 1;
      localparam int DEPTH = tree_depth(ROWS);

      for (genvar level = 0; level <= DEPTH; level++) begin : reduce
        localparam int SIZE = level_size(ROWS, level);
        logic [TREE_WIDTH-1:0] vector [SIZE];

        if (level == 0) begin : terms
          for (genvar term = 0; term < TERMS; term++) begin : term_vector
            logic [TREE_WIDTH-1:0] option [3];

            for (genvar option_kind = 0; option_kind < 3; option_kind++) begin : choice
              localparam int CODE = term_code(stage, option_kind, lane - FIRST_LANE[stage], term);
              if (CODE < 0) begin : none
                assign option[option_kind] = '0;
              end else begin : product
                localparam int SOURCE = CODE / 64;
                localparam int SHIFT = (CODE / 2) % 32;
                localparam int SOURCE_WIDTH = source_width(stage, SOURCE);
                logic [SOURCE_WIDTH-1:0] word;
                assign word = ((CODE % 2 != 0) ? ~tree_source[stage][SOURCE][SOURCE_WIDTH-1:0]
                                               : tree_source[stage][SOURCE][SOURCE_WIDTH-1:0])
                            ^ (SOURCE_WIDTH'(1) << (SOURCE_WIDTH - 1));
                assign option[option_kind] = TREE_WIDTH'(word) << SHIFT;
              end
            end

            assign vector[term] = ({TREE_WIDTH{select[DCT]}} & option[DCT])
                                | ({TREE_WIDTH{select[ADST4]}} & option[ADST4])
                                | ({TREE_WIDTH{select[ADST8]}} & option[ADST8]);
          end

          localparam logic [TREE_WIDTH-1:0] BIAS [4] = '{bias(stage, lane, 0), bias(stage, lane, 1),
                                                          bias(stage, lane, 2), bias(stage, lane, 3)};
          assign vector[TERMS] = BIAS[select_mode];
        end else begin : compress
          localparam int PREVIOUS = level_size(ROWS, level - 1);
          localparam int GROUPS = PREVIOUS / 3;
          for (genvar slot = 0; slot < SIZE; slot++) begin : slot_vector
            if (slot < 2 * GROUPS && slot % 2 == 0) begin : sum_bits
              assign vector[slot] = reduce[level-1].vector[3*(slot/2)]
                                  ^ reduce[level-1].vector[3*(slot/2)+1]
                                  ^ reduce[level-1].vector[3*(slot/2)+2];
            end else if (slot < 2 * GROUPS) begin : carry_bits
              logic [TREE_WIDTH-2:0] a;
              logic [TREE_WIDTH-2:0] b;
              logic [TREE_WIDTH-2:0] c;
              assign a = reduce[level-1].vector[3*(slot/2)][TREE_WIDTH-2:0];
              assign b = reduce[level-1].vector[3*(slot/2)+1][TREE_WIDTH-2:0];
              assign c = reduce[level-1].vector[3*(slot/2)+2][TREE_WIDTH-2:0];
              assign vector[slot] = {(a & b) | (a & c) | (b & c), 1'b0};
            end else begin : pass
              assign vector[slot] = reduce[level-1].vector[slot+GROUPS];
            end
          end
        end
      end

      // Round2 by 12 later: high words plus the carry out of the fraction, which is resolved here. Stage 2
      // also needs the stage 1 fractions themselves for ADST4, later stages only their carry.
      logic [WIDE-1:0] high_sum_q;
      logic [WIDE-1:0] high_carry_q;
      logic [12:0]     fraction_q;

      always_ff @(posedge clk) begin
        high_sum_q <= reduce[DEPTH].vector[0][TREE_WIDTH-1:12];
        high_carry_q <= reduce[DEPTH].vector[1][TREE_WIDTH-1:12];
        fraction_q <= {1'b0, reduce[DEPTH].vector[0][11:0]} + {1'b0, reduce[DEPTH].vector[1][11:0]};
      end

      assign high_sum[stage][lane] = high_sum_q;
      assign high_carry[stage][lane] = high_carry_q;
      assign fraction[stage][lane] = fraction_q;
    end
  end

  // Hadamard pair: a + b and a - b from carry-save operands, each clamped to WIDTH bits when asked.
  // Three carry slots of weight one hold the fraction carries and the +1 of the subtraction.
  function automatic logic [WIDE-1:0] add4(logic [WIDE-1:0] a, logic [WIDE-1:0] b, logic [WIDE-1:0] c,
                                           logic [WIDE-1:0] d, logic [2:0] slot);
    logic [WIDE-1:0] first_sum;
    logic [WIDE-1:0] first_carry;
    logic [WIDE-1:0] second_sum;
    logic [WIDE-1:0] second_carry;
    first_sum = a ^ b ^ c;
    first_carry = {((a[WIDE-2:0] & b[WIDE-2:0]) | (a[WIDE-2:0] & c[WIDE-2:0]) | (b[WIDE-2:0] & c[WIDE-2:0])), slot[0]};
    second_sum = first_sum ^ first_carry ^ d;
    second_carry = {((first_sum[WIDE-2:0] & first_carry[WIDE-2:0]) | (first_sum[WIDE-2:0] & d[WIDE-2:0])
                     | (first_carry[WIDE-2:0] & d[WIDE-2:0])), slot[1]};
    return second_sum + second_carry + WIDE'(slot[2]);
  endfunction

  function automatic logic [WIDE-1:0] clamp(logic [WIDE-1:0] value, logic enable);
    logic signed [WIDE-1:0] signed_value;
    signed_value = $signed(value);
    if (enable && signed_value > $signed(WIDE'((1 << (WIDTH - 1)) - 1)))
      return WIDE'((1 << (WIDTH - 1)) - 1);
    if (enable && signed_value < -$signed(WIDE'(1 << (WIDTH - 1))))
      return -WIDE'(1 << (WIDTH - 1));
    return value;
  endfunction

  // stage 2: H(i, i + 4) on the stage 1 lanes, ADST4 adds lanes i and i + 4 before its only rounding
  logic [WIDE-1:0] stage2 [8];

  for (genvar pair = 0; pair < 4; pair++) begin : stage2_pair
    logic            adst4;
    logic            joint;
    logic [2:0]      sum_slot;
    logic [2:0]      difference_slot;
    logic [WIDE-1:0] sum;
    logic [WIDE-1:0] difference;

    assign adst4 = kind[1][ADST4];
    assign joint = ({1'b0, fraction[0][pair][11:0]} + {1'b0, fraction[0][pair+4][11:0]}) > 13'hfff;
    assign sum_slot = {adst4 & joint, fraction[0][pair+4][12], fraction[0][pair][12]};
    assign difference_slot = {1'b1, !fraction[0][pair+4][12], fraction[0][pair][12]};
    assign sum = add4(high_sum[0][pair], high_carry[0][pair], high_sum[0][pair+4], high_carry[0][pair+4],
                      sum_slot);
    assign difference = add4(high_sum[0][pair], high_carry[0][pair], ~high_sum[0][pair+4],
                             ~high_carry[0][pair+4], difference_slot);

    logic [WIDE-1:0] sum_q;
    logic [WIDE-1:0] difference_q;

    always_ff @(posedge clk) begin
      sum_q <= clamp(sum, !adst4);
      difference_q <= clamp(difference, 1'b1);
    end

    assign stage2[pair] = sum_q;
    assign stage2[pair+4] = difference_q;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : stage2_source
    assign tree_source[1][lane] = stage2[lane];
  end

  // stage 3 plain lanes
  logic [WIDE-1:0] stage3 [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      stage3[lane] <= stage2[lane];
  end

  // stage 4 operands {sum, carry, fraction carry}: a per pair, b selected by kind (zero for ADST4)
  logic [WIDE-1:0] operand_sum [2][4];
  logic [WIDE-1:0] operand_carry [2][4];
  logic            operand_low [2][4];
  logic [2:0]      select4;

  assign select4 = kind[3];

  always_comb begin
    // pair 0: lanes 0 and 7
    operand_sum[0][0] = stage3[0];
    operand_carry[0][0] = '0;
    operand_low[0][0] = 1'b0;
    operand_sum[1][0] = select4[DCT] ? stage3[3] : select4[ADST8] ? stage3[2] : '0;
    operand_carry[1][0] = '0;
    operand_low[1][0] = 1'b0;

    // pair 1: lanes 1 and 6
    operand_sum[0][1] = stage3[1];
    operand_carry[0][1] = '0;
    operand_low[0][1] = 1'b0;
    operand_sum[1][1] = select4[ADST8] ? stage3[3] : high_sum[1][6];
    operand_carry[1][1] = select4[ADST8] ? '0 : high_carry[1][6];
    operand_low[1][1] = !select4[ADST8] && fraction[1][6][12];

    // pair 2: lanes 2 and 5
    operand_sum[0][2] = high_sum[1][5];
    operand_carry[0][2] = high_carry[1][5];
    operand_low[0][2] = fraction[1][5][12];
    operand_sum[1][2] = high_sum[1][7];
    operand_carry[1][2] = high_carry[1][7];
    operand_low[1][2] = fraction[1][7][12];

    // pair 3: lanes 3 and 4
    operand_sum[0][3] = high_sum[1][4];
    operand_carry[0][3] = high_carry[1][4];
    operand_low[0][3] = fraction[1][4][12];
    operand_sum[1][3] = select4[DCT] ? stage3[2] : high_sum[1][6];
    operand_carry[1][3] = select4[DCT] ? '0 : high_carry[1][6];
    operand_low[1][3] = !select4[DCT] && fraction[1][6][12];
  end

  // stage 4: H(i, 7 - i) of DCT8 and the second Hadamard level of ADST8; ADST4 passes unclamped
  localparam int SUM_LANE [4] = '{0, 1, 2, 3};
  localparam int DIFFERENCE_LANE [4] = '{7, 6, 5, 4};

  logic [WIDE-1:0] stage4 [8];

  for (genvar pair = 0; pair < 4; pair++) begin : stage4_pair
    logic [WIDE-1:0] sum;
    logic [WIDE-1:0] difference;

    assign sum = add4(operand_sum[0][pair], operand_carry[0][pair], operand_sum[1][pair], operand_carry[1][pair],
                      {1'b0, operand_low[1][pair], operand_low[0][pair]});
    assign difference = add4(operand_sum[0][pair], operand_carry[0][pair], ~operand_sum[1][pair],
                             ~operand_carry[1][pair], {1'b1, !operand_low[1][pair], operand_low[0][pair]});

    logic [WIDE-1:0] sum_q;
    logic [WIDE-1:0] difference_q;

    always_ff @(posedge clk) begin
      sum_q <= clamp(sum, !select4[ADST4]);
      difference_q <= clamp(difference, 1'b1);
    end

    assign stage4[SUM_LANE[pair]] = sum_q;
    assign stage4[DIFFERENCE_LANE[pair]] = difference_q;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : stage4_source
    assign tree_source[2][lane] = stage4[lane];
  end

  // ADST8 pre-adds of the stage 5 rotation, exact in WIDTH + 1 bits
  assign tree_source[2][8] = stage4[4] + stage4[5];
  assign tree_source[2][9] = stage4[7] + stage4[6];
  assign tree_source[2][10] = stage4[7] - stage4[6];
  assign tree_source[2][11] = stage4[5] - stage4[4];

  // stage 5 plain lanes 0, 1, 6 and 7 (ADST8 takes D4, D5 and D1 there) with the final Round2 of the pass
  // and the ADST8 negation on lanes 1 and 7 (lanes 2 to 5 negate in their trees)
  localparam int PLAIN_LANE [4] = '{0, 1, 6, 7};

  logic [WIDE-1:0] plain [4];
  logic [2:0]      select5;
  logic [4:0]      plain_shift;
  logic            negate;

  assign select5 = kind[4];
  assign plain[0] = stage4[0];
  assign plain[1] = select5[ADST8] ? stage4[3] : stage4[1];
  assign plain[2] = select5[ADST8] ? stage4[2] : stage4[6];
  assign plain[3] = select5[ADST8] ? stage4[1] : stage4[7];
  assign plain_shift = mode[4][1] ? 5'(SHIFT8) : 5'(SHIFT4);
  assign negate = select5[ADST8];

  for (genvar index = 0; index < 4; index++) begin : plain_result
    logic [WIDE:0]         value;
    logic [WIDE:0]         rounding;
    logic [WIDE:0]         total;
    logic [OUTPUT_WIDTH-1:0] result_q;

    assign value = {plain[index][WIDE-1], plain[index]};
    assign rounding = (plain_shift != 0) ? ((WIDE+1)'(1) << (plain_shift - 1)) : '0;
    if (index == 0 || index == 2) begin : positive
      assign total = value + rounding;
    end else begin : signed_lane
      assign total = (negate ? ~value : value) + rounding + (WIDE+1)'(negate);
    end

    always_ff @(posedge clk) begin
      result_q <= OUTPUT_WIDTH'($signed(total) >>> plain_shift);
    end

    assign out_data[PLAIN_LANE[index]*OUTPUT_WIDTH +: OUTPUT_WIDTH] = result_q;
  end

  // output: tree lanes resolve their carry-save words, the fraction carry and the final Round2
  logic [4:0] final_shift;

  assign final_shift = mode[5][1] ? 5'(SHIFT8) : 5'(SHIFT4);

  for (genvar lane = 2; lane < 6; lane++) begin : tree_result
    logic [WIDE-1:0] total;
    assign total = high_sum[2][lane] + high_carry[2][lane] + WIDE'(fraction[2][lane][12]);
    assign out_data[lane*OUTPUT_WIDTH +: OUTPUT_WIDTH] = OUTPUT_WIDTH'($signed(total) >>> final_shift);
  end

  assign out_valid = valid[5];
  assign out_tag = tag[5];

endmodule
