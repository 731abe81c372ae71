// Level-0 parents of one half, from the row pair of a word read by pull.
// At 8 lanes both quads of the word are formed in the same cycle. At 5 to 7
// lanes pull presents each word twice, and in_sel picks the quad formed.
// The request arrives with the read, two cycles ahead of its data.
module dhf_pull_quad #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       bg_shift,
  input  logic [16*7-1:0]  bg_table,
  input  logic             in_valid,
  input  logic             in_sel,
  input  logic [255:0]     in_top,
  input  logic [255:0]     in_bottom,
  output logic             out_valid,
  output logic [2*64-1:0]  out_parent
);

  localparam int ENGINES = (LANES == 8) ? 2 : 1;

  // Clock gate
  logic       gclk;
  logic [1:0] request_valid;
  logic [1:0] engine_busy;

  dhf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|request_valid) | (|engine_busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Request delay to the read data
  always_ff @(posedge gclk) begin
    if (rst)
      request_valid <= '0;
    else
      request_valid <= {request_valid[0], in_valid};
  end

  if (ENGINES == 1) begin : g_sel
    logic request_sel_first;
    logic request_sel;

    always_ff @(posedge gclk) begin
      request_sel_first <= in_sel;
      request_sel <= request_sel_first;
    end
  end

  // Children of each quad, in the order (2X,2Y), (2X+1,2Y), (2X,2Y+1), (2X+1,2Y+1)
  logic [4*49-1:0] quad_child [2];

  always_comb begin
    for (int q = 0; q < 2; q++)
      quad_child[q] = {in_bottom[128*q+64 +: 49], in_bottom[128*q +: 49],
                       in_top[128*q+64 +: 49], in_top[128*q +: 49]};
  end

  // Parent engines
  logic [48:0] parent [ENGINES];
  logic        engine_valid [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [4*49-1:0] child;

    if (ENGINES == 2) begin : g_fixed
      assign child = quad_child[e];
    end else begin : g_selected
      assign child = g_sel.request_sel ? quad_child[1] : quad_child[0];
    end

    dhf_pull_parent #(
      .LEVEL_ZERO (1'b1),
      .KINDS      (1)
    ) u_parent (
      .clk        (gclk),
      .rst        (rst),
      .bg_shift   (bg_shift),
      .bg_table   (bg_table),
      .in_valid   (request_valid[1]),
      .in_child   (child),
      .busy       (engine_busy[e]),
      .out_valid  (engine_valid[e]),
      .out_parent (parent[e])
    );
  end

  if (ENGINES == 2) begin : g_two
    assign out_parent = {15'd0, parent[1], 15'd0, parent[0]};
  end else begin : g_one
    assign engine_busy[1] = 1'b0;
    assign out_parent = {64'd0, 15'd0, parent[0]};
  end

  assign out_valid = engine_valid[0];

endmodule
