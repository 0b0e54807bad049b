// ============================================================================
// wpq_top_media.sv : media port station with line buffer
// ============================================================================

module wpq_top_media
  import wpq_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,

  // front end
  input  logic              ms_valid,
  input  logic [ADDR_W-1:0] ms_addr,
  input  logic [LINE_W-1:0] ms_data,
  input  logic [MASK_W-1:0] ms_mask,
  output logic              ms_credit,

  // media pins
  output logic              media_wr_valid,
  input  logic              media_wr_ready,
  output logic [LINE_W-1:0] media_wr_data,
  output logic [MASK_W-1:0] media_wr_mask,
  output logic [ADDR_W-1:0] media_wr_addr,

  // no line held, registered
  output logic              empty
);

  // The output register is one of the station's lines, so the buffer behind it holds one line fewer.
  localparam int BUFFER_LINES = MEDIA_STATION_LINES - 1;
  localparam int POINTER_W    = $clog2(BUFFER_LINES);
  localparam int COUNT_W      = $clog2(BUFFER_LINES + 1);
  localparam int ENTRY_W      = ADDR_W + MASK_W + LINE_W;

  logic [ENTRY_W-1:0]   buffer_entry [BUFFER_LINES];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 buffered;
  logic                 output_free;
  logic                 push;
  logic                 pop;
  logic [ENTRY_W-1:0]   line_in;
  logic [ENTRY_W-1:0]   output_next;

  assign line_in  = {ms_addr, ms_mask, ms_data};
  assign buffered = (count != '0);

  // Only these two terms see the live ready pin: output_free enables the output register group, and the credit flop
  // samples the handshake. Everything else is steered by registered state.
  assign output_free = ~media_wr_valid | media_wr_ready;
  assign pop         = output_free & buffered;
  assign push        = ms_valid & (buffered | ~output_free);

  // buffer entries
  // The entry under the write pointer is free whenever a line can arrive, so it is written on ms_valid alone.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < BUFFER_LINES; i++) begin
      if (ms_valid && write_pointer == POINTER_W'(i)) begin
        buffer_entry[i] <= line_in;
      end
    end
  end

  // buffer pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(BUFFER_LINES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(BUFFER_LINES - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // output register
  assign output_next = buffered ? buffer_entry[read_pointer] : line_in;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      media_wr_valid <= 1'b0;
    end else if (output_free) begin
      media_wr_valid <= buffered | ms_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      {media_wr_addr, media_wr_mask, media_wr_data} <= output_next;
    end
  end

  // credit and empty flag
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ms_credit <= 1'b0;
      empty     <= 1'b1;
    end else begin
      ms_credit <= media_wr_valid & media_wr_ready;
      empty     <= ~media_wr_valid;
    end
  end

endmodule
