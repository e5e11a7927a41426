// Decision-feedback slicer against the three-tap target (stages 6 to 8).
// The set load stores t0, t1 and t2, and the next edge forms the four feedback terms u * t1 + w * t2
// and -t0 from those local copies, so that stage 6 only compares each sample with them and stage 7
// resolves the chain of decisions through four levels
// of multiplexers, starting from the last two decisions of the previous group. Stage 8 reuses the
// same terms for the target values, since y - yhat is y - d * t0 minus the term of the two
// decisions before.
module rdc_slicer (
  input  logic         clk_loops,
  input  logic         sclk_rst,
  input  logic [31:0]  y,
  input  logic         y_valid,
  input  logic         set_load,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0] set_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  sample,
  output logic [3:0]   decision,
  output logic [31:0]  error,
  output logic [31:0]  flipped_error,
  output logic         valid
);

  // Target terms, indexed by {u, w} with 1 for +1
  logic [9:0] t0;
  logic [9:0] t1;
  logic [9:0] t2;
  logic [9:0] plus_t0;
  logic [9:0] minus_t0;
  logic [9:0] t1_held;
  logic [9:0] t2_held;
  logic       terms_load;
  logic [9:0] feedback [4];

  assign t0 = 10'(signed'(set_word[111:104]));
  assign t1 = 10'(signed'(set_word[119:112]));
  assign t2 = 10'(signed'(set_word[127:120]));

  // Target load
  // The set word comes from the coefficient SRAMs at the south edge, so the
  // sums are formed one edge after the load from registers beside the slicer.
  // They are ready at k+6, five edges before the first valid group reaches
  // stage 6.
  always_ff @(posedge clk_loops) begin
    terms_load <= set_load;
    if (set_load) begin
      plus_t0 <= t0;
      t1_held <= t1;
      t2_held <= t2;
    end
    if (terms_load) begin
      minus_t0 <= -plus_t0;
      feedback[0] <= -t1_held - t2_held;
      feedback[1] <= -t1_held + t2_held;
      feedback[2] <= t1_held - t2_held;
      feedback[3] <= t1_held + t2_held;
    end
  end

  // Stage 6 flags
  logic [3:0] flags [4];
  logic [31:0] sample6;
  logic valid6;

  for (genvar phase = 0; phase < 4; phase++) begin : compare
    logic signed [9:0] extended;

    assign extended = 10'(signed'(y[8*phase +: 8]));

    always_ff @(posedge clk_loops) begin
      for (int pair = 0; pair < 4; pair++) begin
        flags[phase][pair] <= extended >= signed'(feedback[pair]);
      end
    end
  end

  always_ff @(posedge clk_loops) begin
    sample6 <= y;
  end

  // Stage 7 decisions
  logic [3:0] decision7;
  logic d0;
  logic d1;
  logic d2;
  logic d3;
  logic [31:0] sample7;
  logic valid7;

  assign d0 = flags[0][{decision7[3], decision7[2]}];
  assign d1 = flags[1][{d0, decision7[3]}];
  assign d2 = flags[2][{d1, d0}];
  assign d3 = flags[3][{d2, d1}];

  always_ff @(posedge clk_loops) begin
    if (valid6) begin
      decision7 <= {d3, d2, d1, d0};
    end else begin
      decision7 <= 4'b1111;
    end
    sample7 <= sample6;
  end

  // Stage 8 errors
  logic [5:0] history;

  assign history = {decision7, decision[3:2]};

  for (genvar phase = 0; phase < 4; phase++) begin : estimate
    logic [10:0] a;
    logic [10:0] b;
    logic [10:0] c;
    logic [10:0] sum;
    logic [10:0] carry;
    logic [10:0] difference;

    assign a = 11'(signed'(sample7[8*phase +: 8]));
    assign b = 11'(signed'(history[phase+2] ? minus_t0 : plus_t0));
    assign c = ~11'(signed'(feedback[history[phase+1:phase]]));

    // The one that completes -c rides in the free low bit of the carry row.
    assign sum = a ^ b ^ c;
    assign carry = (((a & b) | (a & c) | (b & c)) << 1) | 11'd1;
    assign difference = sum + carry;

    logic [7:0] saturated;

    always_comb begin
      if (difference[10:7] == {4{difference[10]}}) begin
        saturated = difference[7:0];
      end else begin
        saturated = {difference[10], {7{~difference[10]}}};
      end
    end

    // The gain loop takes -(d * e) as the flipped error plus d, which keeps its XOR off the loop.
    always_ff @(posedge clk_loops) begin
      error[8*phase +: 8] <= saturated;
      flipped_error[8*phase +: 8] <= saturated ^ {8{history[phase+2]}};
    end
  end

  always_ff @(posedge clk_loops) begin
    decision <= decision7;
    sample <= sample7;
  end

  // Valid bits
  always_ff @(posedge clk_loops) begin
    if (sclk_rst) begin
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid6 <= y_valid;
      valid7 <= valid6;
      valid <= valid7;
    end
  end

endmodule
