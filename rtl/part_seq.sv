// ==========================================================================
// part_seq.sv : slot sequencer, sweep, passes and stop gate
// ==========================================================================

module part_seq
  import ldpc_pkg::*;
#(
  parameter bit SLOT = 1'b0
) (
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

  // ------------------------------------------------------------------------
  // Block registers
  // ------------------------------------------------------------------------

  logic                running;
  logic                stopped;
  logic                tag;
  logic                result_array;
  logic [MAG_BITS-1:0] thresh;
  logic [1:0]          offset;

  // count is x - 2 in cycle S + x
  logic [9:0] count;
  logic [2:0] pass;
  logic [2:0] layer_step;
  logic [1:0] group;

  logic last_group;
  logic take_stop;
  logic build_array;

  assign last_group  = pass == 3'(PASSES) && layer_step == 3'(LAYERS - 1) && group == 2'(GROUPS - 1);
  assign take_stop   = stop && stop_tag == tag && running && !stopped;
  assign build_array = sweep_array ^ pass[0];

  assign sweep_read      = running && count < 10'd64;
  assign sweep_read_word = count[5:0];

  // Groups are formed at tau - 1 = S + 67 + 4 k
  assign issue = running && count[1:0] == 2'b01 && count >= 10'd65;
  assign kill  = take_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      stopped      <= 1'b0;
      tag          <= 1'b0;
      result_array <= 1'b0;
      sweep_array  <= 1'b0;
      sweep_buf    <= '0;
      thresh       <= '0;
      offset       <= '0;
      count        <= '0;
      pass         <= 3'd1;
      layer_step   <= '0;
      group        <= '0;
    end else if (start) begin
      running      <= 1'b1;
      stopped      <= 1'b0;
      tag          <= start_tag;
      sweep_array  <= ~result_array;
      result_array <= ~result_array;
      sweep_buf    <= start_buf;
      thresh       <= start_thresh;
      offset       <= start_offset;
      count        <= '0;
      pass         <= 3'd1;
      layer_step   <= '0;
      group        <= '0;
    end else begin
      if (take_stop) begin
        stopped      <= 1'b1;
        result_array <= build_array;
      end
      if (running) begin
        count <= count + 10'd1;
      end
      if (issue) begin
        group <= group + 2'd1;
        if (group == 2'd3) begin
          layer_step <= (layer_step == 3'd5) ? 3'd0 : layer_step + 3'd1;
          if (layer_step == 3'd5) begin
            pass <= pass + 3'd1;
          end
        end
        if (last_group) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sweep write stage (S + 3 + w)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_write      <= 1'b0;
      sweep_write_word <= '0;
    end else begin
      sweep_write      <= sweep_read;
      sweep_write_word <= sweep_read_word;
    end
  end

  // ------------------------------------------------------------------------
  // Group formed for the pipeline
  // ------------------------------------------------------------------------

  always_comb begin
    issue_group.valid        = !stopped && !take_stop;
    issue_group.slot         = SLOT;
    issue_group.layer        = pass[0] ? layer_step : 3'd5 - layer_step;
    issue_group.group        = group;
    issue_group.first_pass   = pass == 3'd1;
    issue_group.first_layer  = layer_step == 3'd0;
    issue_group.pass_end     = layer_step == 3'd5 && group == 2'd3;
    issue_group.last         = last_group;
    issue_group.read_array   = sweep_array ^ ~pass[0];
    issue_group.result_array = take_stop ? build_array : result_array;
    issue_group.thresh       = thresh;
    issue_group.offset       = offset;
  end

endmodule
