// ============================================================================
// wpq_top_flush.sv : flush sideband station and station empty flag
// ============================================================================

module wpq_top_flush
  import wpq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  // sideband pins
  input  logic                 flush_req,
  output logic                 flush_done,

  // front end
  output logic                 fl_req,
  input  logic                 fl_done,
  output logic                 st_empty,

  // station flags
  input  logic [NUM_HOSTS-1:0] host_empty,
  input  logic [NUM_MEDIA-1:0] media_empty
);

  // flush_done is not held back by the configuration replay, because a replayed
  // hash change waits for flush_req to fall and would then block the flush
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fl_req     <= 1'b0;
      flush_done <= 1'b0;
      st_empty   <= 1'b1;
    end else begin
      fl_req     <= flush_req;
      flush_done <= fl_done;
      st_empty   <= (&host_empty) & (&media_empty);
    end
  end

endmodule
