  // reset windows as seen at the core edges
  int core_reset_edges = 0;
  int core_release_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < 1000) begin
        core_release_edges <= core_release_edges + 1;
      end
    end
  end

  // the top's registers are reset from the second edge after assertion to the sixth after release
  function automatic logic core_logic_in_reset();
    return (!rst_core_n && core_reset_edges >= 1) || (rst_core_n && core_release_edges < 6);
  endfunction

  // output registers show their reset values one cycle later
  function automatic logic core_outputs_quiet();
    return (!rst_core_n && core_reset_edges >= 2) || (rst_core_n && core_release_edges < 7);
  endfunction

  // crossing bus source and checker
  logic [31:0] ub_random_state = 32'h1;
  logic [513:0] ub_stage [2];
  longint ub_beats_checked = 0;

  function automatic logic [31:0] ub_random();
    ub_random_state = ub_random_state ^ (ub_random_state << 13);
    ub_random_state = ub_random_state ^ (ub_random_state >> 17);
    ub_random_state = ub_random_state ^ (ub_random_state << 5);
    return ub_random_state;
  endfunction

  // data moves on every edge, valid and last are cleared with the top's registers
  always @(posedge clk_core) begin
    logic [31:0] draw;

    if (cycle >= 3) begin
      if (ub_out_valid != ub_stage[1][513] || ub_out_last != ub_stage[1][512] || ub_out_data != ub_stage[1][511:0]) begin
        fail($sformatf("crossing bus at cycle %0d: expected valid %0d last %0d data[31:0] %08h, got valid %0d last %0d data[31:0] %08h",
                       cycle, ub_stage[1][513], ub_stage[1][512], ub_stage[1][31:0], ub_out_valid, ub_out_last,
                       ub_out_data[31:0]));
      end else if (ub_out_valid) begin
        ub_beats_checked++;
      end
    end

    ub_stage[1] = ub_stage[0];
    ub_stage[0] = {ub_in_valid, ub_in_last, ub_in_data};
    if (core_logic_in_reset()) begin
      ub_stage[1][513:512] = 2'b00;
      ub_stage[0][513:512] = 2'b00;
    end

    draw = ub_random();
    ub_in_valid <= draw[0];
    ub_in_last <= draw[1] && draw[2];
    for (int k = 0; k < 16; k++) begin
      ub_in_data[32*k +: 32] <= ub_random();
    end
  end

  // srs source: words and rotated occasions back to back, each group from its cycle on
  localparam int SRS_CAPACITY = 4096;
  localparam logic [3:0] SRS_WORD = 4'h1;
  localparam logic [3:0] SRS_FROM = 4'h2;
  localparam logic [3:0] SRS_BODY = 4'h3;
  localparam logic [3:0] SRS_PHASORS_LOW = 4'h4;
  localparam logic [3:0] SRS_PHASORS_HIGH = 4'h5;

  logic [67:0] srs_table [0:SRS_CAPACITY-1];
  logic [63:0] srs_base [0:511];
  logic [31:0] srs_phasor [4];
  int srs_total = 0;
  int srs_next = 0;
  int srs_body_left = 0;
  int srs_body_word = 0;

  // base estimates within +-4096 so that a rotation never saturates
  task automatic load_srs(input int count);
    logic [31:0] seed;
    logic [63:0] raw;
    if (count > SRS_CAPACITY) begin
      fail($sformatf("%0d srs entries exceed the table", count));
      count = SRS_CAPACITY;
    end
    if (count > 0) begin
      $readmemh({case_prefix, "_srs.hex"}, srs_table, 0, count - 1);
    end
    srs_total = count;
    srs_next = 0;
    seed = payload_salt ^ 32'h5a5a5a5a;
    for (int k = 0; k < 512; k++) begin
      raw = {mix32(seed + 2 * k + 1), mix32(seed + 2 * k)};
      for (int lane = 0; lane < 4; lane++) begin
        srs_base[k][16*lane +: 16] = {3'b000, raw[16*lane +: 13]} - 16'd4096;
      end
    end
  endtask

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // q15 rotation of one user's estimate, mirrored by the case generator
  function automatic logic [31:0] rotate_user(input logic [31:0] sample, input logic [31:0] phasor);
    longint i_value;
    longint q_value;
    longint cosine;
    longint sine;
    i_value = longint'($signed(sample[15:0]));
    q_value = longint'($signed(sample[31:16]));
    cosine = longint'($signed(phasor[15:0]));
    sine = longint'($signed(phasor[31:16]));
    return {saturate16((i_value * sine + q_value * cosine + 16384) >>> 15),
            saturate16((i_value * cosine - q_value * sine + 16384) >>> 15)};
  endfunction

  function automatic logic [63:0] occasion_word(input int number);
    logic [63:0] word;
    word = srs_base[number % 512];
    return {rotate_user(word[63:32], srs_phasor[2 * (number % 2) + 1]),
            rotate_user(word[31:0], srs_phasor[2 * (number % 2)])};
  endfunction

  always @(posedge clk_core) begin
    logic [67:0] entry;
    logic consumed;
    do begin
      consumed = 1'b0;
      if (srs_body_left == 0 && srs_next < srs_total) begin
        entry = srs_table[srs_next];
        if (entry[67:64] == SRS_FROM && longint'(entry[63:0]) <= cycle + 1) begin
          consumed = 1'b1;
        end else if (entry[67:64] == SRS_PHASORS_LOW) begin
          srs_phasor[0] = entry[31:0];
          srs_phasor[1] = entry[63:32];
          consumed = 1'b1;
        end else if (entry[67:64] == SRS_PHASORS_HIGH) begin
          srs_phasor[2] = entry[31:0];
          srs_phasor[3] = entry[63:32];
          consumed = 1'b1;
        end else if (entry[67:64] == SRS_BODY) begin
          srs_body_left = int'(entry[31:0]);
          srs_body_word = 0;
          consumed = 1'b1;
        end
        if (consumed) begin
          srs_next++;
        end
      end
    end while (consumed);

    if (srs_body_left > 0) begin
      srs_valid <= 1'b1;
      srs_data <= occasion_word(srs_body_word);
      srs_body_word++;
      srs_body_left--;
    end else if (srs_next < srs_total && srs_table[srs_next][67:64] == SRS_WORD) begin
      srs_valid <= 1'b1;
      srs_data <= srs_table[srs_next][63:0];
      srs_next++;
    end else begin
      srs_valid <= 1'b0;
    end
  end
