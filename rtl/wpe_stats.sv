// Picture statistics: sum and sum of squares per region on a 30 x 17 grid, and a 32-bin histogram.
// Beats of 8 samples enter through a two-entry buffer, get their position in the picture, and flow
// through squarers and adder trees without stalls. A column accumulator sums the beats of one region
// column in one line and then updates the region word with a read-modify-write (the first line of a
// region row overwrites). The 12 stats macros are shared with the histogram write-out, the register
// read-back and the solver, which get the cycles that the picture leaves free.
module wpe_stats
  import wpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Picture samples
  input  logic        pic_valid,
  output logic        pic_ready,
  input  logic        pic_sof,
  input  logic [79:0] pic_data,

  // Configuration and status
  input  logic [9:0]  pic_w,
  input  logic [12:0] pic_h,
  input  logic [5:0]  reg_w,
  input  logic [8:0]  reg_h,
  input  logic [1:0]  stats_slot,
  output logic        stats_busy,
  output logic        picture_done,

  // Register read-back
  input  logic        rb_req,
  input  logic [3:0]  rb_macro,
  input  logic [7:0]  rb_addr,
  output logic        rb_done,
  output logic [63:0] rb_data,

  // Solver read port
  input  logic        sol_rd_req,
  input  logic [3:0]  sol_rd_macro,
  input  logic [7:0]  sol_rd_addr,
  output logic        sol_rd_gnt,
  output logic        sol_rd_valid,
  output logic [61:0] sol_rd_data
);

  localparam int SAMPLES = 8;
  localparam int BEAT_W = SAMPLES * SAMPLE_W;
  localparam int LAST_COL = REGION_COLS - 1;
  localparam int LAST_ROW = REGION_ROWS - 1;

  typedef struct packed {
    logic       col_start;
    logic       col_end;
    logic       rmw;
    logic       parity;
    logic [3:0] macro;
    logic [7:0] addr;
  } beat_ctl_t;

  logic        hist_write;
  logic [4:0]  hist_bin;
  logic [24:0] hist_count;
  logic        hist_done;
  logic [3:0]  hist_macro;

  // Input buffer
  logic              entry_sof [2];
  logic [BEAT_W-1:0] entry_data [2];
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        fill;
  logic              take_in;
  logic              take_out;
  logic              hold;

  assign take_in = pic_valid && pic_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              entry_clk;
    logic              sof;
    logic [BEAT_W-1:0] data;

    wpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_in && write_ptr == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sof <= pic_sof;
      data <= pic_data;
    end

    assign entry_sof[e] = sof;
    assign entry_data[e] = data;
  end

  logic              head_valid;
  logic              head_sof;
  logic [BEAT_W-1:0] head_data;

  assign head_valid = fill != 2'd0;
  assign head_sof = entry_sof[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign take_out = head_valid && !hold;

  logic [1:0] fill_next;

  always_comb begin
    fill_next = fill;
    if (take_in && !take_out) begin
      fill_next = fill + 2'd1;
    end else if (take_out && !take_in) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      fill <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      pic_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      write_ptr <= write_ptr ^ take_in;
      read_ptr <= read_ptr ^ take_out;
      pic_ready <= fill_next != 2'd2;
    end
  end

  // Picture position of the next beat
  logic [9:0]  beat_x;
  logic [12:0] line_y;
  logic [4:0]  col;
  logic [4:0]  col_beat;
  logic [4:0]  row;
  logic [7:0]  row_line;
  logic [7:0]  row_base;
  logic        row_first;
  logic        col_start;
  logic        active;
  logic        closing;
  logic [3:0]  slot_base;
  logic        took_1;
  logic        took_2;
  logic        took_3;

  // Head beat position
  // A beat with sof is the first beat of a new picture, whatever came before.
  logic [9:0]  head_x;
  logic [12:0] head_y;
  logic [4:0]  head_col;
  logic [4:0]  head_col_beat;
  logic [4:0]  head_row;
  logic [7:0]  head_row_line;
  logic [7:0]  head_row_base;
  logic        head_row_first;
  logic        head_col_start;
  logic [3:0]  head_slot_base;
  logic        line_end;
  logic        col_full;
  logic        row_full;
  logic        head_last;
  logic        head_accept;
  beat_ctl_t   head_ctl;

  always_comb begin
    head_x = head_sof ? '0 : beat_x;
    head_y = head_sof ? '0 : line_y;
    head_col = head_sof ? '0 : col;
    head_col_beat = head_sof ? '0 : col_beat;
    head_row = head_sof ? '0 : row;
    head_row_line = head_sof ? '0 : row_line;
    head_row_base = head_sof ? '0 : row_base;
    head_row_first = head_sof || row_first;
    head_col_start = head_sof || col_start;
    head_slot_base = head_sof ? 4'({stats_slot, 1'b0}) + 4'(stats_slot) : slot_base;

    line_end = head_x == pic_w - 10'd1;
    col_full = head_col_beat == 5'(reg_w - 6'd1) && head_col != 5'(LAST_COL);
    row_full = head_row_line == 8'(reg_h - 9'd1) && head_row != 5'(LAST_ROW);
    head_last = line_end && head_y == pic_h - 13'd1;

    head_ctl.col_start = head_col_start;
    head_ctl.col_end = line_end || col_full;
    head_ctl.rmw = !head_row_first;
    head_ctl.parity = head_col[0];
    head_ctl.macro = head_slot_base + {3'b000, head_col[0]};
    head_ctl.addr = head_row_base + {4'b0000, head_col[4:1]};
  end

  assign head_accept = take_out && (head_sof || active);

  // Beats of a picture of at most three beats per line are taken at most every fourth cycle, so
  // that two read-modify-writes of one region word never overlap.
  assign hold = (head_sof && closing) || (pic_w < 10'd4 && (took_1 || took_2 || took_3));

  logic active_next;
  logic closing_next;

  assign active_next = head_accept ? !head_last : active;
  assign closing_next = (head_accept && head_last) || (closing && !hist_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      closing <= 1'b0;
      took_1 <= 1'b0;
      took_2 <= 1'b0;
      took_3 <= 1'b0;
    end else begin
      active <= active_next;
      closing <= closing_next;
      took_1 <= take_out;
      took_2 <= took_1;
      took_3 <= took_2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_accept) begin
      slot_base <= head_slot_base;
      col_start <= head_ctl.col_end;
      if (line_end) begin
        beat_x <= '0;
        col <= '0;
        col_beat <= '0;
        line_y <= head_y + 13'd1;
        if (row_full) begin
          row <= head_row + 5'd1;
          row_line <= '0;
          row_base <= head_row_base + 8'(REGION_COLS / 2);
          row_first <= 1'b1;
        end else begin
          row <= head_row;
          row_line <= head_row_line + 8'd1;
          row_base <= head_row_base;
          row_first <= 1'b0;
        end
      end else begin
        beat_x <= head_x + 10'd1;
        line_y <= head_y;
        row <= head_row;
        row_line <= head_row_line;
        row_base <= head_row_base;
        row_first <= head_row_first;
        if (col_full) begin
          col <= head_col + 5'd1;
          col_beat <= '0;
        end else begin
          col <= head_col;
          col_beat <= head_col_beat + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_busy <= 1'b0;
      picture_done <= 1'b0;
    end else begin
      stats_busy <= active_next || closing_next;
      picture_done <= hist_done;
    end
  end

  // Stage 1: beat
  logic              s1_valid;
  logic              s1_sof;
  logic              s1_last;
  beat_ctl_t         s1_ctl;
  logic [BEAT_W-1:0] s1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= head_accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_sof <= head_sof;
    s1_last <= head_last;
    s1_ctl <= head_ctl;
    s1_data <= head_data;
  end

  // Stage 2: squares and beat sum
  logic [SAMPLES-1:0][2*SAMPLE_W-1:0] square;
  logic [12:0]                        beat_sum;
  logic [SAMPLES-1:0][4:0]            s1_bins;

  always_comb begin
    beat_sum = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      square[i] = s1_data[i*SAMPLE_W +: SAMPLE_W] * s1_data[i*SAMPLE_W +: SAMPLE_W];
      beat_sum = beat_sum + 13'(s1_data[i*SAMPLE_W +: SAMPLE_W]);
      s1_bins[i] = s1_data[i*SAMPLE_W + 5 +: 5];
    end
  end

  logic                               s2_valid;
  beat_ctl_t                          s2_ctl;
  logic [SAMPLES-1:0][2*SAMPLE_W-1:0] s2_square;
  logic [12:0]                        s2_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_ctl <= s1_ctl;
    s2_square <= square;
    s2_sum <= beat_sum;
  end

  // Stage 3: pair sums of squares
  logic                              s3_valid;
  beat_ctl_t                         s3_ctl;
  logic [SAMPLES/2-1:0][2*SAMPLE_W:0] s3_pair;
  logic [12:0]                       s3_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_ctl <= s2_ctl;
    s3_sum <= s2_sum;
    for (int j = 0; j < SAMPLES / 2; j++) begin
      s3_pair[j] <= (2*SAMPLE_W+1)'(s2_square[2*j]) + (2*SAMPLE_W+1)'(s2_square[2*j+1]);
    end
  end

  // Stage 4: beat sum of squares
  logic      s4_valid;
  beat_ctl_t s4_ctl;
  logic [22:0] s4_square_sum;
  logic [12:0] s4_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_ctl <= s3_ctl;
    s4_sum <= s3_sum;
    s4_square_sum <= 23'(s3_pair[0]) + 23'(s3_pair[1]) + 23'(s3_pair[2]) + 23'(s3_pair[3]);
  end

  // Column accumulator
  // Holds the sums of the column's earlier beats in this line, and the finished column for one
  // more cycle while its region word is read.
  logic [17:0] col_s;
  logic [27:0] col_q;
  logic [17:0] acc_s;
  logic [27:0] acc_q;
  logic        acc_clk;

  assign col_s = (s4_ctl.col_start ? 18'd0 : acc_s) + 18'(s4_sum);
  assign col_q = (s4_ctl.col_start ? 28'd0 : acc_q) + 28'(s4_square_sum);

  wpe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_s <= col_s;
    acc_q <= col_q;
  end

  // Region update, step 0: read the word
  logic       op0_valid;
  logic       op0_read;
  logic       op0_parity;
  logic [3:0] op0_macro;
  logic [7:0] op0_addr;

  assign op0_valid = s4_valid && s4_ctl.col_end;
  assign op0_read = op0_valid && s4_ctl.rmw;
  assign op0_parity = s4_ctl.parity;
  assign op0_macro = s4_ctl.macro;
  assign op0_addr = s4_ctl.addr;

  // Step 1: read data in flight
  logic       op1_valid;
  logic       op1_read;
  logic       op1_parity;
  logic [3:0] op1_macro;
  logic [7:0] op1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
    end else begin
      op1_valid <= op0_valid;
    end
  end

  always_ff @(posedge clk) begin
    op1_read <= op0_read;
    op1_parity <= op0_parity;
    op1_macro <= op0_macro;
    op1_addr <= op0_addr;
  end

  // Step 2: add
  logic        op2_valid;
  logic        op2_read;
  logic        op2_parity;
  logic [3:0]  op2_macro;
  logic [7:0]  op2_addr;
  logic [17:0] op2_s;
  logic [27:0] op2_q;
  logic [63:0] read_word;
  logic [25:0] sum_s;
  logic [35:0] sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op2_valid <= 1'b0;
    end else begin
      op2_valid <= op1_valid;
    end
  end

  always_ff @(posedge clk) begin
    op2_read <= op1_read;
    op2_parity <= op1_parity;
    op2_macro <= op1_macro;
    op2_addr <= op1_addr;
    op2_s <= acc_s;
    op2_q <= acc_q;
  end

  assign sum_s = (op2_read ? read_word[25:0] : 26'd0) + 26'(op2_s);
  assign sum_q = (op2_read ? read_word[61:26] : 36'd0) + 36'(op2_q);

  // Step 3: write
  logic        op3_valid;
  logic        op3_parity;
  logic [3:0]  op3_macro;
  logic [7:0]  op3_addr;
  logic [61:0] op3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op3_valid <= 1'b0;
    end else begin
      op3_valid <= op2_valid;
    end
  end

  always_ff @(posedge clk) begin
    op3_parity <= op2_parity;
    op3_macro <= op2_macro;
    op3_addr <= op2_addr;
    op3_word <= {sum_q, sum_s};
  end

  // When a read of the same macro falls on the write cycle, the read goes first and the write
  // waits one cycle. This happens only where the last region column of a line is one beat wide,
  // which puts two columns of one parity three beats apart. The late write may then share its
  // cycle with a write to the other parity, so each parity has its own write data.
  logic        defer;
  logic        late_valid;
  logic        late_parity;
  logic [3:0]  late_macro;
  logic [7:0]  late_addr;
  logic [61:0] late_word;
  logic        late_clk;

  assign defer = op3_valid && op0_read && op0_macro == op3_macro;

  wpe_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (defer),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= defer;
    end
  end

  always_ff @(posedge late_clk) begin
    late_parity <= op3_parity;
    late_macro <= op3_macro;
    late_addr <= op3_addr;
    late_word <= op3_word;
  end

  logic op3_write;

  assign op3_write = op3_valid && !defer;

  // Histogram
  wpe_stats_hist u_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (s1_valid),
    .beat_sof   (s1_sof),
    .beat_last  (s1_last),
    .beat_bins  (s1_bins),
    .dump_valid (hist_write),
    .dump_bin   (hist_bin),
    .dump_count (hist_count),
    .dump_done  (hist_done)
  );

  // No picture starts while the histogram is written, so the slot still holds.
  assign hist_macro = slot_base + 4'd2;

  // Read-back and solver reads
  // Both take a cycle in which the picture reads no macro and writes none of theirs. Read-back goes first.
  logic       rb_pending;
  logic [3:0] rb_macro_q;
  logic [7:0] rb_addr_q;
  logic       spare_request;
  logic [3:0] spare_macro;
  logic [7:0] spare_addr;
  logic       spare_blocked;
  logic       spare_go;
  logic       rb_go;

  assign spare_request = rb_pending || sol_rd_req;
  assign spare_macro = rb_pending ? rb_macro_q : sol_rd_macro;
  assign spare_addr = rb_pending ? rb_addr_q : sol_rd_addr;
  assign spare_blocked = op0_read
                    || (op3_write && op3_macro == spare_macro)
                    || (late_valid && late_macro == spare_macro)
                    || (hist_write && hist_macro == spare_macro);
  assign spare_go = spare_request && !spare_blocked;
  assign rb_go = spare_go && rb_pending;
  assign sol_rd_gnt = spare_go && !rb_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
    end else if (rb_req) begin
      rb_pending <= 1'b1;
    end else if (rb_go) begin
      rb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      rb_macro_q <= rb_macro;
      rb_addr_q <= rb_addr;
    end
  end

  // Macro ports
  logic [STATS_MACROS-1:0]       mem_ce;
  logic [STATS_MACROS-1:0]       mem_we;
  logic [STATS_MACROS-1:0][7:0]  mem_addr;
  logic [STATS_MACROS-1:0][63:0] mem_wdata;
  logic [STATS_MACROS-1:0][63:0] mem_rdata;

  always_comb begin
    for (int m = 0; m < STATS_MACROS; m++) begin
      logic spare_here;
      spare_here = spare_go && spare_macro == 4'(m);
      if (m % 3 == 2) begin
        mem_we[m] = hist_write && hist_macro == 4'(m);
        mem_ce[m] = mem_we[m] || spare_here;
        mem_addr[m] = mem_we[m] ? {3'b000, hist_bin} : spare_addr;
        mem_wdata[m] = {39'd0, hist_count};
      end else begin
        logic read_here;
        logic late_here;
        logic write_here;
        read_here = op0_read && op0_macro == 4'(m);
        late_here = late_valid && late_macro == 4'(m);
        write_here = op3_write && op3_macro == 4'(m);
        mem_we[m] = late_here || write_here;
        mem_ce[m] = mem_we[m] || read_here || spare_here;
        mem_addr[m] = late_here ? late_addr : (write_here ? op3_addr : (read_here ? op0_addr : spare_addr));
        mem_wdata[m] = {2'b00, (late_valid && late_parity == 1'(m % 3)) ? late_word : op3_word};
      end
    end
  end

  for (genvar s = 0; s < STATS_SLOTS; s++) begin : g_slot
    for (genvar m = 0; m < 3; m++) begin : g_mem
      wpe_sram_256x64 u_mem (
        .clk   (clk),
        .ce    (mem_ce[3*s+m]),
        .we    (mem_we[3*s+m]),
        .addr  (mem_addr[3*s+m]),
        .wdata (mem_wdata[3*s+m]),
        .rdata (mem_rdata[3*s+m])
      );
    end
  end

  // Read register
  // The select is registered one-hot, so an idle macro's output never reaches the register.
  logic [STATS_MACROS-1:0] read_sel;
  logic                    read_rb_1;
  logic                    read_sol_1;
  logic                    read_rb_2;
  logic                    read_sol_2;
  logic [63:0]             read_mux;

  always_comb begin
    read_mux = '0;
    for (int m = 0; m < STATS_MACROS; m++) begin
      read_mux = read_mux | (mem_rdata[m] & {64{read_sel[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel <= '0;
      read_rb_1 <= 1'b0;
      read_sol_1 <= 1'b0;
      read_rb_2 <= 1'b0;
      read_sol_2 <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      read_sel <= mem_ce & ~mem_we;
      read_rb_1 <= rb_go;
      read_sol_1 <= sol_rd_gnt;
      read_rb_2 <= read_rb_1;
      read_sol_2 <= read_sol_1;
      rb_done <= read_rb_2;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= read_mux;
  end

  logic rb_clk;

  wpe_clock_gate u_rb_gate (
    .clk         (clk),
    .enable      (read_rb_2),
    .test_enable (scan_en),
    .gated_clk   (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_data <= read_word;
  end

  assign sol_rd_valid = read_sol_2;
  assign sol_rd_data = read_word[61:0];

  // Port invariants
  logic [STATS_MACROS-1:0] macro_reads;

  assign macro_reads = mem_ce & ~mem_we;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (macro_reads & (macro_reads - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(late_valid && op3_write && late_parity == op3_parity));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(late_valid && op0_read && op0_macro == late_macro));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(op0_read && op1_valid && op1_macro == op0_macro && op1_addr == op0_addr));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(op0_read && op2_valid && op2_macro == op0_macro && op2_addr == op0_addr));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(op0_read && op3_valid && op3_macro == op0_macro && op3_addr == op0_addr));

endmodule
