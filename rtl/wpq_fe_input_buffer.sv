// ============================================================================
// wpq_fe_input_buffer.sv : per-port beat buffer of the front end
// ============================================================================

module wpq_fe_input_buffer
  import wpq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [BE_W-1:0]   in_be,
  input  logic [ADDR_W-1:0] in_addr,
  input  logic [TAG_W-1:0]  in_tag,

  input  logic              pop,
  output logic              head_valid,
  output logic              head_first,
  output logic              head_paired,
  output logic              head_fold,
  output logic [BEAT_W-1:0] head_data,
  output logic [BE_W-1:0]   head_be,
  output logic [ADDR_W-1:0] head_addr,
  output logic [TAG_W-1:0]  head_tag,

  output logic              idle,
  output logic              credit
);

  // The input register is the first of the FE_INPUT_BEATS slots, so the
  // shift buffer behind it holds one beat fewer.
  localparam int DEPTH   = FE_INPUT_BEATS - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic              first;
    logic              fold;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    logic [BE_W-1:0]   be;
    logic [BEAT_W-1:0] data;
  } beat_t;

  logic               input_valid;
  logic               input_first;
  logic [BEAT_W-1:0]  input_data;
  logic [BE_W-1:0]    input_be;
  logic [ADDR_W-1:0]  input_addr;
  logic [TAG_W-1:0]   input_tag;
  logic               input_fold;

  beat_t              entry [DEPTH];
  beat_t              incoming;
  beat_t              head;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] kept;
  logic               push;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid | (input_valid & !push);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_first <= in_first;
      input_data  <= in_data;
      input_be    <= in_be;
      input_addr  <= in_addr;
      input_tag   <= in_tag;
    end
  end

  // odd-bit fold for the second hash, chosen at send time
  always_comb begin
    input_fold = 1'b0;
    for (int i = 1; i < ADDR_W; i += 2) begin
      input_fold = input_fold ^ input_addr[i];
    end
  end

  assign incoming = {input_first, input_fold, input_tag, input_addr, input_be, input_data};

  // shift buffer, head in entry 0
  assign kept = count - COUNT_W'(pop);
  assign push = input_valid & (kept < COUNT_W'(DEPTH));

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && kept == COUNT_W'(i)) begin
          entry[i] <= incoming;
        end else if (pop && count > COUNT_W'(i + 1)) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && kept == COUNT_W'(i)) begin
          entry[i] <= incoming;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
    end
  end

  // head beat
  assign head        = entry[0];
  assign head_valid  = count != '0;
  assign head_first  = head.first;
  assign head_fold   = head.fold;
  assign head_data   = head.data;
  assign head_be     = head.be;
  assign head_addr   = head.addr;
  assign head_tag    = head.tag;
  assign head_paired = (count > COUNT_W'(1)) | input_valid;

  // nothing held but a lone first beat
  always_comb begin
    if (input_valid) begin
      idle = (count == '0) & input_first;
    end else begin
      idle = (count == '0) | ((count == COUNT_W'(1)) & head_first);
    end
  end

  // slot returned to the host station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
