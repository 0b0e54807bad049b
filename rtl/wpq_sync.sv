// ============================================================================
// wpq_sync.sv : two-stage synchronizer for one bit
// ============================================================================

module wpq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // no reset, so the chain holds only the foreign bit
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
