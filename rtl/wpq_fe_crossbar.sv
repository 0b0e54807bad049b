// ============================================================================
// wpq_fe_crossbar.sv : bank hash, write arbitration and crossbar register
// ============================================================================

module wpq_fe_crossbar
  import wpq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hash_sel,

  input  logic [NUM_HOSTS-1:0]           head_valid,
  input  logic [NUM_HOSTS-1:0]           head_first,
  input  logic [NUM_HOSTS-1:0]           head_paired,
  input  logic [NUM_HOSTS-1:0]           head_fold,
  input  logic [NUM_HOSTS*BEAT_W-1:0]    head_data,
  input  logic [NUM_HOSTS*BE_W-1:0]      head_be,
  input  logic [NUM_HOSTS*ADDR_W-1:0]    head_addr,
  input  logic [NUM_HOSTS*TAG_W-1:0]     head_tag,
  input  logic [NUM_BANKS*NUM_HOSTS-1:0] credit_available,

  output logic [NUM_HOSTS-1:0]           pop,
  output logic [NUM_BANKS*NUM_HOSTS-1:0] take,

  output logic [NUM_BANKS-1:0]           bk_wr_valid,
  output logic [NUM_BANKS-1:0]           bk_wr_first,
  output logic [NUM_BANKS*2-1:0]         bk_wr_src,
  output logic [NUM_BANKS*ADDR_W-1:0]    bk_wr_addr,
  output logic [NUM_BANKS*BEAT_W-1:0]    bk_wr_data,
  output logic [NUM_BANKS*BE_W-1:0]      bk_wr_be,

  output logic [NUM_HOSTS-1:0]           hs_cpl_valid,
  output logic [NUM_HOSTS*TAG_W-1:0]     hs_cpl_tag
);

  logic [1:0]           first_bank [NUM_HOSTS];
  logic [1:0]           line_bank  [NUM_HOSTS];
  logic [NUM_HOSTS-1:0] request    [NUM_BANKS];
  logic [NUM_HOSTS-1:0] grant      [NUM_BANKS];

  // bank of a first beat, with the hash in force now
  for (genvar p = 0; p < NUM_HOSTS; p++) begin : g_port_bank
    assign first_bank[p][1] = head_addr[p*ADDR_W];
    assign first_bank[p][0] = hash_sel ? head_fold[p] : head_addr[p*ADDR_W+1];
  end

  // requests per bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_HOSTS; p++) begin
        if (head_first[p]) begin
          request[b][p] = head_valid[p] & head_paired[p] & credit_available[b*NUM_HOSTS+p] & (first_bank[p] == 2'(b));
        end else begin
          request[b][p] = head_valid[p] & (line_bank[p] == 2'(b));
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    wpq_fe_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );
  end

  // a port heads for one bank only, so it wins at most one grant
  always_comb begin
    for (int p = 0; p < NUM_HOSTS; p++) begin
      pop[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        pop[p] = pop[p] | grant[b][p];
        take[b*NUM_HOSTS+p] = grant[b][p] & head_first[p];
      end
    end
  end

  // bank of the line in progress, for its second beat
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_HOSTS; p++) begin
      if (!rst_n) begin
        line_bank[p] <= '0;
      end else if (pop[p] && head_first[p]) begin
        line_bank[p] <= first_bank[p];
      end
    end
  end

  // crossbar register
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic              sel_first;
    logic [1:0]        sel_src;
    logic [ADDR_W-1:0] sel_addr;
    logic [BEAT_W-1:0] sel_data;
    logic [BE_W-1:0]   sel_be;

    always_comb begin
      sel_first = 1'b0;
      sel_src   = '0;
      sel_addr  = '0;
      sel_data  = '0;
      sel_be    = '0;
      for (int p = 0; p < NUM_HOSTS; p++) begin
        sel_first = sel_first | (grant[b][p] & head_first[p]);
        sel_src   = sel_src   | ({2{grant[b][p]}} & 2'(p));
        sel_addr  = sel_addr  | ({ADDR_W{grant[b][p]}} & head_addr[p*ADDR_W +: ADDR_W]);
        sel_data  = sel_data  | ({BEAT_W{grant[b][p]}} & head_data[p*BEAT_W +: BEAT_W]);
        sel_be    = sel_be    | ({BE_W{grant[b][p]}} & head_be[p*BE_W +: BE_W]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bk_wr_valid[b] <= 1'b0;
      end else begin
        bk_wr_valid[b] <= grant[b] != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[b] != '0) begin
        bk_wr_first[b]                  <= sel_first;
        bk_wr_src[b*2 +: 2]             <= sel_src;
        bk_wr_addr[b*ADDR_W +: ADDR_W]  <= sel_addr;
        bk_wr_data[b*BEAT_W +: BEAT_W]  <= sel_data;
        bk_wr_be[b*BE_W +: BE_W]        <= sel_be;
      end
    end
  end

  // completion, loaded with the first beat's crossbar register
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_HOSTS; p++) begin
      if (!rst_n) begin
        hs_cpl_valid[p] <= 1'b0;
      end else begin
        hs_cpl_valid[p] <= pop[p] & head_first[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_HOSTS; p++) begin
      if (pop[p] && head_first[p]) begin
        hs_cpl_tag[p*TAG_W +: TAG_W] <= head_tag[p*TAG_W +: TAG_W];
      end
    end
  end

endmodule
