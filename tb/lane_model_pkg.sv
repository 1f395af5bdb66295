// Lane reference model
`timescale 1ns/1ps
package lane_model_pkg;

  localparam int SYMBOLS = 96;
  localparam int TAPS = thp_pkg::FFE_TAPS;
  localparam int LATENCY = 7;
  localparam logic [575:0] MID_CODES = {96{6'd32}};

  typedef enum int {
    APPLY_NONE,
    APPLY_WAIT,
    APPLY_TAGGED
  } apply_state_t;

  // Read one signed tap from a phase word
  function automatic int coefficient(logic [63:0] word, int tap);
    logic [6:0] field;
    field = word[7*tap +: 7];
    return int'($signed(field));
  endfunction

  // Round and clip one FFE sum
  function automatic logic [5:0] dac_code_of(int sum);
    int code;
    code = 32 + ((sum + 2) >>> 2);
    if (code < 0)
      code = 0;
    if (code > 63)
      code = 63;
    return code[5:0];
  endfunction

  // One lane, cycle by cycle, with one assumed apply arrival
  class lane_model;

    // coefficient sets
    logic [63:0] active_words [4];
    logic [63:0] pending_words [4];
    logic [63:0] queued_words [4];
    apply_state_t apply_state;
    longint window_low;
    longint window_high;
    longint tag_cycle;
    bit commit_queued;
    longint queued_low;
    longint queued_high;
    bit cancel_due;
    longint cancel_low;
    longint cancel_high;
    bit after_cancel;
    int cancelled_blocks;

    // precoder and history
    bit was_active;
    int p_prev;
    bit record_accepted [4];
    int record_level [4][SYMBOLS];
    int record_coef [4][4][TAPS];

    // codes by output cycle
    logic [575:0] expected [8];
    bit expected_block [8];

    // bench bookkeeping
    int label;
    int forks;

    function new();
      core_reset();
      label = 0;
      forks = 0;
    endfunction

    // Clear everything a core reset clears
    function void core_reset();
      for (int q = 0; q < 4; q++) begin
        active_words[q] = '0;
        pending_words[q] = '0;
        queued_words[q] = '0;
      end
      apply_state = APPLY_NONE;
      commit_queued = 0;
      cancel_due = 0;
      after_cancel = 0;
      cancelled_blocks = 0;
      window_low = 0;
      window_high = 0;
      tag_cycle = 0;
      was_active = 0;
      p_prev = 0;
      clear_history();
      for (int m = 0; m < 8; m++) begin
        expected[m] = MID_CODES;
        expected_block[m] = 0;
      end
    endfunction

    function void clear_history();
      for (int r = 0; r < 4; r++)
        record_accepted[r] = 0;
    endfunction

    function lane_model copy();
      lane_model other;
      other = new();
      other.active_words = active_words;
      other.pending_words = pending_words;
      other.queued_words = queued_words;
      other.apply_state = apply_state;
      other.window_low = window_low;
      other.window_high = window_high;
      other.tag_cycle = tag_cycle;
      other.commit_queued = commit_queued;
      other.queued_low = queued_low;
      other.queued_high = queued_high;
      other.cancel_due = cancel_due;
      other.cancel_low = cancel_low;
      other.cancel_high = cancel_high;
      other.after_cancel = after_cancel;
      other.cancelled_blocks = cancelled_blocks;
      other.was_active = was_active;
      other.p_prev = p_prev;
      other.record_accepted = record_accepted;
      other.record_level = record_level;
      other.record_coef = record_coef;
      other.expected = expected;
      other.expected_block = expected_block;
      other.label = label;
      other.forks = forks;
      return other;
    endfunction

    // Compare the state that decides all later codes
    function bit same_as(lane_model other);
      if (apply_state != other.apply_state || commit_queued != other.commit_queued)
        return 0;
      if (apply_state == APPLY_TAGGED || commit_queued || cancel_due || other.cancel_due)
        return 0;
      if (apply_state == APPLY_WAIT && (pending_words != other.pending_words || window_low != other.window_low
                                        || window_high != other.window_high || after_cancel != other.after_cancel))
        return 0;
      if (active_words != other.active_words || p_prev != other.p_prev || was_active != other.was_active)
        return 0;
      if (record_accepted != other.record_accepted || expected != other.expected)
        return 0;
      for (int r = 0; r < 4; r++)
        if (record_accepted[r] && record_level[r] != other.record_level[r])
          return 0;
      return 1;
    endfunction

    // Start an apply that reaches the tile in cycle low..high
    // While an earlier apply is in progress, the commit waits for its cancel, which acts from a cycle in
    // first_cancel..last_cancel: an untagged apply is then dropped, and a tagged block that is dropped later is not
    // tagged again.
    function void commit(logic [63:0] words [4], longint low, longint high, longint first_cancel,
                         longint last_cancel);
      if (apply_state != APPLY_NONE) begin
        queued_words = words;
        queued_low = low;
        queued_high = high;
        commit_queued = 1;
        cancel_due = 1;
        cancel_low = first_cancel;
        cancel_high = last_cancel;
        return;
      end
      pending_words = words;
      apply_state = APPLY_WAIT;
      window_low = low;
      window_high = high;
    endfunction

    // Start a queued commit once the tagged block is settled
    function void start_queued();
      cancel_due = 0;
      if (!commit_queued)
        return;
      commit_queued = 0;
      pending_words = queued_words;
      apply_state = APPLY_WAIT;
      window_low = queued_low;
      window_high = queued_high;
    endfunction

    // Act on the queued commit's cancel
    function void take_cancel();
      cancel_due = 0;
      if (apply_state == APPLY_WAIT) begin
        apply_state = APPLY_NONE;
        start_queued();
        after_cancel = 1;
      end
    endfunction

    // Return a copy in which the cancel acts from this cycle, or act on it when its last cycle has come
    function lane_model cancel_fork(longint cycle);
      lane_model other;
      if (!cancel_due || cycle < cancel_low)
        return null;
      if (cycle >= cancel_high) begin
        take_cancel();
        return null;
      end
      other = copy();
      other.take_cancel();
      other.label = label * 2 + 1;
      label = label * 2;
      forks++;
      return other;
    endfunction

    function logic [575:0] expected_output(longint cycle);
      return expected[cycle % 8];
    endfunction

    function bit expected_is_block(longint cycle);
      return expected_block[cycle % 8];
    endfunction

    // Advance one clk cycle, return a copy for the other apply outcome
    function lane_model step(longint cycle, bit active, bit valid, logic [191:0] data);
      lane_model other;
      int slot;
      int prev_slot;
      int older_slot;
      int target;
      int level;
      logic [63:0] words [4];
      logic [575:0] codes;

      other = null;
      slot = int'(cycle % 4);
      prev_slot = int'((cycle + 3) % 4);
      older_slot = int'((cycle + 2) % 4);

      // Fork when this block may or may not be the tagged one
      if (apply_state == APPLY_WAIT && active && valid && cycle >= window_low + 1 && cycle < window_high + 1) begin
        other = copy();
        other.window_low = cycle;
        other.label = label * 2 + 1;
        void'(other.step(cycle, active, valid, data));
        window_high = cycle - 1;
        label = label * 2;
        forks++;
      end

      // Drop the blocks in flight on a disable
      if (!active) begin
        if (was_active) begin
          for (int m = 1; m <= 6; m++) begin
            expected[(cycle + m) % 8] = MID_CODES;
            expected_block[(cycle + m) % 8] = 0;
          end
          if (apply_state == APPLY_TAGGED && tag_cycle >= cycle - 4) begin
            if (commit_queued && !cancel_due) begin
              apply_state = APPLY_NONE;
              start_queued();
              after_cancel = 1;
            end
            else begin
              apply_state = APPLY_WAIT;
              window_low = -100;
              window_high = -100;
            end
          end
        end
        was_active = 0;
        p_prev = 0;
        clear_history();
        expected[(cycle + 6) % 8] = MID_CODES;
        expected_block[(cycle + 6) % 8] = 0;
        return other;
      end

      // Clear precoder and history on enable
      if (!was_active) begin
        p_prev = 0;
        clear_history();
      end
      was_active = 1;

      // Switch the active set as the tagged block reaches the FFE
      if (apply_state == APPLY_TAGGED && cycle == tag_cycle + 4) begin
        active_words = pending_words;
        apply_state = APPLY_NONE;
        start_queued();
      end

      // Accept and precode
      if (valid) begin
        if (apply_state == APPLY_WAIT && cycle >= window_high + 1) begin
          apply_state = APPLY_TAGGED;
          tag_cycle = cycle;
          after_cancel = 0;
        end
        if (apply_state == APPLY_TAGGED)
          words = pending_words;
        else
          words = active_words;

        // count blocks that take the old set between a cancel and the next tag
        if (apply_state == APPLY_WAIT && after_cancel)
          cancelled_blocks++;
        target = int'(words[0][63:62]);
        for (int q = 0; q < 4; q++)
          for (int k = 0; k < TAPS; k++)
            record_coef[slot][q][k] = coefficient(words[q], k);
        for (int i = 0; i < SYMBOLS; i++) begin
          level = (int'(data[2*i +: 2]) - target * p_prev) & 3;
          record_level[slot][i] = 2 * level - 3;
          p_prev = level;
        end
        record_accepted[slot] = 1;
      end
      else
        record_accepted[slot] = 0;

      // Run the FFE on the block one behind
      if (record_accepted[prev_slot]) begin
        for (int i = 0; i < SYMBOLS; i++) begin
          int sum;
          int q;
          sum = 0;
          q = i % 4;
          for (int k = 0; k < TAPS; k++) begin
            int j;
            int x;
            j = i + 1 - k;
            if (j < 0)
              x = record_accepted[older_slot] ? record_level[older_slot][j + SYMBOLS] : 0;
            else if (j >= SYMBOLS)
              x = record_accepted[slot] ? record_level[slot][j - SYMBOLS] : 0;
            else
              x = record_level[prev_slot][j];
            sum += record_coef[prev_slot][q][k] * x;
          end
          codes[6*i +: 6] = dac_code_of(sum);
        end
        expected[(cycle + 6) % 8] = codes;
        expected_block[(cycle + 6) % 8] = 1;
      end
      else begin
        expected[(cycle + 6) % 8] = MID_CODES;
        expected_block[(cycle + 6) % 8] = 0;
      end
      return other;
    endfunction

  endclass

endpackage
