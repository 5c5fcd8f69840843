// =============================================================================
// scd_model.sv : reference model and scoreboard of the decorrelator
// =============================================================================

`timescale 1ns/1ps

package scd_model_pkg;

  localparam int STAT_LIMIT = 32;
  localparam int CELLS      = 1024;
  localparam int CARRIERS   = 4;
  localparam int MAX_FORKS  = 16;

  typedef struct packed {
    logic [3:0]                 mean_rate;
    logic [3:0]                 dev_rate;
    logic [15:0]                init_dev;
    logic [1:0]                 comb_rank;
    logic [4:0]                 out_shift;
    logic [7:0]                 threshold;
    logic [STAT_LIMIT-1:0][4:0] stat_rank;
    logic [STAT_LIMIT-1:0][7:0] weight;
  } scd_cfg_t;

  // STAT_COUNT of the block, read from PARAMS before the first beat
  int stat_count = 8;

  typedef enum int {
    OP_HEADER,
    OP_CELL,
    OP_COMMIT_START,
    OP_COMMIT_END,
    OP_INIT,
    OP_RESET
  } op_kind_e;

  typedef enum int {
    END_OK,
    END_ERROR,
    END_UNKNOWN
  } end_status_e;

  typedef struct {
    op_kind_e    kind;
    int          carrier;
    int          index;
    bit [15:0]   data;
    bit          last;
    bit          open;
    int          id;
    end_status_e status;
    scd_cfg_t    cfg;
  } op_t;

  // ---------------------------------------------------------------------------
  // Register reset values
  // ---------------------------------------------------------------------------

  function automatic scd_cfg_t reset_config();
    scd_cfg_t cfg;
    cfg.mean_rate = 4'd4;
    cfg.dev_rate  = 4'd4;
    cfg.init_dev  = 16'h0100;
    cfg.comb_rank = 2'd1;
    cfg.out_shift = 5'd7;
    cfg.threshold = 8'd160;
    for (int s = 0; s < STAT_LIMIT; s++) begin
      cfg.stat_rank[s] = 5'((2 * s + 1 > 16) ? 16 : 2 * s + 1);
      cfg.weight[s]    = 8'd16;
    end
    return cfg;
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic int reciprocal(int mantissa);
    return 8192 / (32 + mantissa);
  endfunction

  function automatic int leading_one(int value);
    for (int bit_index = 15; bit_index > 0; bit_index--)
      if (value[bit_index]) return bit_index;
    return 0;
  endfunction

  function automatic int clamp_byte(longint value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return int'(value);
  endfunction

  function automatic int normalize(int sample, int mean, int dev);
    int     diff;
    int     dev_nonzero;
    int     exponent;
    int     mantissa;
    longint product;
    diff        = sample - mean;
    dev_nonzero = (dev == 0) ? 1 : dev;
    exponent    = leading_one(dev_nonzero);
    mantissa    = (((dev_nonzero << (15 - exponent)) & 16'hffff) >> 10) & 31;
    product     = longint'(diff) * reciprocal(mantissa);
    return clamp_byte(128 + ((product + (longint'(1) << (3 + exponent))) >>> (4 + exponent)));
  endfunction

  function automatic bit [31:0] map_update(int sample, bit [31:0] word, scd_cfg_t cfg);
    int mean;
    int dev;
    int diff;
    int magnitude;
    int new_mean;
    int new_dev;
    mean      = int'(word[15:0]);
    dev       = int'(word[31:16]);
    diff      = sample - mean;
    magnitude = (diff < 0) ? -diff : diff;
    new_mean  = mean + (diff >>> cfg.mean_rate);
    new_dev   = dev + ((magnitude - dev) >>> cfg.dev_rate);
    return {new_dev[15:0], new_mean[15:0]};
  endfunction

  function automatic int combine(bit [31:0] word, int comb_rank);
    int values [4];
    int swap;
    for (int k = 0; k < 4; k++) values[k] = int'(word[8*k +: 8]);
    for (int pass = 0; pass < 3; pass++)
      for (int k = 0; k < 3 - pass; k++)
        if (values[k] > values[k+1]) begin
          swap        = values[k];
          values[k]   = values[k+1];
          values[k+1] = swap;
        end
    return values[comb_rank];
  endfunction

  function automatic bit [15:0] integrate(int combined, bit [127:0] history, scd_cfg_t cfg);
    int     values [17];
    int     ranks  [17];
    int     taken;
    longint sum;
    int     video;
    values[0] = combined;
    for (int k = 0; k < 16; k++) values[k+1] = int'(history[8*k +: 8]);
    for (int i = 0; i < 17; i++) begin
      ranks[i] = 0;
      for (int j = 0; j < 17; j++)
        if (values[j] < values[i] || (j < i && values[j] == values[i])) ranks[i]++;
    end
    sum = 0;
    for (int s = 0; s < stat_count; s++) begin
      taken = 0;
      for (int i = 0; i < 17; i++)
        if (ranks[i] == int'(cfg.stat_rank[s])) taken = values[i];
      sum += longint'(taken) * longint'($signed(cfg.weight[s]));
    end
    video = clamp_byte(sum >>> cfg.out_shift);
    return {7'd0, (video >= int'(cfg.threshold)), video[7:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // One possible state of the block
  // ---------------------------------------------------------------------------

  class scd_model;
    bit [31:0]  map_word  [CARRIERS][CELLS];
    bit [31:0]  comb_word [CELLS];
    scd_cfg_t   cfg;
    scd_cfg_t   trailing [$];
    scd_cfg_t   pending;
    bit         pending_valid;
    int         inflight_id;
    scd_cfg_t   inflight_cfg;
    bit         inflight_valid;
    bit         inflight_taken;
    bit [17:0]  expected_video [$];
    bit [127:0] expected_history [$];
    int         detections;
    int         last_cleared;
    int         last_below;

    function new(scd_cfg_t start_cfg);
      cfg            = start_cfg;
      pending_valid  = 0;
      inflight_valid = 0;
      inflight_taken = 0;
      inflight_id    = -1;
      detections     = 0;
      last_cleared   = 0;
      last_below     = 0;
      initialize(start_cfg.init_dev);
    endfunction

    function scd_model clone();
      scd_model copy = new(cfg);
      copy.map_word         = map_word;
      copy.comb_word        = comb_word;
      copy.trailing         = trailing;
      copy.pending          = pending;
      copy.pending_valid    = pending_valid;
      copy.inflight_id      = inflight_id;
      copy.inflight_cfg     = inflight_cfg;
      copy.inflight_valid   = inflight_valid;
      copy.inflight_taken   = inflight_taken;
      copy.expected_video   = expected_video;
      copy.expected_history = expected_history;
      copy.detections       = detections;
      copy.last_cleared     = last_cleared;
      copy.last_below       = last_below;
      return copy;
    endfunction

    function bit same_state(scd_model other);
      if (cfg != other.cfg || pending_valid != other.pending_valid) return 0;
      if (pending_valid && pending != other.pending) return 0;
      if (inflight_valid != other.inflight_valid || inflight_taken != other.inflight_taken) return 0;
      if (expected_video.size() != other.expected_video.size()) return 0;
      if (expected_history.size() != other.expected_history.size()) return 0;
      if (trailing.size() != other.trailing.size()) return 0;
      foreach (expected_video[i]) if (expected_video[i] != other.expected_video[i]) return 0;
      foreach (expected_history[i]) if (expected_history[i] != other.expected_history[i]) return 0;
      foreach (trailing[i]) if (trailing[i] != other.trailing[i]) return 0;
      for (int i = 0; i < CELLS; i++) begin
        if (comb_word[i] != other.comb_word[i]) return 0;
        for (int k = 0; k < CARRIERS; k++)
          if (map_word[k][i] != other.map_word[k][i]) return 0;
      end
      return 1;
    endfunction

    function void initialize(bit [15:0] init_dev);
      for (int k = 0; k < CARRIERS; k++)
        for (int i = 0; i < CELLS; i++) map_word[k][i] = {init_dev, 16'h0000};
      for (int i = 0; i < CELLS; i++) comb_word[i] = 32'd0;
    endfunction

    function void header(bit [15:0] data, bit last);
      trailing.push_back(cfg);
      if (pending_valid) cfg = pending;
      pending_valid = 0;
      trailing.push_back(cfg);
      expected_video.push_back({1'b1, last, data});
    endfunction

    function void cell_beat(int carrier, int index, bit [15:0] sample, bit last, bit [127:0] history);
      bit [31:0] map;
      bit [31:0] comb;
      bit [15:0] video;
      int        norm;
      int        combined;
      map      = map_word[carrier][index];
      norm     = normalize(int'(sample), int'(map[15:0]), int'(map[31:16]));
      map_word[carrier][index] = map_update(int'(sample), map, cfg);
      comb     = comb_word[index];
      comb[8*carrier +: 8] = norm[7:0];
      comb_word[index] = comb;
      combined = combine(comb, int'(cfg.comb_rank));
      trailing.delete();
      video = integrate(combined, history, cfg);

      // The scan converter writes its end-of-sweep marker over the last
      // cell, so from release 1.3 that cell is neither flagged nor counted.
      if (last) begin
        if (video[8]) last_cleared++;
        else last_below++;
        video[8] = 1'b0;
      end
      if (video[8]) detections++;

      expected_video.push_back({1'b0, last, video});
      expected_history.push_back({history[119:0], combined[7:0]});
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard: the model's states that the documents still allow
  // ---------------------------------------------------------------------------

  class scd_scoreboard;
    scd_model   states [$];
    op_t        ops [$];
    bit [127:0] history_words [$];
    int         history_cells [$];
    scd_cfg_t   reset_choices [$];
    bit         reset_open;
    int         forks;
    int         widest;
    string      note;

    function new(scd_cfg_t start_cfg);
      scd_model first = new(start_cfg);
      states.push_back(first);
      reset_open = 0;
      forks      = 0;
      widest     = 1;
    endfunction

    function void add(op_t op);
      ops.push_back(op);
      process();
    endfunction

    function void add_history(int index, bit [127:0] word);
      history_cells.push_back(index);
      history_words.push_back(word);
      process();
    endfunction

    function void header(int carrier, bit [15:0] data, bit last);
      op_t op;
      op.kind    = OP_HEADER;
      op.carrier = carrier;
      op.data    = data;
      op.last    = last;
      add(op);
    endfunction

    function void cell_beat(int carrier, int index, bit [15:0] sample, bit last);
      op_t op;
      op.kind    = OP_CELL;
      op.carrier = carrier;
      op.index   = index;
      op.data    = sample;
      op.last    = last;
      add(op);
    endfunction

    function void commit_start(int id, scd_cfg_t cfg);
      op_t op;
      op.kind = OP_COMMIT_START;
      op.id   = id;
      op.cfg  = cfg;
      add(op);
    endfunction

    function void commit_end(int id, end_status_e status, bit sweep_open);
      op_t op;
      op.kind   = OP_COMMIT_END;
      op.id     = id;
      op.status = status;
      op.open   = sweep_open;
      add(op);
    endfunction

    function void reinit();
      op_t op;
      op.kind = OP_INIT;
      add(op);
    endfunction

    // Beats in flight and words not yet joined are lost in the reset
    function void reset_begin();
      op_t op;
      ops.delete();
      history_cells.delete();
      history_words.delete();
      foreach (states[i]) begin
        states[i].expected_video.delete();
        states[i].expected_history.delete();
      end
      reset_choices.delete();
      reset_open = 1;
      op.kind    = OP_RESET;
      ops.push_back(op);
    endfunction

    function void reset_choice(scd_cfg_t cfg);
      foreach (reset_choices[i]) if (reset_choices[i] == cfg) return;
      reset_choices.push_back(cfg);
    endfunction

    function void reset_end();
      reset_open = 0;
      process();
    endfunction

    function int pending_ops();
      return ops.size();
    endfunction

    function bit any_pending_set();
      foreach (states[i]) if (states[i].pending_valid) return 1;
      return 0;
    endfunction

    // Counts of the first state, read once the outputs have drained
    function int predicted_detections();
      return states[0].detections;
    endfunction

    function int last_cells_cleared();
      return states[0].last_cleared;
    endfunction

    function int last_cells_below();
      return states[0].last_below;
    endfunction

    // -------------------------------------------------------------------------
    // Ordered processing of the accepted beats and commands
    // -------------------------------------------------------------------------

    function void process();
      op_t op;
      while (ops.size() > 0) begin
        op = ops[0];
        if (op.kind == OP_CELL && history_words.size() == 0) return;
        if (op.kind == OP_RESET && reset_open) return;
        void'(ops.pop_front());
        case (op.kind)
          OP_HEADER:       apply_header(op);
          OP_CELL:         apply_cell(op);
          OP_COMMIT_START: apply_commit_start(op);
          OP_COMMIT_END:   apply_commit_end(op);
          OP_INIT:         apply_init();
          OP_RESET:        apply_reset();
          default: ;
        endcase
        merge();
      end
    endfunction

    // A header accepted during a COMMIT transfer takes the set or leaves it
    // pending (Ports and Registers 4.4). Both states are kept even where the
    // set equals the one in use, because they answer a later COMMIT apart.
    function void apply_header(op_t op);
      scd_model grown [$];
      scd_model taker;
      scd_model state;
      foreach (states[i]) begin
        state = states[i];
        if (state.inflight_valid && !state.inflight_taken) begin
          taker = state.clone();
          forks++;
          taker.pending        = state.inflight_cfg;
          taker.pending_valid  = 1;
          taker.inflight_taken = 1;
          taker.header(op.data, op.last);
          grown.push_back(taker);
        end
        state.header(op.data, op.last);
        grown.push_back(state);
      end
      states = grown;
    endfunction

    function void apply_cell(op_t op);
      bit [127:0] word;
      int         index;
      word  = history_words.pop_front();
      index = history_cells.pop_front();
      if (index != op.index)
        note = $sformatf("history word of cell %0d joined with cell %0d", index, op.index);
      foreach (states[i]) states[i].cell_beat(op.carrier, op.index, op.data, op.last, word);
    endfunction

    function void apply_commit_start(op_t op);
      foreach (states[i]) begin
        states[i].inflight_id    = op.id;
        states[i].inflight_cfg   = op.cfg;
        states[i].inflight_valid = 1;
        states[i].inflight_taken = 0;
      end
    endfunction

    // A rejected set cannot have been taken, and an accepted one that no
    // header took is pending. A commit cut off by presetn may go either way.
    // An earlier set that no header took while a sweep stayed open is still
    // pending, so the block must have rejected this one.
    function void apply_commit_end(op_t op);
      scd_model kept [$];
      scd_model copy;
      scd_model state;
      foreach (states[i]) begin
        state = states[i];
        if (!state.inflight_valid || state.inflight_id != op.id) begin
          kept.push_back(state);
          continue;
        end
        state.inflight_valid = 0;
        case (op.status)
          END_ERROR: if (!state.inflight_taken) kept.push_back(state);
          END_OK: begin
            if (state.pending_valid && op.open) continue;
            if (!state.inflight_taken) begin
              if (state.pending_valid) state.cfg = state.pending;
              state.pending       = state.inflight_cfg;
              state.pending_valid = 1;
            end
            kept.push_back(state);
          end
          default: begin
            if (!state.inflight_taken) begin
              copy = state.clone();
              forks++;
              copy.pending       = state.inflight_cfg;
              copy.pending_valid = 1;
              kept.push_back(copy);
            end
            kept.push_back(state);
          end
        endcase
      end
      if (kept.size() == 0) begin
        note = $sformatf("commit %0d ended %s, which no allowed state explains",
                         op.id, op.status.name());
        return;
      end
      states = kept;
    endfunction

    // The initialization takes the INIT_DEV in use. A set still pending, or
    // one carried by a header that had not reached E5, may be the one in use.
    function void apply_init();
      scd_model grown [$];
      bit [15:0] choices [$];
      scd_model copy;
      scd_model state;
      foreach (states[i]) begin
        state = states[i];
        choices.delete();
        add_choice(choices, state.cfg.init_dev);
        foreach (state.trailing[t]) add_choice(choices, state.trailing[t].init_dev);
        if (state.pending_valid) add_choice(choices, state.pending.init_dev);
        foreach (choices[c]) begin
          copy = (c == choices.size() - 1) ? state : state.clone();
          if (c != choices.size() - 1) forks++;
          copy.initialize(choices[c]);
          copy.trailing.delete();
          grown.push_back(copy);
        end
      end
      states = grown;
    endfunction

    function void add_choice(ref bit [15:0] choices [$], input bit [15:0] value);
      foreach (choices[i]) if (choices[i] == value) return;
      choices.push_back(value);
    endfunction

    function void apply_reset();
      scd_model fresh;
      states.delete();
      foreach (reset_choices[i]) begin
        fresh = new(reset_choices[i]);
        states.push_back(fresh);
      end
    endfunction

    function void merge();
      scd_model kept [$];
      bit       duplicate;
      if (states.size() < 2) return;
      foreach (states[i]) begin
        duplicate = 0;
        foreach (kept[j]) if (kept[j].same_state(states[i])) duplicate = 1;
        if (!duplicate) kept.push_back(states[i]);
      end
      states = kept;
      if (states.size() > widest) widest = states.size();
      if (states.size() > MAX_FORKS)
        note = $sformatf("%0d model states remain open", states.size());
    endfunction

    // -------------------------------------------------------------------------
    // Output comparison
    // -------------------------------------------------------------------------

    function bit check_video(bit [17:0] seen, output bit [17:0] expected);
      scd_model kept [$];
      bit       missing = 1;
      foreach (states[i]) begin
        if (states[i].expected_video.size() == 0) continue;
        missing = 0;
        if (states[i].expected_video[0] == seen) kept.push_back(states[i]);
      end
      if (missing) begin
        expected = 'x;
        return 0;
      end
      expected = states[0].expected_video[0];
      foreach (states[i]) if (states[i].expected_video.size() > 0) void'(states[i].expected_video.pop_front());
      if (kept.size() == 0) return 0;
      states = kept;
      return 1;
    endfunction

    function bit check_history(bit [127:0] seen, output bit [127:0] expected);
      scd_model kept [$];
      bit       missing = 1;
      foreach (states[i]) begin
        if (states[i].expected_history.size() == 0) continue;
        missing = 0;
        if (states[i].expected_history[0] == seen) kept.push_back(states[i]);
      end
      if (missing) begin
        expected = 'x;
        return 0;
      end
      expected = states[0].expected_history[0];
      foreach (states[i]) if (states[i].expected_history.size() > 0) void'(states[i].expected_history.pop_front());
      if (kept.size() == 0) return 0;
      states = kept;
      return 1;
    endfunction
  endclass

endpackage
