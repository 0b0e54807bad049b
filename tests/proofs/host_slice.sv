// ============================================================================
// host_slice.sv : host station 0 with its front-end port
// ============================================================================

module host_slice
  import wpq_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                            clk,
  input  logic                            host_rst_n,

  // host pins of port 0
  input  logic                            host_wr_valid,
  output logic                            host_wr_ready,
  input  logic [BEAT_W-1:0]               host_wr_data,
  input  logic [BE_W-1:0]                 host_wr_be,
  input  logic [ADDR_W-1:0]               host_wr_addr,
  input  logic [TAG_W-1:0]                host_wr_tag,
  output logic                            host_cpl_valid,
  output logic [TAG_W-1:0]                host_cpl_tag,

  // heads of the other input buffers and the entry credits
  input  logic                            hash_sel,
  input  logic [NUM_HOSTS-1:1]            other_head_valid,
  input  logic [NUM_HOSTS-1:1]            other_head_first,
  input  logic [NUM_HOSTS-1:1]            other_head_paired,
  input  logic [NUM_HOSTS-1:1]            other_head_fold,
  input  logic [(NUM_HOSTS-1)*BEAT_W-1:0] other_head_data,
  input  logic [(NUM_HOSTS-1)*BE_W-1:0]   other_head_be,
  input  logic [(NUM_HOSTS-1)*ADDR_W-1:0] other_head_addr,
  input  logic [(NUM_HOSTS-1)*TAG_W-1:0]  other_head_tag,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0]  credit_available,

  // crossbar outputs
  output logic [NUM_HOSTS-1:1]            other_pop,
  output logic [NUM_BANKS*NUM_HOSTS-1:0]  take,
  output logic [NUM_BANKS-1:0]            bk_wr_valid,
  output logic [NUM_BANKS-1:0]            bk_wr_first,
  output logic [NUM_BANKS*2-1:0]          bk_wr_src,
  output logic [NUM_BANKS*ADDR_W-1:0]     bk_wr_addr,
  output logic [NUM_BANKS*BEAT_W-1:0]     bk_wr_data,
  output logic [NUM_BANKS*BE_W-1:0]       bk_wr_be,
  output logic [NUM_HOSTS-1:1]            other_cpl_valid,
  output logic [(NUM_HOSTS-1)*TAG_W-1:0]  other_cpl_tag,

  // the slice's terms of the front end's all_empty
  output logic                            port_empty,

  // flush station and configuration
  input  logic                            hs_hold,
  input  logic                            flush_req,
  output logic                            flush_done,
  output logic                            fl_req,
  input  logic                            fl_done,
  input  logic                            src_enable,
  input  logic                            configured,
  input  logic [NUM_HOSTS-1:1]            other_host_empty,
  input  logic [NUM_MEDIA-1:0]            media_empty
);

  logic                        hs_valid;
  logic                        hs_first;
  logic [BEAT_W-1:0]           hs_data;
  logic [BE_W-1:0]             hs_be;
  logic [ADDR_W-1:0]           hs_addr;
  logic [TAG_W-1:0]            hs_tag;
  logic                        hs_credit;
  logic                        host_empty;
  logic                        st_empty;
  logic                        idle;
  logic [NUM_HOSTS-1:0]        head_valid;
  logic [NUM_HOSTS-1:0]        head_first;
  logic [NUM_HOSTS-1:0]        head_paired;
  logic [NUM_HOSTS-1:0]        head_fold;
  logic [NUM_HOSTS*BEAT_W-1:0] head_data;
  logic [NUM_HOSTS*BE_W-1:0]   head_be;
  logic [NUM_HOSTS*ADDR_W-1:0] head_addr;
  logic [NUM_HOSTS*TAG_W-1:0]  head_tag;
  logic [NUM_HOSTS-1:0]        pop;
  logic [NUM_HOSTS-1:0]        cpl_valid;
  logic [NUM_HOSTS*TAG_W-1:0]  cpl_tag;

  // host station
  if (MUTANT) begin : g_mutant
    wpq_top_host_mutant u_host (
      .clk_core       (clk),
      .rst_n          (host_rst_n),
      .host_wr_valid  (host_wr_valid),
      .host_wr_ready  (host_wr_ready),
      .host_wr_data   (host_wr_data),
      .host_wr_be     (host_wr_be),
      .host_wr_addr   (host_wr_addr),
      .host_wr_tag    (host_wr_tag),
      .host_cpl_valid (host_cpl_valid),
      .host_cpl_tag   (host_cpl_tag),
      .hs_valid       (hs_valid),
      .hs_first       (hs_first),
      .hs_data        (hs_data),
      .hs_be          (hs_be),
      .hs_addr        (hs_addr),
      .hs_tag         (hs_tag),
      .hs_credit      (hs_credit),
      .hs_cpl_valid   (cpl_valid[0]),
      .hs_cpl_tag     (cpl_tag[0 +: TAG_W]),
      .hs_hold        (hs_hold),
      .flush_hold     (fl_req),
      .src_enable     (src_enable),
      .configured     (configured),
      .empty          (host_empty)
    );
  end else begin : g_original
    wpq_top_host u_host (
      .clk_core       (clk),
      .rst_n          (host_rst_n),
      .host_wr_valid  (host_wr_valid),
      .host_wr_ready  (host_wr_ready),
      .host_wr_data   (host_wr_data),
      .host_wr_be     (host_wr_be),
      .host_wr_addr   (host_wr_addr),
      .host_wr_tag    (host_wr_tag),
      .host_cpl_valid (host_cpl_valid),
      .host_cpl_tag   (host_cpl_tag),
      .hs_valid       (hs_valid),
      .hs_first       (hs_first),
      .hs_data        (hs_data),
      .hs_be          (hs_be),
      .hs_addr        (hs_addr),
      .hs_tag         (hs_tag),
      .hs_credit      (hs_credit),
      .hs_cpl_valid   (cpl_valid[0]),
      .hs_cpl_tag     (cpl_tag[0 +: TAG_W]),
      .hs_hold        (hs_hold),
      .flush_hold     (fl_req),
      .src_enable     (src_enable),
      .configured     (configured),
      .empty          (host_empty)
    );
  end

  // flush station, which registers the stations' empty flags
  wpq_top_flush u_flush (
    .clk_core    (clk),
    .rst_n       (host_rst_n),
    .flush_req   (flush_req),
    .flush_done  (flush_done),
    .fl_req      (fl_req),
    .fl_done     (fl_done),
    .st_empty    (st_empty),
    .host_empty  ({other_host_empty, host_empty}),
    .media_empty (media_empty)
  );

  // Reset and st_empty_q registers copied from wpq_frontend. The front end
  // registers its reset once more than the host and flush stations, whose
  // reset stations share one source.
  logic                        frontend_rst_n;
  logic                        st_empty_q;

  always_ff @(posedge clk) begin
    frontend_rst_n <= host_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!frontend_rst_n) begin
      st_empty_q <= 1'b1;
    end else begin
      st_empty_q <= st_empty;
    end
  end

  // input buffer of port 0
  wpq_fe_input_buffer u_input (
    .clk         (clk),
    .rst_n       (frontend_rst_n),
    .in_valid    (hs_valid),
    .in_first    (hs_first),
    .in_data     (hs_data),
    .in_be       (hs_be),
    .in_addr     (hs_addr),
    .in_tag      (hs_tag),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_first  (head_first[0]),
    .head_paired (head_paired[0]),
    .head_fold   (head_fold[0]),
    .head_data   (head_data[0 +: BEAT_W]),
    .head_be     (head_be[0 +: BE_W]),
    .head_addr   (head_addr[0 +: ADDR_W]),
    .head_tag    (head_tag[0 +: TAG_W]),
    .idle        (idle),
    .credit      (hs_credit)
  );

  // heads of ports 1 to 3
  assign head_valid[NUM_HOSTS-1:1]            = other_head_valid;
  assign head_first[NUM_HOSTS-1:1]            = other_head_first;
  assign head_paired[NUM_HOSTS-1:1]           = other_head_paired;
  assign head_fold[NUM_HOSTS-1:1]             = other_head_fold;
  assign head_data[NUM_HOSTS*BEAT_W-1:BEAT_W] = other_head_data;
  assign head_be[NUM_HOSTS*BE_W-1:BE_W]       = other_head_be;
  assign head_addr[NUM_HOSTS*ADDR_W-1:ADDR_W] = other_head_addr;
  assign head_tag[NUM_HOSTS*TAG_W-1:TAG_W]    = other_head_tag;

  // crossbar, which pops a first beat only with its second behind it
  wpq_fe_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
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
    .pop              (pop),
    .take             (take),
    .bk_wr_valid      (bk_wr_valid),
    .bk_wr_first      (bk_wr_first),
    .bk_wr_src        (bk_wr_src),
    .bk_wr_addr       (bk_wr_addr),
    .bk_wr_data       (bk_wr_data),
    .bk_wr_be         (bk_wr_be),
    .hs_cpl_valid     (cpl_valid),
    .hs_cpl_tag       (cpl_tag)
  );

  assign other_pop       = pop[NUM_HOSTS-1:1];
  assign other_cpl_valid = cpl_valid[NUM_HOSTS-1:1];
  assign other_cpl_tag   = cpl_tag[NUM_HOSTS*TAG_W-1:TAG_W];

  assign port_empty = idle & st_empty_q;

endmodule

