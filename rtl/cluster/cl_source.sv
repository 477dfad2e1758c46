// Source wake-up and cancel

module cl_source
  import tiq_pkg::*;
(
  input  logic [TAG_W-1:0]                 tag,
  input  logic                             ready,
  input  logic [SHADOW_CYCLES-1:0]         shadow,
  input  logic                             cancel,
  input  logic [WAKEUPS-1:0]               wake_valid,
  input  logic [WAKEUPS*TAG_W-1:0]         wake_tag,
  input  logic [WAKEUPS-1:0]               wake_kill,
  input  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow,
  output logic                             ready_next,
  output logic [SHADOW_CYCLES-1:0]         shadow_next,
  output logic                             cancelled
);

  logic                     keep;
  logic [WAKEUPS-1:0]       match;
  logic [WAKEUPS-1:0]       live;
  logic [SHADOW_CYCLES-1:0] merged;

  // check the held vector against this cycle's cancel
  assign cancelled = shadow[0] & cancel;
  assign keep = ready & ~cancelled;

  // compare the tag with every wake-up
  always_comb begin
    for (int i = 0; i < WAKEUPS; i++) begin
      match[i] = wake_valid[i] & (wake_tag[i*TAG_W +: TAG_W] == tag);
    end
  end

  // The kills come from the late cancel, so they gate the matches last.
  assign live = match & ~wake_kill;

  // merge the vectors of the live wake-ups
  always_comb begin
    merged = '0;
    for (int i = 0; i < WAKEUPS; i++) begin
      merged = merged | (wake_shadow[i*SHADOW_CYCLES +: SHADOW_CYCLES] & {SHADOW_CYCLES{live[i]}});
    end
  end

  // A ready source ignores wake-ups unless its own value is cancelled now.
  assign ready_next = keep | (|live);
  assign shadow_next = keep ? (shadow >> 1) : merged;

endmodule
