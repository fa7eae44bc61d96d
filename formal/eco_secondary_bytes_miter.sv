// Byte-count miter on the underflow-hysteresis allocator

module eco_secondary_bytes_miter (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic             lane_ready,
  input  logic [3:0][17:0] xy_next,
  input  logic [3:0]       refill_valid,
  input  logic [3:0]       secondary_refill_valid,
  input  logic [3:0][7:0]  secondary_head_length,
  input  logic [3:0][31:0] read_data,
  input  logic [3:0][31:0] secondary_read_data,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [15:0]      reg_write_data
);

  secondary_bytes_miter base (.*);

  // Hold flags, which the base miter does not know. Without them the
  // induction step starts from unequal flags and ends undecided.
  always_comb begin
    if (base.checking) begin
      assert (base.original.underflow_hold == base.mutant.underflow_hold);
    end
  end

endmodule
