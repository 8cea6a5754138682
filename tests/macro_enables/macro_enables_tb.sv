// SRAM macro enable testbench

`timescale 1ns / 1ps

module macro_enables_tb;
  import nhr_pkg::*;

  localparam int MACROS = 12;
  localparam int LANES = 2;
  localparam int DROP = CH_STATUS_LSB + ST_DROP;
  localparam int COMMAND_LIMIT = 4000;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int seed = 1;
  int run_cycles = 40000;
  int cycle = 0;
  bit checking = 0;
  bit traffic = 0;
  bit commands = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
    end
  end

  // Level partition
  logic [CHAIN_W-1:0] level_chain_in [LANES];
  logic [CHAIN_W-1:0] level_chain0_out;
  logic [CHAIN_W-1:0] level_chain1_out;
  logic level_tbl_req = 1'b0;
  logic level_tbl_write = 1'b0;
  logic [1:0] level_tbl_table = 2'd0;
  logic [1:0] level_tbl_lane = 2'd0;
  logic [8:0] level_tbl_addr = 9'd0;
  logic [127:0] level_tbl_wdata = 128'd0;
  logic level_tbl_done;
  logic [127:0] level_tbl_rdata;
  logic [3:0] level_ecc_corrected;
  logic [3:0] level_ecc_uncorrectable;
  logic [4:0] level_scan_out;

  nhr_level u_level (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (5'd0),
    .scan_out          (level_scan_out),
    .chain0_in         (level_chain_in[0]),
    .chain1_in         (level_chain_in[1]),
    .chain0_out        (level_chain0_out),
    .chain1_out        (level_chain1_out),
    .tbl_req           (level_tbl_req),
    .tbl_write         (level_tbl_write),
    .tbl_table         (level_tbl_table),
    .tbl_lane          (level_tbl_lane),
    .tbl_addr          (level_tbl_addr),
    .tbl_wdata         (level_tbl_wdata),
    .tbl_done          (level_tbl_done),
    .tbl_rdata         (level_tbl_rdata),
    .ecc_corrected     (level_ecc_corrected),
    .ecc_uncorrectable (level_ecc_uncorrectable)
  );

  // Adjacency partition
  logic [CHAIN_W-1:0] adjacency_chain_in [LANES];
  logic [RES_W:0] adjacency_result0_out;
  logic [RES_W:0] adjacency_result1_out;
  logic adjacency_tbl_req = 1'b0;
  logic adjacency_tbl_write = 1'b0;
  logic [1:0] adjacency_tbl_table = 2'd0;
  logic [1:0] adjacency_tbl_lane = 2'd0;
  logic [8:0] adjacency_tbl_addr = 9'd0;
  logic [127:0] adjacency_tbl_wdata = 128'd0;
  logic adjacency_tbl_done;
  logic [127:0] adjacency_tbl_rdata;
  logic [1:0] adjacency_ecc_corrected;
  logic [1:0] adjacency_ecc_uncorrectable;
  logic [4:0] adjacency_scan_out;

  nhr_adjacency u_adjacency (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .test_mode         (1'b0),
    .scan_out          (adjacency_scan_out),
    .chain0_in         (adjacency_chain_in[0]),
    .chain1_in         (adjacency_chain_in[1]),
    .result0_out       (adjacency_result0_out),
    .result1_out       (adjacency_result1_out),
    .tbl_req           (adjacency_tbl_req),
    .tbl_write         (adjacency_tbl_write),
    .tbl_table         (adjacency_tbl_table),
    .tbl_lane          (adjacency_tbl_lane),
    .tbl_addr          (adjacency_tbl_addr),
    .tbl_wdata         (adjacency_tbl_wdata),
    .tbl_done          (adjacency_tbl_done),
    .tbl_rdata         (adjacency_tbl_rdata),
    .ecc_corrected     (adjacency_ecc_corrected),
    .ecc_uncorrectable (adjacency_ecc_uncorrectable)
  );

  // Terms of the level enables
  logic [1:0] group_valid;
  logic [1:0] group_drop;
  logic [1:0] group_in_range;
  logic [1:0] group_bank;
  logic [1:0] group_acts;
  logic [1:0] slot_valid;
  logic [1:0] slot_drop;
  logic [1:0] slot_bank;
  logic [1:0] slot_acts;
  logic level_command_bank;
  logic level_command_write;

  assign group_valid = {u_level.u_lane1.c1_valid, u_level.u_lane0.c1_valid};
  assign group_drop = {u_level.u_lane1.c1_chain[DROP], u_level.u_lane0.c1_chain[DROP]};
  assign group_in_range = {u_level.u_lane1.c1_chain[CH_PTR_LSB + 10 -: 2] == 2'd0,
                           u_level.u_lane0.c1_chain[CH_PTR_LSB + 10 -: 2] == 2'd0};
  assign group_bank = {u_level.u_lane1.c1_chain[CH_PTR_LSB + 8], u_level.u_lane0.c1_chain[CH_PTR_LSB + 8]};
  assign group_acts = u_level.u_table.group_access;
  assign slot_valid = {u_level.u_lane1.c5_valid, u_level.u_lane0.c5_valid};
  assign slot_drop = {u_level.u_lane1.c5_chain[DROP], u_level.u_lane0.c5_chain[DROP]};
  assign slot_bank = {u_level.u_lane1.c5_slot[10], u_level.u_lane0.c5_slot[10]};
  assign slot_acts = u_level.u_table.slot_access;
  assign level_command_bank = u_level.u_table.command_addr[8];
  assign level_command_write = u_level.u_table.command_write;

  // Terms of the adjacency enables
  logic [1:0] entry_valid;
  logic [1:0] entry_drop;
  logic [1:0] entry_in_range;
  logic [1:0] entry_bank;
  logic [1:0] entry_acts;
  logic [1:0] entry_command_bank;
  logic [1:0] entry_command_write;

  assign entry_valid = {u_adjacency.u_lane1.a1_valid, u_adjacency.u_lane0.a1_valid};
  assign entry_drop = {u_adjacency.u_lane1.a1_status[ST_DROP], u_adjacency.u_lane0.a1_status[ST_DROP]};
  assign entry_in_range = {~u_adjacency.u_lane1.a1_pointer[10], ~u_adjacency.u_lane0.a1_pointer[10]};
  assign entry_bank = {u_adjacency.u_lane1.a1_pointer[9], u_adjacency.u_lane0.a1_pointer[9]};
  assign entry_acts = {u_adjacency.u_lane1.command_access, u_adjacency.u_lane0.command_access};
  assign entry_command_bank = {u_adjacency.u_lane1.command_addr[8], u_adjacency.u_lane0.command_addr[8]};
  assign entry_command_write = {u_adjacency.u_lane1.command_write, u_adjacency.u_lane0.command_write};

  // Wrapper pins, indexed by table, lane and bank
  logic [MACROS-1:0] ce_seen;
  logic [MACROS-1:0] we_seen;

  assign ce_seen = {
    u_adjacency.u_lane1.u_bank1.ce, u_adjacency.u_lane1.u_bank0.ce,
    u_adjacency.u_lane0.u_bank1.ce, u_adjacency.u_lane0.u_bank0.ce,
    u_level.u_lane1_slot_bank1.ce, u_level.u_lane1_slot_bank0.ce,
    u_level.u_lane0_slot_bank1.ce, u_level.u_lane0_slot_bank0.ce,
    u_level.u_lane1_group_bank1.ce, u_level.u_lane1_group_bank0.ce,
    u_level.u_lane0_group_bank1.ce, u_level.u_lane0_group_bank0.ce
  };

  assign we_seen = {
    u_adjacency.u_lane1.u_bank1.we, u_adjacency.u_lane1.u_bank0.we,
    u_adjacency.u_lane0.u_bank1.we, u_adjacency.u_lane0.u_bank0.we,
    u_level.u_lane1_slot_bank1.we, u_level.u_lane1_slot_bank0.we,
    u_level.u_lane0_slot_bank1.we, u_level.u_lane0_slot_bank0.we,
    u_level.u_lane1_group_bank1.we, u_level.u_lane1_group_bank0.we,
    u_level.u_lane0_group_bank1.we, u_level.u_lane0_group_bank0.we
  };

  string macro_name [MACROS];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        macro_name[2 * lane + bank] = $sformatf("u_level.u_lane%0d_group_bank%0d", lane, bank);
        macro_name[4 + 2 * lane + bank] = $sformatf("u_level.u_lane%0d_slot_bank%0d", lane, bank);
        macro_name[8 + 2 * lane + bank] = $sformatf("u_adjacency.u_lane%0d.u_bank%0d", lane, bank);
      end
    end
  end

  // Stop at the first error
  task automatic fail(input string text);
    $display("ENABLES ERROR cycle %0d: %s", cycle, text);
    $display("ENABLES FAIL after %0d cycles", cycle);
    $finish;
  endtask

  // Compare every enable with its terms between clock edges
  int lookup_count [MACROS];
  int read_count [MACROS];
  int write_count [MACROS];

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      lookup_count[macro] = 0;
      read_count[macro] = 0;
      write_count[macro] = 0;
    end
  end

  always @(negedge clk) begin
    logic [MACROS-1:0] lookup_term;
    logic [MACROS-1:0] table_term;
    logic [MACROS-1:0] write_term;
    logic [MACROS-1:0] ce_expected;
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          lookup_term[2 * lane + bank] = group_valid[lane] & ~group_drop[lane] & group_in_range[lane]
                                         & (group_bank[lane] == bank[0]);
          lookup_term[4 + 2 * lane + bank] = slot_valid[lane] & ~slot_drop[lane] & (slot_bank[lane] == bank[0]);
          lookup_term[8 + 2 * lane + bank] = entry_valid[lane] & ~entry_drop[lane] & entry_in_range[lane]
                                             & (entry_bank[lane] == bank[0]);
          table_term[2 * lane + bank] = group_acts[lane] & (level_command_bank == bank[0]);
          table_term[4 + 2 * lane + bank] = slot_acts[lane] & (level_command_bank == bank[0]);
          table_term[8 + 2 * lane + bank] = entry_acts[lane] & (entry_command_bank[lane] == bank[0]);
          write_term[2 * lane + bank] = group_acts[lane] & level_command_write;
          write_term[4 + 2 * lane + bank] = slot_acts[lane] & level_command_write;
          write_term[8 + 2 * lane + bank] = entry_acts[lane] & entry_command_write[lane];
        end
      end
      ce_expected = lookup_term | table_term;

      for (int macro = 0; macro < MACROS; macro++) begin
        if ($isunknown(ce_expected[macro]) || ce_seen[macro] !== ce_expected[macro]) begin
          fail($sformatf("%s.ce expected %b seen %b (lookup read %b, table access %b)", macro_name[macro],
                         ce_expected[macro], ce_seen[macro], lookup_term[macro], table_term[macro]));
        end
        if ($isunknown(write_term[macro]) || we_seen[macro] !== write_term[macro]) begin
          fail($sformatf("%s.we expected %b seen %b (table access %b)", macro_name[macro],
                         write_term[macro], we_seen[macro], table_term[macro]));
        end
        lookup_count[macro] += int'(lookup_term[macro]);
        read_count[macro] += int'(table_term[macro] & ~write_term[macro]);
        write_count[macro] += int'(table_term[macro] & write_term[macro]);
      end

      // Check that lookups and commands never meet in a lane
      for (int lane = 0; lane < LANES; lane++) begin
        if ((group_valid[lane] & ~group_drop[lane] & group_in_range[lane]) & group_acts[lane]) begin
          fail($sformatf("level lane %0d: a group lookup read and a table access meet", lane));
        end
        if ((slot_valid[lane] & ~slot_drop[lane]) & slot_acts[lane]) begin
          fail($sformatf("level lane %0d: a slot lookup read and a table access meet", lane));
        end
        if ((entry_valid[lane] & ~entry_drop[lane] & entry_in_range[lane]) & entry_acts[lane]) begin
          fail($sformatf("adjacency lane %0d: a lookup read and a table access meet", lane));
        end
      end
    end
  end

  // Count the cases that a dropped lookup must not read in
  localparam int CASES = 14;

  int case_count [CASES];
  string case_name [CASES];
  logic [1:0] slot_past_table;
  logic [1:0] group_rejected;

  assign slot_past_table = {u_level.u_lane1.c4_valid & ~u_level.u_lane1.c4_chain[DROP] & u_level.u_lane1.slot[11],
                            u_level.u_lane0.c4_valid & ~u_level.u_lane0.c4_chain[DROP] & u_level.u_lane0.slot[11]};
  assign group_rejected = {u_level.u_lane1.c2_valid & ~u_level.u_lane1.c2_chain[DROP] & u_level.u_lane1.c3_next[DROP],
                           u_level.u_lane0.c2_valid & ~u_level.u_lane0.c2_chain[DROP] & u_level.u_lane0.c3_next[DROP]};

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      case_name[7 * lane + 0] = $sformatf("level lane %0d, dropped on arrival at C1", lane);
      case_name[7 * lane + 1] = $sformatf("level lane %0d, pointer of 512 or more at C1", lane);
      case_name[7 * lane + 2] = $sformatf("level lane %0d, group invalid, empty or uncorrectable at C3", lane);
      case_name[7 * lane + 3] = $sformatf("level lane %0d, slot of 2,048 or more at C5", lane);
      case_name[7 * lane + 4] = $sformatf("level lane %0d, dropped lookup at C5", lane);
      case_name[7 * lane + 5] = $sformatf("adjacency lane %0d, dropped on arrival at A1", lane);
      case_name[7 * lane + 6] = $sformatf("adjacency lane %0d, pointer of 1,024 or more at A1", lane);
    end
    for (int index = 0; index < CASES; index++) begin
      case_count[index] = 0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case_count[7 * lane + 0] += int'(group_valid[lane] & group_drop[lane]);
        case_count[7 * lane + 1] += int'(group_valid[lane] & ~group_drop[lane] & ~group_in_range[lane]);
        case_count[7 * lane + 2] += int'(group_rejected[lane]);
        case_count[7 * lane + 3] += int'(slot_past_table[lane]);
        case_count[7 * lane + 4] += int'(slot_valid[lane] & slot_drop[lane]);
        case_count[7 * lane + 5] += int'(entry_valid[lane] & entry_drop[lane]);
        case_count[7 * lane + 6] += int'(entry_valid[lane] & ~entry_drop[lane] & ~entry_in_range[lane]);
      end
    end
  end

  // Keep a copy of the lookups sent
  // Entry k was driven k + 1 cycles ago, so entry 0 is at C1 or A1 now and
  // entry 5 at C5. Every field is compared, because C1 and A1 load without
  // a gate.
  localparam int HISTORY = 6;

  logic [12:0] level_sent [LANES * HISTORY];
  logic [12:0] adjacency_sent [LANES * HISTORY];

  function automatic logic [12:0] sent_fields(input logic [CHAIN_W-1:0] chain);
    return {chain[CH_VALID], chain[DROP], chain[CH_PTR_LSB +: 11]};
  endfunction

  initial begin
    for (int index = 0; index < LANES * HISTORY; index++) begin
      level_sent[index] = '0;
      adjacency_sent[index] = '0;
    end
  end

  always @(negedge clk) begin
    logic [12:0] group_sent;
    logic [12:0] slot_sent;
    logic [12:0] entry_sent;
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_sent = level_sent[HISTORY * lane];
        slot_sent = level_sent[HISTORY * lane + 5];
        entry_sent = adjacency_sent[HISTORY * lane];
        if ({group_valid[lane], group_drop[lane], group_in_range[lane], group_bank[lane]}
            !== {group_sent[12:11], group_sent[10:9] == 2'd0, group_sent[8]}) begin
          fail($sformatf("level lane %0d C1 terms valid, drop, in range, bank %b%b%b%b, sent %b%b%b%b", lane,
                         group_valid[lane], group_drop[lane], group_in_range[lane], group_bank[lane],
                         group_sent[12], group_sent[11], group_sent[10:9] == 2'd0, group_sent[8]));
        end
        if (slot_valid[lane] !== slot_sent[12]) begin
          fail($sformatf("level lane %0d C5 valid %b, sent %b", lane, slot_valid[lane], slot_sent[12]));
        end
        if (slot_sent[12] && (slot_sent[11] || slot_sent[10:9] != 2'd0) && slot_drop[lane] !== 1'b1) begin
          fail($sformatf("level lane %0d C5 drop %b for a lookup dropped at C1", lane, slot_drop[lane]));
        end
        if ({entry_valid[lane], entry_drop[lane], entry_in_range[lane], entry_bank[lane]}
            !== {entry_sent[12:11], ~entry_sent[10], entry_sent[9]}) begin
          fail($sformatf("adjacency lane %0d A1 terms valid, drop, in range, bank %b%b%b%b, sent %b%b%b%b", lane,
                         entry_valid[lane], entry_drop[lane], entry_in_range[lane], entry_bank[lane],
                         entry_sent[12], entry_sent[11], ~entry_sent[10], entry_sent[9]));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = HISTORY - 1; stage > 0; stage--) begin
        level_sent[HISTORY * lane + stage] = level_sent[HISTORY * lane + stage - 1];
        adjacency_sent[HISTORY * lane + stage] = adjacency_sent[HISTORY * lane + stage - 1];
      end
      level_sent[HISTORY * lane] = sent_fields(level_chain_in[lane]);
      adjacency_sent[HISTORY * lane] = sent_fields(adjacency_chain_in[lane]);
    end
  end

  // Check when each named lane acts on a command
  // A lane acts in the first cycle, two or more after tbl_req, in which the
  // table's read stage holds no lookup, dropped or not.
  logic [1:0] level_waiting = 2'b00;
  bit level_waiting_slot = 0;
  int level_request_cycle = 0;
  logic [1:0] adjacency_waiting = 2'b00;
  int adjacency_request_cycle = 0;
  int level_wait_cycles = 0;
  int adjacency_wait_cycles = 0;

  always @(negedge clk) begin
    logic [1:0] stage_valid;
    logic [1:0] acts;
    logic [1:0] other_acts;
    if (checking) begin
      stage_valid = level_waiting_slot ? slot_valid : group_valid;
      acts = level_waiting_slot ? slot_acts : group_acts;
      other_acts = level_waiting_slot ? group_acts : slot_acts;
      for (int lane = 0; lane < LANES; lane++) begin
        if (other_acts[lane] !== 1'b0) begin
          fail($sformatf("level lane %0d acts on the other table", lane));
        end
        if (level_waiting[lane] && cycle >= level_request_cycle + 2) begin
          if (acts[lane] !== ~stage_valid[lane]) begin
            fail($sformatf("level lane %0d: table access %b with the read stage valid %b", lane, acts[lane],
                           stage_valid[lane]));
          end
          level_wait_cycles += int'(stage_valid[lane]);
          level_waiting[lane] = stage_valid[lane];
        end else if (acts[lane] !== 1'b0) begin
          fail($sformatf("level lane %0d acts with no command waiting", lane));
        end
      end
      if (level_tbl_req) begin
        level_request_cycle = cycle;
        level_waiting_slot = level_tbl_table == TABLE_SLOT;
        level_waiting = level_tbl_table[1] ? 2'b00 : level_tbl_write ? level_tbl_lane
                      : (level_tbl_lane == 2'b10 ? 2'b10 : 2'b01);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (adjacency_waiting[lane] && cycle >= adjacency_request_cycle + 2) begin
          if (entry_acts[lane] !== ~entry_valid[lane]) begin
            fail($sformatf("adjacency lane %0d: table access %b with the read stage valid %b", lane,
                           entry_acts[lane], entry_valid[lane]));
          end
          adjacency_wait_cycles += int'(entry_valid[lane]);
          adjacency_waiting[lane] = entry_valid[lane];
        end else if (entry_acts[lane] !== 1'b0) begin
          fail($sformatf("adjacency lane %0d acts with no command waiting", lane));
        end
      end
      if (adjacency_tbl_req) begin
        adjacency_request_cycle = cycle;
        adjacency_waiting = adjacency_tbl_table != TABLE_ADJACENCY ? 2'b00 : adjacency_tbl_write ? adjacency_tbl_lane
                          : (adjacency_tbl_lane == 2'b10 ? 2'b10 : 2'b01);
      end
    end
  end

  // Draw random numbers from the run's seed
  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [63:0] flip_bits(input logic [63:0] word, input int count);
    int first;
    int second;
    first = random_below(64);
    second = (first + 1 + random_below(63)) % 64;
    word[first] = ~word[first];
    if (count > 1) begin
      word[second] = ~word[second];
    end
    return word;
  endfunction

  // Build table words
  // Groups are mostly usable, with bases that reach both slot banks and the
  // end of the slot table, and a share that C3 rejects.
  function automatic logic [63:0] group_word();
    logic [56:0] data;
    int kind;
    data = {random_word(), random_word()};
    data[56:55] = 2'b00;
    data[GRP_VALID] = 1'b1;
    data[GRP_COUNT_LSB +: 8] = 8'(1 + random_below(255));
    kind = random_below(20);
    case (kind)
      0, 1: data[GRP_VALID] = 1'b0;
      2: data[GRP_COUNT_LSB +: 8] = 8'd0;
      3, 4: begin
        data[GRP_BASE_LSB +: 11] = 11'(2047 - random_below(128));
        data[GRP_COUNT_LSB +: 8] = 8'(128 + random_below(128));
      end
      default: ;
    endcase
    if (kind == 5) begin
      return flip_bits(secded64_encode(data), 2);
    end
    if (kind == 6) begin
      return flip_bits(secded64_encode(data), 1);
    end
    return secded64_encode(data);
  endfunction

  function automatic logic [127:0] slot_word();
    logic [127:0] word;
    for (int slot = 0; slot < 4; slot++) begin
      word[32 * slot +: 32] = secded32_encode({14'd0, 11'(random_word()), random_word() % 8 != 0});
    end
    return word;
  endfunction

  function automatic logic [127:0] entry_word();
    logic [56:0] data;
    logic [127:0] word;
    for (int half = 0; half < 2; half++) begin
      data = {random_word(), random_word()};
      data[ADJ_VALID] = random_below(8) != 0;
      word[64 * half +: 64] = secded64_encode(data);
    end
    return word;
  endfunction

  // Send one command and wait for its end
  task automatic level_command(input bit write, input logic [1:0] table_code, input logic [1:0] lanes,
                               input logic [8:0] addr, input logic [127:0] wdata);
    int waited;
    @(posedge clk);
    #1;
    level_tbl_req = 1'b1;
    level_tbl_write = write;
    level_tbl_table = table_code;
    level_tbl_lane = lanes;
    level_tbl_addr = addr;
    level_tbl_wdata = wdata;
    @(posedge clk);
    #1;
    level_tbl_req = 1'b0;
    level_tbl_write = random_word();
    level_tbl_table = random_word();
    level_tbl_lane = random_word();
    level_tbl_addr = random_word();
    level_tbl_wdata = {4{random_word()}};
    waited = 0;
    while (level_tbl_done !== 1'b1) begin
      if (waited == COMMAND_LIMIT) begin
        fail($sformatf("level command did not end within %0d cycles", COMMAND_LIMIT));
      end
      @(posedge clk);
      #1;
      waited++;
    end
  endtask

  task automatic adjacency_command(input bit write, input logic [1:0] table_code, input logic [1:0] lanes,
                                   input logic [8:0] addr, input logic [127:0] wdata);
    int waited;
    @(posedge clk);
    #1;
    adjacency_tbl_req = 1'b1;
    adjacency_tbl_write = write;
    adjacency_tbl_table = table_code;
    adjacency_tbl_lane = lanes;
    adjacency_tbl_addr = addr;
    adjacency_tbl_wdata = wdata;
    @(posedge clk);
    #1;
    adjacency_tbl_req = 1'b0;
    adjacency_tbl_write = random_word();
    adjacency_tbl_table = random_word();
    adjacency_tbl_lane = random_word();
    adjacency_tbl_addr = random_word();
    adjacency_tbl_wdata = {4{random_word()}};
    waited = 0;
    while (adjacency_tbl_done !== 1'b1) begin
      if (waited == COMMAND_LIMIT) begin
        fail($sformatf("adjacency command did not end within %0d cycles", COMMAND_LIMIT));
      end
      @(posedge clk);
      #1;
      waited++;
    end
  endtask

  // Pick a random command of each kind the table port takes
  int level_commands = 0;
  int adjacency_commands = 0;

  task automatic level_random_command();
    logic [1:0] write_lanes;
    logic [1:0] read_lane;
    write_lanes = 2'(1 + random_below(3));
    read_lane = random_below(2) == 0 ? 2'b01 : 2'b10;
    case (random_below(10))
      0, 1, 2: level_command(1'b1, TABLE_GROUP, write_lanes, 9'(random_word()), {64'd0, group_word()});
      3, 4: level_command(1'b1, TABLE_SLOT, write_lanes, 9'(random_word()), slot_word());
      5, 6: level_command(1'b0, TABLE_GROUP, read_lane, 9'(random_word()), 128'd0);
      7, 8: level_command(1'b0, TABLE_SLOT, read_lane, 9'(random_word()), 128'd0);
      default: level_command(random_word() % 2, 2'(2 + random_below(2)), 2'b11, 9'(random_word()), 128'd0);
    endcase
    level_commands++;
  endtask

  task automatic adjacency_random_command();
    logic [1:0] write_lanes;
    logic [1:0] read_lane;
    write_lanes = 2'(1 + random_below(3));
    read_lane = random_below(2) == 0 ? 2'b01 : 2'b10;
    case (random_below(10))
      0, 1, 2, 3: adjacency_command(1'b1, TABLE_ADJACENCY, write_lanes, 9'(random_word()), entry_word());
      4, 5, 6: adjacency_command(1'b0, TABLE_ADJACENCY, read_lane, 9'(random_word()), 128'd0);
      7: adjacency_command(random_word() % 2, TABLE_LIVENESS, 2'b11, 9'(random_below(LIVENESS_WORDS)),
                           {96'd0, random_word()});
      default: adjacency_command(random_word() % 2, 2'(random_below(2)), 2'b11, 9'(random_word()), 128'd0);
    endcase
    adjacency_commands++;
  endtask

  // Drive lookups in both lanes of both partitions
  // Each partition changes its load every 64 to 511 cycles: idle, sparse,
  // dense, or a lookup every cycle, which holds back waiting commands.
  function automatic int load_percent();
    case (random_below(20))
      0, 1, 2: return 0;
      3, 4, 5, 6, 7: return 25;
      8, 9, 10, 11, 12, 13, 14, 15: return 85;
      default: return 100;
    endcase
  endfunction

  function automatic logic [CHAIN_W-1:0] lookup(input int percent, input int pointer_limit, input int range);
    logic [CHAIN_W-1:0] chain;
    chain = {random_word(), random_word(), random_word(), random_word(), random_word()};
    chain[CH_VALID] = random_below(100) < percent;
    chain[CH_PTR_LSB +: 11] = 11'(random_below(range));
    if (random_below(100) < 15) begin
      chain[CH_PTR_LSB +: 11] = 11'(pointer_limit + random_below(2048 - pointer_limit));
    end
    chain[DROP] = random_below(100) < 15;
    return chain;
  endfunction

  initial begin
    level_chain_in[0] = '0;
    level_chain_in[1] = '0;
    adjacency_chain_in[0] = '0;
    adjacency_chain_in[1] = '0;
  end

  initial begin : level_traffic
    int percent;
    int left;
    percent = 0;
    left = 0;
    forever begin
      @(posedge clk);
      #1;
      if (left == 0) begin
        percent = load_percent();
        left = 64 + random_below(448);
      end
      left--;
      for (int lane = 0; lane < LANES; lane++) begin
        level_chain_in[lane] = lookup(traffic ? percent : 0, 512, 512);
      end
    end
  end

  initial begin : adjacency_traffic
    int percent;
    int left;
    percent = 0;
    left = 0;
    forever begin
      @(posedge clk);
      #1;
      if (left == 0) begin
        percent = load_percent();
        left = 64 + random_below(448);
      end
      left--;
      for (int lane = 0; lane < LANES; lane++) begin
        adjacency_chain_in[lane] = lookup(traffic ? percent : 0, 1024, 1024);
      end
    end
  end

  // Send commands while the traffic runs, a few idle cycles apart
  bit level_table_stopped = 0;
  bit adjacency_table_stopped = 0;

  initial begin : level_table_traffic
    wait (commands);
    while (commands) begin
      level_random_command();
      repeat (random_below(8)) @(posedge clk);
    end
    level_table_stopped = 1;
  end

  initial begin : adjacency_table_traffic
    wait (commands);
    while (commands) begin
      adjacency_random_command();
      repeat (random_below(8)) @(posedge clk);
    end
    adjacency_table_stopped = 1;
  end

  // Report the counts and the verdict
  task automatic finish_run();
    int missing;
    missing = 0;
    $display("ENABLES %0d cycles, %0d level and %0d adjacency commands, commands waited %0d and %0d lane cycles",
             cycle, level_commands, adjacency_commands, level_wait_cycles, adjacency_wait_cycles);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("ENABLES %-30s lookup reads %6d, table reads %5d, writes %5d", macro_name[macro],
               lookup_count[macro], read_count[macro], write_count[macro]);
      if (lookup_count[macro] == 0 || read_count[macro] == 0 || write_count[macro] == 0) begin
        $display("ENABLES ERROR %s: a term was never true", macro_name[macro]);
        missing++;
      end
    end
    for (int index = 0; index < CASES; index++) begin
      $display("ENABLES %-62s %6d cycles", case_name[index], case_count[index]);
      if (case_count[index] == 0) begin
        $display("ENABLES ERROR case never driven: %s", case_name[index]);
        missing++;
      end
    end
    if (level_wait_cycles == 0 || adjacency_wait_cycles == 0) begin
      $display("ENABLES ERROR no command waited for a lookup to pass");
      missing++;
    end
    if (missing > 0) begin
      $display("ENABLES FAIL %0d terms or cases never occurred in %0d cycles", missing, cycle);
    end else begin
      $display("ENABLES PASS %0d cycles, every enable of the %0d macros matched its terms", cycle, MACROS);
    end
    $finish;
  endtask

  // Run the phases
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("ENABLES seed %0d", seed);
    end
    if ($value$plusargs("cycles=%d", run_cycles)) begin
      $display("ENABLES %0d cycles of traffic", run_cycles);
    end

    // Reset both partitions
    repeat (2) @(posedge clk);
    #1;
    checking = 1;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Write every word of every table in both lanes
    $display("ENABLES writing every table word in both lanes");
    fork
      for (int word = 0; word < 512; word++) begin
        level_command(1'b1, TABLE_GROUP, 2'b11, 9'(word), {64'd0, group_word()});
        level_command(1'b1, TABLE_SLOT, 2'b11, 9'(word), slot_word());
      end
      for (int word = 0; word < 512; word++) begin
        adjacency_command(1'b1, TABLE_ADJACENCY, 2'b11, 9'(word), entry_word());
      end
    join
    $display("ENABLES tables written at cycle %0d", cycle);

    // Run lookups and commands together
    traffic = 1;
    commands = 1;
    for (int done = 0; done < run_cycles; done += PROGRESS_CYCLES) begin
      repeat (run_cycles - done < PROGRESS_CYCLES ? run_cycles - done : PROGRESS_CYCLES) @(posedge clk);
      $display("ENABLES cycle %0d: %0d level and %0d adjacency commands, no mismatch", cycle, level_commands,
               adjacency_commands);
    end

    // Let the last commands and lookups leave
    commands = 0;
    traffic = 0;
    wait (level_table_stopped && adjacency_table_stopped);
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
