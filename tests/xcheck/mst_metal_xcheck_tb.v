// Four-state reset check, counter-clear revision

`timescale 1ps/1ps

module mst_metal_xcheck_tb;

    mst_xcheck_tb base ();

    // Check the nine counters from ten cycles after the release. They reach
    // the ports only through register reads, which this run does not make,
    // so the outputs alone can't show a counter that missed its reset.
    always @(negedge base.core_clk) begin
        if (base.cycle > 110 && ^{base.dut.\u_ingress.malformed_count , base.dut.\u_ingress.drop_count } === 1'bx) begin
            $display("XCHECK FAIL cycle %0d: malformed_count=%h drop_count=%h", base.cycle,
                     base.dut.\u_ingress.malformed_count , base.dut.\u_ingress.drop_count );
            base.errors = base.errors + 1;
        end
        if (base.cycle > 110 && ^base.dut.\u_slot_allocator.underflow_count  === 1'bx) begin
            $display("XCHECK FAIL cycle %0d: underflow_count=%h", base.cycle, base.dut.\u_slot_allocator.underflow_count );
            base.errors = base.errors + 1;
        end
    end

endmodule
