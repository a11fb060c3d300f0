module mast_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [33:0] push_data,
  input  logic        ru_credit,
  input  logic        drop_clear,
  output logic        ru_valid,
  output logic [31:0] ru_data,
  output logic        ru_layer,
  output logic        ru_last,
  output logic [15:0] drop_count
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][33:0] entry;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0]       entry_clk;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic [3:0]             credits;
  logic                   pop;
  logic                   drop;
  logic                   accept;
  logic [33:0]            head;

  assign pop = (count != 4'd0) & (credits != 4'd0);
  assign drop = push & (count == 4'(DEPTH)) & ~pop;
  assign accept = push & ~drop;
  assign head = entry[read_pointer];

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enable[e] = accept & (write_pointer == 3'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [33:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      credits <= 4'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 3'(accept);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(accept) - 4'(pop);
      credits <= credits - 4'(pop) + 4'(ru_credit);
    end
  end

  // output port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ru_valid <= 1'b0;
      ru_layer <= 1'b0;
      ru_last <= 1'b0;
    end else begin
      ru_valid <= pop;
      if (pop) begin
        ru_layer <= head[32];
        ru_last <= head[33];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ru_data <= head[31:0];
    end
  end

  // a drop in the clearing cycle is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= 16'(drop);
    end else if (drop & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
