// Scatter network of one camera: per destination slot, the winning source of a row.
// Each segment's warp codes and pixels are kept in a row window of four
// banks, and a group of LANES slots reads the part it needs by its group
// number, codes in cycle 3 and pixels in cycle 4. The warp of a tile is
// monotonic in depth, so of two sources that land on one slot the lower one
// always has the larger depth for a positive gain and the higher one for a
// negative gain (equal depths never meet), and the winner is a priority pick.
module dhf_scatter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [515:0]        seg_data,
  input  logic [71:0]         code,
  input  logic                negative,
  input  logic                seg_load,
  input  logic [1:0]          seg_index,
  input  logic                issue_valid,
  input  logic [2:0]          issue_group,
  output logic [LANES*43-1:0] slot
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int WINDOW = LANES + 16;

  // At 5 and 7 lanes some slots wait two cycles for their group, so the
  // selected slots go to the merge unregistered and take the wire in the
  // select cycle, which is shorter than the merge.
  localparam bit SLOT_REGISTER = (LANES % 2) == 0;

  function automatic int group_base(int group);
    return 32 - LANES * (GROUPS - group);
  endfunction

  // Every slot of a group reads this segment, also when the group is split
  // and its upper part waits for the next one, so its bank gives the sign.
  function automatic int oldest_segment(int group);
    return ((group_base(group) < 0 ? 0 : group_base(group)) + 16) / 12;
  endfunction

  logic                  pipe_clk;
  logic                  busy;
  logic                  load_valid;
  logic [1:0]            load_index;
  logic [11:0][41:0]     pixel_1;
  logic [GROUPS-1:0]     group_1;
  logic [GROUPS-1:0]     group_2;
  logic [GROUPS-1:0]     group_3;
  logic [47:0][5:0]      row_code;
  logic [47:0][41:0]     row_pixel;
  logic [3:0]            row_negative;
  logic [WINDOW-1:0][5:0]  window_code;
  logic [WINDOW-1:0][41:0] window_pixel;
  logic                  negative_2;
  logic [LANES-1:0][16:0] winner;
  logic [LANES-1:0][16:0] winner_q;
  logic [LANES-1:0][42:0] selected;

  // idle gate
  assign busy = seg_load | load_valid | issue_valid | (|group_1) | (|group_2) | (|group_3);

  dhf_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // stage controls
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      group_1 <= '0;
      group_2 <= '0;
      group_3 <= '0;
    end else begin
      load_valid <= seg_load;
      group_1 <= issue_valid ? GROUPS'(1) << issue_group : '0;
      group_2 <= group_1;
      group_3 <= group_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    load_index <= seg_index;
    for (int l = 0; l < 12; l++) begin
      pixel_1[l] <= seg_data[43*l +: 42];
    end
  end

  // row window, one bank per segment
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic             bank_clk;
    logic [11:0][5:0]  bank_code;
    logic [11:0][41:0] bank_pixel;
    logic              bank_negative;

    dhf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_valid & (load_index == 2'(k))) | rst),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_code <= code;
      bank_pixel <= pixel_1;
      bank_negative <= negative;
    end

    assign row_code[12*k +: 12] = bank_code;
    assign row_pixel[12*k +: 12] = bank_pixel;
    assign row_negative[k] = bank_negative;
  end

  // group windows
  for (genvar p = 0; p < WINDOW; p++) begin : g_window
    logic [GROUPS-1:0][5:0]  code_part;
    logic [GROUPS-1:0][41:0] pixel_part;

    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      localparam int SOURCE = 32 - LANES * (GROUPS - j) + p;

      if (SOURCE >= 0) begin : g_inside
        assign code_part[j] = {6{group_2[j]}} & row_code[SOURCE];
        assign pixel_part[j] = {42{group_3[j]}} & row_pixel[SOURCE];
      end else begin : g_outside
        assign code_part[j] = '0;
        assign pixel_part[j] = '0;
      end
    end

    always_comb begin
      window_code[p] = '0;
      window_pixel[p] = '0;
      for (int j = 0; j < GROUPS; j++) begin
        window_code[p] = window_code[p] | code_part[j];
        window_pixel[p] = window_pixel[p] | pixel_part[j];
      end
    end
  end

  always_comb begin
    negative_2 = 1'b0;
    for (int j = 0; j < GROUPS; j++) begin
      negative_2 = negative_2 | (group_2[j] & row_negative[oldest_segment(j)]);
    end
  end

  // cycle 3: destination match and winner
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [16:0] candidate;
    logic [16:0] lower;
    logic [16:0] higher;

    for (genvar q = 0; q < 17; q++) begin : g_candidate
      assign candidate[q] = window_code[i+q][5] & (window_code[i+q][4:0] == 5'(q));
    end

    for (genvar q = 0; q < 17; q++) begin : g_order
      if (q == 0) begin : g_first
        assign lower[q] = 1'b0;
      end else begin : g_after
        assign lower[q] = |candidate[q-1:0];
      end

      if (q == 16) begin : g_last
        assign higher[q] = 1'b0;
      end else begin : g_before
        assign higher[q] = |candidate[16:q+1];
      end
    end

    assign winner[i] = candidate & (negative_2 ? ~higher : ~lower);

    // cycle 4: AND-OR select
    always_comb begin
      selected[i] = {|winner_q[i], 42'd0};
      for (int q = 0; q < 17; q++) begin
        selected[i][41:0] = selected[i][41:0] | ({42{winner_q[i][q]}} & window_pixel[i+q]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    winner_q <= winner;
  end

  if (SLOT_REGISTER) begin : g_slot_register
    always_ff @(posedge pipe_clk) begin
      slot <= selected;
    end
  end else begin : g_slot_wire
    assign slot = selected;
  end
endmodule
