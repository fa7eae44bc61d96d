// Register ring node

module mst_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_hit,
  input  logic        reg_error
);

  localparam logic [1:0]  KIND_IDLE = 2'b00;
  localparam logic [1:0]  KIND_REQUEST = 2'b01;
  localparam logic [1:0]  KIND_RESPONSE = 2'b10;
  localparam logic [1:0]  OPERATION_WRITE = 2'b01;
  localparam logic [1:0]  STATUS_RETRY = 2'b01;
  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [15:0] ID_VALUE = 16'h4D53;
  localparam logic [5:0]  CORE_UP_CYCLES = 6'd40;

  // Ring side state
  logic        ring_reset_n_q;
  logic        in_valid;
  logic [31:0] in_data;
  logic        request;
  logic [1:0]  held_operation;
  logic [7:0]  held_address;
  logic [15:0] held_data;
  logic        response_waiting;
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic        ring_up;
  logic        acknowledge_synced;
  logic        core_up_synced;

  // Core side state
  logic        core_reset_n_q;
  logic        request_synced;
  logic        ring_up_synced;
  logic        core_up;
  logic [5:0]  request_low_count;
  logic        access_issued;
  logic        access_done;
  logic        id_selected;
  logic        acknowledge;
  logic        result_error;
  logic [15:0] result_data;

  // Re-register the ring reset
  always_ff @(posedge ring_clk) begin
    ring_reset_n_q <= ring_reset_n;
  end

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Decode the registered word
  logic [1:0] in_kind;
  logic [3:0] in_hop;
  logic       in_request;
  logic       in_response;
  logic       in_slot_open;
  logic       for_this_node;
  logic       node_free;
  logic       take;
  logic       send_response;
  logic       capture;
  logic       withdraw;

  assign in_kind = in_data[31:30];
  assign in_hop = in_data[29:26];
  assign in_request = in_valid && (in_kind == KIND_REQUEST);
  assign in_response = in_valid && (in_kind == KIND_RESPONSE);
  assign in_slot_open = !in_valid || (in_kind == KIND_IDLE);
  assign for_this_node = in_request && (in_hop == 4'd0);
  assign node_free = !request && !response_waiting && !acknowledge_synced;
  assign take = for_this_node && node_free && core_up_synced;
  assign send_response = in_slot_open && response_waiting;

  // Withdraw a held access when the core goes down, even if its acknowledge
  // arrives in the same cycle, because the core reset has undone its effect.
  assign withdraw = request && !core_up_synced;
  assign capture = request && acknowledge_synced && core_up_synced;

  // Choose the outgoing word
  logic        out_valid_next;
  logic [31:0] out_data_next;

  always_comb begin
    out_valid_next = in_valid;
    out_data_next = in_data;
    if (take) begin
      out_valid_next = 1'b0;
    end else if (for_this_node) begin
      out_data_next = {KIND_RESPONSE, 4'd0, STATUS_RETRY, in_data[23:0]};
    end else if (in_request) begin
      out_data_next[29:26] = in_hop - 4'd1;
    end else if (in_response) begin
      if (in_hop != 4'd15) begin
        out_data_next[29:26] = in_hop + 4'd1;
      end
    end else if (send_response) begin
      out_valid_next = 1'b1;
      out_data_next = {KIND_RESPONSE, 4'd0, response_status, held_address, response_data};
    end
  end

  // Register the ring output
  // The output also looks at the reset one stage early, so that it is empty
  // from the first cycle in which the registered reset is low. Data is zero
  // in every empty slot.
  logic out_valid_kept;

  assign out_valid_kept = out_valid_next && ring_reset_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid_kept;
      ring_out_data <= out_valid_kept ? out_data_next : 32'h0000_0000;
    end
  end

  // Raise and drop the request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (capture || withdraw) begin
      request <= 1'b0;
    end
  end

  // Hold the taken access
  // The ring reset clears these only once the request is low, so that a core
  // side still loading them on a stale synchronized request sees them stable.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      if (!request) begin
        held_operation <= '0;
        held_address <= '0;
        held_data <= '0;
      end
    end else if (take) begin
      held_operation <= in_data[25:24];
      held_address <= in_data[23:16];
      held_data <= in_data[15:0];
    end
  end

  // Hold the response until an open slot passes
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      response_waiting <= 1'b0;
      response_status <= '0;
      response_data <= '0;
    end else if (withdraw) begin
      response_waiting <= 1'b1;
      response_status <= STATUS_RETRY;
      response_data <= held_data;
    end else if (capture) begin
      response_waiting <= 1'b1;
      response_status <= {result_error, 1'b0};
      response_data <= result_data;
    end else if (send_response) begin
      response_waiting <= 1'b0;
    end
  end

  // Flag the ring side up
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // Synchronize core state into the ring side
  mst_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  mst_sync u_core_up_sync (
    .clk      (ring_clk),
    .data_in  (core_up),
    .data_out (core_up_synced)
  );

  // Synchronize ring state into the core side
  mst_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  mst_sync u_ring_up_sync (
    .clk      (core_clk),
    .data_in  (ring_up),
    .data_out (ring_up_synced)
  );

  // Re-register the core reset
  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_reset_n;
  end

  // Start an access
  // Core-up rises only after the request has been seen low for 40 cycles,
  // more than three ring periods, so the ring side always sees it low after
  // a core reset and withdraws an access taken on a stale sample.
  logic core_idle;
  logic start;

  assign core_idle = !access_issued && !access_done && !acknowledge;
  assign start = core_idle && core_up && request_synced && ring_up_synced;

  // Track the core access
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      core_up <= 1'b0;
      request_low_count <= '0;
      access_issued <= 1'b0;
      access_done <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!core_up) begin
        if (request_synced) begin
          request_low_count <= '0;
        end else if (request_low_count == CORE_UP_CYCLES - 6'd1) begin
          core_up <= 1'b1;
        end else begin
          request_low_count <= request_low_count + 6'd1;
        end
      end
      access_issued <= start;
      access_done <= access_issued;
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Drive the register bus
  // Reserved operations load the bus registers without a valid pulse, so no
  // unit answers and the access ends in an error.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
    end else begin
      reg_valid <= start && !held_operation[1];
      if (start) begin
        reg_write <= (held_operation == OPERATION_WRITE);
        reg_address <= held_address;
        reg_write_data <= held_data;
      end
    end
  end

  // Decode the ID register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      id_selected <= 1'b0;
    end else begin
      id_selected <= reg_valid && (reg_address == ID_ADDRESS);
    end
  end

  // Merge the unit results
  logic        any_hit;
  logic        any_error;
  logic        access_error;
  logic [15:0] any_read_data;

  assign any_hit = reg_hit || id_selected;
  assign any_error = reg_error || (id_selected && reg_write);
  assign access_error = !any_hit || any_error;
  assign any_read_data = reg_read_data | ((id_selected && !reg_write) ? ID_VALUE : 16'h0000);

  // Capture the result
  // The core reset clears the result only once the request is low, because
  // the ring side may still be capturing it on a stale acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      if (!request_synced) begin
        result_error <= 1'b0;
        result_data <= '0;
      end
    end else if (access_done) begin
      result_error <= access_error;
      result_data <= (access_error || reg_write) ? reg_write_data : any_read_data;
    end
  end

endmodule
