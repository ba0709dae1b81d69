// Frame builders for the testbench, with their own fixed-seed generator.
package twine_frames;
  import twine_model::*;

  typedef bit [15:0] pixels_t [8192];

  // The functions are kept out of line and their loops flat, because Verilator
  // inlines a function at every call and unrolls loops of 64 iterations or fewer.

  // TEMPLATES
  function automatic void cone_template(output template_t coef);
    /*verilator no_inline_task*/
    int q;
    int r;
    int c;
    for (int k = 0; k < 256; k++) begin
      r = k / 16;
      c = k % 16;
      q = (2 * r - 15) * (2 * r - 15) + (2 * c - 15) * (2 * c - 15);
      coef[r][c] = 6'(q < 126 ? 63 - q / 2 : 0);
    end
  endfunction

  function automatic void ring_template(output template_t coef);
    /*verilator no_inline_task*/
    int q;
    int r;
    int c;
    for (int k = 0; k < 256; k++) begin
      r = k / 16;
      c = k % 16;
      q = (2 * r - 15) * (2 * r - 15) + (2 * c - 15) * (2 * c - 15);
      coef[r][c] = 6'((q < 192 ? 48 - q / 4 : 0) + (7 * r + 3 * c) % 5);
    end
  endfunction

  function automatic void random_template(inout bit [31:0] state, output template_t coef);
    /*verilator no_inline_task*/
    for (int k = 0; k < 256; k++)
      coef[k / 16][k % 16] = 6'(random_below(state, 64));
  endfunction

  // MAP PIECES
  function automatic bit in_tile(input int x, input int y, input int tile_x, input int tile_y);
    return x >= tile_x && x < tile_x + 40 && y >= tile_y && y < tile_y + 40;
  endfunction

  function automatic void fill_map(output map_t map, input bit value);
    /*verilator no_inline_task*/
    for (int y = 0; y < MAP_SIDE; y++)
      map[y] = value ? '1 : '0;
  endfunction

  // Star of radius radius16/16 pixel, centred where the template lands at (dx, dy)
  // and offset from there by sub/16 pixel.
  function automatic void add_star(inout map_t map, inout bit [31:0] state, input int tile_x, input int tile_y,
                                   input int dx, input int dy, input int sub_x, input int sub_y, input int radius16);
    /*verilator no_inline_task*/
    int cx16;
    int cy16;
    int d2;
    int x;
    int y;
    cx16 = 16 * (tile_x + dx) + 120 + sub_x;
    cy16 = 16 * (tile_y + dy) + 120 + sub_y;
    for (int n = 0; n < STACK_WORDS; n++) begin
      x = n % MAP_SIDE;
      y = n / MAP_SIDE;
      d2 = (16 * x - cx16) * (16 * x - cx16) + (16 * y - cy16) * (16 * y - cy16);
      if (d2 <= radius16 * radius16 && random_below(state, 100) >= 8)
        map[y][x] = 1'b1;
    end
  endfunction

  function automatic void add_tile_noise(inout map_t map, inout bit [31:0] state, input int tile_x, input int tile_y,
                                         input int dx, input int dy, input int permille);
    /*verilator no_inline_task*/
    int cx;
    int cy;
    int x;
    int y;
    cx = tile_x + dx + 8;
    cy = tile_y + dy + 8;
    for (int k = 0; k < 1600; k++) begin
      x = tile_x + k % 40;
      y = tile_y + k / 40;
      if ((x - cx) * (x - cx) + (y - cy) * (y - cy) > 64 && random_below(state, 1000) < permille)
        map[y][x] = 1'b1;
    end
  endfunction

  // Adds photons at random outside the tile until the map holds `total`.
  function automatic bit fill_outside(inout map_t map, inout bit [31:0] state, input int tile_x, input int tile_y,
                                      input int total);
    /*verilator no_inline_task*/
    int free_list [4096];
    int free_count;
    int need;
    int pick;
    int keep;
    need = total - photon_total(map);
    free_count = 0;
    for (int n = 0; n < STACK_WORDS; n++)
      if (!in_tile(n % MAP_SIDE, n / MAP_SIDE, tile_x, tile_y) && !map[n / MAP_SIDE][n % MAP_SIDE]) begin
        free_list[free_count] = n;
        free_count++;
      end
    if (need < 0 || need > free_count)
      return 0;
    for (int i = 0; i < need; i++) begin
      pick = i + random_below(state, free_count - i);
      keep = free_list[pick];
      free_list[pick] = free_list[i];
      free_list[i] = keep;
      map[keep / MAP_SIDE][keep % MAP_SIDE] = 1'b1;
    end
    return 1;
  endfunction

  function automatic void add_outside_noise(inout map_t map, inout bit [31:0] state, input int tile_x, input int tile_y,
                                            input int count, input bit value);
    /*verilator no_inline_task*/
    int x;
    int y;
    for (int i = 0; i < count; i++) begin
      x = random_below(state, 64);
      y = random_below(state, 64);
      if (!in_tile(x, y, tile_x, tile_y))
        map[y][x] = value;
    end
  endfunction

  // Photon pixels get values at or above the threshold, the others below it.
  function automatic void to_pixels(input map_t map, inout bit [31:0] state, input bit [15:0] threshold,
                                    output pixels_t pixels);
    /*verilator no_inline_task*/
    int limit;
    limit = 65536 - int'(threshold);
    for (int n = 0; n < STACK_WORDS; n++)
      if (map[n / MAP_SIDE][n % MAP_SIDE])
        pixels[n] = 16'(int'(threshold) + random_below(state, limit));
      else
        pixels[n] = threshold == 0 ? 16'd0 : 16'(random_below(state, int'(threshold)));
    for (int n = STACK_WORDS; n < 8192; n++)
      pixels[n] = 16'(random_below(state, 65536));
  endfunction

  function automatic void noise_pixels(inout bit [31:0] state, output pixels_t pixels);
    /*verilator no_inline_task*/
    for (int n = 0; n < 8192; n++)
      pixels[n] = 16'(random_below(state, 65536));
  endfunction

  function automatic bit interior(input decision_t d);
    return d.dx >= 1 && d.dx <= 23 && d.dy >= 1 && d.dy <= 23;
  endfunction

  // FRAMES
  // Star frame with `total` photons; with total 0 only the star, sparse tile
  // noise and `outside` stray photons. With wide set the star may sit anywhere
  // inside the search range and its radius varies more.
  function automatic bit star_frame(inout bit [31:0] state, input int tile_x, input int tile_y, input template_t coef,
                                    input int accept_threshold, input int total, input int noise_permille,
                                    input int outside, input bit want_accept, input bit wide,
                                    output map_t map, output decision_t d);
    /*verilator no_inline_task*/
    int dx;
    int dy;
    int radius16;
    bit placed;
    for (int attempt = 0; attempt < 20; attempt++) begin
      dx = wide ? 1 + random_below(state, 23) : 8 + random_below(state, 9);
      dy = wide ? 1 + random_below(state, 23) : 8 + random_below(state, 9);
      radius16 = wide ? 40 + random_below(state, 56) : 60 + random_below(state, 20);
      fill_map(map, 1'b0);
      add_star(map, state, tile_x, tile_y, dx, dy, random_below(state, 15) - 7, random_below(state, 15) - 7, radius16);
      add_tile_noise(map, state, tile_x, tile_y, dx, dy, noise_permille);
      placed = 1;
      if (total > 0)
        placed = fill_outside(map, state, tile_x, tile_y, total);
      else
        add_outside_noise(map, state, tile_x, tile_y, outside, 1'b1);
      d = judge_frame(map, tile_x, tile_y, coef, accept_threshold);
      if (placed && interior(d) && d.peak >= 600 && (!want_accept || d.accept)
          && (total == 0 || photon_total(map) == total))
        return 1;
    end
    return 0;
  endfunction

  // Star placed so that the best match lies on the search border (dx 24 or dy 0).
  function automatic bit border_frame(inout bit [31:0] state, input int tile_x, input int tile_y, input template_t coef,
                                      input int accept_threshold, input bit along_x, output map_t map, output decision_t d);
    /*verilator no_inline_task*/
    fill_map(map, 1'b0);
    if (along_x)
      add_star(map, state, tile_x, tile_y, 24, 12, 4, 0, 69);
    else
      add_star(map, state, tile_x, tile_y, 12, 0, 0, -4, 69);
    add_outside_noise(map, state, tile_x, tile_y, 40, 1'b1);
    d = judge_frame(map, tile_x, tile_y, coef, accept_threshold);
    return !interior(d) && !d.accept;
  endfunction

  // Every pixel a photon but a grid of holes over the tile, left open around a
  // 16x16 block and ringed by a moat, so only windows on the block keep the full score.
  function automatic bit dense_frame(inout bit [31:0] state, input int tile_x, input int tile_y, input template_t coef,
                                     input int accept_threshold, output map_t map, output decision_t d);
    /*verilator no_inline_task*/
    int bx;
    int by;
    int r;
    int c;
    for (int attempt = 0; attempt < 20; attempt++) begin
      bx = 5 + random_below(state, 14);
      by = 5 + random_below(state, 14);
      fill_map(map, 1'b1);
      for (int k = 0; k < 1600; k++) begin
        r = k / 40;
        c = k % 40;
        if (r >= by - 1 && r <= by + 16 && c >= bx - 1 && c <= bx + 16) begin
          if (r == by - 1 || r == by + 16 || c == bx - 1 || c == bx + 16)
            map[tile_y + r][tile_x + c] = 1'b0;
        end else if (r % 6 == 3 && c % 6 == 3)
          map[tile_y + r][tile_x + c] = 1'b0;
      end
      add_outside_noise(map, state, tile_x, tile_y, 30, 1'b0);
      d = judge_frame(map, tile_x, tile_y, coef, accept_threshold);
      if (interior(d) && d.accept)
        return 1;
    end
    return 0;
  endfunction

  // Photon pairs that meet on one accumulator word 1 to 4 extractor cycles apart, with
  // empty map words and unrelated photons between them. The tile must sit at (24, 24).
  function automatic bit hazard_frame(inout bit [31:0] state, input int tile_x, input int tile_y, input template_t coef,
                                      input int accept_threshold, input int variant, output map_t map, output decision_t d);
    /*verilator no_inline_task*/
    int dx;
    int dy;
    int motif;
    int y;
    for (int attempt = 0; attempt < 20; attempt++) begin
      dx = 8 + random_below(state, 9);
      dy = 8 + random_below(state, 9);
      fill_map(map, 1'b0);
      add_star(map, state, tile_x, tile_y, dx, dy, random_below(state, 15) - 7, random_below(state, 15) - 7,
               50 + random_below(state, 40));

      // row pairs above the tile, across the whole width
      for (int pair = 0; pair < 12; pair++) begin
        y = 2 * pair;
        motif = (pair + 3 * variant + attempt) % 8;
        case (motif)
          0: begin map[y][29] = 1; map[y][30] = 1; map[y][31] = 1; map[y + 1][31] = 1; end
          1: begin map[y][31] = 1; map[y][40] = 1; map[y + 1][31] = 1; end
          2: begin map[y][31] = 1; map[y][40] = 1; map[y][50] = 1; map[y + 1][31] = 1; end
          3: begin map[y][31] = 1; map[y][40] = 1; map[y][50] = 1; map[y][60] = 1; map[y + 1][31] = 1; end
          4: begin map[y][63] = 1; map[y + 1][5] = 1; map[y + 1][62] = 1; map[y + 1][63] = 1; end
          5: begin map[y][63] = 1; map[y + 1][63] = 1; end
          6: begin map[y][63] = 1; map[y + 1][5] = 1; map[y + 1][10] = 1; map[y + 1][63] = 1; end
          default: begin
            map[y][14:10] = 5'b11111;
            map[y + 1][11] = 1;
            map[y + 1][13] = 1;
          end
        endcase
      end

      // row pairs beside the tile, left of it
      for (int pair = 12; pair < 32; pair++) begin
        y = 2 * pair;
        motif = (pair + variant) % 5;
        case (motif)
          0: begin map[y][20] = 1; map[y + 1][20] = 1; end
          1: begin map[y][20] = 1; map[y + 1][5] = 1; map[y + 1][20] = 1; end
          2: begin map[y][20] = 1; map[y + 1][5] = 1; map[y + 1][9] = 1; map[y + 1][20] = 1; end
          3: begin map[y][18] = 1; map[y][19] = 1; map[y][20] = 1; map[y + 1][19] = 1; end
          default: begin map[y][23] = 1; map[y + 1][22] = 1; map[y + 1][23] = 1; end
        endcase
      end
      d = judge_frame(map, tile_x, tile_y, coef, accept_threshold);
      if (interior(d) && d.accept)
        return 1;
    end
    return 0;
  endfunction

endpackage
