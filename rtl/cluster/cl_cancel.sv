// Wake-up bus and cancel

module cl_cancel
  import tiq_pkg::*;
(
  input  logic                             lc_cancel,
  input  logic [1:0]                       broadcast_valid,
  input  logic [2*TAG_W-1:0]               pick_dst,
  input  logic [2*SHADOW_CYCLES-1:0]       pick_shadow,
  input  logic [1:0]                       res_valid,
  input  logic [2*TAG_W-1:0]               res_tag,
  input  logic [1:0]                       delayed_valid,
  input  logic [2*TAG_W-1:0]               delayed_tag,
  input  logic                             delayed_load,
  input  logic                             delayed_shadow,
  output logic                             cancel,
  output logic [1:0]                       pick_kill,
  output logic [WAKEUPS-1:0]               wake_valid,
  output logic [WAKEUPS*TAG_W-1:0]         wake_tag,
  output logic [WAKEUPS-1:0]               wake_exposed,
  output logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow
);

  // take this cluster's qualified cancel
  assign cancel = lc_cancel;

  // kill picks whose vector is cancelled now
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_kill[p] = pick_shadow[p*SHADOW_CYCLES] & cancel;
    end
  end

  // Each wake-up carries the vector as it stands after this edge, so a
  // source merges it without a shift. The load's own bit enters at j = 2.
  // A wake-up is exposed when this cycle's cancel would void it. Every
  // receiver applies the cancel itself, as its last gate.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      wake_valid[WAKE_GRANT+p] = broadcast_valid[p];
      wake_tag[(WAKE_GRANT+p)*TAG_W +: TAG_W] = pick_dst[p*TAG_W +: TAG_W];
      wake_exposed[WAKE_GRANT+p] = pick_shadow[p*SHADOW_CYCLES];
      wake_shadow[(WAKE_GRANT+p)*SHADOW_CYCLES +: SHADOW_CYCLES] = pick_shadow[p*SHADOW_CYCLES +: SHADOW_CYCLES] >> 1;
    end

    for (int i = 0; i < 2; i++) begin
      wake_valid[WAKE_RESULT+i] = res_valid[i];
      wake_tag[(WAKE_RESULT+i)*TAG_W +: TAG_W] = res_tag[i*TAG_W +: TAG_W];
      wake_exposed[WAKE_RESULT+i] = 1'b0;
      wake_shadow[(WAKE_RESULT+i)*SHADOW_CYCLES +: SHADOW_CYCLES] = '0;
    end

    wake_valid[WAKE_DELAYED] = delayed_valid[0];
    wake_tag[WAKE_DELAYED*TAG_W +: TAG_W] = delayed_tag[TAG_W-1:0];
    wake_exposed[WAKE_DELAYED] = 1'b0;
    wake_shadow[WAKE_DELAYED*SHADOW_CYCLES +: SHADOW_CYCLES] = {delayed_load, {(SHADOW_CYCLES-1){1'b0}}};

    wake_valid[WAKE_DELAYED+1] = delayed_valid[1];
    wake_tag[(WAKE_DELAYED+1)*TAG_W +: TAG_W] = delayed_tag[TAG_W +: TAG_W];
    wake_exposed[WAKE_DELAYED+1] = delayed_shadow;
    wake_shadow[(WAKE_DELAYED+1)*SHADOW_CYCLES +: SHADOW_CYCLES] = '0;
  end

endmodule
