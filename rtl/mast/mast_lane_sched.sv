module mast_lane_sched #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    bc_tick,
  input  logic [15:0]             bc_index,
  input  logic                    bc_inc_load,
  input  logic [127:0]            bc_inc,
  input  logic                    delay_write,
  input  logic [7:0]              delay_value,
  output logic [7:0]              delay_requested,
  output logic [7:0]              delay_active,
  output logic                    delay_pending,
  output logic                    inc_pending,
  output logic [127:0]            active_inc,
  output logic                    read_request,
  output logic [7:0]              read_address,
  output logic                    read_select,
  input  logic [3:0][31:0]        sample_layer0,
  input  logic [3:0][31:0]        sample_layer1,
  output logic [LANES-1:0][31:0]  lane_sample,
  output logic [LANES-1:0][23:0]  lane_phase,
  output logic [4:0]              lane_tag
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;
  localparam logic [15:0] SLOT_SAMPLES = 16'd61440;

  logic [6:2]        tick_stage;
  logic [16:0]       index_minus_delay;
  logic [15:0]       index_plus_wrap;
  logic [15:0]       read_index_next;
  logic [15:0]       read_index;
  logic              read_index_last;
  logic [15:0]       delay_wrap;
  logic              switch_next;
  logic              switch_now;

  logic [127:0]      inc_pending_value;
  logic [127:0]      inc_pending_value_next;
  logic              inc_pending_next;
  logic              inc_switch_next;
  logic [3:0][31:0]  step_inc;
  logic              pending_clock_enable;
  logic              active_clock_enable;
  logic              step_inc_clock_enable;
  logic              step_clock_enable;
  logic              pending_clk;
  logic              active_clk;
  logic              step_inc_clk;
  logic              step_clk;

  logic [3:0][31:0]  accumulator;
  logic [3:0][23:0]  phase;
  logic              tick_last;

  logic              issuing;
  logic [2:0]        issue_slot;
  logic [LANES-1:0][31:0] lane_sample_next;
  logic [LANES-1:0][23:0] lane_phase_next;
  logic [LANES-1:0]  lane_load;

  // tick pipeline, stage k is high in cycle t + k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_stage <= '0;
    end else begin
      tick_stage <= {tick_stage[5:2], bc_tick};
    end
  end

  // read index
  assign index_minus_delay = {1'b0, bc_index} - {9'd0, delay_active};
  assign index_plus_wrap = bc_index + delay_wrap;
  assign read_index_next = index_minus_delay[16] ? index_plus_wrap : index_minus_delay[15:0];

  always_ff @(posedge clk) begin
    if (bc_tick) begin
      read_index <= read_index_next;
    end
    read_index_last <= read_index == SLOT_SAMPLES - 16'd1;
  end

  // reads of layer 0 then layer 1
  assign read_request = tick_stage[2] | tick_stage[3];
  assign read_address = {tick_stage[3], read_index[7:1]};
  assign read_select = read_index[0];

  // pending and active values switch at read index 0
  assign switch_next = tick_stage[5] & (read_index == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_now <= 1'b0;
    end else begin
      switch_now <= switch_next;
    end
  end

  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (switch_now == (tick_stage[6] && $past(read_index == 16'd0))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_requested <= 8'd0;
      delay_pending <= 1'b0;
      delay_active <= 8'd0;
      delay_wrap <= SLOT_SAMPLES;
    end else begin
      if (delay_write) begin
        delay_requested <= delay_value;
      end
      delay_pending <= delay_write | (delay_pending & ~switch_now);
      if (switch_now & delay_pending) begin
        delay_active <= delay_requested;
        delay_wrap <= SLOT_SAMPLES - {8'd0, delay_requested};
      end
    end
  end

  assign pending_clock_enable = bc_inc_load & rst_n;
  assign active_clock_enable = (switch_now & inc_pending) | ~rst_n;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge pending_clk) begin
    inc_pending_value <= bc_inc;
  end

  assign inc_pending_next = bc_inc_load | (inc_pending & ~switch_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_pending <= 1'b0;
    end else begin
      inc_pending <= inc_pending_next;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_inc <= '0;
    end else begin
      active_inc <= inc_pending_value;
    end
  end

  // increments of the next step
  // step_inc takes the value that active_inc holds after the switch one cycle early, so the select
  // and its 128 loads stay out of the accumulator cycle
  assign inc_pending_value_next = bc_inc_load ? bc_inc : inc_pending_value;
  assign inc_switch_next = switch_next & inc_pending_next;
  assign step_inc_clock_enable = inc_switch_next | ~rst_n;

  clock_gate u_step_inc_gate (
    .clk         (clk),
    .enable      (step_inc_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (step_inc_clk)
  );

  always_ff @(posedge step_inc_clk) begin
    if (!rst_n) begin
      step_inc <= '0;
    end else begin
      step_inc <= inc_pending_value_next;
    end
  end

  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (step_inc == (switch_now && inc_pending
                   ? inc_pending_value : active_inc)));

  // accumulators step once per tick, after the phase is taken
  assign step_clock_enable = tick_stage[6] | ~rst_n;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  for (genvar user = 0; user < 4; user++) begin : g_user
    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        accumulator[user] <= 32'd0;
      end else begin
        accumulator[user] <= accumulator[user] + step_inc[user];
      end
      phase[user] <= accumulator[user][31:8];
    end
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      tick_last <= 1'b0;
    end else begin
      tick_last <= read_index_last;
    end
  end

  // issue slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_slot <= 3'd0;
    end else if (tick_stage[6]) begin
      issuing <= 1'b1;
      issue_slot <= 3'd0;
    end else if (issuing) begin
      issuing <= issue_slot != 3'(SLOTS - 1);
      issue_slot <= issue_slot + 3'd1;
    end
  end

  // sample s = 4 * layer + user goes to lane s mod LANES in slot s / LANES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample_next[lane] = sample_layer0[0];
      lane_phase_next[lane] = phase[0];
      lane_load[lane] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((slot * LANES + lane < 8) && (issue_slot == 3'(slot))) begin
          lane_load[lane] = issuing;
          lane_phase_next[lane] = phase[(slot * LANES + lane) % 4];
          if (slot * LANES + lane < 4) begin
            lane_sample_next[lane] = sample_layer0[slot * LANES + lane];
          end else begin
            lane_sample_next[lane] = sample_layer1[slot * LANES + lane - 4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_load[lane]) begin
        lane_sample[lane] <= lane_sample_next[lane];
        lane_phase[lane] <= lane_phase_next[lane];
      end
    end
  end

  // tag of lane 0 (valid, slot, last)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tag[4] <= 1'b0;
    end else begin
      lane_tag[4] <= issuing;
    end
    lane_tag[3:1] <= issue_slot;
    lane_tag[0] <= tick_last;
  end

endmodule
