// Reference model of one dhf tile, from two cameras' source rows to eye pixels
`timescale 1ns/1ps
package dhf_model_pkg;

  localparam int TILE = 32;
  localparam int ROW_SOURCES = 48;
  localparam int LEVELS = 6;
  localparam int FULL_COVERAGE = 64;

  // {visible, inverse depth, R, G, B}
  typedef logic [42:0] source_t;
  typedef source_t source_tile_t [TILE][ROW_SOURCES];

  // {R, G, B}
  typedef logic [29:0] eye_pixel_t;
  typedef eye_pixel_t eye_tile_t [TILE][TILE];

  // Same field order as a stored pixel, without the zero bits above coverage
  typedef struct packed {
    logic [6:0]  coverage;
    logic [11:0] depth;
    logic [9:0]  r;
    logic [9:0]  g;
    logic [9:0]  b;
  } pixel_t;

  typedef pixel_t level_t [TILE][TILE];

  typedef struct packed {
    logic [15:0]      gain_a;
    logic [15:0]      gain_b;
    logic [11:0]      threshold;
    logic [3:0]       bg_shift;
    logic [15:0][6:0] bg_table;
  } snapshot_t;

  // Static methods, so that each is compiled once rather than expanded at every call
  class dhf_model;

    static function automatic source_t make_source(bit visible, int depth, int r, int g, int b);
      source_t s;
      s = {visible, depth[11:0], r[9:0], g[9:0], b[9:0]};
      return s;
    endfunction

    // Round half up, by arithmetic shift of the biased product
    static function automatic int warp_offset(logic [11:0] depth, logic [15:0] gain);
      int product;
      product = int'(depth) * int'($signed(gain));
      return (product + 32768) >>> 16;
    endfunction

    // Winner per slot of one camera's row: largest depth, lower source on ties
    static function automatic void scatter_row(input source_tile_t cam, input int row, input logic [15:0] gain,
                                               output pixel_t slot [TILE], output bit valid [TILE]);
      for (int x = 0; x < TILE; x++) begin
        slot[x] = '0;
        valid[x] = 0;
      end

      for (int s = 0; s < ROW_SOURCES; s++) begin
        source_t src;
        int offset;
        int x;
        src = cam[row][s];
        if (!src[42])
          continue;
        offset = warp_offset(src[41:30], gain);
        if (offset < -8 || offset > 8)
          continue;
        x = s - 8 + offset;
        if (x < 0 || x >= TILE)
          continue;
        if (!valid[x] || src[41:30] > slot[x].depth) begin
          valid[x] = 1;
          slot[x] = {7'd0, src[41:0]};
        end
      end
    endfunction

    static function automatic pixel_t merge_slot(pixel_t a, bit a_valid, pixel_t b, bit b_valid, logic [11:0] threshold);
      pixel_t m;
      int difference;
      m = '0;

      if (a_valid && b_valid) begin
        difference = int'(a.depth) - int'(b.depth);
        if (difference < 0)
          difference = -difference;
        if (difference <= int'(threshold)) begin
          m.r = 10'((int'(a.r) + int'(b.r) + 1) >> 1);
          m.g = 10'((int'(a.g) + int'(b.g) + 1) >> 1);
          m.b = 10'((int'(a.b) + int'(b.b) + 1) >> 1);
          m.depth = 12'((int'(a.depth) + int'(b.depth) + 1) >> 1);
        end else if (a.depth > b.depth) begin
          m = a;
        end else begin
          m = b;
        end
      end else if (a_valid) begin
        m = a;
      end else if (b_valid) begin
        m = b;
      end else begin
        return '0;
      end

      m.coverage = 7'(FULL_COVERAGE);
      return m;
    endfunction

    static function automatic pixel_t pull_parent(pixel_t children [4], snapshot_t snap);
      pixel_t parent;
      int nearest;
      longint total;
      longint sum_r;
      longint sum_g;
      longint sum_b;
      longint sum_depth;

      nearest = -1;
      foreach (children[i])
        if (children[i].coverage != 0 && int'(children[i].depth) > nearest)
          nearest = int'(children[i].depth);

      total = 0;
      sum_r = 0;
      sum_g = 0;
      sum_b = 0;
      sum_depth = 0;
      foreach (children[i]) begin
        int index;
        longint weight;
        if (children[i].coverage == 0)
          continue;
        index = (nearest - int'(children[i].depth)) >> snap.bg_shift;
        if (index > 15)
          index = 15;
        weight = longint'(children[i].coverage) * longint'(snap.bg_table[index]);
        total += weight;
        sum_r += weight * children[i].r;
        sum_g += weight * children[i].g;
        sum_b += weight * children[i].b;
        sum_depth += weight * children[i].depth;
      end

      if (total == 0)
        return '0;

      // Nearest with ties up: floor((2S + W) / 2W)
      parent.r = 10'((2 * sum_r + total) / (2 * total));
      parent.g = 10'((2 * sum_g + total) / (2 * total));
      parent.b = 10'((2 * sum_b + total) / (2 * total));
      parent.depth = 12'((2 * sum_depth + total) / (2 * total));
      parent.coverage = (total >> 6) > longint'(FULL_COVERAGE) ? 7'(FULL_COVERAGE) : 7'(total >> 6);
      return parent;
    endfunction

    static function automatic int push_colour(int child, int coverage, int parent);
      return (coverage * child + (FULL_COVERAGE - coverage) * parent + 32) >> 6;
    endfunction

    static function automatic void fill_tile(input source_tile_t cam_a, input source_tile_t cam_b,
                                             input snapshot_t snap, output eye_tile_t eye);
      level_t level [LEVELS];
      int pushed_r [LEVELS][TILE][TILE];
      int pushed_g [LEVELS][TILE][TILE];
      int pushed_b [LEVELS][TILE][TILE];

      // scatter and merge into level 0
      for (int y = 0; y < TILE; y++) begin
        pixel_t slot_a [TILE];
        pixel_t slot_b [TILE];
        bit valid_a [TILE];
        bit valid_b [TILE];
        scatter_row(cam_a, y, snap.gain_a, slot_a, valid_a);
        scatter_row(cam_b, y, snap.gain_b, slot_b, valid_b);
        for (int x = 0; x < TILE; x++)
          level[0][y][x] = merge_slot(slot_a[x], valid_a[x], slot_b[x], valid_b[x], snap.threshold);
      end

      // pull, levels 1 to 5
      for (int n = 1; n < LEVELS; n++) begin
        int size;
        size = TILE >> n;
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) begin
            pixel_t children [4];
            children[0] = level[n-1][2*y][2*x];
            children[1] = level[n-1][2*y][2*x+1];
            children[2] = level[n-1][2*y+1][2*x];
            children[3] = level[n-1][2*y+1][2*x+1];
            level[n][y][x] = pull_parent(children, snap);
          end
      end

      // push, 1x1 down to level 1
      pushed_r[LEVELS-1][0][0] = int'(level[LEVELS-1][0][0].r);
      pushed_g[LEVELS-1][0][0] = int'(level[LEVELS-1][0][0].g);
      pushed_b[LEVELS-1][0][0] = int'(level[LEVELS-1][0][0].b);
      for (int n = LEVELS - 2; n >= 1; n--) begin
        int size;
        size = TILE >> n;
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) begin
            pixel_t c;
            int w;
            c = level[n][y][x];
            w = int'(c.coverage);
            pushed_r[n][y][x] = push_colour(int'(c.r), w, pushed_r[n+1][y>>1][x>>1]);
            pushed_g[n][y][x] = push_colour(int'(c.g), w, pushed_g[n+1][y>>1][x>>1]);
            pushed_b[n][y][x] = push_colour(int'(c.b), w, pushed_b[n+1][y>>1][x>>1]);
          end
      end

      // level 0 is a select, since its coverage is 0 or 64
      for (int y = 0; y < TILE; y++)
        for (int x = 0; x < TILE; x++) begin
          pixel_t c;
          c = level[0][y][x];
          if (c.coverage == 7'(FULL_COVERAGE))
            eye[y][x] = {c.r, c.g, c.b};
          else
            eye[y][x] = {pushed_r[1][y>>1][x>>1][9:0], pushed_g[1][y>>1][x>>1][9:0], pushed_b[1][y>>1][x>>1][9:0]};
        end
    endfunction

  endclass

endpackage
