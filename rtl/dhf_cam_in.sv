// Camera input: port entries, tile framing and the segment register.
// Two entries at the pins take the beats in turn. Ready is a register, so it
// is computed for the next cycle with a beat of this cycle counted, and two
// entries then keep one beat a cycle flowing. The pacing controller dequeues
// the head, and seg_data holds it in the pipeline's first cycle.
module dhf_cam_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [515:0] cam_data,
  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic         enable,
  input  logic         fe_open,
  input  logic         other_tile,
  output logic         tile,
  output logic         head_valid,
  input  logic         deq,
  output logic [515:0] seg_data,
  output logic         idle
);

  logic         ready_q;
  logic         transfer;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [6:0]   accepted;
  logic [6:0]   accepted_next;
  logic         tile_next;
  logic         may_start;
  logic [515:0] entry [2];
  logic [1:0]   entry_clk;

  assign cam_ready = ready_q & ~rst;
  assign transfer = cam_valid & cam_ready;

  // port entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    dhf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((transfer & (write_slot == 1'(e))) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [515:0] held;

    always_ff @(posedge entry_clk[e]) begin
      held <= cam_data;
    end

    assign entry[e] = held;
  end

  // occupancy and framing
  assign count_next = count + 2'(transfer) - 2'(deq);
  assign accepted_next = accepted + 7'(transfer);
  assign tile_next = tile ^ (transfer & (accepted == 7'd0));

  // A camera that the other one has already taken into a new tile follows it
  // without enable, so that clearing EN never leaves half a tile behind.
  assign may_start = (enable & fe_open) | (other_tile != tile_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
      accepted <= 7'd0;
      tile <= 1'b0;
    end else begin
      ready_q <= (count_next <= 2'd1) & ((accepted_next != 7'd0) | may_start);
      write_slot <= write_slot ^ transfer;
      read_slot <= read_slot ^ deq;
      count <= count_next;
      accepted <= accepted_next;
      tile <= tile_next;
    end
  end

  // segment register
  always_ff @(posedge clk) begin
    seg_data <= entry[read_slot];
  end

  assign head_valid = count != 2'd0;
  assign idle = (count == 2'd0) & (accepted == 7'd0);
endmodule
