// Read requests of one engine. The block is walked row-major in 32 positions
// (row i = position / 2, half h = position % 2, samples 8h..8h+7), and the
// position advances only in a granted cycle. The request registers drive the
// central grant directly, so the next position's request is always ready
// before the grant of the current one arrives.
module wpe_engine_address
  import wpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Pair control
  input  logic                       start,
  input  logic                       stop,
  input  logic [1:0][6:0]            start_y,
  input  logic [1:0][3:0]            start_column,
  input  logic [1:0][3:0]            start_offset,
  input  logic                       start_ctu_buf,
  input  logic [1:0]                 start_bx,
  input  logic [1:0]                 start_by,
  output logic [4:0]                 position,
  output logic                       last_position,
  output logic [5:0]                 remaining,

  // Requests to the central grant
  output logic                       req_valid,
  output logic [1:0]                 req_l0_valid,
  output logic [1:0][2:0]            req_l0_bank,
  output logic [1:0][WIN_ADDR_W-1:0] req_l0_addr,
  output logic [3:0]                 req_l0_offset,
  output logic [1:0]                 req_l1_valid,
  output logic [1:0][2:0]            req_l1_bank,
  output logic [1:0][WIN_ADDR_W-1:0] req_l1_addr,
  output logic [3:0]                 req_l1_offset,
  output logic                       req_ctu_valid,
  output logic [2:0]                 req_ctu_macro,
  output logic [CTU_ADDR_W-1:0]      req_ctu_addr,
  input  logic                       grant
);

  // Word columns of one list for both halves of a block row
  typedef struct packed {
    logic [6:0]      y;
    logic [1:0][3:0] column;
    logic [1:0][3:0] offset;
    logic [1:0]      second;
    logic [1:0]      column_next_high;
  } list_plan_t;

  typedef struct packed {
    logic                       second;
    logic [1:0][2:0]            bank;
    logic [1:0][WIN_ADDR_W-1:0] addr;
    logic [3:0]                 offset;
  } list_request_t;

  function automatic list_plan_t plan_list(input logic [6:0] y, input logic [3:0] column,
                                           input logic [3:0] offset);
    list_plan_t plan;
    plan.y = y;
    plan.column[0] = column;
    plan.offset[0] = offset;
    if (offset >= 4'd4) begin
      plan.column[1] = column + 4'd1;
      plan.offset[1] = offset - 4'd4;
    end else begin
      plan.column[1] = column;
      plan.offset[1] = offset + 4'd8;
    end
    // Column 15 never needs a second word, so c >= 7 gives (c + 1) div 8
    for (int h = 0; h < 2; h++) begin
      plan.second[h] = plan.offset[h] > 4'd4;
      plan.column_next_high[h] = plan.column[h] >= 4'd7;
    end
    return plan;
  endfunction

  // Word (row r, column c) lies in bank (c + 2r) mod 8 at address 2r + c div 8
  function automatic list_request_t request_list(input list_plan_t plan, input logic [3:0] row_in_block,
                                                 input logic half);
    list_request_t request;
    logic [6:0] row;
    row = plan.y + 7'(row_in_block);
    request.second = plan.second[half];
    request.bank[0] = plan.column[half][2:0] + {row[1:0], 1'b0};
    request.bank[1] = request.bank[0] + 3'd1;
    request.addr[0] = {row, plan.column[half][3]};
    request.addr[1] = {row, plan.column_next_high[half]};
    request.offset = plan.offset[half];
    return request;
  endfunction

  // Pair plan, loaded at start
  list_plan_t [1:0] start_plan;
  list_plan_t [1:0] plan_q;
  logic             ctu_buf_q;
  logic [1:0]       bx_q;
  logic [1:0]       by_q;
  logic             plan_clk;

  for (genvar list = 0; list < 2; list++) begin : g_plan
    assign start_plan[list] = plan_list(start_y[list], start_column[list], start_offset[list]);
  end

  wpe_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_q <= start_plan;
    ctu_buf_q <= start_ctu_buf;
    bx_q <= start_bx;
    by_q <= start_by;
  end

  // Request of the following position
  logic [4:0]          position_q;
  logic [4:0]          following;
  logic [3:0]          row_in_block;
  logic                half;
  list_request_t [1:0] following_request;
  list_request_t [1:0] first_request;

  assign following = position_q + 5'd1;
  assign row_in_block = following[4:1];
  assign half = following[0];

  for (genvar list = 0; list < 2; list++) begin : g_request
    assign following_request[list] = request_list(plan_q[list], row_in_block, half);
    assign first_request[list] = request_list(start_plan[list], 4'd0, 1'b0);
  end

  // Request registers
  logic [1:0][1:0][2:0]            bank_q;
  logic [1:0][1:0][WIN_ADDR_W-1:0] addr_q;
  logic [1:0][3:0]                 offset_q;
  logic [2:0]            ctu_macro_q;
  logic [CTU_ADDR_W-1:0] ctu_addr_q;
  logic                  valid_q;
  logic [1:0][1:0]       word_valid_q;
  logic                  ctu_valid_q;
  logic [5:0]            remaining_q;
  logic                  advance;

  assign advance = valid_q & grant;
  assign last_position = position_q == 5'd31;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int list = 0; list < 2; list++) begin
        bank_q[list] <= first_request[list].bank;
        addr_q[list] <= first_request[list].addr;
        offset_q[list] <= first_request[list].offset;
      end
      ctu_macro_q <= {start_ctu_buf, start_bx};
      ctu_addr_q <= {start_by, 4'd0};
      position_q <= 5'd0;
    end else if (advance && !last_position) begin
      for (int list = 0; list < 2; list++) begin
        bank_q[list] <= following_request[list].bank;
        addr_q[list] <= following_request[list].addr;
        offset_q[list] <= following_request[list].offset;
      end
      ctu_macro_q <= {ctu_buf_q, bx_q + row_in_block[1:0]};
      ctu_addr_q <= {by_q, row_in_block};
      position_q <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      word_valid_q <= '0;
      ctu_valid_q <= 1'b0;
      remaining_q <= '0;
    end else if (start) begin
      valid_q <= 1'b1;
      word_valid_q <= {first_request[1].second, 1'b1, first_request[0].second, 1'b1};
      ctu_valid_q <= 1'b1;
      remaining_q <= 6'd32;
    end else if (stop || (advance && last_position)) begin
      valid_q <= 1'b0;
      word_valid_q <= '0;
      ctu_valid_q <= 1'b0;
      remaining_q <= '0;
    end else if (advance) begin
      word_valid_q <= {following_request[1].second, 1'b1, following_request[0].second, 1'b1};
      ctu_valid_q <= !half;
      remaining_q <= remaining_q - 6'd1;
    end
  end

  assign position = position_q;
  assign remaining = remaining_q;

  assign req_valid = valid_q;
  assign req_l0_valid = word_valid_q[0];
  assign req_l0_bank = bank_q[0];
  assign req_l0_addr = addr_q[0];
  assign req_l0_offset = offset_q[0];
  assign req_l1_valid = word_valid_q[1];
  assign req_l1_bank = bank_q[1];
  assign req_l1_addr = addr_q[1];
  assign req_l1_offset = offset_q[1];
  assign req_ctu_valid = ctu_valid_q;
  assign req_ctu_macro = ctu_macro_q;
  assign req_ctu_addr = ctu_addr_q;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (remaining_q == (valid_q ? 6'd32 - 6'(position_q) : 6'd0));
    end
  end

endmodule
