module top_dl_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   send_valid,
  input  logic [511:0] send_data,
  input  logic [2:0]   send_stream,
  input  logic [15:0]  send_index,
  output logic [7:0]   dl_valid,
  output logic [511:0] dl_data,
  output logic [2:0]   dl_stream,
  output logic [15:0]  dl_index
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= '0;
    end else begin
      dl_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    dl_data <= send_data;
    dl_stream <= send_stream;
    dl_index <= send_index;
  end

endmodule
