// Four-state reset check, underflow-hysteresis revision

`timescale 1ps/1ps

module mst_eco_xcheck_tb;

    mst_xcheck_tb base ();

    // Check the hold flags from ten cycles after the release. They reach no
    // output while no stream owns a slot, so the outputs alone can't show a
    // flag that missed its reset.
    always @(negedge base.core_clk) begin
        if (base.cycle > 110 && ^base.dut.\u_slot_allocator.underflow_hold  === 1'bx) begin
            $display("XCHECK FAIL cycle %0d: underflow_hold=%b", base.cycle, base.dut.\u_slot_allocator.underflow_hold );
            base.errors = base.errors + 1;
        end
    end

endmodule
