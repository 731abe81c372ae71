// Warp of one camera: offset and drop code for each source of a segment.
// For a given gain the offset is a step function of depth, so we find its
// nine steps once per gain with a small divider, and each source then only
// compares its depth with them. The steps of a new gain take 28 cycles, and
// ready stays low until they are done, so that no tile starts without them.
module dhf_warp (
  input  logic         clk,
  input  logic         rst,
  input  logic         fe_start,
  input  logic [15:0]  gain,
  output logic         ready,
  input  logic [515:0] seg_data,
  output logic [71:0]  code,
  output logic         negative
);

  localparam logic [2:0] STALE = 3'd0;
  localparam logic [2:0] DIVIDE = 3'd1;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] WALK = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  logic [2:0]  phase;
  logic [3:0]  count;
  logic        restart;
  logic [15:0] held_gain;
  logic [15:0] divisor;
  logic [15:0] quotient;
  logic [15:0] remainder;
  logic [16:0] trial;
  logic [16:0] doubled;
  logic        doubled_over;
  logic [19:0] pitch_quotient;
  logic [15:0] pitch_remainder;
  logic [19:0] walk_quotient;
  logic [15:0] walk_remainder;
  logic        walk_carry;
  logic [16:0] walk_sum;
  logic [17:0] walk_excess;
  logic        walk_over;
  logic [19:0] bound;
  logic [12:0] next_step [9];
  logic [12:0] step [9];
  logic        step_negative;
  logic [8:0]  passed_q [12];
  logic [11:0] visible_q;
  logic        negative_q;

  // Step k (1 to 9) is the least depth whose offset reaches k in magnitude,
  // (2k-1) * 2^15 over |gain|, rounded up for a positive gain and rounded
  // down plus one for a negative one. Steps saturate at 4096, which no depth
  // reaches. A zero gain divides to all ones and so needs no case of its own.
  assign restart = (phase == STALE) | (gain != held_gain);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= STALE;
    end else if (restart) begin
      phase <= DIVIDE;
    end else if ((phase == DIVIDE) && (count == 4'd0)) begin
      phase <= PREPARE;
    end else if (phase == PREPARE) begin
      phase <= WALK;
    end else if ((phase == WALK) && (count == 4'd8)) begin
      phase <= DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      count <= 4'd15;
    end else if (phase == PREPARE) begin
      count <= 4'd0;
    end else if (phase == DIVIDE) begin
      count <= count - 4'd1;
    end else if (phase == WALK) begin
      count <= count + 4'd1;
    end
  end

  // 2^15 over |gain|, one quotient bit a cycle
  assign trial = {remainder, count == 4'd15} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (restart) begin
      held_gain <= gain;
      divisor <= gain[15] ? 16'(-gain) : gain;
      quotient <= 16'd0;
      remainder <= 16'd0;
    end else if (phase == DIVIDE) begin
      quotient <= {quotient[14:0], ~trial[16]};
      remainder <= trial[16] ? {remainder[14:0], count == 4'd15} : trial[15:0];
    end
  end

  // 2^16 over |gain| is the pitch from one step to the next
  assign doubled = {remainder, 1'b0};
  assign doubled_over = doubled >= {1'b0, divisor};

  // The carry out of the remainder joins the quotient a cycle late, in walk_carry, so that the
  // quotient adder does not wait for the remainder compare. The step bound adds it back.
  assign walk_sum = {1'b0, walk_remainder} + {1'b0, pitch_remainder};
  assign walk_excess = {2'b0, walk_remainder} + {2'b0, pitch_remainder} - {2'b0, divisor};
  assign walk_over = ~walk_excess[17];
  assign bound = walk_quotient + 20'(walk_carry) + 20'(held_gain[15] | (walk_remainder != 16'd0));

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      pitch_quotient <= {3'd0, quotient, doubled_over};
      pitch_remainder <= 16'(doubled_over ? doubled - {1'b0, divisor} : doubled);
      walk_quotient <= {4'd0, quotient};
      walk_remainder <= remainder;
      walk_carry <= 1'b0;
    end else if (phase == WALK) begin
      walk_quotient <= walk_quotient + pitch_quotient + 20'(walk_carry);
      walk_remainder <= walk_over ? walk_excess[15:0] : walk_sum[15:0];
      walk_carry <= walk_over;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WALK) begin
      next_step[8] <= (bound >= 20'd4096) ? 13'd4096 : bound[12:0];
      for (int k = 0; k < 8; k++) begin
        next_step[k] <= next_step[k+1];
      end
    end
  end

  assign ready = (phase == DONE) & (gain == held_gain);

  // tile snapshot
  always_ff @(posedge clk) begin
    if (fe_start) begin
      step <= next_step;
      step_negative <= held_gain[15];
    end
  end

  always_ff @(posedge clk) begin
    negative_q <= step_negative;
  end

  for (genvar l = 0; l < 12; l++) begin : g_source
    logic [11:0] depth;
    logic [3:0]  size;

    // cycle 1: depth against the steps
    assign depth = seg_data[43*l+41 -: 12];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 9; k++) begin
        passed_q[l][k] <= {1'b0, depth} >= step[k];
      end
      visible_q[l] <= seg_data[43*l+42];
    end

    // cycle 2: drop beyond 8, code = 8 - offset
    always_comb begin
      size = 4'd0;
      for (int k = 0; k < 8; k++) begin
        size = size + 4'(passed_q[l][k]);
      end
    end

    assign code[6*l+5] = visible_q[l] & ~passed_q[l][8];
    assign code[6*l+4 -: 5] = negative_q ? 5'd8 + 5'(size) : 5'd8 - 5'(size);
  end

  assign negative = negative_q;
endmodule
