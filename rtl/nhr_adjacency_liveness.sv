// Next-hop liveness vector

module nhr_adjacency_liveness
  import nhr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      tbl_req,
  input  logic [8:0]                tbl_addr,
  input  logic                      write,
  input  logic [31:0]               wdata,
  output logic [31:0]               rdata,

  output logic [LIVENESS_DEPTH-1:0] liveness
);

  // Decode the word at the command start, which keeps the decoder out of
  // the read and write paths of the next cycle
  logic select_clk;

  nhr_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (tbl_req),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  // Store each word behind its own clock gate, opened by the reset as well,
  // because the reset is synchronous and must see an edge
  logic [LIVENESS_WORDS-1:0] select;

  for (genvar w = 0; w < LIVENESS_WORDS; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    always_ff @(posedge select_clk) begin
      select[w] <= tbl_addr == 9'(w);
    end

    nhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (write & select[w])),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '1;
      end else begin
        word <= wdata;
      end
    end

    assign liveness[32 * w +: 32] = word;
  end

  // Read the selected word for the table port
  always_comb begin
    rdata = '0;
    for (int w = 0; w < LIVENESS_WORDS; w++) begin
      rdata = rdata | (liveness[32 * w +: 32] & {32{select[w]}});
    end
  end

endmodule
