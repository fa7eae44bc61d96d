// Slot allocator and framer against the byte-count reset mutant

module secondary_bytes_miter (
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

  localparam logic [2:0] KIND_PAYLOAD = 3'd5;

  // Original pair, wired as in the top
  logic            original_advance;
  logic            original_decision_valid;
  logic [2:0]      original_decision_kind;
  logic [1:0]      original_decision_stream;
  logic [2:0]      original_decision_bytes;
  logic            original_decision_entry_last;
  logic            original_decision_word_release;
  logic            original_decision_epoch;
  logic [3:0]      original_stream_epoch;

  mst_slot_allocator original (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .advance                (original_advance),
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
    .decision_valid         (original_decision_valid),
    .decision_kind          (original_decision_kind),
    .decision_stream        (original_decision_stream),
    .decision_entry_select  (),
    .decision_slot_select   (),
    .decision_word          (),
    .decision_half          (),
    .decision_bytes         (original_decision_bytes),
    .decision_entry_last    (original_decision_entry_last),
    .decision_word_release  (original_decision_word_release),
    .decision_epoch         (original_decision_epoch),
    .stream_epoch           (original_stream_epoch),
    .secondary_head_word    (),
    .stream_owned           (),
    .flush                  (),
    .mtp_start              (),
    .video_slot_sent        ()
  );

  mst_framer original_framer (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .lane_ready            (lane_ready),
    .lane_valid            (),
    .lane_data             (),
    .advance               (original_advance),
    .decision_valid        (original_decision_valid),
    .decision_kind         (original_decision_kind),
    .decision_stream       (original_decision_stream),
    .decision_bytes        (original_decision_bytes),
    .decision_entry_last   (original_decision_entry_last),
    .decision_word_release (original_decision_word_release),
    .decision_epoch        (original_decision_epoch),
    .stream_epoch          (original_stream_epoch),
    .read_data             (read_data),
    .secondary_read_data   (secondary_read_data),
    .video_entry_return    (),
    .secondary_word_return ()
  );

  // Mutated pair
  logic            mutant_advance;
  logic            mutant_decision_valid;
  logic [2:0]      mutant_decision_kind;
  logic [1:0]      mutant_decision_stream;
  logic [2:0]      mutant_decision_bytes;
  logic            mutant_decision_entry_last;
  logic            mutant_decision_word_release;
  logic            mutant_decision_epoch;
  logic [3:0]      mutant_stream_epoch;

  mst_slot_allocator_mutant mutant (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .advance                (mutant_advance),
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
    .decision_valid         (mutant_decision_valid),
    .decision_kind          (mutant_decision_kind),
    .decision_stream        (mutant_decision_stream),
    .decision_entry_select  (),
    .decision_slot_select   (),
    .decision_word          (),
    .decision_half          (),
    .decision_bytes         (mutant_decision_bytes),
    .decision_entry_last    (mutant_decision_entry_last),
    .decision_word_release  (mutant_decision_word_release),
    .decision_epoch         (mutant_decision_epoch),
    .stream_epoch           (mutant_stream_epoch),
    .secondary_head_word    (),
    .stream_owned           (),
    .flush                  (),
    .mtp_start              (),
    .video_slot_sent        ()
  );

  mst_framer mutant_framer (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .lane_ready            (lane_ready),
    .lane_valid            (),
    .lane_data             (),
    .advance               (mutant_advance),
    .decision_valid        (mutant_decision_valid),
    .decision_kind         (mutant_decision_kind),
    .decision_stream       (mutant_decision_stream),
    .decision_bytes        (mutant_decision_bytes),
    .decision_entry_last   (mutant_decision_entry_last),
    .decision_word_release (mutant_decision_word_release),
    .decision_epoch        (mutant_decision_epoch),
    .stream_epoch          (mutant_stream_epoch),
    .read_data             (read_data),
    .secondary_read_data   (secondary_read_data),
    .video_entry_return    (),
    .secondary_word_return ()
  );

  // Compare after an edge at which every copy is in reset. The framer's
  // output queue takes the reset input itself, so that is low too.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset_n && !original.reset_n_q && !mutant.reset_n_q && !original_framer.reset_n_q && !mutant_framer.reset_n_q) begin
      checking <= 1'b1;
    end
  end

  // Outputs of the pair. decision_bytes goes to the framer alone.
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
      assert (original.decision_entry_last == mutant.decision_entry_last);
      assert (original.decision_word_release == mutant.decision_word_release);
      assert (original.decision_epoch == mutant.decision_epoch);
      assert (original.stream_epoch == mutant.stream_epoch);
      assert (original.secondary_head_word == mutant.secondary_head_word);
      assert (original.stream_owned == mutant.stream_owned);
      assert (original.flush == mutant.flush);
      assert (original.mtp_start == mutant.mtp_start);
      assert (original.video_slot_sent == mutant.video_slot_sent);
      assert (original_framer.lane_valid == mutant_framer.lane_valid);
      assert (original_framer.lane_data == mutant_framer.lane_data);
      assert (original_framer.advance == mutant_framer.advance);
      assert (original_framer.video_entry_return == mutant_framer.video_entry_return);
      assert (original_framer.secondary_word_return == mutant_framer.secondary_word_return);
    end
  end

  // Allocator state, equal in both copies except the byte count of stream 3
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
      assert (original.bytes_left[2:0] == mutant.bytes_left[2:0]);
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

  // Framer state
  always_comb begin
    if (checking) begin
      assert (original_framer.reset_n_q == mutant_framer.reset_n_q);
      assert (original_framer.fetch_valid == mutant_framer.fetch_valid);
      assert (original_framer.fetch_kind == mutant_framer.fetch_kind);
      assert (original_framer.fetch_data == mutant_framer.fetch_data);
      assert (original_framer.symbol_valid == mutant_framer.symbol_valid);
      assert (original_framer.symbol_data == mutant_framer.symbol_data);
      assert (original_framer.queue_valid == mutant_framer.queue_valid);
      assert (original_framer.queue_data == mutant_framer.queue_data);
    end
  end

  // A closed packet leaves the count at 0, or at 4 in the mutant, and only
  // a payload slot, which needs an open packet, reads decision_bytes
  always_comb begin
    if (checking) begin
      assert (original.packet_open[3] || original.bytes_left[3] == 8'd0);
      assert (original.packet_open[3] ? mutant.bytes_left[3] == original.bytes_left[3] : mutant.bytes_left[3] inside {8'd0, 8'd4});
      assert (original.decision_kind != KIND_PAYLOAD || mutant.decision_bytes == original.decision_bytes);
      assert (original.owner == 4'd0 || original.owner == 4'd1 << original.owner_stream);
    end
  end

endmodule
