// ============================================================================
// miter_arbiter.sv : bank write arbiter against its mutant
// ============================================================================

module miter_arbiter
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_HOSTS-1:0] request
);

  logic [NUM_HOSTS-1:0] original_grant;
  logic [NUM_HOSTS-1:0] mutant_grant;

  wpq_fe_bank_arbiter original (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (original_grant)
  );

  wpq_fe_bank_arbiter_mutant mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (mutant_grant)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // outputs
  always_comb begin
    assert (original_grant == mutant_grant);
  end

endmodule
