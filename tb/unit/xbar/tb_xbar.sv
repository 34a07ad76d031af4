// Unit test of the window and CTU buffers with the read crossbar
`timescale 1ns / 1ps

module tb_xbar;
  import wpe_pkg::*;

  parameter int ENGINES = 4;
  parameter int RANDOM_CYCLES = 3000;

  localparam int MACROS = 2 * WIN_BANKS + 2 * CTU_MACROS;

  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  x0;
    logic [6:0]  y0;
    logic [7:0]  x1;
    logic [6:0]  y1;
    logic        ctu;
    logic        ctu_buffer;
    logic [5:0]  ctu_row;
    logic [1:0]  ctu_group;
  } request_t;

  typedef struct packed {
    logic [15:0]  id;
    int           due;
    logic         ctu;
    logic [79:0]  l0;
    logic [79:0]  l1;
    logic [159:0] ctu_data;
  } expect_t;

  typedef struct packed {
    int           gap;
    logic [1:0]   dest;
    logic [10:0]  addr;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    int           due;
    logic [1:0]   dest;
    logic [10:0]  addr;
    logic [255:0] data;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  logic                             win_valid;
  logic                             win_ready;
  logic [1:0]                       win_dest;
  logic [10:0]                      win_addr;
  logic [127:0]                     win_data;
  logic [ENGINES-1:0]               req_valid;
  logic [ENGINES-1:0][1:0]          req_l0_valid;
  logic [ENGINES-1:0][1:0][2:0]     req_l0_bank;
  logic [ENGINES-1:0][1:0][7:0]     req_l0_addr;
  logic [ENGINES-1:0][3:0]          req_l0_offset;
  logic [ENGINES-1:0][1:0]          req_l1_valid;
  logic [ENGINES-1:0][1:0][2:0]     req_l1_bank;
  logic [ENGINES-1:0][1:0][7:0]     req_l1_addr;
  logic [ENGINES-1:0][3:0]          req_l1_offset;
  logic [ENGINES-1:0]               req_ctu_valid;
  logic [ENGINES-1:0][2:0]          req_ctu_macro;
  logic [ENGINES-1:0][5:0]          req_ctu_addr;
  logic [ENGINES-1:0]               grant;
  logic [ENGINES-1:0]               rd_valid;
  logic [ENGINES-1:0][79:0]         rd_l0;
  logic [ENGINES-1:0][79:0]         rd_l1;
  logic [ENGINES-1:0]               rd_ctu_valid;
  logic [ENGINES-1:0][159:0]        rd_ctu;
  logic [7:0]                       l0_rd_en;
  logic [7:0][7:0]                  l0_rd_addr;
  logic [7:0]                       l1_rd_en;
  logic [7:0][7:0]                  l1_rd_addr;
  logic [7:0]                       ctu_rd_en;
  logic [7:0][5:0]                  ctu_rd_addr;
  logic [7:0]                       l0_wr_en;
  logic [7:0]                       l1_wr_en;
  logic [7:0]                       ctu_wr_en;
  logic [7:0][119:0]                l0_rd_data;
  logic [7:0][119:0]                l1_rd_data;
  logic [7:0][159:0]                ctu_rd_data;

  wpe_winbuf u_winbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_dest    (win_dest),
    .win_addr    (win_addr),
    .win_data    (win_data),
    .l0_rd_en    (l0_rd_en),
    .l0_rd_addr  (l0_rd_addr),
    .l1_rd_en    (l1_rd_en),
    .l1_rd_addr  (l1_rd_addr),
    .ctu_rd_en   (ctu_rd_en),
    .ctu_rd_addr (ctu_rd_addr),
    .l0_wr_en    (l0_wr_en),
    .l1_wr_en    (l1_wr_en),
    .ctu_wr_en   (ctu_wr_en),
    .l0_rd_data  (l0_rd_data),
    .l1_rd_data  (l1_rd_data),
    .ctu_rd_data (ctu_rd_data)
  );

  wpe_xbar #(
    .ENGINES (ENGINES)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_l0_valid  (req_l0_valid),
    .req_l0_bank   (req_l0_bank),
    .req_l0_addr   (req_l0_addr),
    .req_l0_offset (req_l0_offset),
    .req_l1_valid  (req_l1_valid),
    .req_l1_bank   (req_l1_bank),
    .req_l1_addr   (req_l1_addr),
    .req_l1_offset (req_l1_offset),
    .req_ctu_valid (req_ctu_valid),
    .req_ctu_macro (req_ctu_macro),
    .req_ctu_addr  (req_ctu_addr),
    .grant         (grant),
    .rd_valid      (rd_valid),
    .rd_l0         (rd_l0),
    .rd_l1         (rd_l1),
    .rd_ctu_valid  (rd_ctu_valid),
    .rd_ctu        (rd_ctu),
    .l0_rd_en      (l0_rd_en),
    .l0_rd_addr    (l0_rd_addr),
    .l1_rd_en      (l1_rd_en),
    .l1_rd_addr    (l1_rd_addr),
    .ctu_rd_en     (ctu_rd_en),
    .ctu_rd_addr   (ctu_rd_addr),
    .l0_wr_en      (l0_wr_en),
    .l1_wr_en      (l1_wr_en),
    .ctu_wr_en     (ctu_wr_en),
    .l0_rd_data    (l0_rd_data),
    .l1_rd_data    (l1_rd_data),
    .ctu_rd_data   (ctu_rd_data)
  );

  // Reference contents, updated in the cycle a write reaches its macro
  int win_mem [2][128][192];
  int ctu_mem [2][64][64];

  // Engines and DMA source
  // Per-engine queues are rings, since arrays of queues are not dependable
  // in every simulator.
  localparam int PENDING_SIZE = 1024;
  localparam int EXPECTED_SIZE = 8;

  request_t pending [ENGINES][PENDING_SIZE];
  int       pending_head [ENGINES];
  int       pending_count [ENGINES];
  request_t [ENGINES-1:0] current;
  logic     [ENGINES-1:0] active;
  expect_t  expected [ENGINES][EXPECTED_SIZE];
  int       expected_head [ENGINES];
  int       expected_count [ENGINES];
  beat_t    beats [$];
  write_t   writes [$];
  int       gap_left;
  logic [79:0] first_half;

  // Results
  int cycle;
  int errors;
  int dma_refusals;
  int clash_refusals;
  int granted_at [int];
  int data_at [int];
  int offsets_seen [2][12];

  function automatic int window_sample(int list, int x, int y, int version);
    return ((x * 37 + y * 101 + list * 509 + version * 211) ^ (y << 4)) & 1023;
  endfunction

  function automatic int ctu_sample(int buffer, int row, int column, int version);
    return ((row * 53 + column * 29 + buffer * 311 + version * 157) ^ (column << 3)) & 1023;
  endfunction

  function automatic int bank_of(int x, int y, int word);
    return (x / 12 + word + 2 * y) % 8;
  endfunction

  function automatic int bank_addr_of(int x, int y, int word);
    return 2 * y + (x / 12 + word) / 8;
  endfunction

  function automatic int ctu_macro_of(request_t r);
    return 4 * int'(r.ctu_buffer) + (int'(r.ctu_group) + int'(r.ctu_row)) % 4;
  endfunction

  function automatic request_t make_request(int id, int x0, int y0, int x1, int y1);
    request_t r;
    r = '0;
    r.id = 16'(id);
    r.x0 = 8'(x0);
    r.y0 = 7'(y0);
    r.x1 = 8'(x1);
    r.y1 = 7'(y1);
    return r;
  endfunction

  function automatic request_t with_ctu(request_t r, int buffer, int row, int group);
    request_t result;
    result = r;
    result.ctu = 1'b1;
    result.ctu_buffer = 1'(buffer);
    result.ctu_row = 6'(row);
    result.ctu_group = 2'(group);
    return result;
  endfunction

  // Request ports from the engine registers
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      int x [2];
      int y [2];
      x[0] = int'(current[e].x0);
      y[0] = int'(current[e].y0);
      x[1] = int'(current[e].x1);
      y[1] = int'(current[e].y1);
      req_valid[e] = active[e];
      for (int w = 0; w < 2; w++) begin
        req_l0_bank[e][w] = 3'(bank_of(x[0], y[0], w));
        req_l0_addr[e][w] = 8'(bank_addr_of(x[0], y[0], w));
        req_l1_bank[e][w] = 3'(bank_of(x[1], y[1], w));
        req_l1_addr[e][w] = 8'(bank_addr_of(x[1], y[1], w));
      end
      req_l0_valid[e] = {x[0] % 12 > 4, 1'b1};
      req_l1_valid[e] = {x[1] % 12 > 4, 1'b1};
      req_l0_offset[e] = 4'(x[0] % 12);
      req_l1_offset[e] = 4'(x[1] % 12);
      req_ctu_valid[e] = current[e].ctu;
      req_ctu_macro[e] = 3'(ctu_macro_of(current[e]));
      req_ctu_addr[e] = current[e].ctu_row;
    end
  end

  // Reference grant: claim macros in engine order, all or nothing
  function automatic logic [ENGINES-1:0] reference_grant(logic [MACROS-1:0] written,
                                                         output int dma_count,
                                                         output int clash_count);
    logic [MACROS-1:0] claimed;
    int claim_addr [MACROS];
    logic [ENGINES-1:0] result;
    claimed = '0;
    result = '0;
    dma_count = 0;
    clash_count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      int macro [5];
      int addr [5];
      int reads;
      logic blocked;
      logic clashed;
      if (!active[e]) continue;
      reads = 0;
      for (int list = 0; list < 2; list++) begin
        int x;
        int y;
        x = list == 0 ? int'(current[e].x0) : int'(current[e].x1);
        y = list == 0 ? int'(current[e].y0) : int'(current[e].y1);
        for (int w = 0; w < 2; w++) begin
          if (w == 1 && x % 12 <= 4) continue;
          macro[reads] = 8 * list + bank_of(x, y, w);
          addr[reads] = bank_addr_of(x, y, w);
          reads++;
        end
      end
      if (current[e].ctu) begin
        macro[reads] = 16 + ctu_macro_of(current[e]);
        addr[reads] = int'(current[e].ctu_row);
        reads++;
      end
      blocked = 1'b0;
      clashed = 1'b0;
      for (int r = 0; r < reads; r++) begin
        if (written[macro[r]]) blocked = 1'b1;
        if (claimed[macro[r]] && claim_addr[macro[r]] != addr[r]) clashed = 1'b1;
      end
      if (blocked) dma_count++;
      else if (clashed) clash_count++;
      if (!blocked && !clashed) begin
        result[e] = 1'b1;
        for (int r = 0; r < reads; r++) begin
          claimed[macro[r]] = 1'b1;
          claim_addr[macro[r]] = addr[r];
        end
      end
    end
    return result;
  endfunction

  function automatic expect_t expectation(request_t r, int due);
    expect_t result;
    result = '0;
    result.id = r.id;
    result.due = due;
    result.ctu = r.ctu;
    for (int j = 0; j < 8; j++) begin
      result.l0[10*j +: 10] = 10'(win_mem[0][r.y0][int'(r.x0) + j]);
      result.l1[10*j +: 10] = 10'(win_mem[1][r.y1][int'(r.x1) + j]);
    end
    for (int k = 0; k < 16; k++) begin
      result.ctu_data[10*k +: 10] = 10'(ctu_mem[r.ctu_buffer][r.ctu_row][16 * int'(r.ctu_group) + k]);
    end
    return result;
  endfunction

  function automatic int written_macro(write_t w);
    if (w.dest[1]) begin
      return 16 + 4 * int'(w.dest[0]) + (int'(w.addr[2:1]) + int'(w.addr[8:3])) % 4;
    end
    return 8 * int'(w.dest[0]) + (int'(w.addr[3:0]) + 2 * int'(w.addr[10:4])) % 8;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // One cycle of engines, DMA source and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        active[e] <= 1'b0;
        current[e] <= '0;
      end
      win_valid <= 1'b0;
      gap_left = 0;
    end else begin
      logic [MACROS-1:0] written;
      logic [ENGINES-1:0] reference;
      int dma_count;
      int clash_count;
      cycle++;

      // Writes that reach their macros in this cycle
      written = '0;
      foreach (writes[i]) begin
        if (writes[i].due == cycle) written[written_macro(writes[i])] = 1'b1;
      end
      if ({ctu_wr_en, l1_wr_en, l0_wr_en} !== written) fail("write enables");

      // Grant against the reference
      reference = reference_grant(written, dma_count, clash_count);
      dma_refusals += dma_count;
      clash_refusals += clash_count;
      if (grant !== reference) begin
        fail($sformatf("grant %b, expected %b", grant, reference));
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (active[e] && grant[e]) begin
          expected[e][(expected_head[e] + expected_count[e]) % EXPECTED_SIZE] = expectation(current[e], cycle + 5);
          expected_count[e]++;
          granted_at[int'(current[e].id)] = cycle;
          offsets_seen[0][current[e].x0 % 12]++;
          offsets_seen[1][current[e].x1 % 12]++;
        end
      end

      // Read data against the reference
      for (int e = 0; e < ENGINES; e++) begin
        logic due;
        due = expected_count[e] > 0 && expected[e][expected_head[e]].due == cycle;
        if (rd_valid[e] !== due) begin
          fail($sformatf("engine %0d rd_valid %b, expected %b", e, rd_valid[e], due));
        end
        if (rd_ctu_valid[e] !== (due && expected[e][expected_head[e]].ctu)) begin
          fail($sformatf("engine %0d rd_ctu_valid %b", e, rd_ctu_valid[e]));
        end
        if (due) begin
          expect_t x;
          x = expected[e][expected_head[e]];
          expected_head[e] = (expected_head[e] + 1) % EXPECTED_SIZE;
          expected_count[e]--;
          data_at[int'(x.id)] = cycle;
          if (rd_l0[e] !== x.l0) fail($sformatf("engine %0d request %0d L0 run %h, expected %h", e, x.id, rd_l0[e], x.l0));
          if (rd_l1[e] !== x.l1) fail($sformatf("engine %0d request %0d L1 run %h, expected %h", e, x.id, rd_l1[e], x.l1));
          if (x.ctu && rd_ctu[e] !== x.ctu_data) fail($sformatf("engine %0d request %0d CTU word", e, x.id));
        end
      end

      // Writes take effect after the reads of this cycle
      while (writes.size() > 0 && writes[0].due == cycle) begin
        write_t w;
        w = writes.pop_front();
        if (w.dest[1]) begin
          for (int k = 0; k < 16; k++) begin
            ctu_mem[w.dest[0]][w.addr[8:3]][16 * int'(w.addr[2:1]) + k] = int'(w.data[16*k +: 10]);
          end
        end else begin
          for (int j = 0; j < 12; j++) begin
            win_mem[w.dest[0]][w.addr[10:4]][12 * int'(w.addr[3:0]) + j] = int'(w.data[10*j +: 10]);
          end
        end
      end

      // DMA source
      if (win_valid && win_ready) begin
        if (win_dest[1] && !win_addr[0]) begin
          for (int k = 0; k < 8; k++) first_half[10*k +: 10] = win_data[16*k +: 10];
        end else if (win_dest[1]) begin
          write_t w;
          w.due = cycle + 2;
          w.dest = win_dest;
          w.addr = win_addr;
          w.data = '0;
          for (int k = 0; k < 8; k++) begin
            w.data[16*k +: 10] = first_half[10*k +: 10];
            w.data[16*(k + 8) +: 10] = win_data[16*k +: 10];
          end
          writes.push_back(w);
        end else begin
          writes.push_back('{due: cycle + 2, dest: win_dest, addr: win_addr, data: {128'b0, win_data}});
        end
        win_valid <= 1'b0;
      end
      if (!(win_valid && !win_ready)) begin
        if (beats.size() > 0 && gap_left >= beats[0].gap) begin
          beat_t b;
          b = beats.pop_front();
          win_valid <= 1'b1;
          win_dest <= b.dest;
          win_addr <= b.addr;
          win_data <= b.data;
          gap_left = 0;
        end else begin
          gap_left++;
        end
      end

      // Engines move on when granted
      for (int e = 0; e < ENGINES; e++) begin
        if (!active[e] || grant[e]) begin
          if (pending_count[e] > 0) begin
            current[e] <= pending[e][pending_head[e]];
            pending_head[e] = (pending_head[e] + 1) % PENDING_SIZE;
            pending_count[e]--;
            active[e] <= 1'b1;
          end else begin
            active[e] <= 1'b0;
          end
        end
      end
    end
  end

  // DMA beats
  task automatic send_window_word(int list, int row, int column, int version, int gap);
    beat_t b;
    b.gap = gap;
    b.dest = 2'(list);
    b.addr = 11'(row * 16 + column);
    b.data = {$urandom, $urandom, $urandom, $urandom};
    for (int j = 0; j < 12; j++) begin
      b.data[10*j +: 10] = 10'(window_sample(list, 12 * column + j, row, version));
    end
    beats.push_back(b);
  endtask

  task automatic send_ctu_word(int buffer, int row, int group, int version, int gap);
    for (int h = 0; h < 2; h++) begin
      beat_t b;
      b.gap = h == 0 ? gap : 0;
      b.dest = 2'(2 + buffer);
      b.addr = 11'({row[5:0], group[1:0], h[0]});
      b.data = {$urandom, $urandom, $urandom, $urandom};
      for (int k = 0; k < 8; k++) begin
        b.data[16*k +: 10] = 10'(ctu_sample(buffer, row, 16 * group + 8 * h + k, version));
      end
      beats.push_back(b);
    end
  endtask

  task automatic push(int e, request_t r);
    pending[e][(pending_head[e] + pending_count[e]) % PENDING_SIZE] = r;
    pending_count[e]++;
  endtask

  function automatic logic busy();
    logic result;
    result = beats.size() > 0 || writes.size() > 0 || win_valid;
    for (int e = 0; e < ENGINES; e++) begin
      result = result || pending_count[e] > 0 || active[e] || expected_count[e] > 0;
    end
    return result;
  endfunction

  task automatic wait_idle();
    do @(negedge clk); while (busy());
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_order(string name, int id, int reference_id, int distance);
    if (!granted_at.exists(id) || !granted_at.exists(reference_id)) begin
      fail($sformatf("%s: request %0d or %0d never granted", name, id, reference_id));
    end else if (granted_at[id] - granted_at[reference_id] != distance) begin
      fail($sformatf("%s: request %0d granted %0d cycles after %0d, expected %0d",
                     name, id, granted_at[id] - granted_at[reference_id], reference_id, distance));
    end
  endtask

  function automatic int random_x();
    return $urandom_range(0, 184);
  endfunction

  int id;
  int errors_before;
  int dma_before;
  int clash_before;

  initial begin
    win_valid = 1'b0;
    cycle = 0;
    errors = 0;
    id = 0;

    // Reset
    repeat (16) @(negedge clk);
    if (win_ready !== 1'b0) fail("win_ready high in reset");
    if (rd_valid !== '0 || rd_ctu_valid !== '0) fail("read data valid in reset");
    rst_n = 1'b1;

    // Fill both windows and both CTU buffers
    for (int list = 0; list < 2; list++) begin
      for (int row = 0; row < 128; row++) begin
        for (int column = 0; column < 16; column++) begin
          send_window_word(list, row, column, 0, $urandom_range(0, 7) == 0 ? 1 : 0);
        end
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 64; row++) begin
        for (int group = 0; group < 4; group++) begin
          send_ctu_word(buffer, row, group, 0, $urandom_range(0, 3) == 0 ? 2 : 0);
        end
      end
    end
    wait_idle();
    $display("fill: %0d cycles", cycle);

    // Five-cycle latency
    errors_before = errors;
    push(0, make_request(++id, 5, 7, 17, 9));
    wait_idle();
    if (data_at[id] - granted_at[id] != 5) fail("read latency");
    $display("latency: data %0d cycles after the grant", data_at[id] - granted_at[id]);

    // Aligner at every offset, both lists
    for (int x = 0; x <= 184; x++) begin
      push(0, make_request(++id, x, x % 113, 184 - x, (x * 7) % 128));
    end
    wait_idle();
    for (int list = 0; list < 2; list++) begin
      for (int offset = 0; offset < 12; offset++) begin
        if (offsets_seen[list][offset] == 0) fail($sformatf("offset %0d of list %0d not read", offset, list));
      end
    end
    $display("aligner: 185 runs per list, offsets 0 to 11, %0d errors", errors - errors_before);

    // Fixed priority: engine 1 loses bank 0 of L0 to engine 0, and engine 3,
    // which needs the same L1 macro as engine 1, still goes in the same cycle
    // because the refused engine claims nothing.
    @(negedge clk);
    push(0, make_request(101, 0, 0, 24, 0));
    push(1, make_request(102, 96, 0, 60, 0));
    push(3, make_request(104, 12, 0, 60, 4));
    wait_idle();
    expect_order("priority", 104, 101, 0);
    expect_order("priority", 102, 101, 1);
    $display("priority: engine 1 refused one cycle, engine 3 granted beside engine 0");

    // Shared reads of one word on every engine
    @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      push(e, with_ctu(make_request(110 + e, 30, 10, 100, 20), 1, 5, 2));
    end
    wait_idle();
    for (int e = 1; e < ENGINES; e++) begin
      expect_order("shared", 110 + e, 110, 0);
    end
    $display("shared: %0d engines granted on the same words in one cycle", ENGINES);

    // CTU clash: three engines on one CTU macro at three rows
    @(negedge clk);
    push(0, with_ctu(make_request(121, 0, 0, 36, 0), 0, 0, 0));
    push(1, with_ctu(make_request(122, 12, 0, 48, 0), 0, 4, 0));
    push(2, with_ctu(make_request(123, 24, 0, 60, 0), 0, 1, 3));
    wait_idle();
    expect_order("CTU clash", 122, 121, 1);
    expect_order("CTU clash", 123, 121, 2);
    $display("CTU clash: engines granted one after another");

    // CTU reads from every macro of both buffers
    errors_before = errors;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 64; row++) begin
        push(row % ENGINES, with_ctu(make_request(++id, row, row, row + 8, row),
                                     buffer, row, (row * 3 + buffer) % 4));
      end
    end
    wait_idle();
    $display("CTU: 128 words from both buffers, %0d errors", errors - errors_before);

    // DMA writes win over engine reads
    @(negedge clk);
    dma_before = dma_refusals;
    for (int n = 0; n < 12; n++) begin
      push(1, make_request(++id, 12, 3, 40, 50));
    end
    send_window_word(0, 3, 1, 1, 2);
    wait_idle();
    if (dma_refusals - dma_before != 1) fail("window write did not refuse the reader once");
    dma_before = dma_refusals;
    for (int n = 0; n < 12; n++) begin
      push(2, with_ctu(make_request(++id, 20, 30, 40, 50), 1, 9, 1));
    end
    send_ctu_word(1, 9, 1, 1, 1);
    wait_idle();
    if (dma_refusals - dma_before != 1) fail("CTU write did not refuse the reader once");
    $display("DMA: window and CTU writes each refused their reader once");

    // Random traffic with DMA writes
    errors_before = errors;
    dma_before = dma_refusals;
    clash_before = clash_refusals;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      @(negedge clk);
      for (int e = 0; e < ENGINES; e++) begin
        if (pending_count[e] == 0 && $urandom_range(0, 7) != 0) begin
          request_t r;
          r = make_request(++id, random_x(), $urandom_range(0, 127), random_x(), $urandom_range(0, 127));
          if ($urandom_range(0, 1) == 1) begin
            r = with_ctu(r, $urandom_range(0, 1), $urandom_range(0, 63), $urandom_range(0, 3));
          end
          push(e, r);
        end
      end
      if (beats.size() == 0 && $urandom_range(0, 15) == 0) begin
        if ($urandom_range(0, 2) == 0) begin
          send_ctu_word($urandom_range(0, 1), $urandom_range(0, 63), $urandom_range(0, 3), n, 0);
        end else begin
          send_window_word($urandom_range(0, 1), $urandom_range(0, 127), $urandom_range(0, 15), n, 0);
        end
      end
    end
    wait_idle();
    $display("random: %0d cycles, %0d clash and %0d DMA refusals, %0d errors",
             RANDOM_CYCLES, clash_refusals - clash_before, dma_refusals - dma_before,
             errors - errors_before);

    if (errors == 0) begin
      $display("PASS tb_xbar, ENGINES=%0d", ENGINES);
    end else begin
      $display("FAIL tb_xbar, ENGINES=%0d, %0d errors", ENGINES, errors);
      $error("tb_xbar failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("tb_xbar timed out");
    $finish;
  end

endmodule
