// Level lookup lane

module nhr_level_lane
  import nhr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [CHAIN_W-1:0] chain_in,
  output logic [CHAIN_W-1:0] chain_out,
  output logic [1:0]         ecc_corrected,
  output logic [1:0]         ecc_uncorrectable,

  input  logic               group_access,
  input  logic               slot_access,
  input  logic               access_write,
  input  logic [8:0]         access_addr,
  input  logic [127:0]       access_wdata,
  output logic               slot_busy_next,
  output logic [63:0]        group_word,
  output logic [127:0]       slot_word,

  output logic [1:0]         group_ce,
  output logic               group_we,
  output logic [7:0]         group_addr,
  output logic [63:0]        group_wdata,
  input  logic [63:0]        group_rdata0,
  input  logic [63:0]        group_rdata1,

  output logic [1:0]         slot_ce,
  output logic               slot_we,
  output logic [7:0]         slot_addr,
  output logic [127:0]       slot_wdata,
  input  logic [127:0]       slot_rdata0,
  input  logic [127:0]       slot_rdata1
);

  localparam int DROP = CH_STATUS_LSB + ST_DROP;
  localparam int UNCORRECTABLE = CH_STATUS_LSB + ST_UNCORRECTABLE;
  localparam int CORRECTED = CH_STATUS_LSB + ST_CORRECTED;

  // Compute full-adder carries bit by bit
  function automatic logic [27:0] majority(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Declare the stage valid bits
  logic c1_valid;
  logic m1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic m2_valid;
  logic c6_valid;
  logic c7_valid;

  // Declare the stage chain registers
  logic [CHAIN_W-1:1] c1_chain;
  logic [CHAIN_W-1:1] m1_chain;
  logic [CHAIN_W-1:1] c2_chain;
  logic [CHAIN_W-1:1] c3_chain;
  logic [CHAIN_W-1:1] c4_chain;
  logic [CHAIN_W-1:1] c5_chain;
  logic [CHAIN_W-1:1] m2_chain;
  logic [CHAIN_W-1:1] c6_chain;
  logic [CHAIN_W-1:1] c7_chain;

  // Declare the gated stage clocks
  logic m1_clk;
  logic c2_clk;
  logic c2_word_clk;
  logic c3_clk;
  logic c4_clk;
  logic c5_clk;
  logic m2_clk;
  logic c6_clk;
  logic c6_word_clk;
  logic c7_clk;

  // Shift the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      m1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      m2_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c1_valid <= chain_in[CH_VALID];
      m1_valid <= c1_valid;
      c2_valid <= m1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      m2_valid <= c5_valid;
      c6_valid <= m2_valid;
      c7_valid <= c6_valid;
    end
  end

  // Register the incoming chain (C1)
  // The chain valid arrives late from the neighbouring block, too late for a
  // clock gate's setup on its early clock, so this register is not gated.
  // The upstream output register holds its data between lookups.
  always_ff @(posedge clk) begin
    c1_chain <= chain_in[CHAIN_W-1:1];
  end

  // Check the pointer range
  logic c1_in_range;
  logic c1_read;
  logic [CHAIN_W-1:1] m1_next;

  assign c1_in_range = (c1_chain[CH_PTR_LSB + 9 +: 2] == 2'd0);
  assign c1_read = c1_valid & ~c1_chain[DROP] & c1_in_range;

  always_comb begin
    m1_next = c1_chain;
    m1_next[DROP] = c1_chain[DROP] | ~c1_in_range;
  end

  // Share the group macros with table access
  logic [8:0] group_address;
  logic group_write;
  logic group_bank;

  assign group_address = group_access ? access_addr : c1_chain[CH_PTR_LSB +: 9];
  assign group_write = group_access & access_write;
  assign group_ce[0] = (group_access | c1_read) & ~group_address[8];
  assign group_ce[1] = (group_access | c1_read) & group_address[8];
  assign group_we = group_write;
  assign group_addr = group_address[7:0];
  assign group_wdata = group_write ? access_wdata[63:0] : 64'd0;

  // Remember the bank read for the select after the macro
  always_ff @(posedge clk) begin
    group_bank <= group_address[8];
  end

  // Follow the group read (M1)
  nhr_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (test_mode),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_chain <= m1_next;
  end

  // Select the group bank (C2)
  logic m1_live;
  logic [63:0] c2_word;

  assign m1_live = m1_valid & ~m1_chain[DROP];
  assign group_word = group_bank ? group_rdata1 : group_rdata0;

  nhr_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (test_mode),
    .gated_clk   (c2_clk)
  );

  nhr_clock_gate u_gate_c2_word (
    .clk         (clk),
    .enable      (m1_live),
    .test_enable (test_mode),
    .gated_clk   (c2_word_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_chain <= m1_chain;
  end

  always_ff @(posedge c2_word_clk) begin
    c2_word <= group_word;
  end

  // Correct the group entry
  logic c2_live;
  logic [58:0] group_decoded;
  logic [56:0] group_entry;
  logic group_corrected;
  logic group_uncorrectable;
  logic group_usable;
  logic [CHAIN_W-1:1] c3_next;

  assign c2_live = c2_valid & ~c2_chain[DROP];
  assign group_decoded = secded64_decode(c2_word);
  assign group_entry = group_decoded[56:0];
  assign group_corrected = c2_live & group_decoded[57];
  assign group_uncorrectable = c2_live & group_decoded[58];
  assign group_usable = group_entry[GRP_VALID] & (group_entry[GRP_COUNT_LSB +: 8] != 8'd0);

  // Drop on an uncorrectable, invalid or empty group
  always_comb begin
    c3_next = c2_chain;
    c3_next[DROP] = c2_chain[DROP] | group_uncorrectable | (c2_live & ~group_usable);
    c3_next[UNCORRECTABLE] = c2_chain[UNCORRECTABLE] | group_uncorrectable;
    c3_next[CORRECTED] = c2_chain[CORRECTED] | group_corrected;
  end

  // Register the group fields and the seed-free mix (C3)
  logic [10:0] c3_base;
  logic [7:0] c3_count;
  logic [23:0] c3_seed;
  logic c3_encap_valid;
  logic [9:0] c3_encap_index;
  logic [63:0] c3_prepared;

  nhr_clock_gate u_gate_c3 (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (test_mode),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_chain <= c3_next;
    c3_base <= group_entry[GRP_BASE_LSB +: 11];
    c3_count <= group_entry[GRP_COUNT_LSB +: 8];
    c3_seed <= group_entry[GRP_SEED_LSB +: 24];
    c3_encap_valid <= group_entry[GRP_ENCAP_VALID];
    c3_encap_index <= group_entry[GRP_ENCAP_LSB +: 10];
    c3_prepared <= hash_prepare(hash_premix(c2_chain[CH_SIG_LSB +: 64]));
  end

  // Hash with the seed, upper half only (C4)
  logic [15:0] hash_high;
  logic [15:0] c4_hash_high;
  logic [10:0] c4_base;
  logic [7:0] c4_count;
  logic c4_encap_valid;
  logic [9:0] c4_encap_index;

  assign hash_high = 16'(hash_seeded(c3_prepared, c3_seed) >> 16);

  nhr_clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (test_mode),
    .gated_clk   (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_chain <= c3_chain;
    c4_hash_high <= hash_high;
    c4_base <= c3_base;
    c4_count <= c3_count;
    c4_encap_valid <= c3_encap_valid;
    c4_encap_index <= c3_encap_index;
  end

  // Form the partial products of hash and count, with the base as a ninth row
  logic [27:0] product_row [9];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product_row[k] = (28'(c4_hash_high) << k) & {28{c4_count[k]}};
    end
    product_row[8] = {1'b0, c4_base, 16'd0};
  end

  // Reduce the nine rows to two in four carry-save levels
  logic [27:0] level1_sum [3];
  logic [27:0] level1_carry [3];
  logic [27:0] level2_sum [2];
  logic [27:0] level2_carry [2];
  logic [27:0] level3_sum;
  logic [27:0] level3_carry;
  logic [27:0] level4_sum;
  logic [27:0] level4_carry;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1_sum[k] = product_row[3 * k] ^ product_row[3 * k + 1] ^ product_row[3 * k + 2];
      level1_carry[k] = majority(product_row[3 * k], product_row[3 * k + 1], product_row[3 * k + 2]) << 1;
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = majority(level1_carry[1], level1_sum[2], level1_carry[2]) << 1;
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]) << 1;
    level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    level4_carry = majority(level3_sum, level3_carry, level2_carry[1]) << 1;
  end

  // Add the last two rows and keep the upper bits
  logic [11:0] slot;
  logic [CHAIN_W-1:1] c5_next;

  assign slot = 12'((level4_sum + level4_carry) >> 16);

  // Drop on a slot past the table
  always_comb begin
    c5_next = c4_chain;
    c5_next[DROP] = c4_chain[DROP] | slot[11];
  end

  // Register the slot address (C5)
  logic [10:0] c5_slot;
  logic c5_encap_valid;
  logic [9:0] c5_encap_index;

  nhr_clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (test_mode),
    .gated_clk   (c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    c5_chain <= c5_next;
    c5_slot <= slot[10:0];
    c5_encap_valid <= c4_encap_valid;
    c5_encap_index <= c4_encap_index;
  end

  assign slot_busy_next = c4_valid;

  // Share the slot macros with table access
  logic c5_read;
  logic [8:0] slot_address;
  logic slot_write;
  logic slot_bank;

  assign c5_read = c5_valid & ~c5_chain[DROP];
  assign slot_address = slot_access ? access_addr : c5_slot[10:2];
  assign slot_write = slot_access & access_write;
  assign slot_ce[0] = (slot_access | c5_read) & ~slot_address[8];
  assign slot_ce[1] = (slot_access | c5_read) & slot_address[8];
  assign slot_we = slot_write;
  assign slot_addr = slot_address[7:0];
  assign slot_wdata = slot_write ? access_wdata : 128'd0;

  always_ff @(posedge clk) begin
    slot_bank <= slot_address[8];
  end

  // Follow the slot read (M2)
  logic [1:0] m2_slot_position;
  logic m2_encap_valid;
  logic [9:0] m2_encap_index;

  nhr_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (c5_valid),
    .test_enable (test_mode),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_chain <= c5_chain;
    m2_slot_position <= c5_slot[1:0];
    m2_encap_valid <= c5_encap_valid;
    m2_encap_index <= c5_encap_index;
  end

  // Select the slot bank and position (C6)
  logic m2_live;
  logic [31:0] c6_word;
  logic c6_encap_valid;
  logic [9:0] c6_encap_index;

  assign m2_live = m2_valid & ~m2_chain[DROP];
  assign slot_word = slot_bank ? slot_rdata1 : slot_rdata0;

  nhr_clock_gate u_gate_c6 (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (test_mode),
    .gated_clk   (c6_clk)
  );

  nhr_clock_gate u_gate_c6_word (
    .clk         (clk),
    .enable      (m2_live),
    .test_enable (test_mode),
    .gated_clk   (c6_word_clk)
  );

  always_ff @(posedge c6_clk) begin
    c6_chain <= m2_chain;
    c6_encap_valid <= m2_encap_valid;
    c6_encap_index <= m2_encap_index;
  end

  always_ff @(posedge c6_word_clk) begin
    c6_word <= slot_word[32 * m2_slot_position +: 32];
  end

  // Correct the member slot
  logic c6_live;
  logic [27:0] slot_decoded;
  logic slot_corrected;
  logic slot_uncorrectable;
  logic slot_pass;

  assign c6_live = c6_valid & ~c6_chain[DROP];
  assign slot_decoded = secded32_decode(c6_word);
  assign slot_corrected = c6_live & slot_decoded[26];
  assign slot_uncorrectable = c6_live & slot_decoded[27];
  assign slot_pass = c6_live & ~slot_decoded[27] & slot_decoded[SLOT_VALID];

  // Prepare the stack, depth and stage of a passing lookup
  logic [2:0] depth;
  logic [39:0] pushed_stack;
  logic [2:0] pushed_depth;
  logic [2:0] next_stage;

  assign depth = c6_chain[CH_DEPTH_LSB +: 3];
  assign pushed_depth = depth + {2'd0, c6_encap_valid};
  assign next_stage = c6_chain[CH_STAGE_LSB +: 3] + 3'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pushed_stack[10 * k +: 10] = (c6_encap_valid && depth == 3'(k)) ? c6_encap_index : c6_chain[CH_STACK_LSB + 10 * k +: 10];
    end
  end

  // Take the member of a passing lookup, else keep the chain and drop it
  logic [CHAIN_W-1:1] c7_next;

  always_comb begin
    c7_next = c6_chain;
    if (slot_pass) begin
      c7_next[CH_PTR_LSB +: 11] = slot_decoded[SLOT_PTR_LSB +: 11];
      c7_next[CH_STACK_LSB +: 40] = pushed_stack;
      c7_next[CH_DEPTH_LSB +: 3] = pushed_depth;
      c7_next[CH_STAGE_LSB +: 3] = next_stage;
    end
    c7_next[DROP] = c6_chain[DROP] | (c6_live & ~slot_pass);
    c7_next[UNCORRECTABLE] = c6_chain[UNCORRECTABLE] | slot_uncorrectable;
    c7_next[CORRECTED] = c6_chain[CORRECTED] | slot_corrected;
  end

  // Register the outgoing chain (C7)
  nhr_clock_gate u_gate_c7 (
    .clk         (clk),
    .enable      (c6_valid),
    .test_enable (test_mode),
    .gated_clk   (c7_clk)
  );

  always_ff @(posedge c7_clk) begin
    c7_chain <= c7_next;
  end

  assign chain_out = {c7_chain, c7_valid};

  // Report SEC-DED events of lookups that read
  always_ff @(posedge clk) begin
    ecc_corrected[0] <= group_corrected;
    ecc_uncorrectable[0] <= group_uncorrectable;
    ecc_corrected[1] <= slot_corrected;
    ecc_uncorrectable[1] <= slot_uncorrectable;
  end

endmodule
