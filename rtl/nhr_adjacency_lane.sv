// Adjacency lookup lane

module nhr_adjacency_lane
  import nhr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Signature bits of the chain are not used after the levels
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAIN_W-1:0]        chain_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [RES_W:0]            result_out,
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable,

  input  logic [LIVENESS_DEPTH-1:0] liveness,

  input  logic                      table_pending,
  input  logic                      table_write,
  input  logic [8:0]                table_addr,
  input  logic [127:0]              table_wdata,
  output logic [127:0]              table_rdata
);

  localparam int TAG_W = CH_SIG_LSB - CH_TAG_LSB;
  localparam int POINTER_W = CH_STACK_LSB - CH_PTR_LSB;
  localparam int STACK_W = CH_DEPTH_LSB - CH_STACK_LSB;
  localparam int DEPTH_W = CH_STATUS_LSB - CH_DEPTH_LSB;
  localparam int STATUS_W = CH_STAGE_LSB - CH_STATUS_LSB;
  localparam int STAGE_W = CHAIN_W - CH_STAGE_LSB;
  localparam int NHID_W = ADJ_PORT_LSB - ADJ_NHID_LSB;
  localparam int PORT_W = ADJ_REWRITE_LSB - ADJ_PORT_LSB;
  localparam int REWRITE_W = ADJ_BACKUP_VALID - ADJ_REWRITE_LSB;
  localparam int LIVENESS_INDEX_W = NHID_W - 5;
  localparam logic [STAGE_W-1:0] STAGE_PASSED = 3'd5;

  // Advance the stage valid bits
  logic a1_valid;
  logic m1_valid;
  logic a2_valid;
  logic a3_valid;
  logic a4_valid;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      m1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      a1_valid <= chain_in[CH_VALID];
      m1_valid <= a1_valid;
      a2_valid <= m1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      result_valid <= a4_valid;
    end
  end

  // A1: register the chain
  logic [TAG_W-1:0] a1_tag;
  logic [POINTER_W-1:0] a1_pointer;
  logic [STACK_W-1:0] a1_stack;
  logic [DEPTH_W-1:0] a1_depth;
  logic [STATUS_W-1:0] a1_status;
  logic [STAGE_W-1:0] a1_stage;

  // The chain valid arrives late from the neighbouring block, too late for a
  // clock gate's setup on its early clock, so this register is not gated.
  // The upstream output register holds its data between lookups.
  always_ff @(posedge clk) begin
    a1_tag <= chain_in[CH_TAG_LSB +: TAG_W];
    a1_pointer <= chain_in[CH_PTR_LSB +: POINTER_W];
    a1_stack <= chain_in[CH_STACK_LSB +: STACK_W];
    a1_depth <= chain_in[CH_DEPTH_LSB +: DEPTH_W];
    a1_status <= chain_in[CH_STATUS_LSB +: STATUS_W];
    a1_stage <= chain_in[CH_STAGE_LSB +: STAGE_W];
  end

  // Drop a pointer past the table
  logic pointer_drop;
  logic lookup_read;
  logic [STATUS_W-1:0] a1_status_next;

  assign pointer_drop = a1_pointer[POINTER_W-1];
  assign lookup_read = a1_valid & ~a1_status[ST_DROP] & ~pointer_drop;

  assign a1_status_next = a1_status | (STATUS_W'(pointer_drop) << ST_DROP);

  // Register the table command beside the macros
  // The wire from the table's command registers and the macro input setup
  // do not fit one cycle together, so the command is copied here a cycle
  // before it acts.
  logic command_access;
  logic command_write;
  logic [8:0] command_addr;
  logic [127:0] command_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_access <= 1'b0;
    end else begin
      command_access <= table_pending & ~chain_in[CH_VALID];
    end
  end

  // Load while the command waits in this lane, through a multiplexer
  // A clock gate's enable from the table would reach the lane too late for
  // the gate's setup. The lane's own enable also keeps synthesis from merging
  // the two lanes' copies into one register beside only one of them.
  always_ff @(posedge clk) begin
    if (table_pending) begin
      command_write <= table_write;
      command_addr <= table_addr;
      command_wdata <= table_wdata;
    end
  end

  // Share the banks between lookups and table commands
  logic bank0_enable;
  logic bank1_enable;
  logic bank_write;
  logic [7:0] bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;

  assign bank0_enable = (lookup_read & ~a1_pointer[9]) | (command_access & ~command_addr[8]);
  assign bank1_enable = (lookup_read & a1_pointer[9]) | (command_access & command_addr[8]);
  assign bank_write = command_access & command_write;
  assign bank_addr = command_access ? command_addr[7:0] : a1_pointer[8:1];
  assign bank_wdata = command_wdata & {128{bank_write}};

  nhr_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank0_enable),
    .we    (bank_write),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank0_rdata)
  );

  nhr_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank1_enable),
    .we    (bank_write),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank1_rdata)
  );

  // Register a table read beside the macros
  // The bank select and the wire across the partition to the table port
  // do not fit one cycle together, so the word is registered between them.
  // The register loads only after a table read, because a macro that was
  // not enabled presents an unknown word.
  logic table_capture;
  logic table_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
    end else begin
      table_capture <= command_access & ~command_write;
    end
  end

  nhr_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_capture),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_rdata <= command_addr[8] ? bank1_rdata : bank0_rdata;
  end

  // M1: carry the lookup beside the macro read
  logic m1_clk;
  logic m1_bank;
  logic m1_half;
  logic [TAG_W-1:0] m1_tag;
  logic [STACK_W-1:0] m1_stack;
  logic [DEPTH_W-1:0] m1_depth;
  logic [STATUS_W-1:0] m1_status;
  logic [STAGE_W-1:0] m1_stage;

  nhr_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (test_mode),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_bank <= a1_pointer[9];
    m1_half <= a1_pointer[0];
    m1_tag <= a1_tag;
    m1_stack <= a1_stack;
    m1_depth <= a1_depth;
    m1_status <= a1_status_next;
    m1_stage <= a1_stage;
  end

  // A2: select the bank and half of the word read
  logic m1_read;
  logic a2_clk;
  logic a2_entry_clk;
  logic [127:0] m1_word;
  logic [63:0] a2_entry;
  logic [TAG_W-1:0] a2_tag;
  logic [STACK_W-1:0] a2_stack;
  logic [DEPTH_W-1:0] a2_depth;
  logic [STATUS_W-1:0] a2_status;
  logic [STAGE_W-1:0] a2_stage;

  assign m1_read = m1_valid & ~m1_status[ST_DROP];
  assign m1_word = m1_bank ? bank1_rdata : bank0_rdata;

  nhr_clock_gate u_gate_a2 (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (test_mode),
    .gated_clk   (a2_clk)
  );

  // The entry register loads only after a read, because a macro that was
  // not enabled presents an unknown word.
  nhr_clock_gate u_gate_a2_entry (
    .clk         (clk),
    .enable      (m1_read),
    .test_enable (test_mode),
    .gated_clk   (a2_entry_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_tag <= m1_tag;
    a2_stack <= m1_stack;
    a2_depth <= m1_depth;
    a2_status <= m1_status;
    a2_stage <= m1_stage;
  end

  always_ff @(posedge a2_entry_clk) begin
    a2_entry <= m1_half ? m1_word[127:64] : m1_word[63:0];
  end

  // A3: correct the entry
  logic a2_read;
  logic [58:0] decoded;
  logic [56:0] entry;
  logic entry_corrected;
  logic entry_uncorrectable;
  logic entry_drop;
  logic [STATUS_W-1:0] a2_status_next;

  assign a2_read = a2_valid & ~a2_status[ST_DROP];
  assign decoded = secded64_decode(a2_entry);
  assign entry = decoded[56:0];
  assign entry_corrected = decoded[57];
  assign entry_uncorrectable = decoded[58];

  // Set error status only for a lookup that read, because one that arrived
  // dropped passes unchanged
  assign entry_drop = entry_uncorrectable | ~entry[ADJ_VALID];
  assign a2_status_next = a2_status
                        | (STATUS_W'(entry_drop) << ST_DROP)
                        | (STATUS_W'(a2_read & entry_uncorrectable) << ST_UNCORRECTABLE)
                        | (STATUS_W'(a2_read & entry_corrected) << ST_CORRECTED);

  // Report error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= a2_read & entry_corrected;
      ecc_uncorrectable <= a2_read & entry_uncorrectable;
    end
  end

  // Register the entry fields
  logic a3_clk;
  logic [TAG_W-1:0] a3_tag;
  logic [STACK_W-1:0] a3_stack;
  logic [DEPTH_W-1:0] a3_depth;
  logic [STATUS_W-1:0] a3_status;
  logic [STAGE_W-1:0] a3_stage;
  logic [NHID_W-1:0] a3_nhid;
  logic [PORT_W-1:0] a3_primary_port;
  logic [REWRITE_W-1:0] a3_primary_rewrite;
  logic a3_backup_valid;
  logic [PORT_W-1:0] a3_backup_port;
  logic [REWRITE_W-1:0] a3_backup_rewrite;

  nhr_clock_gate u_gate_a3 (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (test_mode),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_tag <= a2_tag;
    a3_stack <= a2_stack;
    a3_depth <= a2_depth;
    a3_status <= a2_status_next;
    a3_stage <= a2_stage;
    a3_nhid <= entry[ADJ_NHID_LSB +: NHID_W];
    a3_primary_port <= entry[ADJ_PORT_LSB +: PORT_W];
    a3_primary_rewrite <= entry[ADJ_REWRITE_LSB +: REWRITE_W];
    a3_backup_valid <= entry[ADJ_BACKUP_VALID];
    a3_backup_port <= entry[ADJ_BACKUP_PORT_LSB +: PORT_W];
    a3_backup_rewrite <= entry[ADJ_BACKUP_REWRITE_LSB +: REWRITE_W];
  end

  // A4: select the liveness word of the next hop
  logic [LIVENESS_INDEX_W-1:0] liveness_index;
  logic [31:0] liveness_word;
  logic always_live;

  assign liveness_index = a3_nhid[NHID_W-1:5];
  assign always_live = liveness_index >= LIVENESS_INDEX_W'(LIVENESS_WORDS);

  always_comb begin
    liveness_word = '0;
    for (int w = 0; w < LIVENESS_WORDS; w++) begin
      liveness_word = liveness_word | (liveness[32 * w +: 32] & {32{liveness_index == LIVENESS_INDEX_W'(w)}});
    end
  end

  // Register the liveness word beside the lookup
  logic a4_clk;
  logic [31:0] a4_liveness_word;
  logic a4_always_live;
  logic [TAG_W-1:0] a4_tag;
  logic [STACK_W-1:0] a4_stack;
  logic [DEPTH_W-1:0] a4_depth;
  logic [STATUS_W-1:0] a4_status;
  logic [STAGE_W-1:0] a4_stage;
  logic [NHID_W-1:0] a4_nhid;
  logic [PORT_W-1:0] a4_primary_port;
  logic [REWRITE_W-1:0] a4_primary_rewrite;
  logic a4_backup_valid;
  logic [PORT_W-1:0] a4_backup_port;
  logic [REWRITE_W-1:0] a4_backup_rewrite;

  nhr_clock_gate u_gate_a4 (
    .clk         (clk),
    .enable      (a3_valid),
    .test_enable (test_mode),
    .gated_clk   (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_liveness_word <= liveness_word;
    a4_always_live <= always_live;
    a4_tag <= a3_tag;
    a4_stack <= a3_stack;
    a4_depth <= a3_depth;
    a4_status <= a3_status;
    a4_stage <= a3_stage;
    a4_nhid <= a3_nhid;
    a4_primary_port <= a3_primary_port;
    a4_primary_rewrite <= a3_primary_rewrite;
    a4_backup_valid <= a3_backup_valid;
    a4_backup_port <= a3_backup_port;
    a4_backup_rewrite <= a3_backup_rewrite;
  end

  // A5: test the liveness bit and choose primary or backup
  logic live;
  logic drop;
  logic backup_used;
  logic [PORT_W-1:0] port;
  logic [REWRITE_W-1:0] rewrite;
  logic [STATUS_W-1:0] status;

  assign live = a4_always_live | a4_liveness_word[a4_nhid[4:0]];
  assign drop = a4_status[ST_DROP] | (~live & ~a4_backup_valid);
  assign port = (live ? a4_primary_port : a4_backup_port) & {PORT_W{~drop}};
  assign rewrite = (live ? a4_primary_rewrite : a4_backup_rewrite) & {REWRITE_W{~drop}};

  assign backup_used = ~drop & ~live;
  assign status = a4_status | (STATUS_W'(drop) << ST_DROP) | (STATUS_W'(backup_used) << ST_BACKUP);

  // Pack the stack outermost first: reverse the four entries, then shift
  // out the unused ones, which the chain holds at zero.
  logic [STACK_W-1:0] reversed_stack;
  logic [STACK_W-1:0] packed_stack;
  logic [DEPTH_W-1:0] unused_entries;
  logic [5:0] unused_bits;

  assign reversed_stack = {a4_stack[9:0], a4_stack[19:10], a4_stack[29:20], a4_stack[39:30]};
  assign unused_entries = DEPTH_W'(STACK_W / 10) - a4_depth;
  assign unused_bits = {unused_entries, 3'b000} + {2'b00, unused_entries, 1'b0};
  assign packed_stack = reversed_stack >> unused_bits;

  // Register the result
  logic result_clk;
  logic [RES_W-1:0] result;

  nhr_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (a4_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result[RES_TAG_LSB +: TAG_W] <= a4_tag;
    result[RES_STATUS_LSB +: STATUS_W] <= status;
    result[RES_STAGE_LSB +: STAGE_W] <= drop ? a4_stage : STAGE_PASSED;
    result[RES_PORT_LSB +: PORT_W] <= port;
    result[RES_REWRITE_LSB +: REWRITE_W] <= rewrite;
    result[RES_NHID_LSB +: NHID_W] <= a4_nhid & {NHID_W{~drop}};
    result[RES_DEPTH_LSB +: DEPTH_W] <= a4_depth;
    result[RES_STACK_LSB +: STACK_W] <= packed_stack;
  end

  assign result_out = {result, result_valid};

endmodule
