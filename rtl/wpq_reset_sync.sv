// ============================================================================
// wpq_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module wpq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // These two stages are the only asynchronous-reset flops and carry no scan.
  // They are kept, so that synthesis does not merge synchronizers of one
  // reset that are placed at different edges.
  (* keep *) always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2;

endmodule
