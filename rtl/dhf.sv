// Disocclusion filler top: camera inputs, pull-push pyramid, eye output
module dhf #(
  parameter int LANES = 8
) (
  // south edge, west to east, in the fabric router's order
  input  logic           cam_a_valid,
  output logic           cam_a_ready,
  input  logic [515:0]   cam_a_data,
  output logic           eye_valid,
  input  logic           eye_ready,
  output logic [239:0]   eye_data,
  input  logic           cam_b_valid,
  output logic           cam_b_ready,
  input  logic [515:0]   cam_b_data,

  // west edge
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           reg_req,
  input  logic           reg_we,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

endmodule
