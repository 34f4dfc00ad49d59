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
  input  logic        head_frame_start,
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
  output logic [3:0]  level_scale,
  output logic        slice_done,
  output logic        slice_frame_start,
  output logic        ev_decode,
  output logic        busy
);

  // Word ring around the window
  logic [63:0]  slot_data [4];
  logic [3:0]   slot_valid;
  logic [3:0]   slot_last;
  logic [1:0]   fill_slot;
  logic [1:0]   head;
  logic [1:0]   head_next;
  logic         valid0;
  logic         valid1;
  logic         last0;
  logic         last1;
  logic [1:0]   consume;
  logic [3:0]   freed;

  // Decoder state
  logic [7:0]   bit_pointer;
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

  // Code fields
  logic [291:0] window;
  logic [35:0]  bits;
  logic [3:0]   level_zeros;
  logic         level_escape;
  logic         level_invalid;
  logic [7:0]   level_tail;
  logic         level_flag;
  logic [3:0]   first_zeros;
  logic         first_escape;
  logic         first_invalid;
  logic         first_top;
  logic         first_flag;
  logic [2:0]   run_zeros;
  logic         run_invalid;
  logic [6:0]   run_size;
  logic [12:0]  level_lead;
  logic [12:0]  first_lead;
  logic [5:0]   run_lead;
  logic         level_seen;
  logic         first_seen;
  logic [7:0]   level_sum;
  logic [7:0]   first_sum;
  logic [7:0]   run_sum;
  logic [7:0]   code_sum;
  logic         code_cross;
  logic         code_over;
  logic         code_flag;
  logic         code_fault;
  logic         block_end;
  logic         slice_last;
  logic [2:0]   rice_base;
  logic [3:0]   rice_zeros;
  logic         rice_top;
  logic [2:0]   rice_update;

  // Control
  logic [2:0]   blocks_pending;
  logic         slot_free;
  logic         slice_start;
  logic         head_zero;
  logic         window_ready;
  logic         step;
  logic         skip_step;
  logic         skip_done;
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

  // Count held words
  always_comb begin
    queue_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      queue_count = queue_count + {2'b00, slot_valid[i]};
    end
  end

  // Look at the window words
  assign head      = bit_pointer[7:6];
  assign head_next = head + 2'd1;
  assign valid0    = slot_valid[head];
  assign valid1    = slot_valid[head_next];
  assign last0     = slot_last[head];
  assign last1     = slot_last[head_next];

  // Extract 36 bits at the pointer, wrapping round the ring
  assign window = {slot_data[0], slot_data[1], slot_data[2], slot_data[3], slot_data[0][63:28]};
  assign bits   = window[9'd291 - {1'b0, bit_pointer} -: 36];

  // Decode a level code
  always_comb begin
    level_zeros = 4'd13;
    for (int i = 0; i < 13; i++) begin
      if (bits[23 + i]) begin
        level_zeros = 4'(12 - i);
      end
    end
  end

  assign level_escape  = level_zeros == 4'd12;
  assign level_invalid = level_zeros == 4'd13;
  assign level_tail    = bits[6'd34 - {2'b00, level_zeros} -: 8];
  assign level_flag    = level_escape ? bits[9] : level_tail[3'd7 - rice_k];

  // Decode a first code: scale, then a level with k = 2
  always_comb begin
    first_zeros = 4'd13;
    for (int i = 0; i < 13; i++) begin
      if (bits[19 + i]) begin
        first_zeros = 4'(12 - i);
      end
    end
  end

  assign first_escape  = first_zeros == 4'd12;
  assign first_invalid = first_zeros == 4'd13;
  assign first_top     = bits[6'd30 - {2'b00, first_zeros}];
  assign first_flag    = first_escape ? bits[5] : bits[6'd28 - {2'b00, first_zeros}];

  // Decode a run code
  always_comb begin
    run_zeros = 3'd6;
    for (int i = 0; i < 6; i++) begin
      if (bits[30 + i]) begin
        run_zeros = 3'(5 - i);
      end
    end
  end

  always_comb begin
    case (run_zeros)
      3'd0:    run_size = 7'd1;
      3'd1:    run_size = 7'd2 + {6'd0, bits[33]};
      3'd2:    run_size = 7'd4 + {5'd0, bits[32:31]};
      3'd3:    run_size = 7'd8 + {4'd0, bits[31:29]};
      3'd4:    run_size = 7'd16 + {3'd0, bits[30:27]};
      default: run_size = 7'd32 + {2'd0, bits[29:25]};
    endcase
  end

  assign run_invalid = run_zeros == 3'd6;

  // Mark the leading one of each code prefix
  always_comb begin
    level_seen = 1'b0;
    first_seen = 1'b0;
    for (int j = 0; j < 13; j++) begin
      level_lead[j] = bits[35 - j] & !level_seen;
      first_lead[j] = bits[31 - j] & !first_seen;
      level_seen    = level_seen | bits[35 - j];
      first_seen    = first_seen | bits[31 - j];
    end
    run_lead = level_lead[5:0];
  end

  // Advance the pointer by selecting a sum prepared from the pointer and k, so
  // that no adder follows the prefix count inside the loop.
  always_comb begin
    level_sum = '0;
    first_sum = '0;
    run_sum   = '0;
    for (int j = 0; j < 12; j++) begin
      level_sum = level_sum | ({8{level_lead[j]}} & (bit_pointer + {5'd0, rice_k} + 8'(j + 2)));
      first_sum = first_sum | ({8{first_lead[j]}} & (bit_pointer + 8'(j + 8)));
    end
    level_sum = level_sum | ({8{level_lead[12]}} & (bit_pointer + 8'd27));
    first_sum = first_sum | ({8{first_lead[12]}} & (bit_pointer + 8'd31));
    for (int j = 0; j < 6; j++) begin
      run_sum = run_sum | ({8{run_lead[j]}} & (bit_pointer + 8'(2 * j + 1)));
    end
  end

  always_comb begin
    if (code_run) begin
      code_sum = run_sum;
    end else if (code_first) begin
      code_sum = first_sum;
    end else begin
      code_sum = level_sum;
    end
  end

  assign code_cross = code_sum[7:6] != head;
  assign code_over  = code_cross & (code_sum[5:0] != 6'd0);
  assign code_flag  = code_first ? first_flag : level_flag;

  // Find block and slice ends
  always_comb begin
    if (code_run) begin
      block_end  = run_size == remain;
      code_fault = run_invalid | (run_size > remain);
    end else if (code_first) begin
      block_end  = 1'b0;
      code_fault = first_invalid;
    end else begin
      block_end  = (remain == 7'd1) & !level_flag;
      code_fault = level_invalid | ((remain == 7'd1) & level_flag);
    end
  end

  assign slice_last = block_end & (block == 5'd31) & !exhausted;

  // Update the Rice parameter
  assign rice_base  = code_first ? 3'd2 : rice_k;
  assign rice_zeros = code_first ? first_zeros : level_zeros;
  assign rice_top   = code_first ? first_top : level_tail[7];

  always_comb begin
    if (rice_zeros >= 4'd3) begin
      rice_update = (rice_base == 3'd7) ? rice_base : rice_base + 3'd1;
    end else if ((rice_zeros == 4'd0) & (rice_base != 3'd0) & !rice_top) begin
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

  // Choose how many words leave the window
  always_comb begin
    consume = 2'd0;
    if (step) begin
      if (slice_last) begin
        consume = last0 ? 2'd1 : 2'd2;
      end else if (code_cross & !last0) begin
        consume = 2'd1;
      end
    end else if (skip_step) begin
      consume = (last0 | !valid1) ? 2'd1 : 2'd2;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      freed[slot] = ((consume != 2'd0) & (head == 2'(slot))) | ((consume == 2'd2) & (head_next == 2'(slot)));
    end
  end

  // Fill the ring behind the held words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      fill_slot  <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_valid[slot] <= (slot_valid[slot] & !freed[slot]) | (word_valid & (fill_slot == 2'(slot)));
      end
      if (word_valid) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (word_valid & (fill_slot == 2'(slot))) begin
        slot_data[slot] <= word_data;
        slot_last[slot] <= word_last;
      end
    end
  end

  // Move the pointer, or jump to a later word at a slice end or skip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_pointer <= '0;
    end else if (step) begin
      if (slice_last) begin
        bit_pointer <= {head + (last0 ? 2'd1 : 2'd2), 6'd0};
      end else if (!(code_cross & last0)) begin
        bit_pointer <= code_sum;
      end
    end else if (skip_step) begin
      bit_pointer <= {head + consume, 6'd0};
    end
  end

  // Update the decoder state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_first  <= 1'b1;
      code_run    <= 1'b0;
      rice_k      <= 3'd2;
      remain      <= 7'd64;
      block       <= '0;
      exhausted   <= 1'b0;
    end else if (fill_done) begin
      code_first  <= 1'b1;
      code_run    <= 1'b0;
      remain      <= 7'd64;
      block       <= '0;
      exhausted   <= 1'b0;
    end else if (step) begin
      if (last0 & code_cross & !slice_last) begin
        exhausted <= 1'b1;
      end
      if (!code_run) begin
        rice_k <= rice_update;
      end
      if (block_end) begin
        code_first <= 1'b1;
        code_run   <= 1'b0;
        remain     <= 7'd64;
        block      <= block + 5'd1;
      end else begin
        code_first <= 1'b0;
        code_run   <= !code_run & code_flag;
        remain     <= remain - (code_run ? run_size : 7'd1);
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
      fault <= step & (code_fault | (last0 & code_over) | exhausted);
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
      raw_zeros     <= code_first ? first_zeros : level_zeros;
      raw_k         <= rice_k;
      raw_escape    <= code_first ? first_escape : level_escape;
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
      level_scale    <= raw_first ? raw_bits[35:32] : block_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid & raw_first) begin
      block_scale <= raw_bits[35:32];
    end
  end

  // Report slice completion and faults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done        <= 1'b0;
      slice_frame_start <= 1'b0;
      ev_decode         <= 1'b0;
    end else begin
      slice_done        <= finish;
      slice_frame_start <= finish & head_frame_start;
      ev_decode         <= fault | (head_zero & !next_marker_error);
    end
  end

  assign busy = (slot_valid != 4'd0) | fill | !slice_start | raw_valid | level_valid
              | fault | exhausted | clean_retire | slice_done | ev_decode;

endmodule
