// Wewak-NHR top-level testbench

`timescale 1ns / 1ps

module wewak_nhr_tb;
  import nhr_model::*;

  localparam int LATENCY = 45;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int BUSY_POLL_LIMIT = 400;

  // Each distribution test allows 4.75 standard deviations, so a correct hash
  // fails one of the 457 tests of that run with a chance of about 0.1%.
  localparam real DISTRIBUTION_SIGMAS = 4.75;
  localparam int DISTRIBUTION_PATHS = 10;

  // rst_n acts at this clk edge after it falls, and requests are taken from
  // this edge after it rises.
  localparam int RESET_EDGES = 6;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_ADDR = 12'h00C;
  localparam logic [11:0] REG_WDATA0 = 12'h010;
  localparam logic [11:0] REG_RDATA0 = 12'h020;
  localparam logic [31:0] ADDR_FIELDS = 32'h0177_01FF;

  // status register bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_READ_CORRECTED = 3;
  localparam int STATUS_READ_UNCORRECTABLE = 4;

  // ports
  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic req0_valid;
  logic req1_valid;
  logic [149:0] req0_data;
  logic [149:0] req1_data;
  logic res0_valid;
  logic res1_valid;
  logic [95:0] res0_data;
  logic [95:0] res1_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  wewak_nhr dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .req0_valid(req0_valid),
    .req1_valid(req1_valid),
    .req0_data(req0_data),
    .req1_data(req1_data),
    .res0_valid(res0_valid),
    .res1_valid(res1_valid),
    .res0_data(res0_data),
    .res1_data(res1_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Methods of the bench class set the reset and APB pins through this copy,
  // because Verilator wakes no logic on module variables that a class writes.
  typedef struct packed {
    logic rst_n;
    logic apb_presetn;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [3:0] apb_pstrb;
    logic [2:0] apb_pprot;
  } pin_drive_t;

  pin_drive_t drive;
  event drive_changed;

  always @(drive_changed) begin
    rst_n = drive.rst_n;
    apb_presetn = drive.apb_presetn;
    apb_psel = drive.apb_psel;
    apb_penable = drive.apb_penable;
    apb_pwrite = drive.apb_pwrite;
    apb_paddr = drive.apb_paddr;
    apb_pwdata = drive.apb_pwdata;
    apb_pstrb = drive.apb_pstrb;
    apb_pprot = drive.apb_pprot;
  end

  // run settings
  string test_name;
  int seed;
  real clk_period_ns;
  real core_reset_ns;
  real apb_reset_ns;
  int errors;
  reference model;
  int liveness_depth;

  // one expected result
  typedef struct {
    logic [95:0] result;
    longint send_cycle;
    int path;
    int members;
  } expectation_t;

  expectation_t expected [2][$];

  // core-side state
  longint cycle;
  bit result_checks_on;
  bit core_reset_active;
  longint core_effect_cycle;
  longint core_release_cycle;
  bit hold_armed [2];
  logic [95:0] last_result [2];
  longint results_seen [2];
  bit window_open;
  longint window_results;
  int latency_min;
  int latency_max;
  bit count_paths;
  int path_of_root [int];
  // Size the path arrays to a power of two. Verilator pushes onto a temporary
  // copy of a queue whose array index needs a range check, and loses the flow.
  int path_flows [16][$];
  int path_counts [16][4];
  logic [23:0] path_seeds [16][4];
  int lag_slot_base [int];

  // traffic settings
  bit traffic_on [2];
  int idle_every;
  int idle_phase [2];
  bit idle_blocked [2];
  int request_percent;
  int root_groups [$];
  bit locked [int];
  int tag_next [2];
  longint flows_sent [2];
  longint flows_idle_for_lock;
  int cause_seen [2][64];
  int entry_hits [2][1024];
  bit unknown_reported;

  // APB-side state
  bit apb_checks_on;
  bit apb_reset_active;
  int apb_reset_edges;
  int apb_release_edges;
  realtime apb_aligned_at;
  bit apb_transfer_aborted;
  logic [31:0] shadow_address;
  logic [31:0] shadow_write_data [4];
  logic [31:0] shadow_read_data [4];
  bit read_data_known [4];
  logic [1:0] read_status_bits;
  bit read_status_known;
  bit read_kept_checks;

  // graph images
  logic [56:0] group_image [4][512];
  logic [25:0] slot_image [4][2048];
  logic [56:0] entry_image [1024];
  int group_capacity [4][512];
  int graph_groups [4][$];
  int graph_entries [$];
  int graph_slot_words [4][$];
  int graph_entry_words [$];
  bit group_taken [4][512];
  bit slot_taken [4][2048];
  bit entry_taken [1024];

  // words of the bit walk
  int walk_groups [4][$];
  int walk_slot_words [4][$];
  int walk_entry_words [$];

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 30) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic string describe(logic [95:0] result);
    return $sformatf("tag %0d status %b stage %0d port %0d rewrite %0d nhid %0d depth %0d stack %0d,%0d,%0d,%0d",
                     result[12:0], result[16:13], result[19:17], result[29:20], result[41:30],
                     result[52:42], result[55:53], result[65:56], result[75:66], result[85:76],
                     result[95:86]);
  endfunction

  // ------------------------------------------------------------------
  // clocks and watchdog

  // The low phase is rounded down to the time precision and the high phase
  // takes the rest, so that the period holds on average.
  initial begin
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888889;
    end
    low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(clk_period_ns - low_ns);
      clk = 1'b0;
    end
  end

  // APB clock starts at an offset that is no multiple of the core period
  initial begin
    apb_pclk = 1'b0;
    #2.7183;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    #400000;
    fail("watchdog expired");
    $finish;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ------------------------------------------------------------------
  // results

  // check one lane's result port at mid-cycle
  function automatic void check_result_port(int lane, logic valid, logic [95:0] data);
    expectation_t front;
    int latency;
    if (!result_checks_on) begin
      return;
    end
    if (valid === 1'bx) begin
      fail($sformatf("lane %0d result valid unknown", lane));
      return;
    end
    if (core_reset_active && cycle >= core_effect_cycle && valid) begin
      fail($sformatf("lane %0d result valid after rst_n took effect: %s", lane, describe(data)));
      return;
    end
    if (valid) begin
      if (expected[lane].size() == 0) begin
        fail($sformatf("lane %0d stray result: %s", lane, describe(data)));
      end else begin
        front = expected[lane].pop_front();
        latency = int'(cycle - front.send_cycle);
        if (front.result !== data) begin
          fail($sformatf("lane %0d result mismatch\n  expected %s\n  got      %s", lane, describe(front.result),
                         describe(data)));
        end else if (latency != LATENCY) begin
          fail($sformatf("lane %0d latency %0d cycles: %s", lane, latency, describe(data)));
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (front.path >= 0) begin
          path_flows[front.path].push_back(front.members);
        end
      end
      results_seen[lane]++;
      if (window_open) begin
        window_results++;
      end
      if (rst_n) begin
        hold_armed[lane] = 1;
      end
      last_result[lane] = data;
    end else if (hold_armed[lane] && data !== last_result[lane]) begin
      fail($sformatf("lane %0d result data changed with valid low", lane));
      hold_armed[lane] = 0;
    end

    // results that did not come
    while (expected[lane].size() > 0 && cycle - expected[lane][0].send_cycle > LATENCY) begin
      front = expected[lane].pop_front();
      fail($sformatf("lane %0d missing result: %s", lane, describe(front.result)));
    end
  endfunction

  // ------------------------------------------------------------------
  // requests

  function automatic bit conflicts(lookup_record record);
    foreach (record.touched[i]) begin
      if (locked.exists(record.touched[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A request is taken when it is sampled from the sixth edge after rst_n rose
  function automatic bit request_taken();
    return !core_reset_active && cycle + 1 >= core_release_cycle + RESET_EDGES;
  endfunction

  // offer one request on one lane, or none
  function automatic void drive_lane(int lane);
    bit idle;
    bit valid;
    logic [149:0] data;
    logic [127:0] key;
    int group;
    int tag;
    lookup_record record;
    expectation_t entry;

    idle = !traffic_on[lane];
    if (idle_every > 0 && !idle_blocked[lane] && (cycle + idle_phase[lane]) % idle_every == 0) begin
      idle = 1;
    end
    if (!idle && request_percent < 100 && $urandom_range(99) >= request_percent) begin
      idle = 1;
    end
    if (root_groups.size() == 0) begin
      idle = 1;
    end

    // pick a flow that avoids every locked word
    valid = 0;
    tag = tag_next[lane];
    if (!idle) begin
      for (int attempt = 0; attempt < 16; attempt++) begin
        key = random_key();
        group = root_groups[$urandom_range(root_groups.size() - 1)];
        record = model.lookup(lane, key, group, tag);
        if (!conflicts(record)) begin
          valid = 1;
          break;
        end
      end
      if (!valid) begin
        flows_idle_for_lock++;
      end
    end

    data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (valid) begin
      if (record.unknown && !unknown_reported) begin
        fail($sformatf("bench error: a flow of group %0d reads an unwritten word", group));
        unknown_reported = 1;
      end
      data = {13'(tag), 9'(group), key};
      entry.result = record.result;
      entry.send_cycle = cycle;
      entry.path = -1;
      entry.members = 0;
      if (count_paths && path_of_root.exists(group)) begin
        entry.path = path_of_root[group];
        for (int level = 0; level < 4; level++) begin
          if (record.member[level] < 0) begin
            fail($sformatf("bench error: a flow of path %0d stops before level %0d", entry.path, level));
          end
          entry.members[8 * level +: 8] = 8'(record.member[level]);
        end
      end
      if (request_taken()) begin
        expected[lane].push_back(entry);
        model.count_events(record);
        cause_seen[lane][record.drop_stage * 10 + record.drop_cause]++;
        if (record.entry >= 0) begin
          entry_hits[lane][record.entry]++;
        end
      end
      tag_next[lane] = (tag + 1) % 8192;
      flows_sent[lane]++;
    end
    if (lane == 0) begin
      req0_valid = valid;
      req0_data = data;
    end else begin
      req1_valid = valid;
      req1_data = data;
    end
  endfunction

  always @(negedge clk) begin
    check_result_port(0, res0_valid, res0_data);
    check_result_port(1, res1_valid, res1_data);
    if (model != null) begin
      drive_lane(0);
      drive_lane(1);
    end
  end

  // ------------------------------------------------------------------
  // APB rules

  always @(posedge apb_pclk) begin
    apb_reset_edges = apb_reset_edges + 1;
    apb_release_edges = apb_release_edges + 1;
  end

  // PREADY, PSLVERR and PRDATA rules
  always @(negedge apb_pclk) begin
    bit completing;
    bit command_wait;
    if (apb_checks_on) begin
      completing = apb_psel && apb_penable && apb_pready;
      command_wait = apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_CMD;
      if (apb_reset_active) begin
        if (apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
          fail("PREADY high during APB reset");
        end
      end else if (apb_release_edges >= 3) begin
        if (apb_pready !== 1'b1 && !command_wait) begin
          fail($sformatf("PREADY low outside a CMD wait (psel %b penable %b address %h)", apb_psel, apb_penable,
                         apb_paddr));
        end
      end
      if (!completing) begin
        if (apb_pslverr !== 1'b0) begin
          fail("PSLVERR high outside a completing cycle");
        end
        if (apb_prdata !== 32'h0) begin
          fail($sformatf("PRDATA %h outside a completing cycle", apb_prdata));
        end
      end else if ((apb_pwrite || apb_pslverr) && apb_prdata !== 32'h0) begin
        fail($sformatf("PRDATA %h in a write or error completion", apb_prdata));
      end
    end
  end


  // reset counts
  int core_resets_done;
  int apb_resets_done;

  always @(posedge rst_n) begin
    core_resets_done = core_resets_done + 1;
  end

  always @(posedge apb_presetn) begin
    apb_resets_done = apb_resets_done + 1;
  end

  // ------------------------------------------------------------------
  // Test steps are methods of a class so that Verilator compiles each once;
  // as module tasks they would be inlined at every call.

  class test_steps;
    // leave the bus idle with random address and data
    function automatic void apb_idle();
      drive.apb_psel = 1'b0;
      drive.apb_penable = 1'b0;
      drive.apb_pwrite = 1'($urandom);
      drive.apb_paddr = 12'($urandom);
      drive.apb_pwdata = $urandom;
      drive.apb_pstrb = 4'($urandom);
      drive.apb_pprot = 3'($urandom);
      ->drive_changed;
    endfunction


    // ------------------------------------------------------------------
    // resets

    // Both edges of rst_n are placed in the middle of the clk low phase, so
    // that the edge counts are exact. Results due before the reset acts must
    // come, and later ones must not.
    task automatic core_reset_pulse(real length_ns);
      @(negedge clk);
      #(clk_period_ns / 4.0);
      core_reset_active = 1;
      core_effect_cycle = cycle + RESET_EDGES;
      for (int lane = 0; lane < 2; lane++) begin
        hold_armed[lane] = 0;
        while (expected[lane].size() > 0 &&
               expected[lane][expected[lane].size() - 1].send_cycle + LATENCY >= core_effect_cycle) begin
          void'(expected[lane].pop_back());
        end
      end
      if (model != null) begin
        model.core_reset();
      end
      drive.rst_n = 1'b0;
      ->drive_changed;
      #(length_ns);
      @(negedge clk);
      #(clk_period_ns / 4.0);
      drive.rst_n = 1'b1;
      ->drive_changed;
      core_release_cycle = cycle;
      core_reset_active = 0;
      for (int lane = 0; lane < 2; lane++) begin
        hold_armed[lane] = 0;
      end
    endtask

    task automatic core_reset_later(real delay_ns, real length_ns);
      #(delay_ns);
      core_reset_pulse(length_ns);
    endtask

    // assert apb_presetn for a given time from now
    task automatic apb_reset_pulse(real length_ns);
      apb_reset_active = 1;
      apb_reset_edges = 0;
      drive.apb_presetn = 1'b0;
      ->drive_changed;
      shadow_address = '0;
      for (int n = 0; n < 4; n++) begin
        shadow_write_data[n] = '0;
        shadow_read_data[n] = '0;
        read_data_known[n] = 1;
      end
      read_status_bits = '0;
      read_status_known = 1;
      #(length_ns);
      drive.apb_presetn = 1'b1;
      ->drive_changed;
      apb_reset_active = 0;
      apb_release_edges = 0;
    endtask

    task automatic apb_reset_later(real delay_ns, real length_ns);
      #(delay_ns);
      apb_reset_pulse(length_ns);
    endtask

    // ------------------------------------------------------------------
    // APB

    task automatic apb_align();
      if ($realtime != apb_aligned_at) begin
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_aligned_at = $realtime;
      end
    endtask

    // A call that follows in the same time step runs back to back.
    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data, logic [3:0] strobe,
                                output logic [31:0] read_data, output bit error, output int waits);
      apb_align();
      apb_transfer_aborted = 0;
      drive.apb_psel = 1'b1;
      drive.apb_penable = 1'b0;
      drive.apb_pwrite = write;
      drive.apb_paddr = address;
      drive.apb_pwdata = write ? write_data : $urandom;
      drive.apb_pstrb = write ? strobe : 4'h0;
      drive.apb_pprot = 3'($urandom);
      ->drive_changed;
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      drive.apb_penable = 1'b1;
      ->drive_changed;
      waits = 0;
      read_data = '0;
      error = 0;
      forever begin
        @(negedge apb_pclk);
        if (!apb_presetn || apb_reset_active) begin
          apb_transfer_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h never completed", address));
          break;
        end
      end
      if (apb_transfer_aborted) begin
        apb_idle();
        apb_aligned_at = -1;
        return;
      end
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_idle();
      apb_aligned_at = $realtime;
    endtask

    // write with an expected response and no wait state
    task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error);
      logic [31:0] read_data;
      bit error;
      int waits;
      apb_transfer(1, address, data, strobe, read_data, error, waits);
      if (apb_transfer_aborted) begin
        return;
      end
      if (error != expect_error) begin
        fail($sformatf("write %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
      end
      if (waits != 0) begin
        fail($sformatf("write to %h took %0d wait states", address, waits));
      end
    endtask

    // read with an expected response and no wait state
    task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error);
      bit error;
      int waits;
      apb_transfer(0, address, 32'h0, 4'h0, data, error, waits);
      if (apb_transfer_aborted) begin
        return;
      end
      if (error != expect_error) begin
        fail($sformatf("read of %h: PSLVERR %b, expected %b", address, error, expect_error));
      end
      if (waits != 0) begin
        fail($sformatf("read of %h took %0d wait states", address, waits));
      end
    endtask

    task automatic apb_read_check(logic [11:0] address, logic [31:0] expected_data);
      logic [31:0] data;
      apb_read(address, data, 0);
      if (data !== expected_data) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, expected_data));
      end
    endtask

    // ------------------------------------------------------------------
    // commands

    function automatic logic [31:0] address_of(int partition, int table_code, int lane, int word);
      logic [31:0] address;
      address = '0;
      address[8:0] = 9'(word);
      address[18:16] = 3'(partition);
      address[22:20] = 3'(table_code);
      address[24] = 1'(lane);
      return address;
    endfunction

    task automatic set_address(logic [31:0] address);
      if (address != shadow_address) begin
        apb_write(REG_ADDR, address, 4'hF, 0);
        shadow_address = address & ADDR_FIELDS;
      end
    endtask

    task automatic set_write_data(logic [127:0] data);
      for (int n = 0; n < 4; n++) begin
        if (data[32 * n +: 32] != shadow_write_data[n]) begin
          apb_write(REG_WDATA0 + 12'(4 * n), data[32 * n +: 32], 4'hF, 0);
          shadow_write_data[n] = data[32 * n +: 32];
        end
      end
    endtask

    task automatic command_transfer(int operation, bit raw, output bit error, output int waits);
      logic [31:0] read_data;
      if (operation == OP_TABLE_READ || operation == OP_LIVENESS_READ || operation == OP_COUNTER_READ) begin
        read_status_known = 0;
      end
      apb_transfer(1, REG_CMD, {28'h0, raw, 3'(operation)}, 4'hF, read_data, error, waits);
    endtask

    task automatic read_status(output logic [31:0] status);
      apb_read(REG_STATUS, status, 0);
    endtask

    // poll STATUS until busy falls
    task automatic wait_not_busy(output logic [31:0] status);
      for (int poll = 0; poll < BUSY_POLL_LIMIT; poll++) begin
        read_status(status);
        if (apb_transfer_aborted) begin
          return;
        end
        if (!status[STATUS_BUSY]) begin
          return;
        end
      end
      fail("STATUS.busy never fell");
    endtask

    task automatic read_data_registers(output logic [127:0] data);
      logic [31:0] word;
      for (int n = 0; n < 4; n++) begin
        apb_read(REG_RDATA0 + 12'(4 * n), word, 0);
        data[32 * n +: 32] = word;
        shadow_read_data[n] = word;
        read_data_known[n] = 1;
      end
    endtask

    task automatic check_read_data_kept(int operation);
      logic [31:0] word;
      for (int n = 0; n < 4; n++) begin
        apb_read(REG_RDATA0 + 12'(4 * n), word, 0);
        if (read_data_known[n] && word !== shadow_read_data[n]) begin
          fail($sformatf("RDATA%0d changed from %h to %h by CMD %0d", n, shadow_read_data[n], word, operation));
        end
      end
    endtask

    // run a command to its end and check it against the model
    task automatic run_command(int operation, bit raw, int partition, int table_code, int lane, int word,
                               logic [127:0] data);
      logic [31:0] address;
      logic [31:0] status;
      logic [127:0] read_data;
      logic [129:0] model_read;
      bit error;
      bit expect_error;
      int waits;

      address = address_of(partition, table_code, lane, word);
      set_address(address);
      if (operation == OP_TABLE_WRITE || operation == OP_LIVENESS_WRITE) begin
        set_write_data(data);
      end
      command_transfer(operation, raw, error, waits);
      expect_error = !model.command_valid(operation, address);
      if (error != expect_error) begin
        fail($sformatf("CMD %0d raw %b ADDR %h: PSLVERR %b, expected %b", operation, raw, address, error,
                       expect_error));
      end
      if (error) begin
        if (waits != 0) begin
          fail($sformatf("CMD %0d ADDR %h: PSLVERR after %0d wait states", operation, address, waits));
        end
        return;
      end
      wait_not_busy(status);
      if (status[STATUS_ABORTED] || status[STATUS_IN_RESET]) begin
        fail($sformatf("STATUS %h after CMD %0d ADDR %h", status, operation, address));
      end

      // a command that reads nothing keeps RDATA and the read bits of STATUS
      if (operation == OP_TABLE_WRITE || operation == OP_LIVENESS_WRITE || operation == OP_COUNTER_CLEAR) begin
        if (read_status_known && status[4:3] !== read_status_bits) begin
          fail($sformatf("STATUS %h after CMD %0d, read bits were %b", status, operation, read_status_bits));
        end
        if (read_kept_checks) begin
          check_read_data_kept(operation);
        end
      end

      // apply or check the effect
      case (operation)
        OP_TABLE_WRITE: begin
          model.table_write(partition, table_code, word, raw, data);
        end
        OP_TABLE_READ: begin
          read_data_registers(read_data);
          model_read = model.table_read(partition, table_code, lane, word, raw);
          if (read_data !== model_read[127:0]) begin
            fail($sformatf("table read p%0d t%0d lane %0d word %0d raw %b: RDATA %h, expected %h", partition,
                           table_code, lane, word, raw, read_data, model_read[127:0]));
          end
          if (status[STATUS_READ_CORRECTED] !== model_read[128] ||
              status[STATUS_READ_UNCORRECTABLE] !== model_read[129]) begin
            fail($sformatf("table read p%0d t%0d word %0d: STATUS %h, expected corrected %b uncorrectable %b",
                           partition, table_code, word, status, model_read[128], model_read[129]));
          end
          read_status_bits = status[4:3];
          read_status_known = 1;
        end
        OP_LIVENESS_WRITE: begin
          model.liveness_write(word, data[31:0]);
        end
        OP_LIVENESS_READ: begin
          apb_read(REG_RDATA0, read_data[31:0], 0);
          shadow_read_data[0] = read_data[31:0];
          for (int n = 1; n < 4; n++) begin
            read_data_known[n] = 0;
          end
          if (read_data[31:0] !== model.liveness_read(word)) begin
            fail($sformatf("liveness word %0d reads %h, expected %h", word, read_data[31:0],
                           model.liveness_read(word)));
          end
        end
        OP_COUNTER_READ: begin
          apb_read(REG_RDATA0, read_data[31:0], 0);
          apb_read(REG_RDATA0 + 12'h4, read_data[63:32], 0);
          shadow_read_data[0] = read_data[31:0];
          shadow_read_data[1] = read_data[63:32];
          read_data_known[2] = 0;
          read_data_known[3] = 0;
          if (read_data[31:0] !== 32'(model.corrected_count[partition]) ||
              read_data[63:32] !== 32'(model.uncorrectable_count[partition])) begin
            fail($sformatf("partition %0d counters corrected %0d uncorrectable %0d, expected %0d and %0d", partition,
                           read_data[31:0], read_data[63:32], model.corrected_count[partition],
                           model.uncorrectable_count[partition]));
          end
        end
        OP_COUNTER_CLEAR: begin
          model.corrected_count[partition] = 0;
          model.uncorrectable_count[partition] = 0;
        end
        default: begin
        end
      endcase
    endtask

    // read one lane's stored word without judging it
    task automatic read_stored(int partition, int table_code, int lane, int word, output logic [127:0] data,
                               output bit ok);
      logic [31:0] status;
      bit error;
      int waits;
      ok = 0;
      data = '0;
      set_address(address_of(partition, table_code, lane, word));
      command_transfer(OP_TABLE_READ, 1, error, waits);
      if (error) begin
        return;
      end
      wait_not_busy(status);
      read_data_registers(data);
      read_status_bits = status[4:3];
      read_status_known = 1;
      ok = 1;
    endtask

    task automatic counters_check();
      for (int partition = 0; partition < 5; partition++) begin
        run_command(OP_COUNTER_READ, 0, partition, TABLE_COUNTER, 0, 0, '0);
      end
    endtask

    task automatic counters_clear();
      for (int partition = 0; partition < 5; partition++) begin
        run_command(OP_COUNTER_CLEAR, 0, partition, TABLE_COUNTER, 0, 0, '0);
      end
    endtask

    // ------------------------------------------------------------------
    // table images

    task automatic write_group(int level, int group);
      run_command(OP_TABLE_WRITE, 0, level, TABLE_GROUP, 0, group, {71'h0, group_image[level][group]});
    endtask

    task automatic write_slot_word(int level, int word);
      logic [127:0] data;
      data = '0;
      for (int k = 0; k < 4; k++) begin
        data[32 * k +: 26] = slot_image[level][4 * word + k];
      end
      run_command(OP_TABLE_WRITE, 0, level, TABLE_SLOT, 0, word, data);
    endtask

    task automatic write_entry_word(int word);
      logic [127:0] data;
      data = '0;
      data[56:0] = entry_image[2 * word];
      data[120:64] = entry_image[2 * word + 1];
      run_command(OP_TABLE_WRITE, 0, 4, TABLE_ADJACENCY, 0, word, data);
    endtask

    // write a coded word with chosen bits inverted
    task automatic write_raw_flipped(int partition, int table_code, int word, logic [127:0] flips);
      logic [127:0] coded;
      coded = model.stored(partition, table_code, 0, word);
      run_command(OP_TABLE_WRITE, 1, partition, table_code, 0, word, coded ^ flips);
    endtask

    // write data bits with their code and chosen bits inverted, in one raw command
    task automatic write_coded(int partition, int table_code, int word, logic [127:0] data, logic [127:0] flips);
      run_command(OP_TABLE_WRITE, 1, partition, table_code, 0, word, model.coded_word(table_code, 0, data) ^ flips);
    endtask

    function automatic logic [56:0] random_entry(bit valid);
      int next_hop;
      if ($urandom_range(9) < 6) begin
        next_hop = $urandom_range(liveness_depth - 1);
      end else begin
        next_hop = $urandom_range(2047, liveness_depth);
      end
      return adjacency_data(valid, next_hop, $urandom_range(1023), $urandom_range(4095), 1'($urandom),
                            $urandom_range(1023), $urandom_range(4095));
    endfunction

    function automatic int free_group(int level);
      int group;
      do begin
        group = $urandom_range(511, 16);
      end while (group_taken[level][group]);
      group_taken[level][group] = 1;
      return group;
    endfunction

    // first slot of a free run of slots, kept clear of the top words
    function automatic int free_slots(int level, int count);
      int base;
      bit clear;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        base = $urandom_range(2030 - count, 64);
        clear = 1;
        for (int s = base; s < base + count; s++) begin
          if (slot_taken[level][s]) begin
            clear = 0;
          end
        end
        if (clear) begin
          for (int s = base; s < base + count; s++) begin
            slot_taken[level][s] = 1;
          end
          return base;
        end
      end
      return 64;
    endfunction

    function automatic void note_slot_word(int level, int word);
      foreach (graph_slot_words[level][i]) begin
        if (graph_slot_words[level][i] == word) begin
          return;
        end
      end
      graph_slot_words[level].push_back(word);
    endfunction

    function automatic void note_entry_word(int word);
      foreach (graph_entry_words[i]) begin
        if (graph_entry_words[i] == word) begin
          return;
        end
      end
      graph_entry_words.push_back(word);
    endfunction

    // a group with its slots pointing at the given targets
    function automatic int add_group(int level, int count, int targets [$], bit encap);
      int group;
      int base;
      group = free_group(level);
      base = free_slots(level, count);
      for (int s = 0; s < count; s++) begin
        slot_image[level][base + s] = slot_data(1, targets[$urandom_range(targets.size() - 1)]);
        note_slot_word(level, (base + s) / 4);
      end
      group_image[level][group] = group_data(1, base, count, 24'($urandom), encap && $urandom_range(3) != 0,
                                             $urandom_range(1023));
      group_capacity[level][group] = count;
      graph_groups[level].push_back(group);
      return group;
    endfunction

    // a group whose slots point at the targets in order
    function automatic int add_group_ordered(int level, int targets [$], bit encap);
      int group;
      int base;
      group = free_group(level);
      base = free_slots(level, targets.size());
      foreach (targets[s]) begin
        slot_image[level][base + s] = slot_data(1, targets[s]);
        note_slot_word(level, (base + s) / 4);
      end
      group_image[level][group] = group_data(1, base, targets.size(), 24'($urandom), encap, $urandom_range(1023));
      group_capacity[level][group] = targets.size();
      graph_groups[level].push_back(group);
      return group;
    endfunction

    // an adjacency entry in a fresh word; the word's other entry is filled too
    function automatic int add_entry(logic [56:0] data);
      int word;
      do begin
        word = $urandom_range(511, 16);
      end while (entry_taken[2 * word] || entry_taken[2 * word + 1]);
      entry_taken[2 * word] = 1;
      entry_taken[2 * word + 1] = 1;
      entry_image[2 * word] = data;
      entry_image[2 * word + 1] = random_entry(1);
      note_entry_word(word);
      graph_entries.push_back(2 * word);
      return 2 * word;
    endfunction

    function automatic void clear_graph();
      for (int level = 0; level < 4; level++) begin
        graph_groups[level].delete();
        graph_slot_words[level].delete();
        for (int g = 0; g < 512; g++) begin
          group_taken[level][g] = 0;
        end
        for (int s = 0; s < 2048; s++) begin
          slot_taken[level][s] = 0;
          slot_image[level][s] = slot_data(0, $urandom_range(2047));
        end
      end
      graph_entries.delete();
      graph_entry_words.delete();
      for (int e = 0; e < 1024; e++) begin
        entry_taken[e] = 0;
      end
      root_groups.delete();
    endfunction

    // random graph: entries, then each level from the LAG level up
    function automatic void plan_graph(int groups_per_level, int max_count, int entry_words, bit encap);
      int targets [$];
      int word;
      int group;
      for (int n = 0; n < entry_words; n++) begin
        void'(add_entry(random_entry(1)));
        word = graph_entries[graph_entries.size() - 1] / 2;
        graph_entries.push_back(2 * word + 1);
      end
      for (int level = 3; level >= 0; level--) begin
        targets.delete();
        if (level == 3) begin
          targets = graph_entries;
        end else begin
          targets = graph_groups[level + 1];
        end
        for (int n = 0; n < groups_per_level; n++) begin
          group = add_group(level, $urandom_range(max_count, 1), targets, encap);
        end
      end
      root_groups = graph_groups[0];
    endfunction

    // write every planned word, LAG level first
    task automatic write_graph();
      int writes;
      writes = 0;
      foreach (graph_entry_words[i]) begin
        write_entry_word(graph_entry_words[i]);
        writes++;
      end
      for (int level = 3; level >= 0; level--) begin
        foreach (graph_slot_words[level][i]) begin
          write_slot_word(level, graph_slot_words[level][i]);
          writes++;
        end
        foreach (graph_groups[level][i]) begin
          write_group(level, graph_groups[level][i]);
          writes++;
        end
      end
      $display("progress: %0.1f ns tables written (%0d words)", $realtime, writes);
    endtask

    // ------------------------------------------------------------------
    // common steps

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic stop_traffic();
      traffic_on[0] = 0;
      traffic_on[1] = 0;
    endtask

    task automatic start_traffic(int every, int percent);
      idle_every = every;
      request_percent = percent;
      traffic_on[0] = 1;
      traffic_on[1] = 1;
    endtask

    // stop traffic and wait until every result is out
    task automatic drain();
      stop_traffic();
      wait_cycles(LATENCY + 4);
      for (int lane = 0; lane < 2; lane++) begin
        if (expected[lane].size() != 0) begin
          fail($sformatf("lane %0d still waits for %0d results", lane, expected[lane].size()));
          expected[lane].delete();
        end
      end
    endtask

    task automatic lock_word(int key);
      locked[key] = 1;
      wait_cycles(LATENCY + 4);
    endtask

    task automatic unlock_word(int key);
      locked.delete(key);
    endtask

    // reset both domains and wait for the core
    task automatic start_up(bit minimum);
      logic [31:0] status;
      logic [31:0] identity;
      real core_length;
      real apb_length;
      core_length = minimum ? core_reset_ns : 120 * clk_period_ns;
      apb_length = minimum ? apb_reset_ns : 120 * clk_period_ns;
      fork
        core_reset_pulse(core_length);
        apb_reset_pulse(apb_length);
        begin
          wait_cycles(20);
          result_checks_on = 1;
        end
        begin
          repeat (3) @(posedge apb_pclk);
          #(APB_DRIVE_NS);
          apb_checks_on = 1;
        end
      join
      for (int poll = 0; poll < 50; poll++) begin
        read_status(status);
        if (!status[STATUS_IN_RESET]) begin
          break;
        end
      end
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %h after reset", status));
      end
      apb_read(REG_ID, identity, 0);
      if (identity[31:16] !== 16'h5701) begin
        fail($sformatf("ID %h", identity));
      end
      liveness_depth = int'(identity[15:0]);
      if (liveness_depth < 512 || liveness_depth > 1536 || liveness_depth % 32 != 0) begin
        fail($sformatf("ID gives LIVENESS_DEPTH %0d", liveness_depth));
        liveness_depth = 1024;
      end
      model = new(liveness_depth);
      $display("progress: %0.1f ns out of reset, LIVENESS_DEPTH %0d", $realtime, liveness_depth);
    endtask

    task automatic finish_run();
      drain();
      $display("progress: %0.1f ns lane 0 %0d results, lane 1 %0d results", $realtime, results_seen[0],
               results_seen[1]);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

    // ------------------------------------------------------------------
    // run: workload

    task automatic run_workload();
      realtime window_start;
      realtime window_end;
      int window_cycles;
      window_cycles = 2000;
      start_up(0);
      clear_graph();
      plan_graph(6, 6, 8, 1);
      write_graph();
      counters_clear();

      // warm up with the upstream's idle slots
      start_traffic(64, 100);
      wait_cycles(200);

      // measure with a request on both lanes every cycle
      idle_blocked[0] = 1;
      idle_blocked[1] = 1;
      wait_cycles(LATENCY + 10);
      window_start = $realtime;
      window_results = 0;
      window_open = 1;
      $display("progress: %0.1f ns window opens", $realtime);
      wait_cycles(window_cycles);
      window_open = 0;
      window_end = $realtime;
      $display("progress: %0.1f ns window closes, %0d results", $realtime, window_results);
      idle_blocked[0] = 0;
      idle_blocked[1] = 0;
      wait_cycles(200);
      drain();
      counters_check();

      if (window_results != 2 * window_cycles) begin
        fail($sformatf("%0d results in a window of %0d cycles", window_results, window_cycles));
      end
      $display("FIGURE lookups_per_cycle %.3f", real'(window_results) / real'(window_cycles));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE window_start_ns %.3f", window_start);
      $display("FIGURE window_end_ns %.3f", window_end);
    endtask

    // ------------------------------------------------------------------
    // every word, bank, lane and bit position

    // draw every data bit of one table word
    function automatic logic [127:0] random_data_bits(int table_code);
      logic [127:0] data;
      data = '0;
      if (table_code == TABLE_GROUP) begin
        data[56:0] = {$urandom, $urandom};
      end else if (table_code == TABLE_SLOT) begin
        for (int k = 0; k < 4; k++) begin
          data[32 * k +: 26] = 26'($urandom);
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          data[64 * h +: 57] = {$urandom, $urandom};
        end
      end
      return data;
    endfunction

    // Raw words of both polarities sit at one index in each bank and are read
    // back raw from both lanes; a word of random data bits goes through the
    // encoder and is read back corrected and raw.
    task automatic check_data_paths(int partition, int table_code);
      int words [4];
      logic [127:0] pattern [4];
      words = '{1, 2, 257, 258};
      pattern[0] = {$urandom, $urandom, $urandom, $urandom};
      pattern[1] = ~pattern[0];
      pattern[2] = {$urandom, $urandom, $urandom, $urandom};
      pattern[3] = ~pattern[2];
      for (int n = 0; n < 4; n++) begin
        run_command(OP_TABLE_WRITE, 1, partition, table_code, 0, words[n], pattern[n]);
      end
      run_command(OP_TABLE_WRITE, 0, partition, table_code, 0, 3, random_data_bits(table_code));
      for (int lane = 0; lane < 2; lane++) begin
        for (int n = 0; n < 4; n++) begin
          run_command(OP_TABLE_READ, 1, partition, table_code, lane, words[n], '0);
        end
        run_command(OP_TABLE_READ, lane, partition, table_code, lane, 3, '0);
      end
    endtask

    // test and take a whole table word
    function automatic bit word_free(int table_code, int level, int word);
      if (table_code == TABLE_GROUP) begin
        return !group_taken[level][word];
      end else if (table_code == TABLE_SLOT) begin
        for (int s = 4 * word; s < 4 * word + 4; s++) begin
          if (slot_taken[level][s]) begin
            return 0;
          end
        end
        return 1;
      end
      return !entry_taken[2 * word] && !entry_taken[2 * word + 1];
    endfunction

    function automatic void take_word(int table_code, int level, int word);
      if (table_code == TABLE_GROUP) begin
        group_taken[level][word] = 1;
      end else if (table_code == TABLE_SLOT) begin
        for (int s = 4 * word; s < 4 * word + 4; s++) begin
          slot_taken[level][s] = 1;
        end
      end else begin
        entry_taken[2 * word] = 1;
        entry_taken[2 * word + 1] = 1;
      end
    endfunction

    // free words in bank 0, then the same indices in bank 1
    function automatic void pick_twin_words(int table_code, int level, int count, ref int words [$]);
      int word;
      words.delete();
      while (words.size() < count) begin
        word = $urandom_range(255, 16);
        if (word_free(table_code, level, word) && word_free(table_code, level, word + 256)) begin
          take_word(table_code, level, word);
          take_word(table_code, level, word + 256);
          words.push_back(word);
        end
      end
      for (int n = 0; n < count; n++) begin
        words.push_back(words[n] + 256);
      end
    endfunction

    // shuffle 0 to count - 1
    function automatic void shuffled(int count, ref int order [$]);
      int other;
      int swap;
      order.delete();
      for (int n = 0; n < count; n++) begin
        order.push_back(n);
      end
      for (int n = count - 1; n > 0; n--) begin
        other = $urandom_range(n);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    endfunction

    // Each level has 64 groups of two slots in 16 slot words, and its 128 slots
    // point at the next level's groups twice each, or at 128 adjacency entries
    // in 64 words. Half of the words of each table sit in bank 0 and the other
    // half at the same indices in bank 1. Every word carries one error: group j
    // at bit j, the four slots of slot word m at bit m, and adjacency word j at
    // bit j of entry 0 and bit (j + 32) mod 64 of entry 1. Reserved bits hold
    // random data.
    task automatic build_walk();
      int entries [$];
      int order [$];
      int words;
      int entry;
      int slot;
      int target;
      int port;
      int rewrite;
      logic [127:0] data;
      logic [127:0] flips;
      words = liveness_depth / 32;

      // entries with backups, next hops over every liveness word and bit
      pick_twin_words(TABLE_ADJACENCY, 0, 32, walk_entry_words);
      for (int k = 0; k < 128; k++) begin
        entry = 2 * walk_entry_words[k / 2] + k % 2;
        port = $urandom_range(1023);
        rewrite = $urandom_range(4095);
        entry_image[entry] = adjacency_data(1, 32 * (k % words) + (13 * k) % 32, port, rewrite, 1,
                                            port ^ $urandom_range(1023, 1), rewrite ^ $urandom_range(4095, 1));
        entries.push_back(entry);
      end

      // groups and slots from the LAG level up
      for (int level = 3; level >= 0; level--) begin
        pick_twin_words(TABLE_GROUP, level, 32, walk_groups[level]);
        pick_twin_words(TABLE_SLOT, level, 16, walk_slot_words[level]);
        shuffled(128, order);
        for (int t = 0; t < 128; t++) begin
          slot = 4 * walk_slot_words[level][t / 4] + t % 4;
          target = level == 3 ? entries[order[t]] : walk_groups[level + 1][order[t] % 64];
          slot_image[level][slot] = slot_data(1, target);
          slot_image[level][slot][25:12] = 14'($urandom);
        end
        for (int j = 0; j < 64; j++) begin
          group_image[level][walk_groups[level][j]] = group_data(1, 4 * walk_slot_words[level][j / 2] + 2 * (j % 2), 2,
                                                                 24'($urandom), 1, $urandom_range(1023));
          group_image[level][walk_groups[level][j]][56:55] = 2'($urandom);
        end
      end

      // write every word with its error
      foreach (walk_entry_words[j]) begin
        data = '0;
        data[56:0] = entry_image[2 * walk_entry_words[j]];
        data[120:64] = entry_image[2 * walk_entry_words[j] + 1];
        write_coded(4, TABLE_ADJACENCY, walk_entry_words[j], data, bit_flips(j, 64 + (j + 32) % 64));
      end
      for (int level = 3; level >= 0; level--) begin
        foreach (walk_slot_words[level][m]) begin
          data = '0;
          flips = '0;
          for (int k = 0; k < 4; k++) begin
            data[32 * k +: 26] = slot_image[level][4 * walk_slot_words[level][m] + k];
            flips[32 * k + m] = 1'b1;
          end
          write_coded(level, TABLE_SLOT, walk_slot_words[level][m], data, flips);
        end
        foreach (walk_groups[level][j]) begin
          write_coded(level, TABLE_GROUP, walk_groups[level][j], {71'h0, group_image[level][walk_groups[level][j]]},
                      bit_flips(j, -1));
        end
      end
      $display("progress: %0.1f ns walk written: 64 groups and 32 slot words a level, 64 adjacency words", $realtime);
    endtask

    // every walk entry looked up in both lanes
    function automatic bit walk_covered(bit report);
      bit covered;
      covered = 1;
      for (int lane = 0; lane < 2; lane++) begin
        foreach (walk_entry_words[j]) begin
          for (int h = 0; h < 2; h++) begin
            if (entry_hits[lane][2 * walk_entry_words[j] + h] == 0) begin
              covered = 0;
              if (report) begin
                fail($sformatf("bench error: lane %0d never looked up entry %0d", lane, 2 * walk_entry_words[j] + h));
              end
            end
          end
        end
      end
      return covered;
    endfunction

    // walk lookups with every next hop live, then dead
    task automatic walk_errors();
      int words;
      logic [31:0] values [$];
      clear_graph();
      words = liveness_depth / 32;
      build_walk();
      root_groups = walk_groups[0];
      for (int n = 0; n < words; n++) begin
        values.push_back($urandom);
      end

      // Each next hop of the walk is live in one phase and dead in the other,
      // so both the primary and the backup fields of every entry show.
      for (int phase = 0; phase < 2; phase++) begin
        for (int n = 0; n < words; n++) begin
          run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, n, {96'h0, phase == 0 ? values[n] : ~values[n]});
        end
        for (int n = 0; n < words; n++) begin
          run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, n, '0);
        end
        for (int lane = 0; lane < 2; lane++) begin
          for (int e = 0; e < 1024; e++) begin
            entry_hits[lane][e] = 0;
          end
        end
        start_traffic(0, 100);
        for (int round = 0; round < 80; round++) begin
          wait_cycles(100);
          if (walk_covered(0)) begin
            break;
          end
        end
        drain();
        void'(walk_covered(1));
        $display("progress: %0.1f ns liveness phase %0d: every walk entry looked up in both lanes", $realtime, phase);
      end
      counters_check();

      // corrected reads through CMD, every error position of each decoder
      foreach (walk_entry_words[j]) begin
        run_command(OP_TABLE_READ, 0, 4, TABLE_ADJACENCY, j % 2, walk_entry_words[j], '0);
      end
      for (int level = 0; level < 4; level++) begin
        foreach (walk_slot_words[level][m]) begin
          if (m % 4 == level) begin
            run_command(OP_TABLE_READ, 0, level, TABLE_SLOT, m / 4 % 2, walk_slot_words[level][m], '0);
          end
        end
        for (int j = level; j < 64; j += 16) begin
          run_command(OP_TABLE_READ, 0, level, TABLE_GROUP, j % 2, walk_groups[level][j], '0);
        end
      end
    endtask

    // ------------------------------------------------------------------
    // run: random tables rewritten under traffic

    // rewrite one word of the graph with new random content
    task automatic modify_random_word();
      int level;
      int group;
      int word;
      int key;
      int targets [$];
      logic [56:0] data;
      case ($urandom_range(3))
        0: begin
          level = $urandom_range(3);
          group = graph_groups[level][$urandom_range(graph_groups[level].size() - 1)];
          data = group_image[level][group];
          data[19:12] = 8'($urandom_range(group_capacity[level][group], 1));
          data[43:20] = 24'($urandom);
          data[44] = 1'($urandom);
          data[54:45] = 10'($urandom);
          data[0] = $urandom_range(7) != 0;
          group_image[level][group] = data;
          key = word_key(level, TABLE_GROUP, group);
          lock_word(key);
          write_group(level, group);
          unlock_word(key);
        end
        1: begin
          level = $urandom_range(3);
          word = graph_slot_words[level][$urandom_range(graph_slot_words[level].size() - 1)];
          if (level == 3) begin
            targets = graph_entries;
          end else begin
            targets = graph_groups[level + 1];
          end
          for (int s = 4 * word; s < 4 * word + 4; s++) begin
            if (slot_taken[level][s]) begin
              slot_image[level][s] = slot_data($urandom_range(7) != 0, targets[$urandom_range(targets.size() - 1)]);
            end
          end
          key = word_key(level, TABLE_SLOT, word);
          lock_word(key);
          write_slot_word(level, word);
          unlock_word(key);
        end
        2: begin
          word = graph_entry_words[$urandom_range(graph_entry_words.size() - 1)];
          entry_image[2 * word] = random_entry($urandom_range(7) != 0);
          entry_image[2 * word + 1] = random_entry($urandom_range(7) != 0);
          key = word_key(4, TABLE_ADJACENCY, word);
          lock_word(key);
          write_entry_word(word);
          unlock_word(key);
        end
        default: begin
          level = $urandom_range(3);
          do begin
            group = $urandom_range(511);
          end while (group_taken[level][group]);
          group_image[level][group] = group_data(1'($urandom), $urandom_range(2047), $urandom_range(255), 24'($urandom),
                                                 1'($urandom), $urandom_range(1023));
          write_group(level, group);
        end
      endcase
    endtask

    task automatic run_tables();
      int partition;
      int table_code;
      int word;
      start_up(0);
      clear_graph();

      // data paths of every table, bank and lane
      for (int level = 0; level < 4; level++) begin
        check_data_paths(level, TABLE_GROUP);
        check_data_paths(level, TABLE_SLOT);
      end
      check_data_paths(4, TABLE_ADJACENCY);
      $display("progress: %0.1f ns data paths of every table checked", $realtime);
      plan_graph(4, 4, 6, 1);
      write_graph();
      start_traffic(64, 100);
      wait_cycles(100);
      for (int change = 0; change < 24; change++) begin
        modify_random_word();
        wait_cycles($urandom_range(60, 10));
        if (change % 6 == 5) begin
          $display("progress: %0.1f ns %0d words rewritten, %0d flows held back by locks", $realtime, change + 1,
                   flows_idle_for_lock);
        end
      end

      // read words back under traffic
      for (int n = 0; n < 8; n++) begin
        partition = $urandom_range(4);
        if (partition == 4) begin
          table_code = TABLE_ADJACENCY;
          word = graph_entry_words[$urandom_range(graph_entry_words.size() - 1)];
        end else if ($urandom_range(1) == 0) begin
          table_code = TABLE_GROUP;
          word = graph_groups[partition][$urandom_range(graph_groups[partition].size() - 1)];
        end else begin
          table_code = TABLE_SLOT;
          word = graph_slot_words[partition][$urandom_range(graph_slot_words[partition].size() - 1)];
        end
        run_command(OP_TABLE_READ, 1'($urandom), partition, table_code, n % 2, word, '0);
      end
      wait_cycles(200);
      drain();
      counters_check();
    endtask

    // ------------------------------------------------------------------
    // run: SEC-DED errors

    function automatic logic [127:0] bit_flips(int first, int second);
      logic [127:0] flips;
      flips = '0;
      flips[first] = 1'b1;
      if (second >= 0) begin
        flips[second] = 1'b1;
      end
      return flips;
    endfunction

    function automatic int other_bit(int low, int high, int first);
      int choice;
      do begin
        choice = $urandom_range(high, low);
      end while (choice == first);
      return choice;
    endfunction

    // bits of the slot at the base of a group
    function automatic int slot_bit_base(int level, int group);
      return 32 * (int'(group_image[level][group][11:1]) % 4);
    endfunction

    function automatic int slot_word_of(int level, int group);
      return int'(group_image[level][group][11:1]) / 4;
    endfunction

    task automatic read_both_lanes(int partition, int table_code, int word);
      run_command(OP_TABLE_READ, 0, partition, table_code, 0, word, '0);
      run_command(OP_TABLE_READ, 1, partition, table_code, 1, word, '0);
    endtask

    task automatic run_ecc();
      int group;
      int word;
      int first;
      int base;
      int dense [4];
      int targets [$];
      start_up(0);
      clear_graph();
      plan_graph(4, 4, 6, 1);

      // add a four-slot group path for dense errors
      targets = graph_entries;
      for (int level = 3; level >= 0; level--) begin
        dense[level] = add_group(level, 4, targets, 1);
        targets.delete();
        targets.push_back(dense[level]);
      end
      root_groups = graph_groups[0];
      root_groups.pop_back();
      write_graph();

      // single errors: group, slot and entry of every level
      for (int level = 0; level < 4; level++) begin
        group = graph_groups[level][0];
        write_raw_flipped(level, TABLE_GROUP, group, bit_flips($urandom_range(63), -1));
        group = graph_groups[level][1];
        base = slot_bit_base(level, group);
        write_raw_flipped(level, TABLE_SLOT, slot_word_of(level, group), bit_flips(base + $urandom_range(31), -1));
      end
      word = graph_entry_words[0];
      write_raw_flipped(4, TABLE_ADJACENCY, word, bit_flips(64 * $urandom_range(1) + $urandom_range(63), -1));

      // double errors in other words
      for (int level = 0; level < 4; level++) begin
        group = graph_groups[level][2];
        first = $urandom_range(63);
        write_raw_flipped(level, TABLE_GROUP, group, bit_flips(first, other_bit(0, 63, first)));
        group = graph_groups[level][3];
        base = slot_bit_base(level, group);
        first = base + $urandom_range(31);
        write_raw_flipped(level, TABLE_SLOT, slot_word_of(level, group),
                          bit_flips(first, other_bit(base, base + 31, first)));
      end
      word = graph_entry_words[1];
      base = 64 * $urandom_range(1);
      first = base + $urandom_range(63);
      write_raw_flipped(4, TABLE_ADJACENCY, word, bit_flips(first, other_bit(base, base + 63, first)));
      $display("progress: %0.1f ns errors written", $realtime);

      // read the damaged words through commands
      for (int level = 0; level < 4; level++) begin
        read_both_lanes(level, TABLE_GROUP, graph_groups[level][0]);
        read_both_lanes(level, TABLE_GROUP, graph_groups[level][2]);
        read_both_lanes(level, TABLE_SLOT, slot_word_of(level, graph_groups[level][1]));
        read_both_lanes(level, TABLE_SLOT, slot_word_of(level, graph_groups[level][3]));
      end
      read_both_lanes(4, TABLE_ADJACENCY, graph_entry_words[0]);
      read_both_lanes(4, TABLE_ADJACENCY, graph_entry_words[1]);
      read_both_lanes(0, TABLE_GROUP, graph_groups[0][$urandom_range(graph_groups[0].size() - 1)]);

      // traffic over the damaged graph
      start_traffic(64, 100);
      wait_cycles(800);
      drain();
      counters_check();
      counters_clear();
      counters_check();
      $display("progress: %0.1f ns counters read and cleared", $realtime);

      // group and slot corrections that meet in one cycle in every level
      for (int level = 0; level < 4; level++) begin
        write_raw_flipped(level, TABLE_GROUP, dense[level], bit_flips($urandom_range(63), -1));
        base = int'(group_image[level][dense[level]][11:1]);
        for (int s = base; s < base + 4; s++) begin
          write_raw_flipped(level, TABLE_SLOT, s / 4, bit_flips(32 * (s % 4) + $urandom_range(31), -1));
        end
      end
      root_groups.delete();
      root_groups.push_back(dense[0]);
      start_traffic(0, 100);
      wait_cycles(300);
      drain();
      $display("progress: %0.1f ns every level expects %0d corrected events", $realtime, model.corrected_count[1]);
      counters_check();

      // run the level counters into saturation
      start_traffic(0, 100);
      wait_cycles(16500 - model.corrected_count[1] / 4);
      drain();
      for (int level = 0; level < 4; level++) begin
        if (model.corrected_count[level] != 65535) begin
          fail($sformatf("bench error: level %0d counter not driven into saturation", level));
        end
      end
      counters_check();
      $display("progress: %0.1f ns level counters saturated", $realtime);

      // a single error at every bit position of every table
      counters_clear();
      walk_errors();
    endtask

    // ------------------------------------------------------------------
    // run: liveness

    // liveness words that hold a next hop of the graph
    function automatic void graph_liveness_words(ref int words [$]);
      int next_hop;
      bit present;
      words.delete();
      foreach (graph_entries[i]) begin
        next_hop = int'(entry_image[graph_entries[i]][11:1]);
        if (next_hop < liveness_depth) begin
          present = 0;
          foreach (words[n]) begin
            if (words[n] == next_hop / 32) begin
              present = 1;
            end
          end
          if (!present) begin
            words.push_back(next_hop / 32);
          end
        end
      end
    endfunction

    task automatic liveness_write_locked(int word, logic [31:0] value);
      int key;
      key = word_key(4, TABLE_LIVENESS, word);
      lock_word(key);
      run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, word, {96'h0, value});
      unlock_word(key);
    endtask

    task automatic run_liveness();
      int words [$];
      int last_word;
      int word;
      logic [31:0] value;
      start_up(0);
      clear_graph();
      last_word = liveness_depth / 32 - 1;

      // every word reads all live after reset
      for (int n = 0; n <= last_word; n++) begin
        run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, n, '0);
      end

      // next hops around the depth boundary, with and without backup
      void'(add_entry(adjacency_data(1, liveness_depth - 1, $urandom_range(1023), $urandom_range(4095), 1,
                                     $urandom_range(1023), $urandom_range(4095))));
      void'(add_entry(adjacency_data(1, liveness_depth, $urandom_range(1023), $urandom_range(4095), 0, 0, 0)));
      void'(add_entry(adjacency_data(1, 2047, $urandom_range(1023), $urandom_range(4095), 0, 0, 0)));
      void'(add_entry(adjacency_data(1, 0, $urandom_range(1023), $urandom_range(4095), 0, 0, 0)));
      void'(add_entry(adjacency_data(1, 31, $urandom_range(1023), $urandom_range(4095), 1, $urandom_range(1023),
                                     $urandom_range(4095))));
      void'(add_entry(adjacency_data(1, $urandom_range(liveness_depth - 2, 32), $urandom_range(1023),
                                     $urandom_range(4095), 1, $urandom_range(1023), $urandom_range(4095))));
      void'(add_entry(adjacency_data(1, $urandom_range(liveness_depth - 2, 32), $urandom_range(1023),
                                     $urandom_range(4095), 0, 0, 0)));
      void'(add_entry(random_entry(1)));
      plan_graph(4, 4, 0, 1);
      write_graph();

      // no word at or past the depth
      run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, last_word + 1, '0);
      run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, last_word + 1, '0);
      run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, 511, '0);

      // mark most next hops of the graph dead
      graph_liveness_words(words);
      foreach (words[n]) begin
        value = $urandom & $urandom;
        run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, words[n], {96'h0, value});
        run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
      end
      start_traffic(64, 100);
      wait_cycles(400);
      $display("progress: %0.1f ns dead next hops checked", $realtime);

      // change liveness under traffic
      for (int change = 0; change < 8; change++) begin
        word = words[$urandom_range(words.size() - 1)];
        liveness_write_locked(word, $urandom);
        wait_cycles($urandom_range(100, 40));
      end

      // kill the first and last words
      liveness_write_locked(0, 32'h0);
      liveness_write_locked(last_word, 32'h0);
      wait_cycles(300);
      liveness_write_locked(last_word, 32'h7FFF_FFFF);
      wait_cycles(200);
      drain();
      foreach (words[n]) begin
        run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
      end
      run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, last_word, '0);
    endtask

    // ------------------------------------------------------------------
    // run: drop causes

    function automatic bit all_causes_seen(bit report);
      bit seen;
      int code;
      seen = 1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int stage = 0; stage < 6; stage++) begin
          for (int cause = 0; cause < 7; cause++) begin
            if (stage == 5 && cause != 0) begin
              continue;
            end
            if (stage < 5 && cause == 0) begin
              continue;
            end
            if (stage == 0 && cause == CAUSE_POINTER) begin
              continue;
            end
            if (stage == 4 && cause > CAUSE_DEAD) begin
              continue;
            end
            code = 10 * stage + cause;
            if (cause_seen[lane][code] == 0) begin
              seen = 0;
              if (report) begin
                fail($sformatf("lane %0d never saw a drop with stage %0d cause %0d", lane, stage, cause));
              end
            end
          end
        end
      end
      return seen;
    endfunction

    task automatic run_drops();
      int tail [4];
      int good_entry;
      int double_entry;
      int cases [$];
      int chain [$];
      int roots [$];
      int dead_entries [$];
      int pointer_traps [$];
      int drop_pointers [4][$];
      int slot_traps [4][$];
      int double_groups [4];
      int double_slot_groups [4];
      int group;
      int base;
      int prefix;
      int next;
      int first;
      int word;
      int next_hop;
      int count;
      logic [31:0] value;
      int slot;
      logic [127:0] data;
      logic [127:0] trap_flips [int];
      start_up(0);
      clear_graph();

      // a clean tail below every level
      good_entry = add_entry(adjacency_data(1, $urandom_range(2047, liveness_depth), $urandom_range(1023),
                                            $urandom_range(4095), 0, 0, 0));
      chain.push_back(good_entry);
      tail[3] = add_group_ordered(3, chain, 1);
      chain[0] = tail[3];
      tail[2] = add_group_ordered(2, chain, 1);
      chain[0] = tail[2];
      tail[1] = add_group_ordered(1, chain, 1);

      // point the top two slot words at the tail
      for (int level = 0; level < 4; level++) begin
        for (int s = 2040; s < 2048; s++) begin
          slot_image[level][s] = slot_data(1, level == 3 ? good_entry : tail[level + 1]);
          slot_taken[level][s] = 1;
          note_slot_word(level, s / 4);
        end
      end

      // add a case for every cause of every level
      for (int level = 0; level < 4; level++) begin
        next = level == 3 ? good_entry : tail[level + 1];
        chain.delete();
        chain.push_back(next);
        cases.delete();
        if (level > 0) begin
          cases.push_back($urandom_range(1023, 512));
          pointer_traps.push_back(cases[cases.size() - 1]);
        end
        double_groups[level] = add_group_ordered(level, chain, 1);
        cases.push_back(double_groups[level]);
        group = free_group(level);
        count = $urandom_range(4, 1);
        base = free_slots(level, count);
        group_image[level][group] = group_data(0, base, count, 24'($urandom), 1, $urandom_range(1023));
        graph_groups[level].push_back(group);
        cases.push_back(group);
        for (int s = base; s < base + count; s++) begin
          slot_traps[level].push_back(s);
        end
        group = free_group(level);
        base = free_slots(level, 1);
        group_image[level][group] = group_data(1, base, 0, 24'($urandom), 1, $urandom_range(1023));
        graph_groups[level].push_back(group);
        cases.push_back(group);
        slot_traps[level].push_back(base);
        group = free_group(level);
        group_image[level][group] = group_data(1, 2040, 16, 24'($urandom), 1, $urandom_range(1023));
        graph_groups[level].push_back(group);
        cases.push_back(group);
        double_slot_groups[level] = add_group_ordered(level, chain, 1);
        cases.push_back(double_slot_groups[level]);
        group = add_group_ordered(level, chain, 1);
        base = int'(group_image[level][group][11:1]);
        slot_image[level][base] = slot_data(0, next);
        cases.push_back(group);
        drop_pointers[level] = cases;

        // slots past the table wrap to slots 0 to 7
        for (int s = 0; s < 8; s++) begin
          slot_traps[level].push_back(s);
        end

        // reach the cases from a root
        if (level == 0) begin
          foreach (cases[i]) begin
            roots.push_back(cases[i]);
          end
        end else begin
          prefix = add_group_ordered(level - 1, cases, 1);
          for (int upper = level - 2; upper >= 0; upper--) begin
            chain.delete();
            chain.push_back(prefix);
            prefix = add_group_ordered(upper, chain, 1);
          end
          roots.push_back(prefix);
        end
      end

      // build the adjacency cases
      cases.delete();
      cases.push_back($urandom_range(2047, 1024));
      pointer_traps.push_back(cases[0] - 1024);
      double_entry = add_entry(adjacency_data(1, $urandom_range(2047, liveness_depth), $urandom_range(1023),
                                              $urandom_range(4095), 0, 0, 0));
      cases.push_back(double_entry);
      cases.push_back(add_entry(adjacency_data(0, $urandom_range(2047), $urandom_range(1023), $urandom_range(4095),
                                               1, $urandom_range(1023), $urandom_range(4095))));
      dead_entries.push_back(add_entry(adjacency_data(1, $urandom_range(liveness_depth - 1), $urandom_range(1023),
                                                      $urandom_range(4095), 0, $urandom_range(1023),
                                                      $urandom_range(4095))));
      cases.push_back(dead_entries[0]);
      dead_entries.push_back(add_entry(adjacency_data(1, $urandom_range(liveness_depth - 1), $urandom_range(1023),
                                                      $urandom_range(4095), 1, $urandom_range(1023),
                                                      $urandom_range(4095))));
      cases.push_back(dead_entries[1]);
      cases.push_back(good_entry);
      prefix = add_group_ordered(3, cases, 1);
      for (int upper = 2; upper >= 0; upper--) begin
        chain.delete();
        chain.push_back(prefix);
        prefix = add_group_ordered(upper, chain, 1);
      end
      roots.push_back(prefix);
      write_graph();

      // Words with single errors wait where a dropped lookup would read if it
      // were not passed on unchanged, so that such a read shows as a corrected
      // status bit and a counted event.
      for (int level = 0; level < 4; level++) begin
        trap_flips.delete();
        foreach (slot_traps[level][i]) begin
          slot = slot_traps[level][i];
          slot_image[level][slot] = slot_data(1, $urandom_range(511));
          if (!trap_flips.exists(slot / 4)) begin
            trap_flips[slot / 4] = '0;
          end
          trap_flips[slot / 4][32 * (slot % 4) + $urandom_range(31)] = 1'b1;
        end
        foreach (trap_flips[trap_word]) begin
          data = '0;
          for (int k = 0; k < 4; k++) begin
            data[32 * k +: 26] = slot_image[level][4 * trap_word + k];
          end
          write_coded(level, TABLE_SLOT, trap_word, data, trap_flips[trap_word]);
        end
        foreach (drop_pointers[level][i]) begin
          group = drop_pointers[level][i];
          for (int lower = level + 1; lower < 4 && group < 512; lower++) begin
            if (!group_taken[lower][group]) begin
              group_taken[lower][group] = 1;
              group_image[lower][group] = group_data(1, 2040, 1, 24'($urandom), 1, $urandom_range(1023));
              write_coded(lower, TABLE_GROUP, group, {71'h0, group_image[lower][group]},
                          bit_flips($urandom_range(63), -1));
            end
          end
          pointer_traps.push_back(group);
        end
      end
      foreach (pointer_traps[i]) begin
        word = pointer_traps[i] / 2;
        if (pointer_traps[i] < 1024 && !entry_taken[2 * word] && !entry_taken[2 * word + 1]) begin
          entry_taken[2 * word] = 1;
          entry_taken[2 * word + 1] = 1;
          entry_image[2 * word] = random_entry(1);
          entry_image[2 * word + 1] = random_entry(1);
          data = '0;
          data[56:0] = entry_image[2 * word];
          data[120:64] = entry_image[2 * word + 1];
          write_coded(4, TABLE_ADJACENCY, word, data, bit_flips(64 * (pointer_traps[i] % 2) + $urandom_range(63), -1));
        end
      end

      // double errors
      for (int level = 0; level < 4; level++) begin
        first = $urandom_range(63);
        write_raw_flipped(level, TABLE_GROUP, double_groups[level], bit_flips(first, other_bit(0, 63, first)));
        base = slot_bit_base(level, double_slot_groups[level]);
        first = base + $urandom_range(31);
        write_raw_flipped(level, TABLE_SLOT, slot_word_of(level, double_slot_groups[level]),
                          bit_flips(first, other_bit(base, base + 31, first)));
      end
      first = $urandom_range(63);
      write_raw_flipped(4, TABLE_ADJACENCY, double_entry / 2, bit_flips(first, other_bit(0, 63, first)));

      // dead next hops
      foreach (dead_entries[i]) begin
        next_hop = int'(entry_image[dead_entries[i]][11:1]);
        value = model.liveness_read(next_hop / 32);
        value[next_hop % 32] = 1'b0;
        run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, next_hop / 32, {96'h0, value});
      end
      $display("progress: %0.1f ns %0d roots lead to every drop cause", $realtime, roots.size());

      // traffic until every cause was seen in both lanes
      root_groups = roots;
      start_traffic(0, 100);
      for (int round = 0; round < 40; round++) begin
        wait_cycles(100);
        if (all_causes_seen(0)) begin
          break;
        end
      end
      drain();
      void'(all_causes_seen(1));
      for (int stage = 0; stage < 6; stage++) begin
        $display("progress: stage %0d lane 0 causes %0d %0d %0d %0d %0d %0d %0d", stage, cause_seen[0][10 * stage],
                 cause_seen[0][10 * stage + 1], cause_seen[0][10 * stage + 2], cause_seen[0][10 * stage + 3],
                 cause_seen[0][10 * stage + 4], cause_seen[0][10 * stage + 5], cause_seen[0][10 * stage + 6]);
      end
      counters_check();
    endtask

    // ------------------------------------------------------------------
    // run: APB protocol and commands

    // a valid command after each refused one
    task automatic valid_command(int choice);
      case (choice % 4)
        0: run_command(OP_TABLE_READ, 1'($urandom), $urandom_range(3), $urandom_range(1), $urandom_range(1), 5, '0);
        1: run_command(OP_TABLE_READ, 1'($urandom), 4, TABLE_ADJACENCY, $urandom_range(1), 5, '0);
        2: run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, $urandom_range(liveness_depth / 32 - 1), '0);
        default: run_command(OP_COUNTER_READ, 0, $urandom_range(4), TABLE_COUNTER, $urandom_range(1),
                             $urandom_range(511), '0);
      endcase
    endtask

    task automatic read_known_words();
      for (int level = 0; level < 4; level++) begin
        read_both_lanes(level, TABLE_GROUP, 5);
        read_both_lanes(level, TABLE_SLOT, 5);
      end
      read_both_lanes(4, TABLE_ADJACENCY, 5);
    endtask

    function automatic void table_of(int n, output int partition, output int table_code);
      partition = n < 8 ? n / 2 : 4;
      table_code = n < 8 ? n % 2 : TABLE_ADJACENCY;
    endfunction

    // A table write waits while both lanes see no idle slot. It must stay busy
    // after one lane has written, and refuse a CMD, while ADDR and WDATA
    // written meanwhile address the next table's word 5 only.
    task automatic busy_write(int n, int next);
      logic [127:0] write_data;
      logic [31:0] status;
      int partition;
      int table_code;
      int next_partition;
      int next_table;
      int first_lane;
      bit error;
      int waits;
      table_of(n, partition, table_code);
      table_of(next, next_partition, next_table);
      first_lane = n % 2;
      idle_blocked[0] = 1;
      idle_blocked[1] = 1;
      wait_cycles(LATENCY + 10);
      write_data = random_data_bits(table_code);
      set_address(address_of(partition, table_code, 0, 5));
      set_write_data(write_data);
      command_transfer(OP_TABLE_WRITE, 0, error, waits);
      if (error) begin
        fail("table write refused");
      end
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        fail("STATUS.busy low right after CMD");
      end
      set_address(address_of(next_partition, next_table, 0, 5));
      set_write_data({$urandom, $urandom, $urandom, $urandom});
      apb_read_check(REG_ADDR, shadow_address);
      command_transfer(OP_TABLE_WRITE, 0, error, waits);
      if (!error || waits != 0) begin
        fail($sformatf("CMD while busy: PSLVERR %b after %0d wait states", error, waits));
      end
      command_transfer(OP_TABLE_READ, 0, error, waits);
      if (!error || waits != 0) begin
        fail($sformatf("CMD while busy: PSLVERR %b after %0d wait states", error, waits));
      end
      idle_blocked[first_lane] = 0;
      wait_cycles(150);
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        fail($sformatf("STATUS.busy fell before lane %0d had an idle slot (p%0d t%0d)", 1 - first_lane, partition,
                       table_code));
      end
      idle_blocked[1 - first_lane] = 0;
      wait_not_busy(status);
      model.table_write(partition, table_code, 5, 0, write_data);
      read_both_lanes(partition, table_code, 5);
      read_both_lanes(next_partition, next_table, 5);
    endtask

    task automatic run_apb();
      logic [11:0] register;
      logic [31:0] current;
      logic [31:0] value;
      logic [31:0] merged;
      logic [31:0] data;
      logic [3:0] strobe;
      logic [11:0] offsets [$];
      logic [127:0] write_data;
      int refused [$];
      int operation;
      int partition;
      int table_code;
      int word;
      start_up(0);
      clear_graph();
      plan_graph(3, 3, 4, 1);

      // known words at word 5 of every table, outside the graph
      for (int level = 0; level < 4; level++) begin
        group_image[level][5] = group_data(1, $urandom_range(2047), $urandom_range(255, 1), 24'($urandom), 1'($urandom),
                                           $urandom_range(1023));
        for (int k = 0; k < 4; k++) begin
          slot_image[level][20 + k] = slot_data(1'($urandom), $urandom_range(2047));
        end
        write_group(level, 5);
        write_slot_word(level, 5);
      end
      entry_image[10] = random_entry(1);
      entry_image[11] = random_entry(1);
      write_entry_word(5);
      write_graph();

      // identification and status
      apb_read_check(REG_ID, {16'h5701, 16'(liveness_depth)});
      apb_write(REG_ID, $urandom, 4'hF, 1);
      apb_read_check(REG_ID, {16'h5701, 16'(liveness_depth)});
      apb_read_check(REG_STATUS, 32'h0);
      apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 1);
      apb_read_check(REG_STATUS, 32'h0);

      // ADDR and WDATA with byte strobes
      for (int n = 0; n < 5; n++) begin
        register = n == 0 ? REG_ADDR : REG_WDATA0 + 12'(4 * (n - 1));
        for (int trial = 0; trial < 6; trial++) begin
          value = $urandom;
          strobe = trial == 0 ? 4'hF : 4'($urandom);
          current = n == 0 ? shadow_address : shadow_write_data[n - 1];
          for (int b = 0; b < 4; b++) begin
            merged[8 * b +: 8] = strobe[b] ? value[8 * b +: 8] : current[8 * b +: 8];
          end
          if (n == 0) begin
            merged = merged & ADDR_FIELDS;
            shadow_address = merged;
          end else begin
            shadow_write_data[n - 1] = merged;
          end
          apb_write(register, value, strobe, 0);
          apb_read_check(register, merged);
        end
      end
      $display("progress: %0.1f ns registers and strobes checked", $realtime);

      // read data registers are read-only
      run_command(OP_TABLE_READ, 1, 4, TABLE_ADJACENCY, 1, 5, '0);
      for (int n = 0; n < 4; n++) begin
        apb_write(REG_RDATA0 + 12'(4 * n), ~shadow_read_data[n], 4'hF, 1);
        apb_read_check(REG_RDATA0 + 12'(4 * n), shadow_read_data[n]);
      end

      // commands that read nothing keep RDATA and the read bits of STATUS
      write_raw_flipped(4, TABLE_ADJACENCY, 5, bit_flips($urandom_range(127), -1));
      run_command(OP_TABLE_READ, 0, 4, TABLE_ADJACENCY, 0, 5, '0);
      read_kept_checks = 1;
      for (int level = 0; level < 4; level++) begin
        write_group(level, 5);
        write_slot_word(level, 5);
      end
      run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, 3, '1);
      run_command(OP_COUNTER_CLEAR, 0, 2, TABLE_COUNTER, 0, 0, '0);
      read_kept_checks = 0;

      // CMD is write-only, and offsets outside the map are refused
      apb_read(REG_CMD, data, 1);
      offsets = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
      offsets.push_back(12'($urandom_range(1023, 12) * 4));
      foreach (offsets[i]) begin
        apb_read(offsets[i], data, 1);
        apb_write(offsets[i], $urandom, 4'hF, 1);
      end
      apb_read_check(REG_ADDR, shadow_address);
      for (int n = 0; n < 4; n++) begin
        apb_read_check(REG_WDATA0 + 12'(4 * n), shadow_write_data[n]);
      end

      // transfers with idle cycles between them
      for (int n = 0; n < 6; n++) begin
        repeat ($urandom_range(2)) @(posedge apb_pclk);
        apb_read_check(REG_ADDR, shadow_address);
      end
      $display("progress: %0.1f ns read-only, unmapped and back-to-back transfers checked", $realtime);

      // Refused commands are coded as operation, partition, table and word kind
      // (word 5, the depth in words, or 511).
      refused = '{6000, 7000, 7450, 20, 130, 240, 370, 400, 410, 430, 440, 500, 610, 720, 1020, 1130, 1240, 1370, 1400,
                  1410, 1430, 1440, 1500, 1610, 1720, 2030, 2330, 2420, 2440, 2431, 2432, 2530, 3030, 3420, 3431, 3432,
                  3630, 4540, 4640, 4740, 4000, 4230, 4450, 4470, 5540, 5010, 5420, 5470};
      foreach (refused[i]) begin
        operation = refused[i] / 1000;
        partition = refused[i] / 100 % 10;
        table_code = refused[i] / 10 % 10;
        case (refused[i] % 10)
          0: word = 5;
          1: word = liveness_depth / 32;
          default: word = 511;
        endcase
        write_data = {$urandom, $urandom, $urandom, $urandom};
        if (model.command_valid(operation, address_of(partition, table_code, 0, word))) begin
          fail($sformatf("bench error: refused case %0d is valid", refused[i]));
        end
        run_command(operation, 1'($urandom), partition, table_code, $urandom_range(1), word, write_data);
        valid_command(i);
      end
      read_known_words();
      run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, 5, '0);
      counters_check();
      $display("progress: %0.1f ns %0d refused commands checked", $realtime, refused.size());

      // refuse a CMD while busy, and keep the running command's ADDR and WDATA
      start_traffic(64, 100);
      for (int n = 0; n < 9; n++) begin
        busy_write(n, (n + 1) % 9);
      end
      $display("progress: %0.1f ns busy handling checked in every table", $realtime);

      // STATUS bits of reads with errors
      write_raw_flipped(0, TABLE_GROUP, 5, bit_flips($urandom_range(63), -1));
      read_both_lanes(0, TABLE_GROUP, 5);
      read_both_lanes(1, TABLE_GROUP, 5);
      write_raw_flipped(1, TABLE_SLOT, 5, bit_flips(64, 70));
      read_both_lanes(1, TABLE_SLOT, 5);
      read_both_lanes(3, TABLE_SLOT, 5);
      wait_cycles(100);
    endtask

    // ------------------------------------------------------------------
    // resets

    // poll until the core domain is out of reset and idle
    task automatic wait_core_running(output logic [31:0] status);
      for (int poll = 0; poll < 200; poll++) begin
        read_status(status);
        if (!status[STATUS_IN_RESET] && !status[STATUS_BUSY]) begin
          return;
        end
      end
      fail($sformatf("core domain not running, STATUS %h", status));
    endtask

    // a transfer started in the first APB cycle after a reset ends
    task automatic first_cycle_read(logic [11:0] register, logic [31:0] expected_data, bit check_data);
      logic [31:0] data;
      bit error;
      int waits;
      apb_aligned_at = -1;
      apb_transfer(0, register, 32'h0, 4'h0, data, error, waits);
      if (error || waits > 3 || (check_data && data !== expected_data)) begin
        fail($sformatf("first read of %h after reset: data %h PSLVERR %b wait states %0d", register, data, error,
                       waits));
      end
    endtask

    // read both lane copies of a word and accept the old or the new value in each
    task automatic check_lanes(int partition, int table_code, int word, logic [127:0] old_value,
                               logic [127:0] new_value, bit allow_old, bit allow_new, bit equal, output bit both_new);
      logic [127:0] lane_value [2];
      bit ok;
      both_new = 1;
      for (int lane = 0; lane < 2; lane++) begin
        read_stored(partition, table_code, lane, word, lane_value[lane], ok);
        if (!ok) begin
          fail("read of a lane copy refused");
        end
        if (!((allow_old && lane_value[lane] === old_value) || (allow_new && lane_value[lane] === new_value))) begin
          fail($sformatf("lane %0d copy of p%0d t%0d word %0d is %h (old %h, new %h, old allowed %b, new allowed %b)",
                         lane, partition, table_code, word, lane_value[lane], old_value, new_value, allow_old,
                         allow_new));
        end
        if (lane_value[lane] !== new_value) begin
          both_new = 0;
        end
        model.store(partition, table_code, lane, word, lane_value[lane]);
      end
      if (equal && lane_value[0] !== lane_value[1]) begin
        fail($sformatf("lane copies of p%0d t%0d word %0d differ", partition, table_code, word));
      end
    endtask

    function automatic logic [127:0] random_group_word();
      return {71'h0, group_data(1, $urandom_range(2047), $urandom_range(255, 1), 24'($urandom), 1'($urandom),
                                $urandom_range(1023))};
    endfunction

    // ------------------------------------------------------------------
    // run: core reset

    // core reset at one point of a table write
    task automatic core_reset_during_command(int step, int level, int word);
      logic [127:0] write_data;
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [31:0] status;
      real delay;
      bit error;
      int waits;
      int resets_before;
      bit both_new;
      string outcome;

      write_data = random_group_word();
      old_value = model.stored(level, TABLE_GROUP, 0, word);
      new_value = model.coded_word(TABLE_GROUP, 0, write_data);
      set_address(address_of(level, TABLE_GROUP, 0, word));
      set_write_data(write_data);
      idle_blocked[0] = 1;
      idle_blocked[1] = 1;
      wait_cycles(LATENCY + 4);

      // start CMD in 40 ns, reset at the step, free idle slots 80 ns after CMD
      delay = 40.0 + APB_PERIOD_NS * (real'(step) + real'($urandom_range(99)) / 100.0);
      resets_before = core_resets_done;
      apb_align();
      fork
        core_reset_later(delay, core_reset_ns);
        begin
          #(120.0);
          idle_blocked[0] = 0;
          idle_blocked[1] = 0;
        end
      join_none
      repeat (4) @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_aligned_at = $realtime;
      command_transfer(OP_TABLE_WRITE, 0, error, waits);
      if (delay <= 30.0 && !error) begin
        fail($sformatf("CMD accepted although rst_n fell %.1f ns before it", 40.0 - delay));
      end

      // an access in the first APB cycle after the reset, then wait for the core
      wait (core_resets_done == resets_before + 1);
      first_cycle_read(REG_STATUS, 32'h0, 0);
      wait_core_running(status);

      // judge the lane copies
      if (error) begin
        outcome = "PSLVERR";
        if (status[STATUS_ABORTED]) begin
          fail("STATUS.aborted set after a refused CMD");
        end
        check_lanes(level, TABLE_GROUP, word, old_value, new_value, 1, 0, 1, both_new);
      end else if (status[STATUS_ABORTED]) begin
        check_lanes(level, TABLE_GROUP, word, old_value, new_value, 1, 1, 0, both_new);
        outcome = both_new ? "OKAY, aborted, both lanes written" : "OKAY, aborted, a lane kept the old word";
      end else begin
        outcome = "OKAY, done";
        check_lanes(level, TABLE_GROUP, word, old_value, new_value, 0, 1, 1, both_new);
      end
      read_status(status);
      if (status[STATUS_ABORTED]) begin
        fail("STATUS.aborted still set after an accepted command");
      end
      if (!both_new) begin
        run_command(OP_TABLE_WRITE, 0, level, TABLE_GROUP, 0, word, write_data);
      end
      $display("progress: %0.1f ns reset %6.1f ns after CMD setup: %s", $realtime, delay - 40.0, outcome);
    endtask

    task automatic run_reset_core();
      int words [$];
      int error_group;
      int key;
      int resets_before;
      logic [31:0] status;
      logic [127:0] data;
      logic [129:0] model_read;
      bit error;
      int waits;
      start_up(0);
      clear_graph();
      plan_graph(4, 4, 6, 1);
      write_graph();

      // dead next hops and a counted error before the reset
      graph_liveness_words(words);
      foreach (words[n]) begin
        run_command(OP_LIVENESS_WRITE, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
      end
      error_group = root_groups[0];
      write_raw_flipped(0, TABLE_GROUP, error_group, bit_flips($urandom_range(63), -1));
      start_traffic(64, 100);
      wait_cycles(300);
      key = word_key(0, TABLE_GROUP, error_group);
      lock_word(key);
      counters_check();
      $display("progress: %0.1f ns level 0 counted %0d corrected events before the reset", $realtime,
               model.corrected_count[0]);

      // core reset in mid-traffic, seen in STATUS while it lasts
      resets_before = core_resets_done;
      #(clk_period_ns * real'($urandom_range(99)) / 100.0);
      fork
        core_reset_pulse(core_reset_ns);
      join_none
      #(30.0);
      read_status(status);
      if (!status[STATUS_IN_RESET]) begin
        fail($sformatf("STATUS %h during a core reset", status));
      end
      wait (core_resets_done == resets_before + 1);

      // an APB access and a CMD in the first cycle after it
      first_cycle_read(REG_ID, {16'h5701, 16'(liveness_depth)}, 1);
      set_address(address_of(0, TABLE_GROUP, 1, error_group));
      command_transfer(OP_TABLE_READ, 1, error, waits);
      if (!error) begin
        wait_not_busy(status);
        read_data_registers(data);
        model_read = model.table_read(0, TABLE_GROUP, 1, error_group, 1);
        if (data !== model_read[127:0]) begin
          fail($sformatf("read right after reset returned %h, expected %h", data, model_read[127:0]));
        end
      end
      $display("progress: %0.1f ns CMD right after the reset: PSLVERR %b", $realtime, error);
      wait_core_running(status);
      counters_check();
      foreach (words[n]) begin
        run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
      end
      wait_cycles(200);
      $display("progress: %0.1f ns results stopped and resumed at the sixth edges", $realtime);

      // reset in each APB cycle around a table write
      group_image[1][7] = random_group_word();
      write_group(1, 7);
      for (int step = -3; step <= 16; step++) begin
        core_reset_during_command(step, 1, 7);
      end
      drain();
      counters_check();
      foreach (words[n]) begin
        run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
      end
    endtask

    // ------------------------------------------------------------------
    // run: APB reset

    // APB reset at one point of a command
    task automatic apb_reset_during_command(int step);
      logic [127:0] write_data;
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [31:0] status;
      logic [127:0] data;
      logic [129:0] model_read;
      real delay;
      bit write_kind;
      bit error;
      int waits;
      int resets_before;
      bit both_new;
      string outcome;

      write_kind = step % 2 == 0;
      write_data = random_group_word();
      old_value = model.stored(2, TABLE_GROUP, 0, 9);
      new_value = model.coded_word(TABLE_GROUP, 0, write_data);
      if (write_kind) begin
        set_address(address_of(2, TABLE_GROUP, 0, 9));
        set_write_data(write_data);
      end else begin
        set_address(address_of(3, TABLE_GROUP, step / 2 % 2, 9));
      end
      idle_blocked[0] = 1;
      idle_blocked[1] = 1;
      wait_cycles(LATENCY + 4);

      // start CMD in 40 ns, reset at the step, free idle slots 80 ns after CMD
      delay = 40.0 + 8.0 * (real'(step) + real'($urandom_range(99)) / 100.0);
      resets_before = apb_resets_done;
      apb_align();
      fork
        apb_reset_later(delay, apb_reset_ns);
        begin
          #(120.0);
          idle_blocked[0] = 0;
          idle_blocked[1] = 0;
        end
      join_none
      repeat (4) @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_aligned_at = $realtime;
      command_transfer(write_kind ? OP_TABLE_WRITE : OP_TABLE_READ, !write_kind, error, waits);
      if (apb_transfer_aborted) begin
        outcome = "CMD cut by the reset";
      end else if (error) begin
        outcome = "PSLVERR";
        fail("valid CMD refused before the APB reset");
      end else begin
        outcome = "OKAY";
      end

      // an access in the first cycle after the reset: registers are back to zero
      wait (apb_resets_done == resets_before + 1);
      first_cycle_read(REG_ADDR, 32'h0, 1);
      for (int n = 0; n < 4; n++) begin
        apb_read_check(REG_WDATA0 + 12'(4 * n), 32'h0);
        apb_read_check(REG_RDATA0 + 12'(4 * n), 32'h0);
      end
      read_status(status);
      if (status[STATUS_ABORTED] || status[STATUS_READ_CORRECTED] || status[STATUS_READ_UNCORRECTABLE] ||
          status[STATUS_IN_RESET]) begin
        fail($sformatf("STATUS %h after APB reset", status));
      end

      // a CMD while the old command ends in the core is refused, or runs correctly
      set_address(address_of(0, TABLE_GROUP, 0, 9));
      if (status[STATUS_BUSY]) begin
        outcome = {outcome, ", busy after reset"};
        command_transfer(OP_TABLE_READ, 1, error, waits);
        if (!error) begin
          wait_not_busy(status);
          read_data_registers(data);
          model_read = model.table_read(0, TABLE_GROUP, 0, 9, 1);
          if (data !== model_read[127:0]) begin
            fail($sformatf("read after APB reset returned %h, expected %h", data, model_read[127:0]));
          end
        end
      end
      wait_not_busy(status);

      // the next command gets its own acknowledge
      run_command(OP_TABLE_READ, 1, 0, TABLE_GROUP, step % 2, 9, '0);
      run_command(OP_TABLE_READ, 0, 0, TABLE_GROUP, 1 - step % 2, 9, '0);
      if (write_kind) begin
        check_lanes(2, TABLE_GROUP, 9, old_value, new_value, 1, 1, 1, both_new);
        outcome = {outcome, both_new ? ", word written" : ", word kept"};
      end
      $display("progress: %0.1f ns APB reset %6.1f ns after CMD setup (%s): %s", $realtime, delay - 40.0,
               write_kind ? "write" : "read", outcome);
    endtask

    task automatic run_reset_apb();
      start_up(0);
      clear_graph();
      plan_graph(4, 4, 6, 1);
      for (int level = 0; level < 4; level++) begin
        group_image[level][9] = random_group_word();
        write_group(level, 9);
      end
      write_graph();
      start_traffic(64, 100);
      for (int step = 0; step < 20; step++) begin
        apb_reset_during_command(step);
      end
      drain();
      counters_check();
    endtask

    // ------------------------------------------------------------------
    // run: both resets

    task automatic run_reset_both();
      int words [$];
      int error_group;
      int key;
      logic [127:0] write_data;
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [31:0] status;
      real delay;
      real apb_offset;
      bit error;
      int waits;
      int core_before;
      int apb_before;
      bit both_new;

      // the first reset starts from the power-up state and has the minimum length
      start_up(1);
      clear_graph();
      plan_graph(4, 4, 6, 1);
      group_image[3][11] = random_group_word();
      write_group(3, 11);
      write_graph();
      graph_liveness_words(words);
      error_group = root_groups[0];
      key = word_key(0, TABLE_GROUP, error_group);
      write_raw_flipped(0, TABLE_GROUP, error_group, bit_flips($urandom_range(63), -1));
      start_traffic(64, 100);

      for (int round = 0; round < 6; round++) begin
        // set up dead next hops, errors and a write in flight
        liveness_write_locked(words[$urandom_range(words.size() - 1)], 32'h0);
        wait_cycles($urandom_range(200, 50));
        lock_word(key);
        write_data = random_group_word();
        old_value = model.stored(3, TABLE_GROUP, 0, 11);
        new_value = model.coded_word(TABLE_GROUP, 0, write_data);
        set_address(address_of(3, TABLE_GROUP, 0, 11));
        set_write_data(write_data);
        idle_blocked[0] = 1'($urandom);
        idle_blocked[1] = 1'($urandom);
        delay = 40.0 + real'($urandom_range(15000)) / 100.0;
        apb_offset = real'($urandom_range(300)) / 100.0;
        core_before = core_resets_done;
        apb_before = apb_resets_done;
        apb_align();
        fork
          core_reset_later(delay, core_reset_ns);
          apb_reset_later(delay + apb_offset, apb_reset_ns);
          begin
            #(100.0);
            idle_blocked[0] = 0;
            idle_blocked[1] = 0;
          end
        join_none
        repeat (4) @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_aligned_at = $realtime;
        command_transfer(OP_TABLE_WRITE, 0, error, waits);

        // access in the first APB cycle, then both domains back
        wait (apb_resets_done == apb_before + 1);
        first_cycle_read(REG_ID, {16'h5701, 16'(liveness_depth)}, 1);
        wait (core_resets_done == core_before + 1);
        wait_core_running(status);
        if (status !== 32'h0) begin
          fail($sformatf("STATUS %h after both resets", status));
        end
        apb_read_check(REG_ADDR, 32'h0);
        apb_read_check(REG_WDATA0, 32'h0);
        counters_check();
        foreach (words[n]) begin
          run_command(OP_LIVENESS_READ, 0, 4, TABLE_LIVENESS, 0, words[n], '0);
        end
        check_lanes(3, TABLE_GROUP, 11, old_value, new_value, 1, 1, 0, both_new);
        if (!both_new) begin
          run_command(OP_TABLE_WRITE, 0, 3, TABLE_GROUP, 0, 11, write_data);
        end
        unlock_word(key);
        $display("progress: %0.1f ns both resets %6.1f ns after CMD setup: CMD PSLVERR %b", $realtime, delay - 40.0,
                 error);
      end
      wait_cycles(200);
    endtask

    // ------------------------------------------------------------------
    // run: joint member choice of levels in series

    // share of the upper hash halves that select one member index
    function automatic real member_share(int index, int count);
      longint first;
      longint next;
      first = (longint'(index) * 65536 + longint'(count) - 1) / longint'(count);
      next = (longint'(index + 1) * 65536 + longint'(count) - 1) / longint'(count);
      return real'(next - first) / 65536.0;
    endfunction

    // chi-square that a correct hash exceeds as rarely as 4.5 standard deviations (Wilson and Hilferty)
    function automatic real chi_square_limit(int freedom);
      real scale;
      real root;
      scale = 2.0 / (9.0 * real'(freedom));
      root = 1.0 - scale + DISTRIBUTION_SIGMAS * $sqrt(scale);
      return real'(freedom) * root * root * root;
    endfunction

    // draw four seeds that differ from each other
    function automatic void random_seeds(ref logic [23:0] seeds [4]);
      bit repeated;
      do begin
        repeated = 0;
        for (int level = 0; level < 4; level++) begin
          seeds[level] = 24'($urandom);
          for (int other = 0; other < level; other++) begin
            if (seeds[other] == seeds[level]) begin
              repeated = 1;
            end
          end
        end
      end while (repeated);
    endfunction

    // A path has one root group and, on each later level, one group for each
    // of up to four members above. The groups of a level share one seed and
    // one slot range, so the member that a flow takes on a level depends on
    // its hash alone, and their encap indices show which member above led
    // there. Paths with the same LAG member count share their LAG slot range
    // to save table writes, since its slots point at the same eight entries.
    function automatic void add_path(int path, int counts [4], logic [23:0] seeds [4], int entries [$]);
      int groups [4][$];
      int width;
      int base;
      int group;
      int target;
      for (int level = 3; level >= 0; level--) begin
        width = 1;
        if (level > 0) begin
          width = counts[level - 1] < 4 ? counts[level - 1] : 4;
        end

        // fill the level's slot range
        if (level == 3 && lag_slot_base.exists(counts[level])) begin
          base = lag_slot_base[counts[level]];
        end else begin
          base = free_slots(level, counts[level]);
          for (int s = 0; s < counts[level]; s++) begin
            target = level == 3 ? entries[s % entries.size()] : groups[level + 1][s % groups[level + 1].size()];
            slot_image[level][base + s] = slot_data(1, target);
            note_slot_word(level, (base + s) / 4);
          end
        end
        if (level == 3) begin
          lag_slot_base[counts[level]] = base;
        end

        // add the level's groups
        for (int d = 0; d < width; d++) begin
          group = free_group(level);
          group_image[level][group] = group_data(1, base, counts[level], seeds[level], level > 0,
                                                 64 * path + 16 * level + d);
          group_capacity[level][group] = counts[level];
          graph_groups[level].push_back(group);
          groups[level].push_back(group);
        end
      end
      path_of_root[groups[0][0]] = path;
      root_groups.push_back(groups[0][0]);
      path_counts[path] = counts;
      path_seeds[path] = seeds;
    endfunction

    // Pairs of up to four members a level check every joint count against
    // its expected count. Larger groups check three projections: a grid of
    // 8 by 8 index ranges, the index difference modulo the count, and how
    // often both levels take the same index.
    function automatic bit check_pair(int path, int first, int second);
      int first_count;
      int second_count;
      int total;
      int first_index;
      int second_index;
      int cells [];
      int grid [8][8];
      real first_share [];
      real second_share [];
      real grid_first [8];
      real grid_second [8];
      real expected;
      real spread;
      real deviation;
      real worst;
      int outside;
      string worst_text;
      real grid_chi_square;
      real difference_chi_square;
      real same_share;
      int same;
      string counts_text;
      string projections;
      bit passed;
      first_count = path_counts[path][first];
      second_count = path_counts[path][second];
      total = path_flows[path].size();
      passed = 1;
      first_share = new[first_count];
      second_share = new[second_count];
      for (int i = 0; i < first_count; i++) begin
        first_share[i] = member_share(i, first_count);
      end
      for (int j = 0; j < second_count; j++) begin
        second_share[j] = member_share(j, second_count);
      end

      // judge every joint count of small groups
      if (first_count <= 4 && second_count <= 4) begin
        cells = new[first_count * second_count];
        foreach (path_flows[path][n]) begin
          first_index = (path_flows[path][n] >> (8 * first)) & 255;
          second_index = (path_flows[path][n] >> (8 * second)) & 255;
          cells[first_index * second_count + second_index]++;
        end
        worst = -1.0;
        outside = 0;
        counts_text = "";
        for (int i = 0; i < first_count; i++) begin
          for (int j = 0; j < second_count; j++) begin
            expected = real'(total) * first_share[i] * second_share[j];
            spread = $sqrt(expected * (1.0 - first_share[i] * second_share[j]));
            deviation = (real'(cells[i * second_count + j]) - expected) / spread;
            if (deviation < 0.0) begin
              deviation = -deviation;
            end
            counts_text = {counts_text, $sformatf(" %0d", cells[i * second_count + j])};
            if (deviation > DISTRIBUTION_SIGMAS) begin
              outside++;
            end
            if (deviation > worst) begin
              worst = deviation;
              worst_text = $sformatf("members %0d,%0d with %0d flows against %.1f +- %.1f", i, j,
                                     cells[i * second_count + j], expected, DISTRIBUTION_SIGMAS * spread);
            end
          end
        end
        $display("progress: path %0d levels %0d,%0d seeds %h,%h, %0dx%0d members:%s flows, worst %.1f sd", path,
                 first, second, path_seeds[path][first], path_seeds[path][second], first_count, second_count,
                 counts_text, worst);
        if (outside > 0) begin
          fail($sformatf("path %0d levels %0d,%0d: %0d of %0d joint counts outside the tolerance, worst %s", path,
                         first, second, outside, first_count * second_count, worst_text));
          passed = 0;
        end
        return passed;
      end
      if (first_count != second_count || first_count < 8) begin
        fail($sformatf("bench error: path %0d levels %0d,%0d have %0d and %0d members", path, first, second,
                       first_count, second_count));
        return 0;
      end

      // count the three projections
      cells = new[first_count];
      same = 0;
      for (int g = 0; g < 8; g++) begin
        grid_first[g] = 0.0;
        grid_second[g] = 0.0;
        for (int h = 0; h < 8; h++) begin
          grid[g][h] = 0;
        end
      end
      for (int i = 0; i < first_count; i++) begin
        grid_first[i * 8 / first_count] += first_share[i];
      end
      for (int j = 0; j < second_count; j++) begin
        grid_second[j * 8 / second_count] += second_share[j];
      end
      foreach (path_flows[path][n]) begin
        first_index = (path_flows[path][n] >> (8 * first)) & 255;
        second_index = (path_flows[path][n] >> (8 * second)) & 255;
        grid[first_index * 8 / first_count][second_index * 8 / second_count]++;
        cells[(second_index - first_index + first_count) % first_count]++;
        if (first_index == second_index) begin
          same++;
        end
      end

      // sum the grid of index ranges
      grid_chi_square = 0.0;
      for (int g = 0; g < 8; g++) begin
        for (int h = 0; h < 8; h++) begin
          expected = real'(total) * grid_first[g] * grid_second[h];
          grid_chi_square += (real'(grid[g][h]) - expected) * (real'(grid[g][h]) - expected) / expected;
        end
      end

      // sum the index differences
      difference_chi_square = 0.0;
      for (int d = 0; d < first_count; d++) begin
        expected = 0.0;
        for (int i = 0; i < first_count; i++) begin
          expected += first_share[i] * second_share[(i + d) % first_count];
        end
        expected = expected * real'(total);
        difference_chi_square += (real'(cells[d]) - expected) * (real'(cells[d]) - expected) / expected;
      end

      // bound the flows with the same index on both levels
      same_share = 0.0;
      for (int i = 0; i < first_count; i++) begin
        same_share += first_share[i] * second_share[i];
      end
      expected = real'(total) * same_share;
      spread = $sqrt(expected * (1.0 - same_share));

      $display("progress: path %0d levels %0d,%0d seeds %h,%h, %0dx%0d members: %s", path, first, second,
               path_seeds[path][first], path_seeds[path][second], first_count, second_count,
               $sformatf("grid chi-square %.1f (limit %.1f), difference chi-square %.1f (limit %.1f), %s",
                         grid_chi_square, chi_square_limit(63), difference_chi_square,
                         chi_square_limit(first_count - 1),
                         $sformatf("same index %0d flows (%.1f +- %.1f)", same, expected,
                                   DISTRIBUTION_SIGMAS * spread)));
      projections = "";
      if (grid_chi_square > chi_square_limit(63)) begin
        projections = {projections, " grid"};
      end
      if (difference_chi_square > chi_square_limit(first_count - 1)) begin
        projections = {projections, " difference"};
      end
      if (real'(same) > expected + DISTRIBUTION_SIGMAS * spread ||
          real'(same) < expected - DISTRIBUTION_SIGMAS * spread) begin
        projections = {projections, " same-index"};
      end
      if (projections != "") begin
        fail($sformatf("path %0d levels %0d,%0d: projections outside the tolerance:%s", path, first, second,
                       projections));
        passed = 0;
      end
      return passed;
    endfunction

    // shares of the index ranges of a group, at most four ranges
    function automatic void range_shares(int count, ref real shares []);
      int ranges;
      ranges = count < 4 ? count : 4;
      shares = new[ranges];
      for (int i = 0; i < count; i++) begin
        shares[i * ranges / count] += member_share(i, count);
      end
    endfunction

    // Joint shares of the successive index differences of independent
    // levels, each difference in four ranges, the earliest difference first.
    function automatic void difference_shares(int count, int steps, ref real joint []);
      real share [];
      real state [];
      real next_state [];
      int cells;
      int range;
      share = new[count];
      state = new[count];
      for (int i = 0; i < count; i++) begin
        share[i] = member_share(i, count);
        state[i] = share[i];
      end
      cells = 1;
      for (int step = 0; step < steps; step++) begin
        next_state = new[count * cells * 4];
        for (int i = 0; i < count; i++) begin
          for (int j = 0; j < count; j++) begin
            range = ((j - i + count) % count) * 4 / count;
            for (int c = 0; c < cells; c++) begin
              next_state[(j * cells + c) * 4 + range] += state[i * cells + c] * share[j];
            end
          end
        end
        state = next_state;
        cells = cells * 4;
      end
      joint = new[cells];
      for (int j = 0; j < count; j++) begin
        for (int c = 0; c < cells; c++) begin
          joint[c] += state[j * cells + c];
        end
      end
    endfunction

    function automatic string number_list(int values [$], bit hexadecimal);
      string text;
      text = "";
      foreach (values[n]) begin
        text = {text, n > 0 ? "," : "", hexadecimal ? $sformatf("%06h", values[n]) : $sformatf("%0d", values[n])};
      end
      return text;
    endfunction

    // Three or four levels in series. For each choice of the earlier levels,
    // the flows must split over the last level by its own shares, so the
    // chi-square sums the splits of all earlier choices. Members are taken in
    // at most four index ranges a level. The difference view takes the
    // successive index differences in four ranges instead, whose last one
    // must split as independent levels make it.
    function automatic bit check_series(int path, int levels [$], bit differences);
      int count;
      int total;
      int ranges [$];
      int last;
      int prefixes;
      int index;
      int previous;
      int position;
      int tally [];
      real joint [];
      real shares [];
      real product [];
      int flows;
      real prefix_share;
      real expected;
      real contribution;
      real chi_square;
      real limit;
      int freedom;
      real worst;
      int worst_prefix;
      int choice [$];
      int worst_counts [$];
      string worst_expected;
      string view;
      int members [$];
      int seeds [$];
      bit passed;
      total = path_flows[path].size();
      count = path_counts[path][levels[0]];
      passed = 1;
      foreach (levels[t]) begin
        members.push_back(path_counts[path][levels[t]]);
        seeds.push_back(int'(path_seeds[path][levels[t]]));
      end

      // compute the cell shares of independent levels
      if (differences) begin
        view = "by index difference";
        foreach (levels[t]) begin
          if (path_counts[path][levels[t]] != count || count <= 4) begin
            fail($sformatf("bench error: difference view of path %0d with members %s", path,
                           number_list(members, 0)));
            return 0;
          end
        end
        for (int t = 1; t < levels.size(); t++) begin
          ranges.push_back(4);
        end
        difference_shares(count, levels.size() - 1, joint);
      end else begin
        view = "by member";
        joint = new[1];
        joint[0] = 1.0;
        foreach (levels[t]) begin
          range_shares(path_counts[path][levels[t]], shares);
          ranges.push_back(shares.size());
          if (path_counts[path][levels[t]] > 4) begin
            view = "by index range";
          end
          product = new[joint.size() * shares.size()];
          foreach (product[c]) begin
            product[c] = joint[c / shares.size()] * shares[c % shares.size()];
          end
          joint = product;
        end
      end
      last = ranges[ranges.size() - 1];
      prefixes = joint.size() / last;

      // count the flows of every cell
      tally = new[joint.size()];
      foreach (path_flows[path][n]) begin
        position = 0;
        previous = 0;
        foreach (levels[t]) begin
          index = (path_flows[path][n] >> (8 * levels[t])) & 255;
          if (!differences) begin
            position = position * ranges[t] + index * ranges[t] / path_counts[path][levels[t]];
          end else if (t > 0) begin
            position = position * 4 + ((index - previous + count) % count) * 4 / count;
          end
          previous = index;
        end
        tally[position]++;
      end

      // sum the splits of the last level over the earlier choices
      chi_square = 0.0;
      worst = -1.0;
      worst_prefix = 0;
      for (int p = 0; p < prefixes; p++) begin
        flows = 0;
        prefix_share = 0.0;
        for (int k = 0; k < last; k++) begin
          flows += tally[p * last + k];
          prefix_share += joint[p * last + k];
        end
        contribution = 0.0;
        for (int k = 0; k < last; k++) begin
          if (real'(total) * joint[p * last + k] < 10.0) begin
            fail($sformatf("bench error: path %0d levels %s %s cell %0d expects only %.1f flows", path,
                           number_list(levels, 0), view, p * last + k, real'(total) * joint[p * last + k]));
            return 0;
          end
          expected = real'(flows) * joint[p * last + k] / prefix_share;
          contribution += (real'(tally[p * last + k]) - expected) * (real'(tally[p * last + k]) - expected) / expected;
        end
        chi_square += contribution;
        if (contribution > worst) begin
          worst = contribution;
          worst_prefix = p;
        end
      end
      freedom = prefixes * (last - 1);
      limit = chi_square_limit(freedom);

      // describe the worst earlier choice
      position = worst_prefix;
      for (int t = ranges.size() - 2; t >= 0; t--) begin
        choice.push_front(position % ranges[t]);
        position = position / ranges[t];
      end
      flows = 0;
      prefix_share = 0.0;
      for (int k = 0; k < last; k++) begin
        worst_counts.push_back(tally[worst_prefix * last + k]);
        flows += tally[worst_prefix * last + k];
        prefix_share += joint[worst_prefix * last + k];
      end
      worst_expected = "";
      for (int k = 0; k < last; k++) begin
        worst_expected = {worst_expected, k > 0 ? "," : "",
                          $sformatf("%.1f", real'(flows) * joint[worst_prefix * last + k] / prefix_share)};
      end

      $display("progress: path %0d levels %s seeds %s, members %s, %s: chi-square %.1f (limit %.1f, %0d degrees %s",
               path, number_list(levels, 0), number_list(seeds, 1), number_list(members, 0), view, chi_square,
               limit, freedom, $sformatf("of freedom), worst earlier choice %s splits %s against %s",
                                         number_list(choice, 0), number_list(worst_counts, 0), worst_expected));
      if (chi_square > limit) begin
        fail($sformatf("path %0d levels %s %s: chi-square %.1f over the limit %.1f, %s", path,
                       number_list(levels, 0), view, chi_square, limit,
                       $sformatf("earlier choice %s splits %s against %s", number_list(choice, 0),
                                 number_list(worst_counts, 0), worst_expected)));
        passed = 0;
      end
      return passed;
    endfunction

    task automatic run_distribution();
      int entries [$];
      int counts [4];
      logic [23:0] seeds [4];
      int levels [$];
      int checked;
      int failed;
      start_up(0);
      clear_graph();
      path_of_root.delete();
      lag_slot_base.delete();

      // add eight entries under every LAG slot
      for (int n = 0; n < 8; n++) begin
        entries.push_back(add_entry(adjacency_data(1, liveness_depth + n, $urandom_range(1023), $urandom_range(4095),
                                                   0, 0, 0)));
      end

      // add the paths with patterned seeds
      counts = '{4, 4, 4, 4};
      seeds = '{24'h000000, 24'h000001, 24'h000002, 24'h000003};
      add_path(0, counts, seeds, entries);
      seeds = '{24'h000000, 24'hFFFFFF, 24'h555555, 24'hAAAAAA};
      add_path(1, counts, seeds, entries);
      counts = '{2, 2, 2, 2};
      seeds = '{24'h000001, 24'h000002, 24'h000003, 24'h000004};
      add_path(2, counts, seeds, entries);
      counts = '{16, 16, 16, 16};
      seeds = '{24'h000010, 24'h000020, 24'h000030, 24'h000040};
      add_path(3, counts, seeds, entries);
      counts = '{64, 64, 64, 64};
      seeds = '{24'h000001, 24'h000002, 24'h000003, 24'h000004};
      add_path(4, counts, seeds, entries);
      counts = '{255, 255, 255, 255};
      seeds = '{24'h000000, 24'hFFFFFF, 24'h555555, 24'hAAAAAA};
      add_path(5, counts, seeds, entries);

      // add the paths with random seeds
      counts = '{2, 3, 4, 3};
      random_seeds(seeds);
      add_path(6, counts, seeds, entries);
      counts = '{16, 16, 16, 16};
      random_seeds(seeds);
      add_path(7, counts, seeds, entries);
      counts = '{64, 64, 64, 64};
      random_seeds(seeds);
      add_path(8, counts, seeds, entries);
      counts = '{255, 255, 255, 255};
      random_seeds(seeds);
      add_path(9, counts, seeds, entries);
      write_graph();

      // send random flows over the paths
      count_paths = 1;
      start_traffic(0, 100);
      for (int block = 1; block <= 4; block++) begin
        wait_cycles(15000);
        $display("progress: %0.1f ns %0d flows sent", $realtime, flows_sent[0] + flows_sent[1]);
      end
      drain();
      count_paths = 0;

      // judge every pair of levels, then three and four levels in series
      checked = 0;
      failed = 0;
      for (int path = 0; path < DISTRIBUTION_PATHS; path++) begin
        if (path_flows[path].size() < 9000) begin
          fail($sformatf("only %0d flows counted on path %0d", path_flows[path].size(), path));
        end
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            checked++;
            if (!check_pair(path, first, second)) begin
              failed++;
            end
          end
        end

        // judge each set of three levels, then all four, where no level is skipped
        for (int skipped = 0; skipped <= 4; skipped++) begin
          levels.delete();
          for (int level = 0; level < 4; level++) begin
            if (level != skipped) begin
              levels.push_back(level);
            end
          end
          checked++;
          if (!check_series(path, levels, 0)) begin
            failed++;
          end
          if (path_counts[path][0] > 4) begin
            checked++;
            if (!check_series(path, levels, 1)) begin
              failed++;
            end
          end
        end
      end
      $display("progress: %0d sets of levels on %0d paths judged, %0d outside the tolerance", checked,
               DISTRIBUTION_PATHS, failed);
    endtask

  endclass

  // ------------------------------------------------------------------
  // main

  test_steps steps;

  initial begin
    errors = 0;
    cycle = 0;
    result_checks_on = 0;
    apb_checks_on = 0;
    core_reset_active = 0;
    core_effect_cycle = 0;
    core_release_cycle = 0;
    window_open = 0;
    window_results = 0;
    count_paths = 0;
    for (int n = 0; n < 4; n++) begin
      read_data_known[n] = 0;
    end
    read_kept_checks = 0;
    read_status_known = 0;
    core_resets_done = 0;
    apb_resets_done = 0;
    latency_min = 1000;
    latency_max = 0;
    idle_every = 0;
    request_percent = 100;
    flows_idle_for_lock = 0;
    unknown_reported = 0;
    apb_aligned_at = -1;
    apb_reset_active = 0;
    apb_reset_edges = 0;
    apb_release_edges = 100;
    for (int lane = 0; lane < 2; lane++) begin
      traffic_on[lane] = 0;
      idle_blocked[lane] = 0;
      idle_phase[lane] = 23 * lane;
      tag_next[lane] = 0;
      flows_sent[lane] = 0;
      results_seen[lane] = 0;
      hold_armed[lane] = 0;
      for (int c = 0; c < 64; c++) begin
        cause_seen[lane][c] = 0;
      end
    end
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    req0_data = '0;
    req1_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    steps = new();
    drive.rst_n = 1'b0;
    drive.apb_presetn = 1'b0;
    steps.apb_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_reset_ns = 64.0 * clk_period_ns;
    if (4.0 * APB_PERIOD_NS > core_reset_ns) begin
      core_reset_ns = 4.0 * APB_PERIOD_NS;
    end
    apb_reset_ns = 4.0 * APB_PERIOD_NS;
    if (8.0 * clk_period_ns > apb_reset_ns) begin
      apb_reset_ns = 8.0 * clk_period_ns;
    end
    $display("progress: test %s seed %0d clk period %.6f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": steps.run_workload();
      "tables": steps.run_tables();
      "ecc": steps.run_ecc();
      "liveness": steps.run_liveness();
      "drops": steps.run_drops();
      "apb": steps.run_apb();
      "reset_core": steps.run_reset_core();
      "reset_apb": steps.run_reset_apb();
      "reset_both": steps.run_reset_both();
      "distribution": steps.run_distribution();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule
