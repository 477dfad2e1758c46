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
  input  logic [WAKEUPS-1:0]               wake_exposed,
  input  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow,
  output logic                             ready_next,
  output logic [SHADOW_CYCLES-1:0]         shadow_next
);

  logic [WAKEUPS-1:0]       match;
  logic [WAKEUPS-1:0]       safe;
  logic [SHADOW_CYCLES-1:0] merged;
  logic [SHADOW_CYCLES-1:0] merged_safe;
  logic                     kept;
  logic                     quiet_ready;
  logic [SHADOW_CYCLES-1:0] quiet_shadow;
  logic                     hit_ready;
  logic [SHADOW_CYCLES-1:0] hit_shadow;

  // compare the tag with every wake-up
  always_comb begin
    for (int i = 0; i < WAKEUPS; i++) begin
      match[i] = wake_valid[i] & (wake_tag[i*TAG_W +: TAG_W] == tag);
    end
  end

  assign safe = match & ~wake_exposed;

  // merge the vectors of all matches and of the safe ones
  always_comb begin
    merged = '0;
    merged_safe = '0;
    for (int i = 0; i < WAKEUPS; i++) begin
      merged = merged | (wake_shadow[i*SHADOW_CYCLES +: SHADOW_CYCLES] & {SHADOW_CYCLES{match[i]}});
      merged_safe = merged_safe | (wake_shadow[i*SHADOW_CYCLES +: SHADOW_CYCLES] & {SHADOW_CYCLES{safe[i]}});
    end
  end

  // next state without a cancel
  assign quiet_ready = ready | (|match);
  assign quiet_shadow = ready ? (shadow >> 1) : merged;

  // next state under a cancel, which voids the held value and exposed wake-ups
  assign kept = ready & ~shadow[0];
  assign hit_ready = kept | (|safe);
  assign hit_shadow = kept ? (shadow >> 1) : merged_safe;

  // let the late cancel pick one of the two
  cl_late #(
    .WIDTH(1 + SHADOW_CYCLES)
  ) u_late (
    .cancel(cancel),
    .quiet({quiet_ready, quiet_shadow}),
    .hit({hit_ready, hit_shadow}),
    .result({ready_next, shadow_next})
  );

endmodule
