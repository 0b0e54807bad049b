// ============================================================================
// wpq_top.sv : write-pending queue top level
// ============================================================================

module wpq_top
  import wpq_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_apb,
  input  logic                         rst_apb_n,

  // host write ports
  input  logic [NUM_HOSTS-1:0]         host_wr_valid,
  output logic [NUM_HOSTS-1:0]         host_wr_ready,
  input  logic [NUM_HOSTS*BEAT_W-1:0]  host_wr_data,
  input  logic [NUM_HOSTS*BE_W-1:0]    host_wr_be,
  input  logic [NUM_HOSTS*ADDR_W-1:0]  host_wr_addr,
  input  logic [NUM_HOSTS*TAG_W-1:0]   host_wr_tag,
  output logic [NUM_HOSTS-1:0]         host_cpl_valid,
  output logic [NUM_HOSTS*TAG_W-1:0]   host_cpl_tag,

  // media write ports
  output logic [NUM_MEDIA-1:0]         media_wr_valid,
  input  logic [NUM_MEDIA-1:0]         media_wr_ready,
  output logic [NUM_MEDIA*LINE_W-1:0]  media_wr_data,
  output logic [NUM_MEDIA*MASK_W-1:0]  media_wr_mask,
  output logic [NUM_MEDIA*ADDR_W-1:0]  media_wr_addr,

  // flush sideband
  input  logic                         flush_req,
  output logic                         flush_done,

  // APB
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // scan, stitched in implementation
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 11:10 feed the top's own chains, which exist only after stitching
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int TOP_CHAIN = NUM_BANKS * BANK_SCAN_CHAINS + FE_SCAN_CHAINS;

  // resets
  logic [NUM_BANKS-1:0]           bank_rst_n;
  logic                           frontend_rst_n;
  logic                           host_rst_n;
  logic                           media_rst_n;
  logic                           flush_rst_n;
  logic                           config_rst_n;
  logic                           apb_sync_n;
  logic                           apb_rst_n;
  logic                           core_reset_apb;
  logic                           apb_reset_core;

  // configuration crossing
  logic [NUM_HOSTS-1:0]           enable_held;
  logic                           enable_toggle;
  logic                           enable_ack;
  logic                           hash_held;
  logic                           hash_toggle;
  logic                           hash_ack;
  logic                           flush_toggle;
  logic                           flush_ack;
  logic [NUM_HOSTS-1:0]           src_en;
  logic                           configured;
  logic                           queue_empty;

  // host stations
  logic [NUM_HOSTS-1:0]           hs_valid;
  logic [NUM_HOSTS-1:0]           hs_first;
  logic [NUM_HOSTS*BEAT_W-1:0]    hs_data;
  logic [NUM_HOSTS*BE_W-1:0]      hs_be;
  logic [NUM_HOSTS*ADDR_W-1:0]    hs_addr;
  logic [NUM_HOSTS*TAG_W-1:0]     hs_tag;
  logic [NUM_HOSTS-1:0]           hs_credit;
  logic [NUM_HOSTS-1:0]           hs_cpl_valid;
  logic [NUM_HOSTS*TAG_W-1:0]     hs_cpl_tag;
  logic                           hs_hold;
  logic [NUM_HOSTS-1:0]           host_empty;

  // media stations
  logic [NUM_MEDIA-1:0]           ms_valid;
  logic [NUM_MEDIA*ADDR_W-1:0]    ms_addr;
  logic [NUM_MEDIA*LINE_W-1:0]    ms_data;
  logic [NUM_MEDIA*MASK_W-1:0]    ms_mask;
  logic [NUM_MEDIA-1:0]           ms_credit;
  logic [NUM_MEDIA-1:0]           media_empty;

  // flush and front-end control
  logic                           st_empty;
  logic                           fl_req;
  logic                           fl_done;
  logic                           cf_hash_req;
  logic                           cf_hash_sel;
  logic                           cf_hash_ack;
  logic                           cf_flush_req;
  logic                           cf_flush_done;
  logic                           fe_empty;

  // banks to front end
  logic [NUM_BANKS-1:0]           bk_wr_valid;
  logic [NUM_BANKS-1:0]           bk_wr_first;
  logic [NUM_BANKS*2-1:0]         bk_wr_src;
  logic [NUM_BANKS*ADDR_W-1:0]    bk_wr_addr;
  logic [NUM_BANKS*BEAT_W-1:0]    bk_wr_data;
  logic [NUM_BANKS*BE_W-1:0]      bk_wr_be;
  logic [NUM_BANKS*NUM_HOSTS-1:0] bk_cr_free;
  logic [NUM_BANKS*NUM_HOSTS-1:0] bk_cr_merge;
  logic [NUM_BANKS-1:0]           bk_dr_valid;
  logic [NUM_BANKS*ADDR_W-1:0]    bk_dr_addr;
  logic [NUM_BANKS*LINE_W-1:0]    bk_dr_data;
  logic [NUM_BANKS*MASK_W-1:0]    bk_dr_mask;
  logic [NUM_BANKS-1:0]           bk_dr_credit;
  logic [NUM_BANKS-1:0]           bk_empty;

  // The handshake outputs fall as soon as rst_core_n is asserted, ahead of the
  // reset stations, so that no transfer is taken while the core goes into reset.
  // The west and east edges each have their own synchronizer, placed with their
  // stations, because one in the north strip is too far from both edges.
  logic                 core_sync_n;
  logic                 host_output_sync_n;
  logic                 media_output_sync_n;
  logic [NUM_HOSTS-1:0] host_ready_q;
  logic [NUM_HOSTS-1:0] host_cpl_q;
  logic [NUM_MEDIA-1:0] media_valid_q;
  logic                 flush_done_q;

  wpq_reset_sync host_output_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (host_output_sync_n)
  );

  wpq_reset_sync media_output_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (media_output_sync_n)
  );

  assign host_wr_ready  = host_ready_q & {NUM_HOSTS{host_output_sync_n}};
  assign host_cpl_valid = host_cpl_q & {NUM_HOSTS{host_output_sync_n}};
  assign media_wr_valid = media_valid_q & {NUM_MEDIA{media_output_sync_n}};
  assign flush_done     = flush_done_q & core_sync_n;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wpq_top_reset u_reset (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .bank_rst_n     (bank_rst_n),
    .frontend_rst_n (frontend_rst_n),
    .host_rst_n     (host_rst_n),
    .media_rst_n    (media_rst_n),
    .flush_rst_n    (flush_rst_n),
    .config_rst_n   (config_rst_n),
    .core_sync_n    (core_sync_n),
    .apb_sync_n     (apb_sync_n),
    .apb_rst_n      (apb_rst_n),
    .core_reset_apb (core_reset_apb),
    .apb_reset_core (apb_reset_core)
  );

  // ==========================================================================
  // APB register block and configuration crossing
  // ==========================================================================

  wpq_top_apb u_apb (
    .clk_apb       (clk_apb),
    .rst_n         (apb_rst_n),
    .sync_n        (apb_sync_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_reset    (core_reset_apb),
    .queue_empty   (queue_empty),
    .enable_held   (enable_held),
    .enable_toggle (enable_toggle),
    .enable_ack    (enable_ack),
    .hash_held     (hash_held),
    .hash_toggle   (hash_toggle),
    .hash_ack      (hash_ack),
    .flush_toggle  (flush_toggle),
    .flush_ack     (flush_ack)
  );

  wpq_top_config u_config (
    .clk_core      (clk_core),
    .rst_n         (config_rst_n),
    .apb_reset     (apb_reset_core),
    .enable_held   (enable_held),
    .enable_toggle (enable_toggle),
    .enable_ack    (enable_ack),
    .hash_held     (hash_held),
    .hash_toggle   (hash_toggle),
    .hash_ack      (hash_ack),
    .flush_toggle  (flush_toggle),
    .flush_ack     (flush_ack),
    .cf_hash_req   (cf_hash_req),
    .cf_hash_sel   (cf_hash_sel),
    .cf_hash_ack   (cf_hash_ack),
    .cf_flush_req  (cf_flush_req),
    .cf_flush_done (cf_flush_done),
    .fe_empty      (fe_empty),
    .src_en        (src_en),
    .configured    (configured),
    .queue_empty   (queue_empty)
  );

  // ==========================================================================
  // Host stations
  // ==========================================================================

  for (genvar p = 0; p < NUM_HOSTS; p++) begin : g_host
    wpq_top_host u_host (
      .clk_core       (clk_core),
      .rst_n          (host_rst_n),
      .host_wr_valid  (host_wr_valid[p]),
      .host_wr_ready  (host_ready_q[p]),
      .host_wr_data   (host_wr_data[p*BEAT_W +: BEAT_W]),
      .host_wr_be     (host_wr_be[p*BE_W +: BE_W]),
      .host_wr_addr   (host_wr_addr[p*ADDR_W +: ADDR_W]),
      .host_wr_tag    (host_wr_tag[p*TAG_W +: TAG_W]),
      .host_cpl_valid (host_cpl_q[p]),
      .host_cpl_tag   (host_cpl_tag[p*TAG_W +: TAG_W]),
      .hs_valid       (hs_valid[p]),
      .hs_first       (hs_first[p]),
      .hs_data        (hs_data[p*BEAT_W +: BEAT_W]),
      .hs_be          (hs_be[p*BE_W +: BE_W]),
      .hs_addr        (hs_addr[p*ADDR_W +: ADDR_W]),
      .hs_tag         (hs_tag[p*TAG_W +: TAG_W]),
      .hs_credit      (hs_credit[p]),
      .hs_cpl_valid   (hs_cpl_valid[p]),
      .hs_cpl_tag     (hs_cpl_tag[p*TAG_W +: TAG_W]),
      .hs_hold        (hs_hold),
      .flush_hold     (fl_req),
      .src_enable     (src_en[p]),
      .configured     (configured),
      .empty          (host_empty[p])
    );
  end

  // ==========================================================================
  // Media stations
  // ==========================================================================

  for (genvar m = 0; m < NUM_MEDIA; m++) begin : g_media
    wpq_top_media u_media (
      .clk_core       (clk_core),
      .rst_n          (media_rst_n),
      .ms_valid       (ms_valid[m]),
      .ms_addr        (ms_addr[m*ADDR_W +: ADDR_W]),
      .ms_data        (ms_data[m*LINE_W +: LINE_W]),
      .ms_mask        (ms_mask[m*MASK_W +: MASK_W]),
      .ms_credit      (ms_credit[m]),
      .media_wr_valid (media_valid_q[m]),
      .media_wr_ready (media_wr_ready[m]),
      .media_wr_data  (media_wr_data[m*LINE_W +: LINE_W]),
      .media_wr_mask  (media_wr_mask[m*MASK_W +: MASK_W]),
      .media_wr_addr  (media_wr_addr[m*ADDR_W +: ADDR_W]),
      .empty          (media_empty[m])
    );
  end

  // ==========================================================================
  // Flush station
  // ==========================================================================

  wpq_top_flush u_flush (
    .clk_core    (clk_core),
    .rst_n       (flush_rst_n),
    .flush_req   (flush_req),
    .flush_done  (flush_done_q),
    .fl_req      (fl_req),
    .fl_done     (fl_done),
    .st_empty    (st_empty),
    .host_empty  (host_empty),
    .media_empty (media_empty)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  wpq_frontend u_frontend (
    .clk_core      (clk_core),
    .rst_core_n    (frontend_rst_n),
    .hs_valid      (hs_valid),
    .hs_first      (hs_first),
    .hs_data       (hs_data),
    .hs_be         (hs_be),
    .hs_addr       (hs_addr),
    .hs_tag        (hs_tag),
    .hs_credit     (hs_credit),
    .hs_cpl_valid  (hs_cpl_valid),
    .hs_cpl_tag    (hs_cpl_tag),
    .hs_hold       (hs_hold),
    .bk_wr_valid   (bk_wr_valid),
    .bk_wr_first   (bk_wr_first),
    .bk_wr_src     (bk_wr_src),
    .bk_wr_addr    (bk_wr_addr),
    .bk_wr_data    (bk_wr_data),
    .bk_wr_be      (bk_wr_be),
    .bk_cr_free    (bk_cr_free),
    .bk_cr_merge   (bk_cr_merge),
    .bk_dr_valid   (bk_dr_valid),
    .bk_dr_addr    (bk_dr_addr),
    .bk_dr_data    (bk_dr_data),
    .bk_dr_mask    (bk_dr_mask),
    .bk_dr_credit  (bk_dr_credit),
    .bk_empty      (bk_empty),
    .ms_valid      (ms_valid),
    .ms_addr       (ms_addr),
    .ms_data       (ms_data),
    .ms_mask       (ms_mask),
    .ms_credit     (ms_credit),
    .st_empty      (st_empty),
    .fl_req        (fl_req),
    .fl_done       (fl_done),
    .cf_hash_req   (cf_hash_req),
    .cf_hash_sel   (cf_hash_sel),
    .cf_hash_ack   (cf_hash_ack),
    .cf_flush_req  (cf_flush_req),
    .cf_flush_done (cf_flush_done),
    .cf_apb_rst    (apb_reset_core),
    .fe_empty      (fe_empty),
    .scan_en       (scan_en),
    .scan_in       (scan_in[NUM_BANKS*BANK_SCAN_CHAINS +: FE_SCAN_CHAINS]),
    .scan_out      (scan_out[NUM_BANKS*BANK_SCAN_CHAINS +: FE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  wpq_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_core_n (bank_rst_n[0]),
    .wr_valid   (bk_wr_valid[0]),
    .wr_first   (bk_wr_first[0]),
    .wr_src     (bk_wr_src[0*2 +: 2]),
    .wr_addr    (bk_wr_addr[0*ADDR_W +: ADDR_W]),
    .wr_data    (bk_wr_data[0*BEAT_W +: BEAT_W]),
    .wr_be      (bk_wr_be[0*BE_W +: BE_W]),
    .cr_free    (bk_cr_free[0*NUM_HOSTS +: NUM_HOSTS]),
    .cr_merge   (bk_cr_merge[0*NUM_HOSTS +: NUM_HOSTS]),
    .dr_valid   (bk_dr_valid[0]),
    .dr_addr    (bk_dr_addr[0*ADDR_W +: ADDR_W]),
    .dr_data    (bk_dr_data[0*LINE_W +: LINE_W]),
    .dr_mask    (bk_dr_mask[0*MASK_W +: MASK_W]),
    .dr_credit  (bk_dr_credit[0]),
    .empty      (bk_empty[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  wpq_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_core_n (bank_rst_n[1]),
    .wr_valid   (bk_wr_valid[1]),
    .wr_first   (bk_wr_first[1]),
    .wr_src     (bk_wr_src[1*2 +: 2]),
    .wr_addr    (bk_wr_addr[1*ADDR_W +: ADDR_W]),
    .wr_data    (bk_wr_data[1*BEAT_W +: BEAT_W]),
    .wr_be      (bk_wr_be[1*BE_W +: BE_W]),
    .cr_free    (bk_cr_free[1*NUM_HOSTS +: NUM_HOSTS]),
    .cr_merge   (bk_cr_merge[1*NUM_HOSTS +: NUM_HOSTS]),
    .dr_valid   (bk_dr_valid[1]),
    .dr_addr    (bk_dr_addr[1*ADDR_W +: ADDR_W]),
    .dr_data    (bk_dr_data[1*LINE_W +: LINE_W]),
    .dr_mask    (bk_dr_mask[1*MASK_W +: MASK_W]),
    .dr_credit  (bk_dr_credit[1]),
    .empty      (bk_empty[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  wpq_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_core_n (bank_rst_n[2]),
    .wr_valid   (bk_wr_valid[2]),
    .wr_first   (bk_wr_first[2]),
    .wr_src     (bk_wr_src[2*2 +: 2]),
    .wr_addr    (bk_wr_addr[2*ADDR_W +: ADDR_W]),
    .wr_data    (bk_wr_data[2*BEAT_W +: BEAT_W]),
    .wr_be      (bk_wr_be[2*BE_W +: BE_W]),
    .cr_free    (bk_cr_free[2*NUM_HOSTS +: NUM_HOSTS]),
    .cr_merge   (bk_cr_merge[2*NUM_HOSTS +: NUM_HOSTS]),
    .dr_valid   (bk_dr_valid[2]),
    .dr_addr    (bk_dr_addr[2*ADDR_W +: ADDR_W]),
    .dr_data    (bk_dr_data[2*LINE_W +: LINE_W]),
    .dr_mask    (bk_dr_mask[2*MASK_W +: MASK_W]),
    .dr_credit  (bk_dr_credit[2]),
    .empty      (bk_empty[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  wpq_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_core_n (bank_rst_n[3]),
    .wr_valid   (bk_wr_valid[3]),
    .wr_first   (bk_wr_first[3]),
    .wr_src     (bk_wr_src[3*2 +: 2]),
    .wr_addr    (bk_wr_addr[3*ADDR_W +: ADDR_W]),
    .wr_data    (bk_wr_data[3*BEAT_W +: BEAT_W]),
    .wr_be      (bk_wr_be[3*BE_W +: BE_W]),
    .cr_free    (bk_cr_free[3*NUM_HOSTS +: NUM_HOSTS]),
    .cr_merge   (bk_cr_merge[3*NUM_HOSTS +: NUM_HOSTS]),
    .dr_valid   (bk_dr_valid[3]),
    .dr_addr    (bk_dr_addr[3*ADDR_W +: ADDR_W]),
    .dr_data    (bk_dr_data[3*LINE_W +: LINE_W]),
    .dr_mask    (bk_dr_mask[3*MASK_W +: MASK_W]),
    .dr_credit  (bk_dr_credit[3]),
    .empty      (bk_empty[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // top chains, stitched in implementation
  assign scan_out[TOP_CHAIN +: TOP_SCAN_CHAINS] = '0;

endmodule
