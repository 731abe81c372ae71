// Pacing of the front end: which segment pair enters and which slot group issues.
// Groups are counted from slot 31 down and issue in ascending order, each
// once the last segment it reads is in. Segments 1 to 3 enter only in the
// cycle their first group issues, and segment 0 of the next row enters once
// the groups that read the old one are two cycles ahead. A group whose lower
// words need one segment less than its upper words issues its lower words
// alone when the next segment is late, and the rest when it comes, so that no
// slot waits on a segment it does not read.
module dhf_fe_pace #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       head_valid_a,
  input  logic       head_valid_b,
  input  logic       fe_open,
  input  logic       steps_ready,
  output logic       deq,
  output logic       fe_start,
  output logic       start_tile,
  output logic       seg_load,
  output logic [1:0] seg_index,
  output logic       issue_valid,
  output logic [2:0] issue_group,
  output logic [4:0] issue_row,
  output logic       issue_tile,
  output logic       issue_last,
  output logic       issue_lower,
  output logic       issue_upper,
  output logic [3:0] issue_stamp,
  output logic [3:0] now,
  output logic       idle
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;

  function automatic int group_base(int group);
    return 32 - LANES * (GROUPS - group);
  endfunction

  // segment a group waits for, and the oldest segment one of its slots needs
  function automatic int last_segment(int group);
    return (group_base(group) + LANES + 15) / 12;
  endfunction

  function automatic int oldest_segment(int group);
    return ((group_base(group) < 0 ? 0 : group_base(group)) + 16) / 12;
  endfunction

  function automatic int first_group(int segment);
    int found;
    found = GROUPS;
    for (int j = GROUPS - 1; j >= 0; j--) begin
      if (last_segment(j) == segment) begin
        found = j;
      end
    end
    return found;
  endfunction

  function automatic int last_reader_of_segment_0();
    int found;
    found = 0;
    for (int j = 0; j < GROUPS; j++) begin
      if (group_base(j) <= 11) begin
        found = j;
      end
    end
    return found;
  endfunction

  localparam int EARLY_GROUP = last_reader_of_segment_0() + 2;

  logic [2:0] group;
  logic [4:0] row;
  logic       tile;
  logic [2:0] loaded;
  logic       next_row_open;
  logic [2:0] loaded_next;
  logic       next_row_open_next;
  logic       allowed;
  logic       tile_head;
  logic       tile_may_start;
  logic       issue;
  logic       issue_part;
  logic       lower_done;
  logic [2:0] need;
  logic [1:0] oldest;
  logic [3:0] stamp [1:3];
  logic [3:0] oldest_stamp;

  // head of the camera entries
  assign tile_head = ((loaded == 3'd0) & (row == 5'd0)) | ((loaded == 3'd4) & (row == 5'd31));

  assign tile_may_start = fe_open & steps_ready;

  always_comb begin
    case (loaded)
      3'd0: allowed = (row != 5'd0) | tile_may_start;
      3'd1: allowed = group == 3'(first_group(1));
      3'd2: allowed = group == 3'(first_group(2));
      3'd3: allowed = group == 3'(first_group(3));
      default: allowed = ~next_row_open & (32'(group) >= EARLY_GROUP) & ((row != 5'd31) | tile_may_start);
    endcase
  end

  assign deq = head_valid_a & head_valid_b & allowed;
  assign fe_start = deq & tile_head;
  assign start_tile = (loaded == 3'd4) ? ~tile : tile;
  assign loaded_next = loaded + 3'((loaded != 3'd4) & deq);
  assign next_row_open_next = next_row_open | ((loaded == 3'd4) & deq);

  // group issue
  always_comb begin
    need = 3'd0;
    oldest = 2'd0;
    for (int j = 0; j < GROUPS; j++) begin
      if (group == 3'(j)) begin
        need = 3'(last_segment(j));
        oldest = 2'(oldest_segment(j));
      end
    end
  end

  assign issue = loaded_next > need;
  assign issue_part = ~issue & ~lower_done & (need != 3'(oldest)) & (loaded_next > 3'(oldest));

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_done <= 1'b0;
    end else if (issue_part) begin
      lower_done <= 1'b1;
    end else if (issue) begin
      lower_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= 3'd0;
      row <= 5'd0;
      tile <= 1'b0;
      loaded <= 3'd0;
      next_row_open <= 1'b0;
    end else if (issue && (group == 3'(GROUPS - 1))) begin
      group <= 3'd0;
      row <= row + 5'd1;
      tile <= tile ^ (row == 5'd31);
      loaded <= next_row_open_next ? 3'd1 : 3'd0;
      next_row_open <= 1'b0;
    end else begin
      group <= group + 3'(issue);
      loaded <= loaded_next;
      next_row_open <= next_row_open_next;
    end
  end

  // registered outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_load <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      seg_load <= deq;
      issue_valid <= issue | issue_part;
    end
  end

  always_ff @(posedge clk) begin
    seg_index <= (loaded == 3'd4) ? 2'd0 : loaded[1:0];
    issue_group <= group;
    issue_row <= row;
    issue_tile <= tile;
    issue_last <= issue & (row == 5'd31) & (group == 3'(GROUPS - 1));
    issue_lower <= ~lower_done;
    issue_upper <= issue;
  end

  // Cycle stamps of the segments in the input register, carried with each
  // group so that the merge can check the latency of its oldest slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 4'd0;
    end else begin
      now <= now + 4'd1;
    end
  end

  always_comb begin
    case (oldest)
      2'd1: oldest_stamp = stamp[1];
      2'd2: oldest_stamp = stamp[2];
      default: oldest_stamp = stamp[3];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      if (deq && (loaded == 3'(k))) begin
        stamp[k] <= now + 4'd1;
      end
    end
    if (lower_done) begin
      issue_stamp <= now + 4'd1;
    end else if (deq && (loaded == 3'(oldest))) begin
      issue_stamp <= now + 4'd1;
    end else begin
      issue_stamp <= oldest_stamp;
    end
  end

  assign idle = (loaded == 3'd0) & ~next_row_open & (group == 3'd0) & (row == 5'd0) & ~seg_load & ~issue_valid;
endmodule
