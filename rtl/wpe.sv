// Weighted-prediction estimation and bi-prediction refinement block
module wpe
  import wpe_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Candidate and result links
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Picture samples
  input  logic         pic_valid,
  output logic         pic_ready,
  input  logic         pic_sof,
  input  logic [79:0]  pic_data,

  // Window and CTU fill
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [1:0]   win_dest,
  input  logic [10:0]  win_addr,
  input  logic [127:0] win_data,

  // AHB-Lite slave. Bursts and protection attributes do not change a register access.
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan. The chains are stitched in layout, which also drives scan_out.
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int RUN_W = 8 * SAMPLE_W;
  localparam int CTU_DATA_W = CTU_WORD_SAMPLES * SAMPLE_W;
  localparam int CTU_TOTAL = 2 * CTU_MACROS;

  // Resets
  logic core_rst_n;
  logic core_port_rst_n;
  logic ahb_rst_n;

  wpe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_port(core_port_rst_n),
    .reset_n_out (core_rst_n)
  );

  // The AHB slave has no ready that a reset edge could catch (hreadyout is high in reset), so
  // it takes the earlier output.
  wpe_reset_sync u_ahb_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .scan_mode   (scan_mode),
    .reset_n_port(ahb_rst_n),
    .reset_n_out ()
  );

  assign scan_out = '0;

  // Register access
  logic        reg_access;
  logic [9:0]  reg_address;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_hold;
  logic [31:0] reg_rdata;

  wpe_ahb_slave u_ahb (
    .hclk         (hclk),
    .hrst_n       (ahb_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .reg_access   (reg_access),
    .reg_address  (reg_address),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_hold     (reg_hold),
    .reg_rdata    (reg_rdata)
  );

  // Register file
  logic [3:0][7:0] weight_delta;
  logic [3:0][7:0] weight_offset;
  logic [2:0]      log2_denom;
  logic [9:0]      pic_w;
  logic [12:0]     pic_h;
  logic [5:0]      reg_w;
  logic [8:0]      reg_h;
  logic [1:0]      stats_slot;
  logic            stats_busy;
  logic            picture_done;
  logic            rb_req;
  logic [3:0]      rb_macro;
  logic [7:0]      rb_addr;
  logic            rb_done;
  logic [63:0]     rb_data;
  logic            solve_start;
  logic [3:0]      solve_mask;
  logic [7:0]      ratio_lo;
  logic [7:0]      ratio_hi;
  logic            solver_busy;
  logic            solve_error;
  logic            weight_wr;
  logic [1:0]      weight_wr_index;
  logic [7:0]      weight_wr_delta;
  logic [7:0]      weight_wr_offset;
  logic            denom_wr;
  logic [2:0]      denom_wr_value;
  logic            dmax_wr;
  logic [1:0]      dmax_wr_index;
  logic [2:0]      dmax_wr_value;

  wpe_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (reg_access),
    .address         (reg_address),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .hold            (reg_hold),
    .rdata           (reg_rdata),
    .weight_delta    (weight_delta),
    .weight_offset   (weight_offset),
    .log2_denom      (log2_denom),
    .pic_w           (pic_w),
    .pic_h           (pic_h),
    .reg_w           (reg_w),
    .reg_h           (reg_h),
    .stats_slot      (stats_slot),
    .stats_busy      (stats_busy),
    .picture_done    (picture_done),
    .rb_req          (rb_req),
    .rb_macro        (rb_macro),
    .rb_addr         (rb_addr),
    .rb_done         (rb_done),
    .rb_data         (rb_data),
    .solve_start     (solve_start),
    .solve_mask      (solve_mask),
    .ratio_lo        (ratio_lo),
    .ratio_hi        (ratio_hi),
    .solver_busy     (solver_busy),
    .solve_error     (solve_error),
    .weight_wr       (weight_wr),
    .weight_wr_index (weight_wr_index),
    .weight_wr_delta (weight_wr_delta),
    .weight_wr_offset(weight_wr_offset),
    .denom_wr        (denom_wr),
    .denom_wr_value  (denom_wr_value),
    .dmax_wr         (dmax_wr),
    .dmax_wr_index   (dmax_wr_index),
    .dmax_wr_value   (dmax_wr_value)
  );

  // Statistics and solver
  logic        sol_rd_req;
  logic [3:0]  sol_rd_macro;
  logic [7:0]  sol_rd_addr;
  logic        sol_rd_gnt;
  logic        sol_rd_valid;
  logic [61:0] sol_rd_data;

  wpe_stats u_stats (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .pic_valid   (pic_valid),
    .pic_ready   (pic_ready),
    .pic_sof     (pic_sof),
    .pic_data    (pic_data),
    .pic_w       (pic_w),
    .pic_h       (pic_h),
    .reg_w       (reg_w),
    .reg_h       (reg_h),
    .stats_slot  (stats_slot),
    .stats_busy  (stats_busy),
    .picture_done(picture_done),
    .rb_req      (rb_req),
    .rb_macro    (rb_macro),
    .rb_addr     (rb_addr),
    .rb_done     (rb_done),
    .rb_data     (rb_data),
    .sol_rd_req  (sol_rd_req),
    .sol_rd_macro(sol_rd_macro),
    .sol_rd_addr (sol_rd_addr),
    .sol_rd_gnt  (sol_rd_gnt),
    .sol_rd_valid(sol_rd_valid),
    .sol_rd_data (sol_rd_data)
  );

  wpe_solver u_solver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .solve_start     (solve_start),
    .solve_mask      (solve_mask),
    .stats_slot      (stats_slot),
    .ratio_lo        (ratio_lo),
    .ratio_hi        (ratio_hi),
    .pic_w           (pic_w),
    .pic_h           (pic_h),
    .reg_w           (reg_w),
    .reg_h           (reg_h),
    .solver_busy     (solver_busy),
    .solve_error     (solve_error),
    .weight_wr       (weight_wr),
    .weight_wr_index (weight_wr_index),
    .weight_wr_delta (weight_wr_delta),
    .weight_wr_offset(weight_wr_offset),
    .denom_wr        (denom_wr),
    .denom_wr_value  (denom_wr_value),
    .dmax_wr         (dmax_wr),
    .dmax_wr_index   (dmax_wr_index),
    .dmax_wr_value   (dmax_wr_value),
    .sol_rd_req      (sol_rd_req),
    .sol_rd_macro    (sol_rd_macro),
    .sol_rd_addr     (sol_rd_addr),
    .sol_rd_gnt      (sol_rd_gnt),
    .sol_rd_valid    (sol_rd_valid),
    .sol_rd_data     (sol_rd_data)
  );

  // Dispatch
  logic [ENGINES-1:0]             assign_valid;
  logic                           assign_ctx;
  logic [2:0]                     assign_order;
  logic [1:0][6:0]                assign_y;
  logic [1:0][3:0]                assign_column;
  logic [1:0][3:0]                assign_offset;
  logic                           assign_ctu_buf;
  logic [1:0]                     assign_bx;
  logic [1:0]                     assign_by;
  logic [1:0][8:0]                assign_weight;
  logic [10:0]                    assign_offset_sum;
  logic [2:0]                     assign_denom;
  logic [ENGINES-1:0][5:0]        engine_remaining;
  logic [ENGINES-1:0]             engine_reserved;
  logic [ENGINES-1:0][1:0]        engine_ctx_busy;
  logic [ENGINES-1:0]             engine_finish;
  logic [ENGINES-1:0][COST_W-1:0] engine_cost;
  logic [ENGINES-1:0]             engine_final_ctx;
  logic [ENGINES-1:0][2:0]        engine_final_order;
  logic [1:0][COST_W-1:0]         threshold;

  wpe_dispatch #(
    .ENGINES(ENGINES)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_data         (cand_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .weight_delta      (weight_delta),
    .weight_offset     (weight_offset),
    .log2_denom        (log2_denom),
    .assign_valid      (assign_valid),
    .assign_ctx        (assign_ctx),
    .assign_order      (assign_order),
    .assign_y          (assign_y),
    .assign_column     (assign_column),
    .assign_offset     (assign_offset),
    .assign_ctu_buf    (assign_ctu_buf),
    .assign_bx         (assign_bx),
    .assign_by         (assign_by),
    .assign_weight     (assign_weight),
    .assign_offset_sum (assign_offset_sum),
    .assign_denom      (assign_denom),
    .engine_remaining  (engine_remaining),
    .engine_reserved   (engine_reserved),
    .engine_ctx_busy   (engine_ctx_busy),
    .engine_finish     (engine_finish),
    .engine_cost       (engine_cost),
    .engine_final_ctx  (engine_final_ctx),
    .engine_final_order(engine_final_order),
    .threshold         (threshold)
  );

  // Engines
  logic [ENGINES-1:0]                      req_valid;
  logic [ENGINES-1:0][1:0]                 req_l0_valid;
  logic [ENGINES-1:0][1:0][2:0]            req_l0_bank;
  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0] req_l0_addr;
  logic [ENGINES-1:0][3:0]                 req_l0_offset;
  logic [ENGINES-1:0][1:0]                 req_l1_valid;
  logic [ENGINES-1:0][1:0][2:0]            req_l1_bank;
  logic [ENGINES-1:0][1:0][WIN_ADDR_W-1:0] req_l1_addr;
  logic [ENGINES-1:0][3:0]                 req_l1_offset;
  logic [ENGINES-1:0]                      req_ctu_valid;
  logic [ENGINES-1:0][2:0]                 req_ctu_macro;
  logic [ENGINES-1:0][CTU_ADDR_W-1:0]      req_ctu_addr;
  logic [ENGINES-1:0]                      grant;
  logic [ENGINES-1:0]                      rd_valid;
  logic [ENGINES-1:0][RUN_W-1:0]           rd_l0;
  logic [ENGINES-1:0][RUN_W-1:0]           rd_l1;
  logic [ENGINES-1:0]                      rd_ctu_valid;
  logic [ENGINES-1:0][CTU_DATA_W-1:0]      rd_ctu;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    wpe_engine u_engine (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .assign_valid     (assign_valid[e]),
      .assign_ctx       (assign_ctx),
      .assign_order     (assign_order),
      .assign_y         (assign_y),
      .assign_column    (assign_column),
      .assign_offset    (assign_offset),
      .assign_ctu_buf   (assign_ctu_buf),
      .assign_bx        (assign_bx),
      .assign_by        (assign_by),
      .assign_weight    (assign_weight),
      .assign_offset_sum(assign_offset_sum),
      .assign_denom     (assign_denom),
      .remaining        (engine_remaining[e]),
      .reserved         (engine_reserved[e]),
      .ctx_busy         (engine_ctx_busy[e]),
      .threshold        (threshold),
      // The dispatch counts pairs in flight through ctx_busy and has no use for drop
      /* verilator lint_off PINCONNECTEMPTY */
      .drop             (),
      /* verilator lint_on PINCONNECTEMPTY */
      .finish           (engine_finish[e]),
      .cost             (engine_cost[e]),
      .final_ctx        (engine_final_ctx[e]),
      .final_order      (engine_final_order[e]),
      .req_valid        (req_valid[e]),
      .req_l0_valid     (req_l0_valid[e]),
      .req_l0_bank      (req_l0_bank[e]),
      .req_l0_addr      (req_l0_addr[e]),
      .req_l0_offset    (req_l0_offset[e]),
      .req_l1_valid     (req_l1_valid[e]),
      .req_l1_bank      (req_l1_bank[e]),
      .req_l1_addr      (req_l1_addr[e]),
      .req_l1_offset    (req_l1_offset[e]),
      .req_ctu_valid    (req_ctu_valid[e]),
      .req_ctu_macro    (req_ctu_macro[e]),
      .req_ctu_addr     (req_ctu_addr[e]),
      .grant            (grant[e]),
      .rd_valid         (rd_valid[e]),
      .rd_l0            (rd_l0[e]),
      .rd_l1            (rd_l1[e]),
      .rd_ctu_valid     (rd_ctu_valid[e]),
      .rd_ctu           (rd_ctu[e])
    );
  end

  // Crossbar and window buffers
  logic [WIN_BANKS-1:0]                 l0_rd_en;
  logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0] l0_rd_addr;
  logic [WIN_BANKS-1:0]                 l1_rd_en;
  logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0] l1_rd_addr;
  logic [CTU_TOTAL-1:0]                 ctu_rd_en;
  logic [CTU_TOTAL-1:0][CTU_ADDR_W-1:0] ctu_rd_addr;
  logic [WIN_BANKS-1:0]                 l0_wr_en;
  logic [WIN_BANKS-1:0]                 l1_wr_en;
  logic [CTU_TOTAL-1:0]                 ctu_wr_en;
  logic [WIN_BANKS-1:0][WIN_DATA_W-1:0] l0_rd_data;
  logic [WIN_BANKS-1:0][WIN_DATA_W-1:0] l1_rd_data;
  logic [CTU_TOTAL-1:0][CTU_DATA_W-1:0] ctu_rd_data;

  wpe_xbar #(
    .ENGINES(ENGINES)
  ) u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_l0_valid (req_l0_valid),
    .req_l0_bank  (req_l0_bank),
    .req_l0_addr  (req_l0_addr),
    .req_l0_offset(req_l0_offset),
    .req_l1_valid (req_l1_valid),
    .req_l1_bank  (req_l1_bank),
    .req_l1_addr  (req_l1_addr),
    .req_l1_offset(req_l1_offset),
    .req_ctu_valid(req_ctu_valid),
    .req_ctu_macro(req_ctu_macro),
    .req_ctu_addr (req_ctu_addr),
    .grant        (grant),
    .rd_valid     (rd_valid),
    .rd_l0        (rd_l0),
    .rd_l1        (rd_l1),
    .rd_ctu_valid (rd_ctu_valid),
    .rd_ctu       (rd_ctu),
    .l0_rd_en     (l0_rd_en),
    .l0_rd_addr   (l0_rd_addr),
    .l1_rd_en     (l1_rd_en),
    .l1_rd_addr   (l1_rd_addr),
    .ctu_rd_en    (ctu_rd_en),
    .ctu_rd_addr  (ctu_rd_addr),
    .l0_wr_en     (l0_wr_en),
    .l1_wr_en     (l1_wr_en),
    .ctu_wr_en    (ctu_wr_en),
    .l0_rd_data   (l0_rd_data),
    .l1_rd_data   (l1_rd_data),
    .ctu_rd_data  (ctu_rd_data)
  );

  wpe_winbuf u_winbuf (
    .clk         (clk),
    .rst_n      (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_dest   (win_dest),
    .win_addr   (win_addr),
    .win_data   (win_data),
    .l0_rd_en   (l0_rd_en),
    .l0_rd_addr (l0_rd_addr),
    .l1_rd_en   (l1_rd_en),
    .l1_rd_addr (l1_rd_addr),
    .ctu_rd_en  (ctu_rd_en),
    .ctu_rd_addr(ctu_rd_addr),
    .l0_wr_en   (l0_wr_en),
    .l1_wr_en   (l1_wr_en),
    .ctu_wr_en  (ctu_wr_en),
    .l0_rd_data (l0_rd_data),
    .l1_rd_data (l1_rd_data),
    .ctu_rd_data(ctu_rd_data)
  );

endmodule
