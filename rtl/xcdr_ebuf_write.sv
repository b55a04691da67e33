// Elastic buffer write side
module xcdr_ebuf_write
  import xcdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         gap,
  input  logic [63:0]  write_payload,
  input  logic [2:0]   write_flags,
  output logic         ram_write_enable,
  output logic [6:0]   ram_write_address,
  output logic [63:0]  ram_write_data,
  output logic [383:0] flag_bits,
  output logic [7:0]   write_gray,
  input  logic [7:0]   read_gray_async,
  input  logic         flush_request_async,
  output logic         lane_in_reset,
  output logic         flush_ack,
  output logic         overflow,
  output logic         hole_held
);

  logic       flush_seen;
  logic       awaiting_flush;
  logic       flush_risen;
  logic       write_hold;
  logic [7:0] read_gray_synchronized;
  logic [7:0] read_gray_sampled;
  logic [7:0] read_pointer;
  logic [7:0] write_pointer;
  logic [7:0] committed_pointer;
  logic       buffer_full;
  logic       write_accept;
  logic [2:0] ram_write_flags;
  logic       flag_clk;

  // Echo the core's flush request
  // The lane reset clears neither the synchronizer nor flush_ack. A cleared
  // acknowledge would let the core take a late sample of the old one as the
  // answer to a newer request.
  xcdr_sync u_flush_sync (
    .clk(clk),
    .rst(1'b0),
    .d_async(flush_request_async),
    .q(flush_seen)
  );

  always_ff @(posedge clk) begin
    flush_ack <= flush_seen;
  end

  // After a lane reset, wait for the request to rise and fall once
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_in_reset <= 1'b1;
      awaiting_flush <= 1'b1;
      flush_risen <= 1'b0;
    end else begin
      lane_in_reset <= 1'b0;
      if (awaiting_flush) begin
        if (flush_seen) begin
          flush_risen <= 1'b1;
        end else if (flush_risen) begin
          awaiting_flush <= 1'b0;
          flush_risen <= 1'b0;
        end
      end
    end
  end

  assign write_hold = flush_seen || awaiting_flush;

  // Bring in the read pointer through one more register
  // The extra stage lets the synchronized flush request arrive no later than a
  // read pointer that jumps to zero.
  xcdr_sync #(
    .WIDTH(8)
  ) u_read_sync (
    .clk(clk),
    .rst(rst),
    .d_async(read_gray_async),
    .q(read_gray_synchronized)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_gray_sampled <= '0;
    end else begin
      read_gray_sampled <= read_gray_synchronized;
    end
  end

  assign read_pointer = gray_to_binary(read_gray_sampled);

  // Drop a block when all 128 entries are in use
  assign buffer_full = (write_pointer[7] != read_pointer[7]) && (write_pointer[6:0] == read_pointer[6:0]);
  assign write_accept = write_valid && !buffer_full;

  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write_valid && buffer_full;
    end
  end

  // Hold a dropped block or an input gap until the next flush
  // The level tells the core that the lane's stream has a hole, and it clears in the
  // same cycle that flush_ack rises, so the core sees it clear before the flush ends.
  // A gap reaches the core well before the block after it, which still has to pass
  // the write register, the macro and the Gray pointer.
  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      hole_held <= 1'b0;
    end else if ((write_valid && buffer_full) || gap) begin
      hole_held <= 1'b1;
    end
  end

  // Load the write register and advance the pointer
  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      ram_write_enable <= 1'b0;
      ram_write_address <= '0;
      ram_write_data <= '0;
      ram_write_flags <= '0;
      write_pointer <= '0;
    end else begin
      ram_write_enable <= write_accept;
      ram_write_address <= write_pointer[6:0];
      ram_write_data <= write_payload;
      ram_write_flags <= write_flags;
      if (write_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // Write the flags beside the macro
  // The flags are cleared during a flush and not by the lane reset, because
  // the core can still read published entries until it sees the reset.
  xcdr_clock_gate u_flag_gate (
    .clk(clk),
    .enable(ram_write_enable || flush_seen),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (flush_seen) begin
      flag_bits <= '0;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (ram_write_address == 7'(entry)) begin
          flag_bits[3*entry +: 3] <= ram_write_flags;
        end
      end
    end
  end

  // Publish the Gray pointer one cycle after the write
  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      committed_pointer <= '0;
      write_gray <= '0;
    end else begin
      committed_pointer <= write_pointer;
      write_gray <= binary_to_gray(committed_pointer);
    end
  end

endmodule
