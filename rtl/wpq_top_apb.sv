// ============================================================================
// wpq_top_apb.sv : APB register block and configuration requests
// ============================================================================

module wpq_top_apb
  import wpq_pkg::*;
(
  input  logic                 clk_apb,
  input  logic                 rst_n,
  input  logic                 sync_n,

  // APB pins
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // address bits 1:0 and the upper write data bits are ignored
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // core domain state
  input  logic                 core_reset,
  input  logic                 queue_empty,

  // requests to the core, held data and toggles
  output logic [NUM_HOSTS-1:0] enable_held,
  output logic                 enable_toggle,
  input  logic                 enable_ack,
  output logic                 hash_held,
  output logic                 hash_toggle,
  input  logic                 hash_ack,
  output logic                 flush_toggle,
  input  logic                 flush_ack
);

  // decode
  logic                 access;
  logic                 hit_src_en;
  logic                 hit_hash_sel;
  logic                 hit_flush;
  logic                 hit_status;
  logic                 mapped;
  logic                 core_write;
  logic                 domain_ready;
  logic                 write;
  logic                 write_src_en;
  logic                 write_hash_sel;
  logic                 write_flush;

  // registers
  logic [NUM_HOSTS-1:0] src_en;
  logic                 hash_sel;
  logic                 flush_done;
  logic [4:0]           status;

  // request state
  logic                 enable_ack_sync;
  logic                 enable_dirty;
  logic                 enable_arm;
  logic                 enable_idle;
  logic                 hash_ack_sync;
  logic                 hash_dirty;
  logic                 hash_arm;
  logic                 hash_idle;
  logic                 flush_ack_sync;
  logic                 flush_pending;
  logic                 flush_outstanding;
  logic                 flush_running;
  logic                 flush_complete;
  logic                 queue_empty_sync;

  // decode
  assign access       = apb_psel & apb_penable;
  assign hit_src_en   = (apb_paddr[11:2] == REG_SRC_EN[11:2]);
  assign hit_hash_sel = (apb_paddr[11:2] == REG_HASH_SEL[11:2]);
  assign hit_flush    = (apb_paddr[11:2] == REG_FLUSH[11:2]);
  assign hit_status   = (apb_paddr[11:2] == REG_STATUS[11:2]);
  assign mapped       = hit_src_en | hit_hash_sel | hit_flush | hit_status;
  assign core_write   = apb_pwrite & (hit_src_en | hit_hash_sel | hit_flush);

  // sync_n drops with the reset input itself, so ready falls at once rather than one station cycle later
  assign domain_ready = sync_n & rst_n;
  assign apb_pready   = domain_ready & ~(core_write & core_reset);
  assign apb_pslverr  = access & domain_ready & ~mapped;

  assign write          = access & apb_pwrite & apb_pready;
  assign write_src_en   = write & hit_src_en;
  assign write_hash_sel = write & hit_hash_sel;
  assign write_flush    = write & hit_flush & apb_pwdata[0];

  // read data
  assign status = {core_reset, hash_dirty | hash_arm | (hash_toggle != hash_ack_sync), queue_empty_sync, flush_done, flush_outstanding | flush_pending};

  always_comb begin
    apb_prdata = '0;
    if (hit_src_en) begin
      apb_prdata[NUM_HOSTS-1:0] = src_en;
    end
    if (hit_hash_sel) begin
      apb_prdata[0] = hash_sel;
    end
    if (hit_status) begin
      apb_prdata[4:0] = status;
    end
  end

  // acknowledge and status synchronizers
  wpq_sync u_enable_ack (
    .clk (clk_apb),
    .d   (enable_ack),
    .q   (enable_ack_sync)
  );

  wpq_sync u_hash_ack (
    .clk (clk_apb),
    .d   (hash_ack),
    .q   (hash_ack_sync)
  );

  wpq_sync u_flush_ack (
    .clk (clk_apb),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  wpq_sync u_queue_empty (
    .clk (clk_apb),
    .d   (queue_empty),
    .q   (queue_empty_sync)
  );

  // source enables
  // A request is sent only while the previous one is acknowledged and the core is out of reset. The held value is
  // loaded one clk_apb cycle before the toggle, so it is stable before the core can see the request. A reset of
  // either domain marks the value for replay.
  assign enable_idle = (enable_toggle == enable_ack_sync) & ~enable_arm;

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      src_en        <= '1;
      enable_held   <= '1;
      enable_dirty  <= 1'b1;
      enable_arm    <= 1'b0;
      enable_toggle <= 1'b0;
    end else begin
      if (write_src_en) begin
        src_en       <= apb_pwdata[NUM_HOSTS-1:0];
        enable_dirty <= 1'b1;
      end else if (core_reset) begin
        enable_dirty <= 1'b1;
      end else if (enable_dirty && enable_idle) begin
        enable_held  <= src_en;
        enable_dirty <= 1'b0;
        enable_arm   <= 1'b1;
      end
      if (enable_arm) begin
        enable_toggle <= ~enable_toggle;
        enable_arm    <= 1'b0;
      end
    end
  end

  // hash select
  assign hash_idle = (hash_toggle == hash_ack_sync) & ~hash_arm;

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      hash_sel    <= 1'b0;
      hash_held   <= 1'b0;
      hash_dirty  <= 1'b1;
      hash_arm    <= 1'b0;
      hash_toggle <= 1'b0;
    end else begin
      if (write_hash_sel) begin
        hash_sel   <= apb_pwdata[0];
        hash_dirty <= 1'b1;
      end else if (core_reset) begin
        hash_dirty <= 1'b1;
      end else if (hash_dirty && hash_idle) begin
        hash_held  <= hash_sel;
        hash_dirty <= 1'b0;
        hash_arm   <= 1'b1;
      end
      if (hash_arm) begin
        hash_toggle <= ~hash_toggle;
        hash_arm    <= 1'b0;
      end
    end
  end

  // flush trigger
  // A core reset acknowledges a running flush through the core's reset behaviour, which counts as its completion.
  // A pending flush is then started only after the core has left reset.
  assign flush_running  = (flush_toggle != flush_ack_sync);
  assign flush_complete = flush_outstanding & ~flush_running;

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      flush_toggle      <= 1'b0;
      flush_pending     <= 1'b0;
      flush_outstanding <= 1'b0;
      flush_done        <= 1'b0;
    end else begin
      if (write_flush) begin
        flush_done <= 1'b0;
        if (flush_running) begin
          flush_pending <= 1'b1;
        end else begin
          flush_toggle      <= ~flush_toggle;
          flush_outstanding <= 1'b1;
        end
      end else if (flush_complete && flush_pending) begin
        if (!core_reset) begin
          flush_toggle  <= ~flush_toggle;
          flush_pending <= 1'b0;
        end
      end else if (flush_complete) begin
        flush_outstanding <= 1'b0;
        flush_done        <= 1'b1;
      end
    end
  end

endmodule
