module mast_cordic_stage #(
  parameter int SHIFT = 1,
  parameter int Z_WIDTH = 22,
  parameter int Z_NEXT_WIDTH = 22,
  parameter int ANGLE = 0
) (
  input  logic               clk,
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  input  logic signed [21:0] z_in,
  output logic signed [20:0] x_out,
  output logic signed [20:0] y_out,
  output logic signed [21:0] z_out
);

  logic signed [20:0]          x_shifted;
  logic signed [20:0]          y_shifted;
  logic signed [Z_WIDTH-1:0]   z_value;
  logic                        positive;
  logic signed [Z_WIDTH:0]     z_next;
  logic signed [Z_NEXT_WIDTH-1:0] z_register;

  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;
  assign z_value = z_in[Z_WIDTH-1:0];
  assign positive = ~z_value[Z_WIDTH-1];

  // the residual angle shrinks every iteration, so its register narrows
  assign z_next = positive ? (Z_WIDTH+1)'(z_value) - (Z_WIDTH+1)'(ANGLE) : (Z_WIDTH+1)'(z_value) + (Z_WIDTH+1)'(ANGLE);

  always_ff @(posedge clk) begin
    if (positive) begin
      x_out <= x_in - y_shifted;
      y_out <= y_in + x_shifted;
    end else begin
      x_out <= x_in + y_shifted;
      y_out <= y_in - x_shifted;
    end
    z_register <= z_next[Z_NEXT_WIDTH-1:0];
  end

  assign z_out = 22'(z_register);

endmodule
