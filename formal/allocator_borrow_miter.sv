// Slot allocator against its borrow mutant

module allocator_borrow_miter (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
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

  mst_slot_allocator original (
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

  mst_slot_allocator_mutant mutant (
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

  // Compare after an edge at which both copies are in reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!original.reset_n_q && !mutant.reset_n_q) begin
      checking <= 1'b1;
    end
  end

  // Outputs
  always_comb begin
    if (checking) begin
      assert (original.reg_read_data == mutant.reg_read_data);
      assert (original.reg_hit == mutant.reg_hit);
      assert (original.reg_error == mutant.reg_error);
      assert (original.decision_valid == mutant.decision_valid);
      assert (original.decision_kind == mutant.decision_kind);
      assert (original.decision_stream == mutant.decision_stream);
      assert (original.decision_entry_select == mutant.decision_entry_select);
      assert (original.decision_slot_select == mutant.decision_slot_select);
      assert (original.decision_word == mutant.decision_word);
      assert (original.decision_half == mutant.decision_half);
      assert (original.decision_bytes == mutant.decision_bytes);
      assert (original.decision_entry_last == mutant.decision_entry_last);
      assert (original.decision_word_release == mutant.decision_word_release);
      assert (original.decision_epoch == mutant.decision_epoch);
      assert (original.stream_epoch == mutant.stream_epoch);
      assert (original.secondary_head_word == mutant.secondary_head_word);
      assert (original.stream_owned == mutant.stream_owned);
      assert (original.flush == mutant.flush);
      assert (original.mtp_start == mutant.mtp_start);
      assert (original.video_slot_sent == mutant.video_slot_sent);
    end
  end

  // Internal state, equal in both copies
  always_comb begin
    if (checking) begin
      assert (original.reset_n_q == mutant.reset_n_q);
      assert (original.slot == mutant.slot);
      assert (original.owner == mutant.owner);
      assert (original.owner_stream == mutant.owner_stream);
      assert (original.pending_table == mutant.pending_table);
      assert (original.active_table == mutant.active_table);
      assert (original.armed == mutant.armed);
      assert (original.act_count == mutant.act_count);
      assert (original.walk_index == mutant.walk_index);
      assert (original.pending_alloc == mutant.pending_alloc);
      assert (original.flush_count == mutant.flush_count);
      assert (original.acc == mutant.acc);
      assert (original.xy == mutant.xy);
      assert (original.alloc == mutant.alloc);
      assert (original.avail == mutant.avail);
      assert (original.read_entry == mutant.read_entry);
      assert (original.read_slot == mutant.read_slot);
      assert (original.words == mutant.words);
      assert (original.packet_open == mutant.packet_open);
      assert (original.bytes_left == mutant.bytes_left);
      assert (original.half == mutant.half);
      assert (original.underflow_count == mutant.underflow_count);
      assert (original.refused_count == mutant.refused_count);
    end
  end

  // Clock-gate latches
  for (genvar row = 0; row < 16; row++) begin : gen_row_latch
    always_comb begin
      if (checking) begin
        assert (original.gen_pending_row[row].u_pending_gate.u_icg.enable_latch == mutant.gen_pending_row[row].u_pending_gate.u_icg.enable_latch);
      end
    end
  end

  always_comb begin
    if (checking) begin
      assert (original.u_active_gate.u_icg.enable_latch == mutant.u_active_gate.u_icg.enable_latch);
    end
  end

  // X.Y never exceeds the allocation, so a fraction carry can't meet rest = 0
  always_comb begin
    if (checking) begin
      for (int k = 0; k < 4; k++) begin
        assert (original.xy[k] <= {original.alloc[k], 12'd0});
      end
    end
  end

endmodule
