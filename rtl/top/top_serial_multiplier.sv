module top_serial_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [32:0] multiplicand,
  input  logic [24:0]        multiplier,
  output logic               done,
  output logic [58:0]        product
);

  // shift and add from the least significant multiplier bit; bit 24 carries weight -2^24
  localparam logic [4:0] LAST_STEP = 5'd24;

  logic signed [32:0] operand;
  logic [33:0]        high;
  logic [24:0]        low;
  logic [4:0]         step;
  logic               busy;
  logic               final_step;
  logic               subtract;
  logic [34:0]        addend;
  logic [34:0]        sum;

  // the last step subtracts through an inverted operand and a carry in, so one adder serves both
  assign subtract = low[0] & final_step;

  always_comb begin
    if (low[0]) begin
      addend = {{2{operand[32]}}, operand} ^ {35{subtract}};
    end else begin
      addend = '0;
    end
  end

  assign sum = {high[33], high} + addend + {34'd0, subtract};
  assign product = {high, low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      final_step <= 1'b0;
    end else begin
      done <= busy & final_step;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        final_step <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
        final_step <= step == LAST_STEP - 5'd1;
        if (final_step) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= multiplicand;
      high <= '0;
      low <= multiplier;
    end else if (busy) begin
      high <= sum[34:1];
      low <= {sum[0], low[24:1]};
    end
  end

endmodule
