// Unit testbench of one pull quad: parents against the model, clock gate against the reads in flight
`timescale 1ns / 1ps

module dhf_pull_quad_tb #(
  parameter int LANES = 7
);
  import dhf_model_pkg::*;

  localparam int ENGINES = (LANES == 8) ? 2 : 1;

  // Edges from a read to its parent: two of request delay, eleven engine stages
  localparam int DELAY = 13;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.339 clk = ~clk;

  logic [3:0]        bg_shift = '0;
  logic [16*7-1:0]   bg_table = '0;
  logic              in_valid = 1'b0;
  logic              in_sel = 1'b0;
  logic [255:0]      in_top = '0;
  logic [255:0]      in_bottom = '0;
  logic              out_valid;
  logic [2*64-1:0]   out_parent;

  dhf_pull_quad #(.LANES (LANES)) dut (.*);

  // Errors
  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("UNIT FAIL: %s (cycle %0d)", text, cycle);
  endtask

  // Level-0 pixels: holes are all zeros, covered pixels have coverage 64
  function automatic logic [63:0] draw_pixel(int kind);
    logic [63:0] p;
    if (kind != 2 && $urandom_range(99) < 30)
      return '0;
    p = '0;
    p[48:42] = 7'd64;
    case (kind)
      1: p[41:30] = 12'(1000 + $urandom_range(40));
      2: p[41:0] = {12'hfff, {3{10'h3ff}}};
      default: p[41:30] = 12'($urandom);
    endcase
    if (kind != 2)
      p[29:0] = 30'($urandom);
    return p;
  endfunction

  function automatic logic [255:0] draw_word(int kind);
    logic [255:0] word;
    for (int j = 0; j < 4; j++)
      word[64*j +: 64] = draw_pixel(kind);
    return word;
  endfunction

  // Parent of quad q of a word pair, children in the quad's order
  function automatic logic [63:0] expected_parent(logic [255:0] top, logic [255:0] bottom, int q);
    pixel_t    children [4];
    snapshot_t snap;
    snap = '0;
    snap.bg_shift = bg_shift;
    snap.bg_table = bg_table;
    children[0] = top[128*q +: 49];
    children[1] = top[128*q+64 +: 49];
    children[2] = bottom[128*q +: 49];
    children[3] = bottom[128*q+64 +: 49];
    return {15'd0, dhf_model::pull_parent(children, snap)};
  endfunction

  // Reads in flight
  // Each read is sampled at an edge, its data goes on the inputs for the
  // edge two later, and its parent must be out at the edge DELAY later.
  typedef struct {
    int           due;
    logic [127:0] parent;
  } item_t;

  item_t        items [$];
  logic [255:0] data_top [2];
  logic [255:0] data_bottom [2];
  logic [1:0]   data_due = '0;
  logic [DELAY-1:0] history = '0;
  int           parents = 0;
  int           lone = 0;

  // Checks at each edge, on the values of the cycle that ends there
  always @(posedge clk) begin
    logic expected_enable;
    cycle <= cycle + 1;

    // The gate is open exactly while a read is in flight, and in reset
    expected_enable = in_valid | (|history) | rst;
    if (dut.u_gate.enable !== expected_enable)
      fail($sformatf("clock gate enable %b with %0d reads in flight", dut.u_gate.enable, $countones(history)));

    if (rst) begin
      items.delete();
      history <= '0;
    end else begin
      if (in_valid) begin
        item_t item;
        item.due = cycle + DELAY;
        if (ENGINES == 2)
          item.parent = {expected_parent(data_top[0], data_bottom[0], 1), expected_parent(data_top[0], data_bottom[0], 0)};
        else
          item.parent = {64'd0, expected_parent(data_top[0], data_bottom[0], in_sel ? 1 : 0)};
        items.push_back(item);
        if (history == '0)
          lone++;
      end
      history <= {history[DELAY-2:0], in_valid};

      if (items.size() > 0 && items[0].due < cycle)
        fail("parent missing");
      while (items.size() > 0 && items[0].due < cycle)
        void'(items.pop_front());
      if (out_valid) begin
        if (items.size() == 0 || items[0].due != cycle) begin
          fail("parent out of turn");
        end else begin
          parents++;
          if (out_parent !== items[0].parent)
            fail($sformatf("parent %h, expected %h", out_parent, items[0].parent));
          void'(items.pop_front());
        end
      end
    end
  end

  // Stimulus on falling edges, one call of read a cycle
  // A read's words are drawn with the read and shown in the cycle before the
  // second edge after it. The inputs carry other data in every other cycle.
  task automatic read(bit valid, int kind);
    if (data_due[1]) begin
      in_top <= data_top[1];
      in_bottom <= data_bottom[1];
    end else begin
      in_top <= {8{32'($urandom)}};
      in_bottom <= {8{32'($urandom)}};
    end
    in_valid <= valid;
    in_sel <= 1'($urandom);
    data_due <= {data_due[0], valid};
    data_top[1] <= data_top[0];
    data_bottom[1] <= data_bottom[0];
    data_top[0] <= draw_word(kind);
    data_bottom[0] <= draw_word(kind);
  endtask

  task automatic settings();
    bg_shift <= 4'($urandom_range(6));
    for (int i = 0; i < 16; i++)
      bg_table[7*i +: 7] <= 7'($urandom_range(64));
  endtask

  task automatic gap(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      read(1'b0, 0);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    settings();
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    gap(3);

    // Lone reads, pairs and short runs with gaps either side
    for (int n = 0; n < 300; n++) begin
      int run;
      @(negedge clk);
      read(1'b1, n % 3);
      run = $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0;
      repeat (run) begin
        @(negedge clk);
        read(1'($urandom), n % 3);
      end
      gap($urandom_range(25));
      if (n % 50 == 49) begin
        gap(DELAY + 2);
        settings();
        gap(2);
      end
    end
    gap(DELAY + 2);

    // Unbroken read bursts as pull makes them, one cut short by a reset
    for (int burst = 0; burst < 3; burst++) begin
      settings();
      gap(2);
      for (int n = 0; n < 128; n++) begin
        @(negedge clk);
        read(1'b1, burst);
        if (burst == 1 && n == 70) begin
          rst <= 1'b1;
          in_valid <= 1'b0;
          break;
        end
      end
      @(negedge clk);
      read(1'b0, 0);
      rst <= 1'b0;
      gap(DELAY + 5);
    end

    if (items.size() != 0)
      fail($sformatf("%0d parents never came out", items.size()));
    if (lone < 100)
      fail($sformatf("only %0d reads reached an empty engine", lone));
    $display("FIGURE parents %0d", parents);
    $display("FIGURE lone_reads %0d", lone);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL: watchdog at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
