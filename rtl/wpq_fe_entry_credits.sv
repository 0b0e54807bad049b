// ============================================================================
// wpq_fe_entry_credits.sv : bank entry credits per bank and source
// ============================================================================

module wpq_fe_entry_credits
  import wpq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] take,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] free,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] merge,
  output logic [NUM_BANKS*NUM_HOSTS-1:0] available
);

  localparam int POOLS    = NUM_BANKS * NUM_HOSTS;
  localparam int CREDIT_W = $clog2(ENTRIES_PER_SOURCE + 1);

  logic [CREDIT_W-1:0] count      [POOLS];
  logic [CREDIT_W-1:0] count_next [POOLS];

  // free and merge can both return a credit in one cycle
  for (genvar k = 0; k < POOLS; k++) begin : g_pool
    assign count_next[k] = count[k] - CREDIT_W'(take[k]) + CREDIT_W'(free[k]) + CREDIT_W'(merge[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]     <= CREDIT_W'(ENTRIES_PER_SOURCE);
        available[k] <= 1'b1;
      end else begin
        count[k]     <= count_next[k];
        available[k] <= count_next[k] != '0;
      end
    end
  end

endmodule
