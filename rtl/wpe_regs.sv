// Core register file.
// Accesses arrive from the register crossing, one at a time, and read data is returned in the
// access cycle. The configuration registers sit behind one clock gate that opens only for a
// write or a solver update. A STATS_ADDR write starts a read-back from the statistics unit, and
// until it is answered the crossing is held on the read-back registers.
module wpe_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // register access
  input  logic            access,
  input  logic [9:0]      address,
  input  logic            write,
  // No register field lies in bits 31:29
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            hold,
  output logic [31:0]     rdata,

  // weight table to dispatch
  output logic [3:0][7:0] weight_delta,
  output logic [3:0][7:0] weight_offset,
  output logic [2:0]      log2_denom,

  // statistics
  output logic [9:0]      pic_w,
  output logic [12:0]     pic_h,
  output logic [5:0]      reg_w,
  output logic [8:0]      reg_h,
  output logic [1:0]      stats_slot,
  input  logic            stats_busy,
  input  logic            picture_done,
  output logic            rb_req,
  output logic [3:0]      rb_macro,
  output logic [7:0]      rb_addr,
  input  logic            rb_done,
  input  logic [63:0]     rb_data,

  // solver
  output logic            solve_start,
  output logic [3:0]      solve_mask,
  output logic [7:0]      ratio_lo,
  output logic [7:0]      ratio_hi,
  input  logic            solver_busy,
  input  logic            solve_error,
  input  logic            weight_wr,
  input  logic [1:0]      weight_wr_index,
  input  logic [7:0]      weight_wr_delta,
  input  logic [7:0]      weight_wr_offset,
  input  logic            denom_wr,
  input  logic [2:0]      denom_wr_value,
  input  logic            dmax_wr,
  input  logic [1:0]      dmax_wr_index,
  input  logic [2:0]      dmax_wr_value
);

  localparam logic [11:0] PIC_SIZE = 12'h100;
  localparam logic [11:0] REGION = 12'h104;
  localparam logic [11:0] STATS_SLOT = 12'h108;
  localparam logic [11:0] STATUS = 12'h10C;
  localparam logic [11:0] RATIO = 12'h110;
  localparam logic [11:0] SOLVE = 12'h114;
  localparam logic [11:0] DENOM = 12'h118;
  localparam logic [11:0] WEIGHT_0 = 12'h120;
  localparam logic [11:0] WEIGHT_1 = 12'h124;
  localparam logic [11:0] WEIGHT_2 = 12'h128;
  localparam logic [11:0] WEIGHT_3 = 12'h12C;
  localparam logic [11:0] STATS_ADDR = 12'h130;
  localparam logic [11:0] STATS_LO = 12'h134;
  localparam logic [11:0] STATS_HI = 12'h138;
  localparam logic [11:0] DMAX = 12'h13C;

  localparam logic [7:0] RATIO_LO_RESET = 8'h30;
  localparam logic [7:0] RATIO_HI_RESET = 8'h55;

  logic            write_strobe;
  logic            pic_size_write;
  logic            region_write;
  logic            slot_write;
  logic            status_write;
  logic            ratio_write;
  logic            solve_write;
  logic            denom_write;
  logic            weight_write;
  logic            stats_addr_write;
  logic            solve_begin;
  logic            readback_begin;
  logic            readback_area;

  logic            config_load;
  logic            config_clk;
  logic [9:0]      pic_w_q;
  logic [12:0]     pic_h_q;
  logic [5:0]      reg_w_q;
  logic [8:0]      reg_h_q;
  logic [1:0]      stats_slot_q;
  logic [7:0]      ratio_lo_q;
  logic [7:0]      ratio_hi_q;
  logic [3:0]      solve_mask_q;
  logic [2:0]      log2_denom_q;
  logic [3:0][7:0] delta_q;
  logic [3:0][7:0] offset_q;
  logic [7:0]      readback_address_q;
  logic [1:0]      readback_macro_q;
  logic [1:0]      readback_slot_q;
  logic [3:0][2:0] dmax_q;

  logic            picture_done_q;
  logic            readback_pending_q;
  logic            rb_req_q;
  logic            solve_start_q;

  // Write decode
  assign write_strobe = access && write;
  assign pic_size_write = write_strobe && address == PIC_SIZE[11:2];
  assign region_write = write_strobe && address == REGION[11:2];
  assign slot_write = write_strobe && address == STATS_SLOT[11:2];
  assign status_write = write_strobe && address == STATUS[11:2];
  assign ratio_write = write_strobe && address == RATIO[11:2];
  assign solve_write = write_strobe && address == SOLVE[11:2];
  assign denom_write = write_strobe && address == DENOM[11:2];
  assign weight_write = write_strobe && address[9:2] == WEIGHT_0[11:4];
  assign stats_addr_write = write_strobe && address == STATS_ADDR[11:2];

  assign solve_begin = solve_write && !solver_busy;

  // Macro field 3 names no memory of a slot, so such a write starts no read-back
  assign readback_begin = stats_addr_write && wdata[9:8] != 2'd3;

  // Hold the read-back registers while a read-back is under way
  assign readback_area = address == STATS_ADDR[11:2] || address == STATS_LO[11:2]
      || address == STATS_HI[11:2];
  assign hold = readback_pending_q && readback_area;

  // Configuration registers
  assign config_load = !rst_n || write_strobe || weight_wr || denom_wr || dmax_wr;

  wpe_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      pic_w_q <= '0;
      pic_h_q <= '0;
      reg_w_q <= '0;
      reg_h_q <= '0;
      stats_slot_q <= '0;
      ratio_lo_q <= RATIO_LO_RESET;
      ratio_hi_q <= RATIO_HI_RESET;
      solve_mask_q <= '0;
      log2_denom_q <= '0;
      delta_q <= '0;
      offset_q <= '0;
      readback_address_q <= '0;
      readback_macro_q <= '0;
      readback_slot_q <= '0;
      dmax_q <= '0;
    end else begin
      if (pic_size_write) begin
        pic_w_q <= wdata[9:0];
        pic_h_q <= wdata[28:16];
      end
      if (region_write) begin
        reg_w_q <= wdata[5:0];
        reg_h_q <= wdata[24:16];
      end
      if (slot_write) begin
        stats_slot_q <= wdata[1:0];
      end
      if (ratio_write) begin
        ratio_lo_q <= wdata[7:0];
        ratio_hi_q <= wdata[15:8];
      end
      if (solve_begin) begin
        solve_mask_q <= wdata[3:0];
      end
      if (stats_addr_write) begin
        readback_address_q <= wdata[7:0];
        readback_macro_q <= wdata[9:8];
        readback_slot_q <= wdata[13:12];
      end

      // The solver wins a same-cycle write to the same entry
      for (int k = 0; k < 4; k++) begin
        if (weight_wr && weight_wr_index == k[1:0]) begin
          delta_q[k] <= weight_wr_delta;
          offset_q[k] <= weight_wr_offset;
        end else if (weight_write && address[1:0] == k[1:0]) begin
          delta_q[k] <= wdata[7:0];
          offset_q[k] <= wdata[15:8];
        end
      end
      if (denom_wr) begin
        log2_denom_q <= denom_wr_value;
      end else if (denom_write) begin
        log2_denom_q <= wdata[2:0];
      end

      if (dmax_wr) begin
        dmax_q[dmax_wr_index] <= dmax_wr_value;
      end
    end
  end

  // Status, read-back and solver start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_done_q <= 1'b0;
      readback_pending_q <= 1'b0;
      rb_req_q <= 1'b0;
      solve_start_q <= 1'b0;
    end else begin
      if (picture_done) begin
        picture_done_q <= 1'b1;
      end else if (status_write && wdata[3]) begin
        picture_done_q <= 1'b0;
      end
      if (readback_begin) begin
        readback_pending_q <= 1'b1;
      end else if (rb_done) begin
        readback_pending_q <= 1'b0;
      end
      rb_req_q <= readback_begin;
      solve_start_q <= solve_begin;
    end
  end

  // Read mux
  always_comb begin
    rdata = '0;
    case (address)
      PIC_SIZE[11:2]: begin
        rdata[9:0] = pic_w_q;
        rdata[28:16] = pic_h_q;
      end
      REGION[11:2]: begin
        rdata[5:0] = reg_w_q;
        rdata[24:16] = reg_h_q;
      end
      STATS_SLOT[11:2]: begin
        rdata[1:0] = stats_slot_q;
      end
      STATUS[11:2]: begin
        rdata[0] = stats_busy;
        rdata[1] = solver_busy;
        rdata[2] = solve_error;
        rdata[3] = picture_done_q;
      end
      RATIO[11:2]: begin
        rdata[7:0] = ratio_lo_q;
        rdata[15:8] = ratio_hi_q;
      end
      DENOM[11:2]: begin
        rdata[2:0] = log2_denom_q;
      end
      WEIGHT_0[11:2]: begin
        rdata[7:0] = delta_q[0];
        rdata[15:8] = offset_q[0];
      end
      WEIGHT_1[11:2]: begin
        rdata[7:0] = delta_q[1];
        rdata[15:8] = offset_q[1];
      end
      WEIGHT_2[11:2]: begin
        rdata[7:0] = delta_q[2];
        rdata[15:8] = offset_q[2];
      end
      WEIGHT_3[11:2]: begin
        rdata[7:0] = delta_q[3];
        rdata[15:8] = offset_q[3];
      end
      STATS_ADDR[11:2]: begin
        rdata[7:0] = readback_address_q;
        rdata[9:8] = readback_macro_q;
        rdata[13:12] = readback_slot_q;
      end
      STATS_LO[11:2]: begin
        rdata = rb_data[31:0];
      end
      STATS_HI[11:2]: begin
        rdata = rb_data[63:32];
      end
      DMAX[11:2]: begin
        rdata[2:0] = dmax_q[0];
        rdata[6:4] = dmax_q[1];
        rdata[10:8] = dmax_q[2];
        rdata[14:12] = dmax_q[3];
      end
      default: begin
        rdata = '0;
      end
    endcase
  end

  // Outputs
  assign weight_delta = delta_q;
  assign weight_offset = offset_q;
  assign log2_denom = log2_denom_q;

  assign pic_w = pic_w_q;
  assign pic_h = pic_h_q;
  assign reg_w = reg_w_q;
  assign reg_h = reg_h_q;
  assign stats_slot = stats_slot_q;
  assign rb_req = rb_req_q;
  assign rb_macro = {readback_slot_q, 1'b0} + {2'b00, readback_slot_q} + {2'b00, readback_macro_q};
  assign rb_addr = readback_address_q;

  assign solve_start = solve_start_q;
  assign solve_mask = solve_mask_q;
  assign ratio_lo = ratio_lo_q;
  assign ratio_hi = ratio_hi_q;

endmodule
