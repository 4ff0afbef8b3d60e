// ==========================================================================
// part_seq_b.sv : slot B's sequencer as a module of its own
// ==========================================================================

// The equivalence proof of a sequencer mutant takes this as its top, so
// that the parameter is that of the instance u_seq_b.

module part_seq_b
  import ldpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [1:0]          start_buf,
  input  logic                start_tag,
  input  logic [MAG_BITS-1:0] start_thresh,
  input  logic [1:0]          start_offset,
  input  logic                stop,
  input  logic                stop_tag,

  output logic                sweep_read,
  output logic [5:0]          sweep_read_word,
  output logic [1:0]          sweep_buf,
  output logic                sweep_write,
  output logic [5:0]          sweep_write_word,
  output logic                sweep_array,

  output logic                issue,
  output group_t              issue_group,
  output logic                kill
);

  part_seq #(.SLOT(1'b1)) u_seq (.*);

endmodule
