module mast_dl_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              dl_valid,
  input  logic [511:0]      dl_data,
  input  logic [2:0]        dl_stream,
  input  logic [3:0]        dl_position,
  input  logic              read_request,
  output logic [3:0]        write_request,
  output logic [3:0][7:0]   write_address,
  output logic [3:0][63:0]  write_data,
  output logic [3:0]        write_last,
  output logic              dl_credit
);

  logic [1:0]        target;
  logic [1:0]        target_q;
  logic              valid_q;
  logic [1:0]        captured;
  logic [1:0]        occupied;
  logic [1:0]        busy;
  logic [1:0]        blocked;
  logic [1:0]        request;
  logic [1:0]        grant;
  logic [1:0]        done;
  logic              older;
  logic              older_now;
  logic [1:0][2:0]   word;
  logic [1:0]        owed;
  logic [1:0]        owed_total;

  logic [1:0][511:0] buffer_data;
  logic [1:0][2:0]   buffer_stream;
  logic [1:0][3:0]   buffer_position;
  logic [1:0][1:0]   buffer_user;
  logic [1:0][7:0]   buffer_address;
  logic [1:0][63:0]  buffer_word;
  logic [1:0]        capture_enable;
  logic [1:0]        buffer_clk;

  // a buffer that captured last cycle is taken but not busy yet
  // rst_n is the port reset a cycle late, so a beat in its low cycle after the port reset is taken
  // into a buffer that the reset leaves free
  assign captured = {2{valid_q & rst_n}} & target_q;
  assign occupied = ({2{rst_n}} & busy) | captured;
  assign older_now = captured[0] | (~captured[1] & older);
  assign target[0] = ~occupied[0];
  assign target[1] = occupied[0] & ~occupied[1];

  always_ff @(posedge clk) begin
    valid_q <= dl_valid;
  end

  always_ff @(posedge clk) begin
    target_q <= target;
  end

  // beat buffers load straight from the port
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    assign capture_enable[k] = dl_valid & target[k];

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (capture_enable[k]),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk[k])
    );

    logic [511:0] data;
    logic [2:0]   stream;
    logic [3:0]   position;

    always_ff @(posedge buffer_clk[k]) begin
      data <= dl_data;
      stream <= dl_stream;
      position <= dl_position;
    end

    assign buffer_data[k] = data;
    assign buffer_stream[k] = stream;
    assign buffer_position[k] = position;

    assign buffer_user[k] = buffer_stream[k][2:1];
    assign buffer_address[k] = {buffer_stream[k][0], buffer_position[k], word[k]};
    assign buffer_word[k] = buffer_data[k][64*word[k] +: 64];
  end

  // beats of one user drain in arrival order
  assign blocked[0] = occupied[1] & (buffer_user[0] == buffer_user[1]) & older_now;
  assign blocked[1] = occupied[0] & (buffer_user[0] == buffer_user[1]) & ~older_now;
  assign request = occupied & ~blocked;
  assign grant = request & {2{~read_request}};
  assign done[0] = grant[0] & (word[0] == 3'd7);
  assign done[1] = grant[1] & (word[1] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
      word[0] <= 3'd0;
      word[1] <= 3'd0;
      older <= 1'b0;
    end else begin
      busy <= occupied & ~done;
      word[0] <= word[0] + 3'(grant[0]);
      word[1] <= word[1] + 3'(grant[1]);
      if (captured[0]) begin
        older <= 1'b1;
      end else if (captured[1]) begin
        older <= 1'b0;
      end
    end
  end

  // write port of each delay line
  always_comb begin
    for (int user = 0; user < 4; user++) begin
      if (request[0] & (buffer_user[0] == 2'(user))) begin
        write_request[user] = 1'b1;
        write_address[user] = buffer_address[0];
        write_data[user] = buffer_word[0];
        write_last[user] = word[0] == 3'd7;
      end else begin
        write_request[user] = request[1] & (buffer_user[1] == 2'(user));
        write_address[user] = buffer_address[1];
        write_data[user] = buffer_word[1];
        write_last[user] = word[1] == 3'd7;
      end
    end
  end

  // credits, one pulse per freed buffer
  assign owed_total = owed + 2'(done[0]) + 2'(done[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
      dl_credit <= 1'b0;
    end else begin
      owed <= owed_total - 2'(owed_total != 2'd0);
      dl_credit <= owed_total != 2'd0;
    end
  end

endmodule
