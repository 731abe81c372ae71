// Register port: cfg_clk front end and four-phase handshake with the core.
// The front end takes a request when the returned acknowledge is low, holds its
// fields and raises a request level, which the core synchronizes before it
// captures the held fields. The core performs the access, holds the read data
// and raises its acknowledge level until the request level falls again.
module dhf_reg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  localparam int FIELDS = 41;

  // Front-end reset
  logic       cfg_rst_n_synced;
  logic [2:0] cfg_stretch_count;
  logic       cfg_rst;

  dhf_sync u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_synced)
  );

  // The front end stays in reset for 4 more cfg_clk cycles, so that an
  // acknowledge level still returning for a request it dropped cannot be
  // taken for the acknowledge of a new request.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_synced) begin
      cfg_stretch_count <= '0;
    end else if (!cfg_stretch_count[2]) begin
      cfg_stretch_count <= cfg_stretch_count + 3'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= !(cfg_rst_n_synced && cfg_stretch_count[2]);
  end

  // Front end
  logic              req_level;
  logic [FIELDS-1:0] request_fields;
  logic              ack_synced;
  logic              ack_level;
  logic [31:0]       read_held;
  logic              take;
  logic              finish;

  dhf_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_synced)
  );

  // No request is taken in the cycle of reg_ack, while the requester may still
  // hold the request it is being acknowledged for. A short core reset can clear
  // the acknowledge level so early that it is already low again then.
  assign take = reg_req && !req_level && !ack_synced && !reg_ack;
  assign finish = req_level && ack_synced;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      reg_ack <= finish;
      reg_rdata <= finish ? read_held : '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      request_fields <= {reg_we, reg_addr, reg_wdata};
    end
  end

  // Core side
  logic              req_synced;
  logic              start;
  logic              access_pending;
  logic              read_pending;
  logic [FIELDS-1:0] core_fields;

  dhf_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_synced)
  );

  assign start = req_synced && !ack_level && !access_pending && !read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      read_pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_pending <= start;
      read_pending <= access_pending;
      if (read_pending) begin
        ack_level <= 1'b1;
      end else if (!req_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Fields are stable from the request level on, so they are captured directly
  always_ff @(posedge clk) begin
    if (start) begin
      core_fields <= request_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_held <= rdata;
    end
  end

  assign access = access_pending;
  assign we = core_fields[40];
  assign addr = core_fields[39:32];
  assign wdata = core_fields[31:0];

endmodule
