module mast_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pcfg_req,
  input  logic        pcfg_we,
  input  logic [7:0]  pcfg_addr,
  input  logic [31:0] pcfg_wdata,
  output logic        pcfg_ack,
  output logic [31:0] pcfg_rdata,
  output logic        delay_write,
  output logic [7:0]  delay_value,
  input  logic [7:0]  delay_requested,
  input  logic [7:0]  delay_active,
  input  logic        delay_pending,
  input  logic        inc_pending,
  output logic        drop_clear,
  input  logic [15:0] drop_count,
  input  logic [15:0] srs_short_count,
  output logic [11:0] srs_period,
  output logic [23:0] srs_recip,
  output logic [23:0] kalman_r,
  output logic [15:0] kalman_qd,
  output logic [15:0] kalman_qr
);

  localparam logic [7:0] ADDR_DL_DELAY = 8'h00;
  localparam logic [7:0] ADDR_DL_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DL_DROPS = 8'h02;
  localparam logic [7:0] ADDR_SRS_PERIOD = 8'h10;
  localparam logic [7:0] ADDR_SRS_RECIP = 8'h11;
  localparam logic [7:0] ADDR_KALMAN_R = 8'h12;
  localparam logic [7:0] ADDR_KALMAN_Q = 8'h13;
  localparam logic [7:0] ADDR_SRS_SHORT = 8'h14;

  logic        write;
  logic        read;
  logic [31:0] read_value;
  logic        stage_ack;
  logic [31:0] stage_data;

  assign write = pcfg_req & pcfg_we;
  assign read = pcfg_req & ~pcfg_we;

  // writes take effect at the end of the request cycle
  assign delay_write = write & rst_n & (pcfg_addr == ADDR_DL_DELAY);
  assign delay_value = pcfg_wdata[7:0];
  assign drop_clear = write & rst_n & (pcfg_addr == ADDR_DL_DROPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srs_period <= 12'd240;
      srs_recip <= 24'd8947849;
      kalman_r <= 24'd65536;
      kalman_qd <= 16'd1024;
      kalman_qr <= 16'd64;
    end else if (write) begin
      case (pcfg_addr)
        ADDR_SRS_PERIOD: srs_period <= pcfg_wdata[11:0];
        ADDR_SRS_RECIP: srs_recip <= pcfg_wdata[23:0];
        ADDR_KALMAN_R: kalman_r <= pcfg_wdata[23:0];
        ADDR_KALMAN_Q: begin
          kalman_qd <= pcfg_wdata[15:0];
          kalman_qr <= pcfg_wdata[31:16];
        end
        default: ;
      endcase
    end
  end

  // read mux
  always_comb begin
    case (pcfg_addr)
      ADDR_DL_DELAY: read_value = {24'd0, delay_requested};
      ADDR_DL_STATUS: read_value = {22'd0, inc_pending, delay_pending, delay_active};
      ADDR_DL_DROPS: read_value = {16'd0, drop_count};
      ADDR_SRS_PERIOD: read_value = {20'd0, srs_period};
      ADDR_SRS_RECIP: read_value = {8'd0, srs_recip};
      ADDR_KALMAN_R: read_value = {8'd0, kalman_r};
      ADDR_KALMAN_Q: read_value = {kalman_qr, kalman_qd};
      ADDR_SRS_SHORT: read_value = {16'd0, srs_short_count};
      default: read_value = 32'd0;
    endcase
  end

  // one stage between the mux and the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ack <= 1'b0;
      stage_data <= 32'd0;
      pcfg_ack <= 1'b0;
      pcfg_rdata <= 32'd0;
    end else begin
      stage_ack <= pcfg_req;
      stage_data <= read ? read_value : 32'd0;
      pcfg_ack <= stage_ack;
      pcfg_rdata <= stage_data;
    end
  end

endmodule
