// ==========================================================================
// part_correct_unit.sv : correction, new state and deltas of one row
// ==========================================================================

module part_correct_unit
  import ldpc_pkg::*;
(
  input  row_minima_t                             minima,
  input  row_messages_t                           r_old,
  input  logic                                    flag_in,
  input  logic                                    parity_in,
  input  logic [MAG_BITS-1:0]                     thresh,
  input  logic [1:0]                              offset,
  output row_state_t                              new_state,
  output logic [LOCAL_BLOCKS-1:0][DELTA_BITS-1:0] delta
);

  // ------------------------------------------------------------------------
  // Corrected magnitudes
  // ------------------------------------------------------------------------

  logic [MAG_BITS-1:0] min1_corrected;
  logic [MAG_BITS-1:0] min2_corrected;
  logic [MAG_BITS-1:0] mag1;
  logic [MAG_BITS-1:0] mag2;
  logic                row_sign;

  assign min1_corrected = (flag_in && minima.min1 > thresh) ? thresh : minima.min1;
  assign min2_corrected = (flag_in && minima.min2 > thresh) ? thresh : minima.min2;

  assign mag1 = (min1_corrected > 4'(offset)) ? min1_corrected - 4'(offset) : 4'd0;
  assign mag2 = (min2_corrected > 4'(offset)) ? min2_corrected - 4'(offset) : 4'd0;

  assign row_sign = minima.parity ^ parity_in;

  assign new_state.row_sign = row_sign;
  assign new_state.sign     = minima.sign;
  assign new_state.idx      = minima.idx;
  assign new_state.mag2     = mag2;
  assign new_state.mag1     = mag1;

  // ------------------------------------------------------------------------
  // Delta = R_new - R_old on each edge
  // ------------------------------------------------------------------------

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_edge
    logic                  new_sign;
    logic [MAG_BITS-1:0]   new_mag;
    logic [DELTA_BITS-1:0] new_value;

    assign new_sign = row_sign ^ minima.sign[m];
    assign new_mag  = (minima.idx == 2'(m)) ? mag2 : mag1;

    assign new_value = new_sign ? -{2'b0, new_mag} : {2'b0, new_mag};
    assign delta[m]  = new_value - DELTA_BITS'(signed'(r_old[m]));
  end

endmodule
