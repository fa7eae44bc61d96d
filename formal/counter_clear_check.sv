// Counter clears of the ingress and the slot allocator

module counter_clear_check (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             ingress_valid,
  input  logic [127:0]     ingress_data,
  input  logic             ingress_sop,
  input  logic             ingress_eop,
  input  logic [3:0]       ingress_empty,
  input  logic             timestamp_valid,
  input  logic [31:0]      timestamp_value,
  input  logic [3:0]       stream_owned,
  input  logic [3:0]       flush,
  input  logic [3:0]       video_read_issued,
  input  logic [3:0]       secondary_read_issued,

  input  logic             advance,
  input  logic [3:0][17:0] xy_next,
  input  logic [3:0]       refill_valid,
  input  logic [3:0]       secondary_refill_valid,
  input  logic [3:0][7:0]  secondary_head_length,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [15:0]      reg_write_data
);

  // Both units, every input free
  mst_ingress ingress (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .ingress_valid         (ingress_valid),
    .ingress_ready         (),
    .ingress_data          (ingress_data),
    .ingress_sop           (ingress_sop),
    .ingress_eop           (ingress_eop),
    .ingress_empty         (ingress_empty),
    .timestamp_valid       (timestamp_valid),
    .timestamp_value       (timestamp_value),
    .stream_owned          (stream_owned),
    .flush                 (flush),
    .video_read_issued     (video_read_issued),
    .secondary_read_issued (secondary_read_issued),
    .video_write_valid     (),
    .video_write_data      (),
    .secondary_write_valid (),
    .secondary_write_data  (),
    .secondary_write_last  (),
    .admit_valid           (),
    .admit_length          (),
    .sync_valid            (),
    .sync_count            (),
    .sync_time             (),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (),
    .reg_hit               (),
    .reg_error             ()
  );

  mst_slot_allocator allocator (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .advance                (advance),
    .xy_next                (xy_next),
    .refill_valid           (refill_valid),
    .secondary_refill_valid (secondary_refill_valid),
    .secondary_head_length  (secondary_head_length),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (),
    .reg_hit                (),
    .reg_error              (),
    .decision_valid         (),
    .decision_kind          (),
    .decision_stream        (),
    .decision_entry_select  (),
    .decision_slot_select   (),
    .decision_word          (),
    .decision_half          (),
    .decision_bytes         (),
    .decision_entry_last    (),
    .decision_word_release  (),
    .decision_epoch         (),
    .stream_epoch           (),
    .secondary_head_word    (),
    .stream_owned           (),
    .flush                  (),
    .mtp_start              (),
    .video_slot_sent        ()
  );

  // Counter 0 is MALFORMED_COUNT, 1 to 4 DROP_COUNT and 5 to 8
  // UNDERFLOW_COUNT of streams 0 to 3. A clear is any write to the
  // counter's address in the interface's register map, and an event is
  // the unit's own count enable.
  logic [8:0][15:0] count;
  logic [8:0]       counting;
  logic [8:0]       clearing;
  logic [8:0]       live;

  always_comb begin
    count[0] = ingress.malformed_count;
    counting[0] = ingress.malformed_event;
    clearing[0] = reg_valid && reg_write && reg_address == 8'h04;
    live[0] = ingress.reset_n_q;
    for (int k = 0; k < 4; k++) begin
      count[1 + k] = ingress.drop_count[k];
      counting[1 + k] = ingress.drop_event[k];
      clearing[1 + k] = reg_valid && reg_write && reg_address == 8'h46 + 8'(16 * k);
      live[1 + k] = ingress.reset_n_q;
      count[5 + k] = allocator.underflow_count[k];
      counting[5 + k] = allocator.underflow[k];
      clearing[5 + k] = reg_valid && reg_write && reg_address == 8'h45 + 8'(16 * k);
      live[5 + k] = allocator.reset_n_q;
    end
  end

  // Keep what each counter saw at the last edge
  logic             sampled = 1'b0;
  logic [8:0][15:0] count_before;
  logic [8:0]       counted;
  logic [8:0]       cleared;
  logic [8:0]       was_live;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    count_before <= count;
    counted <= counting;
    cleared <= clearing;
    was_live <= live;
  end

  // The revision's rule, and the base's everywhere else
  always_comb begin
    if (sampled) begin
      for (int i = 0; i < 9; i++) begin
        if (!was_live[i])
          assert (count[i] == 16'd0);
        else if (cleared[i] && counted[i])
          assert (count[i] == 16'd1);
        else if (cleared[i])
          assert (count[i] == 16'd0);
        else if (counted[i] && count_before[i] == 16'hFFFF)
          assert (count[i] == 16'hFFFF);
        else if (counted[i])
          assert (count[i] == count_before[i] + 16'd1);
        else
          assert (count[i] == count_before[i]);
      end
    end
  end

  // REFUSED_COUNT keeps the base's rule: its event is a write to ACT or
  // the pending table, so it never meets a write to its own address
  always_comb begin
    assert (!(allocator.refused_write && reg_valid && reg_write && reg_address == 8'h03));
  end

  // Clears with the event from 0xFFFF, for the cover task
  always_comb begin
    if (sampled) begin
      for (int i = 0; i < 9; i++) begin
        cover (was_live[i] && cleared[i] && counted[i] && count_before[i] == 16'hFFFF);
      end
    end
  end

endmodule
