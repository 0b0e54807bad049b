// ============================================================================
// wpq_frontend.sv : front-end partition of the write-pending queue
// ============================================================================

module wpq_frontend
  import wpq_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,

  // host stations
  input  logic [NUM_HOSTS-1:0]           hs_valid,
  input  logic [NUM_HOSTS-1:0]           hs_first,
  input  logic [NUM_HOSTS*BEAT_W-1:0]    hs_data,
  input  logic [NUM_HOSTS*BE_W-1:0]      hs_be,
  input  logic [NUM_HOSTS*ADDR_W-1:0]    hs_addr,
  input  logic [NUM_HOSTS*TAG_W-1:0]     hs_tag,
  output logic [NUM_HOSTS-1:0]           hs_credit,
  output logic [NUM_HOSTS-1:0]           hs_cpl_valid,
  output logic [NUM_HOSTS*TAG_W-1:0]     hs_cpl_tag,
  output logic                           hs_hold,

  // bank write ports
  output logic [NUM_BANKS-1:0]           bk_wr_valid,
  output logic [NUM_BANKS-1:0]           bk_wr_first,
  output logic [NUM_BANKS*2-1:0]         bk_wr_src,
  output logic [NUM_BANKS*ADDR_W-1:0]    bk_wr_addr,
  output logic [NUM_BANKS*BEAT_W-1:0]    bk_wr_data,
  output logic [NUM_BANKS*BE_W-1:0]      bk_wr_be,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] bk_cr_free,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] bk_cr_merge,

  // bank drain ports
  input  logic [NUM_BANKS-1:0]           bk_dr_valid,
  input  logic [NUM_BANKS*ADDR_W-1:0]    bk_dr_addr,
  input  logic [NUM_BANKS*LINE_W-1:0]    bk_dr_data,
  input  logic [NUM_BANKS*MASK_W-1:0]    bk_dr_mask,
  output logic [NUM_BANKS-1:0]           bk_dr_credit,
  input  logic [NUM_BANKS-1:0]           bk_empty,

  // media stations
  output logic [NUM_MEDIA-1:0]           ms_valid,
  output logic [NUM_MEDIA*ADDR_W-1:0]    ms_addr,
  output logic [NUM_MEDIA*LINE_W-1:0]    ms_data,
  output logic [NUM_MEDIA*MASK_W-1:0]    ms_mask,
  input  logic [NUM_MEDIA-1:0]           ms_credit,
  input  logic                           st_empty,

  // flush and configuration
  input  logic                           fl_req,
  output logic                           fl_done,
  input  logic                           cf_hash_req,
  input  logic                           cf_hash_sel,
  output logic                           cf_hash_ack,
  input  logic                           cf_flush_req,
  output logic                           cf_flush_done,
  input  logic                           cf_apb_rst,
  output logic                           fe_empty,

  // scan, stitched in implementation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_en,
  input  logic [FE_SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FE_SCAN_CHAINS-1:0]      scan_out
);

  logic rst_n;

  logic [NUM_HOSTS-1:0]           head_valid;
  logic [NUM_HOSTS-1:0]           head_first;
  logic [NUM_HOSTS-1:0]           head_paired;
  logic [NUM_HOSTS-1:0]           head_fold;
  logic [NUM_HOSTS*BEAT_W-1:0]    head_data;
  logic [NUM_HOSTS*BE_W-1:0]      head_be;
  logic [NUM_HOSTS*ADDR_W-1:0]    head_addr;
  logic [NUM_HOSTS*TAG_W-1:0]     head_tag;
  logic [NUM_HOSTS-1:0]           port_idle;
  logic [NUM_HOSTS-1:0]           port_pop;
  logic [NUM_BANKS*NUM_HOSTS-1:0] credit_take;
  logic [NUM_BANKS*NUM_HOSTS-1:0] credit_available;
  logic                           hash_sel;

  logic [NUM_BANKS-1:0]           drain_valid;
  logic [NUM_BANKS*ADDR_W-1:0]    drain_addr;
  logic [NUM_BANKS*LINE_W-1:0]    drain_data;
  logic [NUM_BANKS*MASK_W-1:0]    drain_mask;
  logic [NUM_BANKS-1:0]           drain_empty;
  logic [NUM_BANKS-1:0]           drain_pop;

  logic                           all_empty;

  // reset from the top's reset station, registered once more
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // input buffers
  for (genvar p = 0; p < NUM_HOSTS; p++) begin : g_port
    wpq_fe_input_buffer u_input (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .in_valid    (hs_valid[p]),
      .in_first    (hs_first[p]),
      .in_data     (hs_data[p*BEAT_W +: BEAT_W]),
      .in_be       (hs_be[p*BE_W +: BE_W]),
      .in_addr     (hs_addr[p*ADDR_W +: ADDR_W]),
      .in_tag      (hs_tag[p*TAG_W +: TAG_W]),
      .pop         (port_pop[p]),
      .head_valid  (head_valid[p]),
      .head_first  (head_first[p]),
      .head_paired (head_paired[p]),
      .head_fold   (head_fold[p]),
      .head_data   (head_data[p*BEAT_W +: BEAT_W]),
      .head_be     (head_be[p*BE_W +: BE_W]),
      .head_addr   (head_addr[p*ADDR_W +: ADDR_W]),
      .head_tag    (head_tag[p*TAG_W +: TAG_W]),
      .idle        (port_idle[p]),
      .credit      (hs_credit[p])
    );
  end

  // hash, arbitration and crossbar
  wpq_fe_crossbar u_crossbar (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .hash_sel         (hash_sel),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_paired      (head_paired),
    .head_fold        (head_fold),
    .head_data        (head_data),
    .head_be          (head_be),
    .head_addr        (head_addr),
    .head_tag         (head_tag),
    .credit_available (credit_available),
    .pop              (port_pop),
    .take             (credit_take),
    .bk_wr_valid      (bk_wr_valid),
    .bk_wr_first      (bk_wr_first),
    .bk_wr_src        (bk_wr_src),
    .bk_wr_addr       (bk_wr_addr),
    .bk_wr_data       (bk_wr_data),
    .bk_wr_be         (bk_wr_be),
    .hs_cpl_valid     (hs_cpl_valid),
    .hs_cpl_tag       (hs_cpl_tag)
  );

  // entry credits
  wpq_fe_entry_credits u_credits (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .take      (credit_take),
    .free      (bk_cr_free),
    .merge     (bk_cr_merge),
    .available (credit_available)
  );

  // drain buffers
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wpq_fe_drain_buffer u_drain (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .in_valid   (bk_dr_valid[b]),
      .in_addr    (bk_dr_addr[b*ADDR_W +: ADDR_W]),
      .in_data    (bk_dr_data[b*LINE_W +: LINE_W]),
      .in_mask    (bk_dr_mask[b*MASK_W +: MASK_W]),
      .pop        (drain_pop[b]),
      .head_valid (drain_valid[b]),
      .head_addr  (drain_addr[b*ADDR_W +: ADDR_W]),
      .head_data  (drain_data[b*LINE_W +: LINE_W]),
      .head_mask  (drain_mask[b*MASK_W +: MASK_W]),
      .empty      (drain_empty[b]),
      .credit     (bk_dr_credit[b])
    );
  end

  // media merge, banks 2m and 2m+1 onto port m
  for (genvar m = 0; m < NUM_MEDIA; m++) begin : g_media
    wpq_fe_media_merge u_merge (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .head_valid     (drain_valid[2*m +: 2]),
      .head_addr      (drain_addr[2*m*ADDR_W +: 2*ADDR_W]),
      .head_data      (drain_data[2*m*LINE_W +: 2*LINE_W]),
      .head_mask      (drain_mask[2*m*MASK_W +: 2*MASK_W]),
      .pop            (drain_pop[2*m +: 2]),
      .station_credit (ms_credit[m]),
      .ms_valid       (ms_valid[m]),
      .ms_addr        (ms_addr[m*ADDR_W +: ADDR_W]),
      .ms_data        (ms_data[m*LINE_W +: LINE_W]),
      .ms_mask        (ms_mask[m*MASK_W +: MASK_W])
    );
  end

  // empty flags of the banks and stations, registered at the pins
  logic [NUM_BANKS-1:0] bk_empty_q;
  logic                 st_empty_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bk_empty_q <= '1;
      st_empty_q <= 1'b1;
    end else begin
      bk_empty_q <= bk_empty;
      st_empty_q <= st_empty;
    end
  end

  // nothing resident, lone first beats aside
  assign all_empty = (&port_idle) & !(|bk_wr_valid) & (&drain_empty) & !(|ms_valid) & (&bk_empty_q) & st_empty_q;

  // hold-off, flush and hash change
  wpq_fe_hold u_hold (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .fl_req        (fl_req),
    .cf_flush_req  (cf_flush_req),
    .cf_hash_req   (cf_hash_req),
    .cf_hash_sel   (cf_hash_sel),
    .cf_apb_rst    (cf_apb_rst),
    .all_empty     (all_empty),
    .hs_hold       (hs_hold),
    .fl_done       (fl_done),
    .cf_flush_done (cf_flush_done),
    .cf_hash_ack   (cf_hash_ack),
    .hash_sel      (hash_sel),
    .fe_empty      (fe_empty)
  );

endmodule
