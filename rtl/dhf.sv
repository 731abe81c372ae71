// Disocclusion filler top: camera inputs, pull-push pyramid, eye output
module dhf #(
  parameter int LANES = 7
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

  // Reset copies, one per unit and one for the eye port
  localparam int COPY_CAM_IN_A = 0;
  localparam int COPY_CAM_IN_B = 1;
  localparam int COPY_SCATTER_A = 2;
  localparam int COPY_SCATTER_B = 3;
  localparam int COPY_MERGE = 4;
  localparam int COPY_L0_WEST = 5;
  localparam int COPY_L0_EAST = 6;
  localparam int COPY_PULL_WEST = 7;
  localparam int COPY_PULL_EAST = 8;
  localparam int COPY_PULL_STREAM = 9;
  localparam int COPY_PUSH = 10;
  localparam int COPY_EYE_PORT = 11;
  localparam int COPY_SEQUENCER = 12;
  localparam int COPY_REGS = 13;
  localparam int COPY_REG_PORT = 14;
  localparam int COPY_WARP_A = 15;
  localparam int COPY_WARP_B = 16;
  localparam int COPIES = 17;

  logic [COPIES-1:0] rst;

  dhf_reset #(
    .COPIES (COPIES)
  ) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Register port and registers
  logic            access;
  logic            access_we;
  logic [7:0]      access_addr;
  logic [31:0]     access_wdata;
  logic [31:0]     access_rdata;
  logic            enable;
  logic            enable_rise;
  logic            next_eye;
  logic            idle;
  logic            tile_out;
  logic [15:0]     gain_a;
  logic [15:0]     gain_b;
  logic [11:0]     threshold;
  logic [3:0]      bg_shift;
  logic [16*7-1:0] bg_table;

  dhf_reg_port u_reg_port (
    .clk       (clk),
    .rst       (rst[COPY_REG_PORT]),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .access    (access),
    .we        (access_we),
    .addr      (access_addr),
    .wdata     (access_wdata),
    .rdata     (access_rdata)
  );

  dhf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (clk),
    .rst         (rst[COPY_REGS]),
    .access      (access),
    .we          (access_we),
    .addr        (access_addr),
    .wdata       (access_wdata),
    .rdata       (access_rdata),
    .next_eye    (next_eye),
    .idle        (idle),
    .tile_out    (tile_out),
    .enable      (enable),
    .enable_rise (enable_rise),
    .gain_a      (gain_a),
    .gain_b      (gain_b),
    .threshold   (threshold),
    .bg_shift    (bg_shift),
    .bg_table    (bg_table)
  );

  // Sequencer
  logic            fe_open;
  logic            fe_start;
  logic            fe_done;
  logic            fe_idle;
  logic [1:0]      scatter_buf;
  logic [1:0]      pull_buf;
  logic [1:0]      push_buf;
  logic            l12_buf;
  logic            pull_start;
  logic            pull_done;
  logic            push_start;
  logic            push_done;
  logic            eye_idle;
  logic [3:0]      pull_bg_shift;
  logic [16*7-1:0] pull_bg_table;

  dhf_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst[COPY_SEQUENCER]),
    .fe_start      (fe_start),
    .fe_done       (fe_done),
    .fe_idle       (fe_idle),
    .fe_open       (fe_open),
    .scatter_buf   (scatter_buf),
    .pull_buf      (pull_buf),
    .push_buf      (push_buf),
    .l12_buf       (l12_buf),
    .pull_start    (pull_start),
    .pull_done     (pull_done),
    .push_start    (push_start),
    .push_done     (push_done),
    .eye_idle      (eye_idle),
    .enable        (enable),
    .enable_rise   (enable_rise),
    .next_eye      (next_eye),
    .bg_shift      (bg_shift),
    .bg_table      (bg_table),
    .pull_bg_shift (pull_bg_shift),
    .pull_bg_table (pull_bg_table),
    .idle          (idle)
  );

  // Camera inputs
  logic         tile_a;
  logic         tile_b;
  logic         head_valid_a;
  logic         head_valid_b;
  logic         idle_a;
  logic         idle_b;
  logic         deq;
  logic [515:0] seg_data_a;
  logic [515:0] seg_data_b;

  dhf_cam_in u_cam_in_a (
    .clk        (clk),
    .rst        (rst[COPY_CAM_IN_A]),
    .scan_en    (scan_en),
    .cam_data   (cam_a_data),
    .cam_valid  (cam_a_valid),
    .cam_ready  (cam_a_ready),
    .enable     (enable),
    .fe_open    (fe_open),
    .other_tile (tile_b),
    .tile       (tile_a),
    .head_valid (head_valid_a),
    .deq        (deq),
    .seg_data   (seg_data_a),
    .idle       (idle_a)
  );

  dhf_cam_in u_cam_in_b (
    .clk        (clk),
    .rst        (rst[COPY_CAM_IN_B]),
    .scan_en    (scan_en),
    .cam_data   (cam_b_data),
    .cam_valid  (cam_b_valid),
    .cam_ready  (cam_b_ready),
    .enable     (enable),
    .fe_open    (fe_open),
    .other_tile (tile_a),
    .tile       (tile_b),
    .head_valid (head_valid_b),
    .deq        (deq),
    .seg_data   (seg_data_b),
    .idle       (idle_b)
  );

  // Warp
  logic [71:0] code_a;
  logic [71:0] code_b;
  logic        negative_a;
  logic        warp_ready_a;
  logic        warp_ready_b;
  logic        negative_b;

  dhf_warp u_warp_a (
    .clk      (clk),
    .rst      (rst[COPY_WARP_A]),
    .fe_start (fe_start),
    .ready    (warp_ready_a),
    .gain     (gain_a),
    .seg_data (seg_data_a),
    .code     (code_a),
    .negative (negative_a)
  );

  dhf_warp u_warp_b (
    .clk      (clk),
    .rst      (rst[COPY_WARP_B]),
    .fe_start (fe_start),
    .ready    (warp_ready_b),
    .gain     (gain_b),
    .seg_data (seg_data_b),
    .code     (code_b),
    .negative (negative_b)
  );

  // Scatter
  logic                seg_load;
  logic [1:0]          seg_index;
  logic                issue_valid;
  logic [2:0]          issue_group;
  logic [LANES*43-1:0] slot_a;
  logic [LANES*43-1:0] slot_b;

  dhf_scatter #(
    .LANES (LANES)
  ) u_scatter_a (
    .clk         (clk),
    .rst         (rst[COPY_SCATTER_A]),
    .scan_en     (scan_en),
    .seg_data    (seg_data_a),
    .code        (code_a),
    .negative    (negative_a),
    .seg_load    (seg_load),
    .seg_index   (seg_index),
    .issue_valid (issue_valid),
    .issue_group (issue_group),
    .slot        (slot_a)
  );

  dhf_scatter #(
    .LANES (LANES)
  ) u_scatter_b (
    .clk         (clk),
    .rst         (rst[COPY_SCATTER_B]),
    .scan_en     (scan_en),
    .seg_data    (seg_data_b),
    .code        (code_b),
    .negative    (negative_b),
    .seg_load    (seg_load),
    .seg_index   (seg_index),
    .issue_valid (issue_valid),
    .issue_group (issue_group),
    .slot        (slot_b)
  );

  // Merge
  logic         wr_even_valid;
  logic [4:0]   wr_even_row;
  logic [1:0]   wr_even_word;
  logic [255:0] wr_even_data;
  logic         wr_odd_valid;
  logic [4:0]   wr_odd_row;
  logic [1:0]   wr_odd_word;
  logic [255:0] wr_odd_data;

  dhf_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst           (rst[COPY_MERGE]),
    .head_valid_a  (head_valid_a),
    .head_valid_b  (head_valid_b),
    .idle_a        (idle_a),
    .idle_b        (idle_b),
    .deq           (deq),
    .seg_load      (seg_load),
    .seg_index     (seg_index),
    .issue_valid   (issue_valid),
    .issue_group   (issue_group),
    .fe_open       (fe_open),
    .warp_ready_a  (warp_ready_a),
    .warp_ready_b  (warp_ready_b),
    .fe_start      (fe_start),
    .fe_done       (fe_done),
    .fe_idle       (fe_idle),
    .threshold     (threshold),
    .slot_a        (slot_a),
    .slot_b        (slot_b),
    .wr_even_valid (wr_even_valid),
    .wr_even_row   (wr_even_row),
    .wr_even_word  (wr_even_word),
    .wr_even_data  (wr_even_data),
    .wr_odd_valid  (wr_odd_valid),
    .wr_odd_row    (wr_odd_row),
    .wr_odd_word   (wr_odd_word),
    .wr_odd_data   (wr_odd_data)
  );

  // Level-0 store, even words west and odd words east
  logic         pull_rd;
  logic [5:0]   pull_addr;
  logic         pull_sel;
  logic [255:0] pull_top_west;
  logic [255:0] pull_bottom_west;
  logic [255:0] pull_top_east;
  logic [255:0] pull_bottom_east;
  logic         push_rd;
  logic [4:0]   push_row;
  logic [1:0]   push_word;
  logic [255:0] push_data_west;
  logic [255:0] push_data_east;

  dhf_l0_bank_half u_l0_west (
    .clk         (clk),
    .rst         (rst[COPY_L0_WEST]),
    .wr_buf      (scatter_buf),
    .wr_valid    (wr_even_valid),
    .wr_row      (wr_even_row),
    .wr_word     (wr_even_word),
    .wr_data     (wr_even_data),
    .pull_buf    (pull_buf),
    .pull_rd     (pull_rd),
    .pull_addr   (pull_addr),
    .pull_top    (pull_top_west),
    .pull_bottom (pull_bottom_west),
    .push_buf    (push_buf),
    .push_rd     (push_rd),
    .push_row    (push_row),
    .push_word   (push_word),
    .push_data   (push_data_west)
  );

  dhf_l0_bank_half u_l0_east (
    .clk         (clk),
    .rst         (rst[COPY_L0_EAST]),
    .wr_buf      (scatter_buf),
    .wr_valid    (wr_odd_valid),
    .wr_row      (wr_odd_row),
    .wr_word     (wr_odd_word),
    .wr_data     (wr_odd_data),
    .pull_buf    (pull_buf),
    .pull_rd     (pull_rd),
    .pull_addr   (pull_addr),
    .pull_top    (pull_top_east),
    .pull_bottom (pull_bottom_east),
    .push_buf    (push_buf),
    .push_rd     (push_rd),
    .push_row    (push_row),
    .push_word   (push_word),
    .push_data   (push_data_east)
  );

  // Pull, level 0 to level 1 in each half
  logic         west_valid;
  logic [127:0] west_parent;
  logic         east_valid;
  logic [127:0] east_parent;

  dhf_pull_quad #(
    .LANES (LANES)
  ) u_pull_west (
    .clk        (clk),
    .rst        (rst[COPY_PULL_WEST]),
    .scan_en    (scan_en),
    .bg_shift   (pull_bg_shift),
    .bg_table   (pull_bg_table),
    .in_valid   (pull_rd),
    .in_sel     (pull_sel),
    .in_top     (pull_top_west),
    .in_bottom  (pull_bottom_west),
    .out_valid  (west_valid),
    .out_parent (west_parent)
  );

  dhf_pull_quad #(
    .LANES (LANES)
  ) u_pull_east (
    .clk        (clk),
    .rst        (rst[COPY_PULL_EAST]),
    .scan_en    (scan_en),
    .bg_shift   (pull_bg_shift),
    .bg_table   (pull_bg_table),
    .in_valid   (pull_rd),
    .in_sel     (pull_sel),
    .in_top     (pull_top_east),
    .in_bottom  (pull_bottom_east),
    .out_valid  (east_valid),
    .out_parent (east_parent)
  );

  // Pull, level 1 to 1x1
  logic              push_l1_rd;
  logic [5:0]        push_l1_addr;
  logic [255:0]      push_l1_data;
  logic              push_l2_rd;
  logic [5:0]        push_l2_addr;
  logic [63:0]       push_l2_data;
  logic [21*64-1:0]  push_l345;

  dhf_pull_stream #(
    .LANES (LANES)
  ) u_pull_stream (
    .clk          (clk),
    .rst          (rst[COPY_PULL_STREAM]),
    .scan_en      (scan_en),
    .start        (pull_start),
    .done         (pull_done),
    .busy         (),
    .l12_buf      (l12_buf),
    .bg_shift     (pull_bg_shift),
    .bg_table     (pull_bg_table),
    .pull_rd      (pull_rd),
    .pull_addr    (pull_addr),
    .pull_sel     (pull_sel),
    .west_valid   (west_valid),
    .west_parent  (west_parent),
    .east_valid   (east_valid),
    .east_parent  (east_parent),
    .push_l1_rd   (push_l1_rd),
    .push_l1_addr (push_l1_addr),
    .push_l1_data (push_l1_data),
    .push_l2_rd   (push_l2_rd),
    .push_l2_addr (push_l2_addr),
    .push_l2_data (push_l2_data),
    .push_l345    (push_l345)
  );

  // Push and eye output
  dhf_push u_push (
    .clk          (clk),
    .rst          (rst[COPY_PUSH]),
    .scan_en      (scan_en),
    .start        (push_start),
    .done         (push_done),
    .busy         (),
    .push_rd      (push_rd),
    .push_row     (push_row),
    .push_word    (push_word),
    .west_data    (push_data_west),
    .east_data    (push_data_east),
    .push_l1_rd   (push_l1_rd),
    .push_l1_addr (push_l1_addr),
    .push_l1_data (push_l1_data),
    .push_l2_rd   (push_l2_rd),
    .push_l2_addr (push_l2_addr),
    .push_l2_data (push_l2_data),
    .push_l345    (push_l345),
    .eye_data     (eye_data),
    .eye_valid    (eye_valid),
    .eye_ready    (eye_ready),
    .port_rst     (rst[COPY_EYE_PORT]),
    .eye_idle     (eye_idle),
    .tile_out     (tile_out)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
