// Core registers
module dhf_regs #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            access,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata,

  input  logic            next_eye,
  input  logic            idle,
  input  logic            tile_out,

  output logic            enable,
  output logic            enable_rise,
  output logic [15:0]     gain_a,
  output logic [15:0]     gain_b,
  output logic [11:0]     threshold,
  output logic [3:0]      bg_shift,
  output logic [16*7-1:0] bg_table
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TILES_OUT = 8'h02;
  localparam logic [7:0] ID = 8'h03;
  localparam logic [7:0] GAIN_A0 = 8'h04;
  localparam logic [7:0] GAIN_B0 = 8'h05;
  localparam logic [7:0] GAIN_A1 = 8'h06;
  localparam logic [7:0] GAIN_B1 = 8'h07;
  localparam logic [7:0] THRESHOLD = 8'h08;
  localparam logic [7:0] BG_SHIFT = 8'h09;
  localparam logic [3:0] BG_TABLE_PAGE = 4'h1;

  localparam logic [23:0] ID_CODE = 24'h000DF1;
  localparam logic [11:0] THRESHOLD_RESET = 12'h040;
  localparam logic [3:0] BG_SHIFT_RESET = 4'd4;
  localparam logic [6:0] WEIGHT_MAX = 7'd64;

  // Entry 0 sits in the lowest bits
  localparam logic [16*7-1:0] BG_TABLE_RESET = {
    7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd1, 7'd2, 7'd4,
    7'd8, 7'd16, 7'd24, 7'd32, 7'd40, 7'd48, 7'd56, 7'd64
  };

  logic        write;
  logic [15:0] gain_a0;
  logic [15:0] gain_b0;
  logic [15:0] gain_a1;
  logic [15:0] gain_b1;
  logic [15:0] tiles_out_count;
  logic [6:0]  table_entry;
  logic [31:0] read_value;

  assign write = access && we;

  // Any written value above 64 is stored as 64
  assign table_entry = (wdata > 32'(WEIGHT_MAX)) ? WEIGHT_MAX : wdata[6:0];

  // Control and settings
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      enable_rise <= 1'b0;
      gain_a0 <= '0;
      gain_b0 <= '0;
      gain_a1 <= '0;
      gain_b1 <= '0;
      threshold <= THRESHOLD_RESET;
      bg_shift <= BG_SHIFT_RESET;
      bg_table <= BG_TABLE_RESET;
    end else begin
      enable_rise <= write && addr == CTRL && wdata[0] && !enable;
      if (write) begin
        case (addr)
          CTRL:      enable <= wdata[0];
          GAIN_A0:   gain_a0 <= wdata[15:0];
          GAIN_B0:   gain_b0 <= wdata[15:0];
          GAIN_A1:   gain_a1 <= wdata[15:0];
          GAIN_B1:   gain_b1 <= wdata[15:0];
          THRESHOLD: threshold <= wdata[11:0];
          BG_SHIFT:  bg_shift <= wdata[3:0];
          default: begin
            // One constant slice per entry. The variable-base form reaches the
            // mutation run's simulator as a part-select with a negative base,
            // which that simulator reads as a right shift.
            if (addr[7:4] == BG_TABLE_PAGE) begin
              for (int entry = 0; entry < 16; entry++) begin
                if (addr[3:0] == 4'(entry)) begin
                  bg_table[7*entry +: 7] <= table_entry;
                end
              end
            end
          end
        endcase
      end
    end
  end

  // Tile counter
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_out_count <= '0;
    end else if (tile_out) begin
      tiles_out_count <= tiles_out_count + 16'd1;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (addr)
      CTRL:      read_value[0] = enable;
      STATUS:    read_value[0] = idle;
      TILES_OUT: read_value[15:0] = tiles_out_count;
      ID:        read_value = {ID_CODE, 8'(LANES)};
      GAIN_A0:   read_value[15:0] = gain_a0;
      GAIN_B0:   read_value[15:0] = gain_b0;
      GAIN_A1:   read_value[15:0] = gain_a1;
      GAIN_B1:   read_value[15:0] = gain_b1;
      THRESHOLD: read_value[11:0] = threshold;
      BG_SHIFT:  read_value[3:0] = bg_shift;
      default: begin
        if (addr[7:4] == BG_TABLE_PAGE) begin
          read_value[6:0] = bg_table[addr[3:0]*7 +: 7];
        end
      end
    endcase
  end

  // A write returns zero
  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= we ? '0 : read_value;
    end
  end

  // Gain pair of the next tile's eye
  assign gain_a = next_eye ? gain_a1 : gain_a0;
  assign gain_b = next_eye ? gain_b1 : gain_b0;

endmodule
