module mast_srs_corr (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         srs_valid,
  input  logic         srs_first,
  input  logic [63:0]  srs_data,
  output logic         sum_valid,
  output logic [163:0] sum_re,
  output logic [163:0] sum_im,
  output logic [15:0]  short_count
);

  logic         clk;
  logic         clock_enable;

  logic         open;
  logic         previous_complete;
  logic         producing;
  logic [8:0]   word_index;

  logic         take;
  logic [8:0]   index;
  logic         word_b;
  logic         last_word;
  logic         start_producing;
  logic         occasion_producing;

  logic         ram_read;
  logic         ram_write;
  logic [127:0] ram_read_data;
  logic [63:0]  held_a;
  logic [63:0]  held_b;

  logic         pair_valid;
  logic         pair_first;
  logic         pair_last;
  logic         second_valid;
  logic         second_first;
  logic         second_last;

  logic         operand_valid;
  logic         operand_half;
  logic         operand_first;
  logic         operand_last;
  logic [63:0]  operand_new;
  logic [63:0]  operand_previous;

  logic         partial_valid;
  logic         partial_half;
  logic         partial_first;
  logic         partial_last;
  logic signed [23:0] partial [2][8];

  logic         split_valid;
  logic         split_half;
  logic         split_first;
  logic         split_last;
  logic signed [24:0] split_high_re [2];
  logic signed [24:0] split_high_im [2];
  logic signed [24:0] split_low_re [2];
  logic signed [24:0] split_low_im [2];

  logic         term_valid;
  logic         term_half;
  logic         term_first;
  logic         term_last;
  logic signed [32:0] term_re [2];
  logic signed [32:0] term_im [2];

  logic [20:0]  low_re [4];
  logic [20:0]  low_im [4];
  logic [19:0]  high_re [4];
  logic [19:0]  high_im [4];
  logic         carry_re [4];
  logic         carry_im [4];

  // clock gate
  assign clock_enable = ~rst_n | srs_valid | pair_valid | second_valid | operand_valid
                      | partial_valid | split_valid | term_valid | sum_valid;

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // word framing
  assign take = rst_n & srs_valid & (srs_first | open);
  assign index = srs_first ? 9'd0 : word_index;
  assign word_b = index[0];
  assign last_word = &index;
  assign start_producing = previous_complete & ~open;
  assign occasion_producing = srs_first ? start_producing : producing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      previous_complete <= 1'b0;
      producing <= 1'b0;
      word_index <= 9'd0;
      short_count <= 16'd0;
    end else if (take) begin
      word_index <= index + 9'd1;
      producing <= occasion_producing;
      open <= ~last_word;
      if (last_word) begin
        previous_complete <= 1'b1;
      end else if (srs_first & open) begin
        previous_complete <= 1'b0;
      end
      if (srs_first & open & ~&short_count) begin
        short_count <= short_count + 16'd1;
      end
    end
  end

  // estimate memory
  assign ram_read = take & ~word_b & occasion_producing;
  assign ram_write = take & word_b;

  mem_256x128 u_estimates (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (index[8:1]),
    .write_data ({srs_data, held_a}),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (take & ~word_b) begin
      held_a <= srs_data;
    end
    if (take & word_b) begin
      held_b <= srs_data;
    end
  end

  // pair sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      pair_valid <= take & word_b & producing;
      second_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take & word_b) begin
      pair_first <= index[8:1] == 8'd0;
      pair_last <= last_word;
    end
    if (pair_valid) begin
      second_first <= pair_first;
      second_last <= pair_last;
    end
  end

  // operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pair_valid | second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      operand_half <= 1'b0;
      operand_first <= pair_first;
      operand_last <= pair_last;
      operand_new <= held_a;
      operand_previous <= ram_read_data[63:0];
    end else if (second_valid) begin
      operand_half <= 1'b1;
      operand_first <= second_first;
      operand_last <= second_last;
      operand_new <= held_b;
      operand_previous <= ram_read_data[127:64];
    end
  end

  // partial products, split on the stored operand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_half <= operand_half;
      partial_first <= operand_first;
      partial_last <= operand_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_partial
    logic signed [15:0] new_i;
    logic signed [15:0] new_q;
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;
    logic signed [8:0]  previous_i_low;
    logic signed [8:0]  previous_q_low;
    logic signed [7:0]  previous_i_high;
    logic signed [7:0]  previous_q_high;

    assign new_i = operand_new[32*k+15:32*k];
    assign new_q = operand_new[32*k+31:32*k+16];
    assign previous_i = operand_previous[32*k+15:32*k];
    assign previous_q = operand_previous[32*k+31:32*k+16];
    assign previous_i_low = {1'b0, previous_i[7:0]};
    assign previous_q_low = {1'b0, previous_q[7:0]};
    assign previous_i_high = previous_i[15:8];
    assign previous_q_high = previous_q[15:8];

    logic signed [23:0] product [8];

    assign product[0] = new_i * previous_i_low;
    assign product[1] = new_i * previous_i_high;
    assign product[2] = new_q * previous_q_low;
    assign product[3] = new_q * previous_q_high;
    assign product[4] = new_q * previous_i_low;
    assign product[5] = new_q * previous_i_high;
    assign product[6] = new_i * previous_q_low;
    assign product[7] = new_i * previous_q_high;

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        for (int j = 0; j < 8; j++) begin
          partial[k][j] <= product[j];
        end
      end
    end
  end

  // high and low sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      split_half <= partial_half;
      split_first <= partial_first;
      split_last <= partial_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_split
    always_ff @(posedge clk) begin
      if (partial_valid) begin
        split_high_re[k] <= 25'(partial[k][1]) + 25'(partial[k][3]);
        split_high_im[k] <= 25'(partial[k][5]) - 25'(partial[k][7]);
        split_low_re[k] <= 25'(partial[k][0]) + 25'(partial[k][2]);
        split_low_im[k] <= 25'(partial[k][4]) - 25'(partial[k][6]);
      end
    end
  end

  // terms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      term_half <= split_half;
      term_first <= split_first;
      term_last <= split_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_term
    always_ff @(posedge clk) begin
      if (split_valid) begin
        term_re[k] <= (33'(split_high_re[k]) <<< 8) + 33'(split_low_re[k]);
        term_im[k] <= (33'(split_high_im[k]) <<< 8) + 33'(split_low_im[k]);
      end
    end
  end

  // accumulators
  // each 41-bit sum is held as a 21-bit low part, a 20-bit high part and the carry out of the last low
  // addition, which the high part takes with the next term or at the output, to keep the carry chain short
  for (genvar u = 0; u < 4; u++) begin : g_accumulator
    localparam int HALF = u / 2;
    localparam int LANE = u % 2;

    logic        selected;
    logic [21:0] low_sum_re;
    logic [21:0] low_sum_im;
    logic [19:0] term_high_re;
    logic [19:0] term_high_im;

    assign selected = term_valid & (term_half == HALF[0]);
    assign low_sum_re = {1'b0, low_re[u]} + {1'b0, term_re[LANE][20:0]};
    assign low_sum_im = {1'b0, low_im[u]} + {1'b0, term_im[LANE][20:0]};
    assign term_high_re = 20'($signed(term_re[LANE][32:21]));
    assign term_high_im = 20'($signed(term_im[LANE][32:21]));

    always_ff @(posedge clk) begin
      if (selected) begin
        if (term_first) begin
          low_re[u] <= term_re[LANE][20:0];
          low_im[u] <= term_im[LANE][20:0];
          high_re[u] <= term_high_re;
          high_im[u] <= term_high_im;
          carry_re[u] <= 1'b0;
          carry_im[u] <= 1'b0;
        end else begin
          low_re[u] <= low_sum_re[20:0];
          low_im[u] <= low_sum_im[20:0];
          high_re[u] <= high_re[u] + term_high_re + 20'(carry_re[u]);
          high_im[u] <= high_im[u] + term_high_im + 20'(carry_im[u]);
          carry_re[u] <= low_sum_re[21];
          carry_im[u] <= low_sum_im[21];
        end
      end
    end

    assign sum_re[41*u+40:41*u] = {high_re[u] + 20'(carry_re[u]), low_re[u]};
    assign sum_im[41*u+40:41*u] = {high_im[u] + 20'(carry_im[u]), low_im[u]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid & term_half & term_last;
    end
  end

endmodule
