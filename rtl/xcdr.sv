// Fibre Channel client transcoder
module xcdr #(
  parameter int REORDER_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [65:0]  rx0_blk,
  input  logic         rx0_valid,
  input  logic [65:0]  rx1_blk,
  input  logic         rx1_valid,
  input  logic [65:0]  rx2_blk,
  input  logic         rx2_valid,
  input  logic [65:0]  rx3_blk,
  input  logic         rx3_valid,
  input  logic [39:0]  rx0_w40,
  input  logic         rx0_w40_valid,
  output logic [256:0] map_blk,
  output logic         map_valid,
  input  logic         map_ready,
  input  logic [31:0]  mgmt_in_data,
  input  logic         mgmt_in_valid,
  output logic         mgmt_in_ready,
  output logic [31:0]  mgmt_out_data,
  output logic         mgmt_out_valid,
  input  logic         mgmt_out_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Lane pins as arrays
  logic [3:0]    rx_clock;
  logic [3:0]    rx_reset_n;
  logic [263:0]  rx_block;
  logic [3:0]    rx_valid;

  // Resets
  logic          core_rst;
  logic [3:0]    lane_rst;

  // 8GFC decoder to lane 0
  logic          fc8_enable;
  logic          decoded_valid;
  logic [65:0]   decoded_block;
  logic          decoded_sync;
  logic          decoded_code_error;

  // Lane receivers to buffers and core
  logic [3:0]    write_valid;
  logic [255:0]  write_payload;
  logic [11:0]   write_flags;
  logic [3:0]    overflow;
  logic [3:0]    lane_block_lock;
  logic [3:0]    lane_marker_seen;
  logic [7:0]    lane_number;
  logic [3:0]    clock_toggle;
  logic [3:0]    config_ack;
  logic [3:0]    snapshot_ack;
  logic [131:0]  snapshot_data;

  // Buffer write sides to macros and read side
  logic [3:0]    ram_write_enable;
  logic [27:0]   ram_write_address;
  logic [255:0]  ram_write_data;
  logic [1535:0] flag_bits;
  logic [31:0]   write_gray;
  logic [3:0]    lane_in_reset;
  logic [3:0]    flush_ack;
  logic [3:0]    hole_held;
  logic [3:0]    lane_gap;

  // Buffer read side
  logic [3:0]    ram_read_enable;
  logic [27:0]   ram_read_address;
  logic [255:0]  ram_read_data;
  logic [31:0]   read_gray;
  logic [3:0]    flush_request;
  logic          group_valid;
  logic          marker_row;
  logic [255:0]  group_payload;
  logic [11:0]   group_flags;
  logic          aligned;
  logic          alignment_error;
  logic [3:0]    write_moved;

  // Merge and transcoder
  logic          read_allowed;
  logic          read_issued;
  logic          entry_valid;
  logic [263:0]  entry_blocks;
  logic          entry_ready;
  logic [2:0]    inserted_count;
  logic          idle_deleted;
  logic          last_block_idle;
  logic          transcode_valid;
  logic [256:0]  transcode_block;
  logic          transcode_ready;

  // Rate controller
  logic [3:0]    lane_mask;
  logic          align_enable;
  logic          read_enable;
  logic          flush;
  logic          flush_done;
  logic          single_lane;
  logic          delete_enable;
  logic          insert_enable;
  logic          close_request;
  logic          close_done;
  logic [7:0]    lane_mode;
  logic [1:0]    rate_state;
  logic [2:0]    run_speed;
  logic [3:0]    clock_present;
  logic [3:0]    block_lock;
  logic [3:0]    marker_seen;
  logic [7:0]    lane_map;
  logic          event_lane_lost;
  logic          event_alignment_lost;
  logic          event_frame_closed;

  // Mapper buffer
  logic          buffer_write_valid;
  logic [256:0]  buffer_write_block;
  logic          buffer_write_ready;
  logic [8:0]    buffer_fill;

  // Management
  logic [2:0]    speed;
  logic          speed_write;
  logic [8:0]    low_mark;
  logic [8:0]    high_mark;
  logic [3:0]    config_pending;
  logic [3:0]    config_request;
  logic [15:0]   config_data;
  logic [3:0]    snapshot_request;

  assign rx_clock = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_reset_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_block = {rx3_blk, rx2_blk, rx1_blk, rx0_blk};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  // Scan chains are inserted by the flow
  assign scan_out = '0;

  // Synchronize the core reset
  xcdr_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  // Decode 8GFC words on lane 0
  xcdr_fc8_decode u_fc8_decode (
    .clk         (rx_clk0),
    .rst         (lane_rst[0]),
    .scan_en     (scan_en),
    .enable      (fc8_enable),
    .word        (rx0_w40),
    .word_valid  (rx0_w40_valid),
    .block_valid (decoded_valid),
    .block       (decoded_block),
    .word_sync   (decoded_sync),
    .code_error  (decoded_code_error)
  );

  // Build each lane from receiver, buffer write side and macro
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_fc8_enable;
    logic        lane_decoded_valid;
    logic [65:0] lane_decoded_block;
    logic        lane_decoded_sync;
    logic        lane_decoded_code_error;

    if (lane == 0) begin : g_words
      assign fc8_enable = lane_fc8_enable;
      assign lane_decoded_valid = decoded_valid;
      assign lane_decoded_block = decoded_block;
      assign lane_decoded_sync = decoded_sync;
      assign lane_decoded_code_error = decoded_code_error;
    end else begin : g_blocks
      assign lane_decoded_valid = 1'b0;
      assign lane_decoded_block = '0;
      assign lane_decoded_sync = 1'b0;
      assign lane_decoded_code_error = 1'b0;
    end

    xcdr_reset_sync u_lane_reset (
      .clk         (rx_clock[lane]),
      .rst_n_async (rx_reset_n[lane]),
      .test_mode   (test_mode),
      .rst         (lane_rst[lane])
    );

    xcdr_lane_rx #(
      .LANE (lane)
    ) u_lane_rx (
      .clk                    (rx_clock[lane]),
      .rst                    (lane_rst[lane]),
      .scan_en                (scan_en),
      .in_block               (rx_block[66*lane +: 66]),
      .in_valid               (rx_valid[lane]),
      .decoded_valid          (lane_decoded_valid),
      .decoded_block          (lane_decoded_block),
      .decoded_sync           (lane_decoded_sync),
      .decoded_code_error     (lane_decoded_code_error),
      .fc8_enable             (lane_fc8_enable),
      .config_request_async   (config_request[lane]),
      .config_data_async      (config_data[4*lane +: 4]),
      .config_ack             (config_ack[lane]),
      .snapshot_request_async (snapshot_request[lane]),
      .snapshot_ack           (snapshot_ack[lane]),
      .snapshot_data          (snapshot_data[33*lane +: 33]),
      .overflow               (overflow[lane]),
      .block_lock             (lane_block_lock[lane]),
      .marker_seen            (lane_marker_seen[lane]),
      .lane_number            (lane_number[2*lane +: 2]),
      .clock_toggle           (clock_toggle[lane]),
      .gap                    (lane_gap[lane]),
      .write_valid            (write_valid[lane]),
      .write_payload          (write_payload[64*lane +: 64]),
      .write_flags            (write_flags[3*lane +: 3])
    );

    xcdr_ebuf_write u_ebuf_write (
      .clk                 (rx_clock[lane]),
      .rst                 (lane_rst[lane]),
      .scan_en             (scan_en),
      .write_valid         (write_valid[lane]),
      .gap                 (lane_gap[lane]),
      .write_payload       (write_payload[64*lane +: 64]),
      .write_flags         (write_flags[3*lane +: 3]),
      .ram_write_enable    (ram_write_enable[lane]),
      .ram_write_address   (ram_write_address[7*lane +: 7]),
      .ram_write_data      (ram_write_data[64*lane +: 64]),
      .flag_bits           (flag_bits[384*lane +: 384]),
      .write_gray          (write_gray[8*lane +: 8]),
      .read_gray_async     (read_gray[8*lane +: 8]),
      .flush_request_async (flush_request[lane]),
      .lane_in_reset       (lane_in_reset[lane]),
      .flush_ack           (flush_ack[lane]),
      .overflow            (overflow[lane]),
      .hole_held           (hole_held[lane])
    );

    xcdr_ram_2clk_128x64 u_ram (
      .write_clk     (rx_clock[lane]),
      .write_enable  (ram_write_enable[lane]),
      .write_address (ram_write_address[7*lane +: 7]),
      .write_data    (ram_write_data[64*lane +: 64]),
      .read_clk      (core_clk),
      .read_enable   (ram_read_enable[lane]),
      .read_address  (ram_read_address[7*lane +: 7]),
      .read_data     (ram_read_data[64*lane +: 64])
    );
  end

  // Read the four buffers in the core clock
  xcdr_ebuf_read u_ebuf_read (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .write_gray_async    (write_gray),
    .lane_in_reset_async (lane_in_reset),
    .flush_ack_async     (flush_ack),
    .flag_bits_async     (flag_bits),
    .ram_read_data       (ram_read_data),
    .ram_read_enable     (ram_read_enable),
    .ram_read_address    (ram_read_address),
    .read_gray           (read_gray),
    .flush_request       (flush_request),
    .lane_mask           (lane_mask),
    .align_enable        (align_enable),
    .read_enable         (read_enable),
    .flush               (flush),
    .flush_done          (flush_done),
    .read_allowed        (read_allowed),
    .read_issued         (read_issued),
    .group_valid         (group_valid),
    .marker_row          (marker_row),
    .group_payload       (group_payload),
    .group_flags         (group_flags),
    .aligned             (aligned),
    .alignment_error     (alignment_error),
    .write_moved         (write_moved)
  );

  // Merge the lanes into window entries
  xcdr_lane_merge #(
    .REORDER_DEPTH (REORDER_DEPTH)
  ) u_lane_merge (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .group_valid     (group_valid),
    .group_payload   (group_payload),
    .group_flags     (group_flags),
    .marker_row      (marker_row),
    .lane_map        (lane_map),
    .single_lane     (single_lane),
    .delete_enable   (delete_enable),
    .insert_enable   (insert_enable),
    .close_request   (close_request),
    .close_done      (close_done),
    .read_issued     (read_issued),
    .read_allowed    (read_allowed),
    .entry_valid     (entry_valid),
    .entry_blocks    (entry_blocks),
    .entry_ready     (entry_ready),
    .inserted_count  (inserted_count),
    .idle_deleted    (idle_deleted),
    .last_block_idle (last_block_idle)
  );

  // Transcode four blocks into one
  xcdr_transcode u_transcode (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (entry_valid),
    .in_blocks (entry_blocks),
    .in_ready  (entry_ready),
    .out_valid (transcode_valid),
    .out_block (transcode_block),
    .out_ready (transcode_ready)
  );

  // Follow the speed and fill during switches
  xcdr_rate_ctrl u_rate_ctrl (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .speed                (speed),
    .speed_write          (speed_write),
    .block_lock_async     (lane_block_lock),
    .marker_seen_async    (lane_marker_seen),
    .lane_number_async    (lane_number),
    .clock_toggle_async   (clock_toggle),
    .hole_held_async      (hole_held),
    .write_moved          (write_moved),
    .aligned              (aligned),
    .alignment_error      (alignment_error),
    .config_pending       (config_pending),
    .lane_mode            (lane_mode),
    .lane_mask            (lane_mask),
    .align_enable         (align_enable),
    .read_enable          (read_enable),
    .flush                (flush),
    .flush_done           (flush_done),
    .single_lane          (single_lane),
    .close_request        (close_request),
    .close_done           (close_done),
    .last_block_idle      (last_block_idle),
    .transcode_valid      (transcode_valid),
    .transcode_block      (transcode_block),
    .transcode_ready      (transcode_ready),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_block   (buffer_write_block),
    .buffer_write_ready   (buffer_write_ready),
    .buffer_fill          (buffer_fill),
    .low_mark             (low_mark),
    .high_mark            (high_mark),
    .delete_enable        (delete_enable),
    .insert_enable        (insert_enable),
    .state                (rate_state),
    .run_speed            (run_speed),
    .clock_present        (clock_present),
    .block_lock           (block_lock),
    .marker_seen          (marker_seen),
    .lane_map             (lane_map),
    .event_lane_lost      (event_lane_lost),
    .event_alignment_lost (event_alignment_lost),
    .event_frame_closed   (event_frame_closed)
  );

  // Buffer blocks for the mapper
  xcdr_map_buffer u_map_buffer (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .write_valid (buffer_write_valid),
    .write_block (buffer_write_block),
    .write_ready (buffer_write_ready),
    .fill        (buffer_fill),
    .map_block   (map_blk),
    .map_valid   (map_valid),
    .map_ready   (map_ready)
  );

  // Parse management packets
  xcdr_mgmt u_mgmt (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .in_data              (mgmt_in_data),
    .in_valid             (mgmt_in_valid),
    .in_ready             (mgmt_in_ready),
    .out_data             (mgmt_out_data),
    .out_valid            (mgmt_out_valid),
    .out_ready            (mgmt_out_ready),
    .speed                (speed),
    .speed_write          (speed_write),
    .low_mark             (low_mark),
    .high_mark            (high_mark),
    .state                (rate_state),
    .run_speed            (run_speed),
    .aligned              (aligned),
    .event_lane_lost      (event_lane_lost),
    .event_alignment_lost (event_alignment_lost),
    .event_frame_closed   (event_frame_closed),
    .lane_map             (lane_map),
    .inserted_count       (inserted_count),
    .idle_deleted         (idle_deleted),
    .clock_present        (clock_present),
    .block_lock           (block_lock),
    .marker_seen          (marker_seen),
    .lane_mode            (lane_mode),
    .config_pending       (config_pending),
    .config_request       (config_request),
    .config_data          (config_data),
    .config_ack_async     (config_ack),
    .lane_in_reset_async  (lane_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_ack_async   (snapshot_ack),
    .snapshot_data_async  (snapshot_data)
  );

endmodule
