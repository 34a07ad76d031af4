// Carry-save reduction of ROWS rows to OUTPUTS rows. Results are modulo
// 2^WIDTH, which is exact whenever the true total fits in WIDTH bits.
module wpe_csa_tree #(
  parameter int ROWS = 8,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wpe_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (level_rows[l][3*g]),
        .b     (level_rows[l][3*g+1]),
        .c     (level_rows[l][3*g+2]),
        .sum   (level_rows[l+1][2*g]),
        .carry (level_rows[l+1][2*g+1])
      );
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r - GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign reduced = level_rows[LEVELS][OUTPUTS-1:0];

endmodule
