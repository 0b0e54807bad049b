// ============================================================================
// miter_host.sv : host slice against its mutant
// ============================================================================

module miter_host
  import wpq_pkg::*;
(
  input  logic                            clk,
  input  logic                            host_rst_n,
  input  logic                            host_wr_valid,
  input  logic [BEAT_W-1:0]               host_wr_data,
  input  logic [BE_W-1:0]                 host_wr_be,
  input  logic [ADDR_W-1:0]               host_wr_addr,
  input  logic [TAG_W-1:0]                host_wr_tag,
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
  input  logic                            hs_hold,
  input  logic                            flush_req,
  input  logic                            fl_done,
  input  logic                            src_enable,
  input  logic                            configured,
  input  logic [NUM_HOSTS-1:1]            other_host_empty,
  input  logic [NUM_MEDIA-1:0]            media_empty
);

  typedef struct packed {
    logic                            host_wr_ready;
    logic                            host_cpl_valid;
    logic [TAG_W-1:0]                host_cpl_tag;
    logic [NUM_HOSTS-1:1]            other_pop;
    logic [NUM_BANKS*NUM_HOSTS-1:0]  take;
    logic [NUM_BANKS-1:0]            bk_wr_valid;
    logic [NUM_BANKS-1:0]            bk_wr_first;
    logic [NUM_BANKS*2-1:0]          bk_wr_src;
    logic [NUM_BANKS*ADDR_W-1:0]     bk_wr_addr;
    logic [NUM_BANKS*BEAT_W-1:0]     bk_wr_data;
    logic [NUM_BANKS*BE_W-1:0]       bk_wr_be;
    logic [NUM_HOSTS-1:1]            other_cpl_valid;
    logic [(NUM_HOSTS-1)*TAG_W-1:0]  other_cpl_tag;
    logic                            port_empty;
    logic                            flush_done;
    logic                            fl_req;
  } slice_out_t;

  slice_out_t original_out;
  slice_out_t mutant_out;

  host_slice #(
    .MUTANT (1'b0)
  ) original (
    .clk               (clk),
    .host_rst_n        (host_rst_n),
    .host_wr_valid     (host_wr_valid),
    .host_wr_data      (host_wr_data),
    .host_wr_be        (host_wr_be),
    .host_wr_addr      (host_wr_addr),
    .host_wr_tag       (host_wr_tag),
    .hash_sel          (hash_sel),
    .other_head_valid  (other_head_valid),
    .other_head_first  (other_head_first),
    .other_head_paired (other_head_paired),
    .other_head_fold   (other_head_fold),
    .other_head_data   (other_head_data),
    .other_head_be     (other_head_be),
    .other_head_addr   (other_head_addr),
    .other_head_tag    (other_head_tag),
    .credit_available  (credit_available),
    .hs_hold           (hs_hold),
    .flush_req         (flush_req),
    .fl_done           (fl_done),
    .src_enable        (src_enable),
    .configured        (configured),
    .other_host_empty  (other_host_empty),
    .media_empty       (media_empty),
    .host_wr_ready     (original_out.host_wr_ready),
    .host_cpl_valid    (original_out.host_cpl_valid),
    .host_cpl_tag      (original_out.host_cpl_tag),
    .other_pop         (original_out.other_pop),
    .take              (original_out.take),
    .bk_wr_valid       (original_out.bk_wr_valid),
    .bk_wr_first       (original_out.bk_wr_first),
    .bk_wr_src         (original_out.bk_wr_src),
    .bk_wr_addr        (original_out.bk_wr_addr),
    .bk_wr_data        (original_out.bk_wr_data),
    .bk_wr_be          (original_out.bk_wr_be),
    .other_cpl_valid   (original_out.other_cpl_valid),
    .other_cpl_tag     (original_out.other_cpl_tag),
    .port_empty        (original_out.port_empty),
    .flush_done        (original_out.flush_done),
    .fl_req            (original_out.fl_req)
  );

  host_slice #(
    .MUTANT (1'b1)
  ) mutant (
    .clk               (clk),
    .host_rst_n        (host_rst_n),
    .host_wr_valid     (host_wr_valid),
    .host_wr_data      (host_wr_data),
    .host_wr_be        (host_wr_be),
    .host_wr_addr      (host_wr_addr),
    .host_wr_tag       (host_wr_tag),
    .hash_sel          (hash_sel),
    .other_head_valid  (other_head_valid),
    .other_head_first  (other_head_first),
    .other_head_paired (other_head_paired),
    .other_head_fold   (other_head_fold),
    .other_head_data   (other_head_data),
    .other_head_be     (other_head_be),
    .other_head_addr   (other_head_addr),
    .other_head_tag    (other_head_tag),
    .credit_available  (credit_available),
    .hs_hold           (hs_hold),
    .flush_req         (flush_req),
    .fl_done           (fl_done),
    .src_enable        (src_enable),
    .configured        (configured),
    .other_host_empty  (other_host_empty),
    .media_empty       (media_empty),
    .host_wr_ready     (mutant_out.host_wr_ready),
    .host_cpl_valid    (mutant_out.host_cpl_valid),
    .host_cpl_tag      (mutant_out.host_cpl_tag),
    .other_pop         (mutant_out.other_pop),
    .take              (mutant_out.take),
    .bk_wr_valid       (mutant_out.bk_wr_valid),
    .bk_wr_first       (mutant_out.bk_wr_first),
    .bk_wr_src         (mutant_out.bk_wr_src),
    .bk_wr_addr        (mutant_out.bk_wr_addr),
    .bk_wr_data        (mutant_out.bk_wr_data),
    .bk_wr_be          (mutant_out.bk_wr_be),
    .other_cpl_valid   (mutant_out.other_cpl_valid),
    .other_cpl_tag     (mutant_out.other_cpl_tag),
    .port_empty        (mutant_out.port_empty),
    .flush_done        (mutant_out.flush_done),
    .fl_req            (mutant_out.fl_req)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!host_rst_n);
  end

  // outputs
  always_comb begin
    assert (original_out.host_wr_ready == mutant_out.host_wr_ready);
    assert (original_out.host_cpl_valid == mutant_out.host_cpl_valid);
    assert (original_out.host_cpl_tag == mutant_out.host_cpl_tag);
    assert (original_out.other_pop == mutant_out.other_pop);
    assert (original_out.take == mutant_out.take);
    assert (original_out.bk_wr_valid == mutant_out.bk_wr_valid);
    assert (original_out.bk_wr_first == mutant_out.bk_wr_first);
    assert (original_out.bk_wr_src == mutant_out.bk_wr_src);
    assert (original_out.bk_wr_addr == mutant_out.bk_wr_addr);
    assert (original_out.bk_wr_data == mutant_out.bk_wr_data);
    assert (original_out.bk_wr_be == mutant_out.bk_wr_be);
    assert (original_out.other_cpl_valid == mutant_out.other_cpl_valid);
    assert (original_out.other_cpl_tag == mutant_out.other_cpl_tag);
    assert (original_out.port_empty == mutant_out.port_empty);
    assert (original_out.flush_done == mutant_out.flush_done);
    assert (original_out.fl_req == mutant_out.fl_req);
  end

endmodule
