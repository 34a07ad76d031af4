// Weight solver: explicit luma weight and offset of each reference slot from the region moments.
// For every region row we divide the current by the reference region sums into 8-bit keys, keep
// the regions whose key lies between RATIO_LO and RATIO_HI, and add their sums, sums of squares and
// sample counts. Means, variances, the variance ratio and its square root then come from an
// iterative divider, multiplier and square root. The first pass over the slots finds the largest
// denominator that each slot allows, and the second pass repeats the moments and writes the
// weights with the smallest of them, so that no per-slot result has to be kept.
module wpe_solver
  import wpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start and configuration
  input  logic        solve_start,
  input  logic [3:0]  solve_mask,
  input  logic [1:0]  stats_slot,
  input  logic [7:0]  ratio_lo,
  input  logic [7:0]  ratio_hi,
  input  logic [9:0]  pic_w,
  input  logic [12:0] pic_h,
  input  logic [5:0]  reg_w,
  input  logic [8:0]  reg_h,

  // Status and results
  output logic        solver_busy,
  output logic        solve_error,
  output logic        weight_wr,
  output logic [1:0]  weight_wr_index,
  output logic [7:0]  weight_wr_delta,
  output logic [7:0]  weight_wr_offset,
  output logic        denom_wr,
  output logic [2:0]  denom_wr_value,
  output logic        dmax_wr,
  output logic [1:0]  dmax_wr_index,
  output logic [2:0]  dmax_wr_value,

  // Stats macro reads
  output logic        sol_rd_req,
  output logic [3:0]  sol_rd_macro,
  output logic [7:0]  sol_rd_addr,
  input  logic        sol_rd_gnt,
  input  logic        sol_rd_valid,
  input  logic [61:0] sol_rd_data
);

  localparam int LAST_COL = REGION_COLS - 1;
  localparam int LAST_ROW = REGION_ROWS - 1;

  typedef enum logic [4:0] {
    IDLE,
    SLOT,
    KEY_CUR,
    KEY_REF,
    KEY_DIVIDE,
    SEARCH,
    SUM_CUR,
    SUM_REF,
    SUM_NEXT,
    ROW_COUNT,
    MEAN,
    MEAN_SQUARE,
    ENERGY,
    RATIO,
    ROOT,
    DMAX,
    WEIGHT,
    OFFSET,
    NEXT
  } state_t;

  state_t state;
  state_t state_next;
  logic   fresh;

  // Configuration held for the whole solve
  logic [3:0]  mask;
  logic [1:0]  current;
  logic [7:0]  lower;
  logic [7:0]  upper;
  logic [9:0]  width_beats;
  logic [12:0] height_lines;
  logic [5:0]  col_beats;
  logic [8:0]  row_lines;
  logic        accept;
  logic        config_clk;

  assign accept = solve_start && state == IDLE;

  wpe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    mask <= solve_mask;
    current <= stats_slot;
    lower <= ratio_lo;
    upper <= ratio_hi;
    width_beats <= pic_w;
    height_lines <= pic_h;
    col_beats <= reg_w;
    row_lines <= reg_h;
  end

  // Walk position
  logic       second_pass;
  logic [1:0] slot;
  logic       reference;
  logic [4:0] row;
  logic [4:0] col;
  logic [7:0] row_base;
  logic       last_col;
  logic       last_row;
  logic       slot_used;

  assign last_col = col == 5'(LAST_COL);
  assign last_row = row == 5'(LAST_ROW);
  assign slot_used = mask[slot] && slot != current;

  // Region size in samples and lines, the last column and row taking the rest of the picture
  logic [12:0] region_width;
  logic [12:0] region_height;

  assign region_width = last_col ? {width_beats, 3'b000} - 13'(col_beats) * 13'd232 : 13'({col_beats, 3'b000});
  assign region_height = last_row ? height_lines - 13'({row_lines, 4'b0000}) : 13'(row_lines);

  // Units
  logic        divide_load;
  logic [60:0] dividend;
  logic        divisor_load;
  logic [35:0] divisor;
  logic        divide_start;
  logic [5:0]  divide_steps;
  logic        divide_done;
  logic [60:0] quotient;

  wpe_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_dividend (divide_load),
    .dividend      (dividend),
    .load_divisor  (divisor_load),
    .divisor       (divisor),
    .start         (divide_start),
    .steps         (divide_steps),
    .done          (divide_done),
    .quotient      (quotient)
  );

  logic        multiply_start;
  logic [17:0] multiplicand;
  logic [17:0] multiplier;
  logic        multiply_done;
  logic [35:0] product;

  wpe_serial_mult u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (multiply_start),
    .a       (multiplicand),
    .b       (multiplier),
    .done    (multiply_done),
    .product (product)
  );

  logic        root_start;
  logic [19:0] radicand;
  logic        root_done;
  logic [17:0] root;

  wpe_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (root_start),
    .radicand (radicand),
    .done     (root_done),
    .root     (root)
  );

  logic        key_valid;
  logic [7:0]  key;
  logic        search_start;
  logic        search_done;
  logic [29:0] kept;

  wpe_limit_search u_search (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .key_valid (key_valid),
    .key       (key),
    .start     (search_start),
    .lower     (lower),
    .upper     (upper),
    .done      (search_done),
    .hit       (kept)
  );

  // Stats reads
  logic       read_ref;
  logic [1:0] read_slot;
  logic       read_now;

  assign read_ref = state == KEY_REF || state == SUM_REF;
  assign read_slot = read_ref ? slot : current;
  assign read_now = fresh && (state == KEY_CUR || state == KEY_REF || state == SUM_REF
                              || (state == SUM_CUR && kept[col]));

  always_ff @(posedge clk) begin
    if (read_now) begin
      sol_rd_macro <= 4'({read_slot, 1'b0}) + 4'(read_slot) + 4'(col[0]);
      sol_rd_addr <= row_base + 8'(col[4:1]);
    end
  end

  // Moments of the kept regions
  // The sums later hold the means, and the sums of squares the variances.
  logic [34:0] sum_cur;
  logic [34:0] sum_ref;
  logic [44:0] energy_cur;
  logic [44:0] energy_ref;
  logic [24:0] samples;
  logic [12:0] kept_width;
  logic        use_ref;
  logic [34:0] sum_sel;
  logic [44:0] energy_sel;
  logic [34:0] sum_next;
  logic [44:0] energy_next;

  assign use_ref = state == SUM_REF || (reference && state != SUM_CUR);
  assign sum_sel = use_ref ? sum_ref : sum_cur;
  assign energy_sel = use_ref ? energy_ref : energy_cur;
  assign sum_next = sum_sel + 35'(sol_rd_data[25:0]);
  assign energy_next = energy_sel + 45'(sol_rd_data[61:26]);

  // Mean square minus squared mean, at least zero
  logic [36:0] variance_diff;
  logic [35:0] variance;

  assign variance_diff = {1'b0, quotient[35:0]} - {1'b0, product};
  assign variance = variance_diff[36] ? 36'd0 : variance_diff[35:0];

  // Weight for a denominator
  logic [2:0]  denom;
  logic [2:0]  denom_min;
  logic        solved_any;
  logic        slot_solved;
  logic [9:0]  weight;
  logic [10:0] delta;
  logic        delta_fits;

  assign weight = 10'(((26'(root) << denom) + 26'h0008000) >> 16);
  assign delta = {1'b0, weight} - (11'd1 << denom);
  assign delta_fits = $signed(delta) <= 11'sd127;

  // Offset in units of four samples, rounded half up
  // The sum is kept in the free sum-of-squares register for a cycle, then shifted and clipped.
  logic [29:0] offset_rounded;
  logic [29:0] offset_shifted;
  logic [7:0]  offset;

  assign offset_rounded = (30'(sum_cur) << denom) - 30'(product) + (30'd512 << denom);
  assign offset_shifted = 30'($signed(energy_cur[29:0]) >>> (5'd10 + 5'(denom)));

  always_comb begin
    if ($signed(offset_shifted) > 30'sd127) begin
      offset = 8'h7f;
    end else if ($signed(offset_shifted) < -30'sd128) begin
      offset = 8'h80;
    end else begin
      offset = offset_shifted[7:0];
    end
  end

  // Unit controls
  logic ratio_one;

  assign ratio_one = energy_ref[35:0] == '0;

  always_comb begin
    divide_load = 1'b0;
    divisor_load = 1'b0;
    divide_start = 1'b0;
    divide_steps = 6'd61;
    dividend = {energy_sel, 16'd0};
    divisor = 36'(samples);
    multiply_start = 1'b0;
    multiplicand = 18'(kept_width);
    multiplier = 18'(region_height);
    root_start = 1'b0;
    radicand = ratio_one ? 20'h10000 : (quotient[60:20] != '0 ? 20'hfffff : quotient[19:0]);
    key_valid = 1'b0;
    key = quotient[31:8] != '0 ? 8'hff : quotient[7:0];
    search_start = 1'b0;

    case (state)
      KEY_CUR: begin
        divide_load = sol_rd_valid;
        dividend = {sol_rd_data[25:0], 35'd0};
      end
      KEY_REF: begin
        divisor_load = sol_rd_valid;
        divisor = 36'(sol_rd_data[25:0]);
        divide_start = sol_rd_valid;
        divide_steps = 6'd32;
      end
      KEY_DIVIDE: begin
        key_valid = divide_done;
      end
      SEARCH: begin
        search_start = fresh;
      end
      ROW_COUNT: begin
        multiply_start = fresh;
      end
      MEAN: begin
        divide_load = fresh && samples != '0;
        divisor_load = fresh && samples != '0;
        divide_start = fresh && samples != '0;
        divide_steps = 6'd43;
        dividend = {sum_sel, 26'd0};
      end
      MEAN_SQUARE: begin
        multiply_start = fresh;
        multiplicand = sum_sel[17:0];
        multiplier = sum_sel[17:0];
      end
      ENERGY: begin
        divide_load = fresh;
        divide_start = fresh;
      end
      RATIO: begin
        divide_load = fresh && !ratio_one;
        divisor_load = fresh && !ratio_one;
        divide_start = fresh && !ratio_one;
        dividend = {energy_cur, 16'd0};
        divisor = energy_ref[35:0];
      end
      ROOT: begin
        root_start = fresh;
      end
      WEIGHT: begin
        multiply_start = fresh;
        multiplicand = 18'(weight);
        multiplier = sum_ref[17:0];
      end
      default: begin
      end
    endcase
  end

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = SLOT;
        end
      end
      SLOT: begin
        state_next = slot_used ? KEY_CUR : NEXT;
      end
      KEY_CUR: begin
        if (sol_rd_valid) begin
          state_next = KEY_REF;
        end
      end
      KEY_REF: begin
        if (sol_rd_valid) begin
          state_next = KEY_DIVIDE;
        end
      end
      KEY_DIVIDE: begin
        if (divide_done) begin
          state_next = last_col ? SEARCH : KEY_CUR;
        end
      end
      SEARCH: begin
        if (search_done) begin
          state_next = SUM_CUR;
        end
      end
      SUM_CUR: begin
        if (!kept[col]) begin
          state_next = SUM_NEXT;
        end else if (sol_rd_valid) begin
          state_next = SUM_REF;
        end
      end
      SUM_REF: begin
        if (sol_rd_valid) begin
          state_next = SUM_NEXT;
        end
      end
      SUM_NEXT: begin
        state_next = last_col ? ROW_COUNT : SUM_CUR;
      end
      ROW_COUNT: begin
        if (multiply_done) begin
          state_next = last_row ? MEAN : KEY_CUR;
        end
      end
      MEAN: begin
        if (samples == '0) begin
          state_next = NEXT;
        end else if (divide_done) begin
          state_next = MEAN_SQUARE;
        end
      end
      MEAN_SQUARE: begin
        if (multiply_done) begin
          state_next = ENERGY;
        end
      end
      ENERGY: begin
        if (divide_done) begin
          state_next = reference ? RATIO : MEAN;
        end
      end
      RATIO: begin
        if (divide_done || (fresh && ratio_one)) begin
          state_next = ROOT;
        end
      end
      ROOT: begin
        if (root_done) begin
          state_next = second_pass ? WEIGHT : DMAX;
        end
      end
      DMAX: begin
        if (delta_fits) begin
          state_next = NEXT;
        end
      end
      WEIGHT: begin
        if (multiply_done) begin
          state_next = OFFSET;
        end
      end
      OFFSET: begin
        state_next = NEXT;
      end
      NEXT: begin
        if (slot != 2'd3 || (!second_pass && solved_any)) begin
          state_next = SLOT;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fresh <= 1'b0;
      sol_rd_req <= 1'b0;
      solve_error <= 1'b0;
      weight_wr <= 1'b0;
      denom_wr <= 1'b0;
      dmax_wr <= 1'b0;
    end else begin
      state <= state_next;
      fresh <= state_next != state;
      weight_wr <= state == OFFSET;
      denom_wr <= state == NEXT && slot == 2'd3 && !second_pass && solved_any;
      dmax_wr <= state == NEXT && !second_pass;
      if (accept) begin
        solve_error <= 1'b0;
      end else if (state == MEAN && samples == '0 && !second_pass) begin
        solve_error <= 1'b1;
      end
      if (sol_rd_gnt) begin
        sol_rd_req <= 1'b0;
      end else if (read_now) begin
        sol_rd_req <= 1'b1;
      end
    end
  end

  assign solver_busy = state != IDLE;

  // Walk and moment registers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        second_pass <= 1'b0;
        slot <= '0;
        denom_min <= 3'd7;
        solved_any <= 1'b0;
      end
      SLOT: begin
        slot_solved <= 1'b0;
        reference <= 1'b0;
        row <= '0;
        col <= '0;
        row_base <= '0;
        sum_cur <= '0;
        sum_ref <= '0;
        energy_cur <= '0;
        energy_ref <= '0;
        samples <= '0;
      end
      KEY_DIVIDE: begin
        if (divide_done) begin
          col <= last_col ? 5'd0 : col + 5'd1;
        end
      end
      SEARCH: begin
        kept_width <= '0;
      end
      SUM_CUR: begin
        if (kept[col] && sol_rd_valid) begin
          sum_cur <= sum_next;
          energy_cur <= energy_next;
        end
      end
      SUM_REF: begin
        if (sol_rd_valid) begin
          sum_ref <= sum_next;
          energy_ref <= energy_next;
          kept_width <= kept_width + region_width;
        end
      end
      SUM_NEXT: begin
        col <= last_col ? 5'd0 : col + 5'd1;
      end
      ROW_COUNT: begin
        if (multiply_done) begin
          samples <= samples + product[24:0];
          row <= row + 5'd1;
          row_base <= row_base + 8'(REGION_COLS / 2);
        end
      end
      MEAN: begin
        if (divide_done) begin
          if (reference) begin
            sum_ref <= 35'(quotient[17:0]);
          end else begin
            sum_cur <= 35'(quotient[17:0]);
          end
        end
      end
      ENERGY: begin
        if (divide_done) begin
          if (reference) begin
            energy_ref <= 45'(variance);
          end else begin
            energy_cur <= 45'(variance);
          end
          reference <= 1'b1;
        end
      end
      ROOT: begin
        denom <= second_pass ? denom_min : 3'd7;
      end
      WEIGHT: begin
        if (multiply_done) begin
          energy_cur <= 45'(offset_rounded);
        end
      end
      DMAX: begin
        if (delta_fits) begin
          solved_any <= 1'b1;
          slot_solved <= 1'b1;
          if (denom < denom_min) begin
            denom_min <= denom;
          end
        end else begin
          denom <= denom - 3'd1;
        end
      end
      NEXT: begin
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          second_pass <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      weight_wr_index <= slot;
      weight_wr_delta <= delta[7:0];
      weight_wr_offset <= offset;
    end
    if (state == NEXT) begin
      dmax_wr_index <= slot;
      dmax_wr_value <= slot_solved ? denom : 3'd0;
    end
    if (state == NEXT) begin
      denom_wr_value <= denom_min;
    end
  end

endmodule
