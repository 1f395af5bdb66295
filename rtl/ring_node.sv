// Register ring node

module ring_node
  import thp_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic        core_in_reset,
  input  logic        response_refused,
  input  logic [63:0] response_data
);

  // Read result states
  localparam logic [1:0] RESULT_ERROR = 2'd0;
  localparam logic [1:0] RESULT_FETCHING = 2'd1;
  localparam logic [1:0] RESULT_READY = 2'd2;
  localparam logic [1:0] RESULT_RETRY = 2'd3;

  logic        input_member;
  logic        input_first;
  logic [1:0]  input_position;
  logic [31:0] input_data;
  logic        beat_continues;
  logic        frame_continues;

  logic [3:0]  operation;
  logic        header_taken;
  logic        is_write;
  logic        is_read;
  logic        is_return;

  logic        select_coef_active;
  logic        select_coef_staged;
  logic        select_commit;
  logic        select_lane_mask;
  logic        select_capture;
  logic        select_status;
  logic        select_ring_flags;
  logic        select_capture_data;
  logic        core_write_decoded;
  logic        core_read_decoded;

  logic        acknowledge_sync;
  logic        core_in_reset_sync;
  logic        crossing_busy;
  logic        access_core;
  logic        access_flags;
  logic        flags_write_busy;
  logic        access_accepted;
  logic        access_busy;
  logic        header_accepted;
  logic [3:0]  status;
  logic [4:0]  header_hop;
  logic [3:0]  header_status;
  logic        header_lost;
  logic [31:0] header_out;
  logic [31:0] outgoing_data;

  logic        pending_address;
  logic        pending_data;
  logic        pending_core;
  logic        pending_write;
  logic        execute;
  logic        frame_cut;
  logic        launch;
  logic        launch_refused;
  logic        complete;
  logic        abandon;
  logic        fetch_wanted;
  logic        write_lost;
  logic        lost_write;
  logic        clear_lost;

  logic [1:0]  result_state;
  logic        result_from_flags;
  logic        result_flag;
  logic [63:0] result_data;
  logic        fill;
  logic [31:0] result_word_low;
  logic [31:0] result_word_high;

  // Synchronize the core side's flags
  // Both reset to 1, so that after a ring reset the core reads as in reset and the crossing as busy
  // until the real values have passed the two stages.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) acknowledge_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) core_in_reset_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_in_reset),
    .q(core_in_reset_sync)
  );

  // Frame tracking
  assign beat_continues = ring_in_valid & ~ring_in_first;
  assign frame_continues = beat_continues & input_member & (input_position != 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_member <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_member <= (ring_in_valid & ring_in_first) | frame_continues;
      input_first <= ring_in_valid & ring_in_first;
    end
  end

  // Input register
  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
    if (ring_in_first) begin
      input_position <= 2'd0;
    end else begin
      input_position <= input_position + 2'd1;
    end
  end

  // Header fields
  assign operation = input_data[31:28];
  assign header_taken = input_first & (input_data[4:0] == 5'd0) & (operation != OP_EMPTY);
  assign is_write = operation == OP_WRITE;
  assign is_read = operation == OP_READ;
  assign is_return = operation == OP_RETURN;

  // Decode the address beat at the ring input
  // The decode works on the input port itself, because the header leaves one cycle after its address
  // arrives and already carries the status.
  assign select_coef_active = ring_in_data[31:6] == ADDR_COEF_ACTIVE[31:6];
  assign select_coef_staged = ring_in_data[31:6] == ADDR_COEF_STAGED[31:6];
  assign select_commit = ring_in_data == ADDR_COMMIT;
  assign select_lane_mask = ring_in_data == ADDR_LANE_MASK;
  assign select_capture = ring_in_data == ADDR_CAPTURE;
  assign select_status = ring_in_data == ADDR_STATUS;
  assign select_ring_flags = ring_in_data == ADDR_RING_FLAGS;
  assign select_capture_data = ring_in_data[31:9] == ADDR_CAPTURE_DATA[31:9];

  assign core_write_decoded = select_coef_staged | select_commit | select_lane_mask | select_capture;
  assign core_read_decoded = select_coef_active | select_coef_staged | select_lane_mask | select_capture
                           | select_status | select_capture_data;

  // Classify the access
  assign crossing_busy = request | acknowledge_sync;
  assign access_core = (is_write & core_write_decoded) | (is_read & core_read_decoded);
  assign access_flags = (is_write | is_read) & select_ring_flags;

  // Hold off a RING_FLAGS write while an earlier access waits for the core
  // A core reset can still abandon that access and set write lost after this header has left, and the clear would
  // then erase a loss that no frame reported.
  assign flags_write_busy = is_write & select_ring_flags & request;
  assign access_accepted = (access_flags & ~flags_write_busy) | (access_core & ~core_in_reset_sync & ~crossing_busy);
  assign access_busy = flags_write_busy | (access_core & ~core_in_reset_sync & crossing_busy);
  assign header_accepted = header_taken & access_accepted;

  // Status of a taken frame
  always_comb begin
    if (is_return) begin
      case (result_state)
        RESULT_FETCHING: status = ST_BUSY;
        RESULT_READY: status = ST_READY;
        RESULT_RETRY: status = ST_RETRY;
        default: status = ST_ERROR;
      endcase
    end else if (access_accepted) begin
      status = ST_ACCEPTED;
    end else if (access_busy) begin
      status = ST_BUSY;
    end else begin
      status = ST_ERROR;
    end
  end

  // Rewrite the header
  assign header_hop = input_data[4:0] - 5'd1;
  assign header_status = header_taken ? status : input_data[27:24];
  assign header_lost = header_taken ? write_lost : input_data[23];
  assign header_out = {operation, header_status, header_lost, input_data[22:5], header_hop};

  // Fill the data words of a ready read return
  assign result_word_low = result_from_flags ? {31'd0, result_flag} : result_data[31:0];
  assign result_word_high = result_from_flags ? 32'd0 : result_data[63:32];

  always_comb begin
    if (input_first) begin
      outgoing_data = header_out;
    end else if (fill & (input_position == 2'd2)) begin
      outgoing_data = result_word_low;
    end else if (fill & (input_position == 2'd3)) begin
      outgoing_data = result_word_high;
    end else begin
      outgoing_data = input_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fill <= 1'b0;
    end else if (input_first) begin
      fill <= header_taken & is_return & (result_state == RESULT_READY);
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= input_member;
      ring_out_first <= input_first;
      ring_out_data <= input_member ? outgoing_data : 32'd0;
    end
  end

  // Follow an accepted frame to its last beat
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_address <= 1'b0;
      pending_data <= 1'b0;
    end else begin
      pending_address <= header_accepted & beat_continues;
      pending_data <= pending_address & beat_continues;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_taken) begin
      pending_core <= access_core;
      pending_write <= is_write;
    end
  end

  // Access events
  assign execute = pending_data & beat_continues;
  assign frame_cut = (pending_address | pending_data) & ~beat_continues;
  assign launch = execute & pending_core & ~core_in_reset_sync;
  assign launch_refused = execute & pending_core & core_in_reset_sync;
  assign complete = request & acknowledge_sync;
  assign abandon = request & ~acknowledge_sync & core_in_reset_sync;

  // Request and command
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete | abandon) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pending_address & pending_core) begin
      request_address <= input_data[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write <= pending_write;
      request_data <= {ring_in_data, input_data};
    end
  end

  // Track whether the crossing fetches the last accepted read
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fetch_wanted <= 1'b0;
    end else if (header_accepted & is_read) begin
      fetch_wanted <= 1'b0;
    end else if (launch) begin
      fetch_wanted <= ~pending_write;
    end else if (complete | abandon) begin
      fetch_wanted <= 1'b0;
    end
  end

  // Write lost flag
  // A ring reset sets it, because the ring side then forgets every access in flight and any loss that no frame
  // has reported yet.
  assign lost_write = (abandon & request_write) | (launch_refused & pending_write);
  assign clear_lost = execute & ~pending_core & pending_write & input_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_lost <= 1'b1;
    end else if (lost_write) begin
      write_lost <= 1'b1;
    end else if (clear_lost) begin
      write_lost <= 1'b0;
    end
  end

  // Read result
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      result_state <= RESULT_ERROR;
    end else if (header_accepted & is_read) begin
      result_state <= beat_continues ? RESULT_FETCHING : RESULT_ERROR;
    end else if (frame_cut & ~pending_write) begin
      result_state <= RESULT_ERROR;
    end else if (execute & ~pending_write & ~pending_core) begin
      result_state <= RESULT_READY;
    end else if (launch_refused & ~pending_write) begin
      result_state <= RESULT_ERROR;
    end else if (complete & fetch_wanted) begin
      result_state <= response_refused ? RESULT_RETRY : RESULT_READY;
    end else if (abandon & fetch_wanted) begin
      result_state <= RESULT_ERROR;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (execute & ~pending_write & ~pending_core) begin
      result_from_flags <= 1'b1;
      result_flag <= write_lost;
    end else if (complete & fetch_wanted) begin
      result_from_flags <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete & fetch_wanted) begin
      result_data <= response_data;
    end
  end

endmodule
