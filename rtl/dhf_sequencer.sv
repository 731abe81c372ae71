// Tile sequencer: three slot stages in lockstep and the buffers they use.
// Scatter and merge fill level-0 buffer scatter_buf, pull reads the buffer
// filled in the slot before and writes level-1/2 set l12_buf, and push reads
// the oldest buffer and the other set. A slot ends one cycle after every
// occupied stage has reported done, and it also ends with an empty scatter
// stage so that the last tiles drain without input. A tile may join the empty
// scatter stage of a running slot at any time, and one that starts in the
// cycle the slot ends joins the next slot.
module dhf_sequencer (
  input  logic            clk,
  input  logic            rst,

  input  logic            fe_start,
  input  logic            fe_done,
  input  logic            fe_idle,
  output logic            fe_open,

  output logic [1:0]      scatter_buf,
  output logic [1:0]      pull_buf,
  output logic [1:0]      push_buf,
  output logic            l12_buf,

  output logic            pull_start,
  input  logic            pull_done,
  output logic            push_start,
  input  logic            push_done,
  input  logic            eye_idle,

  input  logic            enable,
  input  logic            enable_rise,
  output logic            next_eye,

  input  logic [3:0]      bg_shift,
  input  logic [16*7-1:0] bg_table,
  output logic [3:0]      pull_bg_shift,
  output logic [16*7-1:0] pull_bg_table,

  output logic            idle
);

  logic scatter_busy;
  logic scatter_finished;
  logic pull_busy;
  logic pull_finished;
  logic push_busy;
  logic push_finished;
  logic back_over;
  logic rotate;
  logic scatter_busy_next;

  // Slot end
  // Only registered flags decide the end, which keeps the done pulses of
  // distant units off the wide rotation enable.
  assign back_over = (!pull_busy || pull_finished) && (!push_busy || push_finished);
  assign rotate = back_over && (scatter_busy ? scatter_finished : (pull_busy || push_busy));

  assign scatter_busy_next = fe_start || (scatter_busy && !rotate);

  // Stage occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_busy <= 1'b0;
      scatter_finished <= 1'b0;
      pull_busy <= 1'b0;
      pull_finished <= 1'b0;
      push_busy <= 1'b0;
      push_finished <= 1'b0;
    end else if (rotate) begin
      scatter_busy <= fe_start;
      scatter_finished <= 1'b0;
      pull_busy <= scatter_busy;
      pull_finished <= 1'b0;
      push_busy <= pull_busy;
      push_finished <= 1'b0;
    end else begin
      scatter_busy <= scatter_busy_next;
      scatter_finished <= scatter_finished || fe_done;
      pull_finished <= pull_finished || pull_done;
      push_finished <= push_finished || push_done;
    end
  end

  // Buffer rotation
  // The buffer just pushed becomes the next scatter buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_buf <= 2'd0;
      pull_buf <= 2'd2;
      push_buf <= 2'd1;
      l12_buf <= 1'b0;
    end else if (rotate) begin
      scatter_buf <= push_buf;
      pull_buf <= scatter_buf;
      push_buf <= pull_buf;
      l12_buf <= !l12_buf;
    end
  end

  // Stage starts
  always_ff @(posedge clk) begin
    if (rst) begin
      pull_start <= 1'b0;
      push_start <= 1'b0;
      fe_open <= 1'b0;
    end else begin
      pull_start <= rotate && scatter_busy;
      push_start <= rotate && pull_busy;
      fe_open <= !scatter_busy_next;
    end
  end

  // Eye of the next tile
  always_ff @(posedge clk) begin
    if (rst) begin
      next_eye <= 1'b0;
    end else if (enable_rise) begin
      next_eye <= 1'b0;
    end else if (fe_start) begin
      next_eye <= !next_eye;
    end
  end

  // Pull settings snapshot
  logic [3:0]      scatter_bg_shift;
  logic [16*7-1:0] scatter_bg_table;

  always_ff @(posedge clk) begin
    if (fe_start) begin
      scatter_bg_shift <= bg_shift;
      scatter_bg_table <= bg_table;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      pull_bg_shift <= scatter_bg_shift;
      pull_bg_table <= scatter_bg_table;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !enable && fe_idle && eye_idle && !scatter_busy && !pull_busy && !push_busy;
    end
  end

endmodule
