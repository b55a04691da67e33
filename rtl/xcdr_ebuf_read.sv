// Elastic buffer read side
module xcdr_ebuf_read
  import xcdr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [31:0]   write_gray_async,
  input  logic [3:0]    lane_in_reset_async,
  input  logic [3:0]    flush_ack_async,
  input  logic [1535:0] flag_bits_async,
  input  logic [255:0]  ram_read_data,
  output logic [3:0]    ram_read_enable,
  output logic [27:0]   ram_read_address,
  output logic [31:0]   read_gray,
  output logic [3:0]    flush_request,
  input  logic [3:0]    lane_mask,
  input  logic          align_enable,
  input  logic          read_enable,
  input  logic          flush,
  output logic          flush_done,
  input  logic          read_allowed,
  output logic          read_issued,
  output logic          group_valid,
  output logic          marker_row,
  output logic [255:0]  group_payload,
  output logic [11:0]   group_flags,
  output logic          aligned,
  output logic          alignment_error,
  output logic [3:0]    write_moved
);

  logic [7:0] write_gray_seen [4];
  logic [7:0] write_pointer_next [4];
  logic [7:0] write_pointer [4];
  logic [3:0] lane_reset_seen;
  logic [3:0] flush_ack_seen;
  logic [3:0] flush_cause;
  logic [3:0] flush_held;
  logic [3:0] lane_idle;
  logic [3:0] usable;
  logic [3:0] available;
  logic       lane_flushing;

  // Lane skew is at most 64 blocks, so a lane holding more than this behind its marker
  // waits at a marker that the other lanes have already passed
  localparam logic [7:0] DESKEW_LIMIT = 8'd96;

  logic [7:0] fetch_pointer [4];
  logic [7:0] commit_pointer [4];
  logic [3:0] waiting;
  logic       all_waiting;
  logic [3:0] overdue;
  logic [3:0] give_up;
  logic       search;
  logic [3:0] probe;
  logic       all_available;
  logic       read;

  logic [3:0] address_probe;
  logic       address_read;
  logic [6:0] read_address [4];
  logic [2:0] entry_flags [4][128];

  logic [3:0] flags_probe;
  logic       flags_read;
  logic [2:0] flags_value [4];
  logic [3:0] marker_found;
  logic [3:0] discard;
  logic [3:0] marker_bits;
  logic       misaligned;

  // Synchronize the lane flags
  // The core reset clears neither synchronizer, so it cannot turn a late sample
  // of the previous flush_ack into the answer to a new request.
  xcdr_sync #(.WIDTH(4)) u_lane_reset_sync (
    .clk     (clk),
    .rst     (1'b0),
    .d_async (lane_in_reset_async),
    .q       (lane_reset_seen)
  );

  xcdr_sync #(.WIDTH(4)) u_flush_ack_sync (
    .clk     (clk),
    .rst     (1'b0),
    .d_async (flush_ack_async),
    .q       (flush_ack_seen)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Synchronize the Gray write pointer
    xcdr_sync #(.WIDTH(8)) u_write_gray_sync (
      .clk     (clk),
      .rst     (rst),
      .d_async (write_gray_async[8*lane +: 8]),
      .q       (write_gray_seen[lane])
    );

    assign write_pointer_next[lane] = gray_to_binary(write_gray_seen[lane]);

    // Unpack the flag flops
    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      assign entry_flags[lane][entry] = flag_bits_async[384*lane + 3*entry +: 3];
    end

    assign ram_read_address[7*lane +: 7] = read_address[lane];
  end

  // Add one register behind each pointer synchronizer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_moved <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        write_pointer[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        write_pointer[lane] <= write_pointer_next[lane];
        write_moved[lane] <= (write_pointer_next[lane] != write_pointer[lane]);
      end
    end
  end

  // Run the core side of the reset handshake
  // A core reset is one more cause of a flush and does not force the state. The
  // request rises only while flush_ack is seen low, and a cause that comes while
  // it is still high is held until it falls.
  assign flush_cause = {4{rst | flush}} | lane_reset_seen;

  always_ff @(posedge clk) begin
    flush_held <= ~flush_request & flush_ack_seen & (flush_held | flush_cause);
  end

  // Test flush_ack before the cause, so that an unknown state after power-up
  // becomes a flush in a four-state simulation
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (flush_ack_seen[lane]) begin
        if (!flush_cause[lane]) begin
          flush_request[lane] <= 1'b0;
        end
      end else if (flush_cause[lane] || flush_held[lane]) begin
        flush_request[lane] <= 1'b1;
      end
    end
  end

  // Gate pointer use with the synchronized flags themselves
  assign lane_idle = ~flush_request & ~flush_ack_seen & ~flush_cause & ~flush_held;
  assign usable = lane_mask & lane_idle;
  assign flush_done = ~flush & ((~lane_mask | lane_idle) == 4'hF);
  assign lane_flushing = |(lane_mask & flush_request);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      available[lane] = usable[lane] & (write_pointer[lane] != fetch_pointer[lane]);
    end
  end

  // Check the flags of each returned entry
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_found[lane] = flags_probe[lane] & flags_value[lane][FLAG_MARKER_FOLLOWS];
      discard[lane] = flags_probe[lane] & ~flags_value[lane][FLAG_MARKER_FOLLOWS];
      marker_bits[lane] = lane_mask[lane] & flags_value[lane][FLAG_MARKER_FOLLOWS];
    end
  end

  assign misaligned = align_enable & flags_read & (marker_bits != 4'd0) & (marker_bits != lane_mask);

  // Drop a marker that the other lanes cannot match
  assign all_waiting = ((waiting | ~lane_mask) == 4'hF);
  assign give_up = overdue & waiting & {4{search & ~all_waiting}};

  always_ff @(posedge clk) begin
    if (rst) begin
      overdue <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        overdue[lane] <= ((write_pointer[lane] - fetch_pointer[lane]) > DESKEW_LIMIT);
      end
    end
  end

  // Decide the fetches of this cycle
  assign search = align_enable & ~aligned;
  assign probe = {4{search}} & ~waiting & ~marker_found & available;
  assign all_available = (lane_mask != 4'd0) & ((available | ~lane_mask) == 4'hF);
  assign read = ~search & all_available & read_enable & read_allowed & ~misaligned;

  // Step the fetch and commit pointers
  // Fetch runs up to two entries ahead and only the committed pointer is published, so a
  // rewind after a marker or an alignment error never moves the Gray read pointer back.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst | flush_request[lane]) begin
        fetch_pointer[lane] <= '0;
        commit_pointer[lane] <= '0;
      end else begin
        if (marker_found[lane]) begin
          fetch_pointer[lane] <= commit_pointer[lane];
        end else if ((misaligned & lane_mask[lane]) | give_up[lane]) begin
          fetch_pointer[lane] <= commit_pointer[lane] + 8'd1;
        end else if (probe[lane] | (read & lane_mask[lane])) begin
          fetch_pointer[lane] <= fetch_pointer[lane] + 8'd1;
        end
        if (discard[lane] | give_up[lane] | (flags_read & lane_mask[lane])) begin
          commit_pointer[lane] <= commit_pointer[lane] + 8'd1;
        end
      end
    end
  end

  // Publish the committed read pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_gray <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        read_gray[8*lane +: 8] <= binary_to_gray(commit_pointer[lane]);
      end
    end
  end

  // Align the lanes on marker_follows
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      waiting <= '0;
      alignment_error <= 1'b0;
    end else begin
      alignment_error <= misaligned;
      if (!search || lane_flushing) begin
        waiting <= '0;
      end else begin
        waiting <= (waiting & ~give_up) | marker_found;
      end
      if (!align_enable || misaligned || lane_flushing) begin
        aligned <= 1'b0;
      end else if (search && all_waiting) begin
        aligned <= 1'b1;
      end
    end
  end

  // Register the read addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      address_probe <= '0;
      address_read <= 1'b0;
      ram_read_enable <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        read_address[lane] <= '0;
      end
    end else begin
      address_probe <= probe;
      address_read <= read;
      ram_read_enable <= {4{read}} & lane_mask;
      for (int lane = 0; lane < 4; lane++) begin
        read_address[lane] <= fetch_pointer[lane][6:0];
      end
    end
  end

  assign read_issued = address_read;

  // Select the flags beside the macro read
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      flags_value[lane] <= entry_flags[lane][read_address[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_probe <= '0;
      flags_read <= 1'b0;
    end else begin
      flags_probe <= address_probe & ~marker_found & ~flush_request;
      flags_read <= address_read & ~misaligned & ~lane_flushing;
    end
  end

  // Mark a read of the entries after a marker on every lane, one cycle ahead of its group
  assign marker_row = align_enable & flags_read & ~misaligned & ~lane_flushing & (marker_bits == lane_mask);

  // Register the read data group
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= flags_read & ~misaligned & ~lane_flushing;
    end
  end

  always_ff @(posedge clk) begin
    group_payload <= ram_read_data;
    for (int lane = 0; lane < 4; lane++) begin
      group_flags[3*lane +: 3] <= flags_value[lane];
    end
  end

endmodule
