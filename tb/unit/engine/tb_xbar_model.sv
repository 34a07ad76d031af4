// Behavioural crossbar: decodes each granted request back to window and CTU
// positions, checks it, and returns the samples five cycles later
module tb_xbar_model
  import tb_engine_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [ENGINES-1:0]           refuse,

  input  logic [ENGINES-1:0]           req_valid,
  input  logic [ENGINES-1:0][1:0]      req_l0_valid,
  input  logic [ENGINES-1:0][1:0][2:0] req_l0_bank,
  input  logic [ENGINES-1:0][1:0][7:0] req_l0_addr,
  input  logic [ENGINES-1:0][3:0]      req_l0_offset,
  input  logic [ENGINES-1:0][1:0]      req_l1_valid,
  input  logic [ENGINES-1:0][1:0][2:0] req_l1_bank,
  input  logic [ENGINES-1:0][1:0][7:0] req_l1_addr,
  input  logic [ENGINES-1:0][3:0]      req_l1_offset,
  input  logic [ENGINES-1:0]           req_ctu_valid,
  input  logic [ENGINES-1:0][2:0]      req_ctu_macro,
  input  logic [ENGINES-1:0][5:0]      req_ctu_addr,
  output logic [ENGINES-1:0]           grant,

  output logic [ENGINES-1:0]           rd_valid,
  output logic [ENGINES-1:0][79:0]     rd_l0,
  output logic [ENGINES-1:0][79:0]     rd_l1,
  output logic [ENGINES-1:0]           rd_ctu_valid,
  output logic [ENGINES-1:0][159:0]    rd_ctu
);

  logic [ENGINES-1:0]           pipe_valid[5];
  logic [ENGINES-1:0]           pipe_ctu_valid[5];
  logic [ENGINES-1:0][79:0]     pipe_l0[5];
  logic [ENGINES-1:0][79:0]     pipe_l1[5];
  logic [ENGINES-1:0][159:0]    pipe_ctu[5];
  longint                       reads;

  assign grant = req_valid & ~refuse;

  function automatic logic [79:0] run_of(int list, logic [1:0] valid, logic [1:0][2:0] bank,
                                         logic [1:0][7:0] addr, logic [3:0] offset);
    logic [79:0] run;
    int r;
    int c;
    int x;
    r = int'(addr[0]) / 2;
    c = 8 * int'(addr[0][0]) + ((int'(bank[0]) - 2 * r) & 7);
    x = 12 * c + int'(offset);
    if (!valid[0] || offset > 11)
      $error("list %0d: bad first word", list);
    if (valid[1] != (offset > 4))
      $error("list %0d: second word %0b with offset %0d", list, valid[1], offset);
    if (valid[1] && (bank[1] != 3'((c + 1 + 2 * r) % 8) || addr[1] != 8'(2 * r + (c + 1) / 8)))
      $error("list %0d: second word at bank %0d address %0d", list, bank[1], addr[1]);
    for (int j = 0; j < 8; j++)
      run[10*j +: 10] = 10'(window[list][r][x + j]);
    return run;
  endfunction

  function automatic logic [159:0] ctu_word_of(logic [2:0] macro, logic [5:0] row);
    logic [159:0] word;
    int group;
    group = (int'(macro[1:0]) - int'(row)) & 3;
    for (int k = 0; k < 16; k++)
      word[10*k +: 10] = 10'(ctu[macro[2]][row][16 * group + k]);
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        pipe_valid[s] <= '0;
        pipe_ctu_valid[s] <= '0;
      end
      reads <= 0;
    end else begin
      for (int s = 1; s < 5; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
        pipe_ctu_valid[s] <= pipe_ctu_valid[s-1];
        pipe_l0[s] <= pipe_l0[s-1];
        pipe_l1[s] <= pipe_l1[s-1];
        pipe_ctu[s] <= pipe_ctu[s-1];
      end
      pipe_valid[0] <= grant;
      pipe_ctu_valid[0] <= grant & req_ctu_valid;
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          reads <= reads + 1;
          pipe_l0[0][e] <= run_of(0, req_l0_valid[e], req_l0_bank[e], req_l0_addr[e], req_l0_offset[e]);
          pipe_l1[0][e] <= run_of(1, req_l1_valid[e], req_l1_bank[e], req_l1_addr[e], req_l1_offset[e]);
          if (req_ctu_valid[e])
            pipe_ctu[0][e] <= ctu_word_of(req_ctu_macro[e], req_ctu_addr[e]);
        end
      end
    end
  end

  assign rd_valid = pipe_valid[4];
  assign rd_l0 = pipe_l0[4];
  assign rd_l1 = pipe_l1[4];
  assign rd_ctu_valid = pipe_ctu_valid[4];
  assign rd_ctu = pipe_ctu[4];

endmodule
