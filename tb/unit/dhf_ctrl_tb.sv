// Unit testbench of the sequencer, registers, register port and core reset
`timescale 1ps/1ps

module dhf_ctrl_tb;

  localparam int LANES = 8;
  localparam int CLK_HALF_PS = 339;
  localparam int CFG_HALF_PS = 2000;
  localparam int ACK_TIMEOUT = 200;

  // Reset copies
  localparam int SEQ = 0;
  localparam int REGS = 1;
  localparam int PORT = 2;
  localparam int FE = 3;
  localparam int PULL = 4;
  localparam int PUSH = 5;
  localparam int CAM_PORT = 6;
  localparam int COPIES = 7;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_HALF_PS) clk = !clk;

  initial begin
    #1237;
    forever #(CFG_HALF_PS) cfg_clk = !cfg_clk;
  end

  // Design
  logic              rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic [COPIES-1:0] rst;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [7:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              access;
  logic              we;
  logic [7:0]        addr;
  logic [31:0]       wdata;
  logic [31:0]       rdata;
  logic              next_eye;
  logic              idle;
  logic              tile_out;
  logic              enable;
  logic              enable_rise;
  logic [15:0]       gain_a;
  logic [15:0]       gain_b;
  logic [11:0]       threshold;
  logic [3:0]        bg_shift;
  logic [16*7-1:0]   bg_table;
  logic              fe_start;
  logic              fe_done;
  logic              fe_idle;
  logic              fe_open;
  logic [1:0]        scatter_buf;
  logic [1:0]        pull_buf;
  logic [1:0]        push_buf;
  logic              l12_buf;
  logic              pull_start;
  logic              pull_done;
  logic              push_start;
  logic              push_done;
  logic              eye_idle;
  logic [3:0]        pull_bg_shift;
  logic [16*7-1:0]   pull_bg_table;

  dhf_reset #(
    .COPIES (COPIES)
  ) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  dhf_reg_port u_reg_port (
    .clk       (clk),
    .rst       (rst[PORT]),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .access    (access),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  dhf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (clk),
    .rst         (rst[REGS]),
    .access      (access),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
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

  dhf_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst[SEQ]),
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

  // Failure count
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endtask

  // Stage stand-ins
  // Each one takes a random time, so slot ends come from every stage in turn.
  int tiles_offered = 0;
  int tiles_started = 0;
  int scatter_min = 20;
  int scatter_max = 60;
  int gap_max = 12;
  int pull_min = 10;
  int pull_max = 80;
  int push_min = 10;
  int push_max = 80;
  bit fe_running;
  int fe_count;
  int fe_gap;
  bit pull_running;
  int pull_count;
  bit push_running;
  int push_count;

  always_ff @(posedge clk) begin
    fe_start <= 1'b0;
    fe_done <= 1'b0;
    if (rst[FE]) begin
      fe_running <= 1'b0;
      fe_gap <= 0;
    end else if (fe_running) begin
      if (fe_count == 0) begin
        fe_done <= 1'b1;
        fe_running <= 1'b0;
        fe_gap <= $urandom_range(gap_max, 0);
      end else begin
        fe_count <= fe_count - 1;
      end
    end else if (fe_gap > 0) begin
      fe_gap <= fe_gap - 1;
    end else if (tiles_started < tiles_offered && enable && fe_open) begin
      fe_start <= 1'b1;
      fe_running <= 1'b1;
      fe_count <= $urandom_range(scatter_max, scatter_min);
      tiles_started <= tiles_started + 1;
    end
  end

  assign fe_idle = !fe_running && !fe_start;

  always_ff @(posedge clk) begin
    pull_done <= 1'b0;
    if (rst[PULL]) begin
      pull_running <= 1'b0;
    end else if (pull_start) begin
      pull_running <= 1'b1;
      pull_count <= $urandom_range(pull_max, pull_min);
    end else if (pull_running) begin
      if (pull_count == 0) begin
        pull_done <= 1'b1;
        pull_running <= 1'b0;
      end else begin
        pull_count <= pull_count - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    push_done <= 1'b0;
    if (rst[PUSH]) begin
      push_running <= 1'b0;
    end else if (push_start) begin
      push_running <= 1'b1;
      push_count <= $urandom_range(push_max, push_min);
    end else if (push_running) begin
      if (push_count == 0) begin
        push_done <= 1'b1;
        push_running <= 1'b0;
      end else begin
        push_count <= push_count - 1;
      end
    end
  end

  assign eye_idle = !push_running && !push_done;
  assign tile_out = push_done;

  // Tile scoreboard
  typedef struct {
    logic [1:0]      buffer;
    logic            eye;
    logic [3:0]      shift;
    logic [16*7-1:0] weights;
    int              slot;
    logic            l12;
    bit              scattered;
  } tile_t;

  tile_t tiles[$];
  int slots = 0;
  int pulled = 0;
  int pushed = 0;
  int expect_eye = 0;
  int joined_running_slot = 0;
  int drain_slots = 0;
  int both_started = 0;
  int started_at_rotation = 0;
  bit enable_model = 1'b0;
  int rises = 0;
  int rises_expected = 0;

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    tile_t tile;
    if (rst[SEQ] === 1'b1) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && !rst[SEQ]) begin

      // Buffers stay a permutation
      if (scatter_buf == pull_buf || pull_buf == push_buf || push_buf == scatter_buf
          || scatter_buf == 2'd3 || pull_buf == 2'd3 || push_buf == 2'd3) begin
        fail($sformatf("buffers %0d %0d %0d overlap", scatter_buf, pull_buf, push_buf));
      end

      if (u_sequencer.rotate) begin
        slots++;
        if (!u_sequencer.scatter_busy) begin
          drain_slots++;
        end
        if (!u_sequencer.scatter_busy && !u_sequencer.pull_busy && !u_sequencer.push_busy) begin
          fail("slot rotated with nothing in flight");
        end
        if ((fe_running && !fe_start) || pull_running || push_running) begin
          fail("slot rotated while a stage was still running");
        end
      end

      if (fe_start) begin
        if (!fe_open) begin
          fail("tile started while fe_open was low");
        end
        if (u_sequencer.pull_busy || u_sequencer.push_busy) begin
          joined_running_slot++;
        end
        if (u_sequencer.rotate) begin
          started_at_rotation++;
        end
        if (next_eye !== expect_eye[0]) begin
          fail($sformatf("tile %0d eye %0d, expected %0d", tiles.size(), next_eye, expect_eye));
        end
        expect_eye = next_eye ? 0 : 1;
        if (gain_a !== (next_eye ? u_regs.gain_a1 : u_regs.gain_a0)
            || gain_b !== (next_eye ? u_regs.gain_b1 : u_regs.gain_b0)) begin
          fail("gain pair does not follow the eye");
        end
        // A tile starting as the slot ends writes the next slot's buffer
        tile.buffer = u_sequencer.rotate ? push_buf : scatter_buf;
        tile.eye = next_eye;
        tile.shift = bg_shift;
        tile.weights = bg_table;
        tile.slot = slots;
        tile.l12 = 1'b0;
        tile.scattered = 1'b0;
        tiles.push_back(tile);
      end

      if (fe_done) begin
        tiles[tiles.size() - 1].scattered = 1'b1;
      end

      if (rst[REGS]) begin
        enable_model = 1'b0;
      end else if (access && we && addr == 8'h00) begin
        if (wdata[0] && !enable_model) begin
          expect_eye = 0;
          rises_expected++;
        end
        enable_model = wdata[0];
      end
      if (enable_rise) begin
        rises++;
      end

      if (pull_start) begin
        if (pulled >= tiles.size()) begin
          fail("pull started with no tile");
        end else begin
          tile = tiles[pulled];
          if (!tile.scattered) begin
            fail($sformatf("tile %0d pulled before its scatter ended", pulled));
          end
          if (pull_buf !== tile.buffer) begin
            fail($sformatf("tile %0d pulled from buffer %0d, written to %0d", pulled, pull_buf, tile.buffer));
          end
          if (pull_bg_shift !== tile.shift || pull_bg_table !== tile.weights) begin
            fail($sformatf("tile %0d pull settings are not its snapshot", pulled));
          end
          if (slots != tile.slot + 1) begin
            fail($sformatf("tile %0d pulled in slot %0d, scattered in %0d", pulled, slots, tile.slot));
          end
          tiles[pulled].l12 = l12_buf;
        end
        pulled++;
      end

      if (push_start) begin
        if (pushed >= pulled) begin
          fail("push started before its pull");
        end else begin
          tile = tiles[pushed];
          if (push_buf !== tile.buffer) begin
            fail($sformatf("tile %0d pushed from buffer %0d, written to %0d", pushed, push_buf, tile.buffer));
          end
          if (l12_buf !== !tile.l12) begin
            fail($sformatf("tile %0d reads the level-1/2 set that pull is writing", pushed));
          end
          if (slots != tile.slot + 2) begin
            fail($sformatf("tile %0d pushed in slot %0d, scattered in %0d", pushed, slots, tile.slot));
          end
        end
        if (pull_start) begin
          both_started++;
        end
        pushed++;
      end
    end
  end

  // Pull settings hold through the pull
  always @(posedge clk) begin
    if (reset_seen && !rst[SEQ] && pull_running && pulled > 0) begin
      if (pull_bg_shift !== tiles[pulled - 1].shift || pull_bg_table !== tiles[pulled - 1].weights) begin
        fail("pull settings changed during a pull");
      end
    end
  end

  // Request bookkeeping
  // Every acknowledge must follow a core access made after the request level
  // rose, and no access may follow an acknowledge before the next request.
  realtime last_take_time = 0;
  realtime last_access_time = 0;
  bit withdrawn = 1'b0;
  int accesses = 0;
  int acks = 0;
  bit front_end_was_reset = 1'b0;

  always @(posedge cfg_clk) begin
    if (u_reg_port.take && !u_reg_port.cfg_rst) begin
      last_take_time = $realtime;
      withdrawn = 1'b0;
    end
    if (reg_ack) begin
      acks++;
      withdrawn = 1'b1;
      if (last_access_time < last_take_time) begin
        fail("acknowledge without an access for this request");
      end
    end
    if (!reg_ack && reg_rdata !== '0) begin
      fail("reg_rdata not zero without reg_ack");
    end
    if (front_end_was_reset && (reg_ack || reg_rdata !== '0)) begin
      fail("register port output during the front-end reset");
    end
    front_end_was_reset = u_reg_port.cfg_rst;
  end

  always @(posedge clk) begin
    if (access) begin
      accesses++;
      last_access_time = $realtime;
      if (withdrawn && !reg_req) begin
        fail("request served again after its acknowledge");
      end
    end
  end

  // Register requests
  int ack_cycles;

  task automatic reg_access(input bit write, input logic [7:0] index, input logic [31:0] value,
                            output logic [31:0] result);
    int waited;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= index;
    reg_wdata <= value;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for register 0x%02h", index));
    end
    ack_cycles = waited;
    result = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] index, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, index, value, ignored);
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
    reg_access(1'b0, index, '0, value);
  endtask

  task automatic reg_check(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(index, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", index, value, expected));
    end
  endtask

  // Register model
  logic [31:0] shadow [256];

  function automatic logic [31:0] masked(input logic [7:0] index, input logic [31:0] value);
    logic [31:0] kept;
    kept = '0;
    if (index == 8'h00) begin
      kept[0] = value[0];
    end else if (index >= 8'h04 && index <= 8'h07) begin
      kept[15:0] = value[15:0];
    end else if (index == 8'h08) begin
      kept[11:0] = value[11:0];
    end else if (index == 8'h09) begin
      kept[3:0] = value[3:0];
    end else if (index[7:4] == 4'h1) begin
      kept[6:0] = (value > 32'd64) ? 7'd64 : value[6:0];
    end
    return kept;
  endfunction

  function automatic bit writable(input logic [7:0] index);
    return index == 8'h00 || (index >= 8'h04 && index <= 8'h09) || index[7:4] == 4'h1;
  endfunction

  task automatic shadow_reset();
    int weights[16] = '{64, 56, 48, 40, 32, 24, 16, 8, 4, 2, 1, 0, 0, 0, 0, 0};
    for (int i = 0; i < 256; i++) begin
      shadow[i] = '0;
    end
    shadow[8'h01] = 32'd1;
    shadow[8'h03] = {24'h000DF1, 8'(LANES)};
    shadow[8'h08] = 32'h40;
    shadow[8'h09] = 32'd4;
    for (int i = 0; i < 16; i++) begin
      shadow[8'h10 + i] = weights[i];
    end
  endtask

  // Clock edge counting
  localparam int PROBE_PORT_RESET = 0;
  localparam int PROBE_ACCESS = 1;
  localparam int PROBE_ENABLE = 2;
  localparam int PROBE_FRONT_END_RESET = 3;
  localparam int PROBE_REQUEST_LEVEL = 4;
  localparam int PROBE_ACK = 5;

  function automatic logic probe(input int which);
    case (which)
      PROBE_PORT_RESET:      return rst[CAM_PORT];
      PROBE_ACCESS:          return access;
      PROBE_ENABLE:          return enable;
      PROBE_FRONT_END_RESET: return u_reg_port.cfg_rst;
      PROBE_REQUEST_LEVEL:   return u_reg_port.req_level;
      default:               return reg_ack;
    endcase
  endfunction

  task automatic count_edges(input int limit, input int which, input logic level, output int edges);
    edges = 0;
    while (probe(which) !== level && edges < limit) begin
      @(posedge clk);
      #1;
      edges++;
    end
  endtask

  task automatic count_cfg_edges(input int limit, input int which, input logic level, output int edges);
    edges = 0;
    while (probe(which) !== level && edges < limit) begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Measured latencies
  int fall_to_port_reset;
  int rise_to_port_release;
  int rise_to_access;
  int rise_to_enable;
  int stretch_cycles;
  int cfg_fall_to_reset;
  int cfg_rise_to_release;
  int cfg_rise_to_take;
  int cfg_rise_to_ack;
  int ack_min = 1000;
  int ack_max = 0;
  int late_ack_max = 0;
  int core_first_cycle_ack;
  int cfg_first_cycle_ack;

  // Core reset alone during a write
  // The write is either served after the reset or acknowledged before the
  // reset cleared it, and the register shows which.
  task automatic core_reset_during_write(input int delay_ps, input int low_cycles, input logic [15:0] value);
    logic [31:0] result;
    realtime fall_time;
    realtime assert_time;
    realtime release_time;
    realtime ack_time;
    bit acked = 1'b0;
    bit written_after = 1'b0;
    int waited = 0;
    int pulse_edges;

    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 8'h04;
    reg_wdata <= {16'hBEEF, value};

    fork
      begin
        #(delay_ps);
        fall_time = $realtime;
        rst_n = 1'b0;
        wait_clk(low_cycles);
        #(delay_ps % 500);
        rst_n = 1'b1;
      end
      begin
        while (!acked && waited < 2 * ACK_TIMEOUT) begin
          @(posedge cfg_clk);
          #1;
          waited++;
          if (reg_ack) begin
            acked = 1'b1;
            ack_time = $realtime;
            reg_req <= 1'b0;
          end
        end
      end
      begin
        pulse_edges = 0;
        while (!(rst[REGS] === 1'b1)) begin
          @(posedge clk);
          #1;
        end
        assert_time = $realtime;
        while (rst[REGS] === 1'b1) begin
          @(posedge clk);
          #1;
          pulse_edges++;
        end
        release_time = $realtime;
      end
    join

    if (!acked) begin
      fail($sformatf("write not acknowledged around a core reset at +%0d ps", delay_ps));
    end
    if (pulse_edges < 32) begin
      fail($sformatf("core reset lasted %0d cycles", pulse_edges));
    end
    if (low_cycles == 2 && stretch_cycles == 0) begin
      stretch_cycles = pulse_edges;
    end

    // Acknowledge after rst_n fell for an access made before the reset acted
    if (acked && ack_time > fall_time && last_access_time < assert_time) begin
      int late = int'((ack_time - fall_time) / (2.0 * CFG_HALF_PS)) + 1;
      if (late > late_ack_max) begin
        late_ack_max = late;
      end
    end

    written_after = last_access_time > release_time;
    wait_cfg(4);
    reg_read(8'h04, result);
    if (written_after && result !== {16'h0, value}) begin
      fail($sformatf("write served after the reset is lost (0x%08h)", result));
    end
    if (!written_after && result !== '0) begin
      fail($sformatf("write made before the reset survived it (0x%08h)", result));
    end
  endtask

  // Front-end reset alone during a read
  // The reset falls from 12 ns before the request rises to 13 ns after it, and
  // once it acts the requester asks for another register. A reset that acts just after
  // the core raised its acknowledge, with the new request taken at once, is the
  // case that needs the front-end stretch.
  task automatic cfg_reset_during_read(input int delay_ps, input int low_cycles, input logic [15:0] value);
    logic [31:0] result;
    logic [7:0]  asked;
    bit acked = 1'b0;
    int waited = 0;

    reg_write(8'h05, {16'h0, value});
    reg_write(8'h06, {16'h0, ~value});

    @(posedge cfg_clk);
    fork
      begin
        #(delay_ps);
        cfg_rst_n = 1'b0;
        fork
          begin
            wait (u_reg_port.cfg_rst === 1'b1);
            @(posedge cfg_clk);
            #1;
            if (!acked) begin
              reg_addr <= 8'h06;
            end
          end
        join_none
        wait_cfg(low_cycles);
        #(delay_ps % 3000);
        cfg_rst_n = 1'b1;
      end
      begin
        wait_cfg(3);
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= 8'h05;
        reg_wdata <= '0;
        while (!acked && waited < ACK_TIMEOUT) begin
          @(posedge cfg_clk);
          #1;
          waited++;
          if (reg_ack) begin
            acked = 1'b1;
            result = reg_rdata;
            asked = reg_addr;
            reg_req <= 1'b0;
          end
        end
      end
    join

    // The requester holds the request through the reset, so it is served once the front end is back
    while (!acked && waited < 2 * ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        result = reg_rdata;
        asked = reg_addr;
        reg_req <= 1'b0;
      end
    end

    if (!acked) begin
      fail($sformatf("read not acknowledged around a front-end reset at +%0d ps", delay_ps));
    end else if (result !== ((asked == 8'h05) ? {16'h0, value} : {16'h0, ~value})) begin
      fail($sformatf("read around a front-end reset gave 0x%08h", result));
    end
    wait_cfg(2);
  endtask

  // Tiles through the slots
  task automatic run_tiles(input int count, input int limit);
    int waited = 0;
    tiles_offered += count;
    while ((tiles_started < tiles_offered || pushed < tiles.size() || !idle_inputs()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("tiles did not drain: started %0d, pulled %0d, pushed %0d", tiles_started, pulled, pushed));
    end
  endtask

  function automatic bit idle_inputs();
    return !fe_running && !pull_running && !push_running;
  endfunction

  task automatic scoreboard_reset();
    tiles.delete();
    pulled = 0;
    pushed = 0;
    tiles_offered = tiles_started;
    expect_eye = 0;
  endtask

  // Test sequence
  initial begin
    logic [31:0] value;
    int edges;
    int index;

    shadow_reset();

    // Power-up with both resets
    #20000;
    cfg_rst_n = 1'b1;
    #5000;
    rst_n = 1'b1;
    wait (rst[PORT] === 1'b0);
    wait_clk(4);

    // Register map after reset
    for (int i = 0; i < 32; i++) begin
      reg_check(8'(i), shadow[i]);
    end
    reg_check(8'h20, '0);
    reg_check(8'hFF, '0);

    // Writes, with reserved bits, clipping and read-only registers
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 34; i++) begin
        index = (i < 32) ? i : (i == 32 ? 8'h40 : 8'hFF);
        value = $urandom;
        if (index == 0) begin
          value[0] = 1'b0;
        end
        if (index[7:4] == 4'h1 && i % 3 == 0) begin
          value = 32'(i % 66);
        end
        if (index[7:4] == 4'h1 && i % 3 == 1) begin
          value[31:7] = '0;
        end
        reg_write(8'(index), value);
        if (writable(8'(index))) begin
          shadow[index] = masked(8'(index), value);
        end
      end
      for (int i = 0; i < 32; i++) begin
        reg_check(8'(i), shadow[i]);
      end
      reg_check(8'h40, '0);
    end
    if (u_regs.bg_shift !== shadow[8'h09][3:0] || u_regs.threshold !== shadow[8'h08][11:0]) begin
      fail("settings outputs differ from the registers");
    end
    for (int i = 0; i < 16; i++) begin
      if (bg_table[7 * i +: 7] !== shadow[8'h10 + i][6:0]) begin
        fail($sformatf("table entry %0d differs from its register", i));
      end
    end

    // Handshake latency over many clock phases
    for (int i = 0; i < 40; i++) begin
      #(173 * i);
      reg_read(8'h03, value);
      if (ack_cycles < ack_min) begin
        ack_min = ack_cycles;
      end
      if (ack_cycles > ack_max) begin
        ack_max = ack_cycles;
      end
    end

    // Tiles with short and long gaps, registers written meanwhile
    for (int i = 4; i < 8; i++) begin
      reg_write(8'(i), 32'h1000 * i + 32'h11);
    end
    reg_write(8'h00, 32'd1);
    fork
      run_tiles(40, 40000);
      begin
        for (int i = 0; i < 30; i++) begin
          #($urandom_range(20000, 3000));
          reg_write(8'h09, $urandom_range(8, 0));
          reg_write(8'h10 + ($urandom % 16), $urandom_range(70, 0));
          reg_write(8'h04 + ($urandom % 4), $urandom);
        end
      end
    join
    if (joined_running_slot == 0) begin
      fail("no tile joined the scatter stage of a running slot");
    end
    if (drain_slots == 0) begin
      fail("no slot drained with an empty scatter stage");
    end
    if (both_started == 0) begin
      fail("pull and push never started together");
    end

    // Long scatter, short back stages, then the reverse
    scatter_min = 100;
    scatter_max = 130;
    pull_min = 5;
    pull_max = 20;
    push_min = 5;
    push_max = 20;
    gap_max = 0;
    run_tiles(6, 10000);
    scatter_min = 5;
    scatter_max = 20;
    pull_min = 100;
    pull_max = 150;
    push_min = 100;
    push_max = 150;
    gap_max = 30;
    run_tiles(6, 10000);
    if (pushed != tiles.size() || pulled != tiles.size()) begin
      fail("not every tile was pulled and pushed");
    end

    // Tile counter
    reg_read(8'h02, value);
    if (value !== 32'(tiles.size())) begin
      fail($sformatf("TILES_OUT %0d after %0d tiles", value, tiles.size()));
    end

    // No rotation with nothing in flight
    edges = slots;
    wait_clk(300);
    if (slots != edges) begin
      fail("slots rotated while idle");
    end

    // Enable cleared mid-tile
    // The tile in the scatter stage completes, the pipeline drains and IDLE
    // rises, and the next enable starts again at eye 0.
    scatter_min = 100;
    scatter_max = 120;
    pull_min = 60;
    pull_max = 90;
    push_min = 60;
    push_max = 90;
    gap_max = 2;
    tiles_offered += 100;
    wait (tiles_started >= tiles_offered - 97);
    wait_clk(30);
    reg_write(8'h00, 32'd0);
    reg_check(8'h01, 32'd0);
    edges = 0;
    while (!(idle === 1'b1) && edges < 5000) begin
      @(posedge clk);
      edges++;
    end
    if (!idle) begin
      fail("IDLE did not rise after the enable was cleared");
    end
    if (pushed != tiles.size()) begin
      fail("tiles accepted before the enable was cleared did not drain");
    end
    reg_check(8'h01, 32'd1);
    edges = tiles_started;
    wait_clk(500);
    if (tiles_started != edges) begin
      fail("a tile started while the enable was clear");
    end
    reg_write(8'h00, 32'd1);
    reg_check(8'h01, 32'd0);
    wait (tiles_started >= edges + 3);
    reg_write(8'h00, 32'd0);
    tiles_offered = tiles_started;
    wait (idle === 1'b1);
    reg_check(8'h01, 32'd1);

    // Enable written 1 while already set keeps the eye sequence
    reg_write(8'h00, 32'd1);
    tiles_offered += 3;
    wait (tiles_started == tiles_offered);
    reg_write(8'h00, 32'd1);
    tiles_offered += 2;
    wait (tiles_started == tiles_offered);
    reg_write(8'h00, 32'd0);
    wait (idle === 1'b1 && pushed == tiles.size());
    if (rises != rises_expected) begin
      fail($sformatf("%0d enable rises for %0d writes of EN from 0 to 1", rises, rises_expected));
    end

    // Core reset latencies, with a write of EN held through the reset
    wait_clk(3);
    #211;
    rst_n = 1'b0;
    count_edges(20, PROBE_PORT_RESET, 1'b1, fall_to_port_reset);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 8'h00;
    reg_wdata <= 32'd1;
    wait_clk(6);
    #97;
    rst_n = 1'b1;
    fork
      count_edges(100, PROBE_PORT_RESET, 1'b0, rise_to_port_release);
      count_edges(200, PROBE_ACCESS, 1'b1, rise_to_access);
      count_edges(200, PROBE_ENABLE, 1'b1, rise_to_enable);
    join
    if (rise_to_access != rise_to_port_release + 1) begin
      fail("request held through the core reset not taken in the first cycle after it");
    end
    count_cfg_edges(60, PROBE_ACK, 1'b1, core_first_cycle_ack);
    if (reg_ack !== 1'b1) begin
      fail("request held through the core reset not acknowledged");
    end
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait (idle === 1'b0);
    scoreboard_reset();
    reg_write(8'h00, 32'd0);

    // Core reset sweep across the request
    for (int i = 0; i < 60; i++) begin
      core_reset_during_write(211 * i + 37, 2 + (i % 3), 16'(i + 1));
    end
    shadow_reset();
    scoreboard_reset();

    // Front-end reset latencies, with a read held through the reset
    reg_write(8'h06, 32'h0000_5A5A);
    @(posedge cfg_clk);
    #700;
    cfg_rst_n = 1'b0;
    count_cfg_edges(20, PROBE_FRONT_END_RESET, 1'b1, cfg_fall_to_reset);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 8'h06;
    wait_cfg(3);
    #900;
    cfg_rst_n = 1'b1;
    fork
      count_cfg_edges(40, PROBE_FRONT_END_RESET, 1'b0, cfg_rise_to_release);
      count_cfg_edges(40, PROBE_REQUEST_LEVEL, 1'b1, cfg_rise_to_take);
      count_cfg_edges(60, PROBE_ACK, 1'b1, cfg_rise_to_ack);
    join
    if (reg_rdata !== 32'h5A5A) begin
      fail("read held through a front-end reset returned wrong data");
    end
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait_cfg(10);

    // Front-end reset sweep across the request
    for (int i = 0; i < 76; i++) begin
      cfg_reset_during_read(331 * i + 50, 1 + (i % 2), 16'(16'h100 + i));
    end

    // Request raised in the first cfg_clk cycle after the front-end reset
    for (int i = 0; i < 2; i++) begin
      reg_write(8'h07, 32'h77 + i);
      @(posedge cfg_clk);
      #(1500 * i + 300);
      cfg_rst_n = 1'b0;
      wait_cfg(2);
      cfg_rst_n = 1'b1;
      wait (u_reg_port.cfg_rst === 1'b1);
      while (u_reg_port.cfg_rst !== 1'b0) begin
        @(posedge cfg_clk);
        #1;
      end
      reg_req <= 1'b1;
      reg_we <= 1'b0;
      reg_addr <= 8'h07;
      @(posedge cfg_clk);
      #1;
      if (u_reg_port.req_level !== 1'b1) begin
        fail("request in the first cycle after the front-end reset was not taken");
      end
      edges = 1;
      while (reg_ack !== 1'b1 && edges < ACK_TIMEOUT) begin
        @(posedge cfg_clk);
        #1;
        edges++;
      end
      cfg_first_cycle_ack = edges;
      if (reg_rdata !== 32'h77 + i) begin
        fail("request in the first cycle after the front-end reset answered wrongly");
      end
      reg_req <= 1'b0;
      wait_cfg(4);
    end

    // Tiles again after a core reset
    scatter_min = 20;
    scatter_max = 40;
    pull_min = 10;
    pull_max = 40;
    push_min = 10;
    push_max = 40;
    gap_max = 3;
    rst_n = 1'b0;
    wait_clk(3);
    rst_n = 1'b1;
    wait (rst[SEQ] === 1'b1);
    wait (rst[SEQ] === 1'b0);
    scoreboard_reset();
    reg_write(8'h00, 32'd1);
    run_tiles(5, 5000);
    if (tiles.size() != 5) begin
      fail($sformatf("%0d tiles after the reset, expected 5", tiles.size()));
    end
    reg_check(8'h02, 32'd5);

    // Coverage of the slot-end race
    if (started_at_rotation == 0) begin
      fail("no tile started in the cycle its slot ended");
    end

    // Results
    $display("MEASURE rst_n_fall_to_port_reset_edges %0d", fall_to_port_reset);
    $display("MEASURE rst_n_rise_to_port_release_edges %0d", rise_to_port_release);
    $display("MEASURE rst_n_rise_to_held_access_edges %0d", rise_to_access);
    $display("MEASURE rst_n_rise_to_enable_edges %0d", rise_to_enable);
    $display("MEASURE core_reset_cycles_for_2_cycle_pulse %0d", stretch_cycles);
    $display("MEASURE late_ack_after_rst_n_fall_cfg_cycles %0d", late_ack_max);
    $display("MEASURE cfg_rst_n_fall_to_front_end_reset_edges %0d", cfg_fall_to_reset);
    $display("MEASURE cfg_rst_n_rise_to_front_end_release_edges %0d", cfg_rise_to_release);
    $display("MEASURE cfg_rst_n_rise_to_held_take_edges %0d", cfg_rise_to_take);
    $display("MEASURE cfg_rst_n_rise_to_held_ack_edges %0d", cfg_rise_to_ack);
    $display("MEASURE req_to_ack_cfg_cycles %0d to %0d", ack_min, ack_max);
    $display("MEASURE held_access_to_ack_cfg_cycles %0d", core_first_cycle_ack);
    $display("MEASURE first_cfg_cycle_request_ack_cfg_cycles %0d", cfg_first_cycle_ack);
    $display("tiles %0d, slots %0d, drain slots %0d, joined running slots %0d, started at rotation %0d",
             tiles_started, slots, drain_slots, joined_running_slot, started_at_rotation);
    $display("accesses %0d, acknowledges %0d", accesses, acks);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
