// Bit-exact reference model of the frame selector and stacker.
package twine_model;

  // SIZES
  localparam int MAP_SIDE = 64;
  localparam int TEMPLATE_SIDE = 16;
  localparam int SEARCH_SIDE = 25;
  localparam int POSITIONS = SEARCH_SIDE * SEARCH_SIDE;
  localparam int STACK_WORDS = MAP_SIDE * MAP_SIDE;
  localparam int FULL_WEIGHT = 65536;

  typedef bit [63:0] map_t [64];              // map_t[y][x]
  typedef bit [5:0] template_t [16][16];      // template_t[row][column]
  typedef int score_t [625];                  // score_t[25*dy + dx]
  typedef bit [31:0] stack_t [4096];          // stack_t[64*v + u]

  typedef struct packed {
    bit        accept;
    bit [4:0]  dy;
    bit [4:0]  dx;
    bit [13:0] peak;
    bit [15:0] shift_x;
    bit [15:0] shift_y;
  } decision_t;

  // RANDOM NUMBERS
  // The bench draws its stimulus from this generator rather than $urandom, so every
  // run sees the same frames whatever seed the simulator is started with.
  function automatic bit [31:0] next_random(inout bit [31:0] state);
    /*verilator no_inline_task*/
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout bit [31:0] state, input int limit);
    /*verilator no_inline_task*/
    bit [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  // Loops run over whole frames or flattened index ranges, never short nested
  // ranges, because Verilator unrolls every loop of 64 iterations or fewer.

  // PHOTON MAP
  function automatic void photon_map(input bit [15:0] pixels [4096], input bit [15:0] threshold, output map_t map);
    /*verilator no_inline_task*/
    for (int n = 0; n < STACK_WORDS; n++)
      map[n / MAP_SIDE][n % MAP_SIDE] = pixels[n] >= threshold;
  endfunction

  function automatic int photon_total(input map_t map);
    /*verilator no_inline_task*/
    int total;
    total = 0;
    for (int y = 0; y < MAP_SIDE; y++)
      total += $countones(map[y]);
    return total;
  endfunction

  // CORRELATION
  function automatic void correlate(input map_t map, input int tile_x, input int tile_y,
                                    input template_t coef, output score_t score);
    /*verilator no_inline_task*/
    int dx;
    int dy;
    int r;
    int c;
    int sum;
    for (int p = 0; p < POSITIONS; p++) begin
      dx = p % SEARCH_SIDE;
      dy = p / SEARCH_SIDE;
      sum = 0;
      for (int k = 0; k < TEMPLATE_SIDE * TEMPLATE_SIDE; k++) begin
        r = k / TEMPLATE_SIDE;
        c = k % TEMPLATE_SIDE;
        if (map[tile_y + dy + r][tile_x + dx + c])
          sum += int'(coef[r][c]);
      end
      score[p] = sum;
    end
  endfunction

  // SELECTION
  function automatic int refine(input int left, input int centre, input int right);
    int num;
    int den;
    int magnitude;
    num = right - left;
    den = 2 * centre - left - right;
    if (den <= 0)
      return 0;
    magnitude = (256 * (num < 0 ? -num : num) + den) / (2 * den);
    return num < 0 ? -magnitude : magnitude;
  endfunction

  function automatic decision_t decide(input score_t score, input int accept_threshold);
    /*verilator no_inline_task*/
    decision_t result;
    int peak;
    int best;
    int dx;
    int dy;
    int offset_x;
    int offset_y;
    bit border;
    int shift_x;
    int shift_y;

    peak = -1;
    best = 0;
    for (int p = 0; p < POSITIONS; p++)
      if (score[p] > peak) begin
        peak = score[p];
        best = p;
      end
    dx = best % SEARCH_SIDE;
    dy = best / SEARCH_SIDE;
    border = dx == 0 || dx == SEARCH_SIDE - 1 || dy == 0 || dy == SEARCH_SIDE - 1;
    offset_x = border ? 0 : refine(score[best - 1], peak, score[best + 1]);
    offset_y = border ? 0 : refine(score[best - SEARCH_SIDE], peak, score[best + SEARCH_SIDE]);
    shift_x = 256 * (dx - 12) + offset_x;
    shift_y = 256 * (dy - 12) + offset_y;

    result.accept = !border && peak >= accept_threshold;
    result.dx = dx[4:0];
    result.dy = dy[4:0];
    result.peak = peak[13:0];
    result.shift_x = shift_x[15:0];
    result.shift_y = shift_y[15:0];
    return result;
  endfunction

  function automatic decision_t judge_frame(input map_t map, input int tile_x, input int tile_y,
                                            input template_t coef, input int accept_threshold);
    /*verilator no_inline_task*/
    score_t score;
    correlate(map, tile_x, tile_y, coef, score);
    return decide(score, accept_threshold);
  endfunction

  // REGISTER IMAGES
  function automatic bit [31:0] last_score_word(input decision_t d);
    return {d.accept, 2'b00, d.dy, 3'b000, d.dx, 2'b00, d.peak};
  endfunction

  function automatic bit [31:0] last_shift_word(input decision_t d);
    return {d.shift_y, d.shift_x};
  endfunction

  function automatic int histogram_bin(input int peak, input int hist_shift);
    int bin;
    bin = peak >> hist_shift;
    return bin > 31 ? 31 : bin;
  endfunction

  function automatic bit [31:0] template_word(input template_t coef, input int row, input int k);
    /*verilator no_inline_task*/
    bit [95:0] vector;
    vector = '0;
    for (int c = 0; c < TEMPLATE_SIDE; c++)
      vector[6 * c +: 6] = coef[row][c];
    return k < 3 ? vector[32 * k +: 32] : 32'd0;
  endfunction

  // DRIZZLE
  // word[i] is -1 where the footprint pixel falls outside the grid.
  function automatic void footprint(input int x, input int y, input int shift_x, input int shift_y,
                                    output int word [4], output int weight [4]);
    /*verilator no_inline_task*/
    int position_x;
    int position_y;
    int u0;
    int v0;
    int a;
    int b;
    int u;
    int v;

    position_x = 256 * x - shift_x;
    position_y = 256 * y - shift_y;
    u0 = position_x >>> 8;
    v0 = position_y >>> 8;
    a = position_x & 255;
    b = position_y & 255;
    weight[0] = (256 - a) * (256 - b);
    weight[1] = a * (256 - b);
    weight[2] = (256 - a) * b;
    weight[3] = a * b;
    for (int i = 0; i < 4; i++) begin
      u = u0 + (i & 1);
      v = v0 + (i >> 1);
      word[i] = (u >= 0 && u < MAP_SIDE && v >= 0 && v < MAP_SIDE) ? MAP_SIDE * v + u : -1;
    end
  endfunction

  function automatic void stack_frame(input map_t map, input int shift_x, input int shift_y, inout stack_t acc);
    /*verilator no_inline_task*/
    int word [4];
    int weight [4];
    for (int n = 0; n < STACK_WORDS; n++)
      if (map[n / MAP_SIDE][n % MAP_SIDE]) begin
        footprint(n % MAP_SIDE, n / MAP_SIDE, shift_x, shift_y, word, weight);
        for (int i = 0; i < 4; i++)
          if (word[i] >= 0)
            acc[word[i]] = acc[word[i]] + weight[i];
      end
  endfunction

  function automatic int signed16(input bit [15:0] value);
    return int'($signed(value));
  endfunction

  // SELF-TEST
  // Values below were worked by hand from the selection and drizzle rules.
  function automatic int self_test();
    /*verilator no_inline_task*/
    int failures;
    map_t map;
    template_t coef;
    score_t score;
    decision_t d;
    int word [4];
    int weight [4];
    int sum;
    stack_t acc;
    bit [31:0] state;

    failures = 0;

    // refinement
    if (refine(100, 200, 150) != 43) failures++;
    if (refine(150, 200, 100) != -43) failures++;
    if (refine(200, 200, 200) != 0) failures++;
    if (refine(0, 16128, 16128) != 128) failures++;
    if (refine(7, 10, 1) != -64) failures++;
    if (refine(10, 20, 10) != 0) failures++;

    // footprint, worked example
    footprint(10, 20, 832, -100, word, weight);
    if (word[0] != 64 * 20 + 6 || word[1] != 64 * 20 + 7 || word[2] != 64 * 21 + 6 || word[3] != 64 * 21 + 7) failures++;
    if (weight[0] != 9984 || weight[1] != 29952 || weight[2] != 6400 || weight[3] != 19200) failures++;

    // footprint below the grid
    footprint(0, 0, 3200, 0, word, weight);
    if (word[0] != -1 || word[1] != -1 || weight[0] != 128 * 256 || weight[1] != 128 * 256) failures++;
    footprint(13, 63, 3200, 0, word, weight);
    if (word[0] != 64 * 63 || word[1] != 64 * 63 + 1 || word[2] != -1 || word[3] != -1) failures++;

    // weights always sum to one photon
    state = 32'h1234_5678;
    for (int i = 0; i < 200; i++) begin
      footprint(random_below(state, 64), random_below(state, 64),
                random_below(state, 6401) - 3200, random_below(state, 6401) - 3200, word, weight);
      sum = weight[0] + weight[1] + weight[2] + weight[3];
      if (sum != FULL_WEIGHT) failures++;
    end

    // flat template on a 16x16 block
    for (int k = 0; k < TEMPLATE_SIDE * TEMPLATE_SIDE; k++)
      coef[k / TEMPLATE_SIDE][k % TEMPLATE_SIDE] = 6'd63;
    for (int y = 0; y < MAP_SIDE; y++)
      map[y] = '0;
    for (int y = 0; y < TEMPLATE_SIDE; y++)
      map[4 + 9 + y][5 + 14 +: 16] = 16'hffff;
    correlate(map, 5, 4, coef, score);
    if (score[25 * 9 + 14] != 16128) failures++;
    if (score[25 * 9 + 15] != 15120 || score[25 * 9 + 13] != 15120) failures++;
    if (score[25 * 10 + 15] != 14175) failures++;
    if (score[0] != 7 * 2 * 63) failures++;
    d = decide(score, 16128);
    if (!d.accept || d.dx != 14 || d.dy != 9 || d.peak != 16128) failures++;
    if (signed16(d.shift_x) != 512 || signed16(d.shift_y) != -768) failures++;
    d = decide(score, 16129);
    if (d.accept) failures++;
    if (last_score_word(d) != 32'h090e_3f00) failures++;

    // single photon under a ramp template
    for (int k = 0; k < TEMPLATE_SIDE * TEMPLATE_SIDE; k++)
      coef[k / TEMPLATE_SIDE][k % TEMPLATE_SIDE] = 6'(k / TEMPLATE_SIDE + 2 * (k % TEMPLATE_SIDE));
    for (int y = 0; y < MAP_SIDE; y++)
      map[y] = '0;
    map[20][20] = 1'b1;
    correlate(map, 0, 0, coef, score);
    if (score[25 * 10 + 12] != 10 + 2 * 8) failures++;
    if (score[25 * 5 + 5] != 15 + 2 * 15) failures++;
    if (score[25 * 4 + 5] != 0) failures++;
    d = decide(score, 0);
    // first largest in raster order is dx = 5, dy = 5 (coefficient 45)
    if (d.dx != 5 || d.dy != 5 || d.peak != 45 || !d.accept) failures++;
    // neighbours 0 and 43 in x, 0 and 44 in y
    if (signed16(d.shift_x) != -1792 + 117 || signed16(d.shift_y) != -1792 + 122) failures++;

    // saturated tile peaks on the border
    for (int y = 0; y < MAP_SIDE; y++)
      map[y] = '1;
    correlate(map, 24, 24, coef, score);
    d = decide(score, 0);
    if (d.accept || d.dx != 0 || d.dy != 0 || signed16(d.shift_x) != -3072 || signed16(d.shift_y) != -3072) failures++;

    // stacking one photon with a known shift
    for (int n = 0; n < STACK_WORDS; n++)
      acc[n] = 32'd0;
    for (int y = 0; y < MAP_SIDE; y++)
      map[y] = '0;
    map[20][10] = 1'b1;
    stack_frame(map, 832, -100, acc);
    if (acc[64 * 20 + 7] != 29952 || acc[64 * 21 + 6] != 6400) failures++;
    sum = 0;
    for (int n = 0; n < STACK_WORDS; n++)
      sum += int'(acc[n]);
    if (sum != FULL_WEIGHT) failures++;

    // register images
    for (int k = 0; k < TEMPLATE_SIDE * TEMPLATE_SIDE; k++)
      coef[k / TEMPLATE_SIDE][k % TEMPLATE_SIDE] = 6'((k % TEMPLATE_SIDE == 4) ? 63 : 0);
    if (template_word(coef, 3, 0) != 32'h3f00_0000 || template_word(coef, 3, 1) != 32'd0) failures++;
    coef[3][6] = 6'd1;
    if (template_word(coef, 3, 1) != 32'h0000_0010 || template_word(coef, 3, 3) != 32'd0) failures++;
    if (histogram_bin(16128, 0) != 31 || histogram_bin(16128, 9) != 31 || histogram_bin(1023, 5) != 31 || histogram_bin(1000, 6) != 15) failures++;

    return failures;
  endfunction

endpackage
