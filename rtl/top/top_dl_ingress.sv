module top_dl_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] dl_tdata,
  input  logic         dl_tvalid,
  output logic         dl_tready,
  input  logic [2:0]   dl_tdest,
  input  logic [2:0]   dl_tid,
  input  logic [15:0]  dl_tuser,
  input  logic         dl_tlast,

  input  logic         aligned,
  input  logic [15:0]  air,
  output logic         align,
  output logic [15:0]  align_index,

  output logic [7:0]   send_valid,
  output logic [511:0] send_data,
  output logic [2:0]   send_stream,
  output logic [15:0]  send_index,
  input  logic [7:0]   dl_credit,

  output logic [31:0]  window_drops,
  output logic [31:0]  last_drops
);

  localparam logic [15:0] LAST_BEAT_INDEX = 16'd61424;
  localparam logic signed [16:0] WINDOW_FIRST = 17'sd6;
  localparam logic signed [16:0] WINDOW_LAST = 17'sd48;
  localparam logic signed [16:0] WRAPPED_FIRST = 17'sd6 - 17'sd61440;
  localparam logic signed [16:0] WRAPPED_LAST = 17'sd48 - 17'sd61440;
  localparam logic [1:0] CREDITS = 2'd2;
  localparam logic [1:0] SKID_DEPTH = 2'd2;
  localparam logic [1:0] HELD_LIMIT = 2'd2;

  // input register, loaded in every cycle
  logic         input_valid;
  logic [511:0] input_data;
  logic [2:0]   input_dest;
  logic [2:0]   input_stream;
  logic [15:0]  input_index;
  logic         input_last;
  logic [15:0]  input_air;
  logic         input_index_ok;
  logic         input_in_window;
  logic         input_last_ok;

  // skid buffer
  logic [511:0] skid_data [2];
  logic [2:0]   skid_dest [2];
  logic [2:0]   skid_stream [2];
  logic [15:0]  skid_index [2];
  logic [1:0]   skid_index_ok;
  logic [1:0]   skid_in_window;
  logic [1:0]   skid_last_ok;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_used;
  logic         skid_push;
  logic         skid_pop;

  // oldest beat held
  logic         head_valid;
  logic [511:0] head_data;
  logic [2:0]   head_dest;
  logic [2:0]   head_stream;
  logic [15:0]  head_index;
  logic         head_index_ok;
  logic         head_in_window;
  logic         head_last_ok;
  logic         pop;
  logic [1:0]   held;

  // check stage
  logic         check_valid;
  logic         check_drop_window;
  logic         check_drop_last;
  logic [511:0] check_data;
  logic [2:0]   check_dest;
  logic [2:0]   check_stream;
  logic [15:0]  check_index;

  logic [1:0]   credits [8];
  logic [1:0]   credits_next [8];
  logic [7:0]   credit_return;
  logic [7:0]   has_credit;

  logic         take;
  logic         check_drop;
  logic         check_go;
  logic         check_free;
  logic         dispatch;

  logic signed [16:0] lead;
  logic               window_ok;

  assign take = dl_tvalid & dl_tready;

  // arrival checks on the input register, kept with the beat in the skid buffer
  assign input_index_ok = (input_index[3:0] == 4'd0) & (input_index <= LAST_BEAT_INDEX);
  assign lead = $signed({1'b0, input_index}) - $signed({1'b0, input_air});
  assign input_in_window = ((lead >= WINDOW_FIRST) & (lead <= WINDOW_LAST)) | ((lead >= WRAPPED_FIRST) & (lead <= WRAPPED_LAST));
  assign input_last_ok = input_last == (input_index == LAST_BEAT_INDEX);

  // head select
  assign skid_used = skid_count != 2'd0;
  assign head_valid = skid_used | input_valid;

  always_comb begin
    if (skid_used) begin
      head_data = skid_data[skid_read];
      head_dest = skid_dest[skid_read];
      head_stream = skid_stream[skid_read];
      head_index = skid_index[skid_read];
      head_index_ok = skid_index_ok[skid_read];
      head_in_window = skid_in_window[skid_read];
      head_last_ok = skid_last_ok[skid_read];
    end else begin
      head_data = input_data;
      head_dest = input_dest;
      head_stream = input_stream;
      head_index = input_index;
      head_index_ok = input_index_ok;
      head_in_window = input_in_window;
      head_last_ok = input_last_ok;
    end
  end

  assign check_drop = check_drop_window | check_drop_last;
  assign check_go = check_valid & (check_drop | has_credit[check_dest]);
  assign check_free = ~check_valid | check_go;
  assign dispatch = check_go & ~check_drop;

  assign pop = head_valid & check_free;
  assign skid_pop = pop & skid_used;
  assign skid_push = input_valid & ~(pop & ~skid_used);
  assign held = skid_count + {1'b0, input_valid} - {1'b0, pop};

  assign window_ok = head_index_ok & (~aligned | head_in_window);
  assign align = pop & ~aligned & head_index_ok;
  assign align_index = head_index;

  // handshake and control
  // ready allows for the beat taken in this cycle, and dl_tvalid reaches no other flop but input_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_tready <= 1'b0;
      input_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      check_valid <= 1'b0;
      check_drop_window <= 1'b0;
      check_drop_last <= 1'b0;
    end else begin
      if (take) begin
        dl_tready <= aligned & (held == 2'd0);
      end else begin
        dl_tready <= held != HELD_LIMIT;
      end
      input_valid <= take;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (check_free) begin
        check_valid <= head_valid;
        check_drop_window <= head_valid & ~window_ok;
        check_drop_last <= head_valid & window_ok & ~head_last_ok;
      end
    end
  end

  // beat fields
  always_ff @(posedge clk) begin
    input_data <= dl_tdata;
    input_dest <= dl_tdest;
    input_stream <= dl_tid;
    input_index <= dl_tuser;
    input_last <= dl_tlast;
    input_air <= air;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (skid_push && skid_write == 1'(entry)) begin
        skid_data[entry] <= input_data;
        skid_dest[entry] <= input_dest;
        skid_stream[entry] <= input_stream;
        skid_index[entry] <= input_index;
        skid_index_ok[entry] <= input_index_ok;
        skid_in_window[entry] <= input_in_window;
        skid_last_ok[entry] <= input_last_ok;
      end
    end
    if (check_free) begin
      check_data <= head_data;
      check_dest <= head_dest;
      check_stream <= head_stream;
      check_index <= head_index;
    end
  end

  // credits
  // has_credit is registered from the next count, so the check stage's select reads a flop beside it and
  // not the counters, which are placed towards the partitions' credit pins; it equals credits != 0 in every cycle
  always_comb begin
    for (int ru = 0; ru < 8; ru++) begin
      credits_next[ru] = credits[ru] + {1'b0, credit_return[ru]} - {1'b0, dispatch && (check_dest == 3'(ru))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int ru = 0; ru < 8; ru++) begin
        credits[ru] <= CREDITS;
        has_credit[ru] <= CREDITS != 2'd0;
      end
    end else begin
      credit_return <= dl_credit;
      for (int ru = 0; ru < 8; ru++) begin
        credits[ru] <= credits_next[ru];
        has_credit[ru] <= credits_next[ru] != 2'd0;
      end
    end
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_drops <= '0;
      last_drops <= '0;
    end else begin
      if (check_valid & check_drop_window) begin
        window_drops <= window_drops + 32'd1;
      end
      if (check_valid & check_drop_last) begin
        last_drops <= last_drops + 32'd1;
      end
    end
  end

  always_comb begin
    for (int ru = 0; ru < 8; ru++) begin
      send_valid[ru] = dispatch & (check_dest == 3'(ru));
    end
  end

  assign send_data = check_data;
  assign send_stream = check_stream;
  assign send_index = check_index;

  // checked from 16 cycles after reset was seen, because the reset registers down the tree start unknown
  for (genvar ru = 0; ru < 8; ru++) begin : g_credit_check
    assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (credits[ru] <= CREDITS));
    assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (has_credit[ru] == (credits[ru] != 2'd0)));
  end

  // at most two beats wait for the check stage, and ready is high only with room for one more
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (skid_count + {1'b0, input_valid} <= HELD_LIMIT));
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(dl_tready && skid_count + {1'b0, input_valid} == HELD_LIMIT)));
  assert property (@(posedge clk) !($past(rst_n, 16) && rst_n) || (!(skid_count == SKID_DEPTH && skid_push && !skid_pop)));

endmodule
