# A1: STATUS.solve_ignored and the new ID, against the A1 directed tests
run +test=ahb +then=a1_status

# Set term
mutant set_without_busy wpe_regs.sv
- if (solve_write && solver_busy) begin
+ if (solve_write) begin

mutant set_without_write wpe_regs.sv
- if (solve_write && solver_busy) begin
+ if (solver_busy) begin

mutant set_when_idle wpe_regs.sv
- if (solve_write && solver_busy) begin
+ if (solve_write && !solver_busy) begin

mutant set_on_any_write wpe_regs.sv
- if (solve_write && solver_busy) begin
+ if (write_strobe && solver_busy) begin

mutant set_value_low wpe_regs.sv
- solve_ignored_q <= 1'b1;
+ solve_ignored_q <= 1'b0;

# Clear term
mutant clear_on_bit_3 wpe_regs.sv
- end else if (status_write && wdata[4]) begin
+ end else if (status_write && wdata[3]) begin

mutant clear_on_bit_5 wpe_regs.sv
- end else if (status_write && wdata[4]) begin
+ end else if (status_write && wdata[5]) begin

mutant clear_on_any_status_write wpe_regs.sv
- end else if (status_write && wdata[4]) begin
+ end else if (status_write) begin

mutant clear_on_any_write wpe_regs.sv
- end else if (status_write && wdata[4]) begin
+ end else if (wdata[4]) begin

mutant clear_on_solve_start wpe_regs.sv
- end else if (status_write && wdata[4]) begin
+ end else if ((status_write && wdata[4]) || solve_begin) begin

mutant clear_value_high wpe_regs.sv
- solve_ignored_q <= 1'b0;\n      end\n      if (readback_begin)
+ solve_ignored_q <= 1'b1;\n      end\n      if (readback_begin)

# Core reset
mutant reset_lost wpe_regs.sv
- solve_ignored_q <= 1'b0;\n      readback_pending_q
+ readback_pending_q

mutant reset_value_high wpe_regs.sv
- solve_ignored_q <= 1'b0;\n      readback_pending_q
+ solve_ignored_q <= 1'b1;\n      readback_pending_q

mutant regs_on_ahb_reset wpe.sv
- wpe_regs u_regs (\n    .clk             (clk),\n    .rst_n           (core_rst_n),
+ wpe_regs u_regs (\n    .clk             (clk),\n    .rst_n           (ahb_rst_n),

# Read select
mutant read_solver_busy wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[4] = solver_busy;

mutant read_picture_done wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[4] = picture_done_q;

mutant read_inverted wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[4] = !solve_ignored_q;

mutant read_zero wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[4] = 1'b0;

mutant read_in_denom wpe_regs.sv
- rdata[3] = picture_done_q;\n        rdata[4] = solve_ignored_q;\n      end\n      RATIO[11:2]: begin\n        rdata[7:0] = ratio_lo_q;\n        rdata[15:8] = ratio_hi_q;\n      end\n      DENOM[11:2]: begin\n        rdata[2:0] = log2_denom_q;
+ rdata[3] = picture_done_q;\n      end\n      RATIO[11:2]: begin\n        rdata[7:0] = ratio_lo_q;\n        rdata[15:8] = ratio_hi_q;\n      end\n      DENOM[11:2]: begin\n        rdata[2:0] = log2_denom_q;\n        rdata[4] = solve_ignored_q;

# STATUS bit position
mutant status_bit_2 wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[2] = solve_ignored_q;

mutant status_bit_3 wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[3] = solve_ignored_q;

mutant status_bit_5 wpe_regs.sv
- rdata[4] = solve_ignored_q;
+ rdata[5] = solve_ignored_q;

# Base terms next to the change
mutant picture_done_clear_on_bit_4 wpe_regs.sv
- end else if (status_write && wdata[3]) begin
+ end else if (status_write && wdata[4]) begin

# ID bits
mutant id_bit_00 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4503;

mutant id_bit_01 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4500;

mutant id_bit_02 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4506;

mutant id_bit_03 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_450A;

mutant id_bit_04 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4512;

mutant id_bit_05 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4522;

mutant id_bit_06 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4542;

mutant id_bit_07 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4582;

mutant id_bit_08 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4402;

mutant id_bit_09 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4702;

mutant id_bit_10 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4102;

mutant id_bit_11 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_4D02;

mutant id_bit_12 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_5502;

mutant id_bit_13 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_6502;

mutant id_bit_14 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_0502;

mutant id_bit_15 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5750_C502;

mutant id_bit_16 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5751_4502;

mutant id_bit_17 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5752_4502;

mutant id_bit_18 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5754_4502;

mutant id_bit_19 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5758_4502;

mutant id_bit_20 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5740_4502;

mutant id_bit_21 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5770_4502;

mutant id_bit_22 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5710_4502;

mutant id_bit_23 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h57D0_4502;

mutant id_bit_24 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5650_4502;

mutant id_bit_25 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5550_4502;

mutant id_bit_26 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5350_4502;

mutant id_bit_27 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h5F50_4502;

mutant id_bit_28 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h4750_4502;

mutant id_bit_29 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h7750_4502;

mutant id_bit_30 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'h1750_4502;

mutant id_bit_31 wpe_ahb_slave.sv
- localparam logic [31:0] ID_VALUE = 32'h5750_4502;
+ localparam logic [31:0] ID_VALUE = 32'hD750_4502;
