module top_cfg (
  input  logic          clk_cfg,
  input  logic          cfg_reset_n,
  input  logic          clk_core,
  input  logic          cfg_core_reset_n,
  input  logic          core_reset_n,

  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  input  logic          aligned,
  input  logic          pass_done,
  input  logic          increments_valid,
  input  logic          increments_write,
  input  logic [3:0]    report_pending,
  input  logic [15:0]   air,
  input  logic [31:0]   slot_count,
  input  logic [31:0]   window_drops,
  input  logic [31:0]   last_drops,
  input  logic [31:0]   srs_excess_words,
  input  logic [127:0]  user_position,
  input  logic [63:0]   user_speed,
  input  logic [1023:0] increments,

  output logic [23:0]   doppler_scale,
  output logic [2:0]    speed_gain,
  output logic          speed_enable,
  output logic [255:0]  mast_position,
  output logic [127:0]  mast_offset,
  output logic          report_commit,
  output logic [1:0]    report_user,
  output logic [31:0]   report_position,
  output logic [15:0]   report_speed,

  output logic [7:0]    pcfg_req,
  output logic          pcfg_we,
  output logic [7:0]    pcfg_addr,
  output logic [31:0]   pcfg_wdata,
  input  logic [7:0]    pcfg_ack,
  input  logic [255:0]  pcfg_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD,
    PORT_DROP
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_READ,
    CORE_PARTITION,
    CORE_COLLECT,
    CORE_ACK
  } core_state_t;

  localparam logic [3:0] SPACE_TOP = 4'd0;
  localparam logic [3:0] SPACE_PARTITION = 4'd1;
  localparam logic [15:0] MINIMUM_OFFSET = 16'd16;
  localparam logic [11:0] DOPPLER_SCALE_ADDRESS = 12'h008;
  localparam logic [11:0] SPEED_CONTROL_ADDRESS = 12'h009;
  localparam logic [11:0] REPORT_POSITION_ADDRESS = 12'h00a;
  localparam logic [11:0] REPORT_SPEED_ADDRESS = 12'h00b;

  // clk_cfg side
  port_state_t port_state;
  logic        request_level;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;

  // clk_core side
  core_state_t core_state;
  logic        request_sync;
  logic        ack_level;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;
  logic [7:0]  partition_ack;
  logic [31:0] partition_data [8];

  logic [3:0]  space;
  logic [11:0] offset;
  logic [2:0]  partition;
  logic        write_top;
  logic        partition_answered;

  logic [31:0] status_read;
  logic [31:0] mast_read;
  logic [31:0] user_read;
  logic [31:0] increment_read;
  logic        increments_staged;
  logic        increments_written;
  logic        increment_load;
  logic        increment_fresh;
  logic [3:0]  group_hit;
  logic [31:0] top_read;

  // port side handshake
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (cfg_req) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= read_data;
            port_state <= PORT_HOLD;
          end
        end
        PORT_HOLD: begin
          if (!cfg_req) begin
            request_level <= 1'b0;
            port_state <= PORT_DROP;
          end
        end
        default: begin
          if (!ack_sync) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // loaded in every idle cycle, so cfg_req selects no load, and the value of the request edge is kept
  always_ff @(posedge clk_cfg) begin
    if (port_state == PORT_IDLE) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_cfg),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk      (clk_core),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // core side, reset by the configuration reset only
  assign space = access_addr[15:12];
  assign offset = access_addr[11:0];
  assign partition = access_addr[10:8];
  assign write_top = (core_state == CORE_ISSUE) & core_reset_n & access_we & (space == SPACE_TOP);
  assign partition_answered = partition_ack[partition];

  always_ff @(posedge clk_core) begin
    if (!cfg_core_reset_n) begin
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
      pcfg_req <= '0;
    end else begin
      pcfg_req <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync & core_reset_n) begin
            core_state <= CORE_ISSUE;
          end
        end
        CORE_ISSUE: begin
          if (!core_reset_n) begin
            core_state <= CORE_IDLE;
          end else if (space == SPACE_TOP) begin
            core_state <= CORE_READ;
          end else if (space == SPACE_PARTITION) begin
            pcfg_req <= 8'd1 << partition;
            core_state <= CORE_PARTITION;
          end else begin
            ack_level <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_READ: begin
          if (!core_reset_n) begin
            core_state <= CORE_IDLE;
          end else if (increment_fresh) begin
            ack_level <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_PARTITION: begin
          if (!core_reset_n) begin
            core_state <= CORE_IDLE;
          end else if (partition_answered) begin
            core_state <= CORE_COLLECT;
          end
        end
        CORE_COLLECT: begin
          if (!core_reset_n) begin
            core_state <= CORE_IDLE;
          end else begin
            ack_level <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_sync) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // held request fields are stable while the synchronized request is high
  // they load only as the state leaves CORE_IDLE, so the address is steady while the core is in reset
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_sync && core_reset_n) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_ISSUE) begin
      pcfg_we <= access_we;
      pcfg_addr <= access_addr[7:0];
      pcfg_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    case (core_state)
      CORE_ISSUE: begin
        read_data <= '0;
      end
      CORE_READ: begin
        read_data <= access_we ? 32'd0 : top_read;
      end
      CORE_COLLECT: begin
        read_data <= access_we ? 32'd0 : partition_data[partition];
      end
      default: begin
      end
    endcase
  end

  // partition answers, one register next to each partition
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      partition_ack <= '0;
    end else begin
      partition_ack <= pcfg_ack;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int ru = 0; ru < 8; ru++) begin
      if (pcfg_ack[ru]) begin
        partition_data[ru] <= pcfg_rdata[32 * ru +: 32];
      end
    end
  end

  // register file
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      doppler_scale <= '0;
      speed_gain <= 3'd3;
      speed_enable <= 1'b1;
      report_position <= '0;
      report_speed <= '0;
      report_user <= '0;
      report_commit <= 1'b0;
      mast_position <= '0;
      for (int ru = 0; ru < 8; ru++) begin
        mast_offset[16 * ru +: 16] <= MINIMUM_OFFSET;
      end
    end else begin
      report_commit <= write_top & (offset == REPORT_SPEED_ADDRESS);
      if (write_top) begin
        case (offset)
          DOPPLER_SCALE_ADDRESS: begin
            doppler_scale <= access_wdata[23:0];
          end
          SPEED_CONTROL_ADDRESS: begin
            speed_gain <= access_wdata[2:0];
            speed_enable <= access_wdata[8];
          end
          REPORT_POSITION_ADDRESS: begin
            report_position <= access_wdata;
          end
          REPORT_SPEED_ADDRESS: begin
            report_speed <= access_wdata[15:0];
            report_user <= access_wdata[17:16];
          end
          default: begin
          end
        endcase
        for (int ru = 0; ru < 8; ru++) begin
          if (offset[11:0] == 12'h010 + 12'(ru)) begin
            mast_position[32 * ru +: 32] <= access_wdata;
          end
          if (offset[11:0] == 12'h018 + 12'(ru)) begin
            mast_offset[16 * ru +: 16] <= (access_wdata[15:0] < MINIMUM_OFFSET) ? MINIMUM_OFFSET : access_wdata[15:0];
          end
        end
      end
    end
  end

  // read in two registered levels
  always_ff @(posedge clk_core) begin
    case (offset[3:0])
      4'h0: status_read <= {air, 8'd0, report_pending, 1'b0, increments_valid, pass_done, aligned};
      4'h1: status_read <= slot_count;
      4'h2: status_read <= window_drops;
      4'h3: status_read <= last_drops;
      4'h4: status_read <= srs_excess_words;
      4'h8: status_read <= {8'd0, doppler_scale};
      4'h9: status_read <= {23'd0, speed_enable, 5'd0, speed_gain};
      4'ha: status_read <= report_position;
      4'hb: status_read <= {14'd0, report_user, report_speed};
      default: status_read <= '0;
    endcase
    if (offset[3]) begin
      mast_read <= {16'd0, mast_offset[16 * offset[2:0] +: 16]};
    end else begin
      mast_read <= mast_position[32 * offset[2:0] +: 32];
    end
    if (offset[2]) begin
      user_read <= {{16{user_speed[16 * offset[1:0] + 15]}}, user_speed[16 * offset[1:0] +: 16]};
    end else begin
      user_read <= user_position[32 * offset[1:0] +: 32];
    end
    group_hit[0] <= (space == SPACE_TOP) & (offset[11:4] == 8'h00);
    group_hit[1] <= (space == SPACE_TOP) & (offset[11:4] == 8'h01);
    group_hit[2] <= (space == SPACE_TOP) & (offset[11:3] == 9'h004);
    group_hit[3] <= (space == SPACE_TOP) & (offset[11:5] == 7'h02);
  end

  // increment readback
  // the increments lie along the whole spine, so their select into increment_read is a two-cycle path
  // (multicycle in the constraints): the word loads only when neither the increments nor the address
  // changed at the previous edge, and a top read waits for one such load after the address is taken
  // a field changes two edges after increments_write, behind the broadcast's write stage
  always_ff @(posedge clk_core) begin
    if (!cfg_core_reset_n) begin
      increments_staged <= 1'b0;
      increments_written <= 1'b0;
      increment_fresh <= 1'b0;
    end else begin
      increments_staged <= increments_write;
      increments_written <= increments_staged;
      if (core_state == CORE_ISSUE) begin
        increment_fresh <= 1'b0;
      end else if (!increments_written) begin
        increment_fresh <= 1'b1;
      end
    end
  end

  assign increment_load = !increments_written && core_state != CORE_ISSUE;

  always_ff @(posedge clk_core) begin
    if (increment_load) begin
      increment_read <= increments_valid ? increments[32 * offset[4:0] +: 32] : '0;
    end
  end

  always_comb begin
    top_read = '0;
    if (group_hit[0]) begin
      top_read = status_read;
    end
    if (group_hit[1]) begin
      top_read = mast_read;
    end
    if (group_hit[2]) begin
      top_read = user_read;
    end
    if (group_hit[3]) begin
      top_read = increment_read;
    end
  end

  // two-cycle paths: sources unchanged at the edge before each capture
  logic [255:0] partition_words;

  always_comb begin
    for (int ru = 0; ru < 8; ru++) begin
      partition_words[32 * ru +: 32] = partition_data[ru];
    end
  end

  assert property (@(posedge clk_core) !($past(cfg_core_reset_n, 16) && cfg_core_reset_n) || !increment_load
                   || ($stable(increments) && $stable(access_addr)));
  assert property (@(posedge clk_core) !($past(cfg_core_reset_n, 16) && cfg_core_reset_n) || core_state != CORE_COLLECT
                   || ($stable(partition_words) && $stable(access_addr)));

  // and the capture registers load at no other edge
  assert property (@(posedge clk_core) !($past(cfg_core_reset_n, 16) && cfg_core_reset_n) || $past(increment_load)
                   || $stable(increment_read));
  assert property (@(posedge clk_core) !($past(cfg_core_reset_n, 16) && cfg_core_reset_n) || $stable(read_data)
                   || $past(core_state) == CORE_ISSUE || $past(core_state) == CORE_READ
                   || $past(core_state) == CORE_COLLECT);

  // crossing data
  // each side takes the other's held registers only after they have been stable for a whole cycle of its
  // own clock, which the one-period bound on the crossing paths relies on
  assert property (@(posedge clk_core) !($past(cfg_core_reset_n, 16) && cfg_core_reset_n)
                   || !(core_state == CORE_IDLE && request_sync)
                   || ($stable(hold_we) && $stable(hold_addr) && $stable(hold_wdata)));
  assert property (@(posedge clk_cfg) !($past(cfg_reset_n, 16) && cfg_reset_n)
                   || !(port_state == PORT_WAIT && ack_sync) || $stable(read_data));

endmodule
