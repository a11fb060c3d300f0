module mast_doppler_est (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sum_valid,
  input  logic [163:0] sum_re,
  input  logic [163:0] sum_im,
  input  logic [127:0] active_inc,
  input  logic [11:0]  srs_period,
  input  logic [23:0]  srs_recip,
  output logic         meas_valid,
  output logic [1:0]   meas_user,
  output logic [27:0]  meas_doppler,
  input  logic         meas_ready
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    START,
    ROTATE,
    UNWRAP,
    ALIGN,
    SCALE,
    RESULT
  } state_t;

  state_t state;

  logic        clk;
  logic        clock_enable;
  logic [5:0]  count;
  logic        count_last;

  logic [40:0] norm_re [4];
  logic [40:0] norm_im [4];
  logic [31:0] increment [4];
  logic [11:0] period;
  logic [23:0] recip;

  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [32:0] negated_inc;
  logic signed [19:0] reference;

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [23:0] z;
  logic               zero;
  logic [4:0]         iteration;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic signed [23:0] angle_step;
  logic signed [23:0] angle_step_q;
  logic               rotate_up;
  logic               cordic_active;

  logic signed [32:0] multiplicand;
  logic signed [33:0] product_high;
  logic [23:0]        product_low;
  logic signed [33:0] partial_sum;

  logic signed [23:0] phi;
  logic signed [32:0] reference_phase;
  logic signed [32:0] alias_distance;
  logic signed [8:0]  nearest_turns;
  logic signed [8:0]  turns;
  logic signed [32:0] phase;
  logic signed [34:0] doppler;

  // clock gate
  assign clock_enable = ~rst_n | sum_valid | (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // sequencer
  assign count_last = (state == NORMALIZE || state == ROTATE) ? (count == 6'd39) : (count == 6'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 6'd0;
      meas_valid <= 1'b0;
      meas_user <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          count <= 6'd0;
          meas_user <= 2'd0;
          if (sum_valid) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          count <= count_last ? 6'd0 : count + 6'd1;
          if (count_last) begin
            state <= START;
          end
        end
        START: begin
          state <= ROTATE;
        end
        ROTATE: begin
          count <= count_last ? 6'd0 : count + 6'd1;
          if (count_last) begin
            state <= UNWRAP;
          end
        end
        UNWRAP: begin
          state <= ALIGN;
        end
        ALIGN: begin
          state <= SCALE;
        end
        SCALE: begin
          count <= count_last ? 6'd0 : count + 6'd1;
          if (count_last) begin
            state <= RESULT;
            meas_valid <= 1'b1;
          end
        end
        RESULT: begin
          if (meas_ready) begin
            meas_valid <= 1'b0;
            meas_user <= meas_user + 2'd1;
            if (meas_user == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= START;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sums are loaded only when idle; the filter bound keeps occasions from overlapping
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(sum_valid && state != IDLE)));

  // capture and normalization
  for (genvar u = 0; u < 4; u++) begin : g_user
    logic free;

    assign free = (norm_re[u][40] == norm_re[u][39]) & (norm_im[u][40] == norm_im[u][39]);

    always_ff @(posedge clk) begin
      if (state == IDLE && sum_valid) begin
        norm_re[u] <= sum_re[41*u+40:41*u];
        norm_im[u] <= sum_im[41*u+40:41*u];
        increment[u] <= active_inc[32*u+31:32*u];
      end else if (state == NORMALIZE && free) begin
        norm_re[u] <= {norm_re[u][39:0], 1'b0};
        norm_im[u] <= {norm_im[u][39:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && sum_valid) begin
      period <= srs_period;
      recip <= srs_recip;
    end
  end

  // user selection and reference clamp
  assign start_x = norm_re[meas_user][40:21];
  assign start_y = norm_im[meas_user][40:21];
  assign negated_inc = -33'($signed(increment[meas_user]));

  always_comb begin
    if (negated_inc > 33'sd524287) begin
      reference = 20'sd524287;
    end else if (negated_inc < -33'sd524288) begin
      reference = -20'sd524288;
    end else begin
      reference = negated_inc[19:0];
    end
  end

  // cordic vectoring, angle in 2^-24 turn, two cycles per iteration
  assign iteration = count[5:1];

  always_comb begin
    case (iteration)
      5'd0:    angle_step = 24'sd2097152;
      5'd1:    angle_step = 24'sd1238021;
      5'd2:    angle_step = 24'sd654136;
      5'd3:    angle_step = 24'sd332050;
      5'd4:    angle_step = 24'sd166669;
      5'd5:    angle_step = 24'sd83416;
      5'd6:    angle_step = 24'sd41718;
      5'd7:    angle_step = 24'sd20860;
      5'd8:    angle_step = 24'sd10430;
      5'd9:    angle_step = 24'sd5215;
      5'd10:   angle_step = 24'sd2608;
      5'd11:   angle_step = 24'sd1304;
      5'd12:   angle_step = 24'sd652;
      5'd13:   angle_step = 24'sd326;
      5'd14:   angle_step = 24'sd163;
      5'd15:   angle_step = 24'sd81;
      5'd16:   angle_step = 24'sd41;
      5'd17:   angle_step = 24'sd20;
      5'd18:   angle_step = 24'sd10;
      5'd19:   angle_step = 24'sd5;
      default: angle_step = 24'sd0;
    endcase
  end

  assign rotate_up = ~y[21];
  assign cordic_active = (state == ROTATE) & count[0];

  always_ff @(posedge clk) begin
    if (state == ROTATE && !count[0]) begin
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
      angle_step_q <= angle_step;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      zero <= (start_x == 20'sd0) & (start_y == 20'sd0);
      if (start_x[19]) begin
        x <= -22'(start_x);
        y <= -22'(start_y);
        z <= -24'sd8388608;
      end else begin
        x <= 22'(start_x);
        y <= 22'(start_y);
        z <= 24'sd0;
      end
    end else if (cordic_active) begin
      if (rotate_up) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle_step_q;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle_step_q;
      end
    end
  end

  // shift-and-add multiplier, reference product then scaling
  assign partial_sum = product_high + (product_low[0] ? 34'(multiplicand) : 34'sd0);

  always_ff @(posedge clk) begin
    if (state == START) begin
      multiplicand <= 33'(reference);
      product_high <= 34'sd0;
      product_low <= {12'd0, period};
    end else if (state == ALIGN) begin
      multiplicand <= phase;
      product_high <= 34'sd4194304;
      product_low <= recip;
    end else if ((state == ROTATE && count < 6'd24) || state == SCALE) begin
      product_high <= partial_sum >>> 1;
      product_low <= {partial_sum[0], product_low[23:1]};
    end
  end

  // alias resolution
  assign phi = zero ? 24'sd0 : z;
  assign reference_phase = {product_high[8:0], product_low};
  assign alias_distance = reference_phase - 33'(phi) + 33'sd8388608;
  assign nearest_turns = 9'(alias_distance >>> 24);
  assign phase = {turns - 9'(phi[23]), phi[23:0]};

  always_ff @(posedge clk) begin
    if (state == UNWRAP) begin
      turns <= nearest_turns;
    end
  end

  // scaling to 2^-8 increment units, held by the product registers while the result waits
  assign doppler = {product_high, product_low[23]};

  always_comb begin
    if (doppler > 35'sd134217727) begin
      meas_doppler = 28'h7ffffff;
    end else if (doppler < -35'sd134217728) begin
      meas_doppler = 28'h8000000;
    end else begin
      meas_doppler = doppler[27:0];
    end
  end

endmodule
