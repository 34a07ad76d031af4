// One evaluation engine: explicit weighted bi-prediction of one vector pair on
// a 16x16 block, eight samples per granted position, with a running SAD that
// drops the pair as soon as it exceeds its context's threshold. A position
// granted in cycle g is multiplied in g+5, rounded in g+6, differenced in g+7,
// accumulated in g+8 and compared in g+9. A second pair may wait in the next
// pair register and starts in the cycle after the last grant of the current one.
module wpe_engine
  import wpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Pair from the dispatch
  input  logic                       assign_valid,
  input  logic                       assign_ctx,
  input  logic [2:0]                 assign_order,
  input  logic [1:0][6:0]            assign_y,
  input  logic [1:0][3:0]            assign_column,
  input  logic [1:0][3:0]            assign_offset,
  input  logic                       assign_ctu_buf,
  input  logic [1:0]                 assign_bx,
  input  logic [1:0]                 assign_by,
  input  logic [1:0][8:0]            assign_weight,
  input  logic [10:0]                assign_offset_sum,
  input  logic [2:0]                 assign_denom,

  // State for the dispatch
  output logic [5:0]                 remaining,
  output logic                       reserved,
  output logic [1:0]                 ctx_busy,

  // Drop compare and finished pair
  input  logic [1:0][COST_W-1:0]     threshold,
  output logic                       drop,
  output logic                       finish,
  output logic [COST_W-1:0]          cost,
  output logic                       final_ctx,
  output logic [2:0]                 final_order,

  // Crossbar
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
  input  logic                       grant,
  input  logic                       rd_valid,
  input  logic [8*SAMPLE_W-1:0]      rd_l0,
  input  logic [8*SAMPLE_W-1:0]      rd_l1,
  input  logic                       rd_ctu_valid,
  input  logic [16*SAMPLE_W-1:0]     rd_ctu
);

  localparam int DIGITS = 5;
  localparam int VALUE_W = 21;
  localparam int SUM_W = 13;
  localparam int STAGES = 8;
  localparam int RUN_W = 8 * SAMPLE_W;

  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-2:0] two;
    logic [DIGITS-1:0] negative;
  } booth_t;

  // Radix-4 Booth digits of a 9-bit signed weight. The top digit sees the
  // sign bit twice, so it is never +-2 and has no two flag.
  function automatic booth_t booth_encode(input logic [8:0] weight);
    booth_t digits;
    logic [10:0] bits;
    bits = {weight[8], weight, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digits.one[i] = bits[2*i+1] ^ bits[2*i];
      digits.negative[i] = bits[2*i+2];
    end
    for (int i = 0; i < DIGITS - 1; i++) begin
      digits.two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    end
    return digits;
  endfunction

  // Weight of every negative digit i: +4^i to complete its two's complement,
  // -2^(11+2i) for the sign extension that the partial product rows leave out
  function automatic logic [VALUE_W-1:0] digit_correction(input logic [DIGITS-1:0] negative);
    logic [VALUE_W-1:0] ones;
    ones = '0;
    for (int i = 0; i < DIGITS; i++) begin
      ones[2*i] = negative[i];
    end
    return ones - (ones << 11);
  endfunction

  // Next pair register
  logic                next_valid_q;
  logic                next_ctx_q;
  logic [2:0]          next_order_q;
  logic [1:0][6:0]     next_y_q;
  logic [1:0][3:0]     next_column_q;
  logic [1:0][3:0]     next_offset_q;
  logic                next_ctu_buf_q;
  logic [1:0]          next_bx_q;
  logic [1:0]          next_by_q;
  logic [1:0][8:0]     next_weight_q;
  logic [10:0]         next_offset_sum_q;
  logic [2:0]          next_denom_q;
  logic                next_clk;

  wpe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (assign_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_ctx_q <= assign_ctx;
    next_order_q <= assign_order;
    next_y_q <= assign_y;
    next_column_q <= assign_column;
    next_offset_q <= assign_offset;
    next_ctu_buf_q <= assign_ctu_buf;
    next_bx_q <= assign_bx;
    next_by_q <= assign_by;
    next_weight_q <= assign_weight;
    next_offset_sum_q <= assign_offset_sum;
    next_denom_q <= assign_denom;
  end

  // Pair start
  logic       issuing;
  logic       last_position;
  logic [4:0] position;
  logic       start;
  logic       stop;
  logic       tag_q;
  logic       new_tag;

  assign new_tag = ~tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      tag_q <= 1'b0;
    end else begin
      if (assign_valid) begin
        next_valid_q <= 1'b1;
      end else if (start) begin
        next_valid_q <= 1'b0;
      end
      if (start) begin
        tag_q <= new_tag;
      end
    end
  end

  wpe_engine_address u_address (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .next_valid    (next_valid_q),
    .stop          (stop),
    .start         (start),
    .start_y       (next_y_q),
    .start_column  (next_column_q),
    .start_offset  (next_offset_q),
    .start_ctu_buf (next_ctu_buf_q),
    .start_bx      (next_bx_q),
    .start_by      (next_by_q),
    .position      (position),
    .last_position (last_position),
    .remaining     (remaining),
    .req_valid     (issuing),
    .req_l0_valid  (req_l0_valid),
    .req_l0_bank   (req_l0_bank),
    .req_l0_addr   (req_l0_addr),
    .req_l0_offset (req_l0_offset),
    .req_l1_valid  (req_l1_valid),
    .req_l1_bank   (req_l1_bank),
    .req_l1_addr   (req_l1_addr),
    .req_l1_offset (req_l1_offset),
    .req_ctu_valid (req_ctu_valid),
    .req_ctu_macro (req_ctu_macro),
    .req_ctu_addr  (req_ctu_addr),
    .grant         (grant)
  );

  assign req_valid = issuing;

  // Pair slots, one per tag
  // The slot of a pair stays until the pair after next starts, by which time
  // every position of the old pair has left the pipeline.
  booth_t [1:0]             start_booth;
  logic [VALUE_W-1:0]       start_bias;
  logic [1:0]               slot_ctx_q;
  logic [1:0][2:0]          slot_order_q;
  booth_t [1:0][1:0]        slot_booth_q;
  logic [1:0][VALUE_W-1:0]  slot_bias_q;
  logic [1:0][2:0]          slot_denom_q;

  assign start_booth[0] = booth_encode(next_weight_q[0]);
  assign start_booth[1] = booth_encode(next_weight_q[1]);
  assign start_bias = (VALUE_W'(signed'(next_offset_sum_q)) << next_denom_q)
                    + digit_correction(start_booth[0].negative)
                    + digit_correction(start_booth[1].negative);

  for (genvar t = 0; t < 2; t++) begin : g_slot
    logic               slot_clk;
    logic               ctx_q;
    logic [2:0]         order_q;
    booth_t [1:0]       booth_q;
    logic [VALUE_W-1:0] bias_q;
    logic [2:0]         denom_q;

    wpe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (start && new_tag == 1'(t)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ctx_q <= next_ctx_q;
      order_q <= next_order_q;
      booth_q <= start_booth;
      bias_q <= start_bias;
      denom_q <= next_denom_q;
    end

    assign slot_ctx_q[t] = ctx_q;
    assign slot_order_q[t] = order_q;
    assign slot_booth_q[t] = booth_q;
    assign slot_bias_q[t] = bias_q;
    assign slot_denom_q[t] = denom_q;
  end

  // Position pipeline, stage k holds the position granted k cycles ago
  logic [STAGES:1] item_valid;
  logic [STAGES:1] item_tag;
  logic [5:1]      item_even;
  logic [STAGES:1] item_first;
  logic [STAGES:1] item_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= {item_valid[STAGES-1:1], issuing & grant};
    end
  end

  always_ff @(posedge clk) begin
    item_tag <= {item_tag[STAGES-1:1], tag_q};
    item_even <= {item_even[4:1], ~position[0]};
    item_first <= {item_first[STAGES-1:1], position == 5'd0};
    item_last <= {item_last[STAGES-1:1], last_position};
  end

  // Weights for the multiply, a cycle ahead of the data
  // The Booth flags are held twice, once per four samples, because each one
  // selects eleven bits in every sample it serves.
  booth_t [1:0][1:0]  multiply_booth_q;
  logic [VALUE_W-1:0] multiply_bias_q;
  logic [2:0]         multiply_denom_q;
  logic               weight_clk;

  wpe_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (item_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    multiply_booth_q[0] <= slot_booth_q[item_tag[4]];
    multiply_booth_q[1] <= slot_booth_q[item_tag[4]];
    multiply_bias_q <= slot_bias_q[item_tag[4]];
    multiply_denom_q <= slot_denom_q[item_tag[4]];
  end

  // Multiply
  logic [7:0][VALUE_W-1:0]  product_sum;
  logic [7:0][VALUE_W-1:0]  product_carry;
  logic [7:0][VALUE_W-1:0]  product_sum_q;
  logic [7:0][VALUE_W-1:2]  product_carry_q;
  logic [2:0]               denom_q;
  logic [RUN_W-1:0]         current_next;
  logic [RUN_W-1:0]         current_q;
  logic [RUN_W-1:0]         ctu_upper_q;
  logic                     multiply_clk;
  logic                     ctu_clk;

  for (genvar j = 0; j < 8; j++) begin : g_multiply
    wpe_weight_mul u_weight_mul (
      .sample         ({rd_l1[j*SAMPLE_W +: SAMPLE_W], rd_l0[j*SAMPLE_W +: SAMPLE_W]}),
      .booth_one      ({multiply_booth_q[j/4][1].one, multiply_booth_q[j/4][0].one}),
      .booth_two      ({multiply_booth_q[j/4][1].two, multiply_booth_q[j/4][0].two}),
      .booth_negative ({multiply_booth_q[j/4][1].negative, multiply_booth_q[j/4][0].negative}),
      .bias           (multiply_bias_q),
      .sum            (product_sum[j]),
      .carry          (product_carry[j])
    );
  end

  // The odd position of a row uses the upper half of the CTU word read on the even one
  assign current_next = item_even[5] ? rd_ctu[RUN_W-1:0] : ctu_upper_q;

  wpe_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (item_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  wpe_clock_gate u_ctu_gate (
    .clk         (clk),
    .enable      (item_valid[5] & item_even[5]),
    .test_enable (scan_en),
    .gated_clk   (ctu_clk)
  );

  // The two lowest bits of a carry row out of these trees are always zero
  always_ff @(posedge multiply_clk) begin
    product_sum_q <= product_sum;
    for (int j = 0; j < 8; j++) begin
      product_carry_q[j] <= product_carry[j][VALUE_W-1:2];
    end
    denom_q <= multiply_denom_q;
    current_q <= current_next;
  end

  always_ff @(posedge ctu_clk) begin
    ctu_upper_q <= rd_ctu[2*RUN_W-1:RUN_W];
  end

  // Rounding shift by D+1 and clip to 0..1023
  logic [7:0][SAMPLE_W-1:0] predicted;
  logic [7:0][SAMPLE_W-1:0] predicted_q;
  logic [7:0][SAMPLE_W-1:0] current_round_q;
  logic                     round_clk;

  for (genvar j = 0; j < 8; j++) begin : g_round
    logic [VALUE_W-1:0] value;
    logic [VALUE_W-2:0] shifted;

    // Only a non-negative value is shifted, so a logical shift will do
    assign value = product_sum_q[j] + {product_carry_q[j], 2'b00};
    assign shifted = value[VALUE_W-2:0] >> (4'(denom_q) + 4'd1);

    always_comb begin
      if (value[VALUE_W-1]) begin
        predicted[j] = '0;
      end else if (|shifted[VALUE_W-2:SAMPLE_W]) begin
        predicted[j] = '1;
      end else begin
        predicted[j] = shifted[SAMPLE_W-1:0];
      end
    end
  end

  wpe_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (item_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    predicted_q <= predicted;
    current_round_q <= current_q;
  end

  // Absolute differences and partial sums
  logic [2:0][SUM_W-1:0] partial;
  logic [3:0]            negatives;
  logic [10:0]           partial_0_q;
  logic [11:1]           partial_1_q;
  logic [10:1]           partial_2_q;
  logic [3:0]            negatives_q;
  logic                  difference_clk;

  wpe_sad_tree u_sad_tree (
    .predicted (predicted_q),
    .current   (current_round_q),
    .rows      (partial),
    .negatives (negatives)
  );

  wpe_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (item_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // Eight values below 1024 leave these three rows narrower than the tree's
  // width, and the carry rows end in a zero; only the live bits are kept.
  always_ff @(posedge difference_clk) begin
    partial_0_q <= partial[0][10:0];
    partial_1_q <= partial[1][11:1];
    partial_2_q <= partial[2][10:1];
    negatives_q <= negatives;
  end

  // Running cost, the one-cycle loop
  // The partial rows are compressed first and the cost enters at the last
  // carry-save level, so the loop itself is one CSA and one 18-bit adder.
  logic [1:0]             live_q;
  logic                   accumulate;
  logic [COST_W-1:0]      cost_base;
  logic [COST_W-1:0]      cost_q;
  logic [3:0][COST_W-1:0] position_rows;
  logic [1:0][COST_W-1:0] position_sum;
  logic [1:0][COST_W-1:0] cost_rows;
  logic                   compare_valid_q;
  logic                   compare_tag_q;
  logic                   compare_last_q;
  logic                   compare_ctx_q;
  logic [2:0]             compare_order_q;

  assign position_rows = {COST_W'(negatives_q), COST_W'({partial_2_q, 1'b0}), COST_W'({partial_1_q, 1'b0}),
                          COST_W'(partial_0_q)};

  wpe_csa_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (COST_W)
  ) u_position_tree (
    .rows    (position_rows),
    .reduced (position_sum)
  );

  assign accumulate = item_valid[8] & live_q[item_tag[8]];
  assign cost_base = item_first[8] ? '0 : cost_q;

  wpe_csa #(
    .WIDTH (COST_W)
  ) u_cost_csa (
    .a     (position_sum[0]),
    .b     (position_sum[1]),
    .c     (cost_base),
    .sum   (cost_rows[0]),
    .carry (cost_rows[1])
  );

  always_ff @(posedge clk) begin
    if (accumulate) begin
      cost_q <= cost_rows[0] + cost_rows[1];
    end
    compare_tag_q <= item_tag[8];
    compare_last_q <= item_last[8];
    compare_ctx_q <= slot_ctx_q[item_tag[8]];
    compare_order_q <= slot_order_q[item_tag[8]];
  end

  // Drop compare against the context's threshold register
  logic alive;
  logic over;

  logic issuing_compared;

  assign alive = compare_valid_q & live_q[compare_tag_q];
  assign issuing_compared = alive & issuing & (compare_tag_q == tag_q);
  assign over = cost_q > threshold[compare_ctx_q];
  assign drop = alive & over;
  assign finish = alive & compare_last_q & ~over;
  assign stop = issuing_compared & over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      live_q <= '0;
    end else begin
      compare_valid_q <= accumulate;
      for (int t = 0; t < 2; t++) begin
        if (start && new_tag == 1'(t)) begin
          live_q[t] <= 1'b1;
        end else if ((drop || finish) && compare_tag_q == 1'(t)) begin
          live_q[t] <= 1'b0;
        end
      end
    end
  end

  assign cost = cost_q;
  assign final_ctx = compare_ctx_q;
  assign final_order = compare_order_q;

  // Dispatch state
  assign reserved = next_valid_q;
  for (genvar c = 0; c < 2; c++) begin : g_busy
    assign ctx_busy[c] = (next_valid_q & next_ctx_q == 1'(c))
                       | (live_q[0] & slot_ctx_q[0] == 1'(c))
                       | (live_q[1] & slot_ctx_q[1] == 1'(c));
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(assign_valid && next_valid_q));
      assert (rd_valid == item_valid[5]);
      assert (rd_ctu_valid == (item_valid[5] && item_even[5]));
      for (int j = 0; j < 8; j++) begin
        assert (!item_valid[5] || product_carry[j][1:0] == '0);
      end
      assert (!item_valid[7] || (partial[0][12:11] == '0 && partial[1][12] == 1'b0 && partial[1][0] == 1'b0
                                 && partial[2][12:11] == '0 && partial[2][0] == 1'b0));
      assert (!(start && (live_q[new_tag] || (compare_valid_q && compare_tag_q == new_tag))));
    end
  end

endmodule
