// Best-pair select of one context: a parallel compare of the pairs finishing
// this cycle with each other and with the context's best. Cost decides, and on
// equal cost the pair accepted first wins. A best from an earlier round was
// always accepted before any pair of the current round.
module wpe_best_select
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic [ENGINES-1:0]             valid,
  input  logic [ENGINES-1:0][COST_W-1:0] cost,
  input  logic [ENGINES-1:0][2:0]        order,
  input  logic [COST_W-1:0]              best_cost,
  input  logic [2:0]                     best_order,
  input  logic                           best_in_round,
  output logic [ENGINES-1:0]             winner
);

  logic [ENGINES-1:0] beats_best;
  logic [ENGINES-1:0] beaten;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      beats_best[e] = (cost[e] < best_cost)
                    | ((cost[e] == best_cost) & best_in_round & (order[e] < best_order));
      beaten[e] = 1'b0;
      for (int f = 0; f < ENGINES; f++) begin
        if (f != e) begin
          beaten[e] = beaten[e]
                    | (valid[f] & ((cost[f] < cost[e]) | ((cost[f] == cost[e]) & (order[f] < order[e]))));
        end
      end
      winner[e] = valid[e] & beats_best[e] & ~beaten[e];
    end
  end

endmodule
