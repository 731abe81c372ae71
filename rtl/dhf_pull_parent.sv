// Parent pixel of one 2x2 quad, one quad a cycle.
// The first stage finds the nearest covered child and how far each child lies
// behind it, the second looks the weights up in the background table, and the
// third forms the weighted sums. Restoring division then takes the rounded mean
// of each colour and of depth, a few quotient bits a stage. With LEVEL_ZERO the
// children carry coverage 0 or 64 only, so the common factor 64 is left out of
// every weight and the divider shrinks to a 9-bit divisor.
module dhf_pull_parent #(
  parameter bit LEVEL_ZERO = 1'b0,
  parameter int KINDS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           bg_shift,
  input  logic [16*7-1:0]      bg_table,
  input  logic [KINDS-1:0]     in_valid,
  input  logic [4*49-1:0]      in_child,
  output logic                 busy,
  output logic [KINDS-1:0]     out_valid,
  output logic [48:0]          out_parent
);

  // Weight of a child is the table entry at level 0, coverage times entry above
  localparam int WEIGHT_BITS = LEVEL_ZERO ? 7 : 13;
  localparam int TOTAL_BITS = LEVEL_ZERO ? 9 : 15;
  localparam int REMAINDER_BITS = TOTAL_BITS - 1;

  // The wide divisor gets more steps a stage because its latency repeats once a level.
  localparam int STEPS = LEVEL_ZERO ? 2 : 3;
  localparam int DIVIDE_STAGES = (12 + STEPS - 1) / STEPS;
  localparam int FRONT_STAGES = LEVEL_ZERO ? 3 : 5;
  localparam int LATENCY = FRONT_STAGES + DIVIDE_STAGES;

  // Sum width
  localparam int SUM_BITS = WEIGHT_BITS + 2 + 13;

  // Valid pipeline
  logic [KINDS-1:0] valid_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LATENCY; s++)
        valid_pipe[s] <= '0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int s = 1; s < LATENCY; s++)
        valid_pipe[s] <= valid_pipe[s-1];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < LATENCY; s++)
      busy = busy | (|valid_pipe[s]);
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // Children
  logic [6:0]  child_coverage [4];
  logic [11:0] child_depth [4];
  logic [41:0] child_value [4];
  logic        child_covered [4];
  logic [11:0] masked_depth [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      child_coverage[i] = in_child[49*i+42 +: 7];
      child_depth[i] = in_child[49*i+30 +: 12];
      child_value[i] = in_child[49*i +: 42];
      child_covered[i] = |child_coverage[i];
      masked_depth[i] = child_covered[i] ? child_depth[i] : 12'd0;
    end
  end

  // Nearest child and excess depths
  // Every ordered pair gets its own subtractor, so that the excess of each
  // child is a plain selection once the winner is known.
  logic [12:0] difference [4][4];
  logic        winner [4];
  logic [11:0] excess [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        difference[k][i] = {1'b0, masked_depth[k]} - {1'b0, masked_depth[i]};

    // Ties go to the lower index
    for (int k = 0; k < 4; k++) begin
      winner[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k)
          winner[k] = winner[k] & difference[j][k][12];
        if (j > k)
          winner[k] = winner[k] & ~difference[k][j][12];
      end
    end

    for (int i = 0; i < 4; i++) begin
      excess[i] = '0;
      for (int k = 0; k < 4; k++)
        if (k != i)
          excess[i] = excess[i] | ({12{winner[k]}} & difference[k][i][11:0]);
    end
  end

  // Level 0 keeps only the covered flag of a child
  localparam int COVERAGE_BITS = LEVEL_ZERO ? 1 : 7;

  logic [11:0]              s1_excess [4];
  logic [COVERAGE_BITS-1:0] s1_coverage [4];
  logic [41:0]              s1_value [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_excess[i] <= excess[i];
      s1_value[i] <= child_value[i];
      if (LEVEL_ZERO)
        s1_coverage[i] <= COVERAGE_BITS'(child_covered[i]);
      else
        s1_coverage[i] <= COVERAGE_BITS'(child_coverage[i]);
    end
  end

  // Table index and entry
  logic [11:0] shifted [4];
  logic [3:0]  table_index [4];
  logic [6:0]  entry [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] = s1_excess[i] >> bg_shift;
      table_index[i] = (|shifted[i][11:4]) ? 4'd15 : shifted[i][3:0];
      entry[i] = (|s1_coverage[i]) ? bg_table[7*table_index[i] +: 7] : 7'd0;
    end
  end

  logic [6:0]  s2_entry [4];
  logic [41:0] s2_value [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s2_entry[i] <= entry[i];
      s2_value[i] <= s1_value[i];
    end
  end

  // Weights and sums
  logic [SUM_BITS-1:0]   channel_sum [4];
  logic [TOTAL_BITS-1:0] total_sum;

  if (LEVEL_ZERO) begin : g_sum_level_zero

    always_comb begin
      total_sum = '0;
      for (int i = 0; i < 4; i++)
        total_sum = total_sum + TOTAL_BITS'(s2_entry[i]);
      for (int c = 0; c < 4; c++) begin
        channel_sum[c] = '0;
        for (int i = 0; i < 4; i++) begin
          if (c == 3)
            channel_sum[c] = channel_sum[c] + SUM_BITS'(s2_entry[i]) * SUM_BITS'({s2_value[i][41:30], 1'b1});
          else
            channel_sum[c] = channel_sum[c] + SUM_BITS'(s2_entry[i]) * SUM_BITS'({s2_value[i][10*c +: 10], 1'b1});
        end
      end
    end

  end else begin : g_sum_general

    // Coverage times entry
    logic [6:0]             s2_coverage [4];
    logic [WEIGHT_BITS-1:0] weight [4];
    logic [TOTAL_BITS-1:0]  total;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++)
        s2_coverage[i] <= 7'(s1_coverage[i]);
    end

    always_comb begin
      total = '0;
      for (int i = 0; i < 4; i++) begin
        weight[i] = WEIGHT_BITS'(s2_entry[i]) * WEIGHT_BITS'(s2_coverage[i]);
        total = total + TOTAL_BITS'(weight[i]);
      end
    end

    logic [WEIGHT_BITS-1:0] s3_weight [4];
    logic [41:0]            s3_value [4];
    logic [TOTAL_BITS-1:0]  s3_total;

    always_ff @(posedge clk) begin
      s3_total <= total;
      for (int i = 0; i < 4; i++) begin
        s3_weight[i] <= weight[i];
        s3_value[i] <= s2_value[i];
      end
    end

    // Sums in two halves, added in the next stage
    logic [SUM_BITS-1:0] half_sum [4][2];

    always_comb begin
      for (int c = 0; c < 4; c++)
        for (int h = 0; h < 2; h++) begin
          half_sum[c][h] = '0;
          for (int i = 2 * h; i < 2 * h + 2; i++) begin
            if (c == 3)
              half_sum[c][h] = half_sum[c][h] + SUM_BITS'(s3_weight[i]) * SUM_BITS'({s3_value[i][41:30], 1'b1});
            else
              half_sum[c][h] = half_sum[c][h] + SUM_BITS'(s3_weight[i]) * SUM_BITS'({s3_value[i][10*c +: 10], 1'b1});
          end
        end
    end

    logic [SUM_BITS-1:0]   s4_half_sum [4][2];
    logic [TOTAL_BITS-1:0] s4_total;

    always_ff @(posedge clk) begin
      s4_total <= s3_total;
      for (int c = 0; c < 4; c++)
        for (int h = 0; h < 2; h++)
          s4_half_sum[c][h] <= half_sum[c][h];
    end

    always_comb begin
      total_sum = s4_total;
      for (int c = 0; c < 4; c++)
        channel_sum[c] = s4_half_sum[c][0] + s4_half_sum[c][1];
    end

  end

  // Division
  // A channel's work word holds the partial remainder above the numerator bits
  // still to come, and quotient bits fill in from the bottom. Colours need 10
  // quotient bits and depth 12, so colours skip the two leading steps.
  logic [TOTAL_BITS-1:0] divisor [DIVIDE_STAGES];

  always_ff @(posedge clk) begin
    divisor[0] <= total_sum;
    for (int s = 1; s < DIVIDE_STAGES; s++)
      divisor[s] <= divisor[s-1];
  end

  logic [3:0][11:0] quotient;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam int QUOTIENT_BITS = (c == 3) ? 12 : 10;
    localparam int WORK_BITS = REMAINDER_BITS + QUOTIENT_BITS;

    logic [WORK_BITS-1:0]    work [DIVIDE_STAGES];
    logic [WORK_BITS-1:0]    work_next [DIVIDE_STAGES];
    logic [REMAINDER_BITS:0] trial;
    logic                    fits;

    always_comb begin
      trial = '0;
      fits = 1'b0;
      for (int s = 0; s < DIVIDE_STAGES; s++) begin
        work_next[s] = work[s];
        for (int j = 11 - STEPS * s; j > 11 - STEPS * (s + 1); j--) begin
          if (j < QUOTIENT_BITS) begin
            trial = work_next[s][WORK_BITS-1 -: REMAINDER_BITS+1];
            fits = trial >= (REMAINDER_BITS+1)'(divisor[s]);
            if (fits)
              trial = trial - (REMAINDER_BITS+1)'(divisor[s]);
            work_next[s] = {trial[REMAINDER_BITS-1:0], work_next[s][QUOTIENT_BITS-2:0], fits};
          end
        end
      end
    end

    // Halving the sum of weight x (2 value + 1) gives S + floor(W/2)
    always_ff @(posedge clk) begin
      work[0] <= channel_sum[c][WORK_BITS:1];
      for (int s = 1; s < DIVIDE_STAGES; s++)
        work[s] <= work_next[s-1];
    end

    assign quotient[c] = 12'(work_next[DIVIDE_STAGES-1][QUOTIENT_BITS-1:0]);
  end

  // Result
  // A zero total leaves a hole, whatever the quotient bits say.
  logic        hole;
  logic [6:0]  coverage;
  logic [48:0] parent;

  always_comb begin
    hole = divisor[DIVIDE_STAGES-1] == '0;
    if (LEVEL_ZERO)
      coverage = (divisor[DIVIDE_STAGES-1] > TOTAL_BITS'(64)) ? 7'd64 : 7'(divisor[DIVIDE_STAGES-1]);
    else
      coverage = (divisor[DIVIDE_STAGES-1] > TOTAL_BITS'(64 * 64)) ? 7'd64 : 7'(divisor[DIVIDE_STAGES-1] >> 6);
    parent = {coverage, quotient[3], quotient[2][9:0], quotient[1][9:0], quotient[0][9:0]};
    if (hole)
      parent = '0;
  end

  always_ff @(posedge clk)
    out_parent <= parent;

endmodule
