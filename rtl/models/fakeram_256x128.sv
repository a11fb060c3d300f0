module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] storage [255:0];

  // a write replaces the word; the read port returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= storage[addr_in];
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
    end
  end

endmodule
