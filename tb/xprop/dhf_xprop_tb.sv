// Four-state reset check: no control output of dhf is unknown once the resets have acted
`timescale 1ns/1ps

module dhf_xprop_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam real CFG_PERIOD = 4.0;

  // Core and cfg_clk edges from the fall of the reset pins to the first checked edge. The ports
  // follow the synchronized reset within a few edges, so these leave a margin.
  localparam int CORE_SETTLE = 8;
  localparam int CFG_SETTLE = 8;

  localparam int RESET_CORE_CYCLES = 48;
  localparam int TRAFFIC_BEATS = 640;

  logic           clk = 1'b0;
  logic           cfg_clk = 1'b0;
  logic           rst_n;
  logic           cfg_rst_n;
  logic           cam_a_valid;
  logic           cam_a_ready;
  logic [515:0]   cam_a_data;
  logic           cam_b_valid;
  logic           cam_b_ready;
  logic [515:0]   cam_b_data;
  logic           eye_valid;
  logic           eye_ready;
  logic [239:0]   eye_data;
  logic           reg_req;
  logic           reg_we;
  logic [7:0]     reg_addr;
  logic [31:0]    reg_wdata;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  dhf dut (
    .cam_a_valid (cam_a_valid),
    .cam_a_ready (cam_a_ready),
    .cam_a_data  (cam_a_data),
    .eye_valid   (eye_valid),
    .eye_ready   (eye_ready),
    .eye_data    (eye_data),
    .cam_b_valid (cam_b_valid),
    .cam_b_ready (cam_b_ready),
    .cam_b_data  (cam_b_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  int errors = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  int acks = 0;
  int beats_a = 0;
  int beats_b = 0;
  int eye_beats = 0;

  // Checking windows
  bit core_watch = 0;
  bit cfg_watch = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= 20)
      $display("XPROP FAIL: %s at %0.3f ns", what, $realtime);
  endtask

  // Outputs are sampled at falling edges, where they and the inputs are stable.
  always @(negedge clk) begin
    if (core_watch) begin
      core_checked++;
      if ($isunknown(cam_a_ready))
        report($sformatf("cam_a_ready is %b", cam_a_ready));
      if ($isunknown(cam_b_ready))
        report($sformatf("cam_b_ready is %b", cam_b_ready));
      if ($isunknown(eye_valid))
        report($sformatf("eye_valid is %b", eye_valid));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      if (eye_valid === 1'b1 && eye_ready === 1'b1)
        eye_beats++;
    end
  end

  // Register port outputs
  always @(negedge cfg_clk) begin
    if (cfg_watch) begin
      cfg_checked++;
      if ($isunknown(reg_ack))
        report($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata))
        report($sformatf("reg_rdata is %h", reg_rdata));
      if (reg_ack === 1'b1)
        acks++;
    end
  end

  // Register access, held from a falling cfg_clk edge until reg_ack
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      report($sformatf("no reg_ack for register %h within 64 cfg_clk cycles", address));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Random camera beats: visible pixels of random colour and depth
  function automatic logic [515:0] random_beat();
    logic [515:0] beat;
    for (int lane = 0; lane < 12; lane++)
      beat[43 * lane +: 43] = {1'b1, 12'($urandom), 30'($urandom)};
    return beat;
  endfunction

  // Beats on one camera, each held until it is taken. Inputs change just after
  // a rising edge.
  task automatic send_beats(input bit camera, ref int taken);
    taken = 0;
    @(posedge clk);
    #0.05;
    while (taken < TRAFFIC_BEATS) begin
      if (camera == 0) begin
        cam_a_valid = 1'b1;
        cam_a_data = random_beat();
      end else begin
        cam_b_valid = 1'b1;
        cam_b_data = random_beat();
      end
      do begin
        @(negedge clk);
      end while ((camera == 0 ? cam_a_ready : cam_b_ready) !== 1'b1);
      taken++;
      @(posedge clk);
      #0.05;
    end
    if (camera == 0)
      cam_a_valid = 1'b0;
    else
      cam_b_valid = 1'b0;
  endtask

  logic [31:0] value;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Everything unknown until the resets act, the pins included
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = '0;
    cam_a_valid = 1'b0;
    cam_b_valid = 1'b0;
    cam_a_data = 'x;
    cam_b_data = 'x;
    eye_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(3 * CFG_PERIOD);

    // Both resets together
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        @(negedge clk);
        core_watch = 1;
      end
      begin
        repeat (CFG_SETTLE) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_watch = 1;
      end
    join
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Registers: read the identity, enable, read back
    reg_access(0, 8'h03, '0, value);
    $display("ID reads %h", value);
    reg_access(1, 8'h00, 32'h1, value);
    reg_access(0, 8'h00, '0, value);
    if (value !== 32'h1)
      report($sformatf("CTRL reads %h after writing 1", value));
    reg_access(0, 8'h01, '0, value);
    $display("STATUS reads %h", value);

    // Camera traffic on both ports, with the eye always ready
    fork
      send_beats(0, beats_a);
      send_beats(1, beats_b);
    join

    // Drain, with a read while the last tiles leave
    repeat (400) @(posedge clk);
    reg_access(0, 8'h02, '0, value);
    $display("TILES_OUT reads %h", value);
    repeat (800) @(posedge clk);
    reg_access(0, 8'h02, '0, value);
    $display("TILES_OUT reads %h", value);

    // Core reset alone, in mid-flight
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_access(0, 8'h01, '0, value);

    // Configuration reset alone
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_access(0, 8'h03, '0, value);
    repeat (100) @(posedge clk);

    $display("checked %0d core and %0d cfg_clk cycles, %0d register acknowledges, %0d + %0d camera beats, %0d eye beats",
             core_checked, cfg_checked, acks, beats_a, beats_b, eye_beats);
    if (acks < 7)
      report($sformatf("only %0d register acknowledges", acks));
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown outputs or errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
