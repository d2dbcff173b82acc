// ======================================================================
// hje_ref_model.sv : reference model of the join engine
// ======================================================================

package hje_ref_model;

  import hje_pkg::*;

  // ---------------------------------------------------------------- configuration fields
  localparam int CFG_WIDTH    = 0;
  localparam int CFG_ENCODING = 5;
  localparam int CFG_PHASE    = 6;
  localparam int CFG_CLEAR    = 7;
  localparam int CFG_SET_BASE = 8;
  localparam int CFG_BASE     = 32;
  localparam int CFG_COUNT    = 64;

  localparam int FLAG_OVERFLOW = 0;
  localparam int FLAG_FORMAT   = 1;

  // ---------------------------------------------------------------- random numbers
  // Use an own generator, so that a seed gives the same stimulus in
  // every simulator.
  class hje_random;

    bit [63:0] state;

    function new(int unsigned seed = 1);
      state = {32'h9E3779B9, seed} ^ 64'h0123_4567_89AB_CDEF;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function logic [255:0] word();
      for (int i = 0; i < 8; i++)
        word[32*i +: 32] = next();
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    // true with the given percentage
    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

  endclass

  // ---------------------------------------------------------------- key helpers
  function automatic logic [9:0] hash_of(logic [31:0] key);
    return key_hash(key);
  endfunction

  // key of a given hash
  function automatic logic [31:0] key_with_hash(logic [9:0] hash, logic [21:0] upper);
    logic [31:0] key;
    key[31:10] = upper;
    key[9:0]   = hash ^ key[19:10] ^ key[29:20] ^ {8'b0, key[31:30]};
    return key;
  endfunction

  function automatic logic [255:0] config_word(int width, bit encoding, bit phase, bit clear,
                                               bit set_base, logic [31:0] base_row,
                                               logic [31:0] item_count);
    logic [255:0] word;
    word                      = '0;
    word[CFG_WIDTH +: 5]      = 5'(width - 1);
    word[CFG_ENCODING]        = encoding;
    word[CFG_PHASE]           = phase;
    word[CFG_CLEAR]           = clear;
    word[CFG_SET_BASE]        = set_base;
    word[CFG_BASE +: 32]      = base_row;
    word[CFG_COUNT +: 32]     = item_count;
    return word;
  endfunction

  // ---------------------------------------------------------------- build table
  class hje_table;

    logic [31:0] keys  [PARTS][SETS][WAYS];
    logic [31:0] rows  [PARTS][SETS][WAYS];
    bit          valid [PARTS][SETS][WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (valid[p, s, w])
        valid[p][s][w] = 0;
    endfunction

    // 0 for a dropped insert
    function bit insert(logic [31:0] key, logic [31:0] row);
      logic [9:0] hash;
      hash = hash_of(key);
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[hash[1:0]][hash[9:2]][w]) begin
          valid[hash[1:0]][hash[9:2]][w] = 1;
          keys[hash[1:0]][hash[9:2]][w]  = key;
          rows[hash[1:0]][hash[9:2]][w]  = row;
          return 1;
        end
      end
      return 0;
    endfunction

    function void lookup(logic [31:0] key, ref logic [31:0] build_rows[$]);
      logic [9:0] hash;
      hash = hash_of(key);
      build_rows.delete();
      for (int w = 0; w < WAYS; w++)
        if (valid[hash[1:0]][hash[9:2]][w] && keys[hash[1:0]][hash[9:2]][w] == key)
          build_rows.push_back(rows[hash[1:0]][hash[9:2]][w]);
    endfunction

    function int used();
      used = 0;
      foreach (valid[p, s, w])
        used += valid[p][s][w];
    endfunction

  endclass

  // ---------------------------------------------------------------- expected output packet
  class hje_packet;

    int          id;
    bit          build;
    bit          closed;
    bit [1:0]    flags;
    longint      first_beat_cycle;
    longint      last_beat_cycle;
    longint      first_pair_cycle;
    int unsigned total;
    int unsigned remaining;
    int unsigned pairs [bit [63:0]];

    function new(int id, longint cycle);
      this.id               = id;
      this.build            = 0;
      this.closed           = 0;
      this.flags            = 0;
      this.first_beat_cycle = cycle;
      this.last_beat_cycle  = cycle;
      this.first_pair_cycle = -1;
      this.total            = 0;
      this.remaining        = 0;
    endfunction

    // build row above probe row
    function void add(logic [31:0] probe_row, logic [31:0] build_row);
      bit [63:0] pair;
      pair = {build_row, probe_row};
      if (pairs.exists(pair))
        pairs[pair]++;
      else
        pairs[pair] = 1;
      total++;
      remaining++;
    endfunction

    // 0 for a pair not expected
    function bit take(bit [63:0] pair);
      if (!pairs.exists(pair))
        return 0;
      if (pairs[pair] == 1)
        pairs.delete(pair);
      else
        pairs[pair]--;
      remaining--;
      return 1;
    endfunction

  endclass

  // ---------------------------------------------------------------- engine model
  class hje_model;

    // configuration
    int           key_width;
    bit           encoding;
    bit           phase;
    logic [31:0]  item_count;
    logic [31:0]  row;

    // status
    bit [1:0]     flags;
    hje_table     table_state;

    // data packet in progress
    bit           in_packet;
    int unsigned  items_done;
    logic [319:0] bit_buffer;
    int           buffer_bits;
    hje_packet    current;

    // outstanding output packets
    hje_packet    expected[$];
    int           packets_made;

    // counters
    longint       probe_rows;
    longint       probe_keys;
    longint       inserted_rows;
    longint       pairs_made;
    longint       beats_taken;

    function new();
      table_state  = new();
      packets_made = 0;
      reset();
    endfunction

    function void reset();
      key_width   = 32;
      encoding    = 0;
      phase       = 0;
      item_count  = 8;
      row         = 0;
      flags       = 0;
      in_packet   = 0;
      items_done  = 0;
      bit_buffer  = '0;
      buffer_bits = 0;
      current     = null;
      table_state.clear();
      expected.delete();
      probe_rows  = 0;
      probe_keys  = 0;
      inserted_rows = 0;
      pairs_made  = 0;
      beats_taken = 0;
    endfunction

    function int item_size();
      return encoding ? key_width + 16 : key_width;
    endfunction

    function bit idle();
      return !in_packet && expected.size() == 0;
    endfunction

    // accepted input beat
    function void take_beat(logic [255:0] data, bit last, bit user, longint cycle);
      beats_taken++;
      if (user) begin
        take_config(data, last);
        return;
      end

      if (!in_packet) begin
        in_packet   = 1;
        items_done  = 0;
        buffer_bits = 0;
        bit_buffer  = '0;
        current     = new(packets_made, cycle);
        current.build = phase ? 1'b0 : 1'b1;
        packets_made++;
        expected.push_back(current);
      end
      current.last_beat_cycle = cycle;

      if (items_done < item_count) begin
        bit_buffer[buffer_bits +: 256] = data;
        buffer_bits += 256;
        while (buffer_bits >= item_size() && items_done < item_count) begin
          take_item(bit_buffer[47:0]);
          bit_buffer  = bit_buffer >> item_size();
          buffer_bits -= item_size();
          items_done++;
        end
      end

      if (last)
        close_packet();
    endfunction

    // Bit 9 is ignored. Any other reserved bit makes the beat bad.
    function void take_config(logic [255:0] data, bit last);
      bit bad;
      bad = !last || data[31:10] != 0 || data[255:96] != 0;

      // late configuration beat
      if (in_packet) begin
        close_packet();
        flags[FLAG_FORMAT] = 1;
      end

      if (bad) begin
        flags[FLAG_FORMAT] = 1;
        return;
      end

      key_width  = int'(data[CFG_WIDTH +: 5]) + 1;
      encoding   = data[CFG_ENCODING];
      phase      = data[CFG_PHASE];
      item_count = data[CFG_COUNT +: 32];
      if (data[CFG_CLEAR]) begin
        table_state.clear();
        flags = 0;
      end
      if (data[CFG_SET_BASE])
        row = data[CFG_BASE +: 32];
    endfunction

    function void close_packet();
      if (items_done < item_count)
        flags[FLAG_FORMAT] = 1;
      current.flags  = flags;
      current.closed = 1;
      in_packet      = 0;
      current        = null;
    endfunction

    function void take_item(logic [47:0] raw);
      logic [31:0] key;
      int unsigned length;
      logic [31:0] hits[$];

      key = '0;
      for (int b = 0; b < key_width; b++)
        key[b] = raw[b];
      length = 1;
      if (encoding) begin
        length = 0;
        for (int b = 0; b < 16; b++)
          length[b] = raw[key_width + b];
      end

      // build rows
      if (!phase) begin
        for (int unsigned i = 0; i < length && i < WAYS; i++) begin
          if (!table_state.insert(key, row + i))
            flags[FLAG_OVERFLOW] = 1;
          inserted_rows++;
        end
        if (length > WAYS)
          flags[FLAG_OVERFLOW] = 1;
        row += length;
        return;
      end

      // probe rows
      table_state.lookup(key, hits);
      for (int unsigned i = 0; i < length; i++)
        foreach (hits[b]) begin
          current.add(row + i, hits[b]);
          pairs_made++;
        end
      probe_rows += longint'(length);
      probe_keys++;
      row += length;
    endfunction

  endclass

endpackage
