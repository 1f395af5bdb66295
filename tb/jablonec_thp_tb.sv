// JABLONEC-THP top-level testbench
`timescale 1ns/1ps

module jablonec_thp_tb;

  import lane_model_pkg::*;

  // Register map
  localparam logic [31:0] ADDR_COEF_ACTIVE = 32'h000;
  localparam logic [31:0] ADDR_COEF_STAGED = 32'h040;
  localparam logic [31:0] ADDR_COMMIT = 32'h100;
  localparam logic [31:0] ADDR_LANE_MASK = 32'h101;
  localparam logic [31:0] ADDR_CAPTURE = 32'h102;
  localparam logic [31:0] ADDR_STATUS = 32'h103;
  localparam logic [31:0] ADDR_RING_FLAGS = 32'h180;
  localparam logic [31:0] ADDR_CAPTURE_DATA = 32'h200;

  // Ring operations and status codes
  localparam int OP_EMPTY = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RETURN = 3;
  localparam int ST_NONE = 0;
  localparam int ST_ACCEPTED = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_ERROR = 3;
  localparam int ST_READY = 4;
  localparam int ST_RETRY = 5;
  localparam int ST_DROPPED = 15;

  // Read-return state of the block's ring side
  localparam int READ_NONE = 0;
  localparam int READ_RING = 1;
  localparam int READ_CORE = 2;

  // Ring cycles in which a block still forwards after ring_rst_n falls
  localparam int RING_RESET_DELAY = 2;

  localparam int FRAMES = 1024;
  localparam longint FAR = 64'sd1 << 60;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [16*192-1:0] pcs_data;
  logic [15:0] pcs_valid;
  logic [15:0] lane_enable;
  logic [16*576-1:0] dac_code;
  logic ring_in_valid;
  logic ring_in_first;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  jablonec_thp dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .lane_enable(lane_enable),
    .dac_code(dac_code),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int seed;
  real period_ns;
  bit bench_running;
  int errors;
  int error_prints;
  event core_tick;
  event ring_tick;

  // Clocks
  int period_ps;
  int high_ps;
  real ring_period_ns;
  real ring_phase_ns;
  int ring_half_ps;
  int ring_phase_ps;
  real core_reset_ns;
  real ring_reset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.903;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk = 0;
    #(0.1);
    forever begin
      #(high_ps / 1000.0) clk = 1;
      #((period_ps - high_ps) / 1000.0) clk = 0;
    end
  end

  // Start the ring clock at an odd phase
  // A run may move the ring against clk with +ring_phase_ns (the first falling edge) and +ring_period_ns. The
  // interface states the resets' minimum lengths in ring_clk periods, so they follow the ring period.
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 8.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 3.217;
    ring_half_ps = $rtoi(ring_period_ns * 500.0 + 0.5);
    ring_phase_ps = $rtoi(ring_phase_ns * 1000.0 + 0.5);
    core_reset_ns = 3.0 * ring_period_ns + 0.4;
    ring_reset_ns = 4.0 * ring_period_ns;
    ring_clk = 0;
    #(ring_phase_ps / 1000.0);
    forever begin
      #(ring_half_ps / 1000.0) ring_clk = 1;
      #(ring_half_ps / 1000.0) ring_clk = 0;
    end
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (error_prints < 40) begin
      $display("BENCH FAIL %0.1f ns cycle %0d ring %0d: %s", $realtime, cycle, ring_cycle, text);
      error_prints++;
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0.1f ns cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // ===================================================================
  // Core side: lanes, traffic and the reference model
  // ===================================================================

  longint cycle;
  longint check_from;
  logic [15:0] enable_control;
  logic [15:0] mask_model;
  logic [15:0] enable_history [4];
  logic [15:0] enable_previous;
  int valid_percent [16];
  int valid_force [16];
  bit core_hold;
  longint hold_until;
  bit bus_quiet = 0;

  lane_model candidates [16][$];
  logic [575:0] alternate_codes [16][$];
  longint alternate_until [16];

  // vectors from the Python model
  logic [63:0] vector_coef [0:31];
  logic [195:0] vector_in [0:511];
  logic [575:0] vector_out [0:511];
  int vector_case [16];
  int vector_index [16];
  bit vector_due [16][8];
  logic [575:0] vector_expected [16][8];
  int vector_checks;

  // figures
  longint latency_start;
  longint latency_seen [16];
  bit count_codes;
  longint counted_codes;
  longint counted_cycles;
  longint rise_cycle [16];
  bit measure_reenable [16];
  int reenable_worst;
  int reenable_events;
  int max_candidates = 0;

  // capture record of one lane
  int record_lane;
  longint record_base;
  bit recording;
  logic [191:0] record_data [0:1023];
  bit record_accepted [0:1023];
  logic [575:0] record_codes [0:1023];

  // Check one lane's codes against every surviving candidate
  function automatic void check_lane(int lane, logic [575:0] seen);
    lane_model keep [$];
    bit alternate;
    logic [575:0] wanted;
    int symbol;
    foreach (candidates[lane][i])
      if (candidates[lane][i].expected_output(cycle) == seen)
        keep.push_back(candidates[lane][i]);
    if (vector_due[lane][cycle % 8]) begin
      vector_due[lane][cycle % 8] = 0;
      vector_checks++;
      if (vector_expected[lane][cycle % 8] != seen)
        fail($sformatf("lane %0d: codes differ from the Python vector output", lane));
    end
    if (keep.size() != 0) begin
      if (keep.size() != candidates[lane].size())
        candidates[lane] = keep;
      if (count_codes && keep[0].expected_is_block(cycle))
        counted_codes += 96;
      if (latency_seen[lane] < 0 && latency_start >= 0 && cycle > latency_start && seen != MID_CODES)
        latency_seen[lane] = cycle - latency_start;
      if (measure_reenable[lane] && rise_cycle[lane] >= 0 && cycle >= rise_cycle[lane] + 7 && seen != MID_CODES) begin
        measure_reenable[lane] = 0;
        reenable_events++;
        if (int'(cycle - rise_cycle[lane]) > reenable_worst)
          reenable_worst = int'(cycle - rise_cycle[lane]);
      end
      return;
    end
    alternate = 0;
    if (cycle <= alternate_until[lane])
      foreach (alternate_codes[lane][j])
        if (alternate_codes[lane][j] == seen)
          alternate = 1;
    if (alternate)
      return;
    wanted = candidates[lane][0].expected_output(cycle);
    symbol = 0;
    for (int i = 95; i >= 0; i--)
      if (wanted[6*i +: 6] != seen[6*i +: 6])
        symbol = i;
    fail($sformatf("lane %0d: dac_code symbol %0d expected %0d seen %0d (%0d candidates, first symbols exp %h seen %h)",
                   lane, symbol, wanted[6*symbol +: 6], seen[6*symbol +: 6], candidates[lane].size(),
                   wanted[47:0], seen[47:0]));
  endfunction

  // Drop duplicate candidates
  function automatic void merge_candidates(int lane);
    lane_model keep [$];
    bit duplicate;
    foreach (candidates[lane][i]) begin
      duplicate = 0;
      foreach (keep[j])
        if (!duplicate && keep[j].same_as(candidates[lane][i]))
          duplicate = 1;
      if (!duplicate)
        keep.push_back(candidates[lane][i]);
    end
    candidates[lane] = keep;
  endfunction

  function automatic void step_lane(int lane, bit active, bit valid, logic [191:0] data);
    int count;
    lane_model other;
    count = candidates[lane].size();
    for (int i = 0; i < count; i++) begin
      other = candidates[lane][i].cancel_fork(cycle);
      if (other != null)
        candidates[lane].push_back(other);
    end
    count = candidates[lane].size();
    for (int i = 0; i < count; i++) begin
      other = candidates[lane][i].step(cycle, active, valid, data);
      if (other != null)
        candidates[lane].push_back(other);
    end
    if (candidates[lane].size() > 1)
      merge_candidates(lane);
    if (candidates[lane].size() > max_candidates)
      max_candidates = candidates[lane].size();
    if (candidates[lane].size() > 300)
      fail($sformatf("lane %0d: more than 300 apply candidates", lane));
  endfunction

  // One clk cycle: check codes, drive inputs, step the model
  function automatic void core_cycle();
    logic [191:0] data;
    logic [15:0] valid;
    logic [15:0] active;
    logic [16*192-1:0] bus;
    cycle++;

    // check codes of this cycle
    if (cycle >= check_from)
      for (int lane = 0; lane < 16; lane++)
        check_lane(lane, dac_code[576*lane +: 576]);

    // release the model hold after a core reset
    if (core_hold && cycle >= hold_until)
      core_hold = 0;

    // choose inputs for this cycle
    for (int lane = 0; lane < 16; lane++) begin
      data = pcs_data[192*lane +: 192];
      if (!bus_quiet)
        for (int w = 0; w < 6; w++)
          data[32*w +: 32] = $urandom();
      if (vector_index[lane] >= 0) begin
        int line;
        line = vector_case[lane] * 64 + vector_index[lane];
        data = vector_in[line][191:0];
        valid[lane] = vector_in[line][192];
        vector_due[lane][(cycle + 7) % 8] = 1;
        vector_expected[lane][(cycle + 7) % 8] = vector_out[line];
        vector_index[lane]++;
        if (vector_index[lane] == 64)
          vector_index[lane] = -1;
      end
      else if (valid_force[lane] >= 0)
        valid[lane] = valid_force[lane][0];
      else
        valid[lane] = ($urandom_range(99) < valid_percent[lane]);
      bus[192*lane +: 192] = data;
    end
    pcs_data = bus;
    pcs_valid = valid;
    lane_enable = enable_control;

    // active two cycles after the pin and mask
    enable_history[cycle % 4] = enable_control & mask_model;
    active = enable_history[(cycle + 2) % 4];
    if (core_hold)
      active = '0;

    // step the model
    for (int lane = 0; lane < 16; lane++)
      step_lane(lane, active[lane], valid[lane], bus[192*lane +: 192]);

    // note enable rises at the pin
    for (int lane = 0; lane < 16; lane++)
      if (enable_control[lane] && !enable_previous[lane])
        rise_cycle[lane] = cycle;
    enable_previous = enable_control;

    // count cycles of the throughput window
    if (count_codes)
      counted_cycles++;

    // record the capture lane
    if (recording && cycle >= record_base && cycle < record_base + 1024) begin
      int index;
      index = int'(cycle - record_base);
      record_data[index] = bus[192*record_lane +: 192];
      record_accepted[index] = active[record_lane] && valid[record_lane];
      record_codes[index] = dac_code[576*record_lane +: 576];
    end
  endfunction

  always @(negedge clk) begin
    if (bench_running)
      core_cycle();
    -> core_tick;
  end

  // ===================================================================
  // Ring side: the rest of the ring and the block's ring model
  // ===================================================================

  typedef struct {
    logic [31:0] word [4];
    int nbeats;
    longint not_before;
    bit bench;
    bit headless;
    int sent;
    int fwd;
    bit cut;
    longint header_cycle;
    longint header_clk;
    longint last_clk;
    bit status_seen;
    bit forwarded;
    bit taken;
    int status;
    bit lost;
    bit effect;
    bit done;
    logic [31:0] out_word [4];
  } frame_t;

  typedef struct {
    bit valid;
    bit first;
    logic [31:0] data;
    int frame;
    int beat;
    int fwd;
  } beat_t;

  longint ring_cycle;
  frame_t frames [FRAMES];
  int next_frame;
  int frame_queue [$];
  int current_frame;
  beat_t beats [16];
  int fill_percent;
  int frames_taken;
  int frames_passed;

  // block's ring model
  longint last_core_accept;
  longint core_fall_ring;
  longint core_rise_ring;
  longint ring_release;
  bit ring_in_reset;
  longint ring_drop_from;
  int write_lost;
  longint busy_grace_until = -100;
  longint write_lost_settle;
  int read_kind;
  longint read_request_cycle;
  longint read_request_clk;
  logic [31:0] read_address;
  bit read_may_retry;
  bit read_must_retry;
  bit read_may_error;
  bit read_answered;
  int read_status;
  logic [63:0] read_data;
  bit read_data_known;
  bit read_ring_lost_known;

  // register model
  logic [63:0] staged [16][4];
  logic [63:0] staged_other [16][4];
  bit staged_unsure [16][4];
  bit staged_written [16][4];
  logic [63:0] active_store [16][4];
  logic [63:0] active_other [16][4];
  bit active_unsure [16];
  bit active_written [16];
  longint commit_high [16];
  longint commit_frame_cycle [16];
  longint mask_write_clk;
  logic [15:0] mask_written;
  longint capture_arm_clk;
  int capture_lane;
  int capture_window;
  bit capture_armed;
  int commits_done;

  // Empty a frame slot
  function automatic void clear_frame(int index);
    for (int b = 0; b < 4; b++) begin
      frames[index].word[b] = '0;
      frames[index].out_word[b] = '0;
    end
    frames[index].nbeats = 4;
    frames[index].not_before = 0;
    frames[index].bench = 0;
    frames[index].headless = 0;
    frames[index].sent = 0;
    frames[index].fwd = 0;
    frames[index].cut = 0;
    frames[index].header_cycle = 0;
    frames[index].header_clk = 0;
    frames[index].last_clk = 0;
    frames[index].status_seen = 0;
    frames[index].forwarded = 0;
    frames[index].taken = 0;
    frames[index].status = ST_NONE;
    frames[index].lost = 0;
    frames[index].effect = 0;
    frames[index].done = 0;
  endfunction

  function automatic logic [31:0] header_word(int op, int hop);
    logic [31:0] word;
    word = '0;
    word[31:28] = op[3:0];
    word[4:0] = hop[4:0];
    return word;
  endfunction

  // Decode an address: 0 error, 1 core, 2 ring
  function automatic int address_class(int op, logic [31:0] address);
    if (op == OP_WRITE) begin
      if (address >= 32'h040 && address <= 32'h07F)
        return 1;
      if (address == ADDR_COMMIT || address == ADDR_LANE_MASK || address == ADDR_CAPTURE)
        return 1;
      if (address == ADDR_RING_FLAGS)
        return 2;
      return 0;
    end
    if (address <= 32'h07F)
      return 1;
    if (address == ADDR_LANE_MASK || address == ADDR_CAPTURE || address == ADDR_STATUS)
      return 1;
    if (address >= 32'h200 && address <= 32'h3FF)
      return 1;
    if (address == ADDR_RING_FLAGS)
      return 2;
    return 0;
  endfunction

  // Core-in-reset flag as the ring side sees it: 0 out, 1 in reset, 2 either
  function automatic int core_flag(longint header);
    if (header >= core_fall_ring - 2 && header <= core_rise_ring + 6) begin
      if (header >= core_fall_ring + 5 && header <= core_rise_ring - 3)
        return 1;
      return 2;
    end
    if (header >= ring_release - 1 && header <= ring_release + 5)
      return 2;
    return 0;
  endfunction

  // Whether a capture may run, or surely runs, when the core sees a read
  function automatic int capture_state(longint request_clk);
    longint earliest;
    longint latest;
    if (!capture_armed)
      return 0;
    earliest = request_clk + 20;
    latest = request_clk + 110;
    if (earliest >= capture_arm_clk + 45 && latest < capture_arm_clk + 285)
      return 2;
    if (latest >= capture_arm_clk - 5 && earliest <= capture_arm_clk + 340)
      return 1;
    return 0;
  endfunction

  function automatic int status_set(int index, longint header);
    int op;
    int kind;
    int flag;
    int allowed;
    op = int'(frames[index].word[0][31:28]);
    if (op >= 4)
      return 1 << ST_ERROR;
    if (op == OP_RETURN) begin
      if (read_kind == READ_NONE)
        return 1 << ST_ERROR;
      if (read_kind == READ_RING)
        return 1 << ST_READY;
      if (read_answered)
        return 1 << read_status;
      if (read_must_retry)
        allowed = 1 << ST_RETRY;
      else begin
        allowed = 1 << ST_READY;
        if (read_may_retry)
          allowed |= 1 << ST_RETRY;
      end
      if (read_may_error)
        allowed |= 1 << ST_ERROR;
      if (header - read_request_cycle < 16)
        allowed |= 1 << ST_BUSY;
      return allowed;
    end
    // A header with no address beat behind it has no stated status
    if (frames[index].nbeats == 1)
      return (1 << ST_ACCEPTED) | (1 << ST_BUSY) | (1 << ST_ERROR);
    kind = address_class(op, frames[index].word[1]);
    if (kind == 0)
      return 1 << ST_ERROR;
    flag = core_flag(header);

    // Allow busy for a RING_FLAGS write while a core access may hold the crossing's request
    // A core reset can keep the request up past the stated spacing, until the ring side sees the reset and
    // abandons it.
    if (kind == 2) begin
      allowed = 1 << ST_ACCEPTED;
      if (op == OP_WRITE && (header - last_core_accept < 16 || header <= busy_grace_until
                             || (flag != 0 && header - last_core_accept < 24)))
        allowed |= 1 << ST_BUSY;
      return allowed;
    end
    if (flag == 1)
      return 1 << ST_ERROR;
    allowed = 1 << ST_ACCEPTED;
    if (header - last_core_accept < 16)
      allowed |= 1 << ST_BUSY;
    // A header decided before a ring reset takes effect may still find the crossing busy
    if (header <= busy_grace_until)
      allowed |= 1 << ST_BUSY;
    if (flag == 2)
      allowed |= (1 << ST_ERROR) | (1 << ST_BUSY);
    return allowed;
  endfunction

  // Update the ring model for a taken header
  function automatic void note_taken(int index, longint header);
    int op;
    int status;
    int kind;
    op = int'(frames[index].word[0][31:28]);
    status = frames[index].status;
    if (op == OP_WRITE || op == OP_READ) begin
      kind = address_class(op, frames[index].word[1]);
      if (kind == 1 && status == ST_ACCEPTED) begin
        last_core_accept = header;

        // An access accepted as the core reset starts may still be abandoned
        if (core_flag(header) == 2) begin
          if (op == OP_WRITE && write_lost == 0) begin
            write_lost = 2;
            write_lost_settle = header + 10;
          end
        end
      end
      if (op == OP_READ && status == ST_ACCEPTED) begin
        read_answered = 0;
        read_may_error = 0;
        read_data_known = 0;
        read_request_cycle = header;
        read_request_clk = frames[index].header_clk;
        read_address = frames[index].word[1];
        if (kind == 2) begin
          read_kind = READ_RING;
          read_ring_lost_known = (write_lost != 2);
          read_data = {63'd0, write_lost == 1};
        end
        else begin
          int running;
          read_kind = READ_CORE;
          running = 0;
          if (read_address >= ADDR_CAPTURE_DATA && read_address <= 32'h3FF)
            running = capture_state(read_request_clk);
          read_may_retry = running != 0;
          read_must_retry = running == 2;
          read_may_error = core_flag(header) == 2;
        end

        // A read request that ends early is never fetched
        if (frames[index].nbeats < 4)
          read_kind = READ_NONE;
      end
    end
    if (op == OP_RETURN && read_kind == READ_CORE && !read_answered && status != ST_BUSY) begin
      read_answered = 1;
      read_status = status;
    end
  endfunction

  // Check a header leaving the block
  function automatic void check_header(int index, logic [31:0] seen, longint header);
    logic [31:0] sent;
    int op;
    int allowed;
    sent = frames[index].word[0];
    op = int'(sent[31:28]);
    frames[index].forwarded = 1;
    frames[index].status_seen = 1;
    if (seen[4:0] != sent[4:0] - 5'd1)
      fail($sformatf("ring: hop count %0d left as %0d", sent[4:0], seen[4:0]));
    if (sent[4:0] != 0 || op == OP_EMPTY) begin
      frames_passed++;
      frames[index].taken = 0;
      frames[index].status = ST_NONE;
      if (seen[31:5] != sent[31:5])
        fail($sformatf("ring: passed header %h left as %h", sent, seen));
      return;
    end
    frames_taken++;
    frames[index].taken = 1;
    frames[index].status = int'(seen[27:24]);
    frames[index].lost = seen[23];
    if (seen[31:28] != sent[31:28] || seen[22:5] != sent[22:5])
      fail($sformatf("ring: taken header %h left as %h", sent, seen));
    allowed = status_set(index, header);
    if (!allowed[frames[index].status])
      fail($sformatf("ring: taken frame op %0d address %h got status %0d, allowed set %b",
                     op, frames[index].word[1], frames[index].status, allowed[5:0]));

    // write lost bit
    if (write_lost == 0 && seen[23])
      fail("ring: header bit 23 set while write lost is clear");
    if (write_lost == 1 && !seen[23])
      fail("ring: header bit 23 clear while write lost is set");
    if (write_lost == 2) begin
      if (seen[23])
        write_lost = 1;
      else if (header >= write_lost_settle)
        write_lost = 0;
    end
    note_taken(index, header);
  endfunction

  // Check one beat on ring_out against the beat sent two cycles before
  function automatic void check_ring_output();
    beat_t sent;
    bit want;
    int index;
    sent = beats[(ring_cycle + 14) % 16];
    index = sent.frame;
    want = 0;
    if (sent.valid && sent.fwd == 1)
      want = 1;
    if (sent.valid && sent.fwd == 2) begin
      if (sent.beat == 0)
        want = ring_out_valid;
      else
        want = frames[index].forwarded;
    end
    if (ring_out_valid !== want) begin
      fail($sformatf("ring: ring_out_valid %b, expected %b (beat %0d of frame %0d)", ring_out_valid, want,
                     sent.beat, index));
    end
    if (want && ring_out_valid === 1'b1) begin
      if (ring_out_first !== (sent.beat == 0))
        fail($sformatf("ring: ring_out_first %b on beat %0d", ring_out_first, sent.beat));
      if (sent.beat == 0)
        check_header(index, ring_out_data, ring_cycle - 2);
      else if (sent.beat >= 2 && frames[index].taken && frames[index].status == ST_READY
               && frames[index].word[0][31:28] == OP_RETURN) begin
        frames[index].out_word[sent.beat] = ring_out_data;
        if (sent.beat == 3)
          check_read_data(index);
      end
      else if (ring_out_data !== sent.data)
        fail($sformatf("ring: beat %0d data %h left as %h", sent.beat, sent.data, ring_out_data));
      if (sent.beat < 4)
        frames[index].out_word[sent.beat] = ring_out_data;
    end
    if (sent.valid && sent.beat == 0 && want && ring_out_valid !== 1'b1) begin
      frames[index].status_seen = 1;
      frames[index].status = ST_DROPPED;
    end
    if (sent.valid && sent.beat == 0 && !want) begin
      frames[index].status_seen = 1;
      frames[index].forwarded = 0;
      frames[index].status = ST_DROPPED;
    end
    if (sent.valid && index >= 0 && sent.beat == frames[index].nbeats - 1)
      frames[index].done = 1;
  endfunction

  // Read data of a ready read return
  function automatic void check_read_data(int index);
    logic [63:0] value;
    value = {frames[index].out_word[3], frames[index].out_word[2]};
    if (read_kind == READ_RING) begin
      if (value[63:1] != 0 || (read_ring_lost_known && value[0] != read_data[0]))
        fail($sformatf("ring: RING_FLAGS read %h, expected %h", value, read_data));
    end
    else if (read_kind == READ_CORE) begin
      if (!read_answered || read_status != ST_READY)
        return;
      if (read_data_known && value != read_data)
        fail($sformatf("ring: repeated read return %h differs from %h", value, read_data));
      read_data = value;
      read_data_known = 1;
    end
  endfunction

  // Carry the effect of a complete accepted write into the register model
  function automatic void write_effect(int index);
    logic [31:0] address;
    logic [63:0] value;
    int lane;
    address = frames[index].word[1];
    value = {frames[index].word[3], frames[index].word[2]};
    if (address >= 32'h040 && address <= 32'h07F) begin
      lane = int'((address - 32'h040) >> 2);
      staged_other[lane][address[1:0]] = staged[lane][address[1:0]];
      staged[lane][address[1:0]] = value;
      staged_unsure[lane][address[1:0]] = 0;
      staged_written[lane][address[1:0]] = 1;
    end
    else if (address == ADDR_COMMIT)
      commit_effect(int'(value[3:0]));
    else if (address == ADDR_LANE_MASK) begin
      mask_written = value[15:0];
      mask_write_clk = cycle;
    end
    else if (address == ADDR_CAPTURE) begin
      capture_lane = int'(value[3:0]);
      capture_window = int'(value[6:4]);
      capture_arm_clk = cycle;
      capture_armed = 1;
    end
    else if (address == ADDR_RING_FLAGS && value[0])
      write_lost = 0;
  endfunction

  // Start the apply of a commit in every candidate of the lane
  function automatic void commit_effect(int lane);
    logic [63:0] words [4];
    longint low;
    longint high;
    for (int p = 0; p < 4; p++) begin
      words[p] = staged[lane][p];
      if (staged_unsure[lane][p])
        fail($sformatf("bench: commit of lane %0d with an unresolved staged word", lane));
      active_other[lane][p] = active_store[lane][p];
      active_store[lane][p] = staged[lane][p];
    end
    active_written[lane] = 1;
    active_unsure[lane] = 0;
    // The core takes the commit within 4 ring cycles of its last beat, and the apply reaches the tile 12 to 60
    // cycles later
    low = cycle + 12;
    high = cycle + 69 + (8 * ring_half_ps + period_ps - 1) / period_ps;

    // A cancel that the tile holds at least 9 cycles before the apply acts from cycle + 1 to high - 8
    foreach (candidates[lane][i])
      candidates[lane][i].commit(words, low, high, cycle + 1, high - 8);
    commit_high[lane] = high;
    commit_frame_cycle[lane] = cycle;
    commits_done++;
  endfunction

  // Mark writes that a reset may have cut as unsure
  function automatic void mark_recent_unsure();
    for (int index = 0; index < FRAMES; index++) begin
      logic [31:0] address;
      address = frames[index].word[1];
      if (frames[index].effect && frames[index].word[0][31:28] == OP_WRITE
          && frames[index].header_cycle >= ring_cycle - 16) begin
        if (address >= 32'h040 && address <= 32'h07F)
          staged_unsure[(address - 32'h040) >> 2][address[1:0]] = 1;
        if (address == ADDR_COMMIT)
          active_unsure[frames[index].word[2][3:0]] = 1;
      end
    end
  endfunction

  // Start a filler frame for other blocks
  function automatic int filler_frame();
    int index;
    int hop;
    int op;
    index = next_frame;
    next_frame = (next_frame + 1) % FRAMES;
    clear_frame(index);
    hop = $urandom_range(31, 1);
    op = $urandom_range(15);
    if ($urandom_range(9) == 0) begin
      hop = 0;
      op = ($urandom_range(1) == 0) ? OP_EMPTY : $urandom_range(15, 4);
    end
    frames[index].word[0] = $urandom();
    frames[index].word[0][31:28] = op[3:0];
    frames[index].word[0][4:0] = hop[4:0];
    frames[index].word[1] = $urandom();
    frames[index].word[2] = $urandom();
    frames[index].word[3] = $urandom();
    frames[index].nbeats = 4;
    return index;
  endfunction

  // Drive one beat
  function automatic void drive_ring_beat();
    beat_t beat;
    int slot;
    int index;
    slot = int'(ring_cycle % 16);
    beat.valid = 0;
    beat.first = 0;
    beat.data = '0;
    beat.beat = 0;
    beat.fwd = 0;
    beat.frame = -1;
    if (current_frame >= 0 && frames[current_frame].sent >= frames[current_frame].nbeats)
      current_frame = -1;
    if (current_frame < 0) begin
      if (frame_queue.size() != 0 && frames[frame_queue[0]].not_before <= ring_cycle)
        current_frame = frame_queue.pop_front();
      else if (frame_queue.size() == 0 && fill_percent > 0 && $urandom_range(99) < fill_percent)
        current_frame = filler_frame();
    end
    if (current_frame >= 0) begin
      index = current_frame;
      beat.valid = 1;
      beat.frame = index;
      beat.beat = frames[index].sent;
      beat.first = (beat.beat == 0) && !frames[index].headless;
      beat.data = frames[index].word[beat.beat];
      if (frames[index].headless)
        frames[index].cut = 1;
      else if (beat.beat == 0) begin
        frames[index].header_cycle = ring_cycle;
        frames[index].header_clk = cycle;
        if (ring_in_reset && ring_cycle >= ring_drop_from)
          frames[index].fwd = 0;
        else if (ring_cycle <= ring_release + 3)
          frames[index].fwd = 2;
        else
          frames[index].fwd = 1;
      end
      if (ring_in_reset && ring_cycle >= ring_drop_from)
        frames[index].cut = 1;
      beat.fwd = frames[index].cut ? 0 : frames[index].fwd;
      frames[index].sent++;

      // a complete accepted write takes effect with its last beat
      if (beat.beat == 3) begin
        frames[index].last_clk = cycle;
        if (!frames[index].cut && frames[index].taken && frames[index].status == ST_ACCEPTED
            && frames[index].word[0][31:28] == OP_WRITE) begin
          if (address_class(OP_WRITE, frames[index].word[1]) != 1 || rst_n) begin
            frames[index].effect = 1;
            write_effect(index);
          end
        end
        if (frames[index].taken && frames[index].status == ST_READY)
          frames[index].effect = 1;
      end
    end
    else begin
      beat.data = $urandom();
      beat.valid = 0;
    end
    beats[slot] = beat;
    ring_in_valid = beat.valid;
    ring_in_first = beat.first;
    ring_in_data = beat.data;
  endfunction

  always @(negedge ring_clk) begin
    if (bench_running) begin
      ring_cycle++;
      if (ring_cycle > 4)
        check_ring_output();
      drive_ring_beat();
    end
    -> ring_tick;
  end

  // ===================================================================
  // Ring access tasks
  // ===================================================================

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(core_tick);
  endtask

  task automatic send_frame(input logic [31:0] w0, input logic [31:0] w1, input logic [31:0] w2,
                            input logic [31:0] w3, input int nbeats, input longint not_before,
                            output int index);
    index = next_frame;
    next_frame = (next_frame + 1) % FRAMES;
    clear_frame(index);
    frames[index].word[0] = w0;
    frames[index].word[1] = w1;
    frames[index].word[2] = w2;
    frames[index].word[3] = w3;
    frames[index].nbeats = nbeats;
    frames[index].not_before = not_before;
    frames[index].bench = 1;
    frame_queue.push_back(index);
  endtask

  task automatic wait_status(int index);
    while (!frames[index].status_seen)
      @(ring_tick);
  endtask

  task automatic wait_done(int index);
    while (!frames[index].done)
      @(ring_tick);
  endtask

  // Write a register, sending the frame again while busy
  task automatic reg_write(input logic [31:0] address, input logic [63:0] value, output int status);
    int index;
    int tries;
    tries = 0;
    do begin
      send_frame(header_word(OP_WRITE, 0), address, value[31:0], value[63:32], 4, 0, index);
      wait_status(index);
      status = frames[index].status;
      tries++;
    end while ((status == ST_BUSY || status == ST_DROPPED) && tries < 200);
    if (tries >= 200)
      fail($sformatf("ring: write to %h never accepted", address));
    wait_done(index);
  endtask

  task automatic reg_write_ok(input logic [31:0] address, input logic [63:0] value);
    int status;
    reg_write(address, value, status);
    if (status != ST_ACCEPTED)
      fail($sformatf("ring: write to %h got status %0d", address, status));
  endtask

  // Read a register with request and return frames
  task automatic reg_read(input logic [31:0] address, output logic [63:0] value, output int status);
    int index;
    int tries;
    int rounds;
    value = 'x;
    rounds = 0;
    forever begin
      tries = 0;
      do begin
        send_frame(header_word(OP_READ, 0), address, $urandom(), $urandom(), 4, 0, index);
        wait_status(index);
        status = frames[index].status;
        tries++;
      end while ((status == ST_BUSY || status == ST_DROPPED) && tries < 200);
      if (status != ST_ACCEPTED) begin
        wait_done(index);
        return;
      end
      tries = 0;
      do begin
        send_frame(header_word(OP_RETURN, 0), $urandom(), $urandom(), $urandom(), 4,
                   ring_cycle + (tries == 0 ? 6 : 0), index);
        wait_done(index);
        status = frames[index].status;
        tries++;
      end while ((status == ST_BUSY || status == ST_DROPPED) && tries < 200);
      if (status == ST_READY) begin
        value = {frames[index].out_word[3], frames[index].out_word[2]};
        return;
      end
      if (status != ST_RETRY || rounds > 200)
        return;
      rounds++;
      wait_ring(20);
    end
  endtask

  // Read and compare against an expected value
  task automatic reg_expect(input logic [31:0] address, input logic [63:0] expected, input string name);
    logic [63:0] value;
    int status;
    reg_read(address, value, status);
    if (status != ST_READY)
      fail($sformatf("ring: read of %s (%h) got status %0d", name, address, status));
    else if (value !== expected)
      fail($sformatf("ring: read of %s (%h) gave %h, expected %h", name, address, value, expected));
  endtask

  // Check a staged word, settling an unsure one
  task automatic check_staged(int lane, int phase);
    logic [63:0] value;
    int status;
    reg_read(ADDR_COEF_STAGED + 4*lane + phase, value, status);
    if (status != ST_READY) begin
      fail($sformatf("ring: read of staged word %0d.%0d got status %0d", lane, phase, status));
      return;
    end

    // refuse a word that was never written
    if (!staged_written[lane][phase]) begin
      fail($sformatf("bench: staged word %0d.%0d read back before any write, its value is not specified", lane, phase));
      return;
    end

    if (staged_unsure[lane][phase]) begin
      if (value !== staged[lane][phase] && value !== staged_other[lane][phase])
        fail($sformatf("ring: staged word %0d.%0d is %h, neither %h nor %h", lane, phase, value,
                       staged[lane][phase], staged_other[lane][phase]));
      staged[lane][phase] = value;
      staged_unsure[lane][phase] = 0;
    end
    else if (value !== staged[lane][phase])
      fail($sformatf("ring: staged word %0d.%0d is %h, expected %h", lane, phase, value, staged[lane][phase]));
  endtask

  // ===================================================================
  // Stimulus tasks
  // ===================================================================

  // Draw a coefficient set: 0 moderate, 1 strong main cursor, 2 full range
  function automatic void random_words(int style, output logic [63:0] words [4]);
    for (int p = 0; p < 4; p++) begin
      words[p] = {$urandom(), $urandom()};
      for (int k = 0; k < TAPS; k++) begin
        int value;
        if (style == 2)
          value = $urandom_range(127) - 64;
        else
          value = $urandom_range(40) - 20;
        if (k == 1 && style != 2)
          value = $urandom_range(1) ? $urandom_range(63, 16) : -int'($urandom_range(64, 16));
        words[p][7*k +: 7] = value[6:0];
      end
    end
  endfunction

  // Write a lane's four staged words
  task automatic write_staged(int lane, logic [63:0] words [4]);
    for (int p = 0; p < 4; p++)
      reg_write_ok(ADDR_COEF_STAGED + 4*lane + p, words[p]);
  endtask

  // Commit a lane once its previous apply has settled
  task automatic commit_lane(int lane);
    wait_until_cycle(commit_high[lane] + 10);
    reg_write_ok(ADDR_COMMIT, 64'(lane));
  endtask

  task automatic load_lane(int lane, logic [63:0] words [4]);
    write_staged(lane, words);
    commit_lane(lane);
  endtask

  // Wait until every apply window has closed
  task automatic settle_applies();
    longint last;
    last = 0;
    for (int lane = 0; lane < 16; lane++)
      if (commit_high[lane] > last)
        last = commit_high[lane];
    wait_until_cycle(last + 12);
  endtask

  // Change LANE_MASK with bubbles on the lanes it changes
  task automatic write_lane_mask(logic [15:0] value);
    logic [15:0] changed;
    int saved [16];
    changed = value ^ mask_model;
    for (int lane = 0; lane < 16; lane++) begin
      saved[lane] = valid_force[lane];
      if (changed[lane])
        valid_force[lane] = 0;
    end
    wait_cycles(10);
    reg_write_ok(ADDR_LANE_MASK, 64'(value));
    wait_cycles(150);
    mask_model = value;
    wait_cycles(4);
    for (int lane = 0; lane < 16; lane++)
      valid_force[lane] = saved[lane];
  endtask

  // Assert the core reset for a given time after the current core tick
  // Move a reset edge off the clock edges
  // A reset pin that changes in the same time step as a clock edge races with the flops that sample it, and the
  // outcome then depends on the simulator's evaluation order, so every reset edge is moved 3 ps away.
  task automatic step_off_clock_edges();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    if ((now_ps - ring_phase_ps) % ring_half_ps == 0 || (now_ps - 100) % period_ps == 0
        || (now_ps - 100) % period_ps == high_ps)
      #(0.003);
  endtask

  task automatic core_reset_pulse(real length_ns, real offset_ns, bit exact = 0);
    if (offset_ns > 0)
      #(offset_ns);
    step_off_clock_edges();
    for (int lane = 0; lane < 16; lane++) begin
      alternate_codes[lane].delete();
      foreach (candidates[lane][i])
        for (int m = 1; m <= 5 + (clk ? 1 : 0); m++)
          alternate_codes[lane].push_back(candidates[lane][i].expected_output(cycle + m));
      alternate_until[lane] = cycle + 5 + (clk ? 1 : 0);
      candidates[lane] = '{candidates[lane][0]};
      candidates[lane][0].core_reset();
      commit_high[lane] = 0;
    end
    core_hold = 1;
    hold_until = FAR;
    rst_n = 0;
    mark_recent_unsure();
    capture_armed = 0;
    core_fall_ring = ring_cycle;
    core_rise_ring = FAR;
    mask_model = 16'hFFFF;
    if (read_kind == READ_CORE && !read_answered)
      read_may_error = 1;
    if (ring_cycle - last_core_accept < 16) begin
      write_lost = 2;
      write_lost_settle = ring_cycle + 8;
    end
    #(length_ns);
    if (exact)
      step_off_clock_edges();
    else
      @(core_tick);
    rst_n = 1;
    core_rise_ring = ring_cycle;
    hold_until = cycle + 40;
  endtask

  // Assert the ring reset for a given time after the current ring tick
  task automatic ring_reset_pulse(real length_ns, bit exact = 0);
    step_off_clock_edges();
    ring_rst_n = 0;
    ring_in_reset = 1;
    mark_recent_unsure();
    // Count a fall after the rising edge in the next cycle
    ring_drop_from = ring_cycle + (ring_clk ? 1 : 0) - 1 + RING_RESET_DELAY;
    progress($sformatf("ring reset asserted in ring cycle %0d", ring_cycle + (ring_clk ? 1 : 0)));
    for (longint driven = ring_cycle - 1; driven <= ring_cycle; driven++)
      if (driven >= ring_drop_from) begin
        int slot;
        slot = int'(driven % 16);
        beats[slot].fwd = 0;
        if (beats[slot].frame >= 0)
          frames[beats[slot].frame].cut = 1;
      end
    read_kind = READ_NONE;
    last_core_accept = -100;
    busy_grace_until = ring_cycle + RING_RESET_DELAY + 1;
    #(length_ns);
    if (exact)
      step_off_clock_edges();
    else
      @(ring_tick);
    ring_rst_n = 1;
    ring_in_reset = 0;
    // Count a release after the rising edge in the next cycle
    ring_release = ring_cycle + (exact && ring_clk ? 1 : 0);

    // Set write lost, as the ring reset does
    write_lost = 1;
  endtask

  // Power-up with both resets
  task automatic start_up(logic [15:0] enables, int percent);
    rst_n = 0;
    ring_rst_n = 0;
    ring_in_reset = 1;
    write_lost = 1;
    scan_en = 0;
    scan_in = '0;
    enable_control = enables;
    mask_model = 16'hFFFF;
    for (int lane = 0; lane < 16; lane++) begin
      valid_percent[lane] = percent;
      valid_force[lane] = -1;
    end
    core_hold = 1;
    hold_until = FAR;
    core_fall_ring = 0;
    core_rise_ring = FAR;
    check_from = 6;
    bench_running = 1;
    #(45.0);
    @(ring_tick);
    ring_rst_n = 1;
    ring_in_reset = 0;
    ring_release = ring_cycle;
    #(3.3);
    @(core_tick);
    rst_n = 1;
    core_rise_ring = ring_cycle;
    hold_until = cycle + 40;
    wait_ring(10);
    fill_percent = 30;
    progress("out of reset");

    // check write lost after power-up, then clear it as a controller does
    reg_expect(ADDR_RING_FLAGS, 64'd1, "RING_FLAGS after power-up");
    clear_write_lost();
  endtask

  // Read the status register and compare its lane bits
  task automatic check_status_lanes(logic [15:0] lanes);
    logic [63:0] value;
    int status;
    reg_read(ADDR_STATUS, value, status);
    if (status != ST_READY)
      fail($sformatf("ring: STATUS read got status %0d", status));
    else if (value[15:0] !== lanes)
      fail($sformatf("ring: STATUS lanes active %h, expected %h", value[15:0], lanes));
  endtask

  // Check an active word, settling an unsure one
  task automatic check_active(int lane, int phase);
    logic [63:0] value;
    int status;
    reg_read(ADDR_COEF_ACTIVE + 4*lane + phase, value, status);
    if (status != ST_READY)
      fail($sformatf("ring: read of active word %0d.%0d got status %0d", lane, phase, status));
    else if (active_unsure[lane]) begin
      if (value !== active_store[lane][phase] && value !== active_other[lane][phase])
        fail($sformatf("ring: active word %0d.%0d is %h, neither %h nor %h", lane, phase, value,
                       active_store[lane][phase], active_other[lane][phase]));
      active_store[lane][phase] = value;
    end
    else if (value !== active_store[lane][phase])
      fail($sformatf("ring: active word %0d.%0d is %h, expected %h", lane, phase, value,
                     active_store[lane][phase]));
  endtask

  // Read back both coefficient sets of a lane
  task automatic check_lane_sets(int lane);
    for (int p = 0; p < 4; p++) begin
      check_active(lane, p);
      check_staged(lane, p);
    end
    active_unsure[lane] = 0;
  endtask

  // ===================================================================
  // Runs
  // ===================================================================

  // Set every lane's valid control
  task automatic force_valid_all(int value);
    for (int lane = 0; lane < 16; lane++)
      valid_force[lane] = value;
  endtask

  // Load random sets into the listed lanes
  task automatic load_lanes(logic [15:0] lanes, int style);
    logic [63:0] words [4];
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane]) begin
        random_words(style < 0 ? $urandom_range(2) : style, words);
        write_staged(lane, words);
      end
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane])
        commit_lane(lane);
    settle_applies();
  endtask

  // Workload: 16 lanes, then 8, then none, for throughput, latency and power
  task automatic test_workload();
    real full_start;
    real full_end;
    real eight_start;
    real eight_end;
    real idle_start;
    real idle_end;
    int latency;
    bit equal;
    start_up(16'hFFFF, 90);

    progress("loading coefficients of all 16 lanes through the ring, lanes enabled with no valid blocks");
    force_valid_all(0);
    bus_quiet = 1;
    load_lanes(16'hFFFF, 1);
    bus_quiet = 0;
    force_valid_all(-1);
    wait_cycles(100);
    check_status_lanes(16'hFFFF);
    check_lane_sets(0);
    check_lane_sets(15);

    // measure the lane latency with one block between bubbles
    progress("measuring the lane latency");
    force_valid_all(0);
    wait_cycles(12);
    for (int lane = 0; lane < 16; lane++)
      latency_seen[lane] = -1;
    latency_start = cycle + 1;
    force_valid_all(1);
    wait_cycles(1);
    force_valid_all(0);
    wait_cycles(20);
    latency = int'(latency_seen[0]);
    equal = 1;
    for (int lane = 0; lane < 16; lane++)
      if (latency_seen[lane] != latency_seen[0])
        equal = 0;
    if (!equal || latency <= 0) begin
      string text;
      text = "lane latency differs between lanes or was not seen:";
      for (int lane = 0; lane < 16; lane++)
        text = {text, $sformatf(" %0d", latency_seen[lane])};
      fail(text);
    end
    latency_start = -1;
    $display("FIGURE lane_latency_cycles %0d", latency);

    // full load
    progress("full load: 16 lanes, every cycle valid");
    force_valid_all(1);
    wait_cycles(10);
    full_start = $realtime;
    counted_codes = 0;
    counted_cycles = 0;
    count_codes = 1;
    fork
      wait_cycles(2000);
      check_status_lanes(16'hFFFF);
    join
    count_codes = 0;
    full_end = $realtime;
    $display("FIGURE codes_per_cycle %0d", counted_codes / counted_cycles);
    if (counted_codes != 1536 * counted_cycles)
      fail($sformatf("throughput %0d codes in %0d cycles", counted_codes, counted_cycles));

    // eight lanes
    progress("eight lanes: lanes 8 to 15 disabled, their buses toggling");
    enable_control = 16'h00FF;
    wait_cycles(10);
    eight_start = $realtime;
    fork
      wait_cycles(2000);
      check_status_lanes(16'h00FF);
    join
    eight_end = $realtime;

    // idle
    progress("idle: every lane disabled, clocks and ring running");
    enable_control = 16'h0000;
    wait_cycles(10);
    idle_start = $realtime;
    fork
      wait_cycles(2000);
      check_status_lanes(16'h0000);
    join
    idle_end = $realtime;

    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    $display("FIGURE eight_start_ns %0.3f", eight_start);
    $display("FIGURE eight_end_ns %0.3f", eight_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // Disable a lane for a gap and enable it with a valid block in its first active cycle
  task automatic bounce_lane(int lane, int gap, bit measure);
    int saved;
    saved = valid_force[lane];
    enable_control[lane] = 0;
    wait_cycles(gap);
    valid_force[lane] = 1;
    rise_cycle[lane] = -1;
    measure_reenable[lane] = measure;
    enable_control[lane] = 1;
    wait_cycles(14);
    if (measure && measure_reenable[lane]) begin
      measure_reenable[lane] = 0;
      fail($sformatf("lane %0d: no code within 14 cycles of re-enable", lane));
    end
    valid_force[lane] = saved;
  endtask

  // Re-enable: gaps, lanes, mask, and lanes disabled through reset
  task automatic test_reenable();
    int lanes [8];
    int gaps [12];
    lanes = '{0, 3, 5, 6, 8, 9, 12, 15};
    gaps = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 17, 33};

    // check DR-7: lane 3 disabled through the power-up reset
    start_up(16'hFFF7, 80);
    progress("loading lanes 0 3 5 6 8 9 12 15 (lane 3 still disabled since reset)");
    load_lanes(16'b1001_0011_0110_1001, 1);
    progress("check DR-7: enabling lane 3, disabled through reset, with its apply pending");
    bounce_lane(3, 1, 1);
    wait_cycles(40);

    // gaps on single lanes with traffic, bus toggling while disabled
    progress("disabling and re-enabling single lanes with gaps of 1 to 33 cycles");
    for (int i = 0; i < 12; i++) begin
      valid_percent[lanes[i % 8]] = 60 + 10 * (i % 5);
      bounce_lane(lanes[i % 8], gaps[i], 1);
      wait_cycles(5 + i);
    end

    // several lanes at once with different gaps
    progress("re-enabling four lanes at once with different gaps");
    fork
      bounce_lane(0, 3, 1);
      bounce_lane(5, 7, 1);
      bounce_lane(9, 2, 1);
      bounce_lane(15, 11, 1);
    join
    wait_cycles(20);

    // every lane at once
    progress("disabling and re-enabling all lanes");
    enable_control = 16'h0000;
    wait_cycles(6);
    force_valid_all(1);
    for (int lane = 0; lane < 16; lane++) begin
      rise_cycle[lane] = -1;
      measure_reenable[lane] = (lane == 0 || lane == 8 || lane == 15);
    end
    enable_control = 16'hFFFF;
    wait_cycles(30);
    force_valid_all(-1);

    // disable through the lane mask, with traffic offered while masked
    progress("disabling lane 6 through LANE_MASK, then enabling it again");
    write_lane_mask(16'hFFBF);
    check_status_lanes(16'hFFBF);
    valid_force[6] = 1;
    wait_cycles(100);
    valid_force[6] = -1;
    write_lane_mask(16'hFFFF);
    wait_cycles(100);
    check_status_lanes(16'hFFFF);

    // check DR-7: a loaded lane disabled through a core reset
    progress("check DR-7: lane 9 disabled through a core reset, enabled after it");
    enable_control[9] = 0;
    wait_cycles(10);
    core_reset_pulse(core_reset_ns, 0.2);
    wait_cycles(60);
    enable_control[9] = 1;
    wait_cycles(100);
    progress("reloading lane 9 after the reset");
    load_lanes(16'h0200, 1);
    bounce_lane(9, 4, 1);
    wait_cycles(60);

    $display("FIGURE reenable_cycles %0d", reenable_worst);
    if (reenable_events < 10)
      fail($sformatf("only %0d re-enable events measured", reenable_events));
  endtask

  // Load the Python model's vectors
  function automatic bit load_vectors();
    for (int i = 0; i < 32; i++)
      vector_coef[i] = 'x;
    for (int i = 0; i < 512; i++) begin
      vector_in[i] = {4'hF, 192'd0};
      vector_out[i] = {576{1'b1}};
    end
    $readmemh("tests/cases/vectors_coef.hex", vector_coef);
    $readmemh("tests/cases/vectors_in.hex", vector_in);
    $readmemh("tests/cases/vectors_out.hex", vector_out);
    for (int i = 0; i < 32; i++)
      if ($isunknown(vector_coef[i]))
        return 0;
    for (int i = 0; i < 512; i++)
      if (vector_in[i][195:193] != 0 || vector_out[i] == {576{1'b1}})
        return 0;
    return 1;
  endfunction

  // Vectors: every case of the Python model on lanes in rotation
  task automatic test_vectors();
    logic [63:0] words [4];
    int rounds;
    if (!load_vectors()) begin
      fail("vectors: tests/cases/vectors_coef.hex, vectors_in.hex or vectors_out.hex missing or short");
      return;
    end
    start_up(16'h0000, 0);
    rounds = 8;
    for (int round = 0; round < rounds; round++) begin
      progress($sformatf("vectors round %0d: lane l replays case (l + %0d) mod 8", round, round));
      bus_quiet = 1;
      for (int lane = 0; lane < 16; lane++) begin
        for (int p = 0; p < 4; p++)
          words[p] = vector_coef[4 * ((lane + round) % 8) + p];
        write_staged(lane, words);
        vector_case[lane] = (lane + round) % 8;
      end
      for (int lane = 0; lane < 16; lane++)
        reg_write_ok(ADDR_COMMIT, 64'(lane));
      settle_applies();
      bus_quiet = 0;

      // enable, then feed line 0 in the first active cycle
      @(core_tick);
      enable_control = 16'hFFFF;
      wait_cycles(2);
      for (int lane = 0; lane < 16; lane++)
        vector_index[lane] = 0;
      wait_cycles(64 + 12);
      enable_control = 16'h0000;
      wait_cycles(4);
    end
    progress($sformatf("%0d lane cycles compared with the Python vectors", vector_checks));
    if (vector_checks != rounds * 16 * 64)
      fail($sformatf("vectors: %0d comparisons, expected %0d", vector_checks, rounds * 16 * 64));
  endtask

  // Whether every candidate of a lane has no apply in progress
  function automatic bit lane_settled(int lane);
    foreach (candidates[lane][i])
      if (candidates[lane][i].apply_state != APPLY_NONE || candidates[lane][i].commit_queued)
        return 0;
    return 1;
  endfunction

  // Random: random sets and targets, bubbles, enables and commits
  task automatic test_random();
    longint finish;
    logic [15:0] enables;
    enables = 16'hFFFF;
    start_up(enables, 80);
    progress("loading random sets into all lanes");
    load_lanes(16'hFFFF, -1);
    finish = cycle + 3500;
    progress("random traffic, enables and commits");
    fork
      // enables
      while (cycle < finish) begin
        int lane;
        wait_cycles($urandom_range(150, 20));
        lane = $urandom_range(15);
        if (enable_control[lane])
          fork
            automatic int chosen = lane;
            automatic int gap = $urandom_range(60, 1);
            bounce_lane(chosen, gap, 0);
          join_none
      end
      // bubbles
      while (cycle < finish) begin
        wait_cycles($urandom_range(200, 50));
        valid_percent[$urandom_range(15)] = $urandom_range(4) * 25;
      end
      // commits and read-backs
      while (cycle < finish - 300) begin
        int lane;
        logic [63:0] words [4];
        lane = $urandom_range(15);
        random_words($urandom_range(2), words);
        for (int p = 0; p < 4; p++)
          if ($urandom_range(2) != 0 || p == 0)
            reg_write_ok(ADDR_COEF_STAGED + 4*lane + p, words[p]);
        wait_until_cycle(commit_high[lane] + 10);
        for (int wait_count = 0; wait_count < 40 && !lane_settled(lane); wait_count++)
          wait_cycles(10);
        if (lane_settled(lane))
          reg_write_ok(ADDR_COMMIT, 64'(lane));
        if ($urandom_range(3) == 0) begin
          int phase;
          phase = $urandom_range(3);
          wait_until_cycle(commit_high[lane] + 10);
          check_active(lane, phase);
          check_staged(lane, phase);
        end
      end
    join
    wait_cycles(80);
  endtask

  // Write one staged word and track it
  task automatic stage_word(int lane, int phase, logic [63:0] word);
    reg_write_ok(ADDR_COEF_STAGED + 4*lane + phase, word);
  endtask

  // Stage a new target and a phase-3 main cursor of the other sign
  task automatic stage_target_change(int lane);
    logic [63:0] word;
    int main_cursor;
    word = staged[lane][0];
    word[63:62] = word[63:62] + 2'(1 + $urandom_range(2));
    stage_word(lane, 0, word);
    word = staged[lane][3];
    main_cursor = (coefficient(word, 1) >= 0) ? -48 : 48;
    word[13:7] = main_cursor[6:0];
    stage_word(lane, 3, word);
  endtask

  // Commit a lane while toggling it, so that every block its apply tags is dropped
  task automatic commit_with_dropped_tags(int lane);
    commit_lane(lane);
    while (cycle < commit_high[lane] + 6) begin
      enable_control[lane] = 1;
      wait_cycles(1);
      enable_control[lane] = 0;
      wait_cycles(2);
    end
  endtask

  // Check that the old set stays in use between a commit's cancel and its apply
  // The previous commit's tagged blocks were all dropped, so the tile's shadow words hold a set that never became
  // active, and its apply waits for a block. The next commit's cancel drops that apply. Blocks accepted after the
  // cancel and before the new apply must use the old active set, with its own target, in the precoder and the FFE.
  // The bench cannot see the cancel, so the lane is enabled a few cycles before the apply delay that a commit of the
  // same lane showed, and a trial counts only if every surviving model candidate accepted a block in that gap.
  task automatic check_cancel_after_dropped_tags(int lane);
    longint apply_delay;
    longint enable_cycle;
    int errors_before;
    int landed;
    bit hit;
    string outcome;

    // Measure the apply delay with the lane running
    progress($sformatf("check cancel after dropped tags: measuring the apply delay of lane %0d", lane));
    valid_force[lane] = 1;
    enable_control[lane] = 1;
    stage_target_change(lane);
    commit_lane(lane);
    wait_until_cycle(commit_high[lane] + 12);
    apply_delay = candidates[lane][0].tag_cycle - 1 - commit_frame_cycle[lane];
    foreach (candidates[lane][i])
      if (candidates[lane][i].tag_cycle != candidates[lane][0].tag_cycle)
        fail($sformatf("check cancel after dropped tags: lane %0d apply tag not resolved", lane));
    progress($sformatf("lane %0d: apply in the tile %0d cycles after the commit frame", lane, apply_delay));

    // Enable the lane 3, 6 and 9 cycles before the expected apply
    errors_before = errors;
    landed = 0;
    for (int trial = 1; trial <= 3; trial++) begin
      stage_target_change(lane);
      commit_with_dropped_tags(lane);
      wait_cycles(10);
      foreach (candidates[lane][i])
        candidates[lane][i].cancelled_blocks = 0;
      commit_lane(lane);
      enable_cycle = commit_frame_cycle[lane] + apply_delay - 3 * trial;
      if (cycle + 2 > enable_cycle)
        fail($sformatf("check cancel after dropped tags: enable of lane %0d due in cycle %0d, which has passed",
                       lane, enable_cycle));
      wait_until_cycle(enable_cycle - 2);
      enable_control[lane] = 1;
      wait_until_cycle(commit_high[lane] + 20);
      hit = 1;
      foreach (candidates[lane][i])
        if (candidates[lane][i].cancelled_blocks == 0)
          hit = 0;
      landed += hit;
      if (hit)
        outcome = "blocks accepted between cancel and apply";
      else
        outcome = "no block in the gap";
      progress($sformatf("lane %0d active from cycle %0d, %0d cycles before the expected apply: %s", lane,
                         enable_cycle, 3 * trial, outcome));
    end
    valid_force[lane] = -1;
    if (landed == 0)
      fail($sformatf("check cancel after dropped tags: no trial enabled lane %0d between the cancel and the apply",
                     lane));
    if (errors > errors_before)
      fail($sformatf("check cancel after dropped tags: lane %0d left the old set or its target before the new apply",
                     lane));
  endtask

  // Check that the set of a one-block apply stays in use after the next commit's cancel
  // A commit is applied to a single block, and the lane stays active with no valid block until shortly before the
  // next commit's apply. That block made the new set and its target active, so blocks accepted after the next
  // commit's cancel and before its apply must use the new set with its own target, not the target of the set
  // before it. The loader sends the four shadow writes at least 5 cycles after the cancel and the apply after them
  // (interface specification, section Configuration chain), so the cancel is in the tile's chain register at least
  // 9 cycles before the apply, and at least 10 cycles before the block that the apply tags: a block accepted in the
  // 9 cycles before the tagged block came after the cancel. The bench cannot see the cancel, so pcs_valid rises 2, 5
  // and 8 cycles before the tagged block that the apply delay of a commit of the same lane predicts, and stays high.
  // A trial counts only if pcs_valid rose within the 9 cycles before the tagged block, and the check fails when no
  // trial does.
  task automatic check_target_after_lone_tag(int lane);
    longint apply_delay;
    longint lone_cycle;
    longint rise_cycle_valid;
    longint next_tag;
    longint frame_before;
    int errors_before;
    int landed;
    bit hit;
    string outcome;

    // Measure the apply delay with the lane running
    progress($sformatf("check target after a lone tagged block: measuring the apply delay of lane %0d", lane));
    valid_force[lane] = 1;
    enable_control[lane] = 1;
    stage_target_change(lane);
    commit_lane(lane);
    wait_until_cycle(commit_high[lane] + 12);
    apply_delay = candidates[lane][0].tag_cycle - 1 - commit_frame_cycle[lane];
    foreach (candidates[lane][i])
      if (candidates[lane][i].tag_cycle != candidates[lane][0].tag_cycle)
        fail($sformatf("check target after a lone tagged block: lane %0d apply tag not resolved", lane));
    progress($sformatf("lane %0d: apply in the tile %0d cycles after the commit frame", lane, apply_delay));

    errors_before = errors;
    landed = 0;
    for (int trial = 1; trial <= 3; trial++) begin
      // Apply a new target to exactly one block, after the apply has surely reached the tile
      valid_force[lane] = 0;
      stage_target_change(lane);
      commit_lane(lane);
      wait_until_cycle(commit_high[lane] + 2);
      lone_cycle = cycle + 1;
      valid_force[lane] = 1;
      wait_cycles(1);
      valid_force[lane] = 0;
      wait_cycles(8);
      foreach (candidates[lane][i])
        if (candidates[lane][i].apply_state != APPLY_NONE || candidates[lane][i].tag_cycle != lone_cycle)
          fail($sformatf("check target after a lone tagged block: lane %0d did not tag the block of cycle %0d",
                         lane, lone_cycle));

      // Commit another set, and start the blocks shortly before its expected apply
      // The commit's write runs beside this task, since its frame returns too late for the earliest trial.
      stage_target_change(lane);
      wait_until_cycle(commit_high[lane] + 10);
      frame_before = commit_frame_cycle[lane];
      fork
        automatic int chosen = lane;
        reg_write_ok(ADDR_COMMIT, 64'(chosen));
      join_none
      while (commit_frame_cycle[lane] == frame_before)
        @(core_tick);
      rise_cycle_valid = commit_frame_cycle[lane] + apply_delay + 1 - (3 * trial - 1);
      if (cycle + 2 > rise_cycle_valid)
        fail($sformatf("check target after a lone tagged block: blocks of lane %0d due in cycle %0d, which has passed",
                       lane, rise_cycle_valid));
      wait_until_cycle(rise_cycle_valid - 1);
      valid_force[lane] = 1;
      wait_until_cycle(commit_high[lane] + 20);
      next_tag = candidates[lane][0].tag_cycle;
      foreach (candidates[lane][i])
        if (candidates[lane][i].apply_state != APPLY_NONE || candidates[lane][i].tag_cycle != next_tag)
          fail($sformatf("check target after a lone tagged block: lane %0d apply tag not resolved", lane));
      hit = (rise_cycle_valid <= next_tag - 1) && (rise_cycle_valid >= next_tag - 9);
      landed += hit;
      if (hit)
        outcome = $sformatf("%0d blocks accepted before the tagged block of cycle %0d", next_tag - rise_cycle_valid,
                            next_tag);
      else
        outcome = $sformatf("the tagged block of cycle %0d lies outside the trial's 9 cycles", next_tag);
      progress($sformatf("lane %0d: lone tagged block in cycle %0d, blocks from cycle %0d, %0d cycles before %s: %s",
                         lane, lone_cycle, rise_cycle_valid, 3 * trial - 1, "the expected apply", outcome));
    end
    valid_force[lane] = -1;
    if (errors > errors_before)
      fail($sformatf("check target after a lone tagged block: lane %0d left the set of its one-block apply %s",
                     lane, "before the next apply"));
    if (landed == 0)
      fail($sformatf("check target after a lone tagged block: %s lane %0d blocks between the cancel and the apply",
                     "no trial gave", lane));
  endtask

  // Commit: every change of t, partial rewrite, disable in the window, commit behind commit
  task automatic test_commit();
    int target_order [13];
    int lanes [4];
    logic [63:0] words [4];
    logic [15:0] saved_enables;
    target_order = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
    lanes = '{0, 5, 10, 15};
    start_up(16'b1000_1100_1010_0101, 100);

    // check DR-1: every change of t in mid-traffic
    progress("check DR-1: commits in mid-traffic through every change of t");
    for (int step = 0; step < 13; step++) begin
      for (int j = 0; j < 4; j++) begin
        int target;
        target = target_order[(step + 3 * j) % 13];
        random_words(1, words);
        words[0][63:62] = target[1:0];
        if (step == 0)
          write_staged(lanes[j], words);
        else begin
          int other;
          other = 1 + $urandom_range(2);
          stage_word(lanes[j], 0, words[0]);
          stage_word(lanes[j], other, words[other]);
        end
      end
      for (int j = 0; j < 4; j++)
        reg_write_ok(ADDR_COMMIT, 64'(lanes[j]));
      settle_applies();
      progress($sformatf("t step %0d done: lanes 0 5 10 15 at t %0d %0d %0d %0d", step,
                         target_order[step % 13], target_order[(step + 3) % 13], target_order[(step + 6) % 13],
                         target_order[(step + 9) % 13]));
    end

    // check DR-4: rewrite one staged phase word and commit
    progress("check DR-4: rewriting staged phase 2 of lane 2 and committing");
    load_lanes(16'h0004, 1);
    random_words(1, words);
    stage_word(2, 2, words[2]);
    commit_lane(2);
    settle_applies();
    wait_cycles(50);
    check_lane_sets(2);

    // check DR-15: tagged blocks dropped by a disable inside the apply window
    progress("DR-15: lane 7 toggled inside the apply window so every tagged block is dropped");
    load_lanes(16'h0080, 1);
    random_words(1, words);
    words[0][63:62] = active_store[7][0][63:62] + 2'd1;
    write_staged(7, words);
    commit_lane(7);
    while (cycle < commit_high[7] + 6) begin
      enable_control[7] = 1;
      wait_cycles(1);
      enable_control[7] = 0;
      wait_cycles(2);
    end
    enable_control[7] = 1;
    wait_cycles(60);
    if (!lane_settled(7))
      fail("DR-15: lane 7 still has an apply pending after re-enable");
    progress("DR-15: lane 7 disabled once in the middle of the apply window");
    random_words(1, words);
    words[0][63:62] = active_store[7][0][63:62] + 2'd3;
    write_staged(7, words);
    commit_lane(7);
    wait_cycles(40);
    enable_control[7] = 0;
    wait_cycles(20);
    enable_control[7] = 1;
    wait_until_cycle(commit_high[7] + 20);
    wait_cycles(40);

    // check DR-16: a second commit while the first apply waits for a valid block
    progress("DR-16: second commit of lane 11 while its first apply waits with pcs_valid low");
    load_lanes(16'h0800, 1);
    valid_force[11] = 0;
    wait_cycles(10);
    random_words(1, words);
    words[0][63:62] = 2'd3;
    write_staged(11, words);
    reg_write_ok(ADDR_COMMIT, 64'd11);
    random_words(1, words);
    words[0][63:62] = 2'd1;
    write_staged(11, words);
    reg_write_ok(ADDR_COMMIT, 64'd11);
    wait_until_cycle(commit_high[11] + 10);
    valid_force[11] = -1;
    wait_cycles(100);
    check_lane_sets(11);
    check_lane_sets(7);

    // check apply kept through a disable
    // Every apply reaches its lane while the lane is active with pcs_valid low, so no block is tagged when the lane
    // is disabled. The apply must stay pending and tag the first valid block after the lane is enabled again.
    progress("every lane disabled and enabled while its apply waits for a valid block");
    saved_enables = enable_control;
    force_valid_all(0);
    enable_control = 16'hFFFF;
    wait_cycles(10);
    for (int lane = 0; lane < 16; lane++) begin
      random_words(1, words);
      words[0][63:62] = active_written[lane] ? active_store[lane][0][63:62] + 2'd2 : 2'd2;
      write_staged(lane, words);
    end
    for (int lane = 0; lane < 16; lane++)
      commit_lane(lane);
    settle_applies();
    for (int lane = 0; lane < 16; lane++)
      if (lane_settled(lane))
        fail($sformatf("apply through a disable: lane %0d has no apply pending before the disable", lane));
    enable_control = 16'h0000;
    wait_cycles(20);
    enable_control = 16'hFFFF;
    wait_cycles(6);
    force_valid_all(-1);
    wait_cycles(60);
    for (int lane = 0; lane < 16; lane++)
      if (!lane_settled(lane))
        fail($sformatf("apply through a disable: lane %0d still has an apply pending after re-enable", lane));
    enable_control = saved_enables;
    check_lane_sets(5);

    // check cancel after dropped tags
    check_cancel_after_dropped_tags(0);
    check_lane_sets(0);

    // check target after a lone tagged block, in every lane
    for (int lane = 0; lane < 16; lane++)
      check_target_after_lone_tag(lane);
    check_lane_sets(0);
    check_lane_sets(15);
  endtask

  // Send a frame and wait for it to leave
  task automatic frame_now(logic [31:0] w0, logic [31:0] w1, logic [63:0] data, output int index);
    send_frame(w0, w1, data[31:0], data[63:32], 4, 0, index);
    wait_done(index);
  endtask

  // Send a frame that must come back with a given status
  task automatic expect_status(logic [31:0] w0, logic [31:0] w1, logic [63:0] data, int status, string name);
    int index;
    frame_now(w0, w1, data, index);
    if (frames[index].status != status)
      fail($sformatf("ring: %s got status %0d, expected %0d", name, frames[index].status, status));
  endtask

  // Find the capture start that explains the entries read back
  function automatic int match_capture(int lane, int window, logic [63:0] entries [512], int count,
                                       longint arm_clk, output longint start, input int first_entry = 0);
    int best;
    best = -1;
    start = -1;
    for (longint first = record_base; first <= arm_clk + 100; first++) begin
      int good;
      good = 0;
      for (int e = 0; e < count; e++) begin
        bit entry_ok;
        longint index;
        entry_ok = 1;
        index = first + first_entry + e - record_base;
        if (index < 0 || index + 7 >= 1024)
          entry_ok = 0;
        else
          for (int h = 0; h < 2; h++)
            for (int j = 0; j < 8; j++) begin
              int symbol;
              logic [7:0] pair;
              symbol = 16 * window + 8 * h + j;
              if (window >= 6) begin
                if (entries[2*e + h] != 0)
                  entry_ok = 0;
              end
              else begin
                if (record_accepted[index] && entries[2*e + h][2*j +: 2] != record_data[index][2*symbol +: 2])
                  entry_ok = 0;
                if (entries[2*e + h][16 + 6*j +: 6] != record_codes[index + 7][6*symbol +: 6])
                  entry_ok = 0;
              end
            end
        if (!entry_ok)
          break;
        good++;
      end
      if (good > best) begin
        best = good;
        start = first;
      end
    end
    return best;
  endfunction

  // Find where the symbols and the codes of a capture come from, apart
  function automatic void diagnose_capture(int window, logic [63:0] entries [512], int count);
    int best_symbols;
    int best_codes;
    longint symbol_start;
    longint code_start;
    best_symbols = -1;
    best_codes = -1;
    for (longint first = record_base; first < record_base + 1024 - count - 8; first++) begin
      int symbols_good;
      int codes_good;
      symbols_good = 0;
      codes_good = 0;
      for (int e = 0; e < count; e++) begin
        bit symbols_ok;
        bit codes_ok;
        longint index;
        index = first + e - record_base;
        symbols_ok = record_accepted[index];
        codes_ok = 1;
        for (int h = 0; h < 2; h++)
          for (int j = 0; j < 8; j++) begin
            int symbol;
            symbol = 16 * window + 8 * h + j;
            if (entries[2*e + h][2*j +: 2] != record_data[index][2*symbol +: 2])
              symbols_ok = 0;
            if (entries[2*e + h][16 + 6*j +: 6] != record_codes[index][6*symbol +: 6])
              codes_ok = 0;
          end
        symbols_good += symbols_ok;
        codes_good += codes_ok;
      end
      if (symbols_good > best_symbols) begin
        best_symbols = symbols_good;
        symbol_start = first;
      end
      if (codes_good > best_codes) begin
        best_codes = codes_good;
        code_start = first;
      end
    end
    progress($sformatf("capture diagnosis: symbols best from cycle %0d (%0d entries), codes best from cycle %0d (%0d entries), arm at %0d",
                       symbol_start, best_symbols, code_start, best_codes, capture_arm_clk));
  endfunction

  // Arm a capture, read back entries and match them with the record, optionally committing a lane meanwhile
  task automatic capture_and_check(int lane, int window, int entries_read, int first_entry = 0,
                                   int commit_during = -1);
    logic [63:0] entries [512];
    longint arm_clk;
    longint start;
    int matched;
    int status;
    int count;
    logic [15:0] saved_enables;
    int returns [512];
    int previous;
    int saved_fill;
    progress($sformatf("capture of lane %0d window %0d, reading back entries %0d to %0d", lane, window, first_entry,
                       first_entry + entries_read - 1));
    record_lane = lane;
    record_base = cycle + 1;
    recording = 1;
    reg_write_ok(ADDR_CAPTURE, 64'(lane) | (64'(window) << 4));
    arm_clk = capture_arm_clk;

    // commit behind the arm, so that its messages pass the tiles while the capture writes
    if (commit_during >= 0) begin
      reg_write_ok(ADDR_COMMIT, 64'(commit_during));
      progress($sformatf("lane %0d committed during the capture, arm + %0d cycles", commit_during,
                         cycle - arm_clk));
      if (cycle - arm_clk > 150)
        fail("capture: the commit came too late for its messages to meet the capture");
    end
    wait_until_cycle(arm_clk + 80 + 256 + 20);
    recording = 0;
    saved_enables = enable_control;
    enable_control = '0;
    bus_quiet = 1;
    saved_fill = fill_percent;
    fill_percent = 0;
    previous = -1;
    reg_expect(ADDR_CAPTURE, 64'(lane) | (64'(window) << 4), "CAPTURE after the capture");
    count = 0;
    // Send each read request right behind the last read return, collecting the data later
    for (int e = 0; e < entries_read; e++) begin
      for (int h = 0; h < 2; h++) begin
        int request;
        int tries;
        tries = 0;
        do begin
          send_frame(header_word(OP_READ, 0), ADDR_CAPTURE_DATA + 2*(first_entry + e) + h, 0, 0, 4, 0, request);
          if (previous >= 0) begin
            wait_done(returns[previous]);
            entries[previous] = {frames[returns[previous]].out_word[3], frames[returns[previous]].out_word[2]};
            previous = -1;
          end
          wait_status(request);
          tries++;
        end while (frames[request].status == ST_BUSY && tries < 50);
        tries = 0;
        do begin
          send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4,
                     tries == 0 ? frames[request].header_cycle + 8 : 0, returns[2*e + h]);
          wait_status(returns[2*e + h]);
          tries++;
        end while (frames[returns[2*e + h]].status == ST_BUSY && tries < 50);
        if (frames[returns[2*e + h]].status != ST_READY)
          fail($sformatf("capture: read of entry %0d half %0d got status %0d", first_entry + e, h,
                         frames[returns[2*e + h]].status));
        previous = 2*e + h;
      end
      count++;
    end
    wait_done(returns[previous]);
    entries[previous] = {frames[returns[previous]].out_word[3], frames[returns[previous]].out_word[2]};
    fill_percent = saved_fill;
    enable_control = saved_enables;
    bus_quiet = 0;
    matched = match_capture(lane, window, entries, count, arm_clk, start, first_entry);
    if (matched != count) begin
      fail($sformatf("check DR-12: capture of lane %0d window %0d: only entries %0d to %0d pair symbols with their codes",
                     lane, window, first_entry, first_entry + matched - 1));
      diagnose_capture(window, entries, count);
    end
    else
      progress($sformatf("capture of lane %0d window %0d matches from clk cycle %0d (arm + %0d)", lane, window,
                         start, start - arm_clk));
  endtask

  // Capture: lanes 0, 7, 8, 9 and 15 with several windows
  task automatic test_capture();
    logic [63:0] words [4];
    start_up(16'b1000_0001_1000_0001, 85);
    progress("loading lanes 0 7 8 15");
    load_lanes(16'b1000_0001_1000_0001, 1);

    // check DR-12: first entry and every later one, lanes at both ends and next to the top
    capture_and_check(0, 0, 256);
    capture_and_check(15, 5, 256);
    capture_and_check(8, 2, 256);
    capture_and_check(0, 3, 24);
    capture_and_check(7, 4, 24);
    capture_and_check(15, 6, 4);

    // check window held through configuration traffic
    // Lane 8 is committed while lane 9 is captured. Every word of the commit has bits 2:0 unlike the window, so a tile
    // that took its window from a message other than a capture select sends the wrong symbols and codes.
    progress("capture of lane 9 with lane 8 committed during it");
    enable_control[9] = 1;
    load_lanes(16'h0200, 1);
    random_words(1, words);
    for (int p = 0; p < 4; p++)
      words[p][2:0] = 3'd4;
    write_staged(8, words);
    wait_until_cycle(commit_high[8] + 10);
    capture_and_check(9, 1, 128, 128, 8);
    check_lane_sets(8);
  endtask

  // Ring: hop counts, status, spacing, errors, cut frames, retry
  task automatic test_ring();
    int index;
    int ids [8];
    int status;
    logic [63:0] value;
    logic [63:0] words [4];
    
    longint base;
    start_up(16'h0003, 80);
    progress("loading lanes 0 and 1");
    load_lanes(16'h0003, 1);
    fill_percent = 0;

    // check DR-2: hop count and status of frames taken and passed
    progress("check DR-2: frames at every hop count and operation");
    for (int hop = 0; hop < 32; hop++) begin
      logic [31:0] w0;
      w0 = $urandom();
      w0[4:0] = hop[4:0];
      if (hop == 0)
        w0[31:28] = 4'd0;
      send_frame(w0, $urandom(), $urandom(), $urandom(), 4, 0, index);
    end
    for (int op = 3; op < 16; op++) begin
      logic [31:0] w0;
      w0 = $urandom();
      w0[31:28] = op[3:0];
      w0[4:0] = 0;
      send_frame(w0, $urandom(), $urandom(), $urandom(), 4, 0, index);
    end
    wait_done(index);

    // undecoded addresses, read-only writes and reserved operations
    progress("error status: undecoded addresses, read-only writes, reads of COMMIT, reserved operations");

    // write every staged word of lane 4
    // The coefficient store is not initialized, so a busy write below can only be seen against a written word.
    for (int p = 0; p < 4; p++)
      reg_write_ok(ADDR_COEF_STAGED + 4*4 + p, 64'h0123_4567_89AB_CDEF ^ 64'(p));
    foreach (words[p])
      words[p] = 0;
    expect_status(header_word(OP_WRITE, 0), 32'h8000_0050, 64'd5, ST_ERROR, "write to 0x80000050");
    expect_status(header_word(OP_WRITE, 0), 32'h0001_0050, 64'd5, ST_ERROR, "write to 0x00010050");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0080, 64'd5, ST_ERROR, "write to 0x080");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0104, 64'd5, ST_ERROR, "write to 0x104");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0181, 64'd5, ST_ERROR, "write to 0x181");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0400, 64'd5, ST_ERROR, "write to 0x400");
    expect_status(header_word(OP_WRITE, 0), 32'hFFFF_FFFF, 64'd5, ST_ERROR, "write to 0xFFFFFFFF");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0010, 64'd5, ST_ERROR, "write to COEF_ACTIVE");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0103, 64'd5, ST_ERROR, "write to STATUS");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_0200, 64'd5, ST_ERROR, "write to CAPTURE_DATA");
    expect_status(header_word(OP_WRITE, 0), 32'h0000_03FF, 64'd5, ST_ERROR, "write to CAPTURE_DATA end");
    expect_status(header_word(OP_READ, 0), 32'h0000_0100, 64'd0, ST_ERROR, "read of COMMIT");
    expect_status(header_word(OP_READ, 0), 32'h0000_0104, 64'd0, ST_ERROR, "read of 0x104");
    expect_status(header_word(OP_READ, 0), 32'h0000_0400, 64'd0, ST_ERROR, "read of 0x400");
    expect_status(header_word(OP_READ, 0), 32'h0000_017F, 64'd0, ST_ERROR, "read of 0x17F");
    for (int op = 4; op < 16; op++)
      expect_status(header_word(op, 0), 32'h0000_0040, 64'd0, ST_ERROR, $sformatf("reserved operation %0d", op));
    check_staged(4, 0);

    // check DR-3: back-to-back writes, each carried out or marked busy
    progress("check DR-3: four writes back to back, then read back");
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++)
        send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*4 + p, $urandom(), $urandom(), 4, 0, ids[p]);
      wait_done(ids[3]);
      for (int p = 0; p < 4; p++)
        if (frames[ids[p]].status != ST_ACCEPTED && frames[ids[p]].status != ST_BUSY)
          fail($sformatf("check DR-3: back-to-back write %0d got status %0d", p, frames[ids[p]].status));
      progress($sformatf("back-to-back write statuses %0d %0d %0d %0d", frames[ids[0]].status,
                         frames[ids[1]].status, frames[ids[2]].status, frames[ids[3]].status));
      wait_ring(16);
      for (int p = 0; p < 4; p++)
        check_staged(4, p);
    end

    // back-to-back reads: request and returns in consecutive frames
    progress("check DR-3: read request followed by read returns back to back");
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*4 + 1, 0, 0, 4, 0, ids[0]);
    for (int k = 1; k < 6; k++)
      send_frame(header_word(OP_RETURN, 0), 0, $urandom(), $urandom(), 4, 0, ids[k]);
    wait_done(ids[5]);
    if (frames[ids[5]].status != ST_READY
        || {frames[ids[5]].out_word[3], frames[ids[5]].out_word[2]} != staged[4][1])
      fail($sformatf("check DR-3: read return 5 frames after the request: status %0d data %h, expected %h",
                     frames[ids[5]].status, {frames[ids[5]].out_word[3], frames[ids[5]].out_word[2]}, staged[4][1]));
    progress("check DR-3: two read requests back to back, the return answers the last accepted one");
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*4 + 2, 0, 0, 4, 0, ids[0]);
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*4 + 3, 0, 0, 4, 0, ids[1]);
    wait_done(ids[1]);
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, ring_cycle + 16, ids[2]);
    wait_done(ids[2]);
    value = {frames[ids[2]].out_word[3], frames[ids[2]].out_word[2]};
    if (frames[ids[2]].status != ST_READY)
      fail($sformatf("check DR-3: read return after two requests got status %0d", frames[ids[2]].status));
    else if (value != (frames[ids[1]].status == ST_ACCEPTED ? staged[4][3] : staged[4][2]))
      fail($sformatf("check DR-3: read return after two requests gave %h", value));

    // stated spacing never gives busy
    progress("accesses at the stated spacing of 16 ring cycles");
    wait_ring(20);
    base = ring_cycle + 2;
    random_words(1, words);
    for (int p = 0; p < 4; p++)
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*1 + p, words[p][31:0], words[p][63:32], 4,
                 base + 16 * p, ids[p]);
    send_frame(header_word(OP_WRITE, 0), ADDR_COMMIT, 1, 0, 4, base + 64, ids[4]);
    send_frame(header_word(OP_READ, 0), ADDR_COEF_ACTIVE + 4*1 + 0, 0, 0, 4, base + 80, ids[5]);
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, base + 96, ids[6]);
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*1 + 3, 0, 0, 4, base + 112, ids[7]);
    wait_done(ids[7]);
    for (int k = 0; k < 8; k++)
      if (frames[ids[k]].status != (k == 6 ? ST_READY : ST_ACCEPTED))
        fail($sformatf("spacing: access %0d at 16-cycle spacing got status %0d", k, frames[ids[k]].status));
    if ({frames[ids[6]].out_word[3], frames[ids[6]].out_word[2]} != words[0])
      fail("spacing: read of COEF_ACTIVE after a commit did not return the new word");
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, ring_cycle + 16, index);
    wait_done(index);
    if (frames[index].status != ST_READY || {frames[index].out_word[3], frames[index].out_word[2]} != words[3])
      fail("spacing: read return 16 cycles after the request was not ready with the staged word");
    settle_applies();

    // check RING_FLAGS write at the stated spacing
    // Every RING_FLAGS write follows a core access by 16 ring cycles and must be accepted, although a RING_FLAGS
    // write right behind a core access comes back busy.
    progress("check RING_FLAGS write at the stated spacing: 16 ring cycles after a staged write, a commit, a read and a LANE_MASK write");
    wait_ring(20);
    base = ring_cycle + 2;
    random_words(1, words);
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*1 + 2, words[2][31:0], words[2][63:32], 4, base,
               ids[0]);
    send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, base + 16, ids[1]);
    send_frame(header_word(OP_WRITE, 0), ADDR_COMMIT, 1, 0, 4, base + 32, ids[2]);
    send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, base + 48, ids[3]);
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*1 + 2, 0, 0, 4, base + 64, ids[4]);
    send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, base + 80, ids[5]);
    send_frame(header_word(OP_WRITE, 0), ADDR_LANE_MASK, 32'hFFFF, 0, 4, base + 96, ids[6]);
    send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, base + 112, ids[7]);
    wait_done(ids[7]);
    for (int k = 1; k < 8; k++)
      if (frames[ids[k]].header_cycle - frames[ids[k - 1]].header_cycle != 16)
        fail($sformatf("bench: spacing frame %0d left %0d ring cycles after the one before", k,
                       frames[ids[k]].header_cycle - frames[ids[k - 1]].header_cycle));
    for (int k = 0; k < 8; k++)
      if (frames[ids[k]].status != ST_ACCEPTED)
        fail($sformatf("check RING_FLAGS write at the stated spacing: %s sent %0d ring cycles after the first got status %0d",
                       k % 2 == 1 ? "RING_FLAGS write" : "core access", 16 * k, frames[ids[k]].status));
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, 0, index);
    wait_done(index);
    if (frames[index].status != ST_READY || {frames[index].out_word[3], frames[index].out_word[2]} != words[2])
      fail("check RING_FLAGS write at the stated spacing: read of the staged word was not ready with it");
    settle_applies();

    // register access details
    progress("RING_FLAGS, LANE_MASK, CAPTURE and STATUS");
    reg_expect(ADDR_RING_FLAGS, 64'd0, "RING_FLAGS");
    reg_write_ok(ADDR_RING_FLAGS, 64'd1);
    reg_expect(ADDR_LANE_MASK, 64'hFFFF, "LANE_MASK");
    write_lane_mask(16'h5FF3);
    reg_expect(ADDR_LANE_MASK, 64'h5FF3, "LANE_MASK");
    check_status_lanes(16'h0003);
    write_lane_mask(16'hFFFF);
    reg_read(ADDR_STATUS, value, status);
    if (status != ST_READY || value[17:16] != 0)
      fail($sformatf("STATUS busy bits %b while idle", value[17:16]));

    // a frame cut short is not carried out
    progress("frames ended early by a gap, by a new header, and beats with no header");
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*4, 32'hDEAD_0001, 32'hDEAD_0002, 3, 0, index);
    wait_done(index);
    wait_ring(3);
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*4 + 1, 32'hDEAD_0003, 32'hDEAD_0004, 2, 0, ids[0]);
    send_frame(header_word(OP_WRITE, 9), ADDR_COEF_STAGED + 4*4 + 2, 32'hDEAD_0005, 32'hDEAD_0006, 4, 0, ids[1]);
    send_frame(header_word(OP_WRITE, 0), ADDR_LANE_MASK, 0, 0, 4, 0, ids[2]);
    frames[ids[2]].headless = 1;
    send_frame(header_word(OP_WRITE, 0), ADDR_LANE_MASK, 0, 0, 2, 0, ids[3]);
    wait_done(ids[3]);
    wait_ring(20);
    for (int p = 0; p < 4; p++)
      check_staged(4, p);

    // taken frames overwrite status and bit 23 in place
    progress("taken frames arriving with status and bit 23 set");
    begin
      logic [31:0] w0;
      w0 = $urandom();
      w0[31:28] = OP_READ;
      w0[4:0] = 0;
      w0[27:23] = 5'b10111;
      send_frame(w0, ADDR_STATUS, 0, 0, 4, 0, index);
      wait_done(index);
      w0[31:28] = OP_RETURN;
      send_frame(w0, 0, 0, 0, 4, ring_cycle + 16, index);
      wait_done(index);
    end

    // check DR-18: read of CAPTURE_DATA while a capture runs
    progress("DR-18: read of CAPTURE_DATA while a capture runs gives retry, then succeeds");
    record_lane = 0;
    record_base = cycle + 1;
    recording = 1;
    reg_write_ok(ADDR_CAPTURE, 64'h10);
    wait_cycles(60);
    reg_expect(ADDR_CAPTURE, 64'h8000_0010, "CAPTURE while running");
    send_frame(header_word(OP_READ, 0), ADDR_CAPTURE_DATA + 10, 0, 0, 4, 0, ids[0]);
    wait_done(ids[0]);
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, ring_cycle + 16, ids[1]);
    wait_done(ids[1]);
    if (frames[ids[0]].status != ST_ACCEPTED || frames[ids[1]].status != ST_RETRY)
      fail($sformatf("DR-18: read during capture: request status %0d, return status %0d",
                     frames[ids[0]].status, frames[ids[1]].status));
    wait_until_cycle(capture_arm_clk + 80 + 256 + 10);
    recording = 0;
    begin
      logic [63:0] entries [512];
      longint start;
      for (int e = 0; e < 8; e++)
        for (int h = 0; h < 2; h++) begin
          reg_read(ADDR_CAPTURE_DATA + 2*e + h, entries[2*e + h], status);
          if (status != ST_READY)
            fail($sformatf("DR-18: read of entry %0d after the capture got status %0d", e, status));
        end
      if (match_capture(0, 1, entries, 8, capture_arm_clk, start) != 8)
        fail("DR-18: entries read after the capture do not match the record");
    end
    wait_ring(10);
  endtask

  // Send a read request of a given number of beats
  task automatic short_read(logic [31:0] address, int nbeats, output int index);
    send_frame(header_word(OP_READ, 0), address, 0, 0, nbeats, 0, index);
    wait_done(index);
    wait_ring(4);
  endtask

  // Send a read return 16 ring cycles after the last request and check its status
  task automatic expect_return(int status, string name);
    int index;
    send_frame(header_word(OP_RETURN, 0), $urandom(), $urandom(), $urandom(), 4, ring_cycle + 16, index);
    wait_done(index);
    if (frames[index].status != status)
      fail($sformatf("cut reads: read return after %s got status %0d, expected %0d", name, frames[index].status,
                     status));
  endtask

  // Cut reads: read requests that end early, and what the next read return gives
  task automatic test_cut_reads();
    int index;
    int ids [4];
    logic [63:0] word;
    start_up(16'h0001, 80);
    fill_percent = 0;
    word = 64'hC0DE_0004_5A5A_A5A5;
    reg_write_ok(ADDR_COEF_STAGED + 4*4, word);

    // check cut read after its address
    progress("check cut read: read requests of COEF_STAGED ended after the address and after data word 0");
    for (int nbeats = 2; nbeats <= 3; nbeats++) begin
      reg_expect(ADDR_COEF_STAGED + 4*4, word, "COEF_STAGED before a cut read");
      short_read(ADDR_COEF_STAGED + 4*4, nbeats, index);
      if (frames[index].status != ST_ACCEPTED)
        fail($sformatf("cut reads: read request of %0d beats got status %0d, expected accepted", nbeats,
                       frames[index].status));
      expect_return(ST_ERROR, $sformatf("a read request of %0d beats", nbeats));
      expect_return(ST_ERROR, $sformatf("a read request of %0d beats, repeated", nbeats));
    end
    reg_expect(ADDR_COEF_STAGED + 4*4, word, "COEF_STAGED after the cut reads");

    // check cut read of RING_FLAGS
    progress("check cut read: read request of RING_FLAGS ended after the address");
    short_read(ADDR_RING_FLAGS, 2, index);
    if (frames[index].status != ST_ACCEPTED)
      fail($sformatf("cut reads: RING_FLAGS read request of 2 beats got status %0d", frames[index].status));
    expect_return(ST_ERROR, "a RING_FLAGS read request of 2 beats");
    reg_expect(ADDR_RING_FLAGS, 64'd0, "RING_FLAGS after a cut read");

    // check cut read behind a core fetch
    // The RING_FLAGS request becomes the last accepted one while the core read is fetched, so its early end must
    // turn the answer into error, not into the core read's data.
    progress("check cut read: RING_FLAGS request ended early right behind a core read request");
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*4, 0, 0, 4, 0, ids[0]);
    send_frame(header_word(OP_READ, 0), ADDR_RING_FLAGS, 0, 0, 2, 0, ids[1]);
    wait_done(ids[1]);
    if (frames[ids[0]].status != ST_ACCEPTED || frames[ids[1]].status != ST_ACCEPTED)
      fail($sformatf("cut reads: core read and cut RING_FLAGS read got status %0d and %0d", frames[ids[0]].status,
                     frames[ids[1]].status));
    expect_return(ST_ERROR, "a cut RING_FLAGS request behind a core read");
    wait_ring(16);
    reg_expect(ADDR_COEF_STAGED + 4*4, word, "COEF_STAGED after a discarded core read");

    // check header followed by a new header
    // The next header's word reads as address 0x001 (COEF_ACTIVE), but no address beat arrived, so the status of
    // the request is not stated. An accepted request ended early must answer error, a refused one leaves the last
    // read (ready with the staged word) as the answer.
    progress("check cut read: read request headers followed by a new header and by a gap");
    for (int round = 0; round < 4; round++) begin
      logic [63:0] value;
      int status;
      reg_expect(ADDR_COEF_STAGED + 4*4, word, "COEF_STAGED before a header-only read");
      send_frame(header_word(OP_READ, 0), 32'h0000_0001, 0, 0, 1, 0, ids[0]);
      if (round < 2)
        send_frame(header_word(OP_EMPTY, 1), $urandom(), $urandom(), $urandom(), 4, 0, ids[1]);
      else
        ids[1] = ids[0];
      wait_done(ids[1]);
      wait_ring(4);
      send_frame(header_word(OP_RETURN, 0), $urandom(), $urandom(), $urandom(), 4, ring_cycle + 16, index);
      wait_done(index);
      status = frames[index].status;
      value = {frames[index].out_word[3], frames[index].out_word[2]};
      progress($sformatf("header-only read request %s: status %0d, read return status %0d",
                         round < 2 ? "before a new header" : "before a gap", frames[ids[0]].status, status));
      if (frames[ids[0]].status == ST_ACCEPTED && status != ST_ERROR)
        fail($sformatf("cut reads: accepted header-only read request answered with status %0d", status));
      if (frames[ids[0]].status != ST_ACCEPTED && (status != ST_READY || value != word))
        fail($sformatf("cut reads: refused header-only read request changed the answer to status %0d data %h",
                       status, value));
    end
    reg_expect(ADDR_COEF_STAGED + 4*4, word, "COEF_STAGED after the header-only reads");
    wait_ring(10);
  endtask

  // Clear write lost, sending the write again while busy
  task automatic clear_write_lost();
    int status;
    wait_ring(8);
    reg_write(ADDR_RING_FLAGS, 64'd1, status);
    if (status != ST_ACCEPTED)
      fail($sformatf("RING_FLAGS write got status %0d", status));
  endtask

  // Read RING_FLAGS and the request's header bit 23
  task automatic read_write_lost(output bit flag, output bit header_flag, output int status);
    int index;
    int tries;
    tries = 0;
    do begin
      frame_now(header_word(OP_READ, 0), ADDR_RING_FLAGS, 64'd0, index);
      tries++;
    end while (frames[index].status == ST_DROPPED && tries < 20);
    header_flag = frames[index].lost;
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, 0, index);
    wait_done(index);
    status = frames[index].status;
    flag = frames[index].out_word[2][0];
  endtask

  // Send one taken frame to learn write lost
  task automatic probe_write_lost();
    int index;
    frame_now(header_word(OP_READ, 0), ADDR_RING_FLAGS, 64'd0, index);
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, 0, index);
    wait_done(index);
  endtask

  // Resets: each alone in mid-traffic, write lost, cut accesses
  task automatic test_resets();
    int index;
    int status;
    int lost_seen;
    logic [63:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] words [4];
    int ids [2];
    bit flag;
    bit header_flag;
    bit reported;
    real core_reset_min_ns;
    real ring_reset_min_ns;
    real fall;
    int gap;
    int missed;
    start_up(16'b1001_0001_0001_0001, 85);
    progress("loading lanes 0 4 8 12 15");
    load_lanes(16'b1001_0001_0001_0001, 1);
    for (int p = 0; p < 4; p++)
      stage_word(5, p, {$urandom(), $urandom()});

    // core reset alone in mid-traffic
    progress("core reset alone in mid-traffic, ring live, core registers answering error");
    write_lane_mask(16'hFFFE);
    fork
      core_reset_pulse(150.0, 0.3);
      begin
        wait_ring(8);
        send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5, 32'h1111_2222, 32'h3333_4444, 4, 0, index);
        wait_done(index);
        if (frames[index].status != ST_ERROR)
          fail($sformatf("core reset: write during the reset got status %0d", frames[index].status));
        reg_expect(ADDR_RING_FLAGS, 64'd0, "RING_FLAGS during a core reset");
      end
    join
    // access in the first ring cycle after the reset ends
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + 1, 32'h5555_6666, 32'h7777_8888, 4,
               ring_cycle + 1, index);
    wait_done(index);
    progress($sformatf("core reset: write in the first ring cycle after the reset got status %0d",
                       frames[index].status));
    wait_ring(10);
    probe_write_lost();
    if (write_lost == 1)
      clear_write_lost();
    check_staged(5, 0);
    check_staged(5, 1);
    reg_expect(ADDR_LANE_MASK, 64'hFFFF, "LANE_MASK after a core reset");
    check_active(4, 1);
    check_active(15, 3);
    wait_cycles(100);
    progress("reloading lanes 0 and 8 after the core reset");
    load_lanes(16'h0101, 1);
    wait_cycles(50);

    // ring reset alone in mid-traffic
    progress("ring reset alone in mid-traffic: lanes keep running exactly");
    send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*5 + 2, 0, 0, 4, 0, index);
    wait_done(index);
    wait_ring(3);
    ring_reset_pulse(ring_reset_ns);
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + 3, 32'h9999_AAAA, 32'hBBBB_CCCC, 4,
               ring_cycle + 1, index);
    wait_done(index);
    progress($sformatf("ring reset: write in the first ring cycle after the reset: forwarded %0d status %0d",
                       frames[index].forwarded, frames[index].status));
    send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, 0, index);
    wait_done(index);
    if (frames[index].status != ST_ERROR)
      fail($sformatf("ring reset: read return after the reset got status %0d, expected error", frames[index].status));
    wait_cycles(200);
    check_staged(5, 3);

    // check write lost after a ring reset
    reg_expect(ADDR_RING_FLAGS, 64'd1, "RING_FLAGS after a ring reset");

    // check RING_FLAGS write behind a core access
    progress("check RING_FLAGS write behind a core access: busy, write lost kept");
    send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + 3, $urandom(), $urandom(), 4, 0, ids[0]);
    send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, 0, ids[1]);
    wait_done(ids[1]);
    if (frames[ids[0]].status != ST_ACCEPTED || frames[ids[1]].status != ST_BUSY)
      fail($sformatf("check RING_FLAGS write behind a core access: staged write and RING_FLAGS write got status %0d and %0d, expected %0d and %0d",
                     frames[ids[0]].status, frames[ids[1]].status, ST_ACCEPTED, ST_BUSY));
    wait_ring(16);
    reg_expect(ADDR_RING_FLAGS, 64'd1, "RING_FLAGS after a busy RING_FLAGS write");
    clear_write_lost();
    reg_expect(ADDR_RING_FLAGS, 64'd0, "RING_FLAGS after clearing");
    check_staged(5, 3);

    // check DR-19: a write abandoned by a core reset sets write lost
    progress("DR-19: writes cut by a core reset set write lost until cleared");
    lost_seen = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int phase;
      phase = attempt % 4;
      old_word = staged[5][phase];
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + phase, $urandom(), $urandom(), 4, 0, index);
      while (frames[index].sent < 4)
        @(ring_tick);
      #(0.5 * attempt);
      core_reset_pulse(core_reset_ns, 0.0);
      wait_ring(12);
      probe_write_lost();
      probe_write_lost();
      if (write_lost == 2)
        fail("DR-19: write lost still undecided after the reset");
      reg_read(ADDR_COEF_STAGED + 4*5 + phase, value, status);
      if (status != ST_READY)
        fail($sformatf("DR-19: read-back got status %0d", status));
      else if (write_lost == 1 && value != old_word && value != {frames[index].word[3], frames[index].word[2]})
        fail($sformatf("DR-19: write reported lost left neither the old nor the new word (%h)", value));
      else if (frames[index].status != ST_ACCEPTED && value != old_word)
        fail($sformatf("DR-19: write with status %0d was carried out (%h)", frames[index].status, value));
      else if (write_lost == 0 && frames[index].status == ST_ACCEPTED
               && value != {frames[index].word[3], frames[index].word[2]})
        fail($sformatf("DR-19: accepted write neither carried out nor reported lost (%h)", value));
      staged[5][phase] = value;
      staged_unsure[5][phase] = 0;
      if (write_lost == 1) begin
        lost_seen++;
        for (int op = 4; op < 8; op++)
          expect_status(header_word(op, 0), 0, 0, ST_ERROR, "reserved operation with write lost");
        expect_status(header_word(OP_WRITE, 0), 32'h0000_0999, 0, ST_ERROR, "undecoded write with write lost");
        reg_expect(ADDR_RING_FLAGS, 64'd1, "RING_FLAGS with write lost");
        clear_write_lost();
        reg_expect(ADDR_RING_FLAGS, 64'd0, "RING_FLAGS after clearing");
      end
    end
    progress($sformatf("DR-19: write lost seen in %0d of 8 attempts", lost_seen));
    if (lost_seen == 0)
      fail("DR-19: no attempt abandoned a write");

    // check DR-19 clear after a write
    // A staged write is followed at once by a RING_FLAGS clear, and the core reset falls 2.25 to 4 ring cycles after
    // the write's header arrives. A controller repeats only the writes sent since its last clear, so the write must
    // be carried out, or the loss must show in the clear's own header, or the clear must come back busy and the
    // loss show afterwards.
    core_reset_min_ns = 3.0 * ring_period_ns + 0.001;
    ring_reset_min_ns = 4.0 * ring_period_ns + 0.001;
    fill_percent = 0;
    lost_seen = 0;
    missed = 0;
    progress("check DR-19 clear after a write: core reset 2.25 to 4 ring cycles after a staged write's header");
    for (int step = 0; step < 15; step++) begin
      int phase;
      phase = step % 4;
      fall = 2.25 + 0.125 * step;
      if (write_lost != 0)
        clear_write_lost();
      wait_ring(16);
      old_word = staged[5][phase];
      new_word = {$urandom(), $urandom()};
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + phase, new_word[31:0], new_word[63:32], 4, 0,
                 ids[0]);
      send_frame(header_word(OP_WRITE, 0), ADDR_RING_FLAGS, 1, 0, 4, 0, ids[1]);
      while (frames[ids[0]].sent < 1)
        @(ring_tick);
      #(fall * ring_period_ns);
      core_reset_pulse(core_reset_min_ns, 0.0, 1);
      wait_done(ids[1]);
      wait_ring(12);
      read_write_lost(flag, header_flag, status);
      if (status != ST_READY)
        fail($sformatf("check DR-19 clear after a write: RING_FLAGS read got status %0d", status));
      reported = frames[ids[1]].lost || (frames[ids[1]].status == ST_BUSY && (flag || header_flag));
      reg_read(ADDR_COEF_STAGED + 4*5 + phase, value, status);
      progress($sformatf("core reset %0.3f ring cycles after the write's header: write status %0d, clear status %0d bit 23 %0d, then RING_FLAGS %0d bit 23 %0d, write carried out %0d",
                         fall, frames[ids[0]].status, frames[ids[1]].status, frames[ids[1]].lost, flag, header_flag,
                         value == new_word));
      if (status != ST_READY)
        fail($sformatf("check DR-19 clear after a write: read-back got status %0d", status));
      else if (value != old_word && value != new_word)
        fail($sformatf("check DR-19 clear after a write: staged word is %h, neither %h nor %h", value, old_word,
                       new_word));
      else if (frames[ids[0]].status != ST_ACCEPTED && value != old_word)
        fail($sformatf("check DR-19 clear after a write: write with status %0d was carried out",
                       frames[ids[0]].status));
      else if (frames[ids[0]].status == ST_ACCEPTED && value != new_word && !reported) begin
        fail($sformatf("check DR-19 clear after a write: core reset %0.3f ring cycles after the header: accepted write neither carried out nor reported lost (clear status %0d bit 23 %0d, then RING_FLAGS %0d)",
                       fall, frames[ids[1]].status, frames[ids[1]].lost, flag));
        missed++;
      end
      if (value == old_word)
        lost_seen++;
      staged[5][phase] = value;
      staged_unsure[5][phase] = 0;
    end
    progress($sformatf("check DR-19 clear after a write: write lost at %0d of 15 reset times, %0d of them unreported",
                       lost_seen, missed));
    if (lost_seen == 0)
      fail("check DR-19 clear after a write: no reset time abandoned the write");

    // check DR-19 ring reset after a loss
    // A core reset abandons a staged write, and the ring reset falls 0 to 40 ring cycles after the write's frame,
    // with no frame for this block in between. The loss must show after the ring reset.
    progress("check DR-19 ring reset after a loss: ring reset 0 to 40 ring cycles after a write that a core reset cut");
    lost_seen = 0;
    missed = 0;
    for (int trial = 0; trial < 9; trial++) begin
      int phase;
      phase = trial % 4;
      fall = 0.5 + 0.5 * (trial % 5);
      gap = 5 * trial;
      if (write_lost != 0)
        clear_write_lost();
      wait_ring(16);
      old_word = staged[5][phase];
      new_word = {$urandom(), $urandom()};
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*5 + phase, new_word[31:0], new_word[63:32], 4, 0,
                 ids[0]);
      while (frames[ids[0]].sent < 1)
        @(ring_tick);
      fork
        begin
          #(fall * ring_period_ns);
          core_reset_pulse(core_reset_min_ns, 0.0, 1);
        end
        begin
          #((4 + gap) * ring_period_ns);
          ring_reset_pulse(ring_reset_min_ns, 1);
        end
      join
      wait_ring(6);
      read_write_lost(flag, header_flag, status);
      if (status != ST_READY)
        fail($sformatf("check DR-19 ring reset after a loss: RING_FLAGS read got status %0d", status));
      reg_read(ADDR_COEF_STAGED + 4*5 + phase, value, status);
      progress($sformatf("core reset %0.1f ring cycles after the write's header, ring reset %0d ring cycles after its frame: write status %0d, then RING_FLAGS %0d bit 23 %0d, write carried out %0d",
                         fall, gap, frames[ids[0]].status, flag, header_flag, value == new_word));
      if (status != ST_READY)
        fail($sformatf("check DR-19 ring reset after a loss: read-back got status %0d", status));
      else if (value != old_word && value != new_word)
        fail($sformatf("check DR-19 ring reset after a loss: staged word is %h, neither %h nor %h", value, old_word,
                       new_word));
      else if (value != new_word && !(flag && header_flag)) begin
        fail($sformatf("check DR-19 ring reset after a loss: ring reset %0d ring cycles after the write's frame: write not carried out and RING_FLAGS %0d, bit 23 %0d after the ring reset",
                       gap, flag, header_flag));
        missed++;
      end
      if (value == old_word)
        lost_seen++;
      staged[5][phase] = value;
      staged_unsure[5][phase] = 0;
    end
    progress($sformatf("check DR-19 ring reset after a loss: write lost in %0d of 9 trials, %0d of them unreported",
                       lost_seen, missed));
    if (lost_seen == 0)
      fail("check DR-19 ring reset after a loss: no core reset abandoned the write");
    clear_write_lost();
    fill_percent = 30;

    // check DR-6: a commit cut by a core reset is not carried out again after it
    progress("check DR-6: commits of lane 0 cut by a core reset");
    for (int attempt = 0; attempt < 4; attempt++) begin
      random_words(1, words);
      write_staged(0, words);
      wait_until_cycle(commit_high[0] + 10);
      send_frame(header_word(OP_WRITE, 0), ADDR_COMMIT, 0, 0, 4, 0, index);
      while (frames[index].sent < 4)
        @(ring_tick);
      wait_cycles(4 + 12 * attempt);
      core_reset_pulse(core_reset_ns, 0.1);
      wait_cycles(150);
      probe_write_lost();
      for (int p = 0; p < 4; p++)
        check_active(0, p);
      active_unsure[0] = 0;
      if (write_lost == 1)
        clear_write_lost();
    end
    load_lanes(16'h0001, 1);
    wait_cycles(50);
  endtask

  // Send frames for other blocks whose data beats look like a header and address for this block
  task automatic send_decoy(output int index);
    logic [31:0] fake;
    fake = header_word(OP_WRITE, 0);
    send_frame(header_word(OP_WRITE, 3), ADDR_LANE_MASK, fake, ADDR_LANE_MASK, 4, 0, index);
  endtask

  // Settle every unsure staged word of a lane
  task automatic settle_staged(int lane);
    for (int p = 0; p < 4; p++)
      if (staged_unsure[lane][p])
        check_staged(lane, p);
  endtask

  // Reset sweep: ring reset at each beat, core reset over the handshake, both at minimum length
  task automatic test_reset_sweep();
    int index;
    int ids [6];
    int status;
    logic [63:0] value;
    logic [63:0] old_word;
    logic [63:0] words [4];
    longint header_clk;
    real reset_time;
    start_up(16'h8001, 100);
    progress("loading lanes 0 and 15");
    load_lanes(16'h8001, 1);
    for (int p = 0; p < 4; p++)
      stage_word(6, p, {$urandom(), $urandom()});

    // check DR-5: ring reset at each beat of a frame in mid-traffic
    progress("check DR-5: ring reset asserted at each beat of back-to-back frames");
    fill_percent = 0;
    for (int position = 0; position < 10; position++) begin
      longint start;
      send_decoy(ids[0]);
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*6 + position % 4, $urandom(), $urandom(), 4, 0, ids[1]);
      send_decoy(ids[2]);
      send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*6, 0, 0, 4, 0, ids[3]);
      while (frames[ids[0]].sent < 1)
        @(ring_tick);
      start = ring_cycle;
      while (ring_cycle < start + position)
        @(ring_tick);
      ring_reset_pulse(ring_reset_ns + (position % 2) * ring_period_ns);
      send_decoy(ids[4]);
      wait_done(ids[3]);
      wait_done(ids[4]);
      reg_write(ADDR_COEF_STAGED + 4*6 + 3 - position % 4, {$urandom(), $urandom()}, status);
      if (status != ST_ACCEPTED)
        fail($sformatf("check DR-5: write after a ring reset at beat %0d got status %0d", position, status));
      wait_ring(16);
      settle_staged(6);
      check_staged(6, 3 - position % 4);
      reg_expect(ADDR_LANE_MASK, 64'hFFFF, "LANE_MASK after decoy frames");
    end
    fill_percent = 30;

    // check DR-6: core reset started in each core cycle of a transfer
    progress("check DR-6: core reset swept over the handshake of writes, commits and reads");
    enable_control[15] = 0;
    for (int offset = 0; offset < 132; offset++) begin
      int kind;
      kind = offset % 3;
      if (write_lost != 0)
        clear_write_lost();
      wait_ring(4);
      if (kind == 1) begin
        random_words(1, words);
        stage_word(0, offset % 4, words[offset % 4]);
        wait_ring(16);
        wait_until_cycle(commit_high[0] + 10);
      end
      old_word = staged[6][offset % 4];
      case (kind)
        0: send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*6 + offset % 4, $urandom(), $urandom(), 4, 0, index);
        1: send_frame(header_word(OP_WRITE, 0), ADDR_COMMIT, 0, 0, 4, 0, index);
        default: send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*6 + offset % 4, 0, 0, 4, 0, index);
      endcase
      while (frames[index].sent < 1)
        @(ring_tick);
      header_clk = frames[index].header_clk;
      wait_until_cycle(header_clk + offset);
      reset_time = $realtime + 0.05 * (offset % 7);
      core_reset_pulse(core_reset_ns, 0.05 * (offset % 7));
      wait_done(index);
      wait_ring(8);
      if (kind == 2) begin
        send_frame(header_word(OP_RETURN, 0), 0, 0, 0, 4, 0, ids[0]);
        wait_done(ids[0]);
        if (frames[index].status == ST_ACCEPTED && frames[ids[0]].status == ST_READY
            && {frames[ids[0]].out_word[3], frames[ids[0]].out_word[2]} != staged[6][offset % 4])
          fail($sformatf("check DR-6: read cut at offset %0d returned %h, expected %h or error", offset,
                         {frames[ids[0]].out_word[3], frames[ids[0]].out_word[2]}, staged[6][offset % 4]));
      end
      probe_write_lost();
      if (write_lost == 2)
        fail("check DR-6: write lost undecided after the reset");
      if (kind == 0) begin
        reg_read(ADDR_COEF_STAGED + 4*6 + offset % 4, value, status);
        if (status != ST_READY)
          fail($sformatf("check DR-6: read-back got status %0d", status));
        else if (frames[index].status != ST_ACCEPTED && value != old_word)
          fail($sformatf("check DR-6: write with status %0d at offset %0d was carried out", frames[index].status, offset));
        else if (frames[index].status == ST_ACCEPTED && write_lost == 1 && value != old_word
                 && value != {frames[index].word[3], frames[index].word[2]})
          fail($sformatf("check DR-6: write reported lost at offset %0d left neither the old nor the new word (header in clk cycle %0d, last beat driven in clk cycle %0d, core reset from %0.3f ns)",
                         offset, header_clk, frames[index].last_clk, reset_time));
        else if (frames[index].status == ST_ACCEPTED && write_lost == 0
                 && value != {frames[index].word[3], frames[index].word[2]})
          fail($sformatf("check DR-6: accepted write at offset %0d neither carried out nor reported lost", offset));
        staged[6][offset % 4] = value;
        staged_unsure[6][offset % 4] = 0;
      end
      if (kind == 1) begin
        if (offset < 60)
          progress($sformatf("commit cut at offset %0d (core reset from %0.3f ns): status %0d, write lost %0d",
                             offset, reset_time, frames[index].status, write_lost));
        wait_cycles(60);
        if (frames[index].effect && frames[index].status != ST_ACCEPTED) begin
          for (int p = 0; p < 4; p++)
            active_store[0][p] = active_other[0][p];
          active_unsure[0] = 0;
        end
        // Accept either set after write lost, which may follow a commit that the core carried out
        if (frames[index].effect && frames[index].status == ST_ACCEPTED && write_lost == 1)
          active_unsure[0] = 1;
        if (!frames[index].effect)
          active_unsure[0] = 0;
        if (active_unsure[0]) begin
          for (int p = 0; p < 4; p++)
            check_active(0, p);
        end
        else
          check_active(0, offset % 4);
        active_unsure[0] = 0;
      end
      if (offset % 16 == 15)
        progress($sformatf("core reset sweep at offset %0d", offset));
    end
    if (write_lost != 0)
      clear_write_lost();
    for (int p = 0; p < 4; p++)
      check_active(0, p);
    active_unsure[0] = 0;

    // check DR-17: both resets at minimum length, alone and together, from a random start
    enable_control[15] = 1;
    progress("both resets at minimum length, alone and together, from random states");
    for (int trial = 0; trial < 9; trial++) begin
      int which;
      which = trial % 3;
      load_lanes(16'h8001, -1);
      fill_percent = $urandom_range(80, 20);
      valid_percent[0] = $urandom_range(100, 30);
      valid_percent[15] = $urandom_range(100, 30);
      send_frame(header_word(OP_WRITE, 0), ADDR_COEF_STAGED + 4*6 + trial % 4, $urandom(), $urandom(), 4, 0, index);
      if (trial % 2 == 0)
        send_frame(header_word(OP_READ, 0), ADDR_COEF_STAGED + 4*6, 0, 0, 4, 0, ids[0]);
      wait_ring($urandom_range(12));
      #($urandom_range(7000) / 1000.0);
      case (which)
        0: core_reset_pulse(core_reset_ns, 0.0);
        1: ring_reset_pulse(ring_reset_ns);
        default:
          fork
            core_reset_pulse(core_reset_ns, 0.0);
            ring_reset_pulse(ring_reset_ns);
          join
      endcase
      progress($sformatf("trial %0d: %s reset done", trial, which == 0 ? "core" : which == 1 ? "ring" : "both"));
      wait_done(index);
      wait_ring(10);
      probe_write_lost();
      if (write_lost == 1)
        clear_write_lost();
      settle_staged(6);
      fill_percent = 30;
      wait_cycles(60);
    end
    load_lanes(16'h8001, 1);
    wait_cycles(50);
  endtask

  // ===================================================================
  // Run selection, watchdog and verdict
  // ===================================================================

  initial begin
    real started;
    errors = 0;
    error_prints = 0;
    bench_running = 0;
    cycle = 0;
    ring_cycle = 0;
    next_frame = 0;
    current_frame = -1;
    fill_percent = 0;
    write_lost = 1;
    read_kind = READ_NONE;
    last_core_accept = -100;
    core_fall_ring = 0;
    core_rise_ring = FAR;
    ring_release = 0;
    enable_previous = '0;
    latency_start = -1;
    recording = 0;
    capture_armed = 0;
    reenable_worst = 0;
    rst_n = 0;
    ring_rst_n = 0;
    pcs_data = '0;
    pcs_valid = '0;
    lane_enable = '0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    for (int m = 0; m < 16; m++)
      beats[m] = '{valid: 0, first: 0, data: '0, frame: -1, beat: 0, fwd: 0};
    for (int lane = 0; lane < 16; lane++) begin
      lane_model model;
      model = new();
      candidates[lane].push_back(model);
      alternate_until[lane] = -1;
      vector_index[lane] = -1;
      latency_seen[lane] = -1;
      commit_high[lane] = 0;
      active_written[lane] = 0;
      for (int p = 0; p < 4; p++) begin
        staged_unsure[lane][p] = 0;
        staged_written[lane][p] = 0;
      end
      for (int m = 0; m < 8; m++)
        vector_due[lane][m] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("BENCH run %s seed %0d clk period %0.3f ns, ring_clk period %0.3f ns from %0.3f ns", test_name, seed,
             period_ns, ring_period_ns, ring_phase_ns);
    started = $realtime;
    case (test_name)
      "workload": test_workload();
      "reenable": test_reenable();
      "vectors": test_vectors();
      "random": test_random();
      "commit": test_commit();
      "ring": test_ring();
      "capture": test_capture();
      "cut_reads": test_cut_reads();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    progress($sformatf("done: %0d clk cycles, %0d frames taken, %0d passed, %0d commits, at most %0d candidates",
                       cycle, frames_taken, frames_passed, commits_done, max_candidates));
    $display("BENCH at most %0d apply candidates in one lane", max_candidates);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // Stop early after many errors
  always @(core_tick)
    if (errors >= 200) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end

endmodule
