// Shared widths and link field positions
package wpe_pkg;

  localparam int SAMPLE_W = 10;
  localparam int COST_W = 18;
  localparam logic [COST_W-1:0] COST_NONE = '1;

  // Window geometry
  localparam int WIN_WIDTH = 192;
  localparam int WIN_HEIGHT = 128;
  localparam int WIN_WORD_SAMPLES = 12;
  localparam int WIN_BANKS = 8;
  localparam int WIN_ADDR_W = 8;
  localparam int WIN_DATA_W = WIN_WORD_SAMPLES * SAMPLE_W;

  // CTU buffer geometry
  localparam int CTU_MACROS = 4;
  localparam int CTU_ADDR_W = 6;
  localparam int CTU_WORD_SAMPLES = 16;

  // Candidate and result fields
  localparam int F_X0_LO = 0;
  localparam int F_Y0_LO = 8;
  localparam int F_X1_LO = 15;
  localparam int F_Y1_LO = 23;
  localparam int F_REF0_LO = 30;
  localparam int F_REF1_LO = 32;
  localparam int F_CTU_BUF = 34;
  localparam int F_BX_LO = 35;
  localparam int F_BY_LO = 37;
  localparam int F_SIZE_LO = 39;
  localparam int F_LAST = 42;
  localparam int F_FIRST_BLOCK = 43;
  localparam int F_COST_LO = 34;
  localparam int F_COMPLETED_LO = 52;
  localparam int F_CTX = 55;
  localparam int F_TAG_LO = 56;

  // Vector pair, laid out as cand_data[33:0] and res_data[33:0]
  typedef struct packed {
    logic [1:0] ref1;
    logic [1:0] ref0;
    logic [6:0] y1;
    logic [7:0] x1;
    logic [6:0] y0;
    logic [7:0] x0;
  } pair_t;

  // Statistics memories
  localparam int STATS_SLOTS = 4;
  localparam int STATS_MACROS = 12;
  localparam int REGION_COLS = 30;
  localparam int REGION_ROWS = 17;

endpackage
