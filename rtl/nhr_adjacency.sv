// Adjacency partition

module nhr_adjacency
  import nhr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Scan is stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic               scan_en,
  input  logic [4:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               test_mode,
  output logic [4:0]         scan_out,

  input  logic [CHAIN_W-1:0] chain0_in,
  input  logic [CHAIN_W-1:0] chain1_in,
  output logic [RES_W:0]     result0_out,
  output logic [RES_W:0]     result1_out,

  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [1:0]         tbl_table,
  input  logic [1:0]         tbl_lane,
  input  logic [8:0]         tbl_addr,
  input  logic [127:0]       tbl_wdata,
  output logic               tbl_done,
  output logic [127:0]       tbl_rdata,

  output logic [1:0]         ecc_corrected,
  output logic [1:0]         ecc_uncorrectable
);

  assign scan_out = '0;

  // Decode table commands
  logic [1:0] table_pending;
  logic table_write;
  logic [8:0] table_addr;
  logic [127:0] table_wdata;
  logic [127:0] lane0_rdata;
  logic [127:0] lane1_rdata;
  logic liveness_write;
  logic [31:0] liveness_rdata;

  nhr_adjacency_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_table      (tbl_table),
    .tbl_lane       (tbl_lane),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .chain_valid    ({chain1_in[CH_VALID], chain0_in[CH_VALID]}),
    .table_pending  (table_pending),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .lane0_rdata    (lane0_rdata),
    .lane1_rdata    (lane1_rdata),
    .liveness_write (liveness_write),
    .liveness_rdata (liveness_rdata)
  );

  // Hold the liveness vector, one copy for both lanes
  logic [LIVENESS_DEPTH-1:0] liveness;

  nhr_adjacency_liveness u_liveness (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .tbl_req   (tbl_req),
    .tbl_addr  (tbl_addr),
    .write     (liveness_write),
    .wdata     (table_wdata[31:0]),
    .rdata     (liveness_rdata),
    .liveness  (liveness)
  );

  // Run the lookup lanes
  nhr_adjacency_lane u_lane0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .chain_in          (chain0_in),
    .result_out        (result0_out),
    .ecc_corrected     (ecc_corrected[0]),
    .ecc_uncorrectable (ecc_uncorrectable[0]),
    .liveness          (liveness),
    .table_pending     (table_pending[0]),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (lane0_rdata)
  );

  nhr_adjacency_lane u_lane1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .chain_in          (chain1_in),
    .result_out        (result1_out),
    .ecc_corrected     (ecc_corrected[1]),
    .ecc_uncorrectable (ecc_uncorrectable[1]),
    .liveness          (liveness),
    .table_pending     (table_pending[1]),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (lane1_rdata)
  );

endmodule
