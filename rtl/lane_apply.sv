// Coefficient apply and block tagging

module lane_apply (
  input  logic       clk,
  input  logic       reset,
  input  logic       active,
  input  logic       accept,
  input  logic       first_inactive,
  input  logic       apply,
  input  logic       cancel,
  input  logic [1:0] shadow_target,
  input  logic [1:0] active_target,
  output logic [1:0] block_target,
  output logic       commit
);

  logic       pending;
  logic       repeat_apply;
  logic [1:0] entry_target;
  logic [4:1] tag;
  logic       tag_now;
  logic       drop_tagged;

  // Tag the first accepted block while an apply is pending
  assign tag_now = accept & pending;

  // The tagged block carries the shadow target, and so does every later block
  // Select on pending alone, to keep pcs_valid out of the eight target copies
  // of stage 1. A bubble then carries the shadow target while an apply is
  // pending, which is harmless, because a bubble's target is never read.
  assign block_target = pending ? shadow_target : entry_target;

  // Load the active set as the tagged block enters stage 5
  assign commit = active & tag[4];

  // A disable drops a tagged block still in stages 1 to 4
  assign drop_tagged = first_inactive & (|tag);

  // Tags follow their blocks
  always_ff @(posedge clk) begin
    tag[1] <= tag_now;
    for (int stage = 2; stage <= 4; stage++) begin
      tag[stage] <= active & tag[stage-1];
    end
  end

  // Pending apply
  // A message acts from the cycle after it is in the chain register, so a
  // cancel does not stop the tag of a block accepted in its own cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (apply) begin
      pending <= 1'b1;
    end else if (cancel) begin
      pending <= 1'b0;
    end else if (tag_now) begin
      pending <= 1'b0;
    end else if (drop_tagged) begin
      pending <= repeat_apply;
    end
  end

  // Tag again after a drop unless a cancel came after the tag
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      repeat_apply <= 1'b0;
    end else if (tag_now) begin
      repeat_apply <= 1'b1;
    end
  end

  // Entry target
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_target <= 2'd0;
    end else if (tag_now) begin
      entry_target <= shadow_target;
    end else if (drop_tagged) begin
      entry_target <= active_target;
    end
  end

endmodule
