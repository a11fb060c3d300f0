module top_serial_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [24:0] divisor,
  output logic        done,
  output logic [47:0] quotient
);

  // restoring, the quotient shifts in behind the dividend
  localparam logic [5:0] LAST_STEP = 6'd47;

  logic [24:0] denominator;
  logic [24:0] remainder;
  logic [25:0] shifted;
  logic        fits;
  logic [5:0]  step;
  logic        busy;

  assign shifted = {remainder, quotient[47]};
  assign fits = shifted >= {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      denominator <= divisor;
      remainder <= '0;
      quotient <= dividend;
    end else if (busy) begin
      if (fits) begin
        remainder <= 25'(shifted - {1'b0, denominator});
      end else begin
        remainder <= shifted[24:0];
      end
      quotient <= {quotient[46:0], fits};
    end
  end

endmodule
