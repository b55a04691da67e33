// 8GFC word decoder
module xcdr_fc8_decode
  import xcdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [39:0] word,
  input  logic        word_valid,
  output logic        block_valid,
  output logic [65:0] block,
  output logic        word_sync,
  output logic        code_error
);

  localparam logic [1:0] KIND_ERROR = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_ORDERED_SET = 2'd2;
  localparam logic [1:0] KIND_IDLE = 2'd3;

  // Comma of K28.5 in bits a to g, bit a in bit 0
  localparam logic [6:0] COMMA_NEGATIVE = 7'b1111100;
  localparam logic [6:0] COMMA_POSITIVE = 7'b0000011;

  localparam logic [7:0] BYTE_K28_5 = 8'hBC;
  localparam logic [23:0] IDLE_CHARACTERS = 24'hB5_B5_95;

  logic [39:0] input_word;
  logic        input_valid;

  logic [39:0] previous_word;
  logic [79:0] window;
  logic [39:0] comma_found;
  logic [4:0]  group_found;
  logic [2:0]  group_offset [5];
  logic        comma_seen;
  logic        comma_multiple;
  logic [5:0]  comma_offset;
  logic [5:0]  alignment_offset;
  logic [1:0]  comma_count;
  logic        comma_repeats;
  logic        word_accept;
  logic        sync_next;
  logic        align_clk;
  logic [39:0] aligned_word;
  logic        aligned_valid;
  logic        aligned_pass;

  logic        running_disparity;
  logic [4:0]  character_disparity;
  logic [31:0] word_bytes;
  logic [3:0]  character_k;
  logic [3:0]  character_code_error;
  logic [3:0]  character_disparity_error;
  logic        word_errored;
  logic [1:0]  word_kind;
  logic        pair_clk;
  logic        first_held;
  logic [31:0] first_bytes;
  logic [1:0]  first_kind;
  logic [63:0] pair_payload;
  logic [1:0]  pair_header;

  // Register the word at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      input_word <= '0;
      input_valid <= 1'b0;
    end else begin
      input_word <= word;
      input_valid <= word_valid;
    end
  end

  // Search every offset of the last two words for a comma
  assign window = {input_word, previous_word};

  always_comb begin
    for (int offset = 0; offset < 40; offset++) begin
      comma_found[offset] = (window[offset +: 7] == COMMA_NEGATIVE) || (window[offset +: 7] == COMMA_POSITIVE);
    end
  end

  // Take the highest offset that holds a comma, in groups of eight
  // The commas of one search act in line order, so the last one sets the
  // alignment. An earlier comma has already moved it and restarted the count,
  // so the last one never counts as a repeat when the search holds several.
  always_comb begin
    comma_multiple = 1'b0;
    for (int group = 0; group < 5; group++) begin
      group_found[group] = |comma_found[8*group +: 8];
      comma_multiple = comma_multiple
        || (|(comma_found[8*group +: 8] & (comma_found[8*group +: 8] - 8'd1)));
      group_offset[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (comma_found[8*group + bit_index]) begin
          group_offset[group] = 3'(bit_index);
        end
      end
    end
    comma_multiple = comma_multiple || (|(group_found & (group_found - 5'd1)));
    comma_offset = '0;
    for (int group = 0; group < 5; group++) begin
      if (group_found[group]) begin
        comma_offset = {3'(group), group_offset[group]};
      end
    end
  end

  assign comma_seen = |comma_found;
  assign word_accept = enable && input_valid;
  assign comma_repeats = (comma_offset == alignment_offset) && (comma_count != 2'd0)
    && !comma_multiple;

  // Follow the word sync rule
  always_comb begin
    sync_next = word_sync;
    if (comma_seen) begin
      if (!comma_repeats) begin
        sync_next = 1'b0;
      end else if (comma_count == 2'd2) begin
        sync_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      alignment_offset <= '0;
      comma_count <= '0;
      word_sync <= 1'b0;
      aligned_valid <= 1'b0;
      aligned_pass <= 1'b0;
    end else begin
      aligned_valid <= word_accept;
      aligned_pass <= word_sync && sync_next;
      if (word_accept) begin
        word_sync <= sync_next;
        if (comma_seen) begin
          if (!comma_repeats) begin
            alignment_offset <= comma_offset;
            comma_count <= 2'd1;
          end else if (comma_count != 2'd3) begin
            comma_count <= comma_count + 2'd1;
          end
        end
      end
    end
  end

  // Align the word at the current offset
  // A word that moves the alignment is never passed on, so it is left at the
  // old offset and the comma search stays off the shifter's select path.
  xcdr_clock_gate u_align_gate (
    .clk(clk),
    .enable(word_accept || rst),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (rst) begin
      previous_word <= '0;
      aligned_word <= '0;
    end else begin
      previous_word <= input_word;
      aligned_word <= window[{1'b0, alignment_offset} +: 40];
    end
  end

  // Decode four characters with the disparity carried between them
  assign character_disparity[0] = running_disparity;

  for (genvar index = 0; index < 4; index++) begin : g_character
    xcdr_decoder_8b10b u_decoder (
      .character(aligned_word[10*index +: 10]),
      .disparity_in(character_disparity[index]),
      .disparity_out(character_disparity[index+1]),
      .data(word_bytes[8*index +: 8]),
      .is_k(character_k[index]),
      .code_error(character_code_error[index]),
      .disparity_error(character_disparity_error[index])
    );
  end

  // Classify the word
  assign word_errored = |(character_code_error | character_disparity_error);

  always_comb begin
    if (word_errored) begin
      word_kind = KIND_ERROR;
    end else if (character_k == 4'b0000) begin
      word_kind = KIND_DATA;
    end else if ((character_k == 4'b0001) && (word_bytes[7:0] == BYTE_K28_5)) begin
      word_kind = (word_bytes[31:8] == IDLE_CHARACTERS) ? KIND_IDLE : KIND_ORDERED_SET;
    end else begin
      word_kind = KIND_ERROR;
    end
  end

  // Form a block from the held word and this one
  always_comb begin
    pair_header = HEADER_CONTROL;
    if ((first_kind == KIND_ERROR) || (word_kind == KIND_ERROR)) begin
      pair_payload = PAYLOAD_ERROR;
    end else if ((first_kind == KIND_IDLE) && (word_kind == KIND_IDLE)) begin
      pair_payload = PAYLOAD_IDLE;
    end else if ((first_kind == KIND_DATA) && (word_kind == KIND_DATA)) begin
      pair_payload = {word_bytes, first_bytes};
      pair_header = HEADER_DATA;
    end else if (word_kind == KIND_DATA) begin
      pair_payload = {word_bytes, first_bytes[31:8], TYPE_OS_DATA};
    end else if (first_kind == KIND_DATA) begin
      pair_payload = {word_bytes[31:8], first_bytes, TYPE_DATA_OS};
    end else begin
      pair_payload = {word_bytes[31:8], 8'h00, first_bytes[31:8], TYPE_OS_OS};
    end
  end

  // Pair words from the first word after word sync
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      running_disparity <= 1'b0;
      first_held <= 1'b0;
      block_valid <= 1'b0;
      code_error <= 1'b0;
    end else begin
      block_valid <= aligned_valid && aligned_pass && first_held;
      code_error <= aligned_valid && aligned_pass && word_errored;
      if (aligned_valid) begin
        running_disparity <= character_disparity[4];
        first_held <= aligned_pass && !first_held;
      end
    end
  end

  xcdr_clock_gate u_pair_gate (
    .clk(clk),
    .enable((aligned_valid && aligned_pass) || rst),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      first_bytes <= '0;
      first_kind <= KIND_ERROR;
      block <= '0;
    end else if (first_held) begin
      block <= {pair_payload, pair_header};
    end else begin
      first_bytes <= word_bytes;
      first_kind <= word_kind;
    end
  end

endmodule
