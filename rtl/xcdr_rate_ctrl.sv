// Rate controller
module xcdr_rate_ctrl
  import xcdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   speed,
  input  logic         speed_write,
  input  logic [3:0]   block_lock_async,
  input  logic [3:0]   marker_seen_async,
  input  logic [7:0]   lane_number_async,
  input  logic [3:0]   clock_toggle_async,
  input  logic [3:0]   hole_held_async,
  input  logic [3:0]   write_moved,
  input  logic         aligned,
  input  logic         alignment_error,
  input  logic [3:0]   config_pending,
  output logic [7:0]   lane_mode,
  output logic [3:0]   lane_mask,
  output logic         align_enable,
  output logic         read_enable,
  output logic         flush,
  input  logic         flush_done,
  output logic         single_lane,
  output logic         close_request,
  input  logic         close_done,
  input  logic         last_block_idle,
  input  logic         transcode_valid,
  input  logic [256:0] transcode_block,
  output logic         transcode_ready,
  output logic         buffer_write_valid,
  output logic [256:0] buffer_write_block,
  input  logic         buffer_write_ready,
  input  logic [8:0]   buffer_fill,
  input  logic [8:0]   low_mark,
  input  logic [8:0]   high_mark,
  output logic         delete_enable,
  output logic         insert_enable,
  output logic [1:0]   state,
  output logic [2:0]   run_speed,
  output logic [3:0]   clock_present,
  output logic [3:0]   block_lock,
  output logic [3:0]   marker_seen,
  output logic [7:0]   lane_map,
  output logic         event_lane_lost,
  output logic         event_alignment_lost,
  output logic         event_frame_closed
);

  localparam logic [1:0] STATE_FILL = 2'd0;
  localparam logic [1:0] STATE_CONFIGURE = 2'd1;
  localparam logic [1:0] STATE_WAIT_LOCK = 2'd2;
  localparam logic [1:0] STATE_RUN = 2'd3;

  localparam logic [1:0] CONFIGURE_ACK = 2'd0;
  localparam logic [1:0] CONFIGURE_FLUSH = 2'd1;
  localparam logic [1:0] CONFIGURE_FLUSH_WAIT = 2'd2;

  localparam logic [1:0] RUN_PASS = 2'd0;
  localparam logic [1:0] RUN_CLOSE = 2'd1;
  localparam logic [1:0] RUN_DRAIN = 2'd2;

  // The lane configuration reaches config_pending one cycle after lane_mode changes
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;
  localparam logic [3:0] FLUSH_CYCLES = 4'd4;

  // Cycles with transcode_ready high that empty the three transcoder stages
  localparam logic [3:0] DRAIN_CYCLES = 4'd4;

  localparam int QUIET_LIMIT = 32;
  // A 438 MHz lane clock's toggle is seen to change every two or three core
  // cycles, or four after a late synchronizer sample, so four cycles with no
  // change mean at least one missed edge
  localparam int QUAD_QUIET_LIMIT = 4;
  localparam int STALL_LIMIT = 64;

  logic [1:0]   phase;
  logic [3:0]   step_count;
  logic         step_done;
  logic [2:0]   target_speed;
  logic         restart;
  logic         leave_run;
  logic         passthrough;

  logic [3:0]   toggle_sync;
  logic [3:0]   hole_sync;
  logic [3:0]   toggle_previous;
  logic [5:0]   quiet_count [4];
  logic [6:0]   stall_count [4];
  logic [3:0]   lane_stalled;
  logic [3:0]   clock_stopped;
  logic [7:0]   lane_number_sync;
  logic [7:0]   lane_number_previous;

  logic         clock_missing;
  logic         lock_missing;
  logic         pointer_stalled;
  logic         stream_hole;
  logic         alignment_missing;
  logic         lane_lost;
  logic         setting_pending;
  logic         path_locked;
  logic         frame_open;
  logic         was_reading;
  logic         fill_above_high;
  logic         fill_below_low;
  logic         idle_offer;
  logic         idle_wait;

  // Derive the path of the target speed
  always_comb begin
    case (target_speed)
      SPEED_8G: begin
        lane_mode = {MODE_OFF, MODE_OFF, MODE_OFF, MODE_WORDS};
        lane_mask = 4'b0001;
      end
      SPEED_16G, SPEED_32G: begin
        lane_mode = {MODE_OFF, MODE_OFF, MODE_OFF, MODE_SINGLE};
        lane_mask = 4'b0001;
      end
      SPEED_128G: begin
        lane_mode = {MODE_QUAD, MODE_QUAD, MODE_QUAD, MODE_QUAD};
        lane_mask = 4'b1111;
      end
      default: begin
        lane_mode = {MODE_OFF, MODE_OFF, MODE_OFF, MODE_OFF};
        lane_mask = 4'b0000;
      end
    endcase
  end

  assign single_lane = lane_mask[0] & ~lane_mask[1];
  assign align_enable = lane_mask[1];

  // Synchronize the lane status levels
  xcdr_sync #(.WIDTH(4)) u_lock_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (block_lock_async),
    .q       (block_lock)
  );

  xcdr_sync #(.WIDTH(4)) u_marker_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (marker_seen_async),
    .q       (marker_seen)
  );

  xcdr_sync #(.WIDTH(8)) u_lane_number_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (lane_number_async),
    .q       (lane_number_sync)
  );

  xcdr_sync #(.WIDTH(4)) u_toggle_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (clock_toggle_async),
    .q       (toggle_sync)
  );

  xcdr_sync #(.WIDTH(4)) u_hole_sync (
    .clk     (clk),
    .rst     (rst),
    .d_async (hole_held_async),
    .q       (hole_sync)
  );

  // Take a lane number only when two samples agree, as its two bits cross apart
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_number_previous <= '0;
      lane_map <= '0;
    end else begin
      lane_number_previous <= lane_number_sync;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_number_sync[2*lane +: 2] == lane_number_previous[2*lane +: 2]) begin
          lane_map[2*lane +: 2] <= lane_number_sync[2*lane +: 2];
        end
      end
    end
  end

  // Detect a running lane clock
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_previous <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        quiet_count[lane] <= 6'(QUIET_LIMIT);
      end
    end else begin
      toggle_previous <= toggle_sync;
      for (int lane = 0; lane < 4; lane++) begin
        if (toggle_sync[lane] != toggle_previous[lane]) begin
          quiet_count[lane] <= '0;
        end else if (!quiet_count[lane][5]) begin
          quiet_count[lane] <= quiet_count[lane] + 6'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock_present
    assign clock_present[lane] = ~quiet_count[lane][5];
    assign clock_stopped[lane] = ~clock_present[lane] | (align_enable & (quiet_count[lane] >= 6'(QUAD_QUIET_LIMIT)));
    assign lane_stalled[lane] = stall_count[lane][6];
  end

  // Time each lane's write pointer while running
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        stall_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!passthrough || write_moved[lane]) begin
          stall_count[lane] <= '0;
        end else if (stall_count[lane] != 7'(STALL_LIMIT)) begin
          stall_count[lane] <= stall_count[lane] + 7'd1;
        end
      end
    end
  end

  // Collect the loss conditions of the active path
  // At 128GFC a clock that misses a few edges has lost blocks on its lane alone
  assign clock_missing = |(lane_mask & clock_stopped);
  assign lock_missing = |(lane_mask & ~block_lock);
  assign pointer_stalled = |(lane_mask & lane_stalled);
  assign stream_hole = |(lane_mask & hole_sync);
  assign alignment_missing = align_enable & (alignment_error | ~aligned);
  assign lane_lost = clock_missing | lock_missing | pointer_stalled | stream_hole | alignment_missing;
  assign path_locked = ~clock_missing & ~lock_missing & (~align_enable | aligned);
  assign setting_pending = |(lane_mask & config_pending);

  // Sequence the speed states
  assign step_done = (step_count == 4'd0);
  assign passthrough = (state == STATE_RUN);
  assign leave_run = passthrough & (phase == RUN_DRAIN) & step_done & transcode_ready;
  assign restart = leave_run
                 | ((state == STATE_FILL) & (speed != SPEED_OFF))
                 | ((state == STATE_CONFIGURE) & speed_write)
                 | ((state == STATE_WAIT_LOCK) & speed_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_FILL;
      phase <= '0;
      step_count <= '0;
      target_speed <= SPEED_OFF;
    end else if (restart) begin
      target_speed <= speed;
      phase <= CONFIGURE_ACK;
      step_count <= SETTLE_CYCLES;
      if (speed == SPEED_OFF) begin
        state <= STATE_FILL;
      end else begin
        state <= STATE_CONFIGURE;
      end
    end else begin
      case (state)
        STATE_CONFIGURE: begin
          // Flush again after a setting that changes during the flush, because the lane may have written blocks under the old one
          if ((phase != CONFIGURE_ACK) && setting_pending) begin
            phase <= CONFIGURE_ACK;
            step_count <= '0;
          end else if (!step_done) begin
            step_count <= step_count - 4'd1;
          end else if (phase == CONFIGURE_ACK) begin
            if (!setting_pending) begin
              phase <= CONFIGURE_FLUSH;
              step_count <= FLUSH_CYCLES;
            end
          end else if (phase == CONFIGURE_FLUSH) begin
            phase <= CONFIGURE_FLUSH_WAIT;
          end else if (flush_done) begin
            state <= STATE_WAIT_LOCK;
          end
        end
        STATE_WAIT_LOCK: begin
          // A hole before RUN may lie after the markers the lanes were aligned on,
          // so flush and align again, as after a changed setting
          if (setting_pending || stream_hole) begin
            state <= STATE_CONFIGURE;
            phase <= CONFIGURE_ACK;
          end else if (path_locked) begin
            state <= STATE_RUN;
            phase <= RUN_PASS;
          end
        end
        STATE_RUN: begin
          if (phase == RUN_PASS) begin
            if (speed_write || lane_lost || setting_pending) begin
              phase <= RUN_CLOSE;
            end
          end else if (phase == RUN_CLOSE) begin
            if (close_done) begin
              phase <= RUN_DRAIN;
              step_count <= DRAIN_CYCLES - 4'd1;
            end
          end else if (!step_done && transcode_ready) begin
            step_count <= step_count - 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign flush = (state == STATE_CONFIGURE) & (phase == CONFIGURE_FLUSH);
  assign read_enable = passthrough & (phase == RUN_PASS);
  assign close_request = passthrough & (phase == RUN_CLOSE);
  assign run_speed = passthrough ? target_speed : SPEED_OFF;

  // Report lane loss and a frame cut open
  // The merge decides on the error block from last_block_idle, which holds from the first closing cycle until it closes.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_lane_lost <= 1'b0;
      event_alignment_lost <= 1'b0;
      event_frame_closed <= 1'b0;
      frame_open <= 1'b0;
      was_reading <= 1'b0;
    end else begin
      event_lane_lost <= read_enable & lane_lost;
      event_alignment_lost <= read_enable & alignment_missing;
      was_reading <= read_enable;
      if (was_reading & close_request) begin
        frame_open <= ~last_block_idle;
      end
      event_frame_closed <= close_request & close_done & frame_open;
    end
  end

  // Compare the fill with the marks
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_above_high <= 1'b0;
      fill_below_low <= 1'b0;
    end else begin
      fill_above_high <= (buffer_fill > high_mark);
      fill_below_low <= (buffer_fill < low_mark);
    end
  end

  // Adapt the client stream only while it is passed on
  assign delete_enable = read_enable & fill_above_high;
  assign insert_enable = read_enable & fill_below_low;

  // Offer an idle block at most every second cycle
  assign idle_offer = ~passthrough & fill_below_low & ~idle_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_wait <= 1'b0;
    end else begin
      idle_wait <= idle_offer & buffer_write_ready;
    end
  end

  // Select the input of the mapper buffer
  assign buffer_write_valid = passthrough ? transcode_valid : idle_offer;
  assign buffer_write_block = passthrough ? transcode_block : BLOCK257_IDLE;
  assign transcode_ready = passthrough ? buffer_write_ready : 1'b1;

endmodule
