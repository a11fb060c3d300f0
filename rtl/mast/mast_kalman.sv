module mast_kalman (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         slot_start,
  input  logic         sum_valid,
  input  logic         meas_valid,
  input  logic [1:0]   meas_user,
  input  logic [27:0]  meas_doppler,
  output logic         meas_ready,
  input  logic [23:0]  kalman_r,
  input  logic [15:0]  kalman_qd,
  input  logic [15:0]  kalman_qr,
  output logic [3:0]   pred_valid,
  output logic [127:0] pred_doppler
);

  localparam logic signed [27:0] STATE_MAX = 28'sh7ffffff;
  localparam logic signed [27:0] STATE_MIN = -28'sh8000000;
  localparam logic [27:0]        P00_INIT = 28'h7ffffff;
  localparam logic [27:0]        P11_INIT = 28'h0010000;
  localparam logic [16:0]        GAIN_LIMIT = 17'h1ffff;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    READ,
    PREDICT,
    INNOVATION,
    GAIN_SETUP0,
    DIVIDE0,
    GAIN_SETUP1,
    DIVIDE1,
    PRODUCT,
    OUTPUT,
    WRITE
  } state_t;

  typedef enum logic [2:0] {
    ITEM_X0,
    ITEM_X1,
    ITEM_P00,
    ITEM_P01,
    ITEM_P11
  } item_t;

  state_t state;

  logic        clk;
  logic        clock_enable;
  logic [5:0]  init_address;
  logic [4:0]  step;
  logic        op_predict;
  logic [1:0]  user;

  logic        predict_pending;
  logic        predict_deferred;
  logic        occasion_pending;
  logic        start_predict;
  logic        start_update;
  logic        occasion_done;

  logic [15:0] qd;
  logic [15:0] qr;
  logic [23:0] r;
  logic signed [27:0] z;

  logic        ram_read;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [27:0] ram_write_data;
  logic [27:0] ram_read_data;
  logic [27:0] init_data;

  logic signed [27:0] x0;
  logic signed [27:0] x1;
  logic signed [27:0] p00;
  logic signed [27:0] p01;
  logic signed [27:0] p11;
  logic signed [31:0] temp;
  logic [27:0]        innovation_variance;
  logic signed [27:0] innovation;
  logic signed [17:0] gain0;

  logic [27:0] dividend;
  logic [27:0] remainder;
  logic [16:0] quotient;
  logic        first_bit;
  logic        divide_overflow;
  logic        divide_by_zero;
  logic        divide_negative;
  logic [28:0] trial;
  logic [28:0] shifted_remainder;
  logic signed [17:0] gain_result;

  logic               issue_valid;
  logic signed [17:0] issue_gain;
  logic signed [27:0] issue_value;
  logic [2:0]         issue_item;
  logic               operand_valid;
  logic signed [17:0] operand_gain;
  logic signed [27:0] operand_value;
  logic [2:0]         operand_item;
  logic               partial_valid;
  logic signed [33:0] partial0;
  logic signed [33:0] partial1;
  logic signed [33:0] partial2;
  logic [2:0]         partial_item;
  logic               rounded_valid;
  logic signed [29:0] rounded;
  logic [2:0]         rounded_item;
  logic signed [27:0] base;
  logic               corrected_valid;
  logic signed [30:0] corrected_sum;
  logic [2:0]         corrected_item;
  logic signed [45:0] product_sum;
  logic signed [29:0] product_rounded;
  logic signed [30:0] corrected;

  logic [21:0] prediction [4];

  function automatic logic signed [27:0] saturate(input logic signed [31:0] value);
    if (value > 32'(STATE_MAX)) begin
      return STATE_MAX;
    end else if (value < 32'(STATE_MIN)) begin
      return STATE_MIN;
    end else begin
      return value[27:0];
    end
  endfunction

  function automatic logic signed [27:0] variance(input logic signed [31:0] value);
    if (value > 32'(STATE_MAX)) begin
      return STATE_MAX;
    end else if (value < 32'sd0) begin
      return 28'sd0;
    end else begin
      return value[27:0];
    end
  endfunction

  function automatic logic signed [27:0] working_value(input logic [2:0] item);
    case (item)
      ITEM_X0:  return x0;
      ITEM_X1:  return x1;
      ITEM_P00: return p00;
      ITEM_P01: return p01;
      default:  return p11;
    endcase
  endfunction

  // clock gate
  assign clock_enable = ~rst_n | (state != IDLE) | slot_start | sum_valid | meas_valid
                      | predict_pending;

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // requests
  assign meas_ready = (state == IDLE) & ~(predict_pending & ~predict_deferred);
  assign start_predict = (state == IDLE) & predict_pending & ~predict_deferred;
  assign start_update = meas_ready & meas_valid;
  assign occasion_done = (state == WRITE) & (step == 5'd4) & ~op_predict & (user == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_pending <= 1'b0;
      predict_deferred <= 1'b0;
      occasion_pending <= 1'b0;
    end else begin
      if (slot_start) begin
        predict_pending <= 1'b1;
      end else if (start_predict) begin
        predict_pending <= 1'b0;
      end
      if (slot_start) begin
        predict_deferred <= (occasion_pending & ~occasion_done) | sum_valid;
      end else if (occasion_done) begin
        predict_deferred <= 1'b0;
      end
      if (sum_valid) begin
        occasion_pending <= 1'b1;
      end else if (occasion_done) begin
        occasion_pending <= 1'b0;
      end
    end
  end

  // an occasion must finish its updates before the next one completes
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(sum_valid && occasion_pending)));

  always_ff @(posedge clk) begin
    if (slot_start) begin
      qd <= kalman_qd;
      qr <= kalman_qr;
    end
    if (sum_valid) begin
      r <= kalman_r;
    end
    if (start_update) begin
      z <= meas_doppler;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_address <= 6'd0;
      step <= 5'd0;
      op_predict <= 1'b0;
      user <= 2'd0;
    end else begin
      case (state)
        INIT: begin
          init_address <= init_address + 6'd1;
          if (&init_address) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          step <= 5'd0;
          if (start_predict) begin
            state <= READ;
            op_predict <= 1'b1;
            user <= 2'd0;
          end else if (start_update) begin
            state <= READ;
            op_predict <= 1'b0;
            user <= meas_user;
          end
        end
        READ: begin
          step <= (step == 5'd6) ? 5'd0 : step + 5'd1;
          if (step == 5'd6) begin
            if (op_predict) begin
              state <= PREDICT;
            end else begin
              state <= INNOVATION;
            end
          end
        end
        PREDICT: begin
          step <= (step == 5'd5) ? 5'd0 : step + 5'd1;
          if (step == 5'd5) begin
            state <= OUTPUT;
          end
        end
        INNOVATION: begin
          state <= GAIN_SETUP0;
        end
        GAIN_SETUP0: begin
          state <= DIVIDE0;
        end
        DIVIDE0: begin
          step <= (step == 5'd16) ? 5'd0 : step + 5'd1;
          if (step == 5'd16) begin
            state <= GAIN_SETUP1;
          end
        end
        GAIN_SETUP1: begin
          state <= DIVIDE1;
        end
        DIVIDE1: begin
          step <= (step == 5'd16) ? 5'd0 : step + 5'd1;
          if (step == 5'd16) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          step <= (step == 5'd8) ? 5'd0 : step + 5'd1;
          if (step == 5'd8) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          step <= (step == 5'd2) ? 5'd0 : step + 5'd1;
          if (step == 5'd2) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          step <= (step == 5'd4) ? 5'd0 : step + 5'd1;
          if (step == 5'd4) begin
            user <= user + 2'd1;
            if (op_predict && user != 2'd3) begin
              state <= READ;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // state memory, {user, item}
  always_comb begin
    case (init_address[3:0])
      4'd2:    init_data = P00_INIT;
      4'd4:    init_data = P11_INIT;
      default: init_data = 28'd0;
    endcase
  end

  assign ram_read = rst_n & (state == READ) & (step < 5'd5);
  assign ram_write = rst_n & ((state == INIT) | (state == WRITE));

  always_comb begin
    if (state == INIT) begin
      ram_address = init_address;
      ram_write_data = init_data;
    end else begin
      ram_address = {user, 1'b0, step[2:0]};
      case (step[2:0])
        3'd0:    ram_write_data = x0;
        3'd1:    ram_write_data = x1;
        3'd2:    ram_write_data = p00;
        3'd3:    ram_write_data = p01;
        default: ram_write_data = p11;
      endcase
    end
  end

  mem_64x28 u_state (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // working registers
  assign corrected = (rounded_item == ITEM_P00 || rounded_item == ITEM_P01 || rounded_item == ITEM_P11)
                   ? 31'(base) - 31'(rounded)
                   : 31'(base) + 31'(rounded);

  always_ff @(posedge clk) begin
    if (state == READ && step >= 5'd2) begin
      case (step)
        5'd2:    x0 <= ram_read_data;
        5'd3:    x1 <= ram_read_data;
        5'd4:    p00 <= ram_read_data;
        5'd5:    p01 <= ram_read_data;
        default: p11 <= ram_read_data;
      endcase
    end else if (state == PREDICT) begin
      case (step)
        5'd1:    x0 <= saturate(temp);
        5'd4:    p00 <= variance(temp);
        5'd5:    p01 <= saturate(temp);
        default: ;
      endcase
    end else if (state == OUTPUT && step == 5'd0 && op_predict) begin
      p11 <= variance(temp);
    end else if (corrected_valid) begin
      case (corrected_item)
        ITEM_X0:  x0 <= saturate(32'(corrected_sum));
        ITEM_X1:  x1 <= saturate(32'(corrected_sum));
        ITEM_P00: p00 <= variance(32'(corrected_sum));
        ITEM_P01: p01 <= saturate(32'(corrected_sum));
        default:  p11 <= variance(32'(corrected_sum));
      endcase
    end
  end

  // adder
  always_ff @(posedge clk) begin
    if (state == PREDICT) begin
      case (step)
        5'd0:    temp <= 32'(x0) + 32'(x1);
        5'd1:    temp <= 32'(p00) + (32'(p01) <<< 1);
        5'd2:    temp <= temp + 32'(p11);
        5'd3:    temp <= temp + 32'(qd);
        5'd4:    temp <= 32'(p01) + 32'(p11);
        default: temp <= 32'(p11) + 32'(qr);
      endcase
    end else if (state == INNOVATION) begin
      temp <= 32'(z) - 32'(x0);
    end else if (state == OUTPUT) begin
      case (step)
        5'd0:    temp <= 32'(x0) + 32'(x1);
        default: temp <= temp + 32'sd128;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == INNOVATION) begin
      innovation_variance <= p00[27:0] + 28'(r);
    end
    if (state == GAIN_SETUP0) begin
      innovation <= saturate(temp);
    end
    if (state == GAIN_SETUP1) begin
      gain0 <= gain_result;
    end
  end

  // restoring divider, 17 quotient bits of |p| * 2^16 / S
  assign dividend = (state == GAIN_SETUP0) ? p00 : (p01[27] ? 28'(-p01) : p01);
  assign shifted_remainder = {remainder, first_bit};
  assign trial = shifted_remainder - {1'b0, innovation_variance};

  always_ff @(posedge clk) begin
    if (state == GAIN_SETUP0 || state == GAIN_SETUP1) begin
      remainder <= {1'b0, dividend[27:1]};
      first_bit <= dividend[0];
      quotient <= 17'd0;
      divide_overflow <= {1'b0, dividend} >= {innovation_variance, 1'b0};
      divide_by_zero <= innovation_variance == 28'd0;
      divide_negative <= (state == GAIN_SETUP1) & p01[27];
    end else if (state == DIVIDE0 || state == DIVIDE1) begin
      first_bit <= 1'b0;
      if (!trial[28]) begin
        remainder <= trial[27:0];
        quotient <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= shifted_remainder[27:0];
        quotient <= {quotient[15:0], 1'b0};
      end
    end
  end

  always_comb begin
    if (divide_by_zero) begin
      gain_result = 18'sd0;
    end else if (divide_overflow) begin
      gain_result = divide_negative ? -18'(GAIN_LIMIT) : 18'(GAIN_LIMIT);
    end else begin
      gain_result = divide_negative ? -18'(quotient) : 18'(quotient);
    end
  end

  // product issue order keeps the old p01 for both of its products
  always_comb begin
    issue_valid = (state == PRODUCT) & (step < 5'd5);
    case (step)
      5'd0: begin
        issue_gain = gain0;
        issue_value = innovation;
        issue_item = ITEM_X0;
      end
      5'd1: begin
        issue_gain = gain_result;
        issue_value = innovation;
        issue_item = ITEM_X1;
      end
      5'd2: begin
        issue_gain = gain0;
        issue_value = p00;
        issue_item = ITEM_P00;
      end
      5'd3: begin
        issue_gain = gain_result;
        issue_value = p01;
        issue_item = ITEM_P11;
      end
      default: begin
        issue_gain = gain0;
        issue_value = p01;
        issue_item = ITEM_P01;
      end
    endcase
  end

  // multiplier, 18 x 28: operands, partial products, rounded sum, correction, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      rounded_valid <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      partial_valid <= operand_valid;
      rounded_valid <= partial_valid;
      corrected_valid <= rounded_valid;
    end
  end

  assign product_sum = 46'(partial0) + (46'(partial1) <<< 6) + (46'(partial2) <<< 12) + 46'sd32768;
  assign product_rounded = 30'(product_sum >>> 16);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      operand_gain <= issue_gain;
      operand_value <= issue_value;
      operand_item <= issue_item;
    end
    if (operand_valid) begin
      partial0 <= operand_value * $signed({1'b0, operand_gain[5:0]});
      partial1 <= operand_value * $signed({1'b0, operand_gain[11:6]});
      partial2 <= operand_value * $signed(operand_gain[17:12]);
      partial_item <= operand_item;
    end
    if (partial_valid) begin
      rounded <= product_rounded;
      rounded_item <= partial_item;
      base <= working_value(partial_item);
    end
    if (rounded_valid) begin
      corrected_sum <= corrected;
      corrected_item <= rounded_item;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 4'd0;
      for (int u = 0; u < 4; u++) begin
        prediction[u] <= 22'd0;
      end
    end else if (state == OUTPUT && step == 5'd2) begin
      prediction[user] <= temp[29:8];
      if (!op_predict) begin
        pred_valid[user] <= 1'b1;
      end
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_prediction
    assign pred_doppler[32*u+31:32*u] = 32'($signed(prediction[u]));
  end

endmodule
