// One half of the level-0 store: three tile buffers, each split by row parity.
// The sequencer gives the three stages distinct buffers, so in any slot each
// SRAM is written by merge, read by pull or read by push, and never two of these.
// Read data is selected by the buffer and parity of the request and registered,
// two cycles after the request.
module dhf_l0_bank_half (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   wr_buf,
  input  logic         wr_valid,
  input  logic [4:0]   wr_row,
  input  logic [1:0]   wr_word,
  input  logic [255:0] wr_data,

  input  logic [1:0]   pull_buf,
  input  logic         pull_rd,
  input  logic [5:0]   pull_addr,
  output logic [255:0] pull_top,
  output logic [255:0] pull_bottom,

  input  logic [1:0]   push_buf,
  input  logic         push_rd,
  input  logic [4:0]   push_row,
  input  logic [1:0]   push_word,
  output logic [255:0] push_data
);

  // Port decode
  logic [2:0] write_buffer;
  logic [2:0] pull_buffer;
  logic [2:0] push_buffer;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_buffer[b] = wr_buf == 2'(b);
      pull_buffer[b] = pull_buf == 2'(b);
      push_buffer[b] = push_buf == 2'(b);
    end
  end

  // SRAM ports
  logic         ce [3][2];
  logic         we [3][2];
  logic [5:0]   addr [3][2];
  logic [255:0] rdata [3][2];

  always_comb begin
    for (int b = 0; b < 3; b++)
      for (int p = 0; p < 2; p++) begin
        we[b][p] = write_buffer[b] & wr_valid & (wr_row[0] == 1'(p));
        ce[b][p] = we[b][p] | (pull_buffer[b] & pull_rd) | (push_buffer[b] & push_rd & (push_row[0] == 1'(p)));
        addr[b][p] = ({6{write_buffer[b]}} & {wr_row[4:1], wr_word})
                   | ({6{pull_buffer[b]}} & pull_addr)
                   | ({6{push_buffer[b]}} & {push_row[4:1], push_word});
      end
  end

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_parity
      dhf_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (ce[b][p]),
        .we    (we[b][p]),
        .addr  (addr[b][p]),
        .wdata (wr_data),
        .rdata (rdata[b][p])
      );
    end
  end

  // Read selects
  // A select changes only with a read, so the registered data holds until the next one.
  logic [2:0]    pull_select;
  logic [2:0][1:0] push_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_select <= '0;
      push_select <= '0;
    end else begin
      if (pull_rd)
        pull_select <= pull_buffer;
      if (push_rd) begin
        for (int b = 0; b < 3; b++)
          push_select[b] <= {push_buffer[b] & push_row[0], push_buffer[b] & ~push_row[0]};
      end
    end
  end

  // Read data
  logic [255:0] top_next;
  logic [255:0] bottom_next;
  logic [255:0] push_next;

  always_comb begin
    top_next = '0;
    bottom_next = '0;
    push_next = '0;
    for (int b = 0; b < 3; b++) begin
      top_next = top_next | ({256{pull_select[b]}} & rdata[b][0]);
      bottom_next = bottom_next | ({256{pull_select[b]}} & rdata[b][1]);
      for (int p = 0; p < 2; p++)
        push_next = push_next | ({256{push_select[b][p]}} & rdata[b][p]);
    end
  end

  // Stored pixels keep bits 63:49 at zero, so only bits 48:0 of each pixel are
  // registered and the rest read as zero.
  logic [3:0][48:0] top_q;
  logic [3:0][48:0] bottom_q;
  logic [3:0][48:0] push_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      top_q[j] <= top_next[64*j +: 49];
      bottom_q[j] <= bottom_next[64*j +: 49];
      push_q[j] <= push_next[64*j +: 49];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    assign pull_top[64*j +: 64] = {15'd0, top_q[j]};
    assign pull_bottom[64*j +: 64] = {15'd0, bottom_q[j]};
    assign push_data[64*j +: 64] = {15'd0, push_q[j]};
  end

endmodule
