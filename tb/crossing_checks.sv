// Crossing hold checks
`timescale 1ns/1ps

module bundled_data_check #(
  parameter int WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             qualifier,
  input logic [WIDTH-1:0] data
);

  // Hold the data while its qualifier stays high
  // The far side may load the data in any cycle of that time, since it sees the qualifier only through a
  // synchronizer, so a change at any ratio or phase of the two clocks is a failure.
  assert property (@(posedge clk) qualifier && $past(qualifier) |-> $stable(data))
    else $error("BENCH FAIL crossing: %s changed while its qualifier was high", NAME);

endmodule

// Check both directions of the ring crossing
// The bundled registers have no port, so these checks are bound into the crossing's own modules. Sign-off's bench
// may not reach inside the design, so only the crossing check compiles this file beside the top's bench.
bind ring_node bundled_data_check #(
  .WIDTH(81),
  .NAME("command (request_write, request_address, request_data)")
) u_command_check (
  .clk(ring_clk),
  .qualifier(request),
  .data({request_write, request_address, request_data})
);

bind crossing_core bundled_data_check #(
  .WIDTH(65),
  .NAME("response (response_refused, response_data)")
) u_response_check (
  .clk(clk),
  .qualifier(acknowledge),
  .data({response_refused, response_data})
);
