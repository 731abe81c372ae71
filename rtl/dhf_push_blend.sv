// One pushed pixel, blended from the child toward its parent by the child's coverage
module dhf_push_blend (
  input  logic        clk,
  input  logic [29:0] child,
  input  logic [6:0]  coverage,
  input  logic [29:0] parent,
  output logic [29:0] pushed
);

  // Radix-4 Booth digits of the coverage
  // Digits 0 to 2 are {negative, two, one}. Digit 3 is {two, one}, because the bit above the
  // coverage is zero.
  function automatic logic [10:0] booth_digits(logic [6:0] value);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {1'b0, value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2] & ~(bits[2*j+1] & bits[2*j]);
    end
    return digits[10:0];
  endfunction

  // child minus parent per colour
  // Each colour gets its own copy of the digits, which would otherwise drive every row of all three.
  logic [10:0]        digits_q     [3];
  logic [9:0]         parent_q     [3];
  logic signed [10:0] difference_q [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      digits_q[c]     <= booth_digits(coverage);
      parent_q[c]     <= parent[10*c +: 10];
      difference_q[c] <= $signed({1'b0, child[10*c +: 10]}) - $signed({1'b0, parent[10*c +: 10]});
    end
  end

  // (64 * parent + coverage * difference + 32) >> 6
  // The sum always lies in 32..65504, so everything is kept modulo 2^16, Booth rows included.
  for (genvar c = 0; c < 3; c++) begin : g_colour
    logic [11:0] digits;
    logic [15:0] extended;
    logic [15:0] magnitude [4];
    logic [15:0] sum;

    assign digits = {1'b0, digits_q[c]};
    assign extended = 16'(difference_q[c]);

    always_comb begin
      sum = {parent_q[c], 6'd32};
      for (int j = 0; j < 4; j++) begin
        magnitude[j] = ({16{digits[3*j]}} & extended) | ({16{digits[3*j+1]}} & (extended << 1));
        sum = sum + ((magnitude[j] ^ {16{digits[3*j+2]}}) << (2*j)) + (16'(digits[3*j+2]) << (2*j));
      end
    end

    always_ff @(posedge clk) begin
      pushed[10*c +: 10] <= sum[15:6];
    end
  end

endmodule
