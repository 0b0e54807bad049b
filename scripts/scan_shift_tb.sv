// ============================================================================
// scan_shift_tb.sv : shift-mode testbench of the flat placed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 12;
  localparam int MAX_CYCLES = 32768;

  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks at the 100 MHz shift rate, in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_apb  = ~clk_apb;

  wpq_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_apb        (clk_apb),
    .rst_apb_n      (1'b1),
    .host_wr_valid  ('0),
    .host_wr_ready  (),
    .host_wr_data   ('0),
    .host_wr_be     ('0),
    .host_wr_addr   ('0),
    .host_wr_tag    ('0),
    .host_cpl_valid (),
    .host_cpl_tag   (),
    .media_wr_valid (),
    .media_wr_ready ('0),
    .media_wr_data  (),
    .media_wr_mask  (),
    .media_wr_addr  (),
    .flush_req      (1'b0),
    .flush_done     (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // pattern in, response out, one line a cycle
  int cycles;
  string pattern_file;
  string response_file;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int response;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: +cycles, +pattern and +response are needed");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $fwrite(response, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
