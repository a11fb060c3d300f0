  // control port master in clk_cfg
  localparam int CFG_TIMEOUT = 200;

  logic cfg_busy = 1'b0;
  logic cfg_ack_seen = 1'b0;
  int cfg_reset_edges = 0;
  int cfg_release_edges = 100;
  int cfg_transfers = 0;
  logic cfg_req_seen = 1'b0;
  logic cfg_ack_prev = 1'b0;
  longint cfg_request_cycle = 0;
  longint cfg_ack_cycle = 0;
  longint cfg_done_cycle = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
      cfg_release_edges <= 0;
    end else begin
      cfg_reset_edges <= 0;
      if (cfg_release_edges < 100) begin
        cfg_release_edges <= cfg_release_edges + 1;
      end
    end
  end

  // four-phase protocol, and a quiet port while its side is in reset
  always @(posedge clk_cfg) begin
    if ((!rst_cfg_n && cfg_reset_edges >= 1) || (rst_cfg_n && cfg_release_edges < 2)) begin
      if (cfg_ack || cfg_rdata != 32'h0) begin
        fail($sformatf("cfg_ack %0d cfg_rdata %08h while the control port is in reset", cfg_ack, cfg_rdata));
      end
    end else if (rst_cfg_n) begin
      if (cfg_ack && !cfg_ack_prev && !cfg_req_seen) begin
        fail("cfg_ack rose without a request");
      end
      if (!cfg_ack && cfg_ack_prev && cfg_req_seen) begin
        fail("cfg_ack fell while the request was still high");
      end
    end
    cfg_req_seen <= cfg_req;
    cfg_ack_prev <= cfg_ack;
  end

  // the master samples and drives a tenth of a period after its edge
  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(cfg_period * 0.1);
  endtask

  // a reset of the master's own domain ends the transfer, as it would in the system
  task automatic cfg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic done);
    int waited;
    done = 1'b0;
    read_data = '0;
    cfg_busy = 1'b1;
    cfg_ack_seen = 1'b0;
    cfg_edge();
    while (cfg_ack) begin
      cfg_edge();
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = rst_cfg_n;
    cfg_request_cycle = cycle;

    waited = 0;
    do begin
      cfg_edge();
      waited++;
    end while (!cfg_ack && rst_cfg_n && cfg_req && waited < CFG_TIMEOUT);
    if (!rst_cfg_n || !cfg_req) begin
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for %s of %04h", write ? "write" : "read", address));
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    cfg_ack_seen = 1'b1;
    cfg_ack_cycle = cycle;
    read_data = cfg_rdata;
    if (write && cfg_rdata != 32'h0) begin
      fail($sformatf("cfg_rdata %08h with the acknowledge of a write", cfg_rdata));
    end
    cfg_req = 1'b0;

    waited = 0;
    do begin
      cfg_edge();
      waited++;
    end while (cfg_ack && rst_cfg_n && waited < CFG_TIMEOUT);
    if (!rst_cfg_n) begin
      cfg_busy = 1'b0;
      return;
    end
    if (cfg_ack) begin
      fail($sformatf("cfg_ack stuck after %s of %04h", write ? "write" : "read", address));
    end
    cfg_busy = 1'b0;
    cfg_transfers++;
    cfg_done_cycle = cycle;
    done = 1'b1;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic done;
    cfg_transfer(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %04h did not complete", address));
    end
  endtask

  task automatic cfg_read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    logic done;
    cfg_transfer(1'b0, address, 32'h0, value, done);
    if (!done) begin
      fail($sformatf("read of %04h did not complete", address));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("read of %04h at cycle %0d: expected %08h, got %08h (mask %08h)", address, cycle, expected,
                     value, mask));
    end
  endtask

  // reads of a register that changes at a known core cycle
  // the master takes the cycle count a tenth of a clk_cfg period after its edges, so the window from
  // request to acknowledge is widened by one cycle on each side
  int change_reads_before = 0;
  int change_reads_across = 0;
  int change_reads_after = 0;

  task automatic cfg_read_change(input logic [15:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input longint change_cycle);
    logic [31:0] value;
    logic done;
    cfg_transfer(1'b0, address, 32'h0, value, done);
    if (!done) begin
      fail($sformatf("read of %04h did not complete", address));
    end else if (cfg_ack_cycle + 1 < change_cycle) begin
      change_reads_before++;
      if (value != old_value) begin
        fail($sformatf("read of %04h in cycles %0d to %0d, before the change in cycle %0d: expected %08h, got %08h",
                       address, cfg_request_cycle, cfg_ack_cycle, change_cycle, old_value, value));
      end
    end else if (cfg_request_cycle > change_cycle) begin
      change_reads_after++;
      if (value != new_value) begin
        fail($sformatf("read of %04h in cycles %0d to %0d, after the change in cycle %0d: expected %08h, got %08h",
                       address, cfg_request_cycle, cfg_ack_cycle, change_cycle, new_value, value));
      end
    end else begin
      change_reads_across++;
      if (value != old_value && value != new_value) begin
        fail($sformatf("read of %04h in cycles %0d to %0d, across the change in cycle %0d: expected %08h or %08h, got %08h",
                       address, cfg_request_cycle, cfg_ack_cycle, change_cycle, old_value, new_value, value));
      end
    end
  endtask

  task automatic cfg_wait_idle();
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
  endtask
