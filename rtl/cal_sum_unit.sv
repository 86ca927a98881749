module cal_sum_unit
  import cal_pkg::*;
(
  input  logic                              clk,
  input  logic [WEIGHTS*WEIGHT_WIDTH-1:0]   weights,
  input  logic [DECISIONS-1:0]              decision,
  input  logic [1:0]                        memory,
  output logic [SAMPLE_WIDTH-1:0]           sample_next,
  output logic [SAMPLE_WIDTH-1:0]           sample
);

  localparam int SUM_WIDTH = WEIGHT_WIDTH + 4;

  logic [WEIGHTS-1:0]                sign_in;
  logic [WEIGHTS-1:0][SUM_WIDTH-1:0] operand;
  logic [WEIGHTS-2:0]                carry_in;

  logic [7:0][SUM_WIDTH-1:0] first_vector;
  logic [7:0][SUM_WIDTH-1:0] first_vector_reg;
  logic [6:0]                first_carry_in_reg;

  logic [3:0][SUM_WIDTH-1:0] second_vector;
  logic [SUM_WIDTH-1:0]      second_sum;
  logic [SUM_WIDTH-1:0]      second_carry;
  logic [SUM_WIDTH-1:0]      second_sum_reg;
  logic [SUM_WIDTH-1:0]      second_carry_reg;
  logic                      second_carry_in_reg;

  logic [SUM_WIDTH:0]        total_wide;
  logic [SUM_WIDTH-1:0]      total_reg;
  logic                      in_range;
  logic [SAMPLE_WIDTH-1:0]   limit;

  // sign terms
  // A term d ? w : -w is formed as (w ^ {W{~d}}) + ~d, with W the weight
  // width. Each operand is the code with its sign bit inverted, which adds
  // 2**(W-1), and the sixteen such offsets sum to 2**(W+3), which is removed
  // by inverting the top bit of the total. The fifteen +1 inputs take the
  // free low bits of the carry vectors and the carry input of the final add.
  assign sign_in = {1'b1, memory[1], memory[0], decision};

  for (genvar i = 0; i < WEIGHTS; i++) begin : g_term
    logic [WEIGHT_WIDTH-1:0] term;

    assign term       = weights[WEIGHT_WIDTH*i +: WEIGHT_WIDTH] ^ {WEIGHT_WIDTH{~sign_in[i]}};
    assign operand[i] = SUM_WIDTH'({~term[WEIGHT_WIDTH-1], term[WEIGHT_WIDTH-2:0]});
  end

  assign carry_in = ~sign_in[WEIGHTS-2:0];

  // cycle 2: sixteen operands to eight
  for (genvar k = 0; k < 4; k++) begin : g_first
    cal_compressor #(
      .WIDTH (SUM_WIDTH)
    ) u_compressor (
      .a        (operand[4*k]),
      .b        (operand[4*k+1]),
      .c        (operand[4*k+2]),
      .d        (operand[4*k+3]),
      .carry_in (carry_in[2*k +: 2]),
      .sum      (first_vector[2*k]),
      .carry    (first_vector[2*k+1])
    );
  end

  always_ff @(posedge clk) begin
    first_vector_reg   <= first_vector;
    first_carry_in_reg <= carry_in[14:8];
  end

  // cycle 3: eight to four to two
  for (genvar k = 0; k < 2; k++) begin : g_second
    cal_compressor #(
      .WIDTH (SUM_WIDTH)
    ) u_compressor (
      .a        (first_vector_reg[4*k]),
      .b        (first_vector_reg[4*k+1]),
      .c        (first_vector_reg[4*k+2]),
      .d        (first_vector_reg[4*k+3]),
      .carry_in (first_carry_in_reg[2*k +: 2]),
      .sum      (second_vector[2*k]),
      .carry    (second_vector[2*k+1])
    );
  end

  cal_compressor #(
    .WIDTH (SUM_WIDTH)
  ) u_last_compressor (
    .a        (second_vector[0]),
    .b        (second_vector[1]),
    .c        (second_vector[2]),
    .d        (second_vector[3]),
    .carry_in (first_carry_in_reg[5:4]),
    .sum      (second_sum),
    .carry    (second_carry)
  );

  always_ff @(posedge clk) begin
    second_sum_reg      <= second_sum;
    second_carry_reg    <= second_carry;
    second_carry_in_reg <= first_carry_in_reg[6];
  end

  // cycle 4: carry-propagate add with the last +1 as carry in
  assign total_wide = {second_sum_reg, 1'b1} + {second_carry_reg, second_carry_in_reg};

  always_ff @(posedge clk) begin
    total_reg <= {~total_wide[SUM_WIDTH], total_wide[SUM_WIDTH-1:1]};
  end

  // cycle 5: scale and saturate
  // sample_next also feeds the reference error unit, which registers the
  // sample of the strobed slice beside this register.
  assign in_range = (&total_reg[SUM_WIDTH-1:WEIGHT_WIDTH-1]) || !(|total_reg[SUM_WIDTH-1:WEIGHT_WIDTH-1]);
  assign limit    = total_reg[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;

  assign sample_next = in_range ? {total_reg[WEIGHT_WIDTH-1:0], {WEIGHT_SHIFT{1'b0}}} : limit;

  always_ff @(posedge clk) begin
    sample <= sample_next;
  end

endmodule
