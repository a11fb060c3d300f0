module top_reset (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic       cfg_core_reset_n,
  output logic [7:0] mast_reset_n
);

  logic       core_sync_n;
  logic [3:0] release_chain;

  // synchronizers
  reset_sync u_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  reset_sync u_cfg_sync (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_reset_n)
  );

  reset_sync u_cfg_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_core_reset_n)
  );

  // partitions first, own logic three cycles later
  always_ff @(posedge clk_core) begin
    mast_reset_n <= {8{core_sync_n}};
  end

  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[2:0], 1'b1};
    end
  end

  assign core_reset_n = release_chain[3];

endmodule
