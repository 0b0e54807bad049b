// ============================================================================
// reset_xsim_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam realtime CORE_HALF       = 0.588;
  localparam realtime APB_HALF        = 5.0;
  localparam realtime ASSERT_NS       = 0.1;
  localparam realtime RESET_NS        = 40.0;
  localparam realtime AFTER_NS        = 400.0;
  localparam int      CORE_FIRST_EDGE = 1;
  localparam int      APB_FIRST_EDGE  = 2;

  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic rst_core_n;
  logic rst_apb_n;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF)  clk_apb  = ~clk_apb;

  // control outputs
  wire [3:0]  host_wr_ready;
  wire [3:0]  host_cpl_valid;
  wire [1:0]  media_wr_valid;
  wire        flush_done;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [11:0] scan_out;

  wpq_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .host_wr_valid  ('0),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   ('0),
    .host_wr_be     ('0),
    .host_wr_addr   ('0),
    .host_wr_tag    ('0),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_tag   (),
    .media_wr_valid (media_wr_valid),
    .media_wr_ready ('1),
    .media_wr_data  (),
    .media_wr_mask  (),
    .media_wr_addr  (),
    .flush_req      (1'b0),
    .flush_done     (flush_done),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // An edge samples the values from before it. The core outputs must fall as
  // soon as rst_core_n is asserted, so they are checked from the first edge.
  // The APB outputs are checked from the second, after the synchronous reset.
  int core_edges;
  int apb_edges;
  int core_checked;
  int apb_checked;
  int failures;

  task automatic unknown(input string name, input logic [11:0] value, input int width);
    string bits = $sformatf("%b", value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("FAIL reset-xsim: %s = %s at %0.3f ns (%s)", name, bits.substr(12 - width, 11), $realtime,
                                   $realtime < ASSERT_NS + RESET_NS ? "in reset" : "after release");
    end
  endtask

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges >= CORE_FIRST_EDGE) begin
      core_checked++;
      unknown("host_wr_ready",  host_wr_ready,  4);
      unknown("host_cpl_valid", host_cpl_valid, 4);
      unknown("media_wr_valid", media_wr_valid, 2);
      unknown("flush_done",     flush_done,     1);
      unknown("scan_out",       scan_out,       12);
    end
  end

  always @(posedge clk_apb) begin
    apb_edges++;
    if (apb_edges >= APB_FIRST_EDGE) begin
      apb_checked++;
      unknown("apb_pready",  apb_pready,  1);
      unknown("apb_pslverr", apb_pslverr, 1);
    end
  end

  // both resets for their minimum length, then a while running
  realtime ready_at = -1.0;
  always @(posedge clk_core) if (ready_at < 0 && rst_core_n && host_wr_ready === 4'hf) ready_at = $realtime;

  // Resets start unknown like the rest and are asserted just after time 0,
  // so the asynchronous stages see a falling edge.
  initial begin
    #(ASSERT_NS);
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    #(AFTER_NS);
    $display("reset-xsim: %0d clk_core edges checked from edge %0d and %0d clk_apb edges from edge %0d in reset",
             core_checked, CORE_FIRST_EDGE, apb_checked, APB_FIRST_EDGE);
    if (ready_at < 0) $display("reset-xsim: host_wr_ready not all high within %0.0f ns of release", AFTER_NS);
    else $display("reset-xsim: host_wr_ready all high %0.3f ns after release", ready_at - ASSERT_NS - RESET_NS);
    if (failures != 0) begin
      $display("RESET XSIM FAIL: %0d unknown control outputs", failures);
      $fatal(1);
    end
    $display("RESET XSIM PASS");
    $finish;
  end

endmodule
