// One block context. It keeps the best pair of the block, the drop threshold
// derived from it, and the state of the round in progress: the vectors of its
// candidates by order, the completed count and the tag. The round's result is
// pushed in the cycle after its last candidate has been dispatched and no
// engine holds one of its pairs any more.
module wpe_context
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter bit CTX = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Candidate in the dispatch stage
  input  logic                           load,
  input  logic                           load_first,
  input  logic                           load_first_block,
  input  logic                           load_last,
  input  logic [2:0]                     load_order,
  input  pair_t                          load_pair,
  input  logic [7:0]                     load_tag,

  // Pairs of this context in the engines
  input  logic                           engines_busy,
  input  logic [ENGINES-1:0]             finish,
  input  logic [ENGINES-1:0][COST_W-1:0] finish_cost,
  input  logic [ENGINES-1:0][2:0]        finish_order,

  output logic                           active,
  output logic                           push,
  output logic [63:0]                    result,
  output logic [COST_W-1:0]              threshold
);

  // Vectors of the round, by order
  pair_t [ENGINES-1:0] table_q;

  for (genvar k = 0; k < ENGINES; k++) begin : g_table
    logic  table_clk;
    pair_t pair_q;

    wpe_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (load && load_order == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      pair_q <= load_pair;
    end

    assign table_q[k] = pair_q;
  end

  // Select
  logic [COST_W-1:0]  best_cost_q;
  logic [2:0]         best_order_q;
  logic               best_in_round_q;
  pair_t              best_pair_q;
  logic [ENGINES-1:0] winner;
  logic [COST_W-1:0]  winner_cost;
  logic [2:0]         winner_order;
  pair_t              winner_pair;

  wpe_best_select #(
    .ENGINES (ENGINES)
  ) u_best_select (
    .valid         (finish),
    .cost          (finish_cost),
    .order         (finish_order),
    .best_cost     (best_cost_q),
    .best_order    (best_order_q),
    .best_in_round (best_in_round_q),
    .winner        (winner)
  );

  always_comb begin
    winner_cost = '0;
    winner_order = '0;
    winner_pair = '0;
    for (int e = 0; e < ENGINES; e++) begin
      winner_cost = winner_cost | ({COST_W{winner[e]}} & finish_cost[e]);
      winner_order = winner_order | ({3{winner[e]}} & finish_order[e]);
      if (finish_order[e] < 3'(ENGINES)) begin
        winner_pair = winner_pair | ({$bits(pair_t){winner[e]}} & table_q[finish_order[e]]);
      end
    end
  end

  // Best pair
  // A round start and a finishing pair of the same context never meet,
  // because a round starts only after the previous one has pushed its result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_cost_q <= COST_NONE;
      best_order_q <= '0;
      best_in_round_q <= 1'b0;
      best_pair_q <= '0;
    end else if (load && load_first) begin
      best_in_round_q <= 1'b0;
      if (load_first_block) begin
        best_cost_q <= COST_NONE;
        best_order_q <= '0;
        best_pair_q <= '0;
      end
    end else if (|winner) begin
      best_cost_q <= winner_cost;
      best_order_q <= winner_order;
      best_in_round_q <= 1'b1;
      best_pair_q <= winner_pair;
    end
  end

  // Threshold register
  // The drop compares read this register, never the best cost itself.
  logic [COST_W-1:0] threshold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= COST_NONE;
    end else begin
      threshold_q <= best_cost_q;
    end
  end

  assign threshold = threshold_q;

  // Round state
  logic       active_q;
  logic       last_seen_q;
  logic [2:0] completed_q;
  logic [7:0] tag_q;
  logic [2:0] finished;

  always_comb begin
    finished = '0;
    for (int e = 0; e < ENGINES; e++) begin
      finished = finished + 3'(finish[e]);
    end
  end

  assign push = active_q & last_seen_q & ~engines_busy & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      last_seen_q <= 1'b0;
      completed_q <= '0;
    end else begin
      if (push) begin
        active_q <= 1'b0;
        last_seen_q <= 1'b0;
      end else if (load) begin
        active_q <= 1'b1;
        last_seen_q <= load_last;
      end
      if (load && load_first) begin
        completed_q <= '0;
      end else begin
        completed_q <= completed_q + finished;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && load_last) begin
      tag_q <= load_tag;
    end
  end

  assign active = active_q;
  assign result = {tag_q, CTX, completed_q, best_cost_q, best_pair_q};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && load_first && (active_q || finish != '0)));
      assert ((winner & (winner - 1'b1)) == '0);
    end
  end

endmodule
