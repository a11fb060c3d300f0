module top_blend (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slot_update,

  input  logic [127:0]  position,
  input  logic [63:0]   speed,
  input  logic [255:0]  mast_position,
  input  logic [127:0]  mast_offset,
  input  logic [23:0]   doppler_scale,
  input  logic [2:0]    speed_gain,
  input  logic          speed_enable,

  input  logic [31:0]   pred_valid,
  input  logic [1023:0] pred_doppler,

  output logic          inc_write,
  output logic [4:0]    inc_select,
  output logic [31:0]   inc_value,
  output logic          speed_write,
  output logic [1:0]    speed_user,
  output logic [15:0]   speed_value,
  output logic          pass_done,
  output logic          increments_valid
);

  typedef enum logic [4:0] {
    IDLE,
    USER_START,
    USER_SCALE,
    PAIR_DIFF,
    PAIR_CLAMP,
    PAIR_OFFSET_SQUARE,
    PAIR_DX_SQUARE,
    PAIR_ROOT,
    PAIR_COSINE,
    PAIR_GEOMETRIC,
    PAIR_BLEND_START,
    PAIR_BLEND,
    PAIR_WRITE,
    REFINE_START,
    REFINE_SCALE,
    REFINE_DIVIDE,
    REFINE_DELTA,
    REFINE_SPEED,
    NEXT_USER
  } state_t;

  localparam logic [20:0] DX_MOST_NEGATIVE = 21'h10_0000;
  localparam logic [20:0] DX_LIMIT_NEGATIVE = 21'h10_0001;
  localparam logic [17:0] COSINE_HALF = 18'h1_0000;

  state_t state;
  logic [1:0] user;
  logic [2:0] ru;

  // predictions sampled at the slot start
  logic [31:0]   sample_valid;
  logic [1023:0] sample_doppler;

  // the current user's prediction of each RU
  logic [7:0]    user_valid;
  logic [255:0]  user_doppler;

  // pair values
  logic signed [24:0] speed_doppler;
  logic [32:0]        difference;
  logic [20:0]        dx;
  logic [15:0]        offset;
  logic [31:0]        pred_value;
  logic               pred_ok;
  logic [30:0]        pred_magnitude;
  logic [40:0]        offset_square;
  logic [17:0]        cosine;
  logic [24:0]        geometric;
  logic [31:0]        value;

  // speed refinement
  logic        best_valid;
  logic [17:0] best_cosine;
  logic [30:0] best_magnitude;
  logic        best_negative;
  logic [15:0] measured;
  logic [16:0] speed_delta;

  // iterative units
  logic               multiply_start;
  logic signed [32:0] multiplicand;
  logic [24:0]        multiplier;
  logic               multiply_done;
  logic [58:0]        product;
  logic               root_start;
  logic [41:0]        radicand;
  logic               root_done;
  logic [20:0]        root;
  logic               divide_start;
  logic [47:0]        dividend;
  logic [24:0]        divisor;
  logic               divide_done;
  logic [47:0]        quotient;

  logic [31:0] mast_x;
  logic [31:0] user_position;
  logic [15:0] user_speed;
  logic [4:0]  pair;
  logic [19:0] dx_magnitude;
  logic [17:0] cosine_next;
  logic [24:0] rounded_doppler;
  logic [32:0] blended;
  logic [14:0] quotient_limited;
  logic [16:0] speed_step;

  assign pair = {ru, user};
  assign mast_x = mast_position[32 * ru +: 32];
  assign user_position = position[32 * user +: 32];
  assign user_speed = speed[16 * user +: 16];
  assign dx_magnitude = dx[20] ? 20'(-dx) : dx[19:0];
  assign cosine_next = quotient[17:0];
  assign rounded_doppler = product[41:17] + {24'd0, product[16]};
  assign blended = {pred_value[31], pred_value} + product[49:17] + {32'd0, product[16]};
  assign quotient_limited = (quotient[47:15] != '0) ? 15'h7fff : quotient[14:0];
  assign speed_step = $signed(speed_delta) >>> speed_gain;

  // unit operands
  always_comb begin
    multiply_start = 1'b0;
    multiplicand = '0;
    multiplier = '0;
    root_start = 1'b0;
    radicand = {1'b0, offset_square + product[40:0]};
    divide_start = 1'b0;
    dividend = {11'd0, dx_magnitude, 17'd0};
    divisor = {4'd0, root};
    case (state)
      USER_START: begin
        multiply_start = 1'b1;
        multiplicand = {{17{user_speed[15]}}, user_speed};
        multiplier = {1'b0, doppler_scale};
      end
      PAIR_CLAMP: begin
        multiply_start = 1'b1;
        multiplicand = {17'd0, offset};
        multiplier = {9'd0, offset};
      end
      PAIR_OFFSET_SQUARE: begin
        multiply_start = multiply_done;
        multiplicand = {{12{dx[20]}}, dx};
        multiplier = {{4{dx[20]}}, dx};
      end
      PAIR_DX_SQUARE: begin
        root_start = multiply_done;
      end
      PAIR_ROOT: begin
        divide_start = root_done;
      end
      PAIR_COSINE: begin
        multiply_start = divide_done;
        multiplicand = {{8{speed_doppler[24]}}, speed_doppler};
        multiplier = dx[20] ? 25'(-{7'd0, cosine_next}) : {7'd0, cosine_next};
      end
      PAIR_BLEND_START: begin
        multiply_start = 1'b1;
        multiplicand = {{8{geometric[24]}}, geometric} - {pred_value[31], pred_value};
        multiplier = {7'd0, cosine};
      end
      REFINE_START: begin
        multiply_start = speed_enable & best_valid & (doppler_scale != 24'd0);
        multiplicand = {9'd0, doppler_scale};
        multiplier = {7'd0, best_cosine};
      end
      REFINE_SCALE: begin
        divide_start = multiply_done;
        dividend = {best_magnitude, 17'd0};
        divisor = product[40:16];
      end
      default: begin
      end
    endcase
  end

  top_serial_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiply_done),
    .product      (product)
  );

  top_square_root u_square_root (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .radicand (radicand),
    .done     (root_done),
    .root     (root)
  );

  top_serial_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // prediction sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else if (slot_update) begin
      sample_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_update) begin
      sample_doppler <= pred_doppler;
    end
  end

  // user select ahead of the pair select
  // the bank lags user and the sample by one cycle and is current at PAIR_DIFF, because both change
  // only on an edge into USER_START or IDLE, and PAIR_DIFF starts at least two edges later
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      user_valid[r] <= sample_valid[{3'(r), user}];
      user_doppler[32 * r +: 32] <= sample_doppler[32 * {3'(r), user} +: 32];
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      user <= '0;
      ru <= '0;
      pass_done <= 1'b0;
      increments_valid <= 1'b0;
      inc_write <= 1'b0;
      speed_write <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      inc_write <= 1'b0;
      speed_write <= 1'b0;
      if (slot_update) begin
        state <= USER_START;
        user <= '0;
        pass_done <= 1'b0;
      end else begin
        case (state)
          USER_START: begin
            state <= USER_SCALE;
          end
          USER_SCALE: begin
            if (multiply_done) begin
              state <= PAIR_DIFF;
              ru <= '0;
              best_valid <= 1'b0;
            end
          end
          PAIR_DIFF: begin
            state <= PAIR_CLAMP;
          end
          PAIR_CLAMP: begin
            state <= PAIR_OFFSET_SQUARE;
          end
          PAIR_OFFSET_SQUARE: begin
            if (multiply_done) begin
              state <= PAIR_DX_SQUARE;
            end
          end
          PAIR_DX_SQUARE: begin
            if (multiply_done) begin
              state <= PAIR_ROOT;
            end
          end
          PAIR_ROOT: begin
            if (root_done) begin
              state <= PAIR_COSINE;
            end
          end
          PAIR_COSINE: begin
            if (divide_done) begin
              state <= PAIR_GEOMETRIC;
            end
          end
          PAIR_GEOMETRIC: begin
            if (multiply_done & pred_ok) begin
              state <= PAIR_BLEND_START;
            end else if (multiply_done) begin
              state <= PAIR_WRITE;
            end
          end
          PAIR_BLEND_START: begin
            state <= PAIR_BLEND;
          end
          PAIR_BLEND: begin
            if (multiply_done) begin
              state <= PAIR_WRITE;
            end
          end
          PAIR_WRITE: begin
            inc_write <= 1'b1;
            if (pred_ok && cosine >= COSINE_HALF && (!best_valid || cosine > best_cosine)) begin
              best_valid <= 1'b1;
            end
            if (ru == 3'd7) begin
              state <= REFINE_START;
            end else begin
              state <= PAIR_DIFF;
              ru <= ru + 3'd1;
            end
          end
          REFINE_START: begin
            if (multiply_start) begin
              state <= REFINE_SCALE;
            end else begin
              state <= NEXT_USER;
            end
          end
          REFINE_SCALE: begin
            if (multiply_done) begin
              state <= REFINE_DIVIDE;
            end
          end
          REFINE_DIVIDE: begin
            if (divide_done) begin
              state <= REFINE_DELTA;
            end
          end
          REFINE_DELTA: begin
            state <= REFINE_SPEED;
          end
          REFINE_SPEED: begin
            speed_write <= 1'b1;
            state <= NEXT_USER;
          end
          NEXT_USER: begin
            if (user == 2'd3) begin
              state <= IDLE;
              pass_done <= 1'b1;
              increments_valid <= 1'b1;
            end else begin
              state <= USER_START;
              user <= user + 2'd1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      USER_SCALE: begin
        if (multiply_done) begin
          speed_doppler <= product[40:16] + {24'd0, product[15]};
        end
      end
      PAIR_DIFF: begin
        difference <= {mast_x[31], mast_x} - {user_position[31], user_position};
        offset <= mast_offset[16 * ru +: 16];
        pred_value <= user_doppler[32 * ru +: 32];
        pred_ok <= user_valid[ru];
      end
      PAIR_CLAMP: begin
        dx <= (difference[32:12] == DX_MOST_NEGATIVE) ? DX_LIMIT_NEGATIVE : difference[32:12];
        if (!pred_value[31]) begin
          pred_magnitude <= pred_value[30:0];
        end else if (pred_value[30:0] == '0) begin
          pred_magnitude <= 31'h7fff_ffff;
        end else begin
          pred_magnitude <= 31'(-pred_value);
        end
      end
      PAIR_OFFSET_SQUARE: begin
        if (multiply_done) begin
          offset_square <= product[40:0];
        end
      end
      PAIR_COSINE: begin
        if (divide_done) begin
          cosine <= cosine_next;
        end
      end
      PAIR_GEOMETRIC: begin
        if (multiply_done) begin
          geometric <= rounded_doppler;
          value <= {{7{rounded_doppler[24]}}, rounded_doppler};
        end
      end
      PAIR_BLEND: begin
        if (multiply_done) begin
          value <= blended[31:0];
        end
      end
      PAIR_WRITE: begin
        inc_select <= pair;
        inc_value <= -value;
        if (pred_ok && cosine >= COSINE_HALF && (!best_valid || cosine > best_cosine)) begin
          best_cosine <= cosine;
          best_magnitude <= pred_magnitude;
          best_negative <= pred_value[31] ^ dx[20];
        end
      end
      REFINE_DIVIDE: begin
        if (divide_done) begin
          measured <= best_negative ? -{1'b0, quotient_limited} : {1'b0, quotient_limited};
        end
      end
      REFINE_DELTA: begin
        speed_delta <= {measured[15], measured} - {user_speed[15], user_speed};
      end
      REFINE_SPEED: begin
        speed_user <= user;
        speed_value <= user_speed + speed_step[15:0];
      end
      default: begin
      end
    endcase
  end

  // a pass lasts far less than a slot
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(slot_update && state != IDLE)));

  // bank against the full select
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || state != PAIR_DIFF
                   || (user_doppler[32 * ru +: 32] == sample_doppler[32 * pair +: 32] && user_valid[ru] == sample_valid[pair]));

  // the bank's load is a two-cycle path (multicycle in the constraints): user and the samples are
  // unchanged at the edge before the bank's load that PAIR_DIFF reads
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || state != PAIR_DIFF
                   || ($past(user) == $past(user, 2) && $past(sample_doppler) == $past(sample_doppler, 2)
                       && $past(sample_valid) == $past(sample_valid, 2)));

endmodule
