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

  // input and skid registers
  logic         main_valid;
  logic [511:0] main_data;
  logic [2:0]   main_dest;
  logic [2:0]   main_stream;
  logic [15:0]  main_index;
  logic         main_last;
  logic [15:0]  main_air;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [2:0]   skid_dest;
  logic [2:0]   skid_stream;
  logic [15:0]  skid_index;
  logic         skid_last;
  logic [15:0]  skid_air;

  // check stage
  logic         check_valid;
  logic         check_drop_window;
  logic         check_drop_last;
  logic [511:0] check_data;
  logic [2:0]   check_dest;
  logic [2:0]   check_stream;
  logic [15:0]  check_index;

  logic [1:0]   credits [8];
  logic [7:0]   credit_return;
  logic [7:0]   has_credit;

  logic         take;
  logic         check_drop;
  logic         check_go;
  logic         check_free;
  logic         main_load;
  logic         skid_valid_next;
  logic         dispatch;

  logic               index_ok;
  logic signed [16:0] lead;
  logic               in_window;
  logic               window_ok;
  logic               last_ok;

  assign take = dl_tvalid & dl_tready;

  always_comb begin
    for (int ru = 0; ru < 8; ru++) begin
      has_credit[ru] = credits[ru] != 2'd0;
    end
  end

  assign check_drop = check_drop_window | check_drop_last;
  assign check_go = check_valid & (check_drop | has_credit[check_dest]);
  assign check_free = ~check_valid | check_go;
  assign main_load = ~main_valid | check_free;
  assign dispatch = check_go & ~check_drop;

  always_comb begin
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | take;
    end
  end

  // arrival checks on the input register
  assign index_ok = (main_index[3:0] == 4'd0) & (main_index <= LAST_BEAT_INDEX);
  assign lead = $signed({1'b0, main_index}) - $signed({1'b0, main_air});
  assign in_window = ((lead >= WINDOW_FIRST) & (lead <= WINDOW_LAST)) | ((lead >= WRAPPED_FIRST) & (lead <= WRAPPED_LAST));
  assign window_ok = index_ok & (~aligned | in_window);
  assign last_ok = main_last == (main_index == LAST_BEAT_INDEX);

  assign align = main_valid & check_free & ~aligned & index_ok;
  assign align_index = main_index;

  // handshake and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_tready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      check_valid <= 1'b0;
      check_drop_window <= 1'b0;
      check_drop_last <= 1'b0;
    end else begin
      if (aligned) begin
        dl_tready <= ~skid_valid_next;
      end else begin
        dl_tready <= ~take;
      end
      if (main_load) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      if (check_free) begin
        check_valid <= main_valid;
        check_drop_window <= main_valid & ~window_ok;
        check_drop_last <= main_valid & window_ok & ~last_ok;
      end
    end
  end

  // beat fields
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_dest <= skid_dest;
        main_stream <= skid_stream;
        main_index <= skid_index;
        main_last <= skid_last;
        main_air <= skid_air;
      end else begin
        main_data <= dl_tdata;
        main_dest <= dl_tdest;
        main_stream <= dl_tid;
        main_index <= dl_tuser;
        main_last <= dl_tlast;
        main_air <= air;
      end
    end
    if (take & ~main_load) begin
      skid_data <= dl_tdata;
      skid_dest <= dl_tdest;
      skid_stream <= dl_tid;
      skid_index <= dl_tuser;
      skid_last <= dl_tlast;
      skid_air <= air;
    end
    if (check_free) begin
      check_data <= main_data;
      check_dest <= main_dest;
      check_stream <= main_stream;
      check_index <= main_index;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int ru = 0; ru < 8; ru++) begin
        credits[ru] <= CREDITS;
      end
    end else begin
      credit_return <= dl_credit;
      for (int ru = 0; ru < 8; ru++) begin
        credits[ru] <= credits[ru] + {1'b0, credit_return[ru]} - {1'b0, dispatch && (check_dest == 3'(ru))};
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
  end

endmodule
