// ============================================================================
// merge_slice.sv : media merge 0 with its two drain buffers
// ============================================================================

module merge_slice
  import wpq_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,

  // drained lines of banks 0 and 1
  input  logic [1:0]          in_valid,
  input  logic [2*ADDR_W-1:0] in_addr,
  input  logic [2*LINE_W-1:0] in_data,
  input  logic [2*MASK_W-1:0] in_mask,
  output logic [1:0]          empty,
  output logic [1:0]          credit,

  // media station
  input  logic                station_credit,
  output logic                ms_valid,
  output logic [ADDR_W-1:0]   ms_addr,
  output logic [LINE_W-1:0]   ms_data,
  output logic [MASK_W-1:0]   ms_mask
);

  logic [1:0]          head_valid;
  logic [2*ADDR_W-1:0] head_addr;
  logic [2*LINE_W-1:0] head_data;
  logic [2*MASK_W-1:0] head_mask;
  logic [1:0]          pop;

  // drain buffers, on the merge's reset as in wpq_frontend
  for (genvar b = 0; b < 2; b++) begin : g_bank
    wpq_fe_drain_buffer u_drain (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[b]),
      .in_addr    (in_addr[b*ADDR_W +: ADDR_W]),
      .in_data    (in_data[b*LINE_W +: LINE_W]),
      .in_mask    (in_mask[b*MASK_W +: MASK_W]),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_addr  (head_addr[b*ADDR_W +: ADDR_W]),
      .head_data  (head_data[b*LINE_W +: LINE_W]),
      .head_mask  (head_mask[b*MASK_W +: MASK_W]),
      .empty      (empty[b]),
      .credit     (credit[b])
    );
  end

  // media merge
  if (MUTANT) begin : g_mutant
    wpq_fe_media_merge_mutant u_merge (
      .clk            (clk),
      .rst_n          (rst_n),
      .head_valid     (head_valid),
      .head_addr      (head_addr),
      .head_data      (head_data),
      .head_mask      (head_mask),
      .pop            (pop),
      .station_credit (station_credit),
      .ms_valid       (ms_valid),
      .ms_addr        (ms_addr),
      .ms_data        (ms_data),
      .ms_mask        (ms_mask)
    );
  end else begin : g_original
    wpq_fe_media_merge u_merge (
      .clk            (clk),
      .rst_n          (rst_n),
      .head_valid     (head_valid),
      .head_addr      (head_addr),
      .head_data      (head_data),
      .head_mask      (head_mask),
      .pop            (pop),
      .station_credit (station_credit),
      .ms_valid       (ms_valid),
      .ms_addr        (ms_addr),
      .ms_data        (ms_data),
      .ms_mask        (ms_mask)
    );
  end

endmodule
