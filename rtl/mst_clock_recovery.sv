// Stream clock recovery

module mst_clock_recovery #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        sync_valid,
  input  logic [31:0] sync_count,
  input  logic [31:0] sync_time,
  input  logic        admit_valid,
  input  logic [7:0]  admit_length,
  input  logic        video_slot_sent,
  input  logic        mtp_start,
  input  logic        flush,
  output logic [17:0] xy_next,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        reg_hit,
  output logic        reg_error
);

  localparam logic [3:0] STREAM_PAGE = 4'(4 + STREAM);
  localparam logic [3:0] BPP_OFFSET = 4'h0;
  localparam logic [3:0] MVID_OFFSET = 4'h1;
  localparam logic [3:0] XY_INT_OFFSET = 4'h2;
  localparam logic [3:0] XY_FRAC_OFFSET = 4'h3;
  localparam logic [3:0] FILL_OFFSET = 4'h7;

  logic reset_n_q;

  // Clock-sync events
  logic        event_valid;
  logic [31:0] event_count;
  logic [31:0] event_time;
  logic        last_valid;
  logic [31:0] last_count;
  logic [31:0] last_time;
  logic [31:0] count_delta;
  logic [31:0] time_delta;
  logic        pending_valid;
  logic [31:0] pending_count;
  logic [31:0] pending_time;
  logic        measured;

  // Divider
  logic        busy;
  logic        divider_load;
  logic        divider_step;
  logic        divider_done;
  logic [4:0]  step;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [15:0] quotient;
  logic        saturated;
  logic [32:0] trial;

  // Mvid loop
  logic [15:0] mvid;
  logic        mvid_set;
  logic [15:0] measured_mvid;
  logic [17:0] mvid_sum;
  logic [15:0] mvid_update;

  // X.Y steps
  logic [11:0] fill;
  logic        product_valid;
  logic [18:0] product_low;
  logic [18:0] product_high;
  logic [12:0] fill_offset;
  logic        sum_valid;
  logic [21:0] product;
  logic [21:0] xy_total;
  logic [5:0]  bpp;

  // Register access
  logic access_write;
  logic page_selected;
  logic bpp_selected;
  logic mvid_selected;
  logic xy_int_selected;
  logic xy_frac_selected;
  logic fill_selected;
  logic bpp_write;
  logic mvid_write;
  logic [15:0] read_value;

  // Re-register the unit reset
  always_ff @(posedge clk) begin
    reset_n_q <= core_reset_n;
  end

  // Register the clock-sync event
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      event_valid <= 1'b0;
      event_count <= '0;
      event_time <= '0;
    end else begin
      event_valid <= sync_valid;
      event_count <= sync_count;
      event_time <= sync_time;
    end
  end

  // Compare it with the previous event
  assign count_delta = event_count - last_count;
  assign time_delta = event_time - last_time;
  assign measured = event_valid && last_valid && event_time != last_time;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      last_valid <= 1'b0;
      last_count <= '0;
      last_time <= '0;
    end else if (event_valid) begin
      last_valid <= 1'b1;
      last_count <= event_count;
      last_time <= event_time;
    end
  end

  // Hold the newest measurement until the divider is free
  assign divider_load = pending_valid && !busy;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      pending_valid <= 1'b0;
      pending_count <= '0;
      pending_time <= '0;
    end else if (measured) begin
      pending_valid <= 1'b1;
      pending_count <= count_delta;
      pending_time <= time_delta;
    end else if (divider_load) begin
      pending_valid <= 1'b0;
    end
  end

  // Divide count * 32768 by time one quotient bit an edge. The quotient
  // saturates exactly when the count delta reaches twice the time delta,
  // so only 16 bits are formed, and the high dividend bits start the
  // remainder.
  assign divider_step = busy && !step[4];
  assign divider_done = busy && step[4];
  assign trial = {remainder, quotient[15]} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      busy <= 1'b0;
      step <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      saturated <= 1'b0;
    end else if (divider_load) begin
      busy <= 1'b1;
      step <= '0;
      divisor <= pending_time;
      remainder <= {1'b0, pending_count[31:1]};
      quotient <= {pending_count[0], 15'd0};
      saturated <= {1'b0, pending_count} >= {pending_time, 1'b0};
    end else if (divider_step) begin
      step <= step + 5'd1;
      if (trial[32]) begin
        remainder <= {remainder[30:0], quotient[15]};
      end else begin
        remainder <= trial[31:0];
      end
      quotient <= {quotient[14:0], !trial[32]};
    end else if (divider_done) begin
      busy <= 1'b0;
    end
  end

  // Move Mvid a quarter of the way to the measurement, written as
  // floor((M + 3 * Mvid) / 4) to keep the update one adder deep
  assign measured_mvid = saturated ? 16'hFFFF : quotient;
  assign mvid_sum = {2'd0, measured_mvid} + {2'd0, mvid} + {1'd0, mvid, 1'd0};
  assign mvid_update = mvid_set ? 16'(mvid_sum >> 2) : measured_mvid;

  // Keep Mvid and BPP behind clock gates
  logic mvid_clock;
  logic bpp_clock;

  mst_clock_gate u_mvid_gate (
    .clk(clk),
    .enable(mvid_write || divider_done || !reset_n_q),
    .scan_en(scan_en),
    .gated_clk(mvid_clock)
  );

  mst_clock_gate u_bpp_gate (
    .clk(clk),
    .enable(bpp_write || !reset_n_q),
    .scan_en(scan_en),
    .gated_clk(bpp_clock)
  );

  always_ff @(posedge mvid_clock) begin
    if (!reset_n_q) begin
      mvid <= '0;
    end else if (mvid_write) begin
      mvid <= reg_write_data;
    end else begin
      mvid <= mvid_update;
    end
  end

  always_ff @(posedge bpp_clock) begin
    if (!reset_n_q) begin
      bpp <= '0;
    end else begin
      bpp <= reg_write_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      mvid_set <= 1'b0;
    end else if (mvid_write || divider_done) begin
      mvid_set <= 1'b1;
    end
  end

  // Count the fill level
  always_ff @(posedge clk) begin
    if (!reset_n_q || flush) begin
      fill <= '0;
    end else begin
      fill <= fill + (admit_valid ? {4'd0, admit_length} : 12'd0) - (video_slot_sent ? 12'd4 : 12'd0);
    end
  end

  // Sample the MTP's inputs as two partial products of Mvid and BPP
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      product_valid <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      fill_offset <= '0;
    end else begin
      product_valid <= mtp_start;
      if (mtp_start) begin
        product_low <= mvid * bpp[2:0];
        product_high <= mvid * bpp[5:3];
        fill_offset <= {1'b0, fill} - 13'd1024;
      end
    end
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sum_valid <= 1'b0;
      product <= '0;
    end else begin
      sum_valid <= product_valid;
      if (product_valid) begin
        product <= {product_high, 3'd0} + {3'd0, product_low};
      end
    end
  end

  // Add the fill correction and clamp
  assign xy_total = (product >> 2) + {{7{fill_offset[12]}}, fill_offset, 2'd0};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      xy_next <= '0;
    end else if (sum_valid) begin
      if (xy_total[21]) begin
        xy_next <= '0;
      end else if (xy_total[20:18] != 3'd0) begin
        xy_next <= '1;
      end else begin
        xy_next <= xy_total[17:0];
      end
    end
  end

  // Decode the register address
  assign access_write = reg_valid && reg_write;
  assign page_selected = reg_address[7:4] == STREAM_PAGE;
  assign bpp_selected = page_selected && reg_address[3:0] == BPP_OFFSET;
  assign mvid_selected = page_selected && reg_address[3:0] == MVID_OFFSET;
  assign xy_int_selected = page_selected && reg_address[3:0] == XY_INT_OFFSET;
  assign xy_frac_selected = page_selected && reg_address[3:0] == XY_FRAC_OFFSET;
  assign fill_selected = page_selected && reg_address[3:0] == FILL_OFFSET;
  assign bpp_write = access_write && bpp_selected;
  assign mvid_write = access_write && mvid_selected;

  always_comb begin
    read_value = '0;
    if (bpp_selected) begin
      read_value = {10'd0, bpp};
    end
    if (mvid_selected) begin
      read_value = mvid;
    end
    if (xy_int_selected) begin
      read_value = {10'd0, xy_next[17:12]};
    end
    if (xy_frac_selected) begin
      read_value = {4'd0, xy_next[11:0]};
    end
    if (fill_selected) begin
      read_value = {4'd0, fill};
    end
  end

  // Answer the register bus
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      reg_read_data <= '0;
      reg_hit <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_read_data <= reg_valid && !reg_write ? read_value : 16'd0;
      reg_hit <= reg_valid && (bpp_selected || mvid_selected || xy_int_selected || xy_frac_selected || fill_selected);
      reg_error <= access_write && (xy_int_selected || xy_frac_selected || fill_selected);
    end
  end

endmodule
