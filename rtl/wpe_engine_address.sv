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
  input  logic                       next_valid,
  input  logic                       stop,
  output logic                       start,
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
    logic [6:0]                 row;
    logic [1:0]                 column_high;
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
    request.row = row;
    request.column_high = {plan.column_next_high[half], plan.column[half][3]};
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
  typedef struct packed {
    logic                            valid;
    logic [1:0]                      second;
    logic                            ctu_valid;
    logic [5:0]                      remaining;
    logic [4:0]                      position;
    logic [1:0][1:0][2:0]            bank;
    logic [1:0][6:0]                 row;
    logic [1:0][1:0]                 column_high;
    logic [1:0][3:0]                 offset;
    logic [2:0]                      ctu_macro;
    logic [CTU_ADDR_W-1:0]           ctu_addr;
  } request_state_t;

  request_state_t      state_q;
  request_state_t      first_state;
  request_state_t      following_state;
  request_state_t      idle_state;
  request_state_t      granted_state;
  request_state_t      held_state;
  request_state_t      state_next;
  logic [4:0]          following;
  logic [3:0]          row_in_block;
  logic                half;
  list_request_t [1:0] following_request;
  list_request_t [1:0] first_request;

  assign following = state_q.position + 5'd1;
  assign row_in_block = following[4:1];
  assign half = following[0];

  for (genvar list = 0; list < 2; list++) begin : g_request
    assign following_request[list] = request_list(plan_q[list], row_in_block, half);
    assign first_request[list] = request_list(start_plan[list], 4'd0, 1'b0);
  end

  always_comb begin
    first_state.valid = 1'b1;
    first_state.ctu_valid = 1'b1;
    first_state.remaining = 6'd32;
    first_state.position = 5'd0;
    first_state.ctu_macro = {start_ctu_buf, start_bx};
    first_state.ctu_addr = {start_by, 4'd0};
    following_state.valid = 1'b1;
    following_state.ctu_valid = ~half;
    following_state.remaining = state_q.remaining - 6'd1;
    following_state.position = following;
    following_state.ctu_macro = {ctu_buf_q, bx_q + row_in_block[1:0]};
    following_state.ctu_addr = {by_q, row_in_block};
    for (int list = 0; list < 2; list++) begin
      first_state.second[list] = first_request[list].second;
      first_state.bank[list] = first_request[list].bank;
      first_state.row[list] = first_request[list].row;
      first_state.column_high[list] = first_request[list].column_high;
      first_state.offset[list] = first_request[list].offset;
      following_state.second[list] = following_request[list].second;
      following_state.bank[list] = following_request[list].bank;
      following_state.row[list] = following_request[list].row;
      following_state.column_high[list] = following_request[list].column_high;
      following_state.offset[list] = following_request[list].offset;
    end
    idle_state = state_q;
    idle_state.valid = 1'b0;
    idle_state.second = '0;
    idle_state.ctu_valid = 1'b0;
    idle_state.remaining = '0;
  end

  // The grant and the drop compare arrive late in the cycle, so every outcome
  // is prepared beforehand and those two only select. A stopped pair hands
  // over to the waiting pair whether or not its last request was granted.
  logic           start_granted;
  logic           start_held;
  request_state_t stopped_state;

  assign last_position = state_q.position == 5'd31;
  assign start_granted = next_valid & last_position;
  assign start_held = next_valid & ~state_q.valid;

  always_comb begin
    stopped_state = next_valid ? first_state : idle_state;
    if (last_position) begin
      granted_state = stopped_state;
    end else begin
      granted_state = following_state;
    end
    held_state = start_held ? first_state : state_q;
    if (stop) begin
      state_next = stopped_state;
    end else if (grant && state_q.valid) begin
      state_next = granted_state;
    end else begin
      state_next = held_state;
    end
  end

  always_comb begin
    if (stop) begin
      start = next_valid;
    end else if (grant && state_q.valid) begin
      start = start_granted;
    end else begin
      start = start_held;
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    state_q.position <= state_next.position;
    state_q.bank <= state_next.bank;
    state_q.row <= state_next.row;
    state_q.column_high <= state_next.column_high;
    state_q.offset <= state_next.offset;
    state_q.ctu_macro <= state_next.ctu_macro;
    state_q.ctu_addr <= state_next.ctu_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q.valid <= 1'b0;
      state_q.second <= '0;
      state_q.ctu_valid <= 1'b0;
      state_q.remaining <= '0;
    end else begin
      state_q.valid <= state_next.valid;
      state_q.second <= state_next.second;
      state_q.ctu_valid <= state_next.ctu_valid;
      state_q.remaining <= state_next.remaining;
    end
  end

  assign position = state_q.position;
  assign remaining = state_q.remaining;

  assign req_valid = state_q.valid;
  assign req_l0_valid = {state_q.second[0], state_q.valid};
  assign req_l0_bank = state_q.bank[0];
  // Both words of a list lie in the same window row, so they share its address bits
  assign req_l0_addr[0] = {state_q.row[0], state_q.column_high[0][0]};
  assign req_l0_addr[1] = {state_q.row[0], state_q.column_high[0][1]};
  assign req_l0_offset = state_q.offset[0];
  assign req_l1_valid = {state_q.second[1], state_q.valid};
  assign req_l1_bank = state_q.bank[1];
  assign req_l1_addr[0] = {state_q.row[1], state_q.column_high[1][0]};
  assign req_l1_addr[1] = {state_q.row[1], state_q.column_high[1][1]};
  assign req_l1_offset = state_q.offset[1];
  assign req_ctu_valid = state_q.ctu_valid;
  assign req_ctu_macro = state_q.ctu_macro;
  assign req_ctu_addr = state_q.ctu_addr;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (state_q.remaining == (state_q.valid ? 6'd32 - 6'(state_q.position) : 6'd0));
    end
  end

endmodule
