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
  // the read and write paths of the next cycle. The select registers load
  // on the request through a multiplexer, as the table's command registers
  // do: the request comes straight from a port, and behind a clock gate it
  // reached the gate's enable too late for the gate's setup.
  // Store each word behind its own clock gate, opened by the reset as well,
  // because the reset is synchronous and must see an edge
  logic [LIVENESS_WORDS-1:0] select;

  // Keep the decode apart from the load multiplexer, so that synthesis does
  // not fold the request into the decoder's gates
  (* keep *) logic [LIVENESS_WORDS-1:0] decode;

  for (genvar w = 0; w < LIVENESS_WORDS; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    assign decode[w] = tbl_addr == 9'(w);

    always_ff @(posedge clk) begin
      if (tbl_req) begin
        select[w] <= decode[w];
      end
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
