// Ingress parser

module mst_ingress (
    input  logic         clk,
    input  logic         core_reset_n,

    input  logic         ingress_valid,
    output logic         ingress_ready,
    input  logic [127:0] ingress_data,
    input  logic         ingress_sop,
    input  logic         ingress_eop,
    input  logic [3:0]   ingress_empty,
    input  logic         timestamp_valid,
    input  logic [31:0]  timestamp_value,

    input  logic [3:0]   stream_owned,
    input  logic [3:0]   flush,
    input  logic [3:0]   video_read_issued,
    input  logic [3:0]   secondary_read_issued,

    output logic [3:0]   video_write_valid,
    output logic [127:0] video_write_data,
    output logic [3:0]   secondary_write_valid,
    output logic [63:0]  secondary_write_data,
    output logic         secondary_write_last,
    output logic [3:0]   admit_valid,
    output logic [7:0]   admit_length,
    output logic [3:0]   sync_valid,
    output logic [31:0]  sync_count,
    output logic [31:0]  sync_time,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [7:0]   reg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  reg_read_data,
    output logic         reg_hit,
    output logic         reg_error
);

    localparam logic [1:0]  KIND_VIDEO = 2'd1;
    localparam logic [1:0]  KIND_SECONDARY = 2'd2;
    localparam logic [1:0]  KIND_SYNC = 2'd3;
    localparam logic [15:0] MAX_LENGTH = 16'd252;
    localparam logic [11:0] VIDEO_BUFFER_BYTES = 12'd2048;
    localparam logic [6:0]  SECONDARY_BUFFER_WORDS = 7'd64;
    localparam logic [7:0]  ADDRESS_MALFORMED_COUNT = 8'h04;
    localparam logic [3:0]  ADDRESS_DROP_COUNT_OFFSET = 4'h6;
    localparam logic [15:0] COUNT_MAX = 16'hFFFF;

    logic reset_n_q;

    // Input FIFO
    logic [133:0]      port_beat;
    logic [133:0]      fifo_head;
    logic [133:0]      fifo_tail;
    logic [1:0]        fifo_count;
    logic [1:0]        fifo_count_next;
    logic              accept;
    logic              take;
    logic [31:0]       timestamp_q;

    // Stage P0
    logic [127:0]      head_data;
    logic              head_sop;
    logic              head_eop;
    logic [3:0]        head_empty;
    logic [7:0]        head_type;
    logic [1:0]        head_kind;
    logic [1:0]        head_stream;
    logic [15:0]       head_length;
    logic              head_malformed;
    logic [4:0]        head_bytes;
    logic [4:0]        head_payload_bytes;
    logic [5:0]        head_secondary_words;
    logic [3:0][11:0]  video_sum;
    logic [3:0][6:0]   secondary_sum;
    logic [3:0][11:0]  video_reserved;
    logic [3:0][11:0]  video_released;
    logic [3:0][6:0]   secondary_reserved;
    logic [3:0][6:0]   secondary_released;
    logic [3:0]        video_fits;
    logic [3:0]        secondary_fits;
    logic              header_fits;
    logic              header_admit;
    logic              beat_admit;
    logic [1:0]        beat_kind;
    logic [1:0]        beat_stream;
    logic [3:0]        beat_residual_count;
    logic [3:0]        admit_video;
    logic [3:0]        admit_secondary;
    logic [3:0]        drop_event;
    logic              malformed_event;
    logic              packet_admitted;
    logic [1:0]        packet_kind;
    logic [1:0]        packet_stream;

    // Stage P1
    logic              p1_video;
    logic              p1_secondary;
    logic              p1_busy;
    logic              p1_second_half;
    logic [1:0]        p1_stream;
    logic              p1_last;
    logic [4:0]        p1_payload_bytes;
    logic [3:0]        p1_residual_count;
    logic [3:0]        p1_rotation;
    logic [127:0]      p1_data;
    logic [4:0]        p1_total;
    logic              p1_full;
    logic [127:0]      rotate_by_1;
    logic [127:0]      rotate_by_2;
    logic [127:0]      rotate_by_4;
    logic [127:0]      rotated;
    logic [119:0]      residual_selected;
    logic [127:0]      merged;

    // Stream state
    logic [3:0][3:0]   residual_count;
    logic [3:0][3:0]   residual_count_next;
    logic [3:0][119:0] residual_data;
    logic [3:0][11:0]  video_occupancy;
    logic [3:0][6:0]   secondary_occupancy;

    // Registers
    logic [15:0]       malformed_count;
    logic [3:0][15:0]  drop_count;
    logic              malformed_selected;
    logic [3:0]        drop_selected;
    logic              register_hit;
    logic [15:0]       register_value;

    // Register the unit reset
    always_ff @(posedge clk) begin
        reset_n_q <= core_reset_n;
    end

    // Count the FIFO beats
    assign accept = ingress_valid && ingress_ready;
    assign take = fifo_count != 2'd0 && !p1_busy;
    assign fifo_count_next = fifo_count + {1'b0, accept} - {1'b0, take};

    // Fill the FIFO at the port
    // The head entry is always stage P0, so the header decode starts at a
    // register. A beat is accepted only while the FIFO holds at most one.
    assign port_beat = {ingress_sop, ingress_eop, ingress_empty, ingress_data};

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            fifo_head <= '0;
            fifo_tail <= '0;
            fifo_count <= 2'd0;
        end else begin
            if (take && fifo_count == 2'd2)
                fifo_head <= fifo_tail;
            else if (accept && (fifo_count == 2'd0 || take))
                fifo_head <= port_beat;
            if (accept && fifo_count == 2'd1 && !take)
                fifo_tail <= port_beat;
            fifo_count <= fifo_count_next;
        end
    end

    // Drive ready from the count after the edge
    // The incoming reset is used so that ready rises in the first cycle
    // in which the unit is out of reset, with the FIFO empty.
    always_ff @(posedge clk) begin
        if (!core_reset_n)
            ingress_ready <= 1'b0;
        else
            ingress_ready <= !reset_n_q || (fifo_count_next <= 2'd1);
    end

    // Capture the timestamp
    always_ff @(posedge clk) begin
        if (!reset_n_q)
            timestamp_q <= '0;
        else if (timestamp_valid)
            timestamp_q <= timestamp_value;
    end

    // Decode the head beat
    assign head_data = fifo_head[127:0];
    assign head_empty = fifo_head[131:128];
    assign head_eop = fifo_head[132];
    assign head_sop = fifo_head[133];
    assign head_type = head_data[7:0];
    assign head_kind = head_type[1:0];
    assign head_stream = head_data[9:8];
    assign head_length = head_data[31:16];
    assign head_malformed = head_sop
                          && (head_type[7:2] != 6'd0 || head_kind == 2'd0
                              || head_length == 16'd0 || head_length > MAX_LENGTH);
    assign head_bytes = head_eop ? 5'd16 - {1'b0, head_empty} : 5'd16;
    assign head_payload_bytes = head_sop ? head_bytes - 5'd4 : head_bytes;
    assign head_secondary_words = 6'(({1'b0, head_length[7:0]} + 9'd11) >> 3);

    // Check the free space of every stream
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            video_sum[k] = video_occupancy[k] + {4'd0, head_length[7:0]};
            secondary_sum[k] = secondary_occupancy[k] + {1'b0, head_secondary_words};
            video_fits[k] = video_sum[k] <= VIDEO_BUFFER_BYTES;
            secondary_fits[k] = secondary_sum[k] <= SECONDARY_BUFFER_WORDS;
        end
    end

    // Admit or drop the header
    assign header_fits = head_kind == KIND_VIDEO ? video_fits[head_stream] : secondary_fits[head_stream];
    assign header_admit = !head_malformed
                        && (head_kind == KIND_SYNC
                            || (stream_owned[head_stream] && !flush[head_stream] && header_fits));

    assign beat_admit = head_sop ? header_admit : packet_admitted && !flush[packet_stream];
    assign beat_kind = head_sop ? head_kind : packet_kind;
    assign beat_stream = head_sop ? head_stream : packet_stream;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            admit_video[k] = take && head_sop && header_admit && head_kind == KIND_VIDEO && head_stream == 2'(k);
            admit_secondary[k] = take && head_sop && header_admit && head_kind == KIND_SECONDARY && head_stream == 2'(k);
            drop_event[k] = take && head_sop && !head_malformed && !header_admit && head_stream == 2'(k);
        end
    end

    assign malformed_event = take && head_malformed;

    // Hold the decision for the rest of the packet
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            packet_admitted <= 1'b0;
            packet_kind <= 2'd0;
            packet_stream <= 2'd0;
        end else if (take && head_sop) begin
            packet_admitted <= header_admit && !head_eop;
            packet_kind <= head_kind;
            packet_stream <= head_stream;
        end else if ((take && head_eop) || flush[packet_stream]) begin
            packet_admitted <= 1'b0;
        end
    end

    // Track the buffer occupancy
    // Both outcomes are formed beside the admission check, which then
    // only selects one.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            video_reserved[k] = video_sum[k] - (video_read_issued[k] ? 12'd16 : 12'd0);
            video_released[k] = video_occupancy[k] - (video_read_issued[k] ? 12'd16 : 12'd0);
            secondary_reserved[k] = secondary_sum[k] - {6'd0, secondary_read_issued[k]};
            secondary_released[k] = secondary_occupancy[k] - {6'd0, secondary_read_issued[k]};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!reset_n_q || flush[k]) begin
                video_occupancy[k] <= '0;
                secondary_occupancy[k] <= '0;
            end else begin
                video_occupancy[k] <= admit_video[k] ? video_reserved[k] : video_released[k];
                secondary_occupancy[k] <= admit_secondary[k] ? secondary_reserved[k] : secondary_released[k];
            end
        end
    end

    // Find the residual count each beat will see in P1
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (flush[k])
                residual_count_next[k] = 4'd0;
            else if (p1_video && p1_stream == 2'(k))
                residual_count_next[k] = p1_total[3:0];
            else
                residual_count_next[k] = residual_count[k];
        end
    end

    assign beat_residual_count = residual_count_next[beat_stream];

    // Load stage P1
    // A secondary beat of more than eight bytes stays for a second cycle.
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            p1_video <= 1'b0;
            p1_secondary <= 1'b0;
            p1_busy <= 1'b0;
            p1_second_half <= 1'b0;
            p1_stream <= 2'd0;
            p1_last <= 1'b0;
            p1_payload_bytes <= 5'd0;
            p1_residual_count <= 4'd0;
            p1_rotation <= 4'd0;
            p1_data <= '0;
        end else if (take) begin
            p1_video <= beat_admit && beat_kind == KIND_VIDEO;
            p1_secondary <= beat_admit && beat_kind == KIND_SECONDARY;
            p1_busy <= beat_admit && beat_kind == KIND_SECONDARY && head_bytes > 5'd8;
            p1_second_half <= 1'b0;
            p1_stream <= beat_stream;
            p1_last <= head_eop;
            p1_payload_bytes <= head_payload_bytes;
            p1_residual_count <= beat_residual_count;
            p1_rotation <= head_sop ? beat_residual_count - 4'd4 : beat_residual_count;
            p1_data <= head_data;
        end else if (p1_busy) begin
            p1_busy <= 1'b0;
            p1_second_half <= 1'b1;
        end else begin
            p1_video <= 1'b0;
            p1_secondary <= 1'b0;
        end
    end

    // Pass clock-sync beats to clock recovery
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            sync_valid <= 4'd0;
            sync_time <= '0;
        end else begin
            for (int k = 0; k < 4; k++)
                sync_valid[k] <= take && head_sop && header_admit && head_kind == KIND_SYNC && head_stream == 2'(k);
            sync_time <= timestamp_q;
        end
    end

    assign sync_count = p1_data[63:32];

    // Report admitted video headers
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            admit_valid <= 4'd0;
            admit_length <= 8'd0;
        end else begin
            admit_valid <= admit_video;
            admit_length <= head_length[7:0];
        end
    end

    // Rotate the payload behind the residual bytes
    assign rotate_by_1 = p1_rotation[0] ? {p1_data[119:0], p1_data[127:120]} : p1_data;
    assign rotate_by_2 = p1_rotation[1] ? {rotate_by_1[111:0], rotate_by_1[127:112]} : rotate_by_1;
    assign rotate_by_4 = p1_rotation[2] ? {rotate_by_2[95:0], rotate_by_2[127:96]} : rotate_by_2;
    assign rotated = p1_rotation[3] ? {rotate_by_4[63:0], rotate_by_4[127:64]} : rotate_by_4;

    // Merge with the residual bytes
    assign residual_selected = residual_data[p1_stream];
    assign p1_total = {1'b0, p1_residual_count} + p1_payload_bytes;
    assign p1_full = p1_total[4];

    always_comb begin
        merged[127:120] = rotated[127:120];
        for (int i = 0; i < 15; i++) begin
            if (4'(i) < p1_residual_count)
                merged[8*i +: 8] = residual_selected[8*i +: 8];
            else
                merged[8*i +: 8] = rotated[8*i +: 8];
        end
    end

    // Keep the residual bytes of each stream
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!reset_n_q) begin
                residual_count[k] <= 4'd0;
                residual_data[k] <= '0;
            end else begin
                residual_count[k] <= residual_count_next[k];
                if (p1_video && p1_stream == 2'(k))
                    residual_data[k] <= p1_full ? rotated[119:0] : merged[119:0];
            end
        end
    end

    // Load the video write bus
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            video_write_valid <= 4'd0;
            video_write_data <= '0;
        end else begin
            for (int k = 0; k < 4; k++)
                video_write_valid[k] <= p1_video && p1_full && p1_stream == 2'(k);
            if (p1_video && p1_full)
                video_write_data <= merged;
        end
    end

    // Load the secondary write bus, eight bytes a cycle
    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            secondary_write_valid <= 4'd0;
            secondary_write_data <= '0;
            secondary_write_last <= 1'b0;
        end else begin
            for (int k = 0; k < 4; k++)
                secondary_write_valid[k] <= p1_secondary && p1_stream == 2'(k);
            if (p1_secondary)
                secondary_write_data <= p1_second_half ? p1_data[127:64] : p1_data[63:0];
            secondary_write_last <= p1_secondary && p1_last && !p1_busy;
        end
    end

    // Count malformed and dropped packets
    // A clear by the register bus wins over a count at the same edge.
    assign malformed_selected = reg_address == ADDRESS_MALFORMED_COUNT;

    always_comb begin
        for (int k = 0; k < 4; k++)
            drop_selected[k] = reg_address == {2'b01, 2'(k), ADDRESS_DROP_COUNT_OFFSET};
    end

    always_ff @(posedge clk) begin
        if (!reset_n_q)
            malformed_count <= '0;
        else if (reg_valid && reg_write && malformed_selected)
            malformed_count <= '0;
        else if (malformed_event && malformed_count != COUNT_MAX)
            malformed_count <= malformed_count + 16'd1;
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!reset_n_q)
                drop_count[k] <= '0;
            else if (reg_valid && reg_write && drop_selected[k])
                drop_count[k] <= '0;
            else if (drop_event[k] && drop_count[k] != COUNT_MAX)
                drop_count[k] <= drop_count[k] + 16'd1;
        end
    end

    // Answer the register bus
    assign register_hit = reg_valid && (malformed_selected || drop_selected != 4'd0);
    assign register_value = malformed_selected ? malformed_count : drop_count[reg_address[5:4]];

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            reg_hit <= 1'b0;
            reg_read_data <= '0;
        end else begin
            reg_hit <= register_hit;
            reg_read_data <= register_hit && !reg_write ? register_value : 16'd0;
        end
    end

    // Both registers take writes, so no access is refused
    assign reg_error = 1'b0;

endmodule
