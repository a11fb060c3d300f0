module mast_layer_sum #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [LANES-1:0][20:0]        lane_x,
  input  logic [LANES-1:0][20:0]        lane_y,
  input  logic [4:0]                    lane_tag,
  input  logic                          ru_credit,
  input  logic                          drop_clear,
  output logic                          ru_valid,
  output logic [31:0]                   ru_data,
  output logic                          ru_layer,
  output logic                          ru_last,
  output logic [15:0]                   drop_count
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;
  localparam int LAYER0_SLOT = 3 / LANES;
  localparam int LAYER1_FIRST = 4 / LANES;

  logic              tag_valid;
  logic [2:0]        tag_slot;
  logic              tag_last;

  logic [22:0]       extended_x [LANES];
  logic [22:0]       extended_y [LANES];
  logic [1:0][22:0]  part_x_next;
  logic [1:0][22:0]  part_y_next;
  logic [1:0][22:0]  part_x;
  logic [1:0][22:0]  part_y;
  logic              part_valid;
  logic [2:0]        part_slot;
  logic              part_last;

  logic [1:0][22:0]  sum_x;
  logic [1:0][22:0]  sum_y;
  logic [1:0]        first;
  logic              emit_valid;
  logic              emit_layer;
  logic              emit_last;

  logic signed [22:0] total_x;
  logic signed [22:0] total_y;
  logic [2:0]        scale_valid;
  logic [2:0]        scale_layer;
  logic [2:0]        scale_last;
  logic signed [39:0] high_x;
  logic signed [39:0] middle_x;
  logic signed [39:0] low_x;
  logic signed [39:0] round_x;
  logic signed [39:0] high_y;
  logic signed [39:0] middle_y;
  logic signed [39:0] low_y;
  logic signed [39:0] round_y;
  logic signed [39:0] upper_x;
  logic signed [39:0] lower_x;
  logic signed [39:0] upper_y;
  logic signed [39:0] lower_y;
  logic signed [39:0] product_x;
  logic signed [39:0] product_y;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic [15:0]       output_i;
  logic [15:0]       output_q;

  assign tag_valid = lane_tag[4];
  assign tag_slot = lane_tag[3:1];
  assign tag_last = lane_tag[0];

  // add the lanes of one slot per layer
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign extended_x[lane] = {{2{lane_x[lane][20]}}, lane_x[lane]};
    assign extended_y[lane] = {{2{lane_y[lane][20]}}, lane_y[lane]};
  end

  always_comb begin
    part_x_next = '0;
    part_y_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((slot * LANES + lane < 8) && (tag_slot == 3'(slot))) begin
          if (slot * LANES + lane < 4) begin
            part_x_next[0] = part_x_next[0] + extended_x[lane];
            part_y_next[0] = part_y_next[0] + extended_y[lane];
          end else begin
            part_x_next[1] = part_x_next[1] + extended_x[lane];
            part_y_next[1] = part_y_next[1] + extended_y[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= tag_valid;
    end
    part_x <= part_x_next;
    part_y <= part_y_next;
    part_slot <= tag_slot;
    part_last <= tag_last;
  end

  // accumulate the slots of each layer
  assign first[0] = part_slot == 3'd0;
  assign first[1] = part_slot == 3'(LAYER1_FIRST);

  always_ff @(posedge clk) begin
    if (part_valid) begin
      for (int layer = 0; layer < 2; layer++) begin
        if (first[layer]) begin
          sum_x[layer] <= part_x[layer];
          sum_y[layer] <= part_y[layer];
        end else begin
          sum_x[layer] <= sum_x[layer] + part_x[layer];
          sum_y[layer] <= sum_y[layer] + part_y[layer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= part_valid & ((part_slot == 3'(LAYER0_SLOT)) | (part_slot == 3'(SLOTS - 1)));
    end
    emit_layer <= part_slot == 3'(SLOTS - 1);
    emit_last <= part_last & (part_slot == 3'(SLOTS - 1));
  end

  // gain correction by 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, rounded
  assign total_x = emit_layer ? sum_x[1] : sum_x[0];
  assign total_y = emit_layer ? sum_y[1] : sum_y[0];

  always_ff @(posedge clk) begin
    high_x <= (40'(total_x) <<< 15) + (40'(total_x) <<< 13);
    middle_x <= (40'(total_x) <<< 10) + (40'(total_x) <<< 7);
    low_x <= (40'(total_x) <<< 2) + 40'(total_x);
    round_x <= (40'(total_x) <<< 4) - 40'(1 << 18);
    high_y <= (40'(total_y) <<< 15) + (40'(total_y) <<< 13);
    middle_y <= (40'(total_y) <<< 10) + (40'(total_y) <<< 7);
    low_y <= (40'(total_y) <<< 2) + 40'(total_y);
    round_y <= (40'(total_y) <<< 4) - 40'(1 << 18);
  end

  always_ff @(posedge clk) begin
    upper_x <= high_x - middle_x;
    lower_x <= low_x - round_x;
    upper_y <= high_y - middle_y;
    lower_y <= low_y - round_y;
  end

  always_ff @(posedge clk) begin
    product_x <= upper_x + lower_x;
    product_y <= upper_y + lower_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 3'd0;
    end else begin
      scale_valid <= {scale_valid[1:0], emit_valid};
    end
    scale_layer <= {scale_layer[1:0], emit_layer};
    scale_last <= {scale_last[1:0], emit_last};
  end

  // saturation
  assign shifted_x = product_x[39:19];
  assign shifted_y = product_y[39:19];

  always_comb begin
    if (shifted_x > 21'sd32767) begin
      output_i = 16'h7FFF;
    end else if (shifted_x < -21'sd32768) begin
      output_i = 16'h8000;
    end else begin
      output_i = shifted_x[15:0];
    end
    if (shifted_y > 21'sd32767) begin
      output_q = 16'h7FFF;
    end else if (shifted_y < -21'sd32768) begin
      output_q = 16'h8000;
    end else begin
      output_q = shifted_y[15:0];
    end
  end

  mast_out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (scale_valid[2]),
    .push_data  ({scale_last[2], scale_layer[2], output_q, output_i}),
    .ru_credit  (ru_credit),
    .drop_clear (drop_clear),
    .ru_valid   (ru_valid),
    .ru_data    (ru_data),
    .ru_layer   (ru_layer),
    .ru_last    (ru_last),
    .drop_count (drop_count)
  );

endmodule
