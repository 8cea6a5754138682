// Wewak-NHR shared definitions

package nhr_pkg;

  // sizing
  parameter int LIVENESS_DEPTH = 1536;
  localparam int LIVENESS_WORDS = LIVENESS_DEPTH / 32;

  // request fields
  localparam int REQ_W = 150;
  localparam int REQ_KEY_LSB = 0;
  localparam int REQ_GROUP_LSB = 128;
  localparam int REQ_TAG_LSB = 137;

  // chain fields
  localparam int CHAIN_W = 139;
  localparam int CH_VALID = 0;
  localparam int CH_TAG_LSB = 1;
  localparam int CH_SIG_LSB = 14;
  localparam int CH_PTR_LSB = 78;
  localparam int CH_STACK_LSB = 89;
  localparam int CH_DEPTH_LSB = 129;
  localparam int CH_STATUS_LSB = 132;
  localparam int CH_STAGE_LSB = 136;

  // result fields
  localparam int RES_W = 96;
  localparam int RES_TAG_LSB = 0;
  localparam int RES_STATUS_LSB = 13;
  localparam int RES_STAGE_LSB = 17;
  localparam int RES_PORT_LSB = 20;
  localparam int RES_REWRITE_LSB = 30;
  localparam int RES_NHID_LSB = 42;
  localparam int RES_DEPTH_LSB = 53;
  localparam int RES_STACK_LSB = 56;

  // status bits
  localparam int ST_DROP = 0;
  localparam int ST_BACKUP = 1;
  localparam int ST_UNCORRECTABLE = 2;
  localparam int ST_CORRECTED = 3;

  // group entry fields
  localparam int GRP_VALID = 0;
  localparam int GRP_BASE_LSB = 1;
  localparam int GRP_COUNT_LSB = 12;
  localparam int GRP_SEED_LSB = 20;
  localparam int GRP_ENCAP_VALID = 44;
  localparam int GRP_ENCAP_LSB = 45;

  // member slot fields
  localparam int SLOT_VALID = 0;
  localparam int SLOT_PTR_LSB = 1;

  // adjacency entry fields
  localparam int ADJ_VALID = 0;
  localparam int ADJ_NHID_LSB = 1;
  localparam int ADJ_PORT_LSB = 12;
  localparam int ADJ_REWRITE_LSB = 22;
  localparam int ADJ_BACKUP_VALID = 34;
  localparam int ADJ_BACKUP_PORT_LSB = 35;
  localparam int ADJ_BACKUP_REWRITE_LSB = 45;

  // table codes
  localparam logic [1:0] TABLE_GROUP = 2'd0;
  localparam logic [1:0] TABLE_SLOT = 2'd1;
  localparam logic [1:0] TABLE_ADJACENCY = 2'd2;
  localparam logic [1:0] TABLE_LIVENESS = 2'd3;

  // hash constants
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [31:0] HASH_SEED_CONST = 32'h9E37_79B9;
  localparam logic [31:0] HASH_FIELD_POLY = 32'h0000_008D;

  // CRC-64 column of each key bit: x^(i+64) mod P
  typedef logic [128*64-1:0] crc_columns_t;

  function automatic crc_columns_t crc_columns();
    crc_columns_t columns;
    logic [63:0] column;
    column = CRC_POLY;
    for (int i = 0; i < 128; i++) begin
      columns[64 * i +: 64] = column;
      column = {column[62:0], 1'b0} ^ (column[63] ? CRC_POLY : 64'd0);
    end
    return columns;
  endfunction

  localparam crc_columns_t CRC_COLUMNS = crc_columns();

  // signature: CRC-64 of the key, bit 127 first
  function automatic logic [63:0] crc64_signature(input logic [127:0] key);
    logic [63:0] state;
    state = '0;
    for (int i = 0; i < 128; i++) begin
      state = state ^ (CRC_COLUMNS[64 * i +: 64] & {64{key[i]}});
    end
    return state;
  endfunction

  // seed-free mix of the signature
  function automatic logic [63:0] hash_premix(input logic [63:0] signature);
    return signature ^ (~{signature[0], signature[63:1]} & {signature[1:0], signature[63:2]});
  endfunction

  // carry-less product in GF(2^32) modulo x^32 + x^7 + x^3 + x^2 + 1
  function automatic logic [31:0] field_multiply(input logic [31:0] multiplier, input logic [31:0] multiplicand);
    logic [31:0] term;
    logic [31:0] product;
    term = multiplicand;
    product = '0;
    for (int k = 0; k < 32; k++) begin
      product = product ^ (term & {32{multiplier[k]}});
      term = {term[30:0], 1'b0} ^ (term[31] ? HASH_FIELD_POLY : 32'd0);
    end
    return product;
  endfunction

  // seed-free part of the linear hash
  // The constant's share of the product goes into C3, so that C4 multiplies
  // by the 24-bit seed alone.
  function automatic logic [63:0] hash_prepare(input logic [63:0] mixed);
    return {mixed[63:32], mixed[31:0] ^ field_multiply(HASH_SEED_CONST, mixed[63:32])};
  endfunction

  // round function of the hash's Feistel rounds
  function automatic logic [15:0] hash_round(input logic [15:0] x);
    logic [15:0] r1, r3, r5, r6, r7, r10, r13;
    r1 = {x[14:0], x[15]};
    r3 = {x[12:0], x[15:13]};
    r5 = {x[10:0], x[15:11]};
    r6 = {x[9:0], x[15:10]};
    r7 = {x[8:0], x[15:9]};
    r10 = {x[5:0], x[15:6]};
    r13 = {x[2:0], x[15:3]};
    return ((r1 & r5) | (r3 & r10) | (r6 & r13)) ^ r7;
  endfunction

  // seeded hash of the prepared signature
  function automatic logic [31:0] hash_seeded(input logic [63:0] prepared, input logic [23:0] seed);
    logic [31:0] linear;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    linear = prepared[31:0] ^ field_multiply({8'd0, seed}, prepared[63:32]);
    first = linear[15:0] ^ hash_round(linear[31:16]);
    second = linear[31:16] ^ hash_round(first);
    third = first ^ hash_round(second);
    return {third, second};
  endfunction

  // Hamming positions of the data bits: every position that is not a power of two
  typedef logic [57*6-1:0] position_table_t;

  function automatic position_table_t secded_positions();
    position_table_t table_out;
    int position;
    for (int k = 0; k < 57; k++) begin
      position = k + 1;
      for (int b = 0; b < 7; b++) begin
        if ((1 << b) <= position) begin
          position = position + 1;
        end
      end
      table_out[6*k +: 6] = 6'(position);
    end
    return table_out;
  endfunction

  localparam position_table_t SECDED_POSITION = secded_positions();

  // data bits covered by each check bit
  typedef logic [6*57-1:0] check_masks_t;

  function automatic check_masks_t secded_masks();
    check_masks_t masks;
    for (int m = 0; m < 6; m++) begin
      for (int k = 0; k < 57; k++) begin
        masks[57 * m + k] = SECDED_POSITION[6 * k + m];
      end
    end
    return masks;
  endfunction

  localparam check_masks_t SECDED_MASK = secded_masks();

  // (64,57) encoder
  function automatic logic [63:0] secded64_encode(input logic [56:0] data);
    logic [6:0] check;
    for (int m = 0; m < 6; m++) begin
      check[m] = ^(data & SECDED_MASK[57 * m +: 57]);
    end
    check[6] = ^{data, check[5:0]};
    return {check, data};
  endfunction

  // (64,57) decoder: {uncorrectable, corrected, data}
  function automatic logic [58:0] secded64_decode(input logic [63:0] word);
    logic [5:0] syndrome;
    logic [63:0] flip;
    logic [56:0] data;
    logic parity;
    for (int m = 0; m < 6; m++) begin
      syndrome[m] = word[57 + m] ^ ^(word[56:0] & SECDED_MASK[57 * m +: 57]);
    end
    parity = ^word;
    flip = parity ? 64'd1 << syndrome : 64'd0;
    for (int k = 0; k < 57; k++) begin
      data[k] = word[k] ^ flip[SECDED_POSITION[6 * k +: 6]];
    end
    return {~parity & (syndrome != 6'd0), parity, data};
  endfunction

  // (32,26) encoder
  function automatic logic [31:0] secded32_encode(input logic [25:0] data);
    logic [5:0] check;
    for (int m = 0; m < 5; m++) begin
      check[m] = ^(data & SECDED_MASK[57 * m +: 26]);
    end
    check[5] = ^{data, check[4:0]};
    return {check, data};
  endfunction

  // (32,26) decoder: {uncorrectable, corrected, data}
  function automatic logic [27:0] secded32_decode(input logic [31:0] word);
    logic [4:0] syndrome;
    logic [31:0] flip;
    logic [25:0] data;
    logic parity;
    for (int m = 0; m < 5; m++) begin
      syndrome[m] = word[26 + m] ^ ^(word[25:0] & SECDED_MASK[57 * m +: 26]);
    end
    parity = ^word;
    flip = parity ? 32'd1 << syndrome : 32'd0;
    for (int k = 0; k < 26; k++) begin
      data[k] = word[k] ^ flip[SECDED_POSITION[6 * k +: 5]];
    end
    return {~parity & (syndrome != 5'd0), parity, data};
  endfunction

endpackage
