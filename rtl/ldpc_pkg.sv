// ==========================================================================
// ldpc_pkg.sv : decoder constants, field tables and types
// ==========================================================================

package ldpc_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int ROWS_PER_CYCLE = 16;
  localparam int PARTITIONS     = 8;
  localparam int LOCAL_BLOCKS   = 4;
  localparam int LAYERS         = 6;
  localparam int GROUPS         = 4;
  localparam int PASSES         = 6;
  localparam int COLUMNS        = 64;
  localparam int BANKS          = COLUMNS / ROWS_PER_CYCLE;
  localparam int QUADS          = COLUMNS / 4;

  localparam int STATE_BITS = 16;
  localparam int STATE_USED = 15;
  localparam int STORE_BITS = ROWS_PER_CYCLE * STATE_BITS;
  localparam int MACRO_BITS = 28;
  localparam int STORE_MACROS = (STORE_BITS + MACRO_BITS - 1) / MACRO_BITS;

  localparam int LLR_BITS   = 6;
  localparam int POST_BITS  = 8;
  localparam int DELTA_BITS = 6;
  localparam int MAG_BITS   = 4;
  localparam int MSG_BITS   = 5;

  // ------------------------------------------------------------------------
  // Field GF(64), p(x) = x^6 + x + 1, alpha = x
  // ------------------------------------------------------------------------

  typedef logic [5:0] gf_t;
  typedef logic [62:0][5:0] exp_table_t;
  typedef logic [63:0][5:0] log_table_t;
  typedef logic [7:0][LOCAL_BLOCKS-1:0][PARTITIONS-1:0][5:0] coset_table_t;

  function automatic gf_t gf_times_alpha(gf_t value);
    gf_t product;
    product = {value[4:0], 1'b0};
    if (value[5]) begin
      product = product ^ 6'b000011;
    end
    return product;
  endfunction

  function automatic gf_t gf_power(int exponent);
    gf_t value;
    value = 6'd1;
    for (int step = 0; step < exponent % 63; step++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  function automatic exp_table_t exp_table();
    exp_table_t table_value;
    for (int e = 0; e < 63; e++) begin
      table_value[e] = gf_power(e);
    end
    return table_value;
  endfunction

  // log of 0 is left at 0, it is never used
  function automatic log_table_t log_table();
    log_table_t table_value;
    table_value = '0;
    for (int e = 0; e < 63; e++) begin
      table_value[gf_power(e)] = 6'(e);
    end
    return table_value;
  endfunction

  // c(i, j) = alpha^(-j) a_i with a_0 = 0 and a_i = alpha^(i-1), held as
  // [i][m][p] for block j = p + 8 m. Index m and part_id apart, never as
  // {m, part_id}, which the equivalence reference cannot bound and writes
  // as x. Rows 6 and 7 are never selected and hold 0, so that a 3-bit
  // layer is always in range.
  function automatic coset_table_t coset_table();
    coset_table_t table_value;
    table_value = '0;
    for (int i = 1; i < LAYERS; i++) begin
      for (int m = 0; m < LOCAL_BLOCKS; m++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          table_value[i][m][p] = gf_power((i - 1 - (p + PARTITIONS * m) + 63) % 63);
        end
      end
    end
    return table_value;
  endfunction

  localparam exp_table_t   GF_EXP  = exp_table();
  localparam log_table_t   GF_LOG  = log_table();
  localparam coset_table_t C_TABLE = coset_table();

  // ------------------------------------------------------------------------
  // Row-group pipeline
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [2:0] layer;
    logic [1:0] group;
    logic       first_pass;
    logic       first_layer;
    logic       pass_end;
    logic       last;
    logic       read_array;
    logic       result_array;
    logic [3:0] thresh;
    logic [1:0] offset;
  } group_t;

  // Posterior arrays, block then address
  typedef logic [LOCAL_BLOCKS-1:0][COLUMNS-1:0][POST_BITS-1:0] post_array_t;
  typedef logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0][POST_BITS-1:0] post_lanes_t;

  // Check state of one row, stored with a spare bit 15 written 0
  typedef struct packed {
    logic                    row_sign;
    logic [3:0]              sign;
    logic [1:0]              idx;
    logic [MAG_BITS-1:0]     mag2;
    logic [MAG_BITS-1:0]     mag1;
  } row_state_t;

  // Messages R of the four edges of a row, two's complement
  typedef logic [LOCAL_BLOCKS-1:0][MSG_BITS-1:0] row_messages_t;

  // Local minima of one row, held to the correction
  typedef struct packed {
    logic [MAG_BITS-1:0]     min1;
    logic [MAG_BITS-1:0]     min2;
    logic [1:0]              idx;
    logic [3:0]              sign;
    logic                    parity;
  } row_minima_t;

endpackage
