// Wewak-NHR reference model

package nhr_model;

  // table codes
  localparam int TABLE_GROUP = 0;
  localparam int TABLE_SLOT = 1;
  localparam int TABLE_ADJACENCY = 2;
  localparam int TABLE_LIVENESS = 3;
  localparam int TABLE_COUNTER = 4;

  // operation codes
  localparam int OP_TABLE_WRITE = 0;
  localparam int OP_TABLE_READ = 1;
  localparam int OP_LIVENESS_WRITE = 2;
  localparam int OP_LIVENESS_READ = 3;
  localparam int OP_COUNTER_READ = 4;
  localparam int OP_COUNTER_CLEAR = 5;

  // status bits of a result
  localparam int STATUS_DROP = 0;
  localparam int STATUS_BACKUP = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_CORRECTED = 3;

  // drop causes, numbered as in the specification
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_POINTER = 1;
  localparam int CAUSE_GROUP_UNCORRECTABLE = 2;
  localparam int CAUSE_GROUP_INVALID = 3;
  localparam int CAUSE_SLOT_RANGE = 4;
  localparam int CAUSE_SLOT_UNCORRECTABLE = 5;
  localparam int CAUSE_SLOT_INVALID = 6;
  localparam int CAUSE_ADJACENCY_POINTER = 1;
  localparam int CAUSE_ADJACENCY_UNCORRECTABLE = 2;
  localparam int CAUSE_ADJACENCY_INVALID = 3;
  localparam int CAUSE_DEAD = 4;

  // Loop bounds are variables so that Verilator keeps the loops rolled; constant bounds
  // make it unroll and inline them into a build of hundreds of megabytes.
  int key_width = 128;
  int signature_width = 64;
  int hash_width = 32;
  int wide_data_width = 57;
  int narrow_data_width = 26;
  int table_words = 512;
  int liveness_limit = 1536;
  int level_count = 4;

  localparam logic [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;
  localparam logic [31:0] MULTIPLIER_CONSTANT = 32'h9E3779B9;
  localparam logic [63:0] FIELD_POLYNOMIAL = 64'h1_0000_008D;

  // one word a lookup or a command touches
  function automatic int word_key(int partition, int table_code, int word);
    return partition * 2048 + table_code * 512 + word;
  endfunction

  // group entry data bits
  function automatic logic [56:0] group_data(bit valid, int base, int count, logic [23:0] seed,
                                             bit encap_valid, int encap_index);
    logic [56:0] data;
    data = '0;
    data[0] = valid;
    data[11:1] = 11'(base);
    data[19:12] = 8'(count);
    data[43:20] = seed;
    data[44] = encap_valid;
    data[54:45] = 10'(encap_index);
    return data;
  endfunction

  // member slot data bits
  function automatic logic [25:0] slot_data(bit valid, int pointer);
    logic [25:0] data;
    data = '0;
    data[0] = valid;
    data[11:1] = 11'(pointer);
    return data;
  endfunction

  // adjacency entry data bits
  function automatic logic [56:0] adjacency_data(bit valid, int next_hop, int port, int rewrite,
                                                 bit backup_valid, int backup_port, int backup_rewrite);
    logic [56:0] data;
    data = '0;
    data[0] = valid;
    data[11:1] = 11'(next_hop);
    data[21:12] = 10'(port);
    data[33:22] = 12'(rewrite);
    data[34] = backup_valid;
    data[44:35] = 10'(backup_port);
    data[56:45] = 12'(backup_rewrite);
    return data;
  endfunction

  // outcome of one lookup
  class lookup_record;
    logic [95:0] result;
    int touched [$];
    int corrected_events [5];
    int uncorrectable_events [5];
    bit unknown;
    int drop_stage;
    int drop_cause;
    int member [4];
    int entry;

    function new();
      result = '0;
      unknown = 0;
      entry = -1;
      drop_stage = 5;
      drop_cause = CAUSE_NONE;
      for (int p = 0; p < 5; p++) begin
        corrected_events[p] = 0;
        uncorrectable_events[p] = 0;
      end
      for (int level = 0; level < 4; level++) begin
        member[level] = -1;
      end
    endfunction

    function bit touches(int key);
      foreach (touched[i]) begin
        if (touched[i] == key) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // tables, liveness and counters of the block
  class reference;
    int liveness_depth;
    logic [63:0] group_table [4][2][512];
    bit group_written [4][2][512];
    logic [127:0] slot_table [4][2][512];
    bit slot_written [4][2][512];
    logic [127:0] adjacency_table [2][512];
    bit adjacency_written [2][512];
    bit live [1536];
    int corrected_count [5];
    int uncorrectable_count [5];

    // code and hash tables
    logic [56:0] wide_check_mask [6];
    logic [25:0] narrow_check_mask [5];
    int wide_syndrome_bit [64];
    int narrow_syndrome_bit [32];
    logic [63:0] key_power [128];

    // Hamming position of data bit k, skipping the powers of two
    static function int data_position(int k);
      if (k == 0) begin
        return 3;
      end else if (k <= 3) begin
        return k + 4;
      end else if (k <= 10) begin
        return k + 5;
      end else if (k <= 25) begin
        return k + 6;
      end
      return k + 7;
    endfunction

    // (64,57) encoder
    function logic [63:0] encode64(logic [56:0] data);
      logic [63:0] word;
      word = '0;
      word[56:0] = data;
      for (int m = 0; m < 6; m++) begin
        word[57 + m] = ^(data & wide_check_mask[m]);
      end
      word[63] = ^word[62:0];
      return word;
    endfunction

    // (32,26) encoder
    function logic [31:0] encode32(logic [25:0] data);
      logic [31:0] word;
      word = '0;
      word[25:0] = data;
      for (int m = 0; m < 5; m++) begin
        word[26 + m] = ^(data & narrow_check_mask[m]);
      end
      word[31] = ^word[30:0];
      return word;
    endfunction

    // (64,57) decoder: {uncorrectable, corrected, data}
    function logic [58:0] decode64(logic [63:0] word);
      logic [5:0] syndrome;
      logic [56:0] data;
      bit odd;
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = ^(word[56:0] & wide_check_mask[m]) ^ word[57 + m];
      end
      odd = ^word;
      data = word[56:0];
      if (odd && wide_syndrome_bit[syndrome] >= 0) begin
        data[wide_syndrome_bit[syndrome]] = ~data[wide_syndrome_bit[syndrome]];
      end
      return {!odd && syndrome != 0, odd, data};
    endfunction

    // (32,26) decoder: {uncorrectable, corrected, data}
    function logic [27:0] decode32(logic [31:0] word);
      logic [4:0] syndrome;
      logic [25:0] data;
      bit odd;
      for (int m = 0; m < 5; m++) begin
        syndrome[m] = ^(word[25:0] & narrow_check_mask[m]) ^ word[26 + m];
      end
      odd = ^word;
      data = word[25:0];
      if (odd && narrow_syndrome_bit[syndrome] >= 0) begin
        data[narrow_syndrome_bit[syndrome]] = ~data[narrow_syndrome_bit[syndrome]];
      end
      return {!odd && syndrome != 0, odd, data};
    endfunction

    // signature: key(x) * x^64 mod P, summed over the key's bits
    function logic [63:0] signature(logic [127:0] key);
      logic [63:0] sum;
      sum = '0;
      for (int i = 0; i < key_width; i++) begin
        if (key[i]) begin
          sum = sum ^ key_power[i];
        end
      end
      return sum;
    endfunction

    // seed-free mix of the signature
    function logic [63:0] mixed_signature(logic [63:0] signature_value);
      logic [63:0] mixed;
      for (int j = 0; j < signature_width; j++) begin
        mixed[j] = signature_value[j] ^ (~signature_value[(j + 1) % signature_width] &
                                         signature_value[(j + 2) % signature_width]);
      end
      return mixed;
    endfunction

    // seeded hash of a mixed signature
    function logic [31:0] seeded_hash(logic [63:0] mixed, logic [23:0] seed);
      logic [63:0] multiplier;
      logic [63:0] product;
      logic [31:0] linear;
      logic [31:0] hash;
      logic [15:0] half [5];
      multiplier = {32'h0, MULTIPLIER_CONSTANT ^ {8'h0, seed}};

      // multiply the upper half without carries
      product = '0;
      for (int k = 0; k < hash_width; k++) begin
        if (mixed[hash_width + k]) begin
          product = product ^ (multiplier << k);
        end
      end

      // reduce by the field polynomial, highest term first
      for (int k = 2 * hash_width - 2; k >= hash_width; k--) begin
        if (product[k]) begin
          product = product ^ (FIELD_POLYNOMIAL << (k - hash_width));
        end
      end

      // three Feistel rounds on the halves of the linear hash
      linear = mixed[31:0] ^ product[31:0];
      half[0] = linear[15:0];
      half[1] = linear[31:16];
      for (int i = 2; i < 5; i++) begin
        half[i] = half[i - 2] ^ feistel_round(half[i - 1]);
      end
      hash = {half[4], half[3]};
      return hash;
    endfunction

    // Feistel round function, bit i from bits i-1, i-3, i-5, i-6, i-7, i-10 and i-13
    static function logic [15:0] feistel_round(logic [15:0] x);
      logic [15:0] result;
      for (int i = 0; i < 16; i++) begin
        result[i] = ((x[(i + 15) % 16] & x[(i + 11) % 16]) | (x[(i + 13) % 16] & x[(i + 6) % 16]) |
                     (x[(i + 10) % 16] & x[(i + 3) % 16])) ^ x[(i + 9) % 16];
      end
      return result;
    endfunction

    // level hash of a signature
    function logic [31:0] level_hash(logic [63:0] signature_value, logic [23:0] seed);
      return seeded_hash(mixed_signature(signature_value), seed);
    endfunction

    // member index within a group
    static function int member_index(logic [31:0] hash, int count);
      longint product;
      product = longint'(hash[31:16]) * longint'(count);
      return int'(product >> 16);
    endfunction

    function new(int depth);
      int position;
      liveness_depth = depth;

      // check-bit masks from the data positions
      for (int position_index = 0; position_index < 64; position_index++) begin
        wide_syndrome_bit[position_index] = -1;
      end
      for (int position_index = 0; position_index < 32; position_index++) begin
        narrow_syndrome_bit[position_index] = -1;
      end
      for (int m = 0; m < 6; m++) begin
        wide_check_mask[m] = '0;
      end
      for (int m = 0; m < 5; m++) begin
        narrow_check_mask[m] = '0;
      end
      for (int k = 0; k < wide_data_width; k++) begin
        position = data_position(k);
        wide_syndrome_bit[position] = k;
        for (int m = 0; m < 6; m++) begin
          wide_check_mask[m][k] = position[m];
        end
      end
      for (int k = 0; k < narrow_data_width; k++) begin
        position = data_position(k);
        narrow_syndrome_bit[position] = k;
        for (int m = 0; m < 5; m++) begin
          narrow_check_mask[m][k] = position[m];
        end
      end

      // x^(64+i) mod P for every key bit
      key_power[0] = POLYNOMIAL;
      for (int i = 1; i < key_width; i++) begin
        key_power[i] = {key_power[i - 1][62:0], 1'b0} ^ (key_power[i - 1][63] ? POLYNOMIAL : 64'h0);
      end
      for (int level = 0; level < 4; level++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int word = 0; word < table_words; word++) begin
            group_written[level][lane][word] = 0;
            slot_written[level][lane][word] = 0;
            group_table[level][lane][word] = '0;
            slot_table[level][lane][word] = '0;
          end
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int word = 0; word < table_words; word++) begin
          adjacency_written[lane][word] = 0;
          adjacency_table[lane][word] = '0;
        end
      end
      core_reset();

      // check the hash examples
      if (seeded_hash(64'h0123456789ABCDEF, 24'h000000) !== 32'hF66ABFE2 ||
          seeded_hash(64'hDEADBEEFCAFEF00D, 24'h5A5A5A) !== 32'h53375713) begin
        $error("level hash examples do not hold: %h %h", seeded_hash(64'h0123456789ABCDEF, 24'h000000),
               seeded_hash(64'hDEADBEEFCAFEF00D, 24'h5A5A5A));
      end
    endfunction

    // core reset: all live, counters zero, tables kept
    function void core_reset();
      for (int n = 0; n < liveness_limit; n++) begin
        live[n] = 1;
      end
      for (int p = 0; p < 5; p++) begin
        corrected_count[p] = 0;
        uncorrectable_count[p] = 0;
      end
    endfunction

    // command validity
    function bit command_valid(int operation, logic [31:0] address);
      int word;
      int partition;
      int table_code;
      word = int'(address[8:0]);
      partition = int'(address[18:16]);
      table_code = int'(address[22:20]);
      case (operation)
        OP_TABLE_WRITE, OP_TABLE_READ: begin
          return (partition <= 3 && table_code <= 1) || (partition == 4 && table_code == 2);
        end
        OP_LIVENESS_WRITE, OP_LIVENESS_READ: begin
          return partition == 4 && table_code == 3 && word < liveness_depth / 32;
        end
        OP_COUNTER_READ, OP_COUNTER_CLEAR: begin
          return partition <= 4 && table_code == 4;
        end
        default: begin
          return 0;
        end
      endcase
    endfunction

    // stored word for a table write
    function logic [127:0] coded_word(int table_code, bit raw, logic [127:0] write_data);
      logic [127:0] word;
      word = '0;
      if (raw) begin
        word = write_data;
        if (table_code == TABLE_GROUP) begin
          word[127:64] = '0;
        end
      end else if (table_code == TABLE_GROUP) begin
        word[63:0] = encode64(write_data[56:0]);
      end else if (table_code == TABLE_SLOT) begin
        for (int k = 0; k < 4; k++) begin
          word[32 * k +: 32] = encode32(write_data[32 * k +: 26]);
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          word[64 * h +: 64] = encode64(write_data[64 * h +: 57]);
        end
      end
      return word;
    endfunction

    // store a word in one lane
    function void store(int partition, int table_code, int lane, int word, logic [127:0] value);
      if (table_code == TABLE_GROUP) begin
        group_table[partition][lane][word] = value[63:0];
        group_written[partition][lane][word] = 1;
      end else if (table_code == TABLE_SLOT) begin
        slot_table[partition][lane][word] = value;
        slot_written[partition][lane][word] = 1;
      end else begin
        adjacency_table[lane][word] = value;
        adjacency_written[lane][word] = 1;
      end
    endfunction

    // stored word of one lane
    function logic [127:0] stored(int partition, int table_code, int lane, int word);
      if (table_code == TABLE_GROUP) begin
        return {64'h0, group_table[partition][lane][word]};
      end else if (table_code == TABLE_SLOT) begin
        return slot_table[partition][lane][word];
      end
      return adjacency_table[lane][word];
    endfunction

    // table write into both lanes
    function void table_write(int partition, int table_code, int word, bit raw, logic [127:0] write_data);
      logic [127:0] value;
      value = coded_word(table_code, raw, write_data);
      for (int lane = 0; lane < 2; lane++) begin
        store(partition, table_code, lane, word, value);
      end
    endfunction

    // table read: {uncorrectable, corrected, read data}
    function logic [129:0] table_read(int partition, int table_code, int lane, int word, bit raw);
      logic [127:0] value;
      logic [127:0] data;
      logic [58:0] decoded64;
      logic [27:0] decoded32;
      bit corrected;
      bit uncorrectable;
      value = stored(partition, table_code, lane, word);
      data = '0;
      corrected = 0;
      uncorrectable = 0;
      if (table_code == TABLE_GROUP) begin
        decoded64 = decode64(value[63:0]);
        data[56:0] = decoded64[56:0];
        corrected = decoded64[57];
        uncorrectable = decoded64[58];
      end else if (table_code == TABLE_SLOT) begin
        for (int k = 0; k < 4; k++) begin
          decoded32 = decode32(value[32 * k +: 32]);
          data[32 * k +: 26] = decoded32[25:0];
          corrected = corrected | decoded32[26];
          uncorrectable = uncorrectable | decoded32[27];
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          decoded64 = decode64(value[64 * h +: 64]);
          data[64 * h +: 57] = decoded64[56:0];
          corrected = corrected | decoded64[57];
          uncorrectable = uncorrectable | decoded64[58];
        end
      end
      if (raw) begin
        data = value;
      end
      return {uncorrectable, corrected, data};
    endfunction

    // liveness word access
    function void liveness_write(int word, logic [31:0] value);
      for (int b = 0; b < 32; b++) begin
        live[32 * word + b] = value[b];
      end
    endfunction

    function logic [31:0] liveness_read(int word);
      logic [31:0] value;
      for (int b = 0; b < 32; b++) begin
        value[b] = live[32 * word + b];
      end
      return value;
    endfunction

    // add the SEC-DED events of a lookup to the counters
    function void count_events(lookup_record record);
      for (int p = 0; p < 5; p++) begin
        corrected_count[p] = corrected_count[p] + record.corrected_events[p];
        uncorrectable_count[p] = uncorrectable_count[p] + record.uncorrectable_events[p];
        if (corrected_count[p] > 65535) begin
          corrected_count[p] = 65535;
        end
        if (uncorrectable_count[p] > 65535) begin
          uncorrectable_count[p] = 65535;
        end
      end
    endfunction

    // one lookup of one lane against the current tables
    function lookup_record lookup(int lane, logic [127:0] key, int group, int tag);
      lookup_record record;
      logic [63:0] signature_value;
      int pointer;
      int stack [4];
      int depth;
      logic [3:0] status;
      int stage;
      bit dropped;
      logic [63:0] group_word;
      logic [58:0] group_decoded;
      logic [127:0] slot_word;
      logic [27:0] slot_decoded;
      logic [63:0] entry_word;
      logic [58:0] entry_decoded;
      int base;
      int count;
      logic [23:0] seed;
      bit encap_valid;
      int encap_index;
      int index;
      int slot;
      int next_hop;
      int port;
      int rewrite;
      bit alive;

      record = new();
      signature_value = signature(key);
      pointer = group;
      depth = 0;
      status = '0;
      stage = 0;
      dropped = 0;
      port = 0;
      rewrite = 0;
      next_hop = 0;
      for (int k = 0; k < 4; k++) begin
        stack[k] = 0;
      end

      // four levels
      for (int level = 0; level < level_count; level++) begin
        if (dropped) begin
          continue;
        end

        // group pointer range
        if (pointer >= 512) begin
          dropped = 1;
          record.drop_cause = CAUSE_POINTER;
          continue;
        end

        // group read
        record.touched.push_back(word_key(level, TABLE_GROUP, pointer));
        if (!group_written[level][lane][pointer]) begin
          record.unknown = 1;
        end
        group_word = group_table[level][lane][pointer];
        group_decoded = decode64(group_word);
        if (group_decoded[57]) begin
          status[STATUS_CORRECTED] = 1;
          record.corrected_events[level]++;
        end
        if (group_decoded[58]) begin
          status[STATUS_UNCORRECTABLE] = 1;
          record.uncorrectable_events[level]++;
          dropped = 1;
          record.drop_cause = CAUSE_GROUP_UNCORRECTABLE;
          continue;
        end
        base = int'(group_decoded[11:1]);
        count = int'(group_decoded[19:12]);
        seed = group_decoded[43:20];
        encap_valid = group_decoded[44];
        encap_index = int'(group_decoded[54:45]);
        if (!group_decoded[0] || count == 0) begin
          dropped = 1;
          record.drop_cause = CAUSE_GROUP_INVALID;
          continue;
        end

        // member selection
        index = member_index(level_hash(signature_value, seed), count);
        slot = base + index;
        record.member[level] = index;
        if (slot >= 2048) begin
          dropped = 1;
          record.drop_cause = CAUSE_SLOT_RANGE;
          continue;
        end

        // slot read
        record.touched.push_back(word_key(level, TABLE_SLOT, slot / 4));
        if (!slot_written[level][lane][slot / 4]) begin
          record.unknown = 1;
        end
        slot_word = slot_table[level][lane][slot / 4];
        slot_decoded = decode32(slot_word[32 * (slot % 4) +: 32]);
        if (slot_decoded[26]) begin
          status[STATUS_CORRECTED] = 1;
          record.corrected_events[level]++;
        end
        if (slot_decoded[27]) begin
          status[STATUS_UNCORRECTABLE] = 1;
          record.uncorrectable_events[level]++;
          dropped = 1;
          record.drop_cause = CAUSE_SLOT_UNCORRECTABLE;
          continue;
        end
        if (!slot_decoded[0]) begin
          dropped = 1;
          record.drop_cause = CAUSE_SLOT_INVALID;
          continue;
        end

        // pass the level
        pointer = int'(slot_decoded[11:1]);
        if (encap_valid) begin
          stack[depth] = encap_index;
          depth++;
        end
        stage++;
      end

      // adjacency
      if (!dropped) begin
        if (pointer >= 1024) begin
          dropped = 1;
          record.drop_cause = CAUSE_ADJACENCY_POINTER;
        end
      end
      if (!dropped) begin
        record.touched.push_back(word_key(4, TABLE_ADJACENCY, pointer / 2));
        record.entry = pointer;
        if (!adjacency_written[lane][pointer / 2]) begin
          record.unknown = 1;
        end
        entry_word = adjacency_table[lane][pointer / 2][64 * (pointer % 2) +: 64];
        entry_decoded = decode64(entry_word);
        if (entry_decoded[57]) begin
          status[STATUS_CORRECTED] = 1;
          record.corrected_events[4]++;
        end
        if (entry_decoded[58]) begin
          status[STATUS_UNCORRECTABLE] = 1;
          record.uncorrectable_events[4]++;
          dropped = 1;
          record.drop_cause = CAUSE_ADJACENCY_UNCORRECTABLE;
        end else if (!entry_decoded[0]) begin
          dropped = 1;
          record.drop_cause = CAUSE_ADJACENCY_INVALID;
        end
      end
      if (!dropped) begin
        next_hop = int'(entry_decoded[11:1]);
        alive = 1;
        if (next_hop < liveness_depth) begin
          record.touched.push_back(word_key(4, TABLE_LIVENESS, next_hop / 32));
          alive = live[next_hop];
        end
        if (alive) begin
          port = int'(entry_decoded[21:12]);
          rewrite = int'(entry_decoded[33:22]);
        end else if (entry_decoded[34]) begin
          port = int'(entry_decoded[44:35]);
          rewrite = int'(entry_decoded[56:45]);
          status[STATUS_BACKUP] = 1;
        end else begin
          dropped = 1;
          record.drop_cause = CAUSE_DEAD;
        end
      end
      if (!dropped) begin
        stage++;
      end else begin
        status[STATUS_DROP] = 1;
        port = 0;
        rewrite = 0;
        next_hop = 0;
      end
      record.drop_stage = stage;

      // result
      record.result[12:0] = 13'(tag);
      record.result[16:13] = status;
      record.result[19:17] = 3'(stage);
      record.result[29:20] = 10'(port);
      record.result[41:30] = 12'(rewrite);
      record.result[52:42] = 11'(next_hop);
      record.result[55:53] = 3'(depth);
      for (int k = 0; k < 4; k++) begin
        if (k < depth) begin
          record.result[56 + 10 * k +: 10] = 10'(stack[depth - 1 - k]);
        end
      end
      return record;
    endfunction
  endclass

endpackage
