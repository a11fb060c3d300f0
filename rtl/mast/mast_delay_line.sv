module mast_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        read_select,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic [31:0] sample_layer0,
  output logic [31:0] sample_layer1
);

  logic        command_read;
  logic        command_write;
  logic [7:0]  command_address;
  logic [63:0] command_data;
  logic        command_last;
  logic        command_select;

  logic [31:0] written;
  logic        written_now;

  logic [63:0] read_data;
  logic        first_valid;
  logic        first_layer;
  logic        first_select;
  logic        first_written;
  logic        second_valid;
  logic        second_layer;
  logic        second_select;
  logic        second_written;
  logic [31:0] sample_next;

  logic        layer0_enable;
  logic        layer1_enable;
  logic        layer0_clk;
  logic        layer1_clk;

  // command register at the macro, reads win the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_read <= read_request;
      command_write <= write_request & ~read_request;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= read_request ? read_address : write_address;
    command_data <= write_data;
    command_last <= write_last;
    command_select <= read_select;
  end

  mem_256x64 u_memory (
    .clk        (clk),
    .read       (command_read),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data),
    .read_data  (read_data)
  );

  // written flags, one per layer and beat position
  assign written_now = written[command_address[7:3]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (command_write & command_last) begin
      written[command_address[7:3]] <= 1'b1;
    end
  end

  // read side information, aligned with the macro read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= command_read;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_layer <= command_address[7];
    first_select <= command_select;
    first_written <= written_now;
    second_layer <= first_layer;
    second_select <= first_select;
    second_written <= first_written;
  end

  // sample registers
  always_comb begin
    if (!second_written) begin
      sample_next = '0;
    end else if (second_select) begin
      sample_next = read_data[63:32];
    end else begin
      sample_next = read_data[31:0];
    end
  end

  assign layer0_enable = second_valid & ~second_layer;
  assign layer1_enable = second_valid & second_layer;

  clock_gate u_layer0_gate (
    .clk         (clk),
    .enable      (layer0_enable),
    .test_enable (test_mode),
    .gated_clk   (layer0_clk)
  );

  clock_gate u_layer1_gate (
    .clk         (clk),
    .enable      (layer1_enable),
    .test_enable (test_mode),
    .gated_clk   (layer1_clk)
  );

  always_ff @(posedge layer0_clk) begin
    sample_layer0 <= sample_next;
  end

  always_ff @(posedge layer1_clk) begin
    sample_layer1 <= sample_next;
  end

endmodule
