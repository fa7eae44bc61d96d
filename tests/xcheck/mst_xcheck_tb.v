// Four-state reset check

`timescale 1ps/1ps

module mst_xcheck_tb;

    reg          core_clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          ingress_valid = 1'b0;
    reg  [127:0] ingress_data = 128'd0;
    reg          ingress_sop = 1'b0;
    reg          ingress_eop = 1'b0;
    reg  [3:0]   ingress_empty = 4'd0;
    reg          timestamp_valid = 1'b0;
    reg  [31:0]  timestamp_value = 32'd0;
    reg          lane_ready = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = 32'd0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire         ingress_ready;
    wire         lane_valid;
    wire [35:0]  lane_data;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire [15:0]  scan_out;

    integer cycle = 0;
    integer errors = 0;

    mst_top dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_data(ingress_data),
        .ingress_sop(ingress_sop), .ingress_eop(ingress_eop), .ingress_empty(ingress_empty),
        .timestamp_valid(timestamp_valid), .timestamp_value(timestamp_value),
        .lane_valid(lane_valid), .lane_ready(lane_ready), .lane_data(lane_data),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Clocks
    always #500 core_clk = ~core_clk;
    always #5000 ring_clk = ~ring_clk;

    // Release both resets after ten ring cycles, then idle traffic
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle == 100) begin
            core_rst_n <= 1'b1;
            ring_rst_n <= 1'b1;
        end
        lane_ready <= (cycle % 5) != 0;
    end

    // Check the control outputs from ten cycles after the release
    always @(negedge core_clk) begin
        if (cycle > 110) begin
            if (^{ingress_ready, lane_valid} === 1'bx) begin
                $display("XCHECK FAIL cycle %0d: ingress_ready=%b lane_valid=%b", cycle, ingress_ready, lane_valid);
                errors = errors + 1;
            end
            if (lane_valid === 1'b1 && ^lane_data === 1'bx) begin
                $display("XCHECK FAIL cycle %0d: lane_data=%h", cycle, lane_data);
                errors = errors + 1;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (cycle > 140) begin
            if (ring_out_valid === 1'bx || (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)) begin
                $display("XCHECK FAIL cycle %0d: ring_out_valid=%b ring_out_data=%h", cycle, ring_out_valid, ring_out_data);
                errors = errors + 1;
            end
        end
    end

    // Report
    initial begin
        #1200000;
        if (errors == 0)
            $display("XCHECK PASS: no unknown control output in %0d cycles after reset", cycle - 100);
        else
            $display("XCHECK FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
