module top_ub_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic [511:0] out_data,
  output logic         out_valid,
  output logic         out_last
);

  logic [511:0] stage_data;
  logic         stage_valid;
  logic         stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_last <= in_last;
      out_valid <= stage_valid;
      out_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
    out_data <= stage_data;
  end

endmodule
