module top_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_update,
  input  logic         report_commit,
  input  logic [1:0]   report_user,
  input  logic [31:0]  report_position,
  input  logic [15:0]  report_speed,
  input  logic         speed_write,
  input  logic [1:0]   speed_user,
  input  logic [15:0]  speed_value,
  output logic [127:0] position,
  output logic [63:0]  speed,
  output logic [3:0]   pending
);

  logic [31:0] pending_position [4];
  logic [15:0] pending_speed [4];
  logic [32:0] advanced [4];
  logic [31:0] limited [4];

  // sat32(p + v)
  always_comb begin
    for (int user = 0; user < 4; user++) begin
      advanced[user] = {position[32 * user + 31], position[32 * user +: 32]} + {{17{speed[16 * user + 15]}}, speed[16 * user +: 16]};
      if (advanced[user][32] != advanced[user][31]) begin
        limited[user] = advanced[user][32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        limited[user] = advanced[user][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      speed <= '0;
      pending <= '0;
    end else begin
      for (int user = 0; user < 4; user++) begin
        if (slot_update) begin
          if (pending[user]) begin
            position[32 * user +: 32] <= pending_position[user];
            speed[16 * user +: 16] <= pending_speed[user];
          end else begin
            position[32 * user +: 32] <= limited[user];
          end
        end else if (speed_write && speed_user == 2'(user)) begin
          speed[16 * user +: 16] <= speed_value;
        end
        if (report_commit && report_user == 2'(user)) begin
          pending[user] <= 1'b1;
        end else if (slot_update) begin
          pending[user] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int user = 0; user < 4; user++) begin
      if (report_commit && report_user == 2'(user)) begin
        pending_position[user] <= report_position;
        pending_speed[user] <= report_speed;
      end
    end
  end

endmodule
