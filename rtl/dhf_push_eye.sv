// Eye output register with the beats still in flight from level 0 queued behind it
module dhf_push_eye (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         beat_valid,
  input  logic [239:0] beat_data,
  output logic [239:0] eye_data,
  output logic         eye_valid,
  input  logic         eye_ready,
  output logic         accept
);

  localparam int DEPTH = 5;

  logic [239:0] entry [DEPTH];
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [2:0]   slot;
  logic         head_valid;

  // Entry 0 drives the port. eye_ready goes straight into the handshake and the shift, because
  // a registered ready would tell of an accepted beat one cycle late, and valid/ready could then
  // move a beat only every other cycle.
  assign eye_data = entry[0];
  assign eye_valid = head_valid & ~port_rst;
  assign accept = eye_valid & eye_ready;

  // occupancy
  assign slot = count - {2'd0, accept};
  assign count_next = slot + {2'd0, beat_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // shift toward the port, new beat behind the last one kept
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_valid && slot == 3'(i))
        entry[i] <= beat_data;
      else if (accept && i < DEPTH - 1)
        entry[i] <= entry[(i + 1) % DEPTH];
    end
  end

  // dhf_push keeps at most DEPTH beats between a level-0 read and the port
  always_ff @(posedge clk) begin
    if (!rst)
      assert (count_next <= 3'(DEPTH));
  end

endmodule
