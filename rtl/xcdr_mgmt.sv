// Management stream and registers
module xcdr_mgmt
  import xcdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [31:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   speed,
  output logic         speed_write,
  output logic [8:0]   low_mark,
  output logic [8:0]   high_mark,
  input  logic [1:0]   state,
  input  logic [2:0]   run_speed,
  input  logic         aligned,
  input  logic         event_lane_lost,
  input  logic         event_alignment_lost,
  input  logic         event_frame_closed,
  input  logic [7:0]   lane_map,
  input  logic [2:0]   inserted_count,
  input  logic         idle_deleted,
  input  logic [3:0]   clock_present,
  input  logic [3:0]   block_lock,
  input  logic [3:0]   marker_seen,
  input  logic [7:0]   lane_mode,
  output logic [3:0]   config_pending,
  output logic [3:0]   config_request,
  output logic [15:0]  config_data,
  input  logic [3:0]   config_ack_async,
  input  logic [3:0]   lane_in_reset_async,
  output logic [3:0]   snapshot_request,
  input  logic [3:0]   snapshot_ack_async,
  input  logic [131:0] snapshot_data_async
);

  // Request and response codes
  localparam logic [7:0] REQUEST_WRITE = 8'h10;
  localparam logic [7:0] REQUEST_READ = 8'h20;
  localparam logic [3:0] RESPONSE_WRITE = 4'h9;
  localparam logic [3:0] RESPONSE_READ = 4'hA;
  localparam logic [3:0] RESPONSE_ERROR = 4'hF;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd2;
  localparam logic [3:0] STATUS_UNKNOWN_OPCODE = 4'd3;
  localparam logic [3:0] STATUS_OUT_OF_RANGE = 4'd4;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SPEED = 16'h0001;
  localparam logic [15:0] ADDRESS_RATE_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_MARKS = 16'h0003;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h0004;
  localparam logic [15:0] ADDRESS_LANE_MAP = 16'h0005;
  localparam logic [15:0] ADDRESS_IDLE_INSERTED = 16'h0006;
  localparam logic [15:0] ADDRESS_IDLE_DELETED = 16'h0007;
  localparam logic [13:0] ADDRESS_LANE_CTRL = 14'h0004;
  localparam logic [13:0] ADDRESS_LANE_STATUS = 14'h0005;
  localparam logic [13:0] ADDRESS_LANE_COUNTERS = 14'h0006;

  localparam logic [31:0] BLOCK_ID = 32'h5843_4452;
  localparam logic [8:0] RESET_LOW_MARK = 9'd8;
  localparam logic [8:0] RESET_HIGH_MARK = 9'd200;

  localparam logic [1:0] PARSE_HEADER = 2'd0;
  localparam logic [1:0] PARSE_DATA = 2'd1;
  localparam logic [1:0] PARSE_READ_DATA = 2'd2;

  // Snapshots are renewed about every 100 cycles, and a missing acknowledge shows after 256
  localparam logic [7:0] SNAPSHOT_GAP = 8'd63;
  localparam logic [7:0] SNAPSHOT_TIMEOUT = 8'd255;

  logic [31:0]  pin_data;
  logic         pin_valid;
  logic [31:0]  skid_data [2];
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  logic         head_from_skid;
  logic         head_valid;
  logic [31:0]  head_data;

  logic [1:0]   parse_state;
  logic [7:0]   request_tag;
  logic [15:0]  request_address;
  logic         request_speed;
  logic         request_marks;
  logic         request_events;
  logic [3:0]   request_lane_ctrl;
  logic         request_read_only;
  logic [31:0]  read_result;
  logic         consume;
  logic         emit;
  logic [31:0]  emit_data;
  logic         emit_ready;

  logic         read_known;
  logic [31:0]  read_value;
  logic [3:0]   read_status;
  logic [3:0]   write_status;
  logic         write_execute;
  logic         write_speed;
  logic         write_marks;
  logic         write_events;
  logic [3:0]   write_lane_ctrl;
  logic         config_clock;

  logic [1:0]   lane_ctrl [4];
  logic [2:0]   events;
  logic [2:0]   idle_amount [2];
  logic [8:0]   idle_low_sum [2];
  logic [31:0]  idle_count [2];
  logic [3:1]   idle_ones [2];
  logic [3:1]   idle_carry [2];

  logic [3:0]   config_ack;
  logic [3:0]   lane_in_reset;
  logic [3:0]   snapshot_ack;
  logic [32:0]  snapshot_copy [4];
  logic [3:0]   snapshot_stale;

  logic         out_skid_valid;
  logic [31:0]  out_skid_data;
  logic [31:0]  output_candidate;
  logic [31:0]  output_hold;
  logic         skid_load;

  // Register the request pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= in_valid & in_ready;
      pin_data <= in_data;
    end
  end

  // Queue words behind the pin register
  assign head_from_skid = (skid_count != 2'd0);
  assign head_valid = head_from_skid | pin_valid;
  assign head_data = head_from_skid ? skid_data[skid_read_pointer] : pin_data;
  assign skid_push = pin_valid & (head_from_skid | ~consume);
  assign skid_pop = consume & head_from_skid;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_data[0] <= '0;
      skid_data[1] <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_data[skid_write_pointer] <= pin_data;
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // Leave room for the word on the pins and the one after it
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~in_ready);
    end
  end

  // Look up a register for a read
  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    if (head_data[15:4] == 12'h000) begin
      case (head_data[3:0])
        ADDRESS_ID[3:0]: read_value = BLOCK_ID;
        ADDRESS_SPEED[3:0]: read_value = {29'd0, speed};
        ADDRESS_RATE_STATUS[3:0]: read_value = {23'd0, aligned, 2'd0, state, 1'b0, run_speed};
        ADDRESS_MARKS[3:0]: read_value = {7'd0, high_mark, 7'd0, low_mark};
        ADDRESS_EVENTS[3:0]: read_value = {29'd0, events};
        ADDRESS_LANE_MAP[3:0]: read_value = {24'd0, lane_map};
        ADDRESS_IDLE_INSERTED[3:0]: read_value = idle_count[0];
        ADDRESS_IDLE_DELETED[3:0]: read_value = idle_count[1];
        default: read_known = 1'b0;
      endcase
    end else begin
      case (head_data[15:2])
        ADDRESS_LANE_CTRL: read_value = {30'd0, lane_ctrl[head_data[1:0]]};
        ADDRESS_LANE_STATUS: read_value = {24'd0,
                                           snapshot_stale[head_data[1:0]],
                                           config_pending[head_data[1:0]],
                                           snapshot_copy[head_data[1:0]][32],
                                           lane_map[2*head_data[1:0] +: 2],
                                           marker_seen[head_data[1:0]],
                                           block_lock[head_data[1:0]],
                                           clock_present[head_data[1:0]]};
        ADDRESS_LANE_COUNTERS: read_value = snapshot_copy[head_data[1:0]][31:0];
        default: read_known = 1'b0;
      endcase
    end
  end

  assign read_status = read_known ? STATUS_DONE : STATUS_UNKNOWN_ADDRESS;

  // Check a write against the decoded request address
  always_comb begin
    if (request_speed) begin
      write_status = (head_data[2:0] > SPEED_128G) ? STATUS_OUT_OF_RANGE : STATUS_DONE;
    end else if (request_marks | request_events | (|request_lane_ctrl)) begin
      write_status = STATUS_DONE;
    end else if (request_read_only) begin
      write_status = STATUS_READ_ONLY;
    end else begin
      write_status = STATUS_UNKNOWN_ADDRESS;
    end
  end

  // Parse one request at a time
  assign emit_ready = ~out_skid_valid;

  always_comb begin
    consume = 1'b0;
    emit = 1'b0;
    emit_data = '0;
    case (parse_state)
      PARSE_HEADER: begin
        if (head_valid && (head_data[31:24] == REQUEST_WRITE)) begin
          consume = 1'b1;
        end else if (head_valid && emit_ready) begin
          consume = 1'b1;
          emit = 1'b1;
          if (head_data[31:24] == REQUEST_READ) begin
            emit_data = {RESPONSE_READ, read_status, head_data[23:0]};
          end else begin
            emit_data = {RESPONSE_ERROR, STATUS_UNKNOWN_OPCODE, head_data[23:0]};
          end
        end
      end
      PARSE_DATA: begin
        if (head_valid && emit_ready) begin
          consume = 1'b1;
          emit = 1'b1;
          emit_data = {RESPONSE_WRITE, write_status, request_tag, request_address};
        end
      end
      default: begin
        if (emit_ready) begin
          emit = 1'b1;
          emit_data = read_result;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
      request_tag <= '0;
      request_address <= '0;
      request_speed <= 1'b0;
      request_marks <= 1'b0;
      request_events <= 1'b0;
      request_lane_ctrl <= '0;
      request_read_only <= 1'b0;
      read_result <= '0;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (consume && (head_data[31:24] == REQUEST_WRITE)) begin
            parse_state <= PARSE_DATA;
            request_tag <= head_data[23:16];
            request_address <= head_data[15:0];
            request_speed <= (head_data[15:0] == ADDRESS_SPEED);
            request_marks <= (head_data[15:0] == ADDRESS_MARKS);
            request_events <= (head_data[15:0] == ADDRESS_EVENTS);
            request_read_only <= read_known
                               & (head_data[15:0] != ADDRESS_SPEED)
                               & (head_data[15:0] != ADDRESS_MARKS)
                               & (head_data[15:0] != ADDRESS_EVENTS)
                               & (head_data[15:2] != ADDRESS_LANE_CTRL);
            for (int lane = 0; lane < 4; lane++) begin
              request_lane_ctrl[lane] <= (head_data[15:0] == {ADDRESS_LANE_CTRL, 2'(lane)});
            end
          end else if (consume && (head_data[31:24] == REQUEST_READ)) begin
            parse_state <= PARSE_READ_DATA;
            read_result <= read_known ? read_value : 32'd0;
          end
        end
        PARSE_DATA: begin
          if (consume) begin
            parse_state <= PARSE_HEADER;
          end
        end
        default: begin
          if (emit) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Decode the write that executes with its response
  assign write_execute = (parse_state == PARSE_DATA) & head_valid & emit_ready & (write_status == STATUS_DONE);
  assign write_speed = write_execute & request_speed;
  assign write_marks = write_execute & request_marks;
  assign write_events = write_execute & request_events;
  assign write_lane_ctrl = {4{write_execute}} & request_lane_ctrl;

  // Hold the configuration registers behind one clock gate
  // The gate opens for the whole data phase of a configuration write, because the exact write condition comes too late for its enable.
  xcdr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (((parse_state == PARSE_DATA) & (request_speed | request_marks | (|request_lane_ctrl))) | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      speed <= SPEED_OFF;
      low_mark <= RESET_LOW_MARK;
      high_mark <= RESET_HIGH_MARK;
      for (int lane = 0; lane < 4; lane++) begin
        lane_ctrl[lane] <= '0;
      end
    end else begin
      if (write_speed) begin
        speed <= head_data[2:0];
      end
      if (write_marks) begin
        low_mark <= head_data[8:0];
        high_mark <= head_data[24:16];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_lane_ctrl[lane]) begin
          lane_ctrl[lane] <= head_data[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      speed_write <= 1'b0;
    end else begin
      speed_write <= write_speed;
    end
  end

  // Set events, and clear them by writing 1 unless they recur in that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= event_lane_lost | (events[0] & ~(write_events & head_data[0]));
      events[1] <= event_alignment_lost | (events[1] & ~(write_events & head_data[1]));
      events[2] <= event_frame_closed | (events[2] & ~(write_events & head_data[2]));
    end
  end

  // Count inserted and deleted idle blocks
  // An insertion adds up to four blocks. Bytes 1 to 3 carry through registered
  // all-ones flags, which keeps a 32-bit carry chain out of the cycle.
  assign idle_amount[0] = inserted_count;
  assign idle_amount[1] = {2'd0, idle_deleted};

  for (genvar counter = 0; counter < 2; counter++) begin : g_idle_counter
    assign idle_low_sum[counter] = {1'b0, idle_count[counter][7:0]} + 9'(idle_amount[counter]);
    assign idle_carry[counter][1] = idle_low_sum[counter][8];

    for (genvar part = 2; part < 4; part++) begin : g_carry
      assign idle_carry[counter][part] = idle_carry[counter][part - 1] & idle_ones[counter][part - 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        idle_count[counter] <= '0;
        idle_ones[counter] <= '0;
      end else begin
        idle_count[counter][7:0] <= idle_low_sum[counter][7:0];
        for (int part = 1; part < 4; part++) begin
          if (idle_carry[counter][part]) begin
            idle_count[counter][8*part +: 8] <= idle_count[counter][8*part +: 8] + 8'd1;
            idle_ones[counter][part] <= (idle_count[counter][8*part +: 8] == 8'hFE);
          end
        end
      end
    end
  end

  // Synchronize the lane handshake levels
  xcdr_sync #(.WIDTH(4)) u_config_ack_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (config_ack_async),
    .q       (config_ack)
  );

  xcdr_sync #(.WIDTH(4)) u_lane_reset_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (lane_in_reset_async),
    .q       (lane_in_reset)
  );

  xcdr_sync #(.WIDTH(4)) u_snapshot_ack_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (snapshot_ack_async),
    .q       (snapshot_ack)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]  current_config;
    logic [3:0]  sent_config;
    logic [3:0]  acked_config;
    logic        acked_valid;
    logic        config_releasing;
    logic        snapshot_releasing;
    logic [7:0]  snapshot_timer;
    logic        snapshot_timer_done;
    logic        snapshot_copy_enable;
    logic        snapshot_clock;
    logic [32:0] copied;

    // Send the newest lane setting, and again after a lane reset
    // A request in flight keeps the setting pending even when the register is written back to the
    // acknowledged value, because the lane will still take the value in flight.
    assign current_config = {lane_ctrl[lane][1], lane_ctrl[lane][0], lane_mode[2*lane +: 2]};
    assign config_pending[lane] = ~acked_valid | config_request[lane] | (acked_config != current_config);
    assign config_data[4*lane +: 4] = sent_config;

    // Start released, because the lane may still acknowledge a request from before a core reset
    always_ff @(posedge clk) begin
      if (rst) begin
        config_request[lane] <= 1'b0;
        config_releasing <= 1'b1;
        sent_config <= '0;
        acked_config <= '0;
        acked_valid <= 1'b0;
      end else begin
        if (config_request[lane]) begin
          if (config_ack[lane]) begin
            config_request[lane] <= 1'b0;
            config_releasing <= 1'b1;
            acked_config <= sent_config;
            acked_valid <= 1'b1;
          end
        end else if (config_releasing) begin
          if (!config_ack[lane]) begin
            config_releasing <= 1'b0;
          end
        end else if (config_pending[lane]) begin
          config_request[lane] <= 1'b1;
          sent_config <= current_config;
        end
        if (lane_in_reset[lane]) begin
          acked_valid <= 1'b0;
        end
      end
    end

    // Renew the counter copy continuously and time out a silent lane
    assign snapshot_timer_done = (snapshot_timer == SNAPSHOT_TIMEOUT);
    assign snapshot_copy_enable = snapshot_request[lane] & snapshot_ack[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        snapshot_request[lane] <= 1'b0;
        snapshot_releasing <= 1'b1;
        snapshot_timer <= '0;
        snapshot_stale[lane] <= 1'b0;
      end else begin
        if (!snapshot_timer_done) begin
          snapshot_timer <= snapshot_timer + 8'd1;
        end
        if (snapshot_request[lane]) begin
          if (snapshot_ack[lane]) begin
            snapshot_request[lane] <= 1'b0;
            snapshot_releasing <= 1'b1;
            snapshot_timer <= '0;
            snapshot_stale[lane] <= 1'b0;
          end else if (snapshot_timer_done) begin
            snapshot_stale[lane] <= 1'b1;
          end
        end else if (snapshot_releasing) begin
          if (!snapshot_ack[lane]) begin
            snapshot_releasing <= 1'b0;
            snapshot_timer <= '0;
          end else if (snapshot_timer_done) begin
            snapshot_stale[lane] <= 1'b1;
          end
        end else if (snapshot_timer == SNAPSHOT_GAP) begin
          snapshot_request[lane] <= 1'b1;
          snapshot_timer <= '0;
        end
      end
    end

    // Copy the counters, which the lane holds while it acknowledges
    xcdr_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    (snapshot_copy_enable | rst),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      if (rst) begin
        copied <= '0;
      end else begin
        copied <= snapshot_data_async[33*lane +: 33];
      end
    end

    assign snapshot_copy[lane] = copied;
  end

  // Prepare both outcomes of the output stage from flops
  assign output_candidate = out_skid_valid ? out_skid_data : emit_data;
  assign output_hold = out_valid ? out_data : output_candidate;
  assign skid_load = out_valid & emit;

  // Select with out_ready as the last mux, because it arrives late
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_skid_valid <= 1'b0;
      out_skid_data <= '0;
    end else if (out_ready) begin
      out_valid <= out_skid_valid | emit;
      out_data <= output_candidate;
      out_skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid | emit;
      out_data <= output_hold;
      out_skid_valid <= out_skid_valid | skid_load;
      if (skid_load) begin
        out_skid_data <= emit_data;
      end
    end
  end

endmodule
