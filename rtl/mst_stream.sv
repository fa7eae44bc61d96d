// Stream reassembly and refill control

module mst_stream #(
    parameter int PREFETCH_DEPTH = 8
) (
    input  logic         clk,
    input  logic         core_reset_n,
    input  logic         scan_en,

    input  logic         video_write_valid,
    input  logic [127:0] video_write_data,
    input  logic         secondary_write_valid,
    input  logic [63:0]  secondary_write_data,
    input  logic         secondary_write_last,

    input  logic         video_entry_return,
    input  logic         secondary_word_return,
    input  logic         flush,
    input  logic         stream_owned,

    output logic         video_read_issued,
    output logic         secondary_read_issued,
    output logic         refill_valid,
    output logic [127:0] refill_data,
    output logic         secondary_refill_valid,
    output logic [63:0]  secondary_refill_data
);

    localparam int VIDEO_CREDIT_WIDTH = $clog2(PREFETCH_DEPTH + 1);
    localparam logic [VIDEO_CREDIT_WIDTH-1:0] VIDEO_CREDITS = VIDEO_CREDIT_WIDTH'(PREFETCH_DEPTH);
    localparam logic [2:0] SECONDARY_CREDITS = 3'd4;

    logic reset_n_q;

    logic state_enable;
    logic state_clk;
    logic video_write_enable_gate;
    logic video_write_clk;
    logic secondary_write_enable_gate;
    logic secondary_write_clk;

    logic [7:0]                    video_write_pointer;
    logic [7:0]                    video_read_pointer;
    logic [VIDEO_CREDIT_WIDTH-1:0] video_credits;
    logic                          video_issue;
    logic                          video_write_enable;
    logic [6:0]                    video_write_address;
    logic [127:0]                  video_write_word;
    logic [6:0]                    video_read_address;
    logic                          video_read_pending;
    logic [63:0]                   video_low_read_data;
    logic [63:0]                   video_high_read_data;

    logic [6:0]  secondary_write_pointer;
    logic [6:0]  secondary_commit_pointer;
    logic [6:0]  secondary_read_pointer;
    logic [2:0]  secondary_credits;
    logic        secondary_issue;
    logic        secondary_write_enable;
    logic [5:0]  secondary_write_address;
    logic [63:0] secondary_write_word;
    logic [5:0]  secondary_read_address;
    logic        secondary_read_pending;
    logic [63:0] secondary_read_data;

    // Register the unit reset
    always_ff @(posedge clk) begin
        reset_n_q <= core_reset_n;
    end

    // Gate the stream state while it owns no slot
    assign state_enable = stream_owned | flush | !reset_n_q;

    mst_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (state_enable),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    // Gate the macro write registers by their bus valid
    assign video_write_enable_gate = video_write_valid | !reset_n_q;

    mst_clock_gate u_video_write_gate (
        .clk       (clk),
        .enable    (video_write_enable_gate),
        .scan_en   (scan_en),
        .gated_clk (video_write_clk)
    );

    assign secondary_write_enable_gate = secondary_write_valid | !reset_n_q;

    mst_clock_gate u_secondary_write_gate (
        .clk       (clk),
        .enable    (secondary_write_enable_gate),
        .scan_en   (scan_en),
        .gated_clk (secondary_write_clk)
    );

    // Decide the refill reads
    // A return pulse is a credit in the cycle in which it is high.
    assign video_issue = (video_write_pointer != video_read_pointer)
                       && (video_credits != '0 || video_entry_return)
                       && !flush;

    assign secondary_issue = (secondary_commit_pointer != secondary_read_pointer)
                           && (secondary_credits != '0 || secondary_word_return)
                           && !flush;

    // Video write pointer and write enable
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            video_write_pointer <= '0;
            video_write_enable <= 1'b0;
        end else begin
            video_write_enable <= video_write_valid && !flush;
            if (flush)
                video_write_pointer <= '0;
            else if (video_write_valid)
                video_write_pointer <= video_write_pointer + 8'd1;
        end
    end

    // Video write address and data
    always_ff @(posedge video_write_clk) begin
        if (!reset_n_q) begin
            video_write_address <= '0;
            video_write_word <= '0;
        end else begin
            video_write_address <= video_write_pointer[6:0];
            video_write_word <= video_write_data;
        end
    end

    // Video read pointer, credits and read registers
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            video_read_pointer <= '0;
            video_credits <= VIDEO_CREDITS;
            video_read_issued <= 1'b0;
            video_read_address <= '0;
        end else begin
            video_read_issued <= video_issue;
            video_read_address <= video_read_pointer[6:0];
            if (flush)
                video_read_pointer <= '0;
            else if (video_issue)
                video_read_pointer <= video_read_pointer + 8'd1;

            // Hold the credits at the prefetch depth, because a return can
            // arrive after a flush from a slot decided before the swap.
            if (flush)
                video_credits <= VIDEO_CREDITS;
            else if (video_entry_return && !video_issue && video_credits != VIDEO_CREDITS)
                video_credits <= video_credits + 1'b1;
            else if (!video_entry_return && video_issue)
                video_credits <= video_credits - 1'b1;
        end
    end

    // Register the video read data next to the macros
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            video_read_pending <= 1'b0;
            refill_valid <= 1'b0;
            refill_data <= '0;
        end else begin
            video_read_pending <= video_read_issued;
            refill_valid <= video_read_pending;
            refill_data <= {video_high_read_data, video_low_read_data};
        end
    end

    mst_sram_video u_video_low (
        .clk           (clk),
        .write_enable  (video_write_enable),
        .write_address (video_write_address),
        .write_data    (video_write_word[63:0]),
        .read_enable   (video_read_issued),
        .read_address  (video_read_address),
        .read_data     (video_low_read_data)
    );

    mst_sram_video u_video_high (
        .clk           (clk),
        .write_enable  (video_write_enable),
        .write_address (video_write_address),
        .write_data    (video_write_word[127:64]),
        .read_enable   (video_read_issued),
        .read_address  (video_read_address),
        .read_data     (video_high_read_data)
    );

    // Secondary write pointers and write enable
    // A word becomes readable once the last word of its packet is loaded.
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            secondary_write_pointer <= '0;
            secondary_commit_pointer <= '0;
            secondary_write_enable <= 1'b0;
        end else begin
            secondary_write_enable <= secondary_write_valid && !flush;
            if (flush) begin
                secondary_write_pointer <= '0;
                secondary_commit_pointer <= '0;
            end else if (secondary_write_valid) begin
                secondary_write_pointer <= secondary_write_pointer + 7'd1;
                if (secondary_write_last)
                    secondary_commit_pointer <= secondary_write_pointer + 7'd1;
            end
        end
    end

    // Secondary write address and data
    always_ff @(posedge secondary_write_clk) begin
        if (!reset_n_q) begin
            secondary_write_address <= '0;
            secondary_write_word <= '0;
        end else begin
            secondary_write_address <= secondary_write_pointer[5:0];
            secondary_write_word <= secondary_write_data;
        end
    end

    // Secondary read pointer, credits and read registers
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            secondary_read_pointer <= '0;
            secondary_credits <= SECONDARY_CREDITS;
            secondary_read_issued <= 1'b0;
            secondary_read_address <= '0;
        end else begin
            secondary_read_issued <= secondary_issue;
            secondary_read_address <= secondary_read_pointer[5:0];
            if (flush)
                secondary_read_pointer <= '0;
            else if (secondary_issue)
                secondary_read_pointer <= secondary_read_pointer + 7'd1;

            if (flush)
                secondary_credits <= SECONDARY_CREDITS;
            else if (secondary_word_return && !secondary_issue && secondary_credits != SECONDARY_CREDITS)
                secondary_credits <= secondary_credits + 3'd1;
            else if (!secondary_word_return && secondary_issue)
                secondary_credits <= secondary_credits - 3'd1;
        end
    end

    // Register the secondary read data next to the macro
    always_ff @(posedge state_clk) begin
        if (!reset_n_q) begin
            secondary_read_pending <= 1'b0;
            secondary_refill_valid <= 1'b0;
            secondary_refill_data <= '0;
        end else begin
            secondary_read_pending <= secondary_read_issued;
            secondary_refill_valid <= secondary_read_pending;
            secondary_refill_data <= secondary_read_data;
        end
    end

    mst_sram_secondary u_secondary (
        .clk           (clk),
        .write_enable  (secondary_write_enable),
        .write_address (secondary_write_address),
        .write_data    (secondary_write_word),
        .read_enable   (secondary_read_issued),
        .read_address  (secondary_read_address),
        .read_data     (secondary_read_data)
    );

endmodule
