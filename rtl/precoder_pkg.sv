// =============================================================================
// precoder_pkg.sv  Widths, sizes and shared types of the engine
// =============================================================================

package precoder_pkg;

  // Sizing
  localparam int MAC_LANES  = 8;
  localparam int BANKS      = 8;
  localparam int LANES      = 8;
  localparam int MAX_N3     = 38;
  localparam int ROWS       = 16;

  // Number formats
  localparam int BEAM_W     = 8;
  localparam int COEF_W     = 12;
  localparam int COMB_W     = 16;
  localparam int PROD_W     = 21;
  localparam int SUM_W      = 24;
  localparam int OUT_W      = 16;
  localparam int AMP_W      = 12;
  localparam int SINE_W     = 11;
  localparam int POWER_W    = 32;
  localparam int POWER_FLOOR = 256;

  // Stored coefficient: amplitude exponent and phase
  localparam logic [4:0] AMP_EXP_ZERO = 5'd31;

  typedef struct packed {
    logic [4:0] amp_exp;
    logic [3:0] phase;
  } coef_entry_t;

  typedef struct packed {
    logic [1:0]            table_sel;
    logic [1:0]            layers_m1;
    logic [5:0]            n3;
    logic [3:0][1:0]       bases_m1;
    logic [3:0][3:0][5:0]  basis_index;
    logic [7:0][2:0]       lane_bank;
    logic [7:0][1:0]       bank_slot;
  } report_header_t;

  typedef struct packed {
    logic [1:0]            table_sel;
    logic [1:0]            layer;
    logic [5:0]            unit;
    logic                  last_set;
    logic [7:0][2:0]       lane_bank;
    logic [7:0][1:0]       bank_slot;
  } set_info_t;

endpackage
