// Core reset: synchronizer, stretch, root register and one copy per unit
module dhf_reset #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic              rst_n_synced;
  logic [5:0]        stretch_count;
  logic              root;

  // The copies are equal registers, which synthesis would merge into one
  (* keep *) logic [COPIES-1:0] copies;

  dhf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // Stretch to 32 cycles
  // The reset lasts long enough for the register front end to withdraw a
  // request that the core acknowledged just before it, so the request is not
  // served twice.
  always_ff @(posedge clk) begin
    if (!rst_n_synced) begin
      stretch_count <= '0;
    end else if (!stretch_count[5]) begin
      stretch_count <= stretch_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    root <= !(rst_n_synced && stretch_count[5]);
  end

  // Unit copies, all of equal depth
  always_ff @(posedge clk) begin
    copies <= {COPIES{root}};
  end

  assign rst = copies;

endmodule
