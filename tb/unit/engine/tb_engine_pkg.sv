// Window contents and the direct cost computation shared by the engine tests
package tb_engine_pkg;

  int unsigned window[2][128][192];
  int unsigned ctu[2][64][64];

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    int ctu_buf;
    int bx;
    int by;
    int delta0;
    int delta1;
    int offset0;
    int offset1;
    int denom;
  } pair_spec_t;

  typedef int running_t[32];

  function automatic void fill_random(int low, int high);
    for (int list = 0; list < 2; list++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 192; x++)
          window[list][r][x] = low + $urandom % (high - low + 1);
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 64; r++)
        for (int x = 0; x < 64; x++)
          ctu[b][r][x] = low + $urandom % (high - low + 1);
  endfunction

  function automatic void fill_constant(int value);
    for (int list = 0; list < 2; list++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 192; x++)
          window[list][r][x] = value;
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 64; r++)
        for (int x = 0; x < 64; x++)
          ctu[b][r][x] = value;
  endfunction

  // H.265 explicit weighted bi-prediction at integer positions, 10-bit samples
  function automatic int predict(int s0, int s1, pair_spec_t p);
    int w0;
    int w1;
    int value;
    w0 = (1 << p.denom) + p.delta0;
    w1 = (1 << p.denom) + p.delta1;
    value = s0 * w0 + s1 * w1 + ((4 * p.offset0 + 4 * p.offset1 + 1) << p.denom);
    value = value >>> (p.denom + 1);
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value;
  endfunction

  // Running cost after each of the 32 positions
  function automatic running_t running_cost(pair_spec_t p);
    running_t result;
    int total;
    total = 0;
    for (int position = 0; position < 32; position++) begin
      int i;
      int h;
      i = position / 2;
      h = position % 2;
      for (int j = 8 * h; j < 8 * h + 8; j++) begin
        int s0;
        int s1;
        int current;
        int difference;
        s0 = int'(window[0][p.y0 + i][p.x0 + j]);
        s1 = int'(window[1][p.y1 + i][p.x1 + j]);
        current = int'(ctu[p.ctu_buf][16 * p.by + i][16 * p.bx + j]);
        difference = predict(s0, s1, p) - current;
        total += difference < 0 ? -difference : difference;
      end
      result[position] = total;
    end
    return result;
  endfunction

  function automatic pair_spec_t random_pair();
    pair_spec_t p;
    p.x0 = $urandom % 177;
    p.y0 = $urandom % 113;
    p.x1 = $urandom % 177;
    p.y1 = $urandom % 113;
    p.ctu_buf = $urandom % 2;
    p.bx = $urandom % 4;
    p.by = $urandom % 4;
    p.delta0 = int'($urandom % 256) - 128;
    p.delta1 = int'($urandom % 256) - 128;
    p.offset0 = int'($urandom % 256) - 128;
    p.offset1 = int'($urandom % 256) - 128;
    p.denom = $urandom % 8;
    return p;
  endfunction

  function automatic pair_spec_t plain_pair(int x0, int y0, int x1, int y1);
    pair_spec_t p;
    p = '{x0: x0, y0: y0, x1: x1, y1: y1, ctu_buf: 0, bx: 0, by: 0,
          delta0: 0, delta1: 0, offset0: 0, offset1: 0, denom: 0};
    return p;
  endfunction

endpackage
