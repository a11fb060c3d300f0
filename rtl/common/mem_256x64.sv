module mem_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_q;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // read data is registered right at the macro
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
