// Lane merge and reorder window
module xcdr_lane_merge
  import xcdr_pkg::*;
#(
  parameter int REORDER_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         group_valid,
  input  logic [255:0] group_payload,
  input  logic [11:0]  group_flags,
  input  logic         marker_row,
  input  logic [7:0]   lane_map,
  input  logic         single_lane,
  input  logic         delete_enable,
  input  logic         insert_enable,
  input  logic         close_request,
  output logic         close_done,
  input  logic         read_issued,
  output logic         read_allowed,
  output logic         entry_valid,
  output logic [263:0] entry_blocks,
  input  logic         entry_ready,
  output logic [2:0]   inserted_count,
  output logic         idle_deleted,
  output logic         last_block_idle
);

  localparam logic [65:0] BLOCK_IDLE = {PAYLOAD_IDLE, HEADER_CONTROL};
  localparam logic [65:0] BLOCK_ERROR = {PAYLOAD_ERROR, HEADER_CONTROL};
  localparam int COUNT_WIDTH = 5;

  localparam logic [1:0] STREAM_OPEN = 2'd0;
  localparam logic [1:0] STREAM_CLOSING = 2'd1;
  localparam logic [1:0] STREAM_CLOSED = 2'd2;

  logic [1:0]             stream_state;
  logic [15:0]            lane_select;

  logic [65:0]            logical_block [4];
  logic [3:0]             logical_idle;
  logic [3:0]             position_valid;
  logic [3:0]             deletable;
  logic [3:0]             delete_at;
  logic                   deletable_before;
  logic                   shifted;
  logic [3:0]             shift_at;
  logic [3:0]             held_next;
  logic [3:0]             held_after;
  logic [65:0]            slot_block [4];
  logic [65:0]            slot_following [4];
  logic [3:0]             slot_shift;
  logic [65:0]            kept_block [4];
  logic [2:0]             kept_count;

  logic                   take_group;
  logic                   insert;
  logic [2:0]             insert_count;
  logic                   idle_inserted;
  logic                   close_item;
  logic                   item_valid;
  logic [2:0]             item_count;
  logic                   room_for_one;
  logic                   room_for_insert;
  logic [COUNT_WIDTH-1:0] load_base;
  logic [COUNT_WIDTH-1:0] load_next;

  logic                   merged_valid;
  logic [2:0]             merged_count;
  logic [65:0]            merged_block [4];
  logic                   merged_close;
  logic                   merged_close_error;
  logic                   issued_previous;

  logic [3:0]             partial_held;
  logic [65:0]            partial_block [3];
  logic [2:0]             held_above;
  logic [3:0]             reach;
  logic [65:0]            packed_block [4];
  logic                   push;
  logic [263:0]           packed_entry;

  logic [COUNT_WIDTH-1:0] window_count;
  logic [COUNT_WIDTH-1:0] window_count_next;
  logic                   window_empty;
  logic [REORDER_DEPTH-1:0] window_head;
  logic [REORDER_DEPTH-1:0] window_tail;
  logic [REORDER_DEPTH-1:0] window_write;
  logic [REORDER_DEPTH-1:0] window_clock;
  logic [263:0]           window_entry [REORDER_DEPTH];
  logic [263:0]           head_entry;
  logic                   bypass;
  logic                   store;
  logic                   pop;

  // Decode the lane map at each marker row
  // A moved lane's new number reaches lane_map while entries written before
  // its marker are still being read, so the map is taken with the marker row.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_select <= '0;
    end else begin
      for (int position = 0; position < 4; position++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (single_lane) begin
            lane_select[4*position + lane] <= (position == 0) && (lane == 0);
          end else if (marker_row) begin
            lane_select[4*position + lane] <= (lane_map[2*lane +: 2] == 2'(position));
          end
        end
      end
    end
  end

  // Put the read into stream order
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logical_block[position] = '0;
      logical_idle[position] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        logical_block[position][65:2] = logical_block[position][65:2] | ({64{lane_select[4*position + lane]}} & group_payload[64*lane +: 64]);
        logical_block[position][1] = logical_block[position][1] | (lane_select[4*position + lane] & group_flags[3*lane + FLAG_CTRL]);
        logical_idle[position] = logical_idle[position] | (lane_select[4*position + lane] & group_flags[3*lane + FLAG_IDLE]);
      end
      logical_block[position][0] = ~logical_block[position][1];
    end
  end

  // Find the first deletable idle
  assign position_valid = single_lane ? 4'b0001 : 4'b1111;

  always_comb begin
    deletable[0] = delete_enable & position_valid[0] & logical_idle[0] & last_block_idle;
    for (int position = 1; position < 4; position++) begin
      deletable[position] = delete_enable & position_valid[position] & logical_idle[position] & logical_idle[position - 1];
    end
    deletable_before = 1'b0;
    for (int position = 0; position < 4; position++) begin
      delete_at[position] = deletable[position] & ~deletable_before;
      deletable_before = deletable_before | deletable[position];
    end
  end

  // Count the kept blocks
  always_comb begin
    if (single_lane) begin
      kept_count = {2'd0, ~delete_at[0]};
    end else begin
      kept_count = 3'd4 - {2'd0, |delete_at};
    end
  end

  // Place each kept block at its entry slot
  // Blocks are placed a cycle ahead of packing, so the packing needs only a two-way select.
  // A slot past the deleted position takes the block after its own.
  always_comb begin
    shifted = 1'b0;
    for (int position = 0; position < 4; position++) begin
      shifted = shifted | delete_at[position];
      shift_at[position] = shifted;
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_block[slot] = '0;
      slot_following[slot] = '0;
      slot_shift[slot] = 1'b0;
      for (int held = 0; held < 4; held++) begin
        slot_block[slot] = slot_block[slot] | ({66{held_next[held]}} & logical_block[(slot - held + 4) % 4]);
        slot_following[slot] = slot_following[slot] | ({66{held_next[held]}} & logical_block[(slot - held + 5) % 4]);
        slot_shift[slot] = slot_shift[slot] | (held_next[held] & shift_at[(slot - held + 4) % 4]);
      end
      kept_block[slot] = slot_shift[slot] ? slot_following[slot] : slot_block[slot];
    end
  end

  // Count what may still reach the window
  // A read_issued read reaches group_valid two cycles later, and a read may be decided in any
  // cycle with read_allowed high, so both hold a place until their group has been merged.
  assign load_base = window_count
                   + COUNT_WIDTH'(merged_valid)
                   + COUNT_WIDTH'(issued_previous)
                   + COUNT_WIDTH'(read_issued)
                   + COUNT_WIDTH'(read_allowed);
  assign room_for_one = (load_base < COUNT_WIDTH'(REORDER_DEPTH));
  // An insertion never takes the last free entry, so that load_next stays within the
  // window with the insertion counted and the next read is granted.
  assign room_for_insert = (load_base + COUNT_WIDTH'(1) < COUNT_WIDTH'(REORDER_DEPTH));

  // Choose the item of this cycle
  assign take_group = group_valid & (stream_state == STREAM_OPEN) & ~close_request;
  assign insert = insert_enable
                & ~group_valid
                & last_block_idle
                & ~idle_inserted
                & (stream_state == STREAM_OPEN)
                & ~close_request
                & room_for_insert;
  assign close_item = close_request & (stream_state == STREAM_OPEN) & room_for_one;
  assign item_valid = take_group | insert | close_item;

  // Insert idle blocks up to the next entry boundary
  // Entries then stay aligned with the four-lane reads, so no entry waits for
  // the next read after its last block has arrived.
  always_comb begin
    case (1'b1)
      held_next[1]: insert_count = 3'd3;
      held_next[2]: insert_count = 3'd2;
      held_next[3]: insert_count = 3'd1;
      default: insert_count = 3'd4;
    endcase
  end

  assign item_count = take_group ? kept_count : (insert ? insert_count : 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      merged_count <= '0;
      merged_close <= 1'b0;
      merged_close_error <= 1'b0;
      idle_inserted <= 1'b0;
      inserted_count <= '0;
      idle_deleted <= 1'b0;
      issued_previous <= 1'b0;
    end else begin
      merged_valid <= item_valid;
      merged_count <= item_count;
      merged_close <= close_item;
      merged_close_error <= close_item & ~last_block_idle;
      idle_inserted <= insert;
      inserted_count <= insert ? insert_count : 3'd0;
      idle_deleted <= take_group & |delete_at;
      issued_previous <= read_issued;
    end
  end

  // Load the merged blocks at their entry slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (close_item) begin
        merged_block[slot] <= (held_next[slot] & ~last_block_idle) ? BLOCK_ERROR : BLOCK_IDLE;
      end else if (insert) begin
        merged_block[slot] <= BLOCK_IDLE;
      end else begin
        merged_block[slot] <= kept_block[slot];
      end
    end
  end

  // Track the last block passed on
  always_ff @(posedge clk) begin
    if (rst) begin
      last_block_idle <= 1'b1;
    end else if (close_item) begin
      last_block_idle <= 1'b1;
    end else if (take_group) begin
      last_block_idle <= single_lane ? logical_idle[0] : logical_idle[3];
    end
  end

  // Sequence the stream close
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_state <= STREAM_OPEN;
      close_done <= 1'b0;
    end else begin
      close_done <= 1'b0;
      case (stream_state)
        STREAM_OPEN: begin
          if (close_item) begin
            stream_state <= STREAM_CLOSING;
          end
        end
        STREAM_CLOSING: begin
          if (!merged_valid && window_empty) begin
            stream_state <= STREAM_CLOSED;
            close_done <= 1'b1;
          end
        end
        default: begin
          if (!close_request) begin
            stream_state <= STREAM_OPEN;
          end
        end
      endcase
    end
  end

  // Grant a read only if every read in flight still finds room
  assign load_next = load_base + COUNT_WIDTH'(item_valid) + COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_allowed <= 1'b0;
    end else begin
      read_allowed <= (load_next <= COUNT_WIDTH'(REORDER_DEPTH)) & (stream_state == STREAM_OPEN) & ~close_request;
    end
  end

  // Fill the entry from the partial blocks first
  assign held_above[0] = |partial_held[3:1];
  assign held_above[1] = |partial_held[3:2];
  assign held_above[2] = partial_held[3];

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      packed_block[slot] = held_above[slot] ? partial_block[slot] : merged_block[slot];
    end
    packed_block[3] = merged_block[3];
  end

  // Complete an entry once four blocks are present
  assign reach[0] = merged_count[2];
  assign reach[1] = (merged_count >= 3'd3);
  assign reach[2] = (merged_count >= 3'd2);
  assign reach[3] = (merged_count != 3'd0);

  always_comb begin
    if (merged_close) begin
      push = merged_valid & (~partial_held[0] | merged_close_error);
    end else begin
      push = merged_valid & |(partial_held & reach);
    end
  end

  // Track the partial entry as the merged item will leave it
  // This is the fill one cycle ahead of partial_held, so the slot selects of stage 1 come from a flop.
  always_comb begin
    held_after = held_next;
    if (close_item | insert) begin
      held_after = 4'b0001;
    end else if (item_valid) begin
      case (item_count[1:0])
        2'd1: held_after = {held_next[2:0], held_next[3]};
        2'd2: held_after = {held_next[1:0], held_next[3:2]};
        2'd3: held_after = {held_next[0], held_next[3:1]};
        default: held_after = held_next;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_next <= 4'b0001;
      partial_held <= 4'b0001;
    end else begin
      held_next <= held_after;
      partial_held <= held_next;
    end
  end

  // Take new blocks into the free slots
  // After a push every slot takes the remainder of the read.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (merged_valid & (push | ~held_above[slot])) begin
        partial_block[slot] <= merged_block[slot];
      end
    end
  end

  assign packed_entry = {packed_block[3], packed_block[2], packed_block[1], packed_block[0]};

  // Pass an entry straight on when the window is empty
  assign bypass = push & window_empty & entry_ready;
  assign store = push & ~bypass;
  assign pop = ~window_empty & entry_ready;
  assign window_count_next = window_count + COUNT_WIDTH'(store) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      window_empty <= 1'b1;
      window_head <= REORDER_DEPTH'(1);
      window_tail <= REORDER_DEPTH'(1);
    end else begin
      window_count <= window_count_next;
      window_empty <= (window_count_next == '0);
      if (store) begin
        window_tail <= {window_tail[REORDER_DEPTH-2:0], window_tail[REORDER_DEPTH-1]};
      end
      if (pop) begin
        window_head <= {window_head[REORDER_DEPTH-2:0], window_head[REORDER_DEPTH-1]};
      end
    end
  end

  // Store window entries behind their own clock gates
  assign window_write = {REORDER_DEPTH{store}} & window_tail;

  for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_window
    xcdr_clock_gate u_gate (
      .clk       (clk),
      .enable    (window_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (window_clock[entry])
    );

    logic [263:0] stored;

    always_ff @(posedge window_clock[entry]) begin
      stored <= packed_entry;
    end

    assign window_entry[entry] = stored;
  end

  // Select the oldest entry
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < REORDER_DEPTH; entry++) begin
      head_entry = head_entry | ({264{window_head[entry]}} & window_entry[entry]);
    end
  end

  assign entry_valid = ~window_empty | push;
  assign entry_blocks = window_empty ? packed_entry : head_entry;

endmodule
