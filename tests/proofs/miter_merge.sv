// ============================================================================
// miter_merge.sv : media merge slice against its mutant
// ============================================================================

module miter_merge
  import wpq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          in_valid,
  input  logic [2*ADDR_W-1:0] in_addr,
  input  logic [2*LINE_W-1:0] in_data,
  input  logic [2*MASK_W-1:0] in_mask,
  input  logic                station_credit
);

  typedef struct packed {
    logic [1:0]        empty;
    logic [1:0]        credit;
    logic              ms_valid;
    logic [ADDR_W-1:0] ms_addr;
    logic [LINE_W-1:0] ms_data;
    logic [MASK_W-1:0] ms_mask;
  } slice_out_t;

  slice_out_t original_out;
  slice_out_t mutant_out;

  merge_slice #(
    .MUTANT (1'b0)
  ) original (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_addr        (in_addr),
    .in_data        (in_data),
    .in_mask        (in_mask),
    .empty          (original_out.empty),
    .credit         (original_out.credit),
    .station_credit (station_credit),
    .ms_valid       (original_out.ms_valid),
    .ms_addr        (original_out.ms_addr),
    .ms_data        (original_out.ms_data),
    .ms_mask        (original_out.ms_mask)
  );

  merge_slice #(
    .MUTANT (1'b1)
  ) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_addr        (in_addr),
    .in_data        (in_data),
    .in_mask        (in_mask),
    .empty          (mutant_out.empty),
    .credit         (mutant_out.credit),
    .station_credit (station_credit),
    .ms_valid       (mutant_out.ms_valid),
    .ms_addr        (mutant_out.ms_addr),
    .ms_data        (mutant_out.ms_data),
    .ms_mask        (mutant_out.ms_mask)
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
    assert (original_out.empty == mutant_out.empty);
    assert (original_out.credit == mutant_out.credit);
    assert (original_out.ms_valid == mutant_out.ms_valid);
    assert (original_out.ms_addr == mutant_out.ms_addr);
    assert (original_out.ms_data == mutant_out.ms_data);
    assert (original_out.ms_mask == mutant_out.ms_mask);
  end

endmodule
