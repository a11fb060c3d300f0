  // downlink source
  localparam int BEAT_CAPACITY = 8192;

  logic [63:0] beat_table [0:BEAT_CAPACITY-1];
  int beat_total = 0;
  int beat_next = 0;
  int beat_accepted = 0;
  logic [31:0] payload_salt = 32'h0;
  logic dl_rule_check = 1'b1;
  logic dl_presenting = 1'b0;
  int recent_dest [$];
  longint tready_low_cycles = 0;

  function automatic longint beat_offer(input logic [63:0] beat);
    return longint'(beat[63:40]);
  endfunction

  function automatic logic [2:0] beat_dest(input logic [63:0] beat);
    return beat[39:37];
  endfunction

  function automatic logic [2:0] beat_stream(input logic [63:0] beat);
    return beat[36:34];
  endfunction

  function automatic logic [15:0] beat_index(input logic [63:0] beat);
    return beat[33:18];
  endfunction

  function automatic logic beat_last(input logic [63:0] beat);
    return beat[17];
  endfunction

  function automatic logic [3:0] beat_shift(input logic [63:0] beat);
    return beat[16:13];
  endfunction

  function automatic logic [12:0] beat_variant(input logic [63:0] beat);
    return beat[12:0];
  endfunction

  // payload hash, mirrored by the case generator
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] scale_half(input logic [15:0] half, input logic [3:0] shift);
    if (shift == 4'hf) begin
      return 16'h0;
    end
    return 16'($signed(half) >>> shift);
  endfunction

  function automatic logic [511:0] beat_payload(input logic [63:0] beat);
    logic [31:0] key;
    logic [31:0] base;
    logic [31:0] word;
    logic [511:0] payload;
    key = payload_salt ^ {beat_dest(beat), beat_stream(beat), 2'b00, beat_index(beat), 8'h00};
    base = mix32(key ^ mix32({19'h0, beat_variant(beat)}));
    for (int j = 0; j < 16; j++) begin
      word = mix32(base + j * 32'h9e3779b9);
      payload[32*j +: 16] = scale_half(word[15:0], beat_shift(beat));
      payload[32*j+16 +: 16] = scale_half(word[31:16], beat_shift(beat));
    end
    return payload;
  endfunction

  // a block line stands for the 64 beats of one index, in worst order or grouped by RU
  function automatic logic [3:0] block_shift(input logic [2:0] dest, input logic [2:0] stream, input logic [15:0] index);
    return {2'b00, mix32(payload_salt ^ {dest, stream, 2'b00, index, 8'h00})[31:30]};
  endfunction

  task automatic load_beats(input int count);
    logic [63:0] lines [0:BEAT_CAPACITY-1];
    logic [63:0] line;
    logic [2:0] dest;
    logic [2:0] stream;
    if (count > BEAT_CAPACITY) begin
      fail($sformatf("%0d beat lines exceed the table", count));
      count = BEAT_CAPACITY;
    end
    if (count > 0) begin
      $readmemh({case_prefix, "_dl.hex"}, lines, 0, count - 1);
    end
    beat_total = 0;
    for (int k = 0; k < count; k++) begin
      line = lines[k];
      if (!line[12]) begin
        beat_table[beat_total] = line;
        beat_total++;
        continue;
      end
      for (int j = 0; j < 64; j++) begin
        dest = line[11] ? 3'(j / 8) : 3'(j % 8);
        stream = line[11] ? 3'(j % 8) : 3'(j / 8);
        if (beat_total < BEAT_CAPACITY) begin
          beat_table[beat_total] = {line[63:40], dest, stream, line[33:18], line[33:18] == 16'd61424,
                                    block_shift(dest, stream, line[33:18]), 13'h0};
          beat_total++;
        end else begin
          fail("beat table full");
        end
      end
    end
    beat_next = 0;
  endtask

  // beats in table order, each from its offer cycle on, held until taken
  always @(posedge clk_core) begin
    if (dl_tready && core_outputs_quiet()) begin
      fail("dl_tready high while the core is in reset");
    end

    if (dl_tvalid && !dl_tready) begin
      tready_low_cycles++;
    end

    if (dl_tvalid && dl_tready) begin
      if (dl_rule_check) begin
        foreach (recent_dest[k]) begin
          if (recent_dest[k] == int'(dl_tdest)) begin
            fail($sformatf("source broke the round-robin rule at beat %0d (ru %0d)", beat_next, dl_tdest));
          end
        end
      end
      recent_dest.push_back(int'(dl_tdest));
      if (recent_dest.size() > 7) begin
        void'(recent_dest.pop_front());
      end
      beat_next++;
      beat_accepted++;
      dl_presenting = 1'b0;
    end

    if (!dl_presenting && beat_next < beat_total && beat_offer(beat_table[beat_next]) <= cycle + 1) begin
      dl_presenting = 1'b1;
      dl_tvalid <= 1'b1;
      dl_tdest <= beat_dest(beat_table[beat_next]);
      dl_tid <= beat_stream(beat_table[beat_next]);
      dl_tuser <= beat_index(beat_table[beat_next]);
      dl_tlast <= beat_last(beat_table[beat_next]);
      dl_tdata <= beat_payload(beat_table[beat_next]);
    end else if (!dl_presenting) begin
      dl_tvalid <= 1'b0;
    end
  end

  task automatic wait_beats_taken(input int count);
    while (beat_next < count) begin
      @(posedge clk_core);
    end
  endtask
