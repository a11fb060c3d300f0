module top_bcast (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tick,
  input  logic [15:0]   air,
  input  logic          pass_done,
  input  logic          inc_write,
  input  logic [4:0]    inc_select,
  input  logic [31:0]   inc_value,
  output logic          bc_tick,
  output logic [15:0]   bc_index,
  output logic          bc_slot_start,
  output logic          bc_inc_load,
  output logic [1023:0] bc_inc
);

  localparam logic [15:0] LOAD_INDEX = 16'd30720;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_tick <= 1'b0;
      bc_index <= '0;
      bc_slot_start <= 1'b0;
      bc_inc_load <= 1'b0;
    end else begin
      bc_tick <= tick;
      bc_index <= air;
      bc_slot_start <= tick & (air == 16'd0);
      bc_inc_load <= tick & (air == LOAD_INDEX) & pass_done;
    end
  end

  // increments of RU r, user u at bits [128r + 32u +: 32]
  always_ff @(posedge clk) begin
    for (int field = 0; field < 32; field++) begin
      if (inc_write && inc_select == 5'(field)) begin
        bc_inc[32 * field +: 32] <= inc_value;
      end
    end
  end

endmodule
