// ============================================================================
// wpq_top_host.sv : host port station with skid buffer
// ============================================================================

module wpq_top_host
  import wpq_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,

  // host pins
  input  logic              host_wr_valid,
  output logic              host_wr_ready,
  input  logic [BEAT_W-1:0] host_wr_data,
  input  logic [BE_W-1:0]   host_wr_be,
  input  logic [ADDR_W-1:0] host_wr_addr,
  input  logic [TAG_W-1:0]  host_wr_tag,
  output logic              host_cpl_valid,
  output logic [TAG_W-1:0]  host_cpl_tag,

  // front end
  output logic              hs_valid,
  output logic              hs_first,
  output logic [BEAT_W-1:0] hs_data,
  output logic [BE_W-1:0]   hs_be,
  output logic [ADDR_W-1:0] hs_addr,
  output logic [TAG_W-1:0]  hs_tag,
  input  logic              hs_credit,
  input  logic              hs_cpl_valid,
  input  logic [TAG_W-1:0]  hs_cpl_tag,
  input  logic              hs_hold,

  // registered flush_req from the flush station
  input  logic              flush_hold,

  // configuration from the core side of the APB crossing
  input  logic              src_enable,
  input  logic              configured,

  // no second beat held, registered
  output logic              empty
);

  localparam int ENTRY_W  = BEAT_W + BE_W + ADDR_W + TAG_W;
  localparam int CREDIT_W = $clog2(FE_INPUT_BEATS + 1);

  // landed controls
  logic                credit_in;
  logic                enable_in;
  logic                configured_in;

  // skid buffer
  logic [ENTRY_W-1:0]  skid_entry [2];
  logic [1:0]          skid_first;
  logic                skid_read;
  logic                skid_write;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic [1:0]          skid_valid;

  // beat flow
  logic                ready;
  logic                second_beat;
  logic                second_beat_next;
  logic [CREDIT_W-1:0] credits;
  logic                credit_free;
  logic                accept;
  logic                send_skid;
  logic                send_pins;
  logic                send;
  logic                push;
  logic                output_load;
  logic [ENTRY_W-1:0]  pin_entry;
  logic [ENTRY_W-1:0]  send_entry;
  logic                send_first;
  logic                holds_second;

  // controls landed beside the station
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_in     <= 1'b0;
      enable_in     <= 1'b0;
      configured_in <= 1'b0;
    end else begin
      credit_in     <= hs_credit;
      enable_in     <= src_enable;
      configured_in <= configured;
    end
  end

  // acceptance and sending
  assign accept      = host_wr_valid & ready;
  assign credit_free = (credits != '0) | credit_in;
  assign send_skid   = (skid_count != 2'd0) & credit_free;
  assign send_pins   = (skid_count == 2'd0) & accept & credit_free;
  assign send        = send_skid | send_pins;
  assign push        = accept & ~send_pins;

  assign skid_count_next  = skid_count + {1'b0, push} - {1'b0, send_skid};
  assign second_beat_next = second_beat ^ accept;

  // Ready allows one more beat only while a skid entry is free after this edge, so the registered ready never overruns
  // the buffer. The source enable is looked at only before a first beat, the hold-off before every beat. hs_hold and
  // the top's own flush_req register go straight into the ready register, which is the landing register for both,
  // so the last beat is taken within the front end's hold window and at most two beats follow a rise of flush_req.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      second_beat <= 1'b0;
      skid_count  <= 2'd0;
      skid_read   <= 1'b0;
      skid_write  <= 1'b0;
      credits     <= CREDIT_W'(FE_INPUT_BEATS);
    end else begin
      ready       <= configured_in & ~hs_hold & ~flush_hold & (skid_count_next != 2'd2) & (enable_in | second_beat_next);
      second_beat <= second_beat_next;
      skid_count  <= skid_count_next;
      skid_read   <= skid_read ^ send_skid;
      skid_write  <= skid_write ^ push;
      credits     <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  assign host_wr_ready = ready;

  // skid entries
  // The entry under the write pointer is free whenever ready is high, so it is loaded on ready alone and keeps
  // the host valid pin off the clock-gate enables of the wide entries.
  assign pin_entry = {host_wr_tag, host_wr_addr, host_wr_be, host_wr_data};

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (ready && skid_write == i[0]) begin
        skid_entry[i] <= pin_entry;
        skid_first[i] <= ~second_beat;
      end
    end
  end

  assign skid_valid[0] = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~skid_read);
  assign skid_valid[1] = (skid_count == 2'd2) | ((skid_count == 2'd1) & skid_read);

  // output register to the front end
  assign send_entry  = (skid_count != 2'd0) ? skid_entry[skid_read] : pin_entry;
  assign send_first  = (skid_count != 2'd0) ? skid_first[skid_read] : ~second_beat;
  assign output_load = credit_free & ((skid_count != 2'd0) | ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hs_valid <= 1'b0;
      hs_first <= 1'b0;
    end else begin
      hs_valid <= send;
      hs_first <= send_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_load) begin
      {hs_tag, hs_addr, hs_be, hs_data} <= send_entry;
    end
  end

  // completions
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      host_cpl_valid <= 1'b0;
    end else begin
      host_cpl_valid <= hs_cpl_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hs_cpl_valid) begin
      host_cpl_tag <= hs_cpl_tag;
    end
  end

  // empty flag
  // A lone first beat is not counted, so the station is empty while it holds no second beat.
  assign holds_second = (hs_valid & ~hs_first) | (skid_valid[0] & ~skid_first[0]) | (skid_valid[1] & ~skid_first[1]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~holds_second;
    end
  end

endmodule
