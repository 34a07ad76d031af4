// Scan shift through every chain of the wpe netlist
module wpe_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int HCLK_CHAIN = 15;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int COMPARED_BITS = 64;

  // Chain lengths and polarities, as traced in the netlist
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "SHIFT no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "SHIFT cannot open %s", file_name);
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inverted) != 3 || chain != row || flops < 1)
        $fatal(1, "SHIFT %s: row %0d unreadable", file_name, row);
      length[row] = flops;
      inverting[row] = inverted[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  end

  // Clocks
  // Both run at the shift rate, hclk a quarter period behind clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design in shift mode
  // Functional inputs are unknown, so a chain that picks up a functional path shows it.
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wpe dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .cand_valid   (1'bx),
    .cand_ready   (),
    .cand_data    ({64{1'bx}}),
    .res_valid    (),
    .res_ready    (1'bx),
    .res_data     (),
    .pic_valid    (1'bx),
    .pic_ready    (),
    .pic_sof      (1'bx),
    .pic_data     ({80{1'bx}}),
    .win_valid    (1'bx),
    .win_ready    (),
    .win_dest     (2'bxx),
    .win_addr     ({11{1'bx}}),
    .win_data     ({128{1'bx}}),
    .ahb_hsel     (1'bx),
    .ahb_haddr    ({12{1'bx}}),
    .ahb_htrans   (2'bxx),
    .ahb_hwrite   (1'bx),
    .ahb_hsize    (3'bxxx),
    .ahb_hburst   (3'bxxx),
    .ahb_hprot    (4'bxxxx),
    .ahb_hwdata   ({32{1'bx}}),
    .ahb_hready   (1'bx),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Shift
  // Each chain gets its own random bits, driven at the falling edge of its clock. The bit driven before
  // rising edge n must show at scan_out after rising edge n + length, and not one edge sooner or later.
  int failures = 0;
  int compared [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit sent [$];
    int edges = 0;
    wire chain_clk = (chain == HCLK_CHAIN) ? hclk : clk;

    initial begin
      compared[chain] = 0;
      done[chain] = 0;
      wait (longest > 0);
      forever begin
        @(negedge chain_clk);
        if (edges >= length[chain] && compared[chain] < COMPARED_BITS) begin
          if (scan_out[chain] !== (sent[edges - length[chain]] ^ inverting[chain])) begin
            failures++;
            if (failures <= 20)
              $error("SHIFT chain %0d: bit %0d reads %b after %0d edges, %b expected", chain,
                     edges - length[chain], scan_out[chain], edges,
                     sent[edges - length[chain]] ^ inverting[chain]);
          end
          compared[chain]++;
        end
        if (compared[chain] == COMPARED_BITS) done[chain] = 1;
        sent.push_back($urandom_range(1));
        scan_in[chain] = sent[$];
        @(posedge chain_clk);
        edges++;
      end
    end
  end

  initial begin
    wait (longest > 0);
    #((longest + COMPARED_BITS + 4) * SHIFT_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        failures++;
        $error("SHIFT chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (failures) $display("SHIFT FAIL: %0d mismatches", failures);
    else $display("SHIFT PASS: %0d chains, %0d bits each after up to %0d flops", CHAINS, COMPARED_BITS,
                  longest);
    $finish;
  end

endmodule
