// ============================================================================
// miter_bank.sv : bank against its mutant, macros cut at their pins
// ============================================================================

module miter_bank
  import wpq_pkg::*;
#(
  // entry whose draining flag may differ while it is free, -1 for none
  parameter int RELAXED_ENTRY = -1
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        wr_valid,
  input  logic                        wr_first,
  input  logic [1:0]                  wr_src,
  input  logic [ADDR_W-1:0]           wr_addr,
  input  logic [BEAT_W-1:0]           wr_data,
  input  logic [BE_W-1:0]             wr_be,
  input  logic                        dr_credit,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  input  logic [63:0]                 data_read [8],
  input  logic [63:0]                 mask_read
);

  localparam int DATA_MACROS = 8;

  typedef struct packed {
    logic [NUM_HOSTS-1:0]        cr_free;
    logic [NUM_HOSTS-1:0]        cr_merge;
    logic                        dr_valid;
    logic [ADDR_W-1:0]           dr_addr;
    logic [LINE_W-1:0]           dr_data;
    logic [MASK_W-1:0]           dr_mask;
    logic                        empty;
    logic [BANK_SCAN_CHAINS-1:0] scan_out;
  } bank_out_t;

  bank_out_t original_out;
  bank_out_t mutant_out;

  wpq_bank original (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wr_valid   (wr_valid),
    .wr_first   (wr_first),
    .wr_src     (wr_src),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_be      (wr_be),
    .cr_free    (original_out.cr_free),
    .cr_merge   (original_out.cr_merge),
    .dr_valid   (original_out.dr_valid),
    .dr_addr    (original_out.dr_addr),
    .dr_data    (original_out.dr_data),
    .dr_mask    (original_out.dr_mask),
    .dr_credit  (dr_credit),
    .empty      (original_out.empty),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_out.scan_out)
  );

  wpq_bank_mutant mutant (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wr_valid   (wr_valid),
    .wr_first   (wr_first),
    .wr_src     (wr_src),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_be      (wr_be),
    .cr_free    (mutant_out.cr_free),
    .cr_merge   (mutant_out.cr_merge),
    .dr_valid   (mutant_out.dr_valid),
    .dr_addr    (mutant_out.dr_addr),
    .dr_data    (mutant_out.dr_data),
    .dr_mask    (mutant_out.dr_mask),
    .dr_credit  (dr_credit),
    .empty      (mutant_out.empty),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_out.scan_out)
  );

  // ==========================================================================
  // Macro cut
  // ==========================================================================

  // Every macro pin that can change the macro's state or read data is
  // compared, so both copies' macros hold the same words. Each copy's macro
  // then returns one free value, the same to both.
  for (genvar k = 0; k < DATA_MACROS; k++) begin : g_data
    assign original.g_data[k].u_data.read_data = data_read[k];
    assign mutant.g_data[k].u_data.read_data   = data_read[k];

    always_comb begin
      assert (original.g_data[k].u_data.write_enable == mutant.g_data[k].u_data.write_enable);
      assert (original.g_data[k].u_data.read_enable == mutant.g_data[k].u_data.read_enable);
      if (original.g_data[k].u_data.write_enable) begin
        assert (original.g_data[k].u_data.write_address == mutant.g_data[k].u_data.write_address);
        assert (original.g_data[k].u_data.write_data == mutant.g_data[k].u_data.write_data);
        assert (original.g_data[k].u_data.write_mask == mutant.g_data[k].u_data.write_mask);
      end
      if (original.g_data[k].u_data.read_enable) begin
        assert (original.g_data[k].u_data.read_address == mutant.g_data[k].u_data.read_address);
      end
    end
  end

  assign original.u_mask.read_data = mask_read;
  assign mutant.u_mask.read_data   = mask_read;

  always_comb begin
    assert (original.u_mask.write_enable == mutant.u_mask.write_enable);
    assert (original.u_mask.read_enable == mutant.u_mask.read_enable);
    if (original.u_mask.write_enable) begin
      assert (original.u_mask.write_address == mutant.u_mask.write_address);
      assert (original.u_mask.write_data == mutant.u_mask.write_data);
      assert (original.u_mask.write_mask == mutant.u_mask.write_mask);
    end
    if (original.u_mask.read_enable) begin
      assert (original.u_mask.read_address == mutant.u_mask.read_address);
    end
  end

  // ==========================================================================
  // Reset and outputs
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_core_n);
  end

  always_comb begin
    assert (original_out.cr_free == mutant_out.cr_free);
    assert (original_out.cr_merge == mutant_out.cr_merge);
    assert (original_out.dr_valid == mutant_out.dr_valid);
    assert (original_out.dr_addr == mutant_out.dr_addr);
    assert (original_out.dr_data == mutant_out.dr_data);
    assert (original_out.dr_mask == mutant_out.dr_mask);
    assert (original_out.empty == mutant_out.empty);
    assert (original_out.scan_out == mutant_out.scan_out);
  end

  // ==========================================================================
  // State invariants for k-induction
  // ==========================================================================

  // Both copies hold the same state, except the draining flag of
  // RELAXED_ENTRY, which must agree only while the entry is valid. A valid
  // entry with its flag set is in its drain cycle, and the head pointers
  // agree with the head slot masks once the bank's reset has been applied.
  // These are asserted, so they are proved along with the outputs.
  if (RELAXED_ENTRY >= 0) begin : g_invariants
    always_comb begin
      assert (original.rst_n == mutant.rst_n);
      assert (original.in_valid == mutant.in_valid);
      assert (original.in_first_valid == mutant.in_first_valid);
      assert (original.in_first == mutant.in_first);
      assert (original.in_src == mutant.in_src);
      assert (original.in_source_select == mutant.in_source_select);
      assert (original.in_match_addr == mutant.in_match_addr);
      assert (original.in_alloc_addr == mutant.in_alloc_addr);
      assert (original.in_data == mutant.in_data);
      assert (original.in_be == mutant.in_be);
      assert (original.write_valid == mutant.write_valid);
      assert (original.write_first == mutant.write_first);
      assert (original.write_alloc == mutant.write_alloc);
      assert (original.write_index == mutant.write_index);
      assert (original.write_data == mutant.write_data);
      assert (original.write_be_low == mutant.write_be_low);
      assert (original.write_be_high == mutant.write_be_high);
      assert (original.last_source == mutant.last_source);
      assert (original.head_ready == mutant.head_ready);
      assert (original.credit_count == mutant.credit_count);
      assert (original.credit_available == mutant.credit_available);
      assert (original.dr_credit_in == mutant.dr_credit_in);
      assert (original.drain_valid == mutant.drain_valid);
      assert (original.drain_index == mutant.drain_index);
      assert (original.drain_source == mutant.drain_source);
    end

    for (genvar s = 0; s < NUM_HOSTS; s++) begin : g_source
      always_comb begin
        assert (original.tail_index[s] == mutant.tail_index[s]);
        assert (original.current_entry[s] == mutant.current_entry[s]);
        assert (original.head_index[s] == mutant.head_index[s]);
        assert (original.head_select[s] == mutant.head_select[s]);
        if (original.rst_n) begin
          assert (original.head_index[s][5:4] == 2'(s));
        end
      end

      for (genvar j = 0; j < ENTRIES_PER_SOURCE; j++) begin : g_slot
        always_comb begin
          if (original.rst_n) begin
            assert (original.head_select[s][j] == (original.head_index[s] == 6'(s * ENTRIES_PER_SOURCE + j)));
          end
        end
      end
    end

    for (genvar i = 0; i < BANK_ENTRIES; i++) begin : g_entry
      always_comb begin
        assert (original.g_entry[i].u_entry.valid == mutant.g_entry[i].u_entry.valid);
        assert (original.g_entry[i].u_entry.addr == mutant.g_entry[i].u_entry.addr);
        assert (original.g_entry[i].u_entry.youngest == mutant.g_entry[i].u_entry.youngest);
        assert (original.g_entry[i].u_entry.open == mutant.g_entry[i].u_entry.open);
        assert (original.g_entry[i].u_entry.blocked == mutant.g_entry[i].u_entry.blocked);
        assert (original.g_entry[i].u_entry.succ_valid == mutant.g_entry[i].u_entry.succ_valid);
        assert (original.g_entry[i].u_entry.succ == mutant.g_entry[i].u_entry.succ);
        if (i != RELAXED_ENTRY || original.g_entry[i].u_entry.valid) begin
          assert (original.g_entry[i].u_entry.draining == mutant.g_entry[i].u_entry.draining);
        end
        if (i == RELAXED_ENTRY && original.g_entry[i].u_entry.valid && original.g_entry[i].u_entry.draining) begin
          assert (original.drain_valid && original.drain_index == 6'(i));
        end
      end
    end
  end

endmodule
