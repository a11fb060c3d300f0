module top_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        align,
  input  logic [15:0] align_index,
  output logic        aligned,
  output logic        tick,
  output logic [15:0] air,
  output logic [31:0] slot_count
);

  localparam logic [11:0] PHASE_STEP = 12'd384;
  localparam logic [11:0] PHASE_MODULO = 12'd3125;
  localparam logic [15:0] ALIGN_OFFSET = 16'd27;
  localparam logic [15:0] LAST_INDEX = 16'd61439;
  localparam logic [15:0] SLOT_SAMPLES = 16'd61440;

  logic [11:0] phase;
  logic [11:0] phase_sum;
  logic        wrap;
  logic [15:0] align_air;
  logic [15:0] air_next;
  logic        air_last;

  assign phase_sum = phase + PHASE_STEP;
  assign wrap = phase_sum >= PHASE_MODULO;
  // the two ways of reaching a slot's first sample agree (checked at every alignment)
  assert property (@(posedge clk) !(rst_n && !aligned && align) || ((align_air == 16'd0) == (align_index == ALIGN_OFFSET)));

  // the ingress aligns only on a valid index, a multiple of 16, so the alignment tick is never at air index 0
  // and counts no slot start. The count's enable therefore holds registers alone: through the alignment
  // compare it was the top's worst path on global route parasitics, -190.9 ps in the trial top-preview
  assert property (@(posedge clk) !(rst_n && !aligned && align) || align_index != ALIGN_OFFSET);

  // air_last is loaded together with air, so the slot counter's enable needs no compare of air (slot_count was the top's
  // worst setup path at cts in top-pass4, -32.1 ps)
  assign air_next = air_last ? 16'd0 : air + 16'd1;
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (air_last == (air == LAST_INDEX)));

  always_comb begin
    if (align_index >= ALIGN_OFFSET) begin
      align_air = align_index - ALIGN_OFFSET;
    end else begin
      align_air = align_index + SLOT_SAMPLES - ALIGN_OFFSET;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= '0;
      air <= '0;
      air_last <= 1'b0;
      tick <= 1'b0;
      slot_count <= '0;
    end else if (!aligned) begin
      tick <= align;
      if (align) begin
        aligned <= 1'b1;
        phase <= '0;
        air <= align_air;
        air_last <= align_air == LAST_INDEX;
      end
    end else if (wrap) begin
      phase <= phase_sum - PHASE_MODULO;
      air <= air_next;
      air_last <= air_next == LAST_INDEX;
      tick <= 1'b1;
      if (air_last) begin
        slot_count <= slot_count + 32'd1;
      end
    end else begin
      phase <= phase_sum;
      tick <= 1'b0;
    end
  end

endmodule
