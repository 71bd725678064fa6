// Carson-TM reference model

class tm_ref_model;

  typedef struct packed {
    longint tokens;
    int     deficit;
    longint last;
    longint last_high;
    bit     known;
    bit     last_known;
  } node_t;

  localparam int LEVELS = 3;
  localparam int MAX_NODES = 2048;
  localparam longint FRACTION = 64'd1 << tm_pkg::FRACTION_W;
  localparam int DEFICIT_MAX = (1 << tm_pkg::DEFICIT_W) - 1;

  // Ticks are counted from the start of the current clk epoch, without wrapping.
  // A node with last_known clear has had its state written by a table command
  // whose tick is not known exactly, and last and last_high then bound it.
  node_t     node [LEVELS][MAX_NODES];
  bit [63:0] config_word [LEVELS][MAX_NODES];
  bit        config_known [LEVELS][MAX_NODES];

  function new();
    foreach (node[level, index]) begin
      node[level][index] = '0;
      config_word[level][index] = '0;
      config_known[level][index] = 1'b0;
    end
  endfunction

  // A clk reset against a candidate alone in the cluster, accepted at edge 0. It is charged
  // at every level when rst_n is first sampled low at the returned edge or later, and at no
  // level before. parity is that of the acceptance cycle, counted from the first cycle of
  // cand_ready after the restamp pass. An even cycle waits one cycle for a north engine's
  // slot, and an odd cycle for a south engine's, which also has its station.
  static function int reset_charge_edge(int engine, int parity);
    int edge_number;
    edge_number = 8;
    if (parity != 0)
      edge_number += engine >= 2 ? 1 : -1;
    return edge_number;
  endfunction

  // Node indices
  static function int level_size(int level);
    case (level)
      0: return 512;
      1: return 256;
      default: return 16;
    endcase
  endfunction

  static function int global_index(int engine, int level, int index);
    return engine * level_size(level) + index;
  endfunction

  static function void candidate_nodes(bit [47:0] data, output int index [LEVELS]);
    index[0] = int'(data[10:0]);
    index[1] = int'(data[20:11]);
    index[2] = int'(data[26:21]);
  endfunction

  static function bit misrouted(bit [47:0] data);
    return data[10:9] != data[26:25] || data[20:19] != data[26:25];
  endfunction

  // Configuration fields
  function longint rate(int level, int index);
    return longint'(config_word[level][index][tm_pkg::RATE_LSB +: tm_pkg::RATE_W]);
  endfunction

  function longint cap(int level, int index);
    return longint'(config_word[level][index][tm_pkg::BURST_LSB +: tm_pkg::BURST_W]) * FRACTION;
  endfunction

  function int quantum(int level, int index);
    return int'(config_word[level][index][tm_pkg::QUANTUM_LSB +: tm_pkg::QUANTUM_W]);
  endfunction

  function bit usable(int level, int index);
    return node[level][index].known && config_known[level][index];
  endfunction

  // Process one accepted candidate; returns 0 when a node it uses is not known
  function bit candidate(bit [47:0] data, longint tick, output bit [23:0] result);
    int index [LEVELS];
    longint capped [LEVELS];
    bit [2:0] token_short;
    bit [2:0] deficit_short;
    bit [2:0] stamp;
    longint length;
    bit grant;

    result = '0;
    result[12:8] = data[47:43];
    result[23:13] = data[10:0];
    if (misrouted(data)) begin
      result[1] = 1'b1;
      return 1'b1;
    end

    candidate_nodes(data, index);
    length = longint'(data[42:27]);

    // Refill and cap every level
    for (int level = 0; level < LEVELS; level++) begin
      node_t state;
      longint elapsed;
      state = node[level][index[level]];
      if (!usable(level, index[level])) begin
        forget(data);
        return 1'b0;
      end
      stamp[level] = 1'b1;
      if (!state.last_known) begin
        if (rate(level, index[level]) != 0 && state.tokens < cap(level, index[level])) begin
          forget(data);
          return 1'b0;
        end
        elapsed = 0;
      end else if (tick >= state.last) begin
        elapsed = tick - state.last;
      end else begin
        elapsed = 0;
        stamp[level] = 1'b0;
      end
      capped[level] = state.tokens + rate(level, index[level]) * elapsed;
      if (capped[level] > cap(level, index[level]))
        capped[level] = cap(level, index[level]);
      token_short[level] = capped[level] < length * FRACTION;
      deficit_short[level] = longint'(state.deficit) < length;
    end
    grant = token_short == '0 && deficit_short == '0;

    // Charge every level, or add quantum where the deficit fell short
    for (int level = 0; level < LEVELS; level++) begin
      node_t state;
      state = node[level][index[level]];
      if (grant) begin
        state.tokens = capped[level] - length * FRACTION;
        state.deficit = state.deficit - int'(length);
      end else begin
        state.tokens = capped[level];
        if (deficit_short[level]) begin
          state.deficit = state.deficit + quantum(level, index[level]);
          if (state.deficit > DEFICIT_MAX)
            state.deficit = DEFICIT_MAX;
        end
      end
      if (stamp[level]) begin
        state.last = tick;
        state.last_known = 1'b1;
      end
      node[level][index[level]] = state;
    end

    result[0] = grant;
    result[4:2] = token_short;
    result[7:5] = deficit_short;
    return 1'b1;
  endfunction

  // Table write taking a tick from tick_low to tick_high. A refresh between
  // the last operation and a change of rate or burst refills at the old
  // configuration, so with refresh running the tokens or the tick of the
  // last refill become uncertain.
  function void table_write(int engine, int table_code, int index, bit [63:0] word,
                            longint tick_low, longint tick_high, bit refresh_possible);
    int level;
    int node_index;
    level = table_code / 2;
    node_index = global_index(engine, level, index);
    if (table_code % 2 == 1) begin
      longint old_rate;
      longint old_cap;
      old_rate = rate(level, node_index);
      old_cap = cap(level, node_index);
      config_word[level][node_index] = word;
      if (config_known[level][node_index] && node[level][node_index].known && node[level][node_index].last_known
          && refresh_possible && (old_rate != rate(level, node_index) || old_cap != cap(level, node_index))) begin
        if (old_rate != 0 && node[level][node_index].tokens < old_cap) begin
          node[level][node_index].known = 1'b0;
        end else if (rate(level, node_index) != 0 && node[level][node_index].tokens < cap(level, node_index)) begin
          node[level][node_index].last_known = 1'b0;
          node[level][node_index].last_high = tick_high;
        end
      end
      config_known[level][node_index] = 1'b1;
    end else begin
      node[level][node_index].tokens = longint'(word[tm_pkg::TOKENS_LSB +: tm_pkg::TOKENS_W]);
      node[level][node_index].deficit = int'(word[tm_pkg::DEFICIT_LSB +: tm_pkg::DEFICIT_W]);
      node[level][node_index].last = tick_low;
      node[level][node_index].last_high = tick_high;
      node[level][node_index].known = 1'b1;
      node[level][node_index].last_known = 1'b0;
    end
  endfunction

  // Check a table read taken at tick now. Refresh may have refilled a state
  // word since the model last touched it, so unless refresh_possible is clear
  // the word is accepted when it equals the model's state refilled up to the
  // word's own last. An accepted state word is then taken over.
  function bit table_read(int engine, int table_code, int index, bit [63:0] word, longint now,
                          bit refresh_possible, output string why);
    int level;
    int node_index;
    node_t state;
    longint tokens;
    longint last;
    longint expected;
    longint low;
    longint high;
    bit ok;

    level = table_code / 2;
    node_index = global_index(engine, level, index);
    why = "";

    if (table_code % 2 == 1) begin
      if (!config_known[level][node_index]) begin
        why = "configuration not known to the model";
        return 1'b0;
      end
      if (word !== config_word[level][node_index]) begin
        why = $sformatf("configuration %016h, expected %016h", word, config_word[level][node_index]);
        return 1'b0;
      end
      return 1'b1;
    end

    state = node[level][node_index];
    if (!state.known) begin
      why = "state not known to the model";
      return 1'b0;
    end
    if ($isunknown(word)) begin
      why = $sformatf("state %016h has unknown bits", word);
      return 1'b0;
    end
    if (int'(word[tm_pkg::DEFICIT_LSB +: tm_pkg::DEFICIT_W]) != state.deficit) begin
      why = $sformatf("deficit %0d, expected %0d", word[tm_pkg::DEFICIT_LSB +: tm_pkg::DEFICIT_W], state.deficit);
      return 1'b0;
    end

    // Unwrap last to the latest tick not after now
    tokens = longint'(word[tm_pkg::TOKENS_LSB +: tm_pkg::TOKENS_W]);
    last = now - longint'(16'(now[15:0] - word[tm_pkg::LAST_LSB +: tm_pkg::LAST_W]));

    if (state.last_known) begin
      if (!refresh_possible) begin
        ok = last == state.last && tokens == state.tokens;
      end else begin
        expected = state.tokens + rate(level, node_index) * (last - state.last);
        if (expected > cap(level, node_index))
          expected = cap(level, node_index);
        ok = last >= state.last && (tokens == expected || (last == state.last && tokens == state.tokens));
      end
      if (!ok) begin
        why = $sformatf("tokens %0d last %0d, model tokens %0d at tick %0d (now %0d)",
                        tokens, last, state.tokens, state.last, now);
        return 1'b0;
      end
    end else begin
      low = state.tokens < cap(level, node_index) ? state.tokens : cap(level, node_index);
      high = state.tokens + rate(level, node_index) * (last - state.last);
      if (high > cap(level, node_index))
        high = cap(level, node_index);
      if (high < low)
        high = low;
      if (tokens == state.tokens)
        ok = last >= state.last && (last <= state.last_high
             || refresh_possible && (rate(level, node_index) == 0 || state.tokens >= cap(level, node_index)));
      else
        ok = refresh_possible && last >= state.last && tokens >= low && tokens <= high;
      if (!ok) begin
        why = $sformatf("tokens %0d last %0d after a write of tokens %0d at tick %0d to %0d (now %0d)",
                        tokens, last, state.tokens, state.last, state.last_high, now);
        return 1'b0;
      end
    end

    node[level][node_index].tokens = tokens;
    node[level][node_index].last = last;
    node[level][node_index].last_known = 1'b1;
    return 1'b1;
  endfunction

  // Clk reset: the restamp pass sets every last to tick 0 of the new epoch
  function void restamp();
    foreach (node[level, index]) begin
      node[level][index].last = 0;
      node[level][index].last_known = 1'b1;
    end
  endfunction

  // Drop what a lost candidate may or may not have charged
  function void forget(bit [47:0] data);
    int index [LEVELS];
    if (misrouted(data))
      return;
    candidate_nodes(data, index);
    for (int level = 0; level < LEVELS; level++)
      node[level][index[level]].known = 1'b0;
  endfunction

  // Drop refills that a refresh may have stored before a clk reset
  function void forget_refills();
    foreach (node[level, index])
      if (config_known[level][index] && rate(level, index) != 0 && node[level][index].tokens < cap(level, index))
        node[level][index].known = 1'b0;
  endfunction

  function void forget_node(int engine, int table_code, int index);
    int level;
    int node_index;
    level = table_code / 2;
    node_index = global_index(engine, level, index);
    if (table_code % 2 == 1)
      config_known[level][node_index] = 1'b0;
    else
      node[level][node_index].known = 1'b0;
  endfunction

  function node_t get_node(int level, int index);
    return node[level][index];
  endfunction

  function void set_node(int level, int index, node_t state);
    node[level][index] = state;
  endfunction

endclass
