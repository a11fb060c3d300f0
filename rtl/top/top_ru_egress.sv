module top_ru_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ru_valid,
  input  logic [31:0] ru_data,
  input  logic        ru_layer,
  input  logic        ru_last,
  output logic        ru_credit,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tuser,
  output logic        tlast
);

  logic [33:0] entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  assign pop = (count != 4'd0) & (~tvalid | tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tvalid <= 1'b0;
      tuser <= 1'b0;
      tlast <= 1'b0;
      ru_credit <= 1'b0;
    end else begin
      if (ru_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        tuser <= entries[read_pointer][32];
        tlast <= entries[read_pointer][33];
      end
      count <= count + {3'd0, ru_valid} - {3'd0, pop};
      tvalid <= pop | (tvalid & ~tready);
      ru_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ru_valid) begin
      entries[write_pointer] <= {ru_last, ru_layer, ru_data};
    end
    if (pop) begin
      tdata <= entries[read_pointer][31:0];
    end
  end

  // the partition sends only with a credit, so a full FIFO is never written
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(ru_valid && count == 4'd8)));

endmodule
