// The layer start and the running layer's shift counts, registered again at a tile's spine edge, as the
// coefficient broadcast is in mpe_coeff_stage. The tile starts one cycle after the feeder runs, and no edge
// can reach it sooner, since each edge passes the feeder's register and the queue's SRAM first.
module mpe_ctrl_stage (
  input  logic       clk,
  input  logic       reset,
  input  logic       in_start,
  input  logic [4:0] in_weight_shift,
  input  logic [4:0] in_message_shift,
  output logic       out_start,
  output logic [4:0] out_weight_shift,
  output logic [4:0] out_message_shift
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_start <= 1'b0;
      out_weight_shift <= 5'd0;
      out_message_shift <= 5'd0;
    end else begin
      out_start <= in_start;
      out_weight_shift <= in_weight_shift;
      out_message_shift <= in_message_shift;
    end
  end

endmodule
