// Central read grant. Engines are taken in index order, and an engine is
// granted only when every read it asks for is free: no DMA write to that macro
// this cycle, and no granted lower-index engine on that macro at another
// address. Reads of the same word share one macro access.
module wpe_grant
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic [ENGINES-1:0]                        req_valid,
  input  logic [ENGINES-1:0][1:0]                   req_l0_valid,
  input  logic [ENGINES-1:0][1:0][2:0]              req_l0_bank,
  input  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0]   req_l0_addr,
  input  logic [ENGINES-1:0][1:0]                   req_l1_valid,
  input  logic [ENGINES-1:0][1:0][2:0]              req_l1_bank,
  input  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0]   req_l1_addr,
  input  logic [ENGINES-1:0]                        req_ctu_valid,
  input  logic [ENGINES-1:0][2:0]                   req_ctu_macro,
  input  logic [ENGINES-1:0][CTU_ADDR_W-1:0]        req_ctu_addr,
  input  logic [WIN_BANKS-1:0]                      l0_wr_en,
  input  logic [WIN_BANKS-1:0]                      l1_wr_en,
  input  logic [2*CTU_MACROS-1:0]                   ctu_wr_en,
  output logic [ENGINES-1:0]                        grant
);

  logic [ENGINES-1:0]              blocked;
  logic [ENGINES-1:0][ENGINES-1:0] clash;
  logic [ENGINES-1:0]              granted;

  // Reads that meet a DMA write
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      blocked[e] = req_ctu_valid[e] & ctu_wr_en[req_ctu_macro[e]];
      for (int w = 0; w < 2; w++) begin
        blocked[e] = blocked[e] | (req_l0_valid[e][w] & l0_wr_en[req_l0_bank[e][w]]);
        blocked[e] = blocked[e] | (req_l1_valid[e][w] & l1_wr_en[req_l1_bank[e][w]]);
      end
    end
  end

  // Same macro, other address, against each lower-index engine
  always_comb begin
    clash = '0;
    for (int e = 1; e < ENGINES; e++) begin
      for (int f = 0; f < e; f++) begin
        clash[e][f] = req_ctu_valid[e] & req_ctu_valid[f]
                    & (req_ctu_macro[e] == req_ctu_macro[f])
                    & (req_ctu_addr[e] != req_ctu_addr[f]);
        for (int w = 0; w < 2; w++) begin
          for (int v = 0; v < 2; v++) begin
            clash[e][f] = clash[e][f]
                        | (req_l0_valid[e][w] & req_l0_valid[f][v]
                           & (req_l0_bank[e][w] == req_l0_bank[f][v])
                           & (req_l0_addr[e][w] != req_l0_addr[f][v]));
            clash[e][f] = clash[e][f]
                        | (req_l1_valid[e][w] & req_l1_valid[f][v]
                           & (req_l1_bank[e][w] == req_l1_bank[f][v])
                           & (req_l1_addr[e][w] != req_l1_addr[f][v]));
          end
        end
      end
    end
  end

  // Fixed priority, engine 0 first
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      granted[e] = req_valid[e] & ~blocked[e];
      for (int f = 0; f < e; f++) begin
        granted[e] = granted[e] & ~(granted[f] & clash[e][f]);
      end
    end
  end

  assign grant = granted;

endmodule
