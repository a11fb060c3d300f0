  // expected ru samples
  localparam int EXPECT_CAPACITY = 65536;
  int mismatch_print_limit = 6;

  logic [47:0] expect_table [0:EXPECT_CAPACITY-1];
  logic [47:0] expect_queue [8][$];
  longint handshake_cycle [8][$];
  int received [8];
  int mismatches [8];
  longint stall_start [8];
  longint stall_end [8];
  logic held_valid [8];
  logic [31:0] held_data [8];
  logic held_user [8];
  logic held_last [8];
  longint measure_start = -1;
  longint measure_end = -1;
  longint measured_streams [8];

  // entries: a plain sample of the other layer, ru select, zero run, flagged sample, weight
  task automatic load_expected(input int count);
    logic [47:0] entry;
    int ru;
    logic next_layer;
    logic [2:0] weight;
    if (count > EXPECT_CAPACITY) begin
      fail($sformatf("%0d expected entries exceed the table", count));
      count = EXPECT_CAPACITY;
    end
    if (count > 0) begin
      $readmemh({case_prefix, "_ru.hex"}, expect_table, 0, count - 1);
    end
    ru = 0;
    next_layer = 1'b0;
    weight = 3'd0;
    for (int k = 0; k < count; k++) begin
      entry = expect_table[k];
      case (entry[47:44])
        4'h0: begin
          expect_queue[ru].push_back({4'h0, 1'b0, next_layer, 1'b0, weight, 7'd0, entry[31:0]});
          next_layer = !next_layer;
        end
        4'h8: begin
          ru = int'(entry[2:0]);
          next_layer = 1'b0;
          weight = 3'd0;
        end
        4'h9: begin
          for (int j = 0; j < int'(entry[31:0]); j++) begin
            expect_queue[ru].push_back({4'h0, 1'b0, next_layer, 1'b0, 3'd0, 7'd0, 32'd0});
            next_layer = !next_layer;
          end
        end
        4'ha: begin
          expect_queue[ru].push_back({4'h0, 1'b0, entry[43], entry[42], weight, 7'd0, entry[31:0]});
          next_layer = !entry[43];
        end
        4'hb: weight = entry[2:0];
        default: fail($sformatf("expected entry %0d has an unknown kind", k));
      endcase
    end
  endtask

  task automatic check_sample(input int ru, input logic [31:0] data, input logic user, input logic last);
    logic [47:0] entry;
    received[ru]++;
    handshake_cycle[ru].push_back(cycle);
    if (expect_queue[ru].size() == 0) begin
      mismatches[ru]++;
      if (mismatches[ru] <= mismatch_print_limit) begin
        fail($sformatf("ru%0d sample %0d at cycle %0d: none expected, got %08h tuser %0d tlast %0d",
                       ru, received[ru] - 1, cycle, data, user, last));
      end else begin
        errors++;
      end
      return;
    end
    entry = expect_queue[ru].pop_front();
    if (entry[31:0] != data || entry[43] != user || entry[42] != last) begin
      mismatches[ru]++;
      if (mismatches[ru] <= mismatch_print_limit) begin
        fail($sformatf("ru%0d sample %0d at cycle %0d: expected %08h tuser %0d tlast %0d, got %08h tuser %0d tlast %0d",
                       ru, received[ru] - 1, cycle, entry[31:0], entry[43], entry[42], data, user, last));
      end else begin
        errors++;
      end
    end else if (measure_start >= 0 && cycle >= measure_start && cycle < measure_end) begin
      measured_streams[ru] += longint'(entry[41:39]);
    end
  endtask

  // ru sinks with protocol checks
  for (genvar r = 0; r < 8; r++) begin : sink
    always @(posedge clk_core) begin
      if (ru_tvalid[r] && core_outputs_quiet()) begin
        fail($sformatf("ru%0d_tvalid high while the core is in reset", r));
      end

      if (held_valid[r] && rst_core_n && core_release_edges > 7) begin
        if (!ru_tvalid[r]) begin
          fail($sformatf("ru%0d_tvalid dropped before the handshake", r));
        end else if (ru_tdata[r] != held_data[r] || ru_tuser[r] != held_user[r] || ru_tlast[r] != held_last[r]) begin
          fail($sformatf("ru%0d changed a held sample from %08h to %08h", r, held_data[r], ru_tdata[r]));
        end
      end

      // the first two edges come before the power-up reset has reached the pin registers
      if (ru_tvalid[r] && ru_tready[r] && cycle >= 2) begin
        check_sample(r, ru_tdata[r], ru_tuser[r], ru_tlast[r]);
      end

      held_valid[r] <= ru_tvalid[r] && !ru_tready[r];
      held_data[r] <= ru_tdata[r];
      held_user[r] <= ru_tuser[r];
      held_last[r] <= ru_tlast[r];
      ru_tready[r] <= !(cycle + 1 >= stall_start[r] && cycle + 1 < stall_end[r]);
    end
  end

  task automatic wait_drained();
    int left;
    forever begin
      left = 0;
      for (int r = 0; r < 8; r++) begin
        left += expect_queue[r].size();
      end
      if (left == 0) begin
        break;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic check_handshake(input int ru, input int number, input longint expected_cycle);
    if (number >= handshake_cycle[ru].size()) begin
      fail($sformatf("ru%0d sample %0d never came (expected at cycle %0d)", ru, number, expected_cycle));
    end else if (handshake_cycle[ru][number] != expected_cycle) begin
      fail($sformatf("ru%0d sample %0d: expected at cycle %0d, taken at cycle %0d", ru, number, expected_cycle,
                     handshake_cycle[ru][number]));
    end
  endtask

  function automatic void report_figures();
    real rate;
    real lowest;
    if (measure_start < 0) begin
      return;
    end
    lowest = 1.0e9;
    for (int r = 0; r < 8; r++) begin
      rate = measured_streams[r] * 1000.0 / (real'(measure_end - measure_start) * core_period);
      $display("ru%0d: %0d derotated stream samples in %0d cycles, %0.2f Msps", r, measured_streams[r],
               measure_end - measure_start, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE ru_msps %0.2f", lowest);
  endfunction
