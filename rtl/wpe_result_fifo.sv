// Result queue. Entry 0 is the output register, and both contexts can push in
// the same cycle, the older round first (the context other than newest). A pop
// shifts the queue down by one.
module wpe_result_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  newest,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_W-1:0]          count_q;
  logic                        valid_q;
  logic                        pop;
  logic [COUNT_W-1:0]          kept;
  logic [COUNT_W-1:0]          count_next;
  logic [1:0]                  place;
  logic [1:0]                  place_data;

  assign pop = valid_q & out_ready;
  assign kept = count_q - COUNT_W'(pop);
  assign count_next = kept + COUNT_W'(push[0]) + COUNT_W'(push[1]);

  // Slot kept + 0 takes the first push, kept + 1 the second of two
  assign place = {push[0] & push[1], push[0] | push[1]};
  assign place_data = (push[0] & push[1]) ? {newest, ~newest} : {1'b1, ~push[0]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic [1:0]       write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] data_q;

    assign shift = pop & (COUNT_W'(i) < kept);
    assign write[0] = place[0] & (COUNT_W'(i) == kept);
    assign write[1] = place[1] & (COUNT_W'(i) == kept + COUNT_W'(1));

    if (i < DEPTH - 1) begin : g_shift
      assign entry_next = write[0] ? push_data[place_data[0]]
                        : write[1] ? push_data[place_data[1]]
                        : entry_q[i+1];
    end else begin : g_last
      assign entry_next = write[0] ? push_data[place_data[0]] : push_data[place_data[1]];
    end

    wpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift | (|write)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= entry_next;
    end

    assign entry_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= count_next != '0;
    end
  end

  assign out_valid = valid_q;
  assign out_data = entry_q[0];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= COUNT_W'(DEPTH));
    end
  end

endmodule
