// ============================================================================
// wpq_fe_drain_buffer.sv : per-bank buffer of drained lines
// ============================================================================

module wpq_fe_drain_buffer
  import wpq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [ADDR_W-1:0] in_addr,
  input  logic [LINE_W-1:0] in_data,
  input  logic [MASK_W-1:0] in_mask,

  input  logic              pop,
  output logic              head_valid,
  output logic [ADDR_W-1:0] head_addr,
  output logic [LINE_W-1:0] head_data,
  output logic [MASK_W-1:0] head_mask,

  output logic              empty,
  output logic              credit
);

  // The input register is one of the FE_DRAIN_LINES lines and is read
  // directly while the queue behind it is empty, so a line can leave in the
  // cycle after it arrives.
  localparam int DEPTH   = FE_DRAIN_LINES - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    logic [LINE_W-1:0] data;
  } line_t;

  logic               input_valid;
  line_t              input_line;
  line_t              entry [DEPTH];
  line_t              queue_head;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] kept;
  logic               from_queue;
  logic               bypass;
  logic               push;

  assign from_queue = count != '0;
  assign bypass     = pop & !from_queue;
  assign kept       = count - COUNT_W'(pop & from_queue);
  assign push       = input_valid & !bypass & (kept < COUNT_W'(DEPTH));

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid | (input_valid & !bypass & !push);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_line.addr <= in_addr;
      input_line.mask <= in_mask;
      input_line.data <= in_data;
    end
  end

  // shift queue, head in entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && kept == COUNT_W'(i)) begin
          entry[i] <= input_line;
        end else if (pop && from_queue && count > COUNT_W'(i + 1)) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && kept == COUNT_W'(i)) begin
          entry[i] <= input_line;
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

  // head line
  assign queue_head = entry[0];
  assign head_valid = from_queue | input_valid;
  assign head_addr  = from_queue ? queue_head.addr : input_line.addr;
  assign head_data  = from_queue ? queue_head.data : input_line.data;
  assign head_mask  = from_queue ? queue_head.mask : input_line.mask;
  assign empty      = !head_valid;

  // drain credit back to the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
