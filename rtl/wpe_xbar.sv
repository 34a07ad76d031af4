// Read crossbar of the window and CTU buffers. Each cycle the central grant
// picks the engines whose reads are all free, and the granted addresses are
// registered at the macro pins in wpe_winbuf. The words come back through the
// bank output registers, a select within each half of a bank row and the
// aligners, and reach the engines five cycles after the grant.
module wpe_xbar
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4,
  localparam int RUN_W = 8 * SAMPLE_W,
  localparam int TAIL_W = 7 * SAMPLE_W,
  localparam int CTU_DATA_W = CTU_WORD_SAMPLES * SAMPLE_W,
  localparam int CTU_TOTAL = 2 * CTU_MACROS
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Engine requests, grant cycle
  input  logic [ENGINES-1:0]                        req_valid,
  input  logic [ENGINES-1:0][1:0]                   req_l0_valid,
  input  logic [ENGINES-1:0][1:0][2:0]              req_l0_bank,
  input  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0]   req_l0_addr,
  input  logic [ENGINES-1:0][3:0]                   req_l0_offset,
  input  logic [ENGINES-1:0][1:0]                   req_l1_valid,
  input  logic [ENGINES-1:0][1:0][2:0]              req_l1_bank,
  input  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0]   req_l1_addr,
  input  logic [ENGINES-1:0][3:0]                   req_l1_offset,
  input  logic [ENGINES-1:0]                        req_ctu_valid,
  input  logic [ENGINES-1:0][2:0]                   req_ctu_macro,
  input  logic [ENGINES-1:0][CTU_ADDR_W-1:0]        req_ctu_addr,
  output logic [ENGINES-1:0]                        grant,

  // Read data to the engines, five cycles after the grant
  output logic [ENGINES-1:0]                        rd_valid,
  output logic [ENGINES-1:0][RUN_W-1:0]             rd_l0,
  output logic [ENGINES-1:0][RUN_W-1:0]             rd_l1,
  output logic [ENGINES-1:0]                        rd_ctu_valid,
  output logic [ENGINES-1:0][CTU_DATA_W-1:0]        rd_ctu,

  // Granted macro reads, to wpe_winbuf in the grant cycle
  output logic [WIN_BANKS-1:0]                      l0_rd_en,
  output logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0]      l0_rd_addr,
  output logic [WIN_BANKS-1:0]                      l1_rd_en,
  output logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0]      l1_rd_addr,
  output logic [CTU_TOTAL-1:0]                      ctu_rd_en,
  output logic [CTU_TOTAL-1:0][CTU_ADDR_W-1:0]      ctu_rd_addr,

  // Macro writes of this cycle and bank output registers, from wpe_winbuf
  input  logic [WIN_BANKS-1:0]                      l0_wr_en,
  input  logic [WIN_BANKS-1:0]                      l1_wr_en,
  input  logic [CTU_TOTAL-1:0]                      ctu_wr_en,
  input  logic [WIN_BANKS-1:0][WIN_DATA_W-1:0]      l0_rd_data,
  input  logic [WIN_BANKS-1:0][WIN_DATA_W-1:0]      l1_rd_data,
  input  logic [CTU_TOTAL-1:0][CTU_DATA_W-1:0]      ctu_rd_data
);

  localparam int HALF_BANKS = WIN_BANKS / 2;

  // Window requests by list, 0 for L0 and 1 for L1
  logic [1:0][ENGINES-1:0][1:0]                   word_valid;
  logic [1:0][ENGINES-1:0][1:0][2:0]              word_bank;
  logic [1:0][ENGINES-1:0][1:0][WIN_ADDR_W-1:0]   word_addr;
  logic [1:0][ENGINES-1:0][3:0]                   word_offset;
  logic [1:0][WIN_BANKS-1:0]                      bank_rd_en;
  logic [1:0][WIN_BANKS-1:0][WIN_ADDR_W-1:0]      bank_rd_addr;
  logic [1:0][WIN_BANKS-1:0][WIN_DATA_W-1:0]      bank_data;
  logic [1:0][ENGINES-1:0][RUN_W-1:0]             run;

  assign word_valid = {req_l1_valid, req_l0_valid};
  assign word_bank = {req_l1_bank, req_l0_bank};
  assign word_addr = {req_l1_addr, req_l0_addr};
  assign word_offset = {req_l1_offset, req_l0_offset};
  assign bank_data = {l1_rd_data, l0_rd_data};

  assign l0_rd_en = bank_rd_en[0];
  assign l0_rd_addr = bank_rd_addr[0];
  assign l1_rd_en = bank_rd_en[1];
  assign l1_rd_addr = bank_rd_addr[1];
  assign rd_l0 = run[0];
  assign rd_l1 = run[1];

  wpe_grant #(
    .ENGINES (ENGINES)
  ) u_grant (
    .req_valid     (req_valid),
    .req_l0_valid  (req_l0_valid),
    .req_l0_bank   (req_l0_bank),
    .req_l0_addr   (req_l0_addr),
    .req_l1_valid  (req_l1_valid),
    .req_l1_bank   (req_l1_bank),
    .req_l1_addr   (req_l1_addr),
    .req_ctu_valid (req_ctu_valid),
    .req_ctu_macro (req_ctu_macro),
    .req_ctu_addr  (req_ctu_addr),
    .l0_wr_en      (l0_wr_en),
    .l1_wr_en      (l1_wr_en),
    .ctu_wr_en     (ctu_wr_en),
    .grant         (grant)
  );

  // Bank address select
  // Granted reads of one macro all carry the same address, so an OR of the
  // granted addresses selects it and the priority order stays in u_grant.
  always_comb begin
    bank_rd_en = '0;
    bank_rd_addr = '0;
    for (int list = 0; list < 2; list++) begin
      for (int b = 0; b < WIN_BANKS; b++) begin
        for (int e = 0; e < ENGINES; e++) begin
          for (int w = 0; w < 2; w++) begin
            if (grant[e] && word_valid[list][e][w] && word_bank[list][e][w] == 3'(b)) begin
              bank_rd_en[list][b] = 1'b1;
              bank_rd_addr[list][b] = bank_rd_addr[list][b] | word_addr[list][e][w];
            end
          end
        end
      end
    end
  end

  // CTU address select
  always_comb begin
    ctu_rd_en = '0;
    ctu_rd_addr = '0;
    for (int m = 0; m < CTU_TOTAL; m++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e] && req_ctu_valid[e] && req_ctu_macro[e] == 3'(m)) begin
          ctu_rd_en[m] = 1'b1;
          ctu_rd_addr[m] = ctu_rd_addr[m] | req_ctu_addr[e];
        end
      end
    end
  end

  // Valid pipeline, grant to engine
  // The grant registers the macro pins at the end of cycle 3, the macro is
  // read at the end of cycle 4, and the bank output register loads at the end
  // of cycle 5. Cycle 6 selects within each half of the bank row, and cycle 7
  // joins the halves and aligns.
  logic [ENGINES-1:0] p4_valid;
  logic [ENGINES-1:0] p5_valid;
  logic [ENGINES-1:0] p6_valid;
  logic [ENGINES-1:0] p7_valid;
  logic [ENGINES-1:0] p4_ctu_valid;
  logic [ENGINES-1:0] p5_ctu_valid;
  logic [ENGINES-1:0] p6_ctu_valid;
  logic [ENGINES-1:0] p7_ctu_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= '0;
      p5_valid <= '0;
      p6_valid <= '0;
      p7_valid <= '0;
      rd_valid <= '0;
      p4_ctu_valid <= '0;
      p5_ctu_valid <= '0;
      p6_ctu_valid <= '0;
      p7_ctu_valid <= '0;
      rd_ctu_valid <= '0;
    end else begin
      p4_valid <= grant;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      rd_valid <= p7_valid;
      p4_ctu_valid <= grant & req_ctu_valid;
      p5_ctu_valid <= p4_ctu_valid;
      p6_ctu_valid <= p5_ctu_valid;
      p7_ctu_valid <= p6_ctu_valid;
      rd_ctu_valid <= p7_ctu_valid;
    end
  end

  // Read routing
  logic [1:0][ENGINES-1:0][1:0]                p4_word_valid;
  logic [1:0][ENGINES-1:0][1:0][2:0]           p4_bank;
  logic [1:0][ENGINES-1:0][3:0]                p4_offset;
  logic [ENGINES-1:0][2:0]                     p4_ctu_macro;
  logic [1:0][ENGINES-1:0][1:0]                p5_word_valid;
  logic [1:0][ENGINES-1:0][1:0][2:0]           p5_bank;
  logic [1:0][ENGINES-1:0][3:0]                p5_offset;
  logic [ENGINES-1:0][2:0]                     p5_ctu_macro;
  logic [1:0][ENGINES-1:0][1:0][WIN_BANKS-1:0] p6_select;
  logic [1:0][ENGINES-1:0][3:0]                p6_offset;
  logic [ENGINES-1:0][CTU_TOTAL-1:0]           p6_ctu_select;
  logic [1:0][ENGINES-1:0][WIN_WORD_SAMPLES-1:0] p7_offset;

  always_ff @(posedge clk) begin
    p4_word_valid <= word_valid;
    p4_bank <= word_bank;
    p4_offset <= word_offset;
    p4_ctu_macro <= req_ctu_macro;
    p5_word_valid <= p4_word_valid;
    p5_bank <= p4_bank;
    p5_offset <= p4_offset;
    p5_ctu_macro <= p4_ctu_macro;
    p6_offset <= p5_offset;
  end

  // Bank and offset decode
  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int w = 0; w < 2; w++) begin
          for (int b = 0; b < WIN_BANKS; b++) begin
            p6_select[list][e][w][b] <= p5_word_valid[list][e][w] && p5_bank[list][e][w] == 3'(b);
          end
        end
        for (int o = 0; o < WIN_WORD_SAMPLES; o++) begin
          p7_offset[list][e][o] <= p6_offset[list][e] == 4'(o);
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < CTU_TOTAL; m++) begin
        p6_ctu_select[e][m] <= p5_ctu_macro[e] == 3'(m);
      end
    end
  end

  // Window read ports
  for (genvar list = 0; list < 2; list++) begin : g_list
    for (genvar e = 0; e < ENGINES; e++) begin : g_port
      logic [1:0][WIN_DATA_W-1:0] first_q;
      logic [1:0][TAIL_W-1:0]     second_q;

      // Select within each half of the bank row
      // The second word needs only its first seven samples.
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [WIN_DATA_W-1:0] first_next;
        logic [TAIL_W-1:0]     second_next;
        logic [WIN_DATA_W-1:0] first_reg;
        logic [TAIL_W-1:0]     second_reg;
        logic                  half_clk;

        always_comb begin
          first_next = '0;
          second_next = '0;
          for (int k = 0; k < HALF_BANKS; k++) begin
            first_next = first_next
                       | ({WIN_DATA_W{p6_select[list][e][0][half*HALF_BANKS + k]}}
                          & bank_data[list][half*HALF_BANKS + k]);
            second_next = second_next
                        | ({TAIL_W{p6_select[list][e][1][half*HALF_BANKS + k]}}
                           & bank_data[list][half*HALF_BANKS + k][TAIL_W-1:0]);
          end
        end

        wpe_clock_gate u_gate (
          .clk         (clk),
          .enable      (p6_valid[e]),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
          first_reg <= first_next;
          second_reg <= second_next;
        end

        assign first_q[half] = first_reg;
        assign second_q[half] = second_reg;
      end

      wpe_aligner u_aligner (
        .clk         (clk),
        .scan_en     (scan_en),
        .load        (p7_valid[e]),
        .first_word  (first_q),
        .second_word (second_q),
        .offset      (p7_offset[list][e]),
        .run         (run[list][e])
      );
    end
  end

  // CTU read ports
  // The CTU word needs no alignment, so it is selected in cycle 6 and held
  // for one more stage to keep the latency of the window words.
  for (genvar e = 0; e < ENGINES; e++) begin : g_ctu_port
    logic [CTU_DATA_W-1:0] word_next;
    logic [CTU_DATA_W-1:0] word_q;
    logic [CTU_DATA_W-1:0] out_q;
    logic                  word_clk;
    logic                  out_clk;

    always_comb begin
      word_next = '0;
      for (int m = 0; m < CTU_TOTAL; m++) begin
        word_next = word_next | ({CTU_DATA_W{p6_ctu_select[e][m]}} & ctu_rd_data[m]);
      end
    end

    wpe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (p6_ctu_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    wpe_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (p7_ctu_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_next;
    end

    always_ff @(posedge out_clk) begin
      out_q <= word_q;
    end

    assign rd_ctu[e] = out_q;
  end

  // Shared reads really share one address
  for (genvar list = 0; list < 2; list++) begin : g_check_list
    for (genvar e = 0; e < ENGINES; e++) begin : g_check_port
      for (genvar w = 0; w < 2; w++) begin : g_check_word
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(grant[e] && word_valid[list][e][w])
          || bank_rd_addr[list][word_bank[list][e][w]] == word_addr[list][e][w]);
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_check_ctu
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(grant[e] && req_ctu_valid[e]) || ctu_rd_addr[req_ctu_macro[e]] == req_ctu_addr[e]);
  end

endmodule
