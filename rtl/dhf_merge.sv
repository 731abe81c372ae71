// Two-camera merge and row packer, with the pacing controller of the front end.
// The slots of both scatters meet here in a transport register. At 5 and 7
// lanes a slot can wait two cycles for its group, so the scatters send their
// slots unregistered and the transport register takes the place of theirs.
// Each slot is merged by the tile's threshold, and the merged pixels are
// packed into four-pixel words, at most one even and one odd word a cycle,
// for the two level-0 halves.
module dhf_merge #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                head_valid_a,
  input  logic                head_valid_b,
  input  logic                idle_a,
  input  logic                idle_b,
  output logic                deq,
  output logic                seg_load,
  output logic [1:0]          seg_index,
  output logic                issue_valid,
  output logic [2:0]          issue_group,
  input  logic                fe_open,
  input  logic                warp_ready_a,
  input  logic                warp_ready_b,
  output logic                fe_start,
  output logic                fe_done,
  output logic                fe_idle,
  input  logic [11:0]         threshold,
  input  logic [LANES*43-1:0] slot_a,
  input  logic [LANES*43-1:0] slot_b,
  output logic                wr_even_valid,
  output logic [4:0]          wr_even_row,
  output logic [1:0]          wr_even_word,
  output logic [255:0]        wr_even_data,
  output logic                wr_odd_valid,
  output logic [4:0]          wr_odd_row,
  output logic [1:0]          wr_odd_word,
  output logic [255:0]        wr_odd_data
);

  localparam int  GROUPS = (32 + LANES - 1) / LANES;
  localparam int  MERGE_STAGE = (LANES % 2) == 0 ? 5 : 4;

  typedef struct packed {
    logic       valid;
    logic [2:0] group;
    logic [4:0] row;
    logic       tile;
    logic       last;
    logic       lower;
    logic       upper;
    logic [3:0] stamp;
  } tag_t;

  function automatic int group_base(int group);
    return 32 - LANES * (GROUPS - group);
  endfunction

  // word that a group completes with the given parity, or -1
  function automatic int completed_word(int group, int parity);
    int found;
    found = -1;
    for (int w = parity; w < 8; w = w + 2) begin
      if ((4 * w + 3 >= group_base(group)) && (4 * w + 3 < group_base(group) + LANES)) begin
        found = w;
      end
    end
    return found;
  endfunction

  // Words below this slot need one segment less than the rest of the group
  // and are written by a lower-only issue when that group is split.
  function automatic int upper_start(int group);
    return 12 * (((group_base(group) < 0 ? 0 : group_base(group)) + 16) / 12) - 4;
  endfunction

  function automatic logic [63:0] stored(logic [42:0] pixel);
    return {15'd0, pixel[42], 6'd0, pixel[41:0]};
  endfunction

  // Both nearness tests stand alone, so that neither waits for an absolute
  // difference.
  function automatic logic [42:0] merge_pixel(logic [42:0] a, logic [42:0] b, logic [11:0] limit);
    logic        close;
    logic        take_a;
    logic [42:0] mean;
    close = a[42] & b[42]
          & (13'(a[41:30]) + 13'(limit) >= 13'(b[41:30]))
          & (13'(b[41:30]) + 13'(limit) >= 13'(a[41:30]));
    take_a = a[42] & (~b[42] | (a[41:30] >= b[41:30]));
    mean[42] = 1'b1;
    mean[41:30] = 12'((13'(a[41:30]) + 13'(b[41:30]) + 13'd1) >> 1);
    for (int c = 0; c < 3; c++) begin
      mean[10*c +: 10] = 10'((11'(a[10*c +: 10]) + 11'(b[10*c +: 10]) + 11'd1) >> 1);
    end
    if (close) begin
      return mean;
    end
    return take_a ? a : b;
  endfunction

  tag_t                   tag [MERGE_STAGE+1];
  logic                   start_tile;
  logic [3:0]             now;
  logic                   pace_idle;
  logic [11:0]            limit_q [2];
  logic [LANES*43-1:0]    near_a;
  logic [LANES*43-1:0]    near_b;
  logic [LANES-1:0][42:0] merged;
  logic                   mp_valid;
  logic [2:0]             mp_group;
  logic [4:0]             mp_row;
  logic                   mp_last;
  logic                   mp_lower;
  logic                   mp_upper;
  logic [3:0]             mp_stamp;
  logic                   even_valid;
  logic                   odd_valid;
  logic [1:0]             even_word;
  logic [1:0]             odd_word;
  logic [4:0]             word_row;
  logic                   word_last;
  logic [3:0][42:0]       even_pixels;
  logic [3:0][42:0]       odd_pixels;
  logic                   busy;

  // pacing
  dhf_fe_pace #(
    .LANES (LANES)
  ) u_pace (
    .clk          (clk),
    .rst          (rst),
    .head_valid_a (head_valid_a),
    .head_valid_b (head_valid_b),
    .fe_open      (fe_open),
    .steps_ready  (warp_ready_a & warp_ready_b),
    .deq          (deq),
    .fe_start     (fe_start),
    .start_tile   (start_tile),
    .seg_load     (seg_load),
    .seg_index    (seg_index),
    .issue_valid  (tag[0].valid),
    .issue_group  (tag[0].group),
    .issue_row    (tag[0].row),
    .issue_tile   (tag[0].tile),
    .issue_last   (tag[0].last),
    .issue_lower  (tag[0].lower),
    .issue_upper  (tag[0].upper),
    .issue_stamp  (tag[0].stamp),
    .now          (now),
    .idle         (pace_idle)
  );

  assign issue_valid = tag[0].valid;
  assign issue_group = tag[0].group;

  // tile snapshot of the threshold
  always_ff @(posedge clk) begin
    if (fe_start) begin
      limit_q[start_tile] <= threshold;
    end
  end

  // group tags beside the scatter stages
  for (genvar n = 1; n <= MERGE_STAGE; n++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag[n].valid <= 1'b0;
      end else begin
        tag[n].valid <= tag[n-1].valid;
      end
      tag[n].group <= tag[n-1].group;
      tag[n].row <= tag[n-1].row;
      tag[n].tile <= tag[n-1].tile;
      tag[n].last <= tag[n-1].last;
      tag[n].lower <= tag[n-1].lower;
      tag[n].upper <= tag[n-1].upper;
      tag[n].stamp <= tag[n-1].stamp;
    end
  end

  // transport
  always_ff @(posedge clk) begin
    near_a <= slot_a;
    near_b <= slot_b;
  end

  // merge
  for (genvar i = 0; i < LANES; i++) begin : g_merge
    assign merged[i] = merge_pixel(near_a[43*i +: 43], near_b[43*i +: 43], limit_q[tag[MERGE_STAGE].tile]);
  end

  if (LANES == 8) begin : g_words
    // At 8 lanes a group is exactly one even and one odd word, so the merged
    // pixel register is the write register.
    always_ff @(posedge clk) begin
      if (rst) begin
        mp_valid <= 1'b0;
      end else begin
        mp_valid <= tag[MERGE_STAGE].valid;
      end
      mp_group <= tag[MERGE_STAGE].group;
      mp_row <= tag[MERGE_STAGE].row;
      mp_last <= tag[MERGE_STAGE].last;
      mp_lower <= tag[MERGE_STAGE].lower;
      mp_upper <= tag[MERGE_STAGE].upper;
      mp_stamp <= tag[MERGE_STAGE].stamp;
      even_pixels <= merged[3:0];
      odd_pixels <= merged[7:4];
    end

    always_comb begin
      even_valid = 1'b0;
      odd_valid = 1'b0;
      for (int j = 0; j < GROUPS; j++) begin
        if (mp_group == 3'(j)) begin
          even_valid = mp_valid & ((8 * j + 3 < upper_start(j)) ? mp_lower : mp_upper);
          odd_valid = mp_valid & ((8 * j + 7 < upper_start(j)) ? mp_lower : mp_upper);
        end
      end
    end

    assign even_word = mp_group[1:0];
    assign odd_word = mp_group[1:0];
    assign word_row = mp_row;
    assign word_last = mp_last;
  end else begin : g_packer
    logic [LANES-1:0][42:0]  mp_pixel;
    logic [GROUPS-1:0]       mp_select;
    logic [2:0][42:0]        carry;
    logic [GROUPS-1:0][3:0][42:0] even_part;
    logic [GROUPS-1:0][3:0][42:0] odd_part;
    logic [GROUPS-1:0][2:0][42:0] carry_part;
    logic [GROUPS-1:0][2:0]       carry_write;
    logic [GROUPS-1:0][1:0]       even_part_word;
    logic [GROUPS-1:0][1:0]       odd_part_word;
    logic [GROUPS-1:0]            even_part_valid;
    logic [GROUPS-1:0]            odd_part_valid;
    logic [3:0][42:0]             even_next;
    logic [3:0][42:0]             odd_next;
    logic [2:0][42:0]             carry_next;
    logic [2:0]                   carry_load;
    logic                         even_valid_next;
    logic                         odd_valid_next;
    logic [1:0]                   even_word_next;
    logic [1:0]                   odd_word_next;

    // merged pixel register
    always_ff @(posedge clk) begin
      if (rst) begin
        mp_valid <= 1'b0;
      end else begin
        mp_valid <= tag[MERGE_STAGE].valid;
      end
      mp_group <= tag[MERGE_STAGE].group;
      mp_row <= tag[MERGE_STAGE].row;
      mp_last <= tag[MERGE_STAGE].last;
      mp_lower <= tag[MERGE_STAGE].lower;
      mp_upper <= tag[MERGE_STAGE].upper;
      mp_stamp <= tag[MERGE_STAGE].stamp;
      mp_pixel <= merged;
    end

    // word assembly per group
    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      localparam int BASE = 32 - LANES * (GROUPS - j);
      localparam int EVEN = completed_word(j, 0);
      localparam int ODD = completed_word(j, 1);
      localparam int TOP = BASE + LANES - 1;
      localparam int SPLIT = upper_start(j);

      assign mp_select[j] = mp_valid & (mp_group == 3'(j));
      assign even_part_valid[j] = mp_select[j] & (EVEN >= 0) & ((4 * EVEN + 3 < SPLIT) ? mp_lower : mp_upper);
      assign odd_part_valid[j] = mp_select[j] & (ODD >= 0) & ((4 * ODD + 3 < SPLIT) ? mp_lower : mp_upper);
      assign even_part_word[j] = 2'((EVEN < 0 ? 0 : EVEN) >> 1);
      assign odd_part_word[j] = 2'((ODD < 0 ? 0 : ODD) >> 1);

      for (genvar q = 0; q < 4; q++) begin : g_position
        localparam int EVEN_SLOT = 4 * EVEN + q;
        localparam int ODD_SLOT = 4 * ODD + q;

        if (EVEN < 0) begin : g_no_even
          assign even_part[j][q] = '0;
        end else if (EVEN_SLOT >= BASE) begin : g_even_lane
          assign even_part[j][q] = {43{mp_select[j]}} & mp_pixel[EVEN_SLOT - BASE];
        end else begin : g_even_carry
          assign even_part[j][q] = {43{mp_select[j]}} & carry[q];
        end

        if (ODD < 0) begin : g_no_odd
          assign odd_part[j][q] = '0;
        end else if (ODD_SLOT >= BASE) begin : g_odd_lane
          assign odd_part[j][q] = {43{mp_select[j]}} & mp_pixel[ODD_SLOT - BASE];
        end else begin : g_odd_carry
          assign odd_part[j][q] = {43{mp_select[j]}} & carry[q];
        end
      end

      // pixels of a word that the next group completes
      for (genvar q = 0; q < 3; q++) begin : g_carry
        localparam int CARRY_SLOT = 4 * (TOP / 4) + q;

        if ((TOP % 4 != 3) && (CARRY_SLOT <= TOP) && (CARRY_SLOT >= BASE)) begin : g_keep
          assign carry_write[j][q] = mp_select[j] & mp_upper;
          assign carry_part[j][q] = {43{mp_select[j]}} & mp_pixel[CARRY_SLOT - BASE];
        end else begin : g_pass
          assign carry_write[j][q] = 1'b0;
          assign carry_part[j][q] = '0;
        end
      end
    end

    always_comb begin
      even_next = '0;
      odd_next = '0;
      carry_next = '0;
      carry_load = '0;
      even_valid_next = 1'b0;
      odd_valid_next = 1'b0;
      even_word_next = 2'd0;
      odd_word_next = 2'd0;
      for (int j = 0; j < GROUPS; j++) begin
        even_next = even_next | even_part[j];
        odd_next = odd_next | odd_part[j];
        carry_next = carry_next | carry_part[j];
        carry_load = carry_load | carry_write[j];
        even_valid_next = even_valid_next | even_part_valid[j];
        odd_valid_next = odd_valid_next | odd_part_valid[j];
        even_word_next = even_word_next | ({2{mp_select[j]}} & even_part_word[j]);
        odd_word_next = odd_word_next | ({2{mp_select[j]}} & odd_part_word[j]);
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < 3; q++) begin
        if (carry_load[q]) begin
          carry[q] <= carry_next[q];
        end
      end
    end

    // write register
    always_ff @(posedge clk) begin
      if (rst) begin
        even_valid <= 1'b0;
        odd_valid <= 1'b0;
      end else begin
        even_valid <= even_valid_next;
        odd_valid <= odd_valid_next;
      end
      even_word <= even_word_next;
      odd_word <= odd_word_next;
      word_row <= mp_row;
      word_last <= mp_valid & mp_last;
      even_pixels <= even_next;
      odd_pixels <= odd_next;
    end
  end

  // latency of the oldest slot of each group
  always_ff @(posedge clk) begin
    if (!rst && mp_valid) begin
      assert (4'(now - mp_stamp) <= 4'd7)
        else $error("merged pixel %0d cycles after its segment", 4'(now - mp_stamp));
    end
  end

  // level-0 writes
  assign wr_even_valid = even_valid;
  assign wr_even_row = word_row;
  assign wr_even_word = even_word;
  assign wr_odd_valid = odd_valid;
  assign wr_odd_row = word_row;
  assign wr_odd_word = odd_word;

  for (genvar q = 0; q < 4; q++) begin : g_store
    assign wr_even_data[64*q +: 64] = stored(even_pixels[q]);
    assign wr_odd_data[64*q +: 64] = stored(odd_pixels[q]);
  end

  // tile done and idle
  assign busy = (|{tag[1].valid, tag[2].valid, tag[3].valid, tag[4].valid, tag[MERGE_STAGE].valid})
              | mp_valid | even_valid | odd_valid | fe_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_done <= 1'b0;
      fe_idle <= 1'b1;
    end else begin
      fe_done <= (even_valid | odd_valid) & word_last;
      fe_idle <= idle_a & idle_b & pace_idle & ~busy;
    end
  end
endmodule
