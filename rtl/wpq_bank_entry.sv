// ============================================================================
// wpq_bank_entry.sv : one bank entry with its address compare
// ============================================================================

module wpq_bank_entry
  import wpq_pkg::*;
#(
  parameter int ENTRY_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // match stage
  input  logic               match_valid,
  input  logic [ADDR_W-1:0]  match_addr,
  input  logic               match_same_source,
  output logic               hit_merge,
  output logic               hit_link,

  // allocation at this slot
  input  logic               alloc,
  input  logic               alloc_commit,
  input  logic               alloc_blocked,
  input  logic [ADDR_W-1:0]  alloc_addr,
  input  logic [ENTRY_W-1:0] alloc_index,

  // second beat written
  input  logic               open_clear,

  // drain
  input  logic               pick,
  input  logic               free,
  input  logic               unblock,

  // state
  output logic               valid,
  output logic               draining,
  output logic               blocked,
  output logic               open,
  output logic [ADDR_W-1:0]  addr,
  output logic               succ_valid,
  output logic [ENTRY_W-1:0] succ
);

  logic youngest;
  logic hit;

  // compare
  assign hit       = match_valid & valid & youngest & (addr == match_addr);
  assign hit_merge = hit & match_same_source & ~draining;
  assign hit_link  = hit & ~match_same_source & ~draining;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (alloc && alloc_commit) begin
      valid <= 1'b1;
    end else if (free) begin
      valid <= 1'b0;
    end
  end

  // Flags below are loaded whenever this slot is the allocating source's
  // tail, merge or not. The tail slot is always free, so a merge leaves it
  // invalid and its flags unused.
  always_ff @(posedge clk) begin
    if (alloc) begin
      addr <= alloc_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      youngest <= 1'b1;
    end else if (hit && !hit_merge) begin
      youngest <= 1'b0;
    end
  end

  // a merge sets open over the clear of an earlier second beat
  always_ff @(posedge clk) begin
    if (alloc || hit_merge) begin
      open <= 1'b1;
    end else if (open_clear) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      blocked <= alloc_blocked;
    end else if (unblock) begin
      blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      draining <= 1'b0;
    end else if (pick) begin
      draining <= 1'b1;
    end
  end

  // successor link
  always_ff @(posedge clk) begin
    if (alloc) begin
      succ_valid <= 1'b0;
    end else if (hit_link) begin
      succ_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_link) begin
      succ <= alloc_index;
    end
  end

endmodule
