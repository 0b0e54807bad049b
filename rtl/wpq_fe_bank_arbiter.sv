// ============================================================================
// wpq_fe_bank_arbiter.sv : round-robin grant of one bank write port
// ============================================================================

module wpq_fe_bank_arbiter
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_HOSTS-1:0] request,
  output logic [NUM_HOSTS-1:0] grant
);

  // ports above the last grant, kept as a mask to keep the pick shallow
  logic [NUM_HOSTS-1:0] upper;
  logic [NUM_HOSTS-1:0] masked;
  logic [NUM_HOSTS-1:0] pick_masked;
  logic [NUM_HOSTS-1:0] pick_any;

  assign masked      = request & upper;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any    = request & (~request + 1'b1);
  assign grant       = (masked != '0) ? pick_masked : pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (grant != '0) begin
      upper <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
