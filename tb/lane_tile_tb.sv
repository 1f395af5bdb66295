// Lane tile testbench
`timescale 1ns/1ps

module lane_tile_tb;

  import lane_model_pkg::*;

  // Configuration message kinds
  localparam logic [1:0] KIND_SHADOW = 2'd0;
  localparam logic [1:0] KIND_APPLY = 2'd1;
  localparam logic [1:0] KIND_SELECT = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd3;

  typedef struct {
    bit          valid;
    logic [3:0]  lane;
    logic [1:0]  kind;
    logic [1:0]  phase;
    logic [63:0] word;
  } message_t;

  // Inputs of one cycle
  typedef struct {
    bit           rst_n;
    bit           lane_enable;
    bit           pcs_valid;
    logic [191:0] pcs_data;
    message_t     cfg;
    bit           cap_valid;
    logic [127:0] cap_data;
  } inputs_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         lane_enable;
  logic [3:0]   lane_id;
  logic [191:0] pcs_data;
  logic         pcs_valid;
  logic [575:0] dac_code;
  logic         cfg_in_valid;
  logic [3:0]   cfg_in_lane;
  logic [1:0]   cfg_in_kind;
  logic [1:0]   cfg_in_phase;
  logic [63:0]  cfg_in_word;
  logic         cfg_out_valid;
  logic [3:0]   cfg_out_lane;
  logic [1:0]   cfg_out_kind;
  logic [1:0]   cfg_out_phase;
  logic [63:0]  cfg_out_word;
  logic         cap_in_valid;
  logic [127:0] cap_in_data;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  lane_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_enable(lane_enable),
    .lane_id(lane_id),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .dac_code(dac_code),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_lane(cfg_in_lane),
    .cfg_in_kind(cfg_in_kind),
    .cfg_in_phase(cfg_in_phase),
    .cfg_in_word(cfg_in_word),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_lane(cfg_out_lane),
    .cfg_out_kind(cfg_out_kind),
    .cfg_out_phase(cfg_out_phase),
    .cfg_out_word(cfg_out_word),
    .cap_in_valid(cap_in_valid),
    .cap_in_data(cap_in_data),
    .cap_out_valid(cap_out_valid),
    .cap_out_data(cap_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int seed;
  int own_lane;
  real period_ns;
  int period_ps;
  bit running;
  int errors;
  int error_prints;
  event tick;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.903;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 0;
    #(0.1);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 0;
    end
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (error_prints < 40) begin
      $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, text);
      error_prints++;
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0.1f ns cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // ===================================================================
  // Stimulus controls, set by the run
  // ===================================================================

  bit reset_control;
  bit enable_control;
  int valid_percent;
  int cap_percent;
  int other_percent;
  message_t message_queue [$];

  // ===================================================================
  // Reference state
  // ===================================================================

  longint cycle;
  longint check_from;
  inputs_t previous;
  bit reset_before;
  bit active_before;
  message_t register_before;
  bit selected_before;
  logic [2:0] window_before;
  logic [127:0] window_word_before;
  logic [127:0] window_mask_before;
  message_t seen_cfg_before;
  logic [127:0] seen_cap_before;
  lane_model model;
  logic [63:0] shadow [4];
  int forwarded;
  int held_checks;
  int window_checks;
  int selected_cycles;
  int applies_seen;
  int cancels_acting;

  // Pack the ports into messages
  function automatic message_t cfg_out_message();
    message_t message;
    message.valid = cfg_out_valid;
    message.lane = cfg_out_lane;
    message.kind = cfg_out_kind;
    message.phase = cfg_out_phase;
    message.word = cfg_out_word;
    return message;
  endfunction

  // Build a message
  function automatic message_t make_message(bit valid, logic [3:0] lane, logic [1:0] kind, logic [1:0] phase,
                                            logic [63:0] word);
    message_t message;
    message.valid = valid;
    message.lane = lane;
    message.kind = kind;
    message.phase = phase;
    message.word = word;
    return message;
  endfunction

  // Compare the fields of two messages
  function automatic bit same_fields(message_t first, message_t second);
    return first.lane === second.lane && first.kind === second.kind && first.phase === second.phase
           && first.word === second.word;
  endfunction

  // Draw an idle cycle with random fields
  function automatic message_t idle_message();
    return make_message(0, 4'($urandom()), 2'($urandom()), 2'($urandom()), {$urandom(), $urandom()});
  endfunction

  // Draw a message for another lane, or an idle cycle with random fields
  // Capture selects act in every tile, so the runs send them on their own.
  function automatic message_t background_message();
    message_t message;
    message = idle_message();
    if ($urandom_range(99) < other_percent) begin
      message.valid = 1;
      while (message.lane == lane_id)
        message.lane = 4'($urandom());
      if (message.kind == KIND_SELECT)
        message.kind = KIND_SHADOW;
    end
    return message;
  endfunction

  // Draw a coefficient set: a strong main cursor, random unused bits
  function automatic void random_words(output logic [63:0] words [4]);
    for (int p = 0; p < 4; p++) begin
      words[p] = {$urandom(), $urandom()};
      for (int k = 0; k < TAPS; k++) begin
        int value;
        value = $urandom_range(40) - 20;
        if (k == 1)
          value = $urandom_range(1) ? $urandom_range(63, 16) : -int'($urandom_range(64, 16));
        words[p][7*k +: 7] = value[6:0];
      end
    end
  endfunction

  // Act on the own lane's message that was in the chain register in the cycle before
  function automatic void act_on_message(message_t message);
    bit own;
    own = message.valid && message.lane == lane_id;
    if (own && message.kind == KIND_SHADOW)
      shadow[message.phase] = message.word;
    if (own && message.kind == KIND_APPLY) begin
      if (model.apply_state != APPLY_NONE)
        fail("bench: apply sent while an earlier apply is in progress");
      model.commit(shadow, cycle - 1, cycle - 1, 0, 0);
      applies_seen++;
    end
    if (own && message.kind == KIND_CANCEL) begin
      if (model.apply_state == APPLY_TAGGED)
        fail("bench: cancel sent while a tagged block is in flight");
      if (model.apply_state == APPLY_WAIT) begin
        model.apply_state = APPLY_NONE;
        cancels_acting++;
      end
    end
  endfunction

  // Check the configuration chain output of this cycle
  function automatic void check_config_chain(message_t expected, message_t seen);
    if (seen.valid !== expected.valid) begin
      fail($sformatf("cfg_out_valid %b, expected %b", seen.valid, expected.valid));
      return;
    end
    if (expected.valid) begin
      forwarded++;
      if (!same_fields(seen, expected))
        fail($sformatf("cfg_out lane %0d kind %0d phase %0d word %h, expected lane %0d kind %0d phase %0d word %h",
                       seen.lane, seen.kind, seen.phase, seen.word, expected.lane, expected.kind, expected.phase,
                       expected.word));
    end

    // check chain output held while its valid bit is low
    else if (!reset_before) begin
      held_checks++;
      if (!same_fields(seen, seen_cfg_before))
        fail($sformatf("cfg_out fields changed with cfg_out_valid low: lane %0d kind %0d phase %0d word %h, before lane %0d kind %0d phase %0d word %h",
                       seen.lane, seen.kind, seen.phase, seen.word, seen_cfg_before.lane, seen_cfg_before.kind,
                       seen_cfg_before.phase, seen_cfg_before.word));
    end
  endfunction

  // Check the capture chain output of this cycle
  function automatic void check_capture_chain();
    bit want_valid;
    logic [127:0] want;
    logic [127:0] mask;
    want_valid = !reset_before && (selected_before || previous.cap_valid);
    if (cap_out_valid !== want_valid) begin
      fail($sformatf("cap_out_valid %b, expected %b (selected %b, cap_in_valid %b)", cap_out_valid, want_valid,
                     selected_before, previous.cap_valid));
      return;
    end
    if (want_valid) begin
      if (selected_before) begin
        want = window_word_before;
        mask = window_mask_before;
        window_checks++;
      end
      else begin
        want = previous.cap_data;
        mask = '1;
      end
      if (((cap_out_data ^ want) & mask) != 0)
        fail($sformatf("cap_out_data %h, expected %h (selected %b, window %0d, checked bits %h)", cap_out_data,
                       want, selected_before, window_before, mask));
    end

    // check chain output held while its valid bit is low
    else if (!reset_before) begin
      held_checks++;
      if (cap_out_data !== seen_cap_before)
        fail($sformatf("cap_out_data changed with cap_out_valid low: %h, before %h", cap_out_data,
                       seen_cap_before));
    end
  endfunction

  // Take the own window of this cycle from the ports
  // Its codes are this cycle's dac_code. Its symbols are those of the block on pcs_data in the cycle before,
  // which the capture specifies only for an accepted block.
  function automatic void note_window(logic [2:0] window);
    window_mask_before = '1;
    if (window >= 6) begin
      window_word_before = '0;
      return;
    end
    window_word_before[127:32] = dac_code[96*window +: 96];
    window_word_before[31:0] = previous.pcs_data[32*window +: 32];
    if (!(active_before && previous.pcs_valid))
      window_mask_before[31:0] = '0;
  endfunction

  // Choose the inputs of this cycle
  function automatic inputs_t choose_inputs();
    inputs_t chosen;
    message_t message;
    chosen.rst_n = !reset_control;
    chosen.lane_enable = enable_control;
    chosen.pcs_valid = $urandom_range(99) < valid_percent;
    for (int w = 0; w < 6; w++)
      chosen.pcs_data[32*w +: 32] = $urandom();
    chosen.cap_valid = $urandom_range(99) < cap_percent;
    chosen.cap_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (message_queue.size() != 0)
      message = message_queue.pop_front();
    else
      message = background_message();
    if (!message.valid && $urandom_range(99) < other_percent)
      message = background_message();
    chosen.cfg = message;
    return chosen;
  endfunction

  // One clk cycle: check the outputs, act on messages, drive inputs, step the model
  function automatic void tile_cycle();
    bit reset_now;
    bit active_now;
    bit selected_now;
    logic [2:0] window_now;
    message_t register_now;
    message_t seen_cfg;
    inputs_t chosen;
    cycle++;

    // registered reset and lane state of this cycle
    reset_now = !previous.rst_n;
    active_now = previous.lane_enable && previous.rst_n;

    // chain register of this cycle
    register_now = previous.cfg;
    if (reset_before)
      register_now.valid = 0;
    if (!register_now.valid)
      register_now = make_message(0, '0, '0, '0, '0);

    // capture selection of this cycle
    selected_now = selected_before;
    window_now = window_before;
    if (reset_before) begin
      selected_now = 0;
      window_now = 0;
    end
    else if (register_before.valid && register_before.kind == KIND_SELECT) begin
      selected_now = register_before.lane == lane_id && register_before.word[3];
      window_now = register_before.word[2:0];
    end

    // check outputs
    seen_cfg = cfg_out_message();
    if (cycle >= check_from) begin
      check_config_chain(register_now, seen_cfg);
      check_capture_chain();
      if (dac_code !== model.expected_output(cycle)) begin
        logic [575:0] wanted;
        int symbol;
        wanted = model.expected_output(cycle);
        symbol = 0;
        for (int i = 95; i >= 0; i--)
          if (wanted[6*i +: 6] !== dac_code[6*i +: 6])
            symbol = i;
        fail($sformatf("dac_code symbol %0d expected %0d seen %0d", symbol, wanted[6*symbol +: 6],
                       dac_code[6*symbol +: 6]));
      end
    end
    if (selected_now)
      selected_cycles++;

    // act on the message of the cycle before
    if (!reset_before)
      act_on_message(register_before);

    // drive inputs
    chosen = choose_inputs();
    rst_n = chosen.rst_n;
    lane_enable = chosen.lane_enable;
    pcs_valid = chosen.pcs_valid;
    pcs_data = chosen.pcs_data;
    cfg_in_valid = chosen.cfg.valid;
    cfg_in_lane = chosen.cfg.lane;
    cfg_in_kind = chosen.cfg.kind;
    cfg_in_phase = chosen.cfg.phase;
    cfg_in_word = chosen.cfg.word;
    cap_in_valid = chosen.cap_valid;
    cap_in_data = chosen.cap_data;

    // step the lane model
    void'(model.step(cycle, active_now, chosen.pcs_valid, chosen.pcs_data));
    if (reset_now) begin
      model.core_reset();
      for (int p = 0; p < 4; p++)
        shadow[p] = '0;
    end

    // keep this cycle for the next
    note_window(window_now);
    previous = chosen;
    reset_before = reset_now;
    active_before = active_now;
    register_before = register_now;
    selected_before = selected_now;
    window_before = window_now;
    seen_cfg_before = seen_cfg;
    seen_cap_before = cap_out_data;
  endfunction

  always @(negedge clk) begin
    if (running)
      tile_cycle();
    -> tick;
  end

  // ===================================================================
  // Sequences
  // ===================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Send messages in consecutive cycles and wait until the last has acted
  task automatic send(message_t messages [$]);
    foreach (messages[i])
      message_queue.push_back(messages[i]);
    while (message_queue.size() != 0)
      @(tick);
    wait_cycles(2);
  endtask

  function automatic message_t own_message(logic [1:0] kind, logic [1:0] phase, logic [63:0] word);
    return make_message(1, lane_id, kind, phase, word);
  endfunction

  // Commit a set as the top's loader does: cancel, a gap, four shadow writes, apply
  task automatic commit_set(logic [63:0] words [4]);
    message_t messages [$];
    messages.push_back(own_message(KIND_CANCEL, 2'($urandom()), {$urandom(), $urandom()}));
    repeat (5 + $urandom_range(4))
      messages.push_back(idle_message());
    for (int p = 0; p < 4; p++) begin
      messages.push_back(own_message(KIND_SHADOW, 2'(p), words[p]));
      repeat ($urandom_range(2))
        messages.push_back(idle_message());
    end
    messages.push_back(own_message(KIND_APPLY, 2'($urandom()), {$urandom(), $urandom()}));
    send(messages);
  endtask

  // Send a cancel and an apply with no shadow writes
  task automatic apply_alone();
    message_t messages [$];
    messages.push_back(own_message(KIND_CANCEL, 0, 0));
    repeat (6)
      messages.push_back(idle_message());
    messages.push_back(own_message(KIND_APPLY, 0, 0));
    send(messages);
  endtask

  // Wait until the model has no apply in progress
  task automatic wait_settled();
    int waited;
    waited = 0;
    while ((model.apply_state != APPLY_NONE || cycle < model.tag_cycle + 8) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (waited >= 400)
      fail("apply still in progress after 400 cycles");
  endtask

  // Assert rst_n for a number of cycles
  task automatic reset_for(int count);
    reset_control = 1;
    wait_cycles(count);
    reset_control = 0;
  endtask

  // Send a capture select
  task automatic capture_select(int lane, bit enable, int window);
    message_t messages [$];
    logic [63:0] word;
    word = {$urandom(), $urandom()};
    word[3] = enable;
    word[2:0] = 3'(window);
    messages.push_back(make_message(1, 4'(lane), KIND_SELECT, 2'($urandom()), word));
    send(messages);
  endtask

  // Toggle the lane enable now and then
  bit toggling;

  task automatic toggle_enable();
    while (toggling) begin
      wait_cycles($urandom_range(120, 30));
      if (!toggling)
        break;
      enable_control = 0;
      wait_cycles($urandom_range(12, 1));
      enable_control = 1;
    end
  endtask

  // Chains and messages: forwarding, capture selects, applies, cancels and resets
  task automatic test_chains();
    logic [63:0] words [4];
    logic [63:0] stale [4];

    // power-up reset with chain traffic that must be dropped
    progress($sformatf("reset with chain traffic, lane_id %0d", own_lane));
    reset_control = 1;
    enable_control = 1;
    valid_percent = 80;
    cap_percent = 40;
    other_percent = 30;
    check_from = 3;
    running = 1;
    for (int i = 0; i < 3; i++)
      message_queue.push_back(own_message(KIND_SHADOW, 2'(i), {$urandom(), $urandom()}));
    message_queue.push_back(own_message(KIND_APPLY, 0, 0));
    wait_cycles(8);
    reset_control = 0;
    wait_cycles(20);

    // load a set through the chain
    progress("committing a set through the configuration chain");
    random_words(words);
    commit_set(words);
    wait_settled();
    wait_cycles(30);

    // capture selects of this tile, other tiles and every window
    progress("capture selects: this tile in every window, other tiles, and deselects");
    for (int window = 0; window < 8; window++) begin
      capture_select(own_lane, 1, window);
      wait_cycles(12 + $urandom_range(10));
    end
    capture_select((own_lane + 1) % 16, 1, 2);
    wait_cycles(10);
    capture_select(own_lane, 1, 4);
    wait_cycles(10);
    capture_select(own_lane, 0, 4);
    wait_cycles(10);

    // commit while selected, with the lane toggling
    progress("commits while this tile is selected, lane enable toggling");
    capture_select(own_lane, 1, 1);
    toggling = 1;
    fork
      toggle_enable();
    join_none
    for (int round = 0; round < 6; round++) begin
      random_words(words);
      words[0][63:62] = 2'(round);
      commit_set(words);
      wait_settled();
      wait_cycles($urandom_range(20));
    end
    toggling = 0;
    wait_cycles(20);
    enable_control = 1;

    // capture selection through a core reset
    progress("core reset while this tile is selected: deselected after the reset");
    capture_select(own_lane, 1, 3);
    wait_cycles(10);
    reset_for(3);
    cap_percent = 0;
    wait_cycles(20);
    if (selected_before)
      fail("bench: the reference still selects the tile after the reset");
    cap_percent = 40;
    wait_cycles(20);

    // apply after a core reset with no shadow writes
    progress("apply after a core reset with no shadow writes: the cleared shadow set goes live");
    random_words(words);
    commit_set(words);
    wait_settled();
    wait_cycles(20);
    reset_for(2);
    wait_cycles(10);
    apply_alone();
    wait_settled();
    wait_cycles(30);

    // cancel of an apply that has not tagged a block
    progress("cancel of an apply waiting for a valid block: the old set stays");
    random_words(words);
    commit_set(words);
    wait_settled();
    valid_percent = 0;
    wait_cycles(10);
    random_words(stale);
    commit_set(stale);
    wait_cycles(15);
    begin
      message_t messages [$];
      messages.push_back(own_message(KIND_CANCEL, 0, 0));
      send(messages);
    end
    wait_cycles(10);
    valid_percent = 90;
    wait_cycles(60);
    if (cancels_acting == 0)
      fail("bench: no cancel dropped a waiting apply");

    // a message that arrives in reset is neither forwarded nor acted on
    progress("messages for this tile during a reset: neither forwarded nor acted on");
    reset_control = 1;
    wait_cycles(2);
    begin
      message_t messages [$];
      messages.push_back(own_message(KIND_SHADOW, 0, {2'd3, 62'h1234_5678_9ABC}));
      messages.push_back(own_message(KIND_APPLY, 0, 0));
      messages.push_back(make_message(1, lane_id, KIND_SELECT, 2'd0, 64'd9));
      send(messages);
    end
    reset_control = 0;
    wait_cycles(10);
    apply_alone();
    wait_settled();
    wait_cycles(30);

    // traffic at the end
    progress("random chain traffic with the lane running");
    other_percent = 60;
    cap_percent = 50;
    capture_select(own_lane, 1, 5);
    random_words(words);
    commit_set(words);
    wait_settled();
    wait_cycles(100);
  endtask

  // ===================================================================
  // Run selection, watchdog and verdict
  // ===================================================================

  initial begin
    errors = 0;
    error_prints = 0;
    running = 0;
    cycle = 0;
    check_from = 1 << 30;
    forwarded = 0;
    held_checks = 0;
    window_checks = 0;
    selected_cycles = 0;
    applies_seen = 0;
    cancels_acting = 0;
    toggling = 0;
    reset_control = 1;
    enable_control = 0;
    valid_percent = 0;
    cap_percent = 0;
    other_percent = 0;
    model = new();
    for (int p = 0; p < 4; p++)
      shadow[p] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chains";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lane_id=%d", own_lane))
      own_lane = 5;
    void'($urandom(seed));
    lane_id = 4'(own_lane);
    rst_n = 0;
    lane_enable = 0;
    pcs_valid = 0;
    pcs_data = '0;
    cfg_in_valid = 0;
    cfg_in_lane = '0;
    cfg_in_kind = '0;
    cfg_in_phase = '0;
    cfg_in_word = '0;
    cap_in_valid = 0;
    cap_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    previous = '{rst_n: 0, lane_enable: 0, pcs_valid: 0, pcs_data: '0, cfg: make_message(0, '0, '0, '0, '0),
                 cap_valid: 0, cap_data: '0};
    reset_before = 1;
    active_before = 0;
    register_before = make_message(0, '0, '0, '0, '0);
    selected_before = 0;
    window_before = 0;
    window_word_before = '0;
    window_mask_before = '0;
    seen_cfg_before = make_message(0, '0, '0, '0, '0);
    seen_cap_before = '0;
    $display("BENCH run %s seed %0d lane_id %0d clk period %0.3f ns", test_name, seed, own_lane, period_ns);
    case (test_name)
      "chains": test_chains();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    progress($sformatf("done: %0d messages forwarded, %0d held outputs checked, %0d selected cycles, %0d own windows checked, %0d applies, %0d cancels that dropped an apply",
                       forwarded, held_checks, selected_cycles, window_checks, applies_seen, cancels_acting));
    if (window_checks == 0 || held_checks == 0 || forwarded == 0 || applies_seen == 0)
      fail("bench: a check never ran");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(20000.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // Stop early after many errors
  always @(tick)
    if (errors >= 200) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end

endmodule
