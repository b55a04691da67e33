// 8GFC word transmitter
`timescale 1ns/1ps
module xcdr_tb_word_tx (
  input  logic        clock,
  input  longint      skipped,
  output logic [39:0] word,
  output logic        valid
);
  import xcdr_tb_pkg::*;

  // Injected error kinds
  localparam int ERROR_NONE = 0;
  localparam int ERROR_CODE = 1;
  localparam int ERROR_DISPARITY = 2;
  localparam int ERROR_ALTERNATE = 3;
  localparam int ERROR_CONTROL = 4;
  localparam int ERROR_ORDERED = 5;
  localparam int ERROR_SUB_BLOCK = 6;
  localparam string ERROR_NAME [7] = '{"no", "code", "disparity", "alternate code", "control character", "K28.7 ordered set",
                                       "4-bit sub-block disparity"};

  logic line [$];
  bit positive = 1'b0;
  bit started = 1'b0;
  int index = 0;
  int error_countdown = 0;
  int targeted = 0;
  int quiet_until = 0;
  longint handled = 0;
  longint line_bits = 0;
  logic [39:0] next_word = '0;
  bit next_valid = 1'b0;

  initial begin
    word = '0;
    valid = 1'b0;
  end

  task automatic send(input logic [9:0] character);
    for (int i = 0; i < 10; i++) begin
      line.push_back(character[i]);
    end
    line_bits += 10;
  endtask

  // Whether the line ends in 1, 1, 0, the start of the comma 1100000
  function automatic bit ends_in_comma_prefix();
    int size = line.size();
    return size >= 3 && line[size - 3] == 1'b1 && line[size - 2] == 1'b1 && line[size - 1] == 1'b0;
  endfunction

  // Send a data word whose character 2 arrives as 000000 1111
  // Character 1 is picked to end in h = j = 1, so the errored character forms the comma 1100000 with it.
  // Character 3 starts with a = 0, so that no second comma forms, and has an unbalanced sub-block, so the
  // receiver's running disparity agrees with the transmitter's again before the next word.
  task automatic send_comma_error(input logic [31:0] value);
    longint start;
    longint comma;
    logic [7:0] pick;
    logic [9:0] character;
    bit trial;
    start = line_bits;
    send(encode_data(value[7:0], positive, 1'b0));

    // Pick character 1
    pick = value[15:8];
    for (int tries = 0; tries < 256; tries++) begin
      trial = positive;
      character = encode_data(pick, trial, 1'b0);
      if (character[8] && character[9]) begin
        break;
      end
      pick++;
    end
    send(encode_data(pick, positive, 1'b0));

    // Replace character 2 on the line
    character = encode_data(value[23:16], positive, 1'b0);
    send(character_bits(6'b000000, 4'b1111));

    // Pick character 3
    pick = value[31:24];
    for (int tries = 0; tries < 256; tries++) begin
      trial = positive;
      character = encode_data(pick, trial, 1'b0);
      if (!character[0] && (ones(character, 6) != 3 || ones({6'd0, character[9:6]}, 4) != 2)) begin
        break;
      end
      pick++;
    end
    send(encode_data(pick, positive, 1'b0));

    // Locate the false comma and the next word's comma in the receiver's searches
    comma = start + 18;
    word_comma_error_offset = int'(comma % 40);
    word_comma_ordered_offset = int'((start + 40) % 40);
    word_comma_error_shared = comma / 40 == (start + 40) / 40;
    word_comma_error_sent = 1'b1;
    client_words.make_error(index);
    note($sformatf("8GFC line error in word %0d: a comma at offset %0d of a search, the next word's comma at offset %0d of %s",
                   index, word_comma_error_offset, word_comma_ordered_offset,
                   word_comma_error_shared ? "the same search" : "the next search"));
  endtask

  // Encode the next word of the stream onto the line
  task automatic encode_next();
    logic [31:0] value;
    word_kind_t kind;
    bit corrupt;
    int error_kind;
    int target;
    int slip;
    bit done;
    value = client_words.get(index);
    kind = client_words.kind_at(index);
    if (index == word_comma_error && kind == WORD_DATA) begin
      send_comma_error(value);
      word_last_index = index;
      index++;
      return;
    end

    // Choose an injected error for a data word, and for the last two kinds the character that carries it
    corrupt = 1'b0;
    error_kind = ERROR_NONE;
    if (kind == WORD_DATA && (word_disparity_errors > 0 || word_code_errors > 0 || word_sub_block_errors > 0
                              || word_alternate_errors > 0 || word_control_errors > 0)) begin
      if (error_countdown <= 0) begin
        corrupt = 1'b1;
        error_kind = word_code_errors > 0 ? ERROR_CODE
                   : word_disparity_errors > 0 ? ERROR_DISPARITY
                   : word_sub_block_errors > 0 ? ERROR_SUB_BLOCK
                   : word_alternate_errors > 0 ? ERROR_ALTERNATE : ERROR_CONTROL;
        error_countdown = word_error_spacing;
      end else begin
        error_countdown--;
      end
    end
    target = 1 + targeted % 3;

    // Start an ordered set with K28.7 once the word errors are sent, away from any other error
    if (kind == WORD_ORDERED && word_ordered_errors > 0 && !corrupt && index >= quiet_until
        && word_code_errors == 0 && word_disparity_errors == 0 && word_sub_block_errors == 0 && word_alternate_errors == 0
        && word_control_errors == 0) begin
      corrupt = 1'b1;
      error_kind = ERROR_ORDERED;
    end

    // Slip by one neutral character inside a run of idle words
    slip = 0;
    if (word_slips != 0 && kind == WORD_IDLE && client_words.kind_at(index + 1) == WORD_IDLE
        && client_words.kind_at(index + 2) == WORD_IDLE && client_words.kind_at(index - 1 < 0 ? 0 : index - 1) == WORD_IDLE) begin
      slip = word_slips > 0 ? 1 : -1;
      word_slips = word_slips > 0 ? word_slips - 1 : word_slips + 1;
      note($sformatf("8GFC comma slip of %0d character at word %0d", slip, index));
    end

    done = 1'b0;
    if (kind == WORD_DATA) begin
      send(encode_data(value[7:0], positive, 1'b0));
    end else if (error_kind == ERROR_ORDERED) begin
      // K28.7 holds the comma at the same place as K28.5, and D5.7 after it forms no other comma
      send(positive ? character_bits(6'b110000, 4'b0111) : character_bits(6'b001111, 4'b1000));
      done = 1'b1;
    end else begin
      send(encode_comma(positive));
    end
    for (int k = 1; k < 4; k++) begin
      if (slip < 0 && k == 3) begin
        continue;
      end
      if (corrupt && !done && error_kind == ERROR_CODE && positive && !ends_in_comma_prefix()) begin
        // Send 000011 1101: an invalid 6-bit code whose disparity stays legal and which forms no comma with any neighbour
        send(character_bits(6'b000011, 4'b1101));
        done = 1'b1;
        continue;
      end
      if (corrupt && !done && error_kind == ERROR_DISPARITY && k == 3) begin
        // D0.1 with the 6-bit code of the other running disparity
        send(encode_data(8'h20, positive, 1'b1));
        done = 1'b1;
        continue;
      end
      if (corrupt && !done && error_kind == ERROR_SUB_BLOCK && positive == word_sub_block_errors[0]) begin
        // D9 keeps the running disparity through its balanced 6-bit code 100101, then takes the 4-bit code of
        // D.x.0 for the other running disparity: 0100 after negative, 1011 after positive. Only the
        // 4-bit sub-block breaks the disparity rule. The character leaves the running disparity as it found
        // it, and its leading 1, 0 forms no comma with the character before. The remaining count's parity
        // picks the running disparity, so that both columns of the code are tried.
        send(positive ? character_bits(6'b100101, 4'b1011) : character_bits(6'b100101, 4'b0100));
        done = 1'b1;
        continue;
      end
      if (corrupt && !done && error_kind == ERROR_ALTERNATE && k == target && positive) begin
        // D21.7 with the alternate 4-bit code 1000, which D21 never takes: a code violation that forms no comma
        send(character_bits(6'b101010, 4'b1000));
        positive = 1'b0;
        done = 1'b1;
        continue;
      end
      if (corrupt && !done && error_kind == ERROR_CONTROL && k == target) begin
        // K28.0, a valid control character without a comma, makes the word an error word that is not counted
        send(positive ? character_bits(6'b110000, 4'b1011) : character_bits(6'b001111, 4'b0100));
        done = 1'b1;
        continue;
      end
      send(encode_data(value[8 * k +: 8], positive, 1'b0));
    end
    if (slip > 0) begin
      send(encode_data(8'hB5, positive, 1'b0));
    end
    if (corrupt && !done) begin
      note($sformatf("8GFC %s error fell back to no error at word %0d", ERROR_NAME[error_kind], index));
    end
    if (corrupt && done) begin
      client_words.make_error(index);
      note($sformatf("8GFC %s error in word %0d", ERROR_NAME[error_kind], index));
      case (error_kind)
        ERROR_CODE: word_code_errors--;
        ERROR_DISPARITY: word_disparity_errors--;
        ERROR_SUB_BLOCK: word_sub_block_errors--;
        ERROR_ALTERNATE: word_alternate_errors--;
        ERROR_CONTROL: word_control_errors--;
        default: word_ordered_errors--;
      endcase
      quiet_until = index + 20;
      if (error_kind == ERROR_CONTROL || error_kind == ERROR_ORDERED) begin
        word_injected_controls++;
      end else begin
        word_injected_errors++;
      end
      if (error_kind == ERROR_ALTERNATE || error_kind == ERROR_CONTROL) begin
        targeted++;
      end
    end
    word_last_index = index;
    index++;
  endtask

  task automatic step();
    next_valid = 1'b0;
    if (word_restart) begin
      word_restart = 1'b0;
      started = 1'b0;
    end
    if (word_mode == 0 || $realtime < word_start_ns) begin
      started = 1'b0;
      next_word = {8'($urandom), $urandom};
      return;
    end
    if (!started) begin
      started = 1'b1;
      index = word_first;
      line.delete();
      line_bits = 0;
      positive = 1'b0;
      error_countdown = word_error_spacing;

      // Start the words at a bit offset of the received word
      // Alternate bits hold no run of two, so they form no comma with the first character.
      for (int i = 0; i < word_line_offset; i++) begin
        line.push_back(i[0]);
        line_bits++;
      end
    end
    while (line.size() < 80) begin
      encode_next();
    end
    for (int i = 0; i < 40; i++) begin
      next_word[i] = line.pop_front();
    end
    next_valid = 1'b1;
  endtask

  always @(posedge clock) begin
    while (handled < skipped) begin
      handled++;
      step();
    end
    step();
    word <= next_word;
    valid <= next_valid;
  end

endmodule
