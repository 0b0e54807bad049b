// ============================================================================
// wpq_top_config.sv : core side of the configuration crossing
// ============================================================================

module wpq_top_config
  import wpq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 apb_reset,

  // requests from the APB block, held data and toggles
  input  logic [NUM_HOSTS-1:0] enable_held,
  input  logic                 enable_toggle,
  output logic                 enable_ack,
  input  logic                 hash_held,
  input  logic                 hash_toggle,
  output logic                 hash_ack,
  input  logic                 flush_toggle,
  output logic                 flush_ack,

  // front end
  output logic                 cf_hash_req,
  output logic                 cf_hash_sel,
  input  logic                 cf_hash_ack,
  output logic                 cf_flush_req,
  input  logic                 cf_flush_done,
  input  logic                 fe_empty,

  // configuration and status in the core
  output logic [NUM_HOSTS-1:0] src_en,
  output logic                 configured,
  output logic                 queue_empty
);

  logic idle;
  logic enable_sync;
  logic enable_event;
  logic enable_loaded;
  logic hash_sync;
  logic hash_seen;
  logic hash_event;
  logic hash_busy;
  logic hash_loaded;
  logic hash_done;
  logic flush_sync;
  logic flush_seen;
  logic flush_event;
  logic flush_busy;
  logic flush_finished;

  // While either domain is in reset the handshakes are idle: each acknowledge follows its request and no event
  // is taken, so neither reset release can look like a new request.
  assign idle = ~rst_n | apb_reset;

  // request synchronizers
  wpq_sync u_enable_sync (
    .clk (clk_core),
    .d   (enable_toggle),
    .q   (enable_sync)
  );

  wpq_sync u_hash_sync (
    .clk (clk_core),
    .d   (hash_toggle),
    .q   (hash_sync)
  );

  wpq_sync u_flush_sync (
    .clk (clk_core),
    .d   (flush_toggle),
    .q   (flush_sync)
  );

  // front-end returns
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hash_done      <= 1'b0;
      flush_finished <= 1'b0;
      queue_empty    <= 1'b1;
    end else begin
      hash_done      <= cf_hash_ack;
      flush_finished <= cf_flush_done;
      queue_empty    <= fe_empty;
    end
  end

  // edge detectors
  // These follow their synchronized input in every cycle, in reset too, and an event is taken only outside reset.
  always_ff @(posedge clk_core) begin
    enable_ack <= enable_sync;
    hash_seen  <= hash_sync;
    flush_seen <= flush_sync;
  end

  assign enable_event = (enable_sync != enable_ack) & ~idle;
  assign hash_event   = (hash_sync != hash_seen) & ~idle;
  assign flush_event  = (flush_sync != flush_seen) & ~idle;

  // source enables
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      src_en        <= '0;
      enable_loaded <= 1'b0;
    end else if (enable_event) begin
      src_en        <= enable_held;
      enable_loaded <= 1'b1;
    end
  end

  // hash select
  always_ff @(posedge clk_core) begin
    if (idle) begin
      hash_ack    <= hash_sync;
      hash_busy   <= 1'b0;
      cf_hash_req <= 1'b0;
    end else begin
      cf_hash_req <= hash_event;
      if (hash_event) begin
        hash_busy <= 1'b1;
      end else if (hash_busy && hash_done) begin
        hash_ack  <= hash_seen;
        hash_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cf_hash_sel <= 1'b0;
    end else if (hash_event) begin
      cf_hash_sel <= hash_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hash_loaded <= 1'b0;
    end else if (hash_busy && hash_done && !apb_reset) begin
      hash_loaded <= 1'b1;
    end
  end

  // flush
  always_ff @(posedge clk_core) begin
    if (idle) begin
      flush_ack    <= flush_sync;
      flush_busy   <= 1'b0;
      cf_flush_req <= 1'b0;
    end else begin
      cf_flush_req <= flush_event;
      if (flush_event) begin
        flush_busy <= 1'b1;
      end else if (flush_busy && flush_finished) begin
        flush_ack  <= flush_seen;
        flush_busy <= 1'b0;
      end
    end
  end

  // configured once both replays after a core reset are applied
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else begin
      configured <= enable_loaded & hash_loaded;
    end
  end

endmodule
