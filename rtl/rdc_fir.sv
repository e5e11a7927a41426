// Equalizer FIR, four phases per cycle, with the detector output registers.
// Each tap arrives from its column copy as five radix-4 Booth digits, so a product is five
// partial-product rows of nine bits and every phase sums 5 * FIR_TAPS rows in a carry-save tree.
// A digit's negation bit rides in the empty low bits of the tap's next row. The terms that depend
// on the taps alone (the last digits' negation bits, the sign-extension constant and the
// rounding half) are summed once per cycle for all four phases and join the trees in stage 3.
// Stage 4 resolves the sum, rounds and saturates, and stage 5 applies the valid bit.
module rdc_fir #(
  parameter int FIR_TAPS = 8
) (
  input  logic                    clk_fir,
  input  logic                    clk_port,
  input  logic                    sclk_rst,
  input  logic [31:0]             x,
  input  logic                    x_valid,
  input  logic [15*FIR_TAPS-1:0]  tap_digits,
  output logic [31:0]             y,
  output logic                    y_valid,
  output logic [31:0]             det_sample,
  output logic                    det_valid
);

  localparam int WIDTH = 22;
  localparam int HISTORY = FIR_TAPS - 1;
  localparam int ROWS = 5 * FIR_TAPS;

  // Each row carries its sign bit inverted, which leaves -2^(2i+8) per row to add back.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(22'h15500 * FIR_TAPS);
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(128);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  localparam int STAGE2_LEVELS = 5;
  localparam int STAGE2_COUNT = rows_after(ROWS, STAGE2_LEVELS);
  localparam int STAGE3_ROWS = STAGE2_COUNT + 1;
  localparam int STAGE3_LEVELS = levels_to(STAGE3_ROWS, 2);

  // x history
  logic [7:0] history [HISTORY];

  always_ff @(posedge clk_fir) begin
    for (int index = 0; index < HISTORY; index++) begin
      if (index < 4) begin
        history[index] <= x[8*(3-index) +: 8];
      end else begin
        history[index] <= history[index-4];
      end
    end
  end

  // Window entry j is x(4g + 3 - j), current group first.
  logic [7:0] window [FIR_TAPS+3];

  always_comb begin
    for (int index = 0; index < FIR_TAPS + 3; index++) begin
      if (index < 4) begin
        window[index] = x[8*(3-index) +: 8];
      end else begin
        window[index] = history[index-4];
      end
    end
  end

  // Tap-only terms
  // Only the last digit's negation bit (weight 2^8) has no empty slot in a row, so the
  // correction is a count of at most FIR_TAPS ones added to a constant.
  logic [3:0] last_negations;
  logic [WIDTH-1:0] correction_next;
  logic [WIDTH-1:0] correction;

  always_comb begin
    last_negations = '0;
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      last_negations = last_negations + 4'(tap_digits[15*tap+14]);
    end
    correction_next = ROUNDING - ROW_CONSTANT + (WIDTH'(last_negations) << 8);
  end

  always_ff @(posedge clk_fir) begin
    correction <= correction_next;
  end

  // Valid bits
  logic [4:2] valid;

  always_ff @(posedge clk_fir) begin
    if (sclk_rst) begin
      valid <= '0;
      y_valid <= 1'b0;
    end else begin
      valid <= {valid[3:2], x_valid};
      y_valid <= valid[4];
    end
  end

  // Phase trees
  logic [WIDTH-1:0] stage2_rows [4][STAGE2_COUNT];
  logic [13:0] high_rows [4][2];
  logic low_carry [4];
  logic [13:0] rounded [4];

  for (genvar phase = 0; phase < 4; phase++) begin : phase_sum

    // Partial products
    logic [WIDTH-1:0] products [ROWS];

    for (genvar tap = 0; tap < FIR_TAPS; tap++) begin : product
      logic [7:0] sample;
      logic [8:0] single;
      logic [8:0] double;

      assign sample = window[3-phase+tap];
      assign single = {sample[7], sample};
      assign double = {sample, 1'b0};

      for (genvar digit = 0; digit < 5; digit++) begin : row
        logic [2:0] code;
        logic [8:0] chosen;
        logic [8:0] partial;

        assign code = tap_digits[15*tap+3*digit +: 3];
        assign chosen = ({9{code[0]}} & single) | ({9{code[1]}} & double);
        assign partial = chosen ^ {9{code[2]}};
        if (digit == 0) begin : first
          assign products[tap] = WIDTH'({~partial[8], partial[7:0]});
        end else begin : next
          logic carried_negation;

          assign carried_negation = tap_digits[15*tap+3*digit-1];
          assign products[digit*FIR_TAPS+tap] = (WIDTH'({~partial[8], partial[7:0]}) << (2 * digit))
                                                | (WIDTH'(carried_negation) << (2 * digit - 2));
        end
      end
    end

    // Stage 2 compression
    for (genvar level = 0; level <= STAGE2_LEVELS; level++) begin : stage2_level
      localparam int COUNT = rows_after(ROWS, level);
      logic [WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : leaves
        assign rows = products;
      end else begin : reduce
        localparam int INPUTS = rows_after(ROWS, level - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          assign {rows[2*group+1], rows[2*group]} = compress(stage2_level[level-1].rows[3*group],
                                                             stage2_level[level-1].rows[3*group+1],
                                                             stage2_level[level-1].rows[3*group+2]);
        end

        for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
          assign rows[rest-GROUPS] = stage2_level[level-1].rows[rest];
        end
      end
    end

    always_ff @(posedge clk_fir) begin
      for (int index = 0; index < STAGE2_COUNT; index++) begin
        stage2_rows[phase][index] <= stage2_level[STAGE2_LEVELS].rows[index];
      end
    end

    // Stage 3 compression
    for (genvar level = 0; level <= STAGE3_LEVELS; level++) begin : stage3_level
      localparam int COUNT = rows_after(STAGE3_ROWS, level);
      logic [WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : leaves
        assign rows[0] = correction;
        for (genvar index = 0; index < STAGE2_COUNT; index++) begin : carried
          assign rows[index+1] = stage2_rows[phase][index];
        end
      end else begin : reduce
        localparam int INPUTS = rows_after(STAGE3_ROWS, level - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          assign {rows[2*group+1], rows[2*group]} = compress(stage3_level[level-1].rows[3*group],
                                                             stage3_level[level-1].rows[3*group+1],
                                                             stage3_level[level-1].rows[3*group+2]);
        end

        for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
          assign rows[rest-GROUPS] = stage3_level[level-1].rows[rest];
        end
      end
    end

    // Only bits 21:8 of the sum are needed, so the low bits leave stage 3 as their carry.
    logic [7:0] low_sum;
    logic [7:0] low_carry_row;

    assign low_sum = stage3_level[STAGE3_LEVELS].rows[0][7:0];
    assign low_carry_row = stage3_level[STAGE3_LEVELS].rows[1][7:0];

    always_ff @(posedge clk_fir) begin
      high_rows[phase][0] <= stage3_level[STAGE3_LEVELS].rows[0][21:8];
      high_rows[phase][1] <= stage3_level[STAGE3_LEVELS].rows[1][21:8];
      low_carry[phase] <= 1'((9'(low_sum) + 9'(low_carry_row)) >> 8);
    end

    assign rounded[phase] = high_rows[phase][0] + high_rows[phase][1] + 14'(low_carry[phase]);
  end

  // Stage 4 round and saturate
  logic [7:0] saturated [4];

  always_ff @(posedge clk_fir) begin
    for (int phase = 0; phase < 4; phase++) begin
      if (rounded[phase][13:7] == {7{rounded[phase][7]}}) begin
        saturated[phase] <= rounded[phase][7:0];
      end else begin
        saturated[phase] <= {rounded[phase][13], {7{~rounded[phase][13]}}};
      end
    end
  end

  // Stage 5
  always_ff @(posedge clk_fir) begin
    for (int phase = 0; phase < 4; phase++) begin
      if (valid[4]) begin
        y[8*phase +: 8] <= saturated[phase];
      end else begin
        y[8*phase +: 8] <= '0;
      end
    end
  end

  // Transport to the east edge. It is reset too, because the fir region may see only two reset
  // edges, which is not enough to flush the zeros of stage 5 into it before det_sample reads it.
  logic [31:0] transport;
  logic transport_valid;

  always_ff @(posedge clk_fir) begin
    if (sclk_rst) begin
      transport <= '0;
      transport_valid <= 1'b0;
    end else begin
      transport <= y;
      transport_valid <= y_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    if (sclk_rst) begin
      det_sample <= '0;
      det_valid <= 1'b0;
    end else begin
      det_sample <= transport;
      det_valid <= transport_valid;
    end
  end

endmodule
