module dpc_mast #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,
  input  logic         dl_valid,
  input  logic [511:0] dl_data,
  input  logic [2:0]   dl_stream,
  input  logic [15:0]  dl_index,
  output logic         dl_credit,
  input  logic         srs_valid,
  input  logic         srs_first,
  input  logic [63:0]  srs_data,
  input  logic         bc_tick,
  input  logic [15:0]  bc_index,
  input  logic         bc_slot_start,
  input  logic         bc_inc_load,
  input  logic [127:0] bc_inc,
  input  logic         pcfg_req,
  input  logic         pcfg_we,
  input  logic [7:0]   pcfg_addr,
  input  logic [31:0]  pcfg_wdata,
  output logic         pcfg_ack,
  output logic [31:0]  pcfg_rdata,
  output logic [3:0]   pred_valid,
  output logic [127:0] pred_doppler,
  output logic         ru_valid,
  output logic [31:0]  ru_data,
  output logic         ru_layer,
  output logic         ru_last,
  input  logic         ru_credit
);

  logic         reset_n;

  logic         srs_valid_q;
  logic         srs_first_q;
  logic [63:0]  srs_data_q;
  logic         bc_tick_q;
  logic [15:0]  bc_index_q;
  logic         bc_slot_start_q;
  logic         bc_inc_load_q;
  logic [127:0] bc_inc_q;
  logic         bc_inc_clk;
  logic         pcfg_req_q;
  logic         pcfg_we_q;
  logic [7:0]   pcfg_addr_q;
  logic [31:0]  pcfg_wdata_q;
  logic         ru_credit_q;

  logic         read_request;
  logic [7:0]   read_address;
  logic         read_select;
  logic [3:0]   write_request;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0]   write_last;
  logic [3:0][31:0] sample_layer0;
  logic [3:0][31:0] sample_layer1;

  logic         delay_write;
  logic [7:0]   delay_value;
  logic [7:0]   delay_requested;
  logic [7:0]   delay_active;
  logic         delay_pending;
  logic         inc_pending;
  logic [127:0] active_inc;

  logic [LANES-1:0][31:0] lane_sample;
  logic [LANES-1:0][23:0] lane_phase;
  logic [4:0]   issue_tag;
  logic [LANES-1:0][4:0]  lane_tag_in;
  logic [LANES-1:0][4:0]  lane_tag_out;
  logic [LANES-1:0][20:0] lane_x;
  logic [LANES-1:0][20:0] lane_y;

  logic         drop_clear;
  logic [15:0]  drop_count;

  logic         srs_sum_valid;
  logic [163:0] srs_sum_re;
  logic [163:0] srs_sum_im;
  logic [15:0]  srs_short_count;
  logic         meas_valid;
  logic [1:0]   meas_user;
  logic [27:0]  meas_doppler;
  logic         meas_ready;
  logic [11:0]  cfg_srs_period;
  logic [23:0]  cfg_srs_recip;
  logic [23:0]  cfg_kalman_r;
  logic [15:0]  cfg_kalman_qd;
  logic [15:0]  cfg_kalman_qr;
  logic [3:0]   pred_valid_d;
  logic [127:0] pred_doppler_d;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    srs_valid_q <= srs_valid;
    srs_first_q <= srs_first;
    srs_data_q <= srs_data;
    bc_tick_q <= bc_tick;
    bc_index_q <= bc_index;
    bc_slot_start_q <= bc_slot_start;
    bc_inc_load_q <= bc_inc_load;
    pcfg_req_q <= pcfg_req;
    pcfg_we_q <= pcfg_we;
    pcfg_addr_q <= pcfg_addr;
    pcfg_wdata_q <= pcfg_wdata;
    ru_credit_q <= ru_credit;
  end

  clock_gate u_bc_inc_gate (
    .clk         (clk_core),
    .enable      (bc_inc_load),
    .test_enable (test_mode),
    .gated_clk   (bc_inc_clk)
  );

  always_ff @(posedge bc_inc_clk) begin
    bc_inc_q <= bc_inc;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pred_valid <= 4'd0;
    end else begin
      pred_valid <= pred_valid_d;
    end
    pred_doppler <= pred_doppler_d;
  end

  // downlink
  mast_dl_ingress u_dl_ingress (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_stream     (dl_stream),
    .dl_position   (dl_index[7:4]),
    .read_request  (read_request),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_last    (write_last),
    .dl_credit     (dl_credit)
  );

  mast_delay_line u_delay_line0 (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_select   (read_select),
    .write_request (write_request[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_last    (write_last[0]),
    .sample_layer0 (sample_layer0[0]),
    .sample_layer1 (sample_layer1[0])
  );

  mast_delay_line u_delay_line1 (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_select   (read_select),
    .write_request (write_request[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_last    (write_last[1]),
    .sample_layer0 (sample_layer0[1]),
    .sample_layer1 (sample_layer1[1])
  );

  mast_delay_line u_delay_line2 (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_select   (read_select),
    .write_request (write_request[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_last    (write_last[2]),
    .sample_layer0 (sample_layer0[2]),
    .sample_layer1 (sample_layer1[2])
  );

  mast_delay_line u_delay_line3 (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_select   (read_select),
    .write_request (write_request[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_last    (write_last[3]),
    .sample_layer0 (sample_layer0[3]),
    .sample_layer1 (sample_layer1[3])
  );

  mast_lane_sched #(
    .LANES (LANES)
  ) u_lane_sched (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .bc_tick         (bc_tick_q),
    .bc_index        (bc_index_q),
    .bc_inc_load     (bc_inc_load_q),
    .bc_inc          (bc_inc_q),
    .delay_write     (delay_write),
    .delay_value     (delay_value),
    .delay_requested (delay_requested),
    .delay_active    (delay_active),
    .delay_pending   (delay_pending),
    .inc_pending     (inc_pending),
    .active_inc      (active_inc),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_select     (read_select),
    .sample_layer0   (sample_layer0),
    .sample_layer1   (sample_layer1),
    .lane_sample     (lane_sample),
    .lane_phase      (lane_phase),
    .lane_tag        (issue_tag)
  );

  // only lane 0 carries the slot tag
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_tag_in[lane] = lane == 0 ? issue_tag : 5'd0;

    mast_derot_lane u_derot_lane (
      .clk      (clk_core),
      .rst_n    (reset_n),
      .sample   (lane_sample[lane]),
      .phase    (lane_phase[lane]),
      .tag_in   (lane_tag_in[lane]),
      .tag_out  (lane_tag_out[lane]),
      .result_x (lane_x[lane]),
      .result_y (lane_y[lane])
    );
  end

  mast_layer_sum #(
    .LANES (LANES)
  ) u_layer_sum (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .lane_x     (lane_x),
    .lane_y     (lane_y),
    .lane_tag   (lane_tag_out[0]),
    .ru_credit  (ru_credit_q),
    .drop_clear (drop_clear),
    .ru_valid   (ru_valid),
    .ru_data    (ru_data),
    .ru_layer   (ru_layer),
    .ru_last    (ru_last),
    .drop_count (drop_count)
  );

  // registers
  mast_regs u_regs (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .pcfg_req        (pcfg_req_q),
    .pcfg_we         (pcfg_we_q),
    .pcfg_addr       (pcfg_addr_q),
    .pcfg_wdata      (pcfg_wdata_q),
    .pcfg_ack        (pcfg_ack),
    .pcfg_rdata      (pcfg_rdata),
    .delay_write     (delay_write),
    .delay_value     (delay_value),
    .delay_requested (delay_requested),
    .delay_active    (delay_active),
    .delay_pending   (delay_pending),
    .inc_pending     (inc_pending),
    .drop_clear      (drop_clear),
    .drop_count      (drop_count),
    .srs_short_count (srs_short_count),
    .srs_period      (cfg_srs_period),
    .srs_recip       (cfg_srs_recip),
    .kalman_r        (cfg_kalman_r),
    .kalman_qd       (cfg_kalman_qd),
    .kalman_qr       (cfg_kalman_qr)
  );

  // srs estimation and prediction
  mast_srs_corr u_srs_corr (
    .clk_core    (clk_core),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .srs_valid   (srs_valid_q),
    .srs_first   (srs_first_q),
    .srs_data    (srs_data_q),
    .sum_valid   (srs_sum_valid),
    .sum_re      (srs_sum_re),
    .sum_im      (srs_sum_im),
    .short_count (srs_short_count)
  );

  mast_doppler_est u_doppler_est (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .sum_valid    (srs_sum_valid),
    .sum_re       (srs_sum_re),
    .sum_im       (srs_sum_im),
    .active_inc   (active_inc),
    .srs_period   (cfg_srs_period),
    .srs_recip    (cfg_srs_recip),
    .meas_valid   (meas_valid),
    .meas_user    (meas_user),
    .meas_doppler (meas_doppler),
    .meas_ready   (meas_ready)
  );

  mast_kalman u_kalman (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .slot_start   (bc_slot_start_q),
    .sum_valid    (srs_sum_valid),
    .meas_valid   (meas_valid),
    .meas_user    (meas_user),
    .meas_doppler (meas_doppler),
    .meas_ready   (meas_ready),
    .kalman_r     (cfg_kalman_r),
    .kalman_qd    (cfg_kalman_qd),
    .kalman_qr    (cfg_kalman_qr),
    .pred_valid   (pred_valid_d),
    .pred_doppler (pred_doppler_d)
  );

endmodule
