module mast_derot_lane #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          sample,
  input  logic [23:0]          phase,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic signed [20:0]   result_x,
  output logic signed [20:0]   result_y
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = ITERATIONS + 1;
  // round(2^24 * atan(2^-i) / (2 pi))
  function automatic int angle(int i);
    case (i)
      1: angle = 1238021;
      2: angle = 654136;
      3: angle = 332050;
      4: angle = 166669;
      5: angle = 83416;
      6: angle = 41718;
      7: angle = 20860;
      8: angle = 10430;
      9: angle = 5215;
      10: angle = 2608;
      11: angle = 1304;
      12: angle = 652;
      13: angle = 326;
      14: angle = 163;
      15: angle = 81;
      default: angle = 2097152;
    endcase
  endfunction

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] quadrant_x_next;
  logic signed [16:0] quadrant_y_next;
  logic signed [16:0] quadrant_x;
  logic signed [16:0] quadrant_y;
  logic signed [21:0] quadrant_z;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;

  logic signed [20:0] x_stage [ITERATIONS];
  logic signed [20:0] y_stage [ITERATIONS];
  logic signed [21:0] z_stage [ITERATIONS];

  logic [TAG_WIDTH-1:0] tag_pipe [STAGES];

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // quarter turns
  always_comb begin
    case (phase[23:22])
      2'd0: begin
        quadrant_x_next = 17'(sample_i);
        quadrant_y_next = 17'(sample_q);
      end
      2'd1: begin
        quadrant_x_next = -17'(sample_q);
        quadrant_y_next = 17'(sample_i);
      end
      2'd2: begin
        quadrant_x_next = -17'(sample_i);
        quadrant_y_next = -17'(sample_q);
      end
      default: begin
        quadrant_x_next = 17'(sample_q);
        quadrant_y_next = -17'(sample_i);
      end
    endcase
  end

  // the first iteration always turns by +45 degrees, so its residual is known here
  always_ff @(posedge clk) begin
    quadrant_x <= quadrant_x_next;
    quadrant_y <= quadrant_y_next;
    quadrant_z <= {~phase[21], phase[20:0]};
  end

  // iteration 0
  assign first_x = 18'(quadrant_x) - 18'(quadrant_y);
  assign first_y = 18'(quadrant_y) + 18'(quadrant_x);

  always_ff @(posedge clk) begin
    x_stage[0] <= {first_x, 3'd0};
    y_stage[0] <= {first_y, 3'd0};
    z_stage[0] <= quadrant_z;
  end

  // iterations 1 to 15
  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iteration
    localparam int Z_WIDTH = (24 - i) < 22 ? (24 - i) : 22;
    localparam int Z_NEXT_WIDTH = (23 - i) < 22 ? (23 - i) : 22;

    mast_cordic_stage #(
      .SHIFT        (i),
      .Z_WIDTH      (Z_WIDTH),
      .Z_NEXT_WIDTH (Z_NEXT_WIDTH),
      .ANGLE        (angle(i))
    ) u_stage (
      .clk   (clk),
      .x_in  (x_stage[i-1]),
      .y_in  (y_stage[i-1]),
      .z_in  (z_stage[i-1]),
      .x_out (x_stage[i]),
      .y_out (y_stage[i]),
      .z_out (z_stage[i])
    );
  end

  assign result_x = x_stage[ITERATIONS-1];
  assign result_y = y_stage[ITERATIONS-1];

  // tag follows the sample, only its valid bit is reset
  always_ff @(posedge clk) begin
    tag_pipe[0] <= tag_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        tag_pipe[stage][TAG_WIDTH-1] <= 1'b0;
      end
    end
  end

  assign tag_out = tag_pipe[STAGES-1];

endmodule
