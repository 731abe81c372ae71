// Parent pixel of one 2x2 quad, one quad a cycle, ten cycles after its children
// and eleven at level 0. The first stage finds the nearest covered child and the
// depth lead over each child. The table entries are looked up next while each
// child value is scaled by its coverage, and two stages multiply by the entries
// and add. A restoring divider then takes the rounded means, two quotient bits a
// stage. With LEVEL_ZERO the children carry coverage 0 or 64 only, so the common
// factor 64 is left out of every weight.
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

  // Total weight: table entries at level 0, coverage times entry above.
  // The widths hold for coverage and table entries of at most 64.
  localparam int TOTAL_BITS = LEVEL_ZERO ? 9 : 15;
  localparam int REMAINDER_BITS = TOTAL_BITS - 1;

  localparam int STEPS = 2;
  localparam int DIVIDE_STAGES = (12 + STEPS - 1) / STEPS;
  localparam int INDEX_STAGES = LEVEL_ZERO ? 1 : 0;
  localparam int FRONT_STAGES = 4 + INDEX_STAGES;
  localparam int LATENCY = FRONT_STAGES + DIVIDE_STAGES;

  // Product rows, one per child and entry bit, and the rows kept at the cut
  localparam int ROWS = 28;
  localparam int KEPT_ROWS = 4;

  // Rows left after so many levels of 3:2 counters
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > KEPT_ROWS)
      level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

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

  // Background settings
  // The sequencer holds them from start to done but sits far away, so they are
  // registered here before the lookups, with a shift copy for each child.
  logic [3:0]      shift [4];
  logic [16*7-1:0] weights;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      shift[i] <= bg_shift;
    weights <= bg_table;
  end

  // Children
  // The covered flag sits above the depth in the compare key, so that an
  // uncovered child never wins while some child is covered.
  logic [6:0]  child_coverage [4];
  logic [41:0] child_value [4];
  logic        child_covered [4];
  logic [12:0] key [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      child_coverage[i] = in_child[49*i+42 +: 7];
      child_value[i] = in_child[49*i +: 42];
      child_covered[i] = |child_coverage[i];
      key[i] = {child_covered[i], in_child[49*i+30 +: 12]};
    end
  end

  // Nearest child and excess depths
  // Every ordered pair gets its own subtractor, so that the excess of each
  // child is a plain selection once the winner is known. Excesses of
  // uncovered children are never used.
  logic [13:0] difference [4][4];
  logic        winner [4];
  logic [11:0] excess [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        difference[k][i] = {1'b0, key[k]} - {1'b0, key[i]};

    // Ties go to the lower index
    for (int k = 0; k < 4; k++) begin
      winner[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k)
          winner[k] = winner[k] & difference[j][k][13];
        if (j > k)
          winner[k] = winner[k] & ~difference[k][j][13];
      end
    end

    for (int i = 0; i < 4; i++) begin
      excess[i] = '0;
      for (int k = 0; k < 4; k++)
        if (k != i)
          excess[i] = excess[i] | ({12{winner[k]}} & difference[k][i][11:0]);
    end
  end

  // Booth digits of a coverage, for the products above level 0
  // Digits 0 to 2 are {negative, two, one}. Digit 3 is {two, one}, because the
  // bit above the coverage is zero.
  function automatic logic [10:0] booth_digits(logic [6:0] coverage);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {1'b0, coverage, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2] & ~(bits[2*j+1] & bits[2*j]);
    end
    return digits[10:0];
  endfunction

  // Stage 1 registers
  // The coverage digits feed every term's products, so they are registered
  // twice, copy 0 for the first two colours and copy 1 for the rest. Recoding
  // here keeps it out of the multipliers of the next stage.
  logic [11:0] s1_excess [4];
  logic        s1_covered [4];
  logic [6:0]  s1_coverage [4];
  logic [10:0] s1_digits [2][4];
  logic [41:0] s1_value [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_excess[i] <= excess[i];
      s1_covered[i] <= child_covered[i];
      s1_value[i] <= child_value[i];
      if (!LEVEL_ZERO) begin
        s1_coverage[i] <= child_coverage[i];
        for (int copy = 0; copy < 2; copy++)
          s1_digits[copy][i] <= booth_digits(child_coverage[i]);
      end
    end
  end

  // Table index
  // The saturation test runs beside the low index bits and picks entry 15 at
  // the lookup.
  logic [11:0] shifted [4];
  logic        saturated [4];
  logic [3:0]  low_index [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] = s1_excess[i] >> shift[i];
      saturated[i] = |shifted[i][11:4];
      low_index[i] = shifted[i][3:0];
    end
  end

  // Level 0 registers the index before the lookup, because the shift, the
  // saturation and the lookup did not fit in one cycle once its engines were
  // placed between the level-0 halves. The child values wait beside the index.
  logic        pick_saturated [4];
  logic [3:0]  pick_index [4];
  logic        factor_covered [4];
  logic [41:0] factor_value [4];

  if (LEVEL_ZERO) begin : g_index_stage
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        pick_saturated[i] <= saturated[i];
        pick_index[i] <= low_index[i];
        factor_covered[i] <= s1_covered[i];
        factor_value[i] <= s1_value[i];
      end
    end
  end else begin : g_index_direct
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        pick_saturated[i] = saturated[i];
        pick_index[i] = low_index[i];
        factor_covered[i] = s1_covered[i];
        factor_value[i] = s1_value[i];
      end
    end
  end

  // Table entry
  // Uncovered children are zeroed in their factors, not here. Level 0 keeps a
  // third copy for the depth term.
  localparam int ENTRY_COPIES = LEVEL_ZERO ? 3 : 2;

  logic [6:0] entry [4];
  logic [6:0] entry_q [ENTRY_COPIES][4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      entry[i] = pick_saturated[i] ? weights[7*15 +: 7] : weights[7*pick_index[i] +: 7];
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < ENTRY_COPIES; copy++)
      for (int i = 0; i < 4; i++)
        entry_q[copy][i] <= entry[i];
  end

  // Weighted sums
  // Terms 0 to 2 are the colours, 3 is depth and 4 the total weight. Each
  // child value enters as 2v+1, so that halving the sum later gives
  // S + floor(W/2) for a mean rounded to nearest.
  logic [TOTAL_BITS-1:0] total_sum;
  logic [3:0][26:0]      channel_sum;

  for (genvar t = 0; t < 5; t++) begin : g_term
    localparam bit WEIGHT = t == 4;
    localparam int COPY = (t < 2) ? 0 : 1;
    localparam int ENTRY_COPY = (LEVEL_ZERO && t == 3) ? 2 : COPY;
    localparam int QUOTIENT_BITS = (t == 3) ? 12 : 10;
    localparam int VALUE_BITS = WEIGHT ? 1 : QUOTIENT_BITS + 1;
    localparam int FACTOR_BITS = LEVEL_ZERO ? VALUE_BITS : VALUE_BITS + 7 - (WEIGHT ? 1 : 0);
    localparam int SUM_BITS = WEIGHT ? TOTAL_BITS : REMAINDER_BITS + QUOTIENT_BITS + 1;

    // Child factors: the value, times coverage above level 0
    // The Booth rows are summed modulo the factor width, which holds every
    // product, so negative rows need no sign extension beyond it.
    localparam int VALUE_LOW = WEIGHT ? 0 : 10 * t;

    logic [VALUE_BITS-1:0]  value [4];
    logic [FACTOR_BITS-1:0] factor [4];

    if (WEIGHT) begin : g_unit
      always_comb begin
        for (int i = 0; i < 4; i++)
          value[i] = 1'b1;
      end
    end else begin : g_value
      always_comb begin
        for (int i = 0; i < 4; i++)
          value[i] = {factor_value[i][VALUE_LOW +: QUOTIENT_BITS], 1'b1};
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0]            digits;
        logic [FACTOR_BITS-1:0] magnitude;
        digits = {1'b0, s1_digits[COPY][i]};
        if (LEVEL_ZERO) begin
          factor[i] = factor_covered[i] ? FACTOR_BITS'(value[i]) : '0;
        end else if (WEIGHT) begin
          factor[i] = FACTOR_BITS'(s1_coverage[i]);
        end else begin
          factor[i] = '0;
          for (int j = 0; j < 4; j++) begin
            magnitude = ({FACTOR_BITS{digits[3*j]}} & FACTOR_BITS'(value[i]))
                        | ({FACTOR_BITS{digits[3*j+1]}} & (FACTOR_BITS'(value[i]) << 1));
            factor[i] = factor[i] + ((magnitude ^ {FACTOR_BITS{digits[3*j+2]}}) << (2*j))
                        + (FACTOR_BITS'(digits[3*j+2]) << (2*j));
          end
        end
      end
    end

    logic [FACTOR_BITS-1:0] factor_q [4];

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++)
        factor_q[i] <= factor[i];
    end

    // Entry times factor, as carry-save rows
    // The stage boundary falls inside the product tree, so its counters are
    // written out here. Four rows are registered and the next stage adds them.
    logic [SUM_BITS-1:0] tree [LEVELS+1][ROWS];

    always_comb begin
      for (int i = 0; i < 4; i++)
        for (int b = 0; b < 7; b++)
          tree[0][7*i+b] = entry_q[ENTRY_COPY][i][b] ? SUM_BITS'(factor_q[i]) << b : '0;

      for (int l = 0; l < LEVELS; l++) begin
        for (int r = 0; r < ROWS; r++)
          tree[l+1][r] = '0;
        for (int g = 0; g < rows_after(l) / 3; g++) begin
          tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
          tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1]) | (tree[l][3*g] & tree[l][3*g+2])
                             | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
        end
        for (int r = 0; r < rows_after(l) % 3; r++)
          tree[l+1][2*(rows_after(l)/3)+r] = tree[l][3*(rows_after(l)/3)+r];
      end
    end

    logic [SUM_BITS-1:0] row_q [KEPT_ROWS];

    always_ff @(posedge clk) begin
      for (int r = 0; r < KEPT_ROWS; r++)
        row_q[r] <= tree[LEVELS][r];
    end

    logic [SUM_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int r = 0; r < KEPT_ROWS; r++)
        sum = sum + row_q[r];
    end

    if (WEIGHT) begin : g_total
      assign total_sum = sum;
    end else begin : g_channel_sum
      assign channel_sum[t] = 27'(sum);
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
