// Lane window and entropy decoder

module rvd_lane_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  output logic [2:0]  queue_count,
  input  logic        head_present,
  input  logic        head_empty,
  input  logic        head_marker_error,
  input  logic        after_present,
  input  logic        after_empty,
  input  logic        after_marker_error,
  output logic        retire,
  input  logic [2:0]  blocks_sent,
  output logic [2:0]  blocks_opened,
  output logic        level_valid,
  output logic        level_write,
  output logic        level_first,
  output logic        level_end,
  output logic [1:0]  level_slot,
  output logic [1:0]  level_plane,
  output logic [5:0]  level_position,
  output logic [12:0] level_value,
  output logic [6:0]  level_factor,
  output logic        ev_decode,
  output logic        busy
);

  // Word ring around the window
  logic [63:0]  slot_data [4];
  logic [3:0]   slot_last;
  logic [2:0]   fill_index;
  logic [2:0]   head_index;
  logic [2:0]   held;
  logic [1:0]   head;
  logic [1:0]   head_next;
  logic         valid0;
  logic         valid1;
  logic         last0;
  logic         last1;

  // Decoder state
  logic [8:0]   bit_pointer;
  logic [5:0]   offset_n;
  logic [4:0]   step_offset;
  logic [1:0]   upper_offset_n;
  logic [8:0]   pointer_next;
  logic         code_first;
  logic         code_run;
  logic [2:0]   rice_k;
  logic [6:0]   remain;
  logic [4:0]   block;
  logic [1:0]   block_slot;
  logic         exhausted;
  logic         fault;
  logic         fill;
  logic         zero_active;
  logic [4:0]   zero_block;
  logic         skip_active;

  // Decoded code, one cycle behind
  logic         raw_valid;
  logic         raw_write;
  logic         raw_first;
  logic         raw_end;
  logic         raw_slice_end;
  logic [4:0]   raw_block;
  logic [1:0]   raw_slot;
  logic [5:0]   raw_position;
  logic [35:0]  raw_bits;
  logic [3:0]   raw_zeros;
  logic [2:0]   raw_k;
  logic         raw_escape;
  logic [3:0]   block_scale;
  logic [3:0]   scale_code;

  // Targets prepared from registered state
  logic         level_code;
  logic         remain_one;
  logic         last_block;
  logic [4:0]   code_length [13];
  logic [8:0]   code_sum [13];
  logic [12:0]  code_cross;
  logic [12:0]  code_over;
  logic [8:0]   hold_target [13];
  logic [8:0]   jump_target;
  logic [8:0]   skip_target;

  // Window words prepared for the next cycle
  logic [63:0]  landing [4];
  logic [63:0]  stream_word [4];
  logic [1:0]   head_plus [4];
  logic [98:0]  stay_window;
  logic [65:0]  step_window;
  logic [35:0]  jump_window;
  logic         stayed;
  logic         moved_one;
  logic         moved_two;
  logic [12:0]  hold_move;
  logic         move_one;
  logic         move_two;

  // Code fields at the pointer
  logic [5:0]   offset;
  logic [66:0]  stay_32;
  logic [50:0]  stay_16;
  logic [42:0]  stay_8;
  logic [38:0]  stay_4;
  logic [36:0]  stay_2;
  logic [35:0]  stay_1;
  logic [50:0]  step_16;
  logic [42:0]  step_8;
  logic [38:0]  step_4;
  logic [36:0]  step_2;
  logic [35:0]  step_1;
  logic [35:0]  stay_bits;
  logic [35:0]  step_bits;
  logic [35:0]  jump_bits;
  logic [35:0]  bits;
  logic [12:0]  prefix;
  logic [5:0]   prefix_pick;
  logic [12:0]  lead;
  logic [12:0]  lead_seen;
  logic [8:0]   idle_target;
  logic         idle_one;
  logic         idle_two;
  logic [8:0]   jump_choice;
  logic [8:0]   none_target;
  logic [8:0]   hold_choice [13];
  logic [8:0]   chosen_target [13];
  logic [12:0]  one_at;
  logic [12:0]  two_at;
  logic [12:0]  stay_at;
  logic         move_stay;
  logic [12:0]  target_bit [9];
  logic [12:0]  zeros_bit [4];
  logic [5:0]   remain_bit [7];
  logic         lead_none;
  logic [12:0]  flag_bit;
  logic [6:0]   run_size [6];
  logic [7:0]   run_left [6];
  logic [5:0]   run_match;
  logic [5:0]   run_past;
  logic [12:0]  end_at;
  logic [12:0]  slice_at;
  logic [12:0]  fault_at;
  logic [3:0]   code_zeros;
  logic         code_flag;
  logic         code_fault;
  logic         crossed;
  logic         overrun;
  logic         block_end;
  logic         slice_last;
  logic [6:0]   run_remain;
  logic [2:0]   rice_base;
  logic         rice_top;
  logic [2:0]   rice_update;
  logic         first_ended;
  logic         first_kept;
  logic         run_ended;
  logic         run_kept;
  logic [6:0]   remain_ended;
  logic [6:0]   remain_kept;
  logic [4:0]   block_ended;
  logic [4:0]   block_kept;
  logic [4:0]   block_plus_one;

  // Control
  logic [2:0]   blocks_pending;
  logic         slot_free;
  logic         slice_start;
  logic         head_zero;
  logic         window_ready;
  logic         step;
  logic         skip_step;
  logic         skip_done;
  logic [2:0]   skip_words;
  logic         zero_emit;
  logic         fill_done;
  logic         slice_clean;
  logic         slice_spare;
  logic         fault_fill;
  logic         finish;
  logic         clean_retire;
  logic         next_present;
  logic         next_empty;
  logic         next_marker_error;

  // Value extraction
  logic [6:0]   value_level_tail;
  logic [1:0]   value_first_tail;
  logic [6:0]   value_rice;
  logic [12:0]  value_unsigned;

  // Count held words from the registered pointer. A word is freed by the
  // pointer leaving it, which keeps the freeing out of the pointer loop.
  assign head_index  = bit_pointer[8:6];
  assign held        = fill_index - head_index;
  assign queue_count = held;

  // Look at the window words
  assign head      = bit_pointer[7:6];
  assign head_next = head + 2'd1;
  assign valid0    = held != 3'd0;
  assign valid1    = held[2] | held[1];
  assign last0     = slot_last[head];
  assign last1     = slot_last[head_next];

  // Take the slot contents after this edge, in stream order
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      landing[slot] = (word_valid & (fill_index[1:0] == 2'(slot))) ? word_data : slot_data[slot];
      for (int i = 0; i < 64; i++) begin
        stream_word[slot][i] = landing[slot][63 - i];
      end
    end
  end

  // Number the slots from the head
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_plus[i] = head + 2'(i);
    end
  end

  // Prepare the window for a pointer that stays in its word, steps one word
  // or jumps two words. A step lands at most 30 bits in, because a code is
  // at most 31 bits long, and a jump lands at the word start.
  always_ff @(posedge clk) begin
    stay_window <= {stream_word[head_plus[1]][34:0], stream_word[head_plus[0]]};
    step_window <= {stream_word[head_plus[2]][1:0], stream_word[head_plus[1]]};
    jump_window <= stream_word[head_plus[2]][35:0];
  end

  // Extract 36 bits at the pointer from each prepared window, then pick
  // one. The pick comes last, so the window flags stay off the shifters.
  assign offset = ~offset_n;

  // Shift by the high offset bits first, whose selects have the most load.
  // The two widest stages share their load between two copies.
  assign stay_32[33:0]  = offset[5] ? stay_window[65:32] : stay_window[33:0];
  assign stay_32[66:34] = upper_offset_n[1] ? stay_window[66:34] : stay_window[98:66];
  assign stay_16[25:0]  = offset[4] ? stay_32[41:16] : stay_32[25:0];
  assign stay_16[50:26] = upper_offset_n[0] ? stay_32[50:26] : stay_32[66:42];
  assign stay_8  = offset[3] ? stay_16[50:8] : stay_16[42:0];
  assign stay_4  = offset[2] ? stay_8[42:4] : stay_8[38:0];
  assign stay_2  = offset[1] ? stay_4[38:2] : stay_4[36:0];
  assign stay_1  = offset[0] ? stay_2[36:1] : stay_2[35:0];

  assign step_16 = step_offset[4] ? {1'b0, step_window[65:16]} : step_window[50:0];
  assign step_8  = step_offset[3] ? step_16[50:8] : step_16[42:0];
  assign step_4  = step_offset[2] ? step_8[42:4] : step_8[38:0];
  assign step_2  = step_offset[1] ? step_4[38:2] : step_4[36:0];
  assign step_1  = step_offset[0] ? step_2[36:1] : step_2[35:0];

  always_comb begin
    for (int i = 0; i < 36; i++) begin
      stay_bits[35 - i] = stay_1[i];
      step_bits[35 - i] = step_1[i];
      jump_bits[35 - i] = jump_window[i];
    end
  end

  assign bits = ({36{stayed}} & stay_bits) | ({36{moved_one}} & step_bits) | ({36{moved_two}} & jump_bits);

  // Prepare code lengths from the code kind and k
  assign level_code = !code_first & !code_run;
  assign remain_one = remain == 7'd1;
  assign last_block = (block == 5'd31) & !exhausted;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      if (code_run) begin
        code_length[j] = (j < 6) ? 5'(2 * j + 1) : 5'd0;
      end else if (code_first) begin
        code_length[j] = (j < 12) ? 5'(j + 8) : 5'd31;
      end else begin
        code_length[j] = (j < 12) ? 5'(j + 2) + {2'd0, rice_k} : 5'd27;
      end
    end
  end

  // Prepare the next pointer for each prefix length. A code that crosses out
  // of a slice's last word leaves the pointer where it is.
  always_comb begin
    for (int j = 0; j < 13; j++) begin
      code_sum[j]    = bit_pointer + {4'd0, code_length[j]};
      code_cross[j]  = code_sum[j][8:6] != head_index;
      code_over[j]   = code_cross[j] & (code_sum[j][5:0] != 6'd0);
      hold_target[j] = (last0 & code_cross[j]) ? bit_pointer : code_sum[j];
      hold_move[j]   = !last0 & code_cross[j];
    end
  end

  assign jump_target = {head_index + (last0 ? 3'd1 : 3'd2), 6'd0};
  assign skip_words  = (last0 | !valid1) ? 3'd1 : 3'd2;
  assign skip_target = {head_index + skip_words, 6'd0};

  // Mark the prefix one, which follows the scale in a first code. The prefix
  // picks its window and its start in one step, to save a level on the loop.
  assign prefix_pick[0] = stayed & !code_first;
  assign prefix_pick[1] = stayed & code_first;
  assign prefix_pick[2] = moved_one & !code_first;
  assign prefix_pick[3] = moved_one & code_first;
  assign prefix_pick[4] = moved_two & !code_first;
  assign prefix_pick[5] = moved_two & code_first;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      prefix[j] = (prefix_pick[0] & stay_bits[35 - j])
                | (prefix_pick[1] & stay_bits[31 - j])
                | (prefix_pick[2] & step_bits[35 - j])
                | (prefix_pick[3] & step_bits[31 - j])
                | (prefix_pick[4] & jump_bits[35 - j])
                | (prefix_pick[5] & jump_bits[31 - j]);
    end
  end

  // Reduce each mask as a whole, so that synthesis builds a tree, not a chain
  always_comb begin
    for (int j = 0; j < 13; j++) begin
      lead_seen[j] = |(prefix & 13'((1 << j) - 1));
      lead[j]      = prefix[j] & !lead_seen[j];
    end
    lead_none = !(|prefix);
  end

  // Find the run flag for each prefix length
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      if (code_first) begin
        flag_bit[j] = bits[28 - j];
      end else begin
        flag_bit[j] = bits[6'(34 - j) - {3'd0, rice_k}];
      end
    end
    flag_bit[12] = code_first ? bits[5] : bits[9];
  end

  // Compare each run length with the positions left
  assign run_size[0] = 7'd1;
  assign run_size[1] = {5'd0, 1'b1, bits[33]};
  assign run_size[2] = {4'd0, 1'b1, bits[32:31]};
  assign run_size[3] = {3'd0, 1'b1, bits[31:29]};
  assign run_size[4] = {2'd0, 1'b1, bits[30:27]};
  assign run_size[5] = {1'd0, 1'b1, bits[29:25]};

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      run_left[j]  = {1'b0, remain} - {1'b0, run_size[j]};
      run_match[j] = run_size[j] == remain;
      run_past[j]  = run_left[j][7];
    end
  end

  // Decide block end, slice end and fault for each prefix length
  always_comb begin
    for (int j = 0; j < 13; j++) begin
      if (code_run) begin
        end_at[j]   = (j < 6) ? run_match[j % 6] : 1'b0;
        fault_at[j] = (j < 6) ? run_past[j % 6] : 1'b1;
      end else begin
        end_at[j]   = level_code & remain_one & !flag_bit[j];
        fault_at[j] = level_code & remain_one & flag_bit[j];
      end
      slice_at[j] = end_at[j] & last_block;
    end
  end

  // Select by the prefix one. A code without one is a fault, and the pointer
  // stays, so that the skip starts from the current word. The step decision
  // is folded into the prepared targets. The prefix one and its absence are
  // one-hot, so a cycle without a step picks the same idle target, skip or
  // stay, from every position.
  assign idle_target = skip_step ? skip_target : bit_pointer;
  assign idle_one    = skip_step & (skip_words == 3'd1);
  assign idle_two    = skip_step & (skip_words == 3'd2);
  assign jump_choice = step ? jump_target : idle_target;
  assign none_target = step ? bit_pointer : idle_target;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      hold_choice[j]   = step ? hold_target[j] : idle_target;
      chosen_target[j] = slice_at[j] ? jump_choice : hold_choice[j];
      one_at[j]        = step ? (slice_at[j] ? last0 : hold_move[j]) : idle_one;
      two_at[j]        = step ? (slice_at[j] & !last0) : idle_two;
      stay_at[j]       = step ? !(slice_at[j] | hold_move[j]) : !(idle_one | idle_two);
      for (int b = 0; b < 9; b++) begin
        target_bit[b][j] = lead[j] & chosen_target[j][b];
      end
      for (int b = 0; b < 4; b++) begin
        zeros_bit[b][j] = lead[j] & (((j >> b) & 1) == 1);
      end
    end
    for (int b = 0; b < 7; b++) begin
      for (int j = 0; j < 6; j++) begin
        remain_bit[b][j] = lead[j] & run_left[j][b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      pointer_next[b] = (lead_none & none_target[b]) | (|target_bit[b]);
    end
    for (int b = 0; b < 4; b++) begin
      code_zeros[b] = (lead_none & (((13 >> b) & 1) == 1)) | (|zeros_bit[b]);
    end
    for (int b = 0; b < 7; b++) begin
      run_remain[b] = |remain_bit[b];
    end
  end

  assign code_flag  = |(lead & flag_bit);
  assign block_end  = |(lead & end_at);
  assign slice_last = |(lead & slice_at);
  assign code_fault = lead_none | (|(lead & fault_at));
  assign crossed    = |(lead & code_cross);
  assign overrun    = |(lead & code_over);
  assign move_one   = (lead_none & !step & idle_one) | (|(lead & one_at));
  assign move_two   = (lead_none & !step & idle_two) | (|(lead & two_at));
  assign move_stay  = (lead_none & (step | !(idle_one | idle_two))) | (|(lead & stay_at));

  // Update the Rice parameter
  assign rice_base = code_first ? 3'd2 : rice_k;
  assign rice_top  = code_first ? bits[30] : bits[34];

  always_comb begin
    if (!(prefix[0] | prefix[1] | prefix[2])) begin
      rice_update = (rice_base == 3'd7) ? rice_base : rice_base + 3'd1;
    end else if (prefix[0] & (rice_base != 3'd0) & !rice_top) begin
      rice_update = rice_base - 3'd1;
    end else begin
      rice_update = rice_base;
    end
  end

  // Decide whether a code is decoded this cycle
  assign blocks_pending = blocks_opened - blocks_sent;
  assign slot_free      = blocks_pending != 3'd4;
  assign slice_start    = code_first & (block == 5'd0);
  assign head_zero      = !fill & !fault & slice_start & next_present & next_empty;
  assign window_ready   = valid0 & (valid1 | last0);
  assign step           = !fill & !fault & !head_zero & window_ready & (!code_first | slot_free);

  assign slice_clean = step & slice_last & (last0 | last1);
  assign slice_spare = step & slice_last & !(last0 | last1);
  assign fault_fill  = fault & !raw_slice_end;

  // Fill the rest of a slice with zero blocks and skip its words
  assign zero_emit = fill & zero_active & slot_free;
  assign skip_step = fill & skip_active & valid0;
  assign skip_done = skip_step & (last0 | (valid1 & last1));
  assign fill_done = fill
                   & (!zero_active | (zero_emit & (zero_block == 5'd31)))
                   & (!skip_active | skip_done);

  // Retire a cleanly ended slice one cycle later, so that the slice end stays
  // off the descriptor counter. The next descriptor counts in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_retire <= 1'b0;
    end else begin
      clean_retire <= slice_clean;
    end
  end

  assign next_present      = clean_retire ? after_present : head_present;
  assign next_empty        = clean_retire ? after_empty : head_empty;
  assign next_marker_error = clean_retire ? after_marker_error : head_marker_error;

  assign finish = clean_retire | fill_done;
  assign retire = finish;

  // Fill the ring behind the held words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= '0;
    end else if (word_valid) begin
      fill_index <= fill_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (word_valid & (fill_index[1:0] == 2'(slot))) begin
        slot_data[slot] <= word_data;
        slot_last[slot] <= word_last;
      end
    end
  end

  // Move the pointer, or jump to a later word at a slice end or skip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_pointer <= '0;
      stayed      <= 1'b1;
      moved_one   <= 1'b0;
      moved_two   <= 1'b0;
    end else begin
      bit_pointer <= pointer_next;
      stayed      <= move_stay;
      moved_one   <= move_one;
      moved_two   <= move_two;
    end
  end

  // Keep copies of the offset for the shifters, to cut the pointer fanout.
  // The inversion and the missing reset stop synthesis from merging the
  // copies. The copies without reset follow the pointer every cycle, so they
  // are settled before the first word arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_n <= '1;
    end else begin
      offset_n <= ~pointer_next[5:0];
    end
  end

  always_ff @(posedge clk) begin
    step_offset    <= pointer_next[4:0];
    upper_offset_n <= ~pointer_next[5:4];
  end

  // Prepare the code state for a code that ends its block and for one that
  // does not. The block end is the loop's last decision (run place-3's paths
  // spent five gates on the block count after it), so it only selects.
  always_comb begin
    if (fill_done) begin
      first_ended  = 1'b1;
      first_kept   = 1'b1;
      run_ended    = 1'b0;
      run_kept     = 1'b0;
      remain_ended = 7'd64;
      remain_kept  = 7'd64;
      block_ended  = '0;
      block_kept   = '0;
    end else if (step) begin
      first_ended  = 1'b1;
      first_kept   = 1'b0;
      run_ended    = 1'b0;
      run_kept     = !code_run & code_flag;
      remain_ended = 7'd64;
      remain_kept  = code_run ? run_remain : remain - 7'd1;
      block_ended  = block_plus_one;
      block_kept   = block;
    end else begin
      first_ended  = code_first;
      first_kept   = code_first;
      run_ended    = code_run;
      run_kept     = code_run;
      remain_ended = remain;
      remain_kept  = remain;
      block_ended  = block;
      block_kept   = block;
    end
  end

  assign block_plus_one = block + 5'd1;

  // Update the decoder state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_first <= 1'b1;
      code_run   <= 1'b0;
      remain     <= 7'd64;
      block      <= '0;
    end else begin
      code_first <= block_end ? first_ended : first_kept;
      code_run   <= block_end ? run_ended : run_kept;
      remain     <= block_end ? remain_ended : remain_kept;
      block      <= block_end ? block_ended : block_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rice_k    <= 3'd2;
      exhausted <= 1'b0;
    end else if (fill_done) begin
      exhausted <= 1'b0;
    end else if (step) begin
      if (last0 & crossed & !slice_last) begin
        exhausted <= 1'b1;
      end
      if (!code_run) begin
        rice_k <= rice_update;
      end
    end
  end

  // Count opened blocks, which take coefficient slots in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_opened <= '0;
    end else if ((step & code_first) | zero_emit) begin
      blocks_opened <= blocks_opened + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step & code_first) begin
      block_slot <= blocks_opened[1:0];
    end
  end

  // Register a fault and apply it one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= step & (code_fault | (last0 & overrun) | exhausted);
    end
  end

  // Track the fill of a slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= 1'b0;
      zero_active <= 1'b0;
      zero_block  <= '0;
      skip_active <= 1'b0;
    end else if (fault_fill) begin
      fill        <= 1'b1;
      zero_active <= raw_block != 5'd31;
      zero_block  <= raw_block + 5'd1;
      skip_active <= 1'b1;
    end else if (head_zero) begin
      fill        <= 1'b1;
      zero_active <= 1'b1;
      zero_block  <= '0;
      skip_active <= 1'b0;
    end else if (slice_spare) begin
      fill        <= 1'b1;
      zero_active <= 1'b0;
      skip_active <= 1'b1;
    end else if (fill) begin
      if (zero_emit) begin
        zero_block <= zero_block + 5'd1;
        if (zero_block == 5'd31) begin
          zero_active <= 1'b0;
        end
      end
      if (skip_done) begin
        skip_active <= 1'b0;
      end
      if (fill_done) begin
        fill <= 1'b0;
      end
    end
  end

  // Hold each decoded code for extraction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= step | zero_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (step | zero_emit) begin
      raw_write     <= step & !code_run;
      raw_first     <= zero_emit | code_first;
      raw_end       <= zero_emit | block_end;
      raw_slice_end <= step & slice_last;
      raw_block     <= zero_emit ? zero_block : block;
      raw_slot      <= (zero_emit | code_first) ? blocks_opened[1:0] : block_slot;
      raw_position  <= 6'd0 - remain[5:0];
      raw_bits      <= bits;
      raw_zeros     <= code_zeros;
      raw_k         <= rice_k;
      raw_escape    <= code_zeros == 4'd12;
    end
  end

  // Extract the level value
  assign value_level_tail = raw_bits[6'd34 - {2'b00, raw_zeros} -: 7];
  assign value_first_tail = raw_bits[5'd30 - {1'b0, raw_zeros} -: 2];
  assign value_rice       = value_level_tail >> (3'd7 - raw_k);

  always_comb begin
    if (raw_first) begin
      if (raw_escape) begin
        value_unsigned = raw_bits[18:6];
      end else begin
        value_unsigned = {7'd0, raw_zeros, value_first_tail};
      end
    end else begin
      if (raw_escape) begin
        value_unsigned = raw_bits[22:10];
      end else begin
        value_unsigned = ({9'd0, raw_zeros} << raw_k) | {6'd0, value_rice};
      end
    end
  end

  // Look up the block scale
  function automatic logic [6:0] scale_factor(input logic [3:0] code);
    case (code)
      4'd0:    return 7'd16;
      4'd1:    return 7'd18;
      4'd2:    return 7'd20;
      4'd3:    return 7'd23;
      4'd4:    return 7'd25;
      4'd5:    return 7'd29;
      4'd6:    return 7'd32;
      4'd7:    return 7'd36;
      4'd8:    return 7'd40;
      4'd9:    return 7'd45;
      4'd10:   return 7'd51;
      4'd11:   return 7'd57;
      4'd12:   return 7'd64;
      4'd13:   return 7'd72;
      4'd14:   return 7'd81;
      default: return 7'd91;
    endcase
  endfunction

  assign scale_code = raw_first ? raw_bits[35:32] : block_scale;

  // Pass the level on, discarding a faulty code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      level_write    <= raw_write & !fault;
      level_first    <= raw_first;
      level_end      <= raw_end | fault;
      level_slot     <= raw_slot;
      level_plane    <= raw_block[4:3];
      level_position <= raw_position;
      level_value    <= {13{value_unsigned[0]}} ^ {1'b0, value_unsigned[12:1]};
      level_factor   <= scale_factor(scale_code);
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid & raw_first) begin
      block_scale <= raw_bits[35:32];
    end
  end

  // Report faults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_decode <= 1'b0;
    end else begin
      ev_decode <= fault | (head_zero & !next_marker_error);
    end
  end

  assign busy = valid0 | fill | !slice_start | raw_valid | level_valid
              | fault | exhausted | clean_retire | ev_decode;

endmodule
