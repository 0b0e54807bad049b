// ============================================================================
// wpq_top_reset.sv : reset synchronizers, stations and cross-domain copies
// ============================================================================

module wpq_top_reset
  import wpq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_apb,
  input  logic                 rst_apb_n,

  // core stations, one per partition or top region
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic                 frontend_rst_n,
  output logic                 host_rst_n,
  output logic                 media_rst_n,
  output logic                 flush_rst_n,
  output logic                 config_rst_n,

  // synchronizer outputs
  output logic                 core_sync_n,
  output logic                 apb_sync_n,
  output logic                 apb_rst_n,

  // copies of the other domain's reset, active high
  output logic                 core_reset_apb,
  output logic                 apb_reset_core
);

  logic apb_sync_core_n;
  logic core_sync_apb_n;
  logic config_stage1_n;
  logic config_stage2_n;

  // synchronizers
  wpq_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_n)
  );

  wpq_reset_sync u_apb_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .rst_out_n (apb_sync_n)
  );

  // core stations
  // Each station is its own kept register, so synthesis does not merge them and each can be placed beside the
  // partition or region that it serves.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_station
    (* keep *) always_ff @(posedge clk_core) bank_rst_n[b] <= core_sync_n;
  end

  (* keep *) always_ff @(posedge clk_core) frontend_rst_n <= core_sync_n;
  (* keep *) always_ff @(posedge clk_core) host_rst_n <= core_sync_n;
  (* keep *) always_ff @(posedge clk_core) media_rst_n <= core_sync_n;
  (* keep *) always_ff @(posedge clk_core) flush_rst_n <= core_sync_n;

  // The crossing logic leaves reset two cycles after the other stations, so a request that was in flight across
  // the reset reaches a front end that has already left its own reset.
  (* keep *) always_ff @(posedge clk_core) config_stage1_n <= core_sync_n;

  always_ff @(posedge clk_core) begin
    config_stage2_n <= config_stage1_n;
    config_rst_n    <= config_stage2_n;
  end

  // APB station
  // One clk_apb cycle here lets the core copy assert before any APB register takes its reset value.
  always_ff @(posedge clk_apb) begin
    apb_rst_n <= apb_sync_n;
  end

  // APB reset seen by the core
  wpq_sync u_apb_reset_core (
    .clk (clk_core),
    .d   (apb_sync_n),
    .q   (apb_sync_core_n)
  );

  always_ff @(posedge clk_core) begin
    apb_reset_core <= ~apb_sync_core_n;
  end

  // core reset seen by the APB block
  wpq_sync u_core_reset_apb (
    .clk (clk_apb),
    .d   (core_sync_n),
    .q   (core_sync_apb_n)
  );

  assign core_reset_apb = ~core_sync_apb_n;

endmodule
