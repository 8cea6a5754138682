// Adjacency table access control

module nhr_adjacency_table
  import nhr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [1:0]   tbl_lane,
  input  logic [8:0]   tbl_addr,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata,

  input  logic [1:0]   chain_valid,
  output logic [1:0]   table_pending,
  output logic         table_write,
  output logic [8:0]   table_addr,
  output logic [127:0] table_wdata,
  input  logic [127:0] lane0_rdata,
  input  logic [127:0] lane1_rdata,

  output logic         liveness_write,
  input  logic [31:0]  liveness_rdata
);

  // Pick the lanes of an adjacency command; a read acts in one lane only
  logic [1:0] named_lanes;
  logic [1:0] request;
  logic immediate;

  assign named_lanes = {tbl_lane[1] & (tbl_write | ~tbl_lane[0]), tbl_lane[0]};
  assign request = {2{tbl_req & (tbl_table == TABLE_ADJACENCY)}} & named_lanes;
  assign immediate = tbl_req & ~|request;

  // Hold the command
  logic command_write;
  logic command_liveness;
  logic [8:0] command_addr;
  logic [127:0] command_wdata;

  // Load on the request through a multiplexer: the port arrives too late
  // for a clock gate's setup
  always_ff @(posedge clk) begin
    if (tbl_req) begin
      command_write <= tbl_write;
      command_liveness <= tbl_table == TABLE_LIVENESS;
      command_addr <= tbl_addr;
      command_wdata <= tbl_wdata;
    end
  end

  // Wait in each lane for a free macro stage
  // A lane acts when its chain input leaves the macro stage free next cycle.
  // The lane registers that decision itself beside its macros, and access
  // here repeats it for the end of the command.
  logic [1:0] start;
  logic [1:0] pending;
  logic [1:0] access;
  logic [1:0] capture;
  logic [1:0] collect;
  logic quick;
  logic liveness_read;
  logic liveness_collect;
  logic done;

  assign start = pending & ~chain_valid;
  assign liveness_read = quick & ~command_write & command_liveness;

  // End a read when its word is at the port, a write after its last access,
  // and any other command in the cycle after it starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      access <= 2'b00;
      capture <= 2'b00;
      collect <= 2'b00;
      quick <= 1'b0;
      liveness_collect <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= request | (pending & ~start);
      access <= start;
      capture <= access & {2{~command_write}};
      collect <= capture;
      quick <= immediate;
      liveness_collect <= liveness_read;
      done <= (quick & ~liveness_read) | liveness_collect | (|collect) | (command_write & (|access) & ~|pending);
    end
  end

  assign table_pending = pending;
  assign table_write = command_write;
  assign table_addr = command_addr;
  assign table_wdata = command_wdata;
  assign tbl_done = done;

  // Write the liveness word in the cycle after the command
  assign liveness_write = quick & command_write & command_liveness;

  // Register the liveness word read
  // The word multiplexer and the wire to the port register do not fit one
  // cycle together, so the word is registered between them.
  logic liveness_clk;
  logic [31:0] liveness_word;

  nhr_clock_gate u_gate_liveness (
    .clk         (clk),
    .enable      (liveness_read),
    .test_enable (test_mode),
    .gated_clk   (liveness_clk)
  );

  always_ff @(posedge liveness_clk) begin
    liveness_word <= liveness_rdata;
  end

  // Move the word read to the port, a cycle after the lane or the liveness
  // register has taken it
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (|collect) | liveness_collect;

  nhr_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata <= ({128{collect[0]}} & lane0_rdata) | ({128{collect[1]}} & lane1_rdata) | {96'd0, {32{liveness_collect}} & liveness_word};
  end

endmodule
