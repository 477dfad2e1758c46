// Delayed wake-ups

module cl_delay
  import tiq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cancel,
  input  logic [1:0]                   pick_delayed,
  input  logic [2*TAG_W-1:0]           pick_dst,
  input  logic [2*SHADOW_CYCLES-1:0]   pick_shadow,
  input  logic [5:0]                   lane_valid,
  input  logic [6*TAG_W-1:0]           lane_tag,
  input  logic [(1<<TAG_W)-1:0]        clear_mask,
  output logic [1:0]                   delayed_valid,
  output logic [2*TAG_W-1:0]           delayed_tag,
  output logic                         delayed_load,
  output logic                         delayed_shadow
);

  localparam int REGISTERS = 1 << TAG_W;
  localparam int HALF = REGISTERS / 2;
  localparam int HALF_W = TAG_W - 1;

  // load line, one and two cycles after the pick
  logic             load_first_valid_q;
  logic [TAG_W-1:0] load_first_tag_q;
  logic [1:0]       load_first_shadow_q;
  logic             load_second_valid_q;
  logic [TAG_W-1:0] load_second_tag_q;
  logic             load_second_shadow_q;

  // three-cycle line, one cycle after the pick
  logic             three_first_valid_q;
  logic [TAG_W-1:0] three_first_tag_q;
  logic [1:0]       three_first_shadow_q;

  // remote lanes held until they are due
  logic [1:0]       near_first_valid_q;
  logic [TAG_W-1:0] near_first_tag_q [2];
  logic [1:0]       near_second_valid_q;
  logic [TAG_W-1:0] near_second_tag_q [2];
  logic [1:0]       middle_valid_q;
  logic [TAG_W-1:0] middle_tag_q [2];

  logic [REGISTERS-1:0] pending_q;
  logic [HALF_W-1:0]    pointer_q [2];

  logic [5:0]           arrive_valid;
  logic [TAG_W-1:0]     arrive_tag [6];
  logic [REGISTERS-1:0] arrive_mask;
  logic [REGISTERS-1:0] candidate;
  logic [REGISTERS-1:0] served;
  logic [1:0]           remote_found;
  logic [HALF_W-1:0]    remote_index [2];
  logic [1:0]           serve;
  logic                 load_due;
  logic                 three_due;

  // Each line holds the OR of its micro-op's source vectors, shifted and checked
  // every cycle. Those vectors are empty by t+3, so the load's wake-up carries
  // only its own bit and the three-cycle wake-up only the bit checked at t+2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_first_valid_q <= 1'b0;
      load_second_valid_q <= 1'b0;
      three_first_valid_q <= 1'b0;
    end else begin
      load_first_valid_q <= pick_delayed[0] & ~(pick_shadow[0] & cancel);
      load_second_valid_q <= load_first_valid_q & ~(load_first_shadow_q[0] & cancel);
      three_first_valid_q <= pick_delayed[1] & ~(pick_shadow[SHADOW_CYCLES] & cancel);
    end
  end

  always_ff @(posedge clk) begin
    load_first_tag_q <= pick_dst[TAG_W-1:0];
    load_first_shadow_q <= pick_shadow[SHADOW_CYCLES-1:1];
    load_second_tag_q <= load_first_tag_q;
    load_second_shadow_q <= load_first_shadow_q[1];
    three_first_tag_q <= pick_dst[TAG_W +: TAG_W];
    three_first_shadow_q <= pick_shadow[SHADOW_CYCLES + 1 +: 2];
  end

  assign load_due = load_second_valid_q & ~(load_second_shadow_q & cancel);
  assign three_due = three_first_valid_q & ~(three_first_shadow_q[0] & cancel);

  // hold nearer lanes so that every copy is due six cycles after its pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_first_valid_q <= '0;
      near_second_valid_q <= '0;
      middle_valid_q <= '0;
    end else begin
      near_first_valid_q <= lane_valid[1:0];
      near_second_valid_q <= near_first_valid_q;
      middle_valid_q <= lane_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      near_first_tag_q[l] <= lane_tag[l*TAG_W +: TAG_W];
      near_second_tag_q[l] <= near_first_tag_q[l];
      middle_tag_q[l] <= lane_tag[(l+2)*TAG_W +: TAG_W];
    end
  end

  always_comb begin
    arrive_valid = {lane_valid[5:4], middle_valid_q, near_second_valid_q};
    for (int l = 0; l < 2; l++) begin
      arrive_tag[l] = near_second_tag_q[l];
      arrive_tag[l+2] = middle_tag_q[l];
      arrive_tag[l+4] = lane_tag[(l+4)*TAG_W +: TAG_W];
    end
  end

  // decode arrivals
  always_comb begin
    arrive_mask = '0;
    for (int l = 0; l < 6; l++) begin
      if (arrive_valid[l]) begin
        arrive_mask[arrive_tag[l]] = 1'b1;
      end
    end
  end

  // Serve arrivals in their own cycle, so that a wake-up that becomes pending
  // at the end of a cycle can be broadcast in the next one.
  assign candidate = (pending_q | arrive_mask) & ~clear_mask;

  // rotate through each half from the register after the last one served
  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [HALF-1:0]   half;
    logic [HALF-1:0]   after_pointer;
    logic              upper_found;
    logic [HALF_W-1:0] upper_index;
    logic [HALF_W-1:0] any_index;

    always_comb begin
      for (int i = 0; i < HALF; i++) begin
        half[i] = candidate[2*i+p];
        after_pointer[i] = (HALF_W'(i) >= pointer_q[p]);
      end
    end

    cl_first #(
      .WIDTH(HALF)
    ) u_upper (
      .request(half & after_pointer),
      .found(upper_found),
      .index(upper_index)
    );

    cl_first #(
      .WIDTH(HALF)
    ) u_any (
      .request(half),
      .found(remote_found[p]),
      .index(any_index)
    );

    assign remote_index[p] = upper_found ? upper_index : any_index;
  end

  // Leave a lane to its local line whenever the line's last stage is full,
  // even if a cancel drops that wake-up now, to keep the cancel off this path.
  assign serve[0] = remote_found[0] & ~load_second_valid_q;
  assign serve[1] = remote_found[1] & ~three_first_valid_q;

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      for (int p = 0; p < 2; p++) begin
        served[2*i+p] = serve[p] & (remote_index[p] == HALF_W'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      pointer_q[0] <= '0;
      pointer_q[1] <= '0;
    end else begin
      pending_q <= candidate & ~served;
      for (int p = 0; p < 2; p++) begin
        if (serve[p]) begin
          pointer_q[p] <= remote_index[p] + 1'b1;
        end
      end
    end
  end

  // drive the two delayed wake-ups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= '0;
    end else begin
      delayed_valid <= {three_due | serve[1], load_due | serve[0]};
    end
  end

  // Select the tags by the full line, not by the cancel, because a line that
  // the cancel drops leaves its wake-up invalid and no lane is served then.
  always_ff @(posedge clk) begin
    delayed_tag[TAG_W-1:0] <= load_second_valid_q ? load_second_tag_q : {remote_index[0], 1'b0};
    delayed_tag[TAG_W +: TAG_W] <= three_first_valid_q ? three_first_tag_q : {remote_index[1], 1'b1};
    delayed_load <= load_second_valid_q;
    delayed_shadow <= three_first_valid_q & three_first_shadow_q[1];
  end

endmodule
