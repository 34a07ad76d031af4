// Candidate intake, engine assignment, block contexts and results. The link
// registers sample cand_data every cycle, and cand_ready is set a cycle ahead,
// only when the admitted candidate can start on an engine without waiting.
// A round's first candidate also needs free engines for its whole round, a
// context whose previous result is queued, and room in the result queue. We
// decide before the data is seen, so a fresh first candidate gets in at once
// only if the rule holds for any round size and either context.
module wpe_dispatch
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           scan_en,

  // Candidate link
  input  logic                           cand_valid,
  output logic                           cand_ready,
  input  logic [63:0]                    cand_data,

  // Result link
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [63:0]                    res_data,

  // Weight table
  input  logic [3:0][7:0]                weight_delta,
  input  logic [3:0][7:0]                weight_offset,
  input  logic [2:0]                     log2_denom,

  // Pair to an engine
  output logic [ENGINES-1:0]             assign_valid,
  output logic                           assign_ctx,
  output logic [2:0]                     assign_order,
  output logic [1:0][6:0]                assign_y,
  output logic [1:0][3:0]                assign_column,
  output logic [1:0][3:0]                assign_offset,
  output logic                           assign_ctu_buf,
  output logic [1:0]                     assign_bx,
  output logic [1:0]                     assign_by,
  output logic [1:0][8:0]                assign_weight,
  output logic [10:0]                    assign_offset_sum,
  output logic [2:0]                     assign_denom,

  // Engine state
  input  logic [ENGINES-1:0][5:0]        engine_remaining,
  input  logic [ENGINES-1:0]             engine_reserved,
  input  logic [ENGINES-1:0][1:0]        engine_ctx_busy,
  input  logic [ENGINES-1:0]             engine_finish,
  input  logic [ENGINES-1:0][COST_W-1:0] engine_cost,
  input  logic [ENGINES-1:0]             engine_final_ctx,
  input  logic [ENGINES-1:0][2:0]        engine_final_order,
  output logic [1:0][COST_W-1:0]         threshold
);

  localparam int RESULT_DEPTH = 4;
  localparam int OWED_W = $clog2(RESULT_DEPTH + 1);

  // Candidate link registers
  logic               ready_q;
  logic               handshake;
  logic               in_valid_q;
  logic [63:0]        in_data_q;
  logic               in_first_q;
  logic [ENGINES-1:0] in_engine_q;
  logic               in_round_q;
  logic [ENGINES-1:0] chosen_q;
  logic               in_ctx;

  assign handshake = cand_valid & ready_q;
  assign in_ctx = in_data_q[F_CTX];

  always_ff @(posedge clk) begin
    in_data_q <= cand_data;
    in_first_q <= ~in_round_q;
    in_engine_q <= chosen_q;
  end

  // Reservations and engines free within k cycles
  // An engine with r positions still to grant this cycle has max(r - 1, 0)
  // left in the next one, when the ready flop set now takes effect.
  logic [ENGINES-1:0]              reserved;
  logic [ENGINES-1:0][5:0]         remaining_next;
  logic [ENGINES-1:0][ENGINES-1:0] free_within;
  logic [ENGINES-1:0]              enough_free;
  logic [ENGINES-1:0][2:0]         free_count;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      reserved[e] = engine_reserved[e] | (in_valid_q & in_engine_q[e]);
      remaining_next[e] = engine_remaining[e] - 6'(engine_remaining[e] != '0);
    end
    for (int k = 0; k < ENGINES; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        free_within[k][e] = ~reserved[e] & (remaining_next[e] <= 6'(3 + k));
      end
      free_count[k] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        free_count[k] = free_count[k] + 3'(free_within[k][e]);
      end
      enough_free[k] = free_count[k] >= 3'(k + 1);
    end
  end

  // Engine choice for the next accepted candidate: the unreserved engine with
  // the fewest positions left, lowest index on a tie
  function automatic logic [ENGINES-1:0] fewest_left(input logic [ENGINES-1:0] allowed,
                                                     input logic [ENGINES-1:0][5:0] left);
    logic [ENGINES-1:0] pick;
    for (int e = 0; e < ENGINES; e++) begin
      pick[e] = allowed[e];
      for (int f = 0; f < ENGINES; f++) begin
        if (f < e) begin
          pick[e] = pick[e] & ~(allowed[f] & (left[f] <= left[e]));
        end else if (f > e) begin
          pick[e] = pick[e] & ~(allowed[f] & (left[f] < left[e]));
        end
      end
    end
    return pick;
  endfunction

  logic [ENGINES-1:0] choice_idle;
  logic [ENGINES-1:0] choice_taken;

  assign choice_idle = fewest_left(~reserved, remaining_next);
  assign choice_taken = fewest_left(~reserved & ~chosen_q, remaining_next);

  // Contexts free for a new round, and room for its result
  logic [1:0]        ctx_active;
  logic [1:0]        push;
  logic [1:0]        ctx_clear;
  logic [OWED_W-1:0] owed_q;
  logic              starting;
  logic              room;
  logic              newest_ctx_q;

  assign starting = in_valid_q & in_first_q;

  for (genvar c = 0; c < 2; c++) begin : g_clear
    assign ctx_clear[c] = ~(ctx_active[c] | (starting & in_ctx == 1'(c))) | push[c];
  end

  assign room = (owed_q + OWED_W'(starting)) < OWED_W'(RESULT_DEPTH);

  // Ready for the next cycle
  // A round size of 0 is taken as 1 and one above ENGINES as ENGINES.
  logic [2:0] cand_size;
  logic       cand_engines;
  logic       cand_fits;
  logic       any_fits;
  logic       ready_next;

  assign cand_size = cand_data[F_SIZE_LO +: 3];

  always_comb begin
    cand_engines = 1'b1;
    for (int k = 0; k < ENGINES; k++) begin
      if (k == 0 || 3'(k) < cand_size) begin
        cand_engines = cand_engines & enough_free[k];
      end
    end
  end

  assign cand_fits = cand_engines & ctx_clear[cand_data[F_CTX]] & room;
  assign any_fits = (&enough_free) & (&ctx_clear) & room;

  always_comb begin
    if (handshake) begin
      ready_next = ~cand_data[F_LAST] & (|choice_taken);
    end else if (in_round_q) begin
      ready_next = |choice_idle;
    end else if (cand_valid) begin
      ready_next = cand_fits;
    end else begin
      ready_next = any_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
      in_valid_q <= 1'b0;
      in_round_q <= 1'b0;
      chosen_q <= '0;
    end else begin
      ready_q <= ready_next;
      in_valid_q <= handshake;
      if (handshake) begin
        in_round_q <= ~cand_data[F_LAST];
      end
      chosen_q <= handshake ? choice_taken : choice_idle;
    end
  end

  assign cand_ready = ready_q;

  // Order in the round
  logic [2:0] order_q;
  logic [2:0] in_order;

  assign in_order = in_first_q ? 3'd0 : order_q;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      order_q <= in_order + 3'd1;
    end
  end

  // Weights of the pair, w = 2^D + delta and o0 + o1 + 1 with o = 4 * offset
  logic [1:0][1:0] ref_index;
  logic [1:0][8:0] weight;

  assign ref_index[0] = in_data_q[F_REF0_LO +: 2];
  assign ref_index[1] = in_data_q[F_REF1_LO +: 2];

  for (genvar list = 0; list < 2; list++) begin : g_weight
    assign weight[list] = 9'(signed'(weight_delta[ref_index[list]])) + (9'd1 << log2_denom);
  end

  assign assign_weight = weight;
  assign assign_offset_sum = 11'(signed'({weight_offset[ref_index[0]], 2'b00}))
                           + 11'(signed'({weight_offset[ref_index[1]], 2'b00}))
                           + 11'd1;
  assign assign_denom = log2_denom;

  // Start columns, x div 12 and x mod 12 through x div 4
  logic [1:0][7:0] vector_x;

  assign vector_x[0] = in_data_q[F_X0_LO +: 8];
  assign vector_x[1] = in_data_q[F_X1_LO +: 8];
  assign assign_y[0] = in_data_q[F_Y0_LO +: 7];
  assign assign_y[1] = in_data_q[F_Y1_LO +: 7];

  for (genvar list = 0; list < 2; list++) begin : g_column
    logic [5:0] quarter;

    assign quarter = vector_x[list][7:2];
    assign assign_column[list] = 4'(quarter / 6'd3);
    assign assign_offset[list] = {2'(quarter % 6'd3), vector_x[list][1:0]};
  end

  assign assign_valid = {ENGINES{in_valid_q}} & in_engine_q;
  assign assign_ctx = in_ctx;
  assign assign_order = in_order;
  assign assign_ctu_buf = in_data_q[F_CTU_BUF];
  assign assign_bx = in_data_q[F_BX_LO +: 2];
  assign assign_by = in_data_q[F_BY_LO +: 2];

  // Block contexts
  logic [1:0][63:0] result;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [ENGINES-1:0] finish;
    logic               engines_busy;

    always_comb begin
      engines_busy = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        finish[e] = engine_finish[e] & (engine_final_ctx[e] == 1'(c));
        engines_busy = engines_busy | engine_ctx_busy[e][c];
      end
    end

    wpe_context #(
      .ENGINES (ENGINES),
      .CTX     (1'(c))
    ) u_context (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .load             (in_valid_q && in_ctx == 1'(c)),
      .load_first       (in_first_q),
      .load_first_block (in_data_q[F_FIRST_BLOCK]),
      .load_last        (in_data_q[F_LAST]),
      .load_order       (in_order),
      .load_pair        (in_data_q[$bits(pair_t)-1:0]),
      .load_tag         (in_data_q[F_TAG_LO +: 8]),
      .engines_busy     (engines_busy),
      .finish           (finish),
      .finish_cost      (engine_cost),
      .finish_order     (engine_final_order),
      .active           (ctx_active[c]),
      .push             (push[c]),
      .result           (result[c]),
      .threshold        (threshold[c])
    );
  end

  // Result queue
  // The queue leaves reset with the port reset, one edge ahead of the rest, so res_valid is low
  // at the edge where the contexts are reset.
  logic pop;
  logic queue_rst_n;

  assign queue_rst_n = rst_n & port_rst_n;

  assign pop = res_valid & res_ready;

  wpe_result_fifo #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH (64)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (queue_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (result),
    .newest    (newest_ctx_q),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // Results owed: rounds started and not yet taken from the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + OWED_W'(starting) - OWED_W'(pop);
    end
  end

  // Context of the latest round start
  // When both contexts push in one cycle, the other context's round is the older one and goes first, so that
  // its result is not held a cycle behind the younger round's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_ctx_q <= 1'b0;
    end else if (starting) begin
      newest_ctx_q <= in_ctx;
    end
  end

  // Checks
  logic [2:0] round_size_q;
  logic [2:0] round_size;

  assign round_size = in_first_q ? in_data_q[F_SIZE_LO +: 3] : round_size_q;

  always_ff @(posedge clk) begin
    if (in_valid_q && in_first_q) begin
      round_size_q <= in_data_q[F_SIZE_LO +: 3];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!handshake || chosen_q != '0);
      assert ((chosen_q & (chosen_q - 1'b1)) == '0);
      assert (owed_q <= OWED_W'(RESULT_DEPTH));
      assert (!in_valid_q || ((in_order + 3'd1 == round_size) == in_data_q[F_LAST]));
    end
  end

endmodule
