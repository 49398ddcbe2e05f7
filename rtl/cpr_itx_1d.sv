// One-dimensional AV1 inverse transform datapath shared by the row and column passes
// (DCT4, ADST4, DCT8, ADST8). Every transform is written as five stages that alternate between a constant
// matrix kept in carry-save form (rotations, scaled by 4096 with the 2048 rounding already added) and a plain
// stage that resolves the carry-save lanes with their Round2 by 12 and does one butterfly add. The last
// stage stays in carry-save form and the output resolves it together with the pass's own final rounding,
// so every rotation's carry-propagate add sits in the stage after it, next to the following add.
module cpr_itx_1d #(
  parameter int INPUT_WIDTH = 18,
  parameter int OUTPUT_WIDTH = INPUT_WIDTH + 5,
  parameter int TAG_WIDTH = 1,
  parameter int SHIFT4 = 0,
  parameter int SHIFT8 = 1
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

  // word widths from interval bounds of every stage for inputs anywhere in range
  // (a carry-save word keeps 12 bits below the plain word it resolves to)
  localparam int WIDTH2 = INPUT_WIDTH + 2;
  localparam int WIDTH4 = INPUT_WIDTH + 3;
  localparam int WIDTH1 = WIDTH2 + 12;
  localparam int WIDTH3 = WIDTH4 + 12;
  localparam int WIDTH5 = INPUT_WIDTH + 17;

  // mode = {size8, adst}: 0 DCT4, 1 ADST4, 2 DCT8, 3 ADST8
  // Carry-save stages: lane value = sum of coefficient x input lane, plus 2048.
  // The ADST8 output permutation is folded into stage 5 and its negations into the output.
  localparam int STAGE1 [4][8][8] = '{
    // DCT4
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // ADST4
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // DCT8
    '{'{ 2896,     0,     0,     0,  2896,     0,     0,     0},
      '{ 2896,     0,     0,     0, -2896,     0,     0,     0},
      '{    0,     0,  1567,     0,     0,     0, -3784,     0},
      '{    0,     0,  3784,     0,     0,     0,  1567,     0},
      '{    0,   799,     0,     0,     0,     0,     0, -4017},
      '{    0,     0,     0, -2276,     0,  3406,     0,     0},
      '{    0,     0,     0,  3406,     0,  2276,     0,     0},
      '{    0,  4017,     0,     0,     0,     0,     0,   799}},
    // ADST8
    '{'{  401,     0,     0,     0,     0,     0,     0,  4076},
      '{-4076,     0,     0,     0,     0,     0,     0,   401},
      '{    0,     0,  1931,     0,     0,  3612,     0,     0},
      '{    0,     0, -3612,     0,     0,  1931,     0,     0},
      '{    0,     0,     0,  2598,  3166,     0,     0,     0},
      '{    0,     0,     0,  3166, -2598,     0,     0,     0},
      '{    0,  1189,     0,     0,     0,     0,  3920,     0},
      '{    0,  3920,     0,     0,     0,     0, -1189,     0}}
  };
  localparam int STAGE2 [4][8][3] = '{
    '{'{0, 0, 0}, '{1, 0, 0}, '{2, 0, 0}, '{3, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
    '{'{0, 0, 0}, '{1, 0, 0}, '{2, 0, 0}, '{3, 0, 0}, '{0, 2, 2}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
    '{'{0, 3, 1}, '{1, 2, 1}, '{1, 2, 2}, '{0, 3, 2}, '{4, 5, 1}, '{4, 5, 2}, '{7, 6, 2}, '{7, 6, 1}},
    '{'{0, 4, 1}, '{1, 5, 1}, '{2, 6, 1}, '{3, 7, 1}, '{0, 4, 2}, '{1, 5, 2}, '{2, 6, 2}, '{3, 7, 2}}
  };
  localparam int STAGE3 [4][8][8] = '{
    // DCT4
    '{'{ 2896,     0,  2896,     0,     0,     0,     0,     0},
      '{ 2896,     0, -2896,     0,     0,     0,     0,     0},
      '{    0,  1567,     0, -3784,     0,     0,     0,     0},
      '{    0,  3784,     0,  1567,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // ADST4
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  4096,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // DCT8
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  4096,     0,     0,     0},
      '{    0,     0,     0,     0,     0, -2896,  2896,     0},
      '{    0,     0,     0,     0,     0,  2896,  2896,     0},
      '{    0,     0,     0,     0,     0,     0,     0,  4096}},
    // ADST8
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  3784,  1567,     0,     0},
      '{    0,     0,     0,     0,  1567, -3784,     0,     0},
      '{    0,     0,     0,     0,     0,     0, -1567,  3784},
      '{    0,     0,     0,     0,     0,     0,  3784,  1567}}
  };
  localparam int STAGE4 [4][8][3] = '{
    '{'{0, 3, 1}, '{1, 2, 1}, '{1, 2, 2}, '{0, 3, 2}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
    '{'{0, 0, 0}, '{1, 0, 0}, '{2, 0, 0}, '{3, 0, 0}, '{4, 3, 1}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
    '{'{0, 7, 1}, '{1, 6, 1}, '{2, 5, 1}, '{3, 4, 1}, '{3, 4, 2}, '{2, 5, 2}, '{1, 6, 2}, '{0, 7, 2}},
    '{'{0, 2, 1}, '{1, 3, 1}, '{0, 2, 2}, '{1, 3, 2}, '{4, 6, 1}, '{5, 7, 1}, '{4, 6, 2}, '{5, 7, 2}}
  };
  localparam int STAGE5 [4][8][8] = '{
    // DCT4
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // ADST4
    '{'{ 1321,  3344,  3803,  2482,     0,     0,     0,     0},
      '{ 2482,  3344, -1321, -3803,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  3344,     0,     0,     0},
      '{ 3803, -3344,  2482, -1321,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,     0,     0}},
    // DCT8
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0},
      '{    0,     0,  4096,     0,     0,     0,     0,     0},
      '{    0,     0,     0,  4096,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  4096,     0,     0,     0},
      '{    0,     0,     0,     0,     0,  4096,     0,     0},
      '{    0,     0,     0,     0,     0,     0,  4096,     0},
      '{    0,     0,     0,     0,     0,     0,     0,  4096}},
    // ADST8
    '{'{ 4096,     0,     0,     0,     0,     0,     0,     0},
      '{    0,     0,     0,     0,  4096,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,  2896,  2896},
      '{    0,     0,  2896,  2896,     0,     0,     0,     0},
      '{    0,     0,  2896, -2896,     0,     0,     0,     0},
      '{    0,     0,     0,     0,     0,     0,  2896, -2896},
      '{    0,     0,     0,     0,     0,  4096,     0,     0},
      '{    0,  4096,     0,     0,     0,     0,     0,     0}}
  };

  // plain stages: {a, b, op} with op 0 pass a, 1 a + b, 2 a - b, on lanes rounded by 12
  localparam logic [7:0] NEGATE [4] = '{8'h00, 8'h00, 8'h00, 8'haa};

  function automatic int coefficient(logic [1:0] stage, logic [1:0] mode, logic [2:0] lane, logic [2:0] source);
    case (stage)
      0:       return STAGE1[mode][lane][source];
      1:       return STAGE3[mode][lane][source];
      default: return STAGE5[mode][lane][source];
    endcase
  endfunction

  // non-adjacent form digit of a constant at one bit position
  function automatic int digit(int value, int position);
    int rest;
    int d;
    rest = (value < 0) ? -value : value;
    d = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if (rest % 2 != 0) begin
        d = 2 - (rest % 4);
        rest = rest - d;
      end else begin
        d = 0;
      end
      rest = rest / 2;
    end
    return (value < 0) ? -d : d;
  endfunction

  function automatic int term_count(logic [1:0] stage, logic [1:0] mode, logic [2:0] lane);
    int count;
    count = 0;
    for (int source = 0; source < 8; source++)
      for (int position = 0; position < 14; position++)
        if (digit(coefficient(stage, mode, lane, 3'(source)), position) != 0)
          count++;
    return count;
  endfunction

  // source lane, shift and sign of term number `term`, packed as source*64 + shift*2 + negative
  function automatic int term_code(logic [1:0] stage, logic [1:0] mode, logic [2:0] lane, int term);
    int count;
    int d;
    count = 0;
    for (int source = 0; source < 8; source++)
      for (int position = 0; position < 14; position++) begin
        d = digit(coefficient(stage, mode, lane, 3'(source)), position);
        if (d != 0) begin
          if (count == term)
            return source * 64 + position * 2 + ((d < 0) ? 1 : 0);
          count++;
        end
      end
    return 0;
  endfunction

  function automatic int negative_count(logic [1:0] stage, logic [1:0] mode, logic [2:0] lane);
    int count;
    count = 0;
    for (int term = 0; term < term_count(stage, mode, lane); term++)
      count += term_code(stage, mode, lane, term) % 2;
    return count;
  endfunction

  function automatic int level_size(int terms, int level);
    int size;
    size = terms;
    for (int step = 0; step < level; step++)
      if (size > 2)
        size = 2 * (size / 3) + size % 3;
    return size;
  endfunction

  function automatic int tree_depth(int terms);
    int depth;
    depth = 0;
    while (level_size(terms, depth) > 2)
      depth++;
    return depth;
  endfunction

  // pipeline control
  logic [5:1]           valid;
  logic [1:0]           mode [1:5];
  logic [TAG_WIDTH-1:0] tag [1:5];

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

  // carry-save stages 1, 3 and 5
  for (genvar stage = 0; stage < 3; stage++) begin : matrix
    localparam int IN_WIDTH = (stage == 0) ? INPUT_WIDTH : (stage == 1) ? WIDTH2 : WIDTH4;
    localparam int WIDTH = (stage == 0) ? WIDTH1 : (stage == 1) ? WIDTH3 : WIDTH5;

    logic [IN_WIDTH-1:0] source [8];
    logic [1:0]          select;
    logic [WIDTH-1:0]    sum [4][8];
    logic [WIDTH-1:0]    carry [4][8];
    logic [WIDTH-1:0]    sum_q [8];
    logic [WIDTH-1:0]    carry_q [8];

    for (genvar lane = 0; lane < 8; lane++) begin : input_lane
      if (stage == 0) begin : first
        assign source[lane] = in_data[lane*INPUT_WIDTH +: INPUT_WIDTH];
      end else begin : later
        assign source[lane] = butterfly[stage-1].value_q[lane];
      end
    end

    if (stage == 0) begin : first_select
      assign select = in_mode;
    end else begin : later_select
      assign select = mode[2*stage];
    end

    for (genvar m = 0; m < 4; m++) begin : tree_mode
      for (genvar lane = 0; lane < 8; lane++) begin : lane_tree
        localparam int TERMS = term_count(2'(stage), 2'(m), 3'(lane)) + 1;
        localparam int DEPTH = tree_depth(TERMS);
        localparam int BIAS = 2048 + negative_count(2'(stage), 2'(m), 3'(lane));

        for (genvar level = 0; level <= DEPTH; level++) begin : reduce
          localparam int SIZE = level_size(TERMS, level);
          logic [WIDTH-1:0] vector [SIZE];

          if (level == 0) begin : terms
            for (genvar term = 0; term < SIZE; term++) begin : term_vector
              if (term == SIZE - 1) begin : constant
                assign vector[term] = WIDTH'(BIAS);
              end else begin : product
                localparam int CODE = term_code(2'(stage), 2'(m), 3'(lane), term);
                localparam int SOURCE = CODE / 64;
                localparam int SHIFT = (CODE / 2) % 32;
                logic [WIDTH-1:0] extended;
                assign extended = {{(WIDTH-IN_WIDTH){source[SOURCE][IN_WIDTH-1]}}, source[SOURCE]} << SHIFT;
                assign vector[term] = (CODE % 2 != 0) ? ~extended : extended;
              end
            end
          end else begin : compress
            localparam int PREVIOUS = level_size(TERMS, level - 1);
            localparam int GROUPS = PREVIOUS / 3;
            for (genvar slot = 0; slot < SIZE; slot++) begin : slot_vector
              if (slot < 2 * GROUPS && slot % 2 == 0) begin : sum_bits
                assign vector[slot] = reduce[level-1].vector[3*(slot/2)]
                                    ^ reduce[level-1].vector[3*(slot/2)+1]
                                    ^ reduce[level-1].vector[3*(slot/2)+2];
              end else if (slot < 2 * GROUPS) begin : carry_bits
                logic [WIDTH-2:0] a;
                logic [WIDTH-2:0] b;
                logic [WIDTH-2:0] c;
                logic [WIDTH-2:0] majority;
                assign a = reduce[level-1].vector[3*(slot/2)][WIDTH-2:0];
                assign b = reduce[level-1].vector[3*(slot/2)+1][WIDTH-2:0];
                assign c = reduce[level-1].vector[3*(slot/2)+2][WIDTH-2:0];
                assign majority = (a & b) | (a & c) | (b & c);
                assign vector[slot] = {majority, 1'b0};
              end else begin : pass
                assign vector[slot] = reduce[level-1].vector[slot+GROUPS];
              end
            end
          end
        end

        assign sum[m][lane] = reduce[DEPTH].vector[0];
        if (level_size(TERMS, DEPTH) > 1) begin : two_rows
          assign carry[m][lane] = reduce[DEPTH].vector[1];
        end else begin : one_row
          assign carry[m][lane] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        sum_q[lane] <= sum[select][lane];
        carry_q[lane] <= carry[select][lane];
      end
    end
  end

  // plain stages 2 and 4: resolve carry-save lanes (Round2 by 12) merged with one butterfly add
  for (genvar stage = 0; stage < 2; stage++) begin : butterfly
    localparam int WIDTH = (stage == 0) ? WIDTH2 : WIDTH4;

    logic [1:0]       select;
    logic [WIDTH-1:0] high_sum [8];
    logic [WIDTH-1:0] high_carry [8];
    logic [7:0]       low_carry;
    logic [WIDTH-1:0] value [8];
    logic [WIDTH-1:0] value_q [8];

    assign select = mode[2*stage+1];

    // each lane is high_sum + high_carry + low_carry
    for (genvar lane = 0; lane < 8; lane++) begin : split
      assign high_sum[lane] = matrix[stage].sum_q[lane][12 +: WIDTH];
      assign high_carry[lane] = matrix[stage].carry_q[lane][12 +: WIDTH];
      assign low_carry[lane] = ({1'b0, matrix[stage].sum_q[lane][11:0]}
                                + {1'b0, matrix[stage].carry_q[lane][11:0]}) > 13'hfff;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : add
      logic [WIDTH-1:0] a_sum;
      logic [WIDTH-1:0] a_carry;
      logic             a_low;
      logic [WIDTH-1:0] b_sum;
      logic [WIDTH-1:0] b_carry;
      logic             b_low;
      logic [1:0]       operation;
      logic [WIDTH-1:0] first_sum;
      logic [WIDTH-1:0] first_carry;
      logic [WIDTH-1:0] second_sum;
      logic [WIDTH-1:0] second_carry;

      always_comb begin
        a_sum = '0;
        a_carry = '0;
        a_low = 1'b0;
        b_sum = '0;
        b_carry = '0;
        b_low = 1'b0;
        operation = 2'd0;
        for (int m = 0; m < 4; m++) begin
          if (select == 2'(m)) begin
            a_sum = high_sum[(stage == 0) ? STAGE2[m][lane][0] : STAGE4[m][lane][0]];
            a_carry = high_carry[(stage == 0) ? STAGE2[m][lane][0] : STAGE4[m][lane][0]];
            a_low = low_carry[(stage == 0) ? STAGE2[m][lane][0] : STAGE4[m][lane][0]];
            b_sum = high_sum[(stage == 0) ? STAGE2[m][lane][1] : STAGE4[m][lane][1]];
            b_carry = high_carry[(stage == 0) ? STAGE2[m][lane][1] : STAGE4[m][lane][1]];
            b_low = low_carry[(stage == 0) ? STAGE2[m][lane][1] : STAGE4[m][lane][1]];
            operation = 2'((stage == 0) ? STAGE2[m][lane][2] : STAGE4[m][lane][2]);
          end
        end

        // subtract as ~b_sum + ~b_carry + !b_low + 1, pass with a zero b
        case (operation)
          2'd1: ;
          2'd2: begin
            b_sum = ~b_sum;
            b_carry = ~b_carry;
            b_low = ~b_low;
          end
          default: begin
            b_sum = '0;
            b_carry = '0;
            b_low = 1'b0;
          end
        endcase

        first_sum = a_sum ^ a_carry ^ b_sum;
        first_carry = {((a_sum[WIDTH-2:0] & a_carry[WIDTH-2:0]) | (a_sum[WIDTH-2:0] & b_sum[WIDTH-2:0])
                       | (a_carry[WIDTH-2:0] & b_sum[WIDTH-2:0])), a_low};
        second_sum = first_sum ^ first_carry ^ b_carry;
        second_carry = {((first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & b_carry[WIDTH-2:0])
                        | (first_carry[WIDTH-2:0] & b_carry[WIDTH-2:0])), b_low};
        value[lane] = second_sum + second_carry + WIDTH'(operation == 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      value_q <= value;
    end
  end

  // output: resolve stage 5 with the negation and the pass's final Round2
  logic       size8;
  logic [4:0] final_shift;
  assign size8 = mode[5][1];
  assign final_shift = size8 ? 5'(SHIFT8) : 5'(SHIFT4);

  for (genvar lane = 0; lane < 8; lane++) begin : result
    logic [WIDTH5-1:0] x;
    logic [WIDTH5-1:0] y;
    logic [WIDTH5-1:0] constant;
    logic [WIDTH5-1:0] partial_sum;
    logic [WIDTH5-1:0] partial_carry;
    logic [WIDTH5-1:0] total;
    logic              negate;

    // -Round2(u, 12) is (~s + ~c + 4097) >> 12 for u = s + c
    assign negate = NEGATE[mode[5]][lane];
    assign x = negate ? ~matrix[2].sum_q[lane] : matrix[2].sum_q[lane];
    assign y = negate ? ~matrix[2].carry_q[lane] : matrix[2].carry_q[lane];
    assign constant = (negate ? WIDTH5'(4097) : '0)
                    + ((final_shift != 0) ? (WIDTH5'(1) << (final_shift + 11)) : '0);
    assign partial_sum = x ^ y ^ constant;
    assign partial_carry = {((x[WIDTH5-2:0] & y[WIDTH5-2:0]) | (x[WIDTH5-2:0] & constant[WIDTH5-2:0])
                            | (y[WIDTH5-2:0] & constant[WIDTH5-2:0])), 1'b0};
    assign total = partial_sum + partial_carry;
    assign out_data[lane*OUTPUT_WIDTH +: OUTPUT_WIDTH] = OUTPUT_WIDTH'($signed(total) >>> (final_shift + 12));
  end

  assign out_valid = valid[5];
  assign out_tag = tag[5];

endmodule
