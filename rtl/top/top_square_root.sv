module top_square_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [41:0] radicand,
  output logic        done,
  output logic [20:0] root
);

  // restoring, two radicand bits per step
  localparam logic [4:0] LAST_STEP = 5'd20;

  logic [41:0] pending_bits;
  logic [23:0] remainder;
  logic [25:0] shifted;
  logic [25:0] trial;
  logic        fits;
  logic [4:0]  step;
  logic        busy;

  assign shifted = {remainder, pending_bits[41:40]};
  assign trial = {3'd0, root, 2'b01};
  assign fits = shifted >= trial;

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
        step <= step + 5'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_bits <= radicand;
      remainder <= '0;
      root <= '0;
    end else if (busy) begin
      pending_bits <= {pending_bits[39:0], 2'b00};
      if (fits) begin
        remainder <= 24'(shifted - trial);
        root <= {root[19:0], 1'b1};
      end else begin
        remainder <= shifted[23:0];
        root <= {root[19:0], 1'b0};
      end
    end
  end

endmodule
