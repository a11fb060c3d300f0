`timescale 1ns/1ps

module mast_fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 2600;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [21:0]  scan_out;
  logic         dl_valid = 1'b0;
  logic [511:0] dl_data = 'x;
  logic [2:0]   dl_stream = 'x;
  logic [15:0]  dl_index = 'x;
  logic         dl_credit;
  logic         srs_valid = 1'b0;
  logic         srs_first = 1'b0;
  logic [63:0]  srs_data = 'x;
  logic         bc_tick = 1'b0;
  logic [15:0]  bc_index = 'x;
  logic         bc_slot_start = 1'b0;
  logic         bc_inc_load = 1'b0;
  logic [127:0] bc_inc = 'x;
  logic         pcfg_req = 1'b0;
  logic         pcfg_we = 1'bx;
  logic [7:0]   pcfg_addr = 'x;
  logic [31:0]  pcfg_wdata = 'x;
  logic         pcfg_ack;
  logic [31:0]  pcfg_rdata;
  logic [3:0]   pred_valid;
  logic [127:0] pred_doppler;
  logic         ru_valid;
  logic [31:0]  ru_data;
  logic         ru_layer;
  logic         ru_last;
  logic         ru_credit = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // scan pins stay unknown, as they are unused until insertion
  dpc_mast dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (22'bx),
    .scan_out      (scan_out),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_stream     (dl_stream),
    .dl_index      (dl_index),
    .dl_credit     (dl_credit),
    .srs_valid     (srs_valid),
    .srs_first     (srs_first),
    .srs_data      (srs_data),
    .bc_tick       (bc_tick),
    .bc_index      (bc_index),
    .bc_slot_start (bc_slot_start),
    .bc_inc_load   (bc_inc_load),
    .bc_inc        (bc_inc),
    .pcfg_req      (pcfg_req),
    .pcfg_we       (pcfg_we),
    .pcfg_addr     (pcfg_addr),
    .pcfg_wdata    (pcfg_wdata),
    .pcfg_ack      (pcfg_ack),
    .pcfg_rdata    (pcfg_rdata),
    .pred_valid    (pred_valid),
    .pred_doppler  (pred_doppler),
    .ru_valid      (ru_valid),
    .ru_data       (ru_data),
    .ru_layer      (ru_layer),
    .ru_last       (ru_last),
    .ru_credit     (ru_credit)
  );

  int   cycle = 0;
  int   unknown_count = 0;
  logic [3:0] pred_seen = '0;
  int   ru_count = 0;
  int   ack_count = 0;
  logic checking = 1'b0;

  // every control output known from the cycle in which the first reset has acted
  // (a reduction is used because $isunknown on a concatenation of ports misreads in Icarus)
  always @(negedge clk_core) begin
    if (checking) begin
      if (^{scan_out, dl_credit, pcfg_ack, pred_valid, ru_valid, ru_layer, ru_last} === 1'bx) begin
        report($sformatf("control output unknown: scan_out %b dl_credit %b pcfg_ack %b pred_valid %b ru_valid %b ru_layer %b ru_last %b",
                         scan_out, dl_credit, pcfg_ack, pred_valid, ru_valid, ru_layer, ru_last));
      end
      if (ru_valid === 1'b1 && ^ru_data === 1'bx) begin
        report($sformatf("ru_data %h with ru_valid", ru_data));
      end
      if (pcfg_ack === 1'b1 && ^pcfg_rdata === 1'bx) begin
        report($sformatf("pcfg_rdata %h with pcfg_ack", pcfg_rdata));
      end
      for (int u = 0; u < 4; u++) begin
        if (pred_valid[u] === 1'b1 && ^pred_doppler[32*u+:32] === 1'bx) begin
          report($sformatf("pred_doppler[%0d] %h with pred_valid", u, pred_doppler[32*u+:32]));
        end
      end
    end
    ru_count += (ru_valid === 1'b1);
    ack_count += (pcfg_ack === 1'b1);
  end

  function automatic void report(string message);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  // every returned sample frees an egress entry three cycles later
  logic [2:0] credit_pipe = '0;

  always @(negedge clk_core) begin
    #0.1;
    credit_pipe = {credit_pipe[1:0], ru_valid === 1'b1};
    ru_credit = credit_pipe[2];
  end

  // time base from air index 61400, so the slot start and the switch come early
  int phase = 0;
  int air = 61400;
  logic timebase_on = 1'b0;

  always @(negedge clk_core) begin
    #0.1;
    bc_tick = 1'b0;
    bc_slot_start = 1'b0;
    bc_inc_load = 1'b0;
    bc_index = 'x;
    bc_inc = 'x;
    if (timebase_on) begin
      phase += 384;
      if (phase >= 3125) begin
        phase -= 3125;
        air = (air + 1) % 61440;
        bc_tick = 1'b1;
        bc_index = 16'(air);
        bc_slot_start = (air == 0);
      end
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // inputs change 100 ps after the falling edge, clear of the clock gates' latches
  task automatic step(int count);
    repeat (count) @(negedge clk_core);
    #0.1;
  endtask

  task automatic access(logic write, logic [7:0] address, logic [31:0] data);
    step(1);
    pcfg_req = 1'b1;
    pcfg_we = write;
    pcfg_addr = address;
    pcfg_wdata = data;
    step(1);
    pcfg_req = 1'b0;
    pcfg_we = 1'bx;
    pcfg_addr = 'x;
    pcfg_wdata = 'x;
    step(4);
  endtask

  task automatic beat(logic [2:0] stream, logic [15:0] index);
    step(1);
    dl_valid = 1'b1;
    dl_stream = stream;
    dl_index = index;
    for (int j = 0; j < 16; j++) begin
      dl_data[32*j+:32] = {16'(index + j), 16'(100 * stream + j)};
    end
    step(1);
    dl_valid = 1'b0;
    dl_stream = 'x;
    dl_index = 'x;
    dl_data = 'x;
    step(30);
  endtask

  task automatic occasion(int rotation);
    for (int w = 0; w < 512; w++) begin
      step(1);
      srs_valid = 1'b1;
      srs_first = (w == 0);
      for (int k = 0; k < 4; k++) begin
        srs_data[16*k+:16] = 16'(1000 + 37 * w + 211 * k + rotation * (k + 1) * 97);
      end
    end
    step(1);
    srs_valid = 1'b0;
    srs_first = 1'b0;
    srs_data = 'x;
    step(2);
  endtask

  initial begin
    step(2);
    checking = 1'b1;
    step(RESET_CYCLES - 2);
    rst_n = 1'b1;

    access(1'b1, 8'h00, 32'd4);
    access(1'b0, 8'h01, 32'd0);
    access(1'b0, 8'h14, 32'd0);
    timebase_on = 1'b1;
    fork
      begin
        beat(3'd0, 16'd61424);
        beat(3'd5, 16'd61424);
        beat(3'd2, 16'd0);
        beat(3'd7, 16'd16);
      end
      begin
        occasion(0);
        occasion(1);
      end
    join
    access(1'b0, 8'h02, 32'd0);
    while (cycle < RUN_CYCLES) begin
      step(1);
    end

    // a reset in mid-traffic
    pred_seen = pred_valid;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(60);

    $display("%0d cycles, %0d ru samples, %0d acknowledges, pred_valid %b before the last reset", cycle, ru_count,
             ack_count, pred_seen);
    if (unknown_count == 0 && ru_count > 0 && ack_count == 4 && pred_seen == 4'hf) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs", unknown_count);
    end
    $finish;
  end

endmodule
