// One pushed pixel, blended from the child toward its parent by the child's coverage
module dhf_push_blend (
  input  logic        clk,
  input  logic [29:0] child,
  input  logic [6:0]  coverage,
  input  logic [29:0] parent,
  output logic [29:0] pushed
);

  logic [6:0]         coverage_q;
  logic [9:0]         parent_q     [3];
  logic signed [10:0] difference_q [3];

  // child minus parent per colour
  always_ff @(posedge clk) begin
    coverage_q <= coverage;
    for (int c = 0; c < 3; c++) begin
      parent_q[c]     <= parent[10*c +: 10];
      difference_q[c] <= $signed({1'b0, child[10*c +: 10]}) - $signed({1'b0, parent[10*c +: 10]});
    end
  end

  // (64 * parent + coverage * difference + 32) >> 6
  // The sum always lies in 32..65504, so 16 bits are enough and the top bits of the product can be dropped.
  for (genvar c = 0; c < 3; c++) begin : g_colour
    logic signed [18:0] product;
    logic [15:0]        sum;

    assign product = $signed({1'b0, coverage_q}) * difference_q[c];
    assign sum = {parent_q[c], 6'd32} + product[15:0];

    always_ff @(posedge clk) begin
      pushed[10*c +: 10] <= sum[15:6];
    end
  end

endmodule
