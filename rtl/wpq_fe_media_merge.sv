// ============================================================================
// wpq_fe_media_merge.sv : two banks onto one media port
// ============================================================================

module wpq_fe_media_merge
  import wpq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          head_valid,
  input  logic [2*ADDR_W-1:0] head_addr,
  input  logic [2*LINE_W-1:0] head_data,
  input  logic [2*MASK_W-1:0] head_mask,
  output logic [1:0]          pop,

  input  logic                station_credit,
  output logic                ms_valid,
  output logic [ADDR_W-1:0]   ms_addr,
  output logic [LINE_W-1:0]   ms_data,
  output logic [MASK_W-1:0]   ms_mask
);

  localparam int CREDIT_W = $clog2(MEDIA_STATION_LINES + 1);

  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_next;
  logic                credit_available;
  logic                prefer_upper;

  // round robin between the two banks
  assign pop[0] = credit_available & head_valid[0] & (!head_valid[1] | !prefer_upper);
  assign pop[1] = credit_available & head_valid[1] & (!head_valid[0] | prefer_upper);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_upper <= 1'b0;
    end else if (pop != '0) begin
      prefer_upper <= pop[0];
    end
  end

  // Media station credits. The returned pulse goes straight into the count
  // because a registered copy would stretch the loop past the four lines.
  assign credit_next = credit_count - CREDIT_W'(pop != '0) + CREDIT_W'(station_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count     <= CREDIT_W'(MEDIA_STATION_LINES);
      credit_available <= 1'b1;
    end else begin
      credit_count     <= credit_next;
      credit_available <= credit_next != '0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_valid <= 1'b0;
    end else begin
      ms_valid <= pop != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop[1]) begin
      ms_addr <= head_addr[ADDR_W +: ADDR_W];
      ms_data <= head_data[LINE_W +: LINE_W];
      ms_mask <= head_mask[MASK_W +: MASK_W];
    end else if (pop[0]) begin
      ms_addr <= head_addr[0 +: ADDR_W];
      ms_data <= head_data[0 +: LINE_W];
      ms_mask <= head_mask[0 +: MASK_W];
    end
  end

endmodule
