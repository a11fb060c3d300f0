  // resets, asserted and released away from either clock edge
  task automatic assert_resets(input logic core, input logic control);
    #(core_period * 0.31);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (control) begin
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
    end
  endtask

  task automatic release_core_after(input int edges);
    repeat (edges) @(posedge clk_core);
    #(core_period * 0.43);
    rst_core_n = 1'b1;
  endtask

  task automatic release_cfg_after(input int edges);
    repeat (edges) @(posedge clk_cfg);
    #(cfg_period * 0.43);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_resets(input int core_edges, input int cfg_edges);
    assert_resets(core_edges > 0, cfg_edges > 0);
    fork
      if (core_edges > 0) release_core_after(core_edges);
      if (cfg_edges > 0) release_cfg_after(cfg_edges);
    join
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  // a reset against a write in flight, offset core cycles after the request rose
  localparam logic [15:0] SWEEP_ADDRESS = 16'h0010;
  localparam logic [31:0] SWEEP_RESET_VALUE = 32'h0;

  int sweep_outcomes [3];

  task automatic sweep_point(input int kind, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] unused;
    logic done;
    logic acknowledged;
    logic early;
    longint cfg_edge_at_request;
    string name;

    old_value = 32'h1000_0000 | (kind << 8) | offset;
    new_value = 32'h5a00_0000 | (kind << 8) | offset;
    name = kind == 0 ? "rst_core_n" : (kind == 1 ? "rst_cfg_n" : "both resets");
    cfg_write(SWEEP_ADDRESS, old_value);

    done = 1'b0;
    fork
      cfg_transfer(1'b1, SWEEP_ADDRESS, new_value, unused, done);
    join_none
    while (!cfg_req) begin
      @(posedge clk_core);
    end
    cfg_edge_at_request = cfg_cycle;
    repeat (offset) @(posedge clk_core);
    acknowledged = cfg_ack_seen;
    assert_resets(kind != 1, kind != 0);
    early = cfg_cycle == cfg_edge_at_request;
    sweep_outcomes[acknowledged ? 0 : (early ? 1 : 2)]++;
    fork
      if (kind != 1) release_core_after(16);
      if (kind != 0) release_cfg_after(4);
    join
    cfg_wait_idle();
    if (kind == 0 && !done) begin
      fail($sformatf("%s at offset %0d: the write in flight was not acknowledged", name, offset));
    end

    cfg_transfer(1'b0, SWEEP_ADDRESS, 32'h0, value, done);
    if (!done) begin
      fail($sformatf("%s at offset %0d: read back did not complete", name, offset));
    end else if (kind == 0) begin
      if (acknowledged ? value != SWEEP_RESET_VALUE : (early ? value != new_value
          : value != new_value && value != SWEEP_RESET_VALUE)) begin
        fail($sformatf("%s at offset %0d (acknowledged %0d, early %0d): read %08h after a write of %08h",
                       name, offset, acknowledged, early, value, new_value));
      end
    end else if (kind == 1) begin
      if (acknowledged ? value != new_value : (early ? value != old_value
          : value != new_value && value != old_value)) begin
        fail($sformatf("%s at offset %0d (acknowledged %0d, early %0d): read %08h, old %08h, written %08h",
                       name, offset, acknowledged, early, value, old_value, new_value));
      end
    end else if (value != SWEEP_RESET_VALUE) begin
      fail($sformatf("%s at offset %0d: read %08h, expected the reset value", name, offset, value));
    end

    cfg_write(SWEEP_ADDRESS, ~old_value);
    cfg_read_check(SWEEP_ADDRESS, ~old_value, 32'hffff_ffff);
  endtask

  // a core reset over every cycle of one access, each after an access to another address
  localparam int ACCESS_SWEEP_POINTS = 300;
  localparam int CORE_RELEASE_EDGES = 6;

  logic [15:0] other_address = 16'h0;
  logic [31:0] other_value = 32'h0;
  logic [31:0] access_old = 32'h0;
  logic [31:0] access_new = 32'h0;
  logic [31:0] access_reset = 32'h0;

  // place: 0 requested after the core left reset, 1 requested during the reset, 2 reset during the
  // access, 3 reset after the access
  task automatic access_point(input logic write, input logic [15:0] address, input int length, input int offset,
                              output int place, output logic performed_after);
    logic [31:0] value;
    logic done;
    logic read_back;
    realtime request_time;
    realtime fall_time;
    longint fall;
    longint rise;
    longint request;
    longint acknowledge;
    int lead;
    string kind;
    string name;

    place = -1;
    performed_after = 1'b0;
    kind = write ? "write" : "read";
    name = $sformatf("%s of %04h with a core reset of %0d cycles falling %0d cycles after the request", kind, address,
                     length, offset);
    cfg_write(address, access_old);
    cfg_read_check(other_address, other_value, 32'hffff_ffff);

    // the request rises a tenth of a period after the clk_cfg edge that follows lead more edges, late enough
    // for the first point's reset, which falls length + 8 cycles before it
    lead = 1;
    while ((lead + 1.1) * cfg_period < (length + CORE_RELEASE_EDGES + 4) * core_period) begin
      lead++;
    end
    @(posedge clk_cfg);
    request_time = $realtime + (lead + 1.1) * cfg_period;
    fall_time = core_period * ($floor(request_time / core_period - 0.5) + 0.5 + offset + 0.31);
    if (fall_time <= $realtime) begin
      fail({name, ": the reset would fall before the point starts"});
      return;
    end
    fork
      begin
        repeat (lead) @(posedge clk_cfg);
        cfg_transfer(write, address, access_new, value, done);
      end
      begin
        #(fall_time - $realtime);
        rst_core_n = 1'b0;
        fall = cycle;
        release_core_after(length);
        rise = cycle;
      end
    join
    if (!done) begin
      fail({name, ": the access did not complete"});
      return;
    end
    request = cfg_request_cycle;
    acknowledge = cfg_ack_cycle;
    if (fall - request != longint'(offset)) begin
      fail($sformatf("%s: the reset fell in cycle %0d and the request rose in cycle %0d", name, fall, request));
      return;
    end
    if (request > rise + CORE_RELEASE_EDGES) begin
      place = 0;
    end else if (request >= fall) begin
      place = 1;
    end else if (fall <= cfg_done_cycle) begin
      place = 2;
    end else begin
      place = 3;
    end

    if (write) begin
      cfg_transfer(1'b0, address, 32'h0, value, read_back);
      if (!read_back) begin
        fail({name, ": the read back did not complete"});
        return;
      end
    end
    if (value == (write ? access_new : access_reset)) begin
      performed_after = 1'b1;
    end else if (value != (write ? access_reset : access_old)) begin
      fail($sformatf("%s: read %08h, expected %08h if performed before the reset or %08h after it", name, value,
                     write ? access_reset : access_old, write ? access_new : access_reset));
      return;
    end

    if (place <= 1 && !performed_after) begin
      fail($sformatf("%s: requested in cycle %0d, after the reset fell in cycle %0d, but performed before it", name,
                     request, fall));
    end
    if (acknowledge < fall && performed_after) begin
      fail($sformatf("%s: acknowledged in cycle %0d, before the reset fell in cycle %0d, but performed after it",
                     name, acknowledge, fall));
    end
    if (performed_after && acknowledge <= rise + CORE_RELEASE_EDGES) begin
      fail($sformatf("%s: performed after the reset but acknowledged in cycle %0d, before the core left reset after cycle %0d",
                     name, acknowledge, rise + CORE_RELEASE_EDGES));
    end
  endtask

  // one point per core cycle, from a reset released before the request until a reset after the access
  task automatic access_sweep(input logic write, input logic [15:0] address, input int length);
    int place;
    int places [4];
    int performed [2];
    logic performed_after;
    int first;
    int offset;
    int errors_before;
    string kind;
    string name;

    kind = write ? "write" : "read";
    name = $sformatf("core reset of %0d cycles against a %s of %04h", length, kind, address);
    places = '{0, 0, 0, 0};
    performed = '{0, 0};
    errors_before = errors;
    first = -(length + CORE_RELEASE_EDGES + 2);
    place = -1;
    for (offset = first; offset < first + ACCESS_SWEEP_POINTS; offset++) begin
      access_point(write, address, length, offset, place, performed_after);
      if (place < 0 || errors != errors_before) begin
        break;
      end
      places[place]++;
      performed[performed_after]++;
      if (offset == first && place != 0) begin
        fail($sformatf("%s: the first point, %0d cycles after the request, is not requested after the reset", name,
                       offset));
        break;
      end
      if (place == 3) begin
        break;
      end
    end
    if (errors == errors_before && place != 3) begin
      fail($sformatf("%s: no reset after the access within %0d points", name, ACCESS_SWEEP_POINTS));
    end
    $display("%s: reset from %0d to %0d cycles after the request, %0d points requested after the reset, %0d during it, %0d reset during the access, %0d after it, %0d performed before the reset and %0d after it",
             name, first, offset, places[0], places[1], places[2], places[3], performed[0], performed[1]);
  endtask

  // the run's script: one command per line with up to four decimal or 0x numbers
  function automatic longint number(input string token);
    if (token.len() > 2 && token.substr(0, 1) == "0x") begin
      return longint'(token.substr(2, token.len() - 1).atohex());
    end
    return longint'(token.atoi());
  endfunction

  task automatic run_script(input string path);
    int fd;
    int line_number;
    string line;
    string op;
    string token [4];
    longint arg [4];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      op = "";
      for (int k = 0; k < 4; k++) begin
        token[k] = "0";
      end
      void'($sscanf(line, "%s %s %s %s %s", op, token[0], token[1], token[2], token[3]));
      if (op == "" || op.substr(0, 0) == "#") begin
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        arg[k] = number(token[k]);
      end

      case (op)
        "watchdog": watchdog_limit = arg[0];
        "salt": payload_salt = 32'(arg[0]);
        "beats": load_beats(int'(arg[0]));
        "expect": load_expected(int'(arg[0]));
        "srs": load_srs(int'(arg[0]));
        "rule_check": dl_rule_check = arg[0] != 0;
        "at": wait_cycle(arg[0]);
        "before": begin
          if (cycle > arg[0]) begin
            fail($sformatf("scenario late: line %0d needed cycle %0d, now %0d", line_number, arg[0], cycle));
          end
        end
        "cycles": repeat (arg[0]) @(posedge clk_core);
        "write": cfg_write(16'(arg[0]), 32'(arg[1]));
        "read": cfg_read_check(16'(arg[0]), 32'(arg[1]), 32'(arg[2]));
        "read_change": cfg_read_change(16'(arg[0]), 32'(arg[1]), 32'(arg[2]), arg[3]);
        "changes_across": begin
          $display("reads against a change: %0d before, %0d across, %0d after", change_reads_before,
                   change_reads_across, change_reads_after);
          if (change_reads_across < arg[0]) begin
            fail($sformatf("%0d reads across a change, expected at least %0d", change_reads_across, arg[0]));
          end
        end
        "reset_core": pulse_resets(int'(arg[0]), 0);
        "reset_cfg": pulse_resets(0, int'(arg[0]));
        "reset_both": pulse_resets(int'(arg[0]), int'(arg[1]));
        "stall": begin
          stall_start[arg[0]] = arg[1];
          stall_end[arg[0]] = arg[1] + arg[2];
        end
        "taken": wait_beats_taken(int'(arg[0]));
        "drain": wait_drained();
        "measure": begin
          measure_start = arg[0];
          measure_end = arg[0] + arg[1] * 3125;
        end
        "backpressure": begin
          if (tready_low_cycles < arg[0]) begin
            fail($sformatf("dl_tready held the source for %0d cycles, expected at least %0d", tready_low_cycles,
                           arg[0]));
          end
        end
        "sample_at": check_handshake(int'(arg[0]), int'(arg[1]), arg[2]);
        "sweep": begin
          sweep_outcomes = '{0, 0, 0};
          for (longint offset = arg[1]; offset <= arg[2]; offset++) begin
            sweep_point(int'(arg[0]), int'(offset));
          end
          $display("reset kind %0d against a write: %0d after cfg_ack, %0d before the request was taken, %0d in between",
                   arg[0], sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
        end
        "sweep_other": begin
          other_address = 16'(arg[0]);
          other_value = 32'(arg[1]);
        end
        "sweep_values": begin
          access_old = 32'(arg[0]);
          access_new = 32'(arg[1]);
          access_reset = 32'(arg[2]);
        end
        "access_sweep": access_sweep(arg[0] != 0, 16'(arg[1]), int'(arg[2]));
        "end": break;
        default: fail($sformatf("%s line %0d: unknown command %s", path, line_number, op));
      endcase
    end
    $fclose(fd);
  endtask

  // bench state starts defined, also under random initial values
  initial begin
    for (int r = 0; r < 8; r++) begin
      received[r] = 0;
      mismatches[r] = 0;
      stall_start[r] = 0;
      stall_end[r] = 0;
      held_valid[r] = 1'b0;
      measured_streams[r] = 0;
    end
    ub_stage[0] = '0;
    ub_stage[1] = '0;
  end
