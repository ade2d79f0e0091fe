// Symbol timing, window slips, half-subcarrier shift and capture writes on clk_q.
module symbol_capture
  import uplink_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        sample_valid,
  output logic                        sample_ready,
  input  logic [272:0]                sample_word,
  input  logic                        cpri_up,
  input  config_t                     live_config,
  input  logic [13:0][15:0]           sequence_slope,
  output logic                        symbol_start,
  output logic                        restart,
  input  logic [27:0]                 loop_tau,
  input  logic [1:0]                  loop_slip,
  output logic                        capture_write_request,
  output logic [2:0]                  capture_write_macro,
  output logic [7:0]                  capture_write_address,
  output logic [255:0]                capture_write_data,
  output logic [1:0]                  half_full,
  input  logic [1:0]                  half_release,
  input  logic [TAG_SLOTS-1:0]        tag_release,
  output logic [1:0][1:0]             half_slot,
  output logic [1:0][7:0]             half_scale,
  output symbol_tag_t [TAG_SLOTS-1:0] tag_table,
  output logic                        frame_locked,
  output logic [31:0]                 dropped_symbols
);

  localparam logic [12:0] SLOT_SAMPLES  = 13'd7680;
  localparam logic [17:0] SLOT_SAMPLES_WIDE = 18'd7680;
  localparam logic [13:0] NO_START      = 14'h3FFF;
  localparam logic [13:0] NO_WINDOW     = 14'h2000;
  localparam logic [15:0] SCALE_LIMIT   = 16'd5786;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    FIND,
    EVALUATE,
    SLIP_WAIT,
    SLIP_APPLY,
    ROTATE
  } state_t;

  state_t state;

  // INSTANT FIELDS
  logic         accept;
  logic         loss_pending;
  logic         word_lost;
  logic         word_restart;
  logic         word_known;
  logic [11:0]  word_bfn;
  logic [17:0]  word_position;
  logic [239:0] word_iq;

  assign sample_ready  = (state == IDLE) && !rst && !loss_pending;
  assign accept        = sample_valid && sample_ready;
  assign word_lost     = sample_word[272];
  assign word_restart  = sample_word[271];
  assign word_known    = sample_word[270];
  assign word_bfn      = sample_word[269:258];
  assign word_position = sample_word[257:240];

  always_ff @(posedge clk) begin
    if (accept) begin
      word_iq <= sample_word[239:0];
    end
  end

  // RESTART SOURCES
  // A loss of alignment arrives as a marker behind the instants received before it. The marker acts only
  // once the last capture write of the instant before it has been issued, so a window that this instant
  // completes is still marked full. No instant is taken meanwhile.
  logic cpri_up_previous;
  logic write_draining;
  logic link_lost;
  logic flag_restart;
  logic restart_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpri_up_previous <= 1'b0;
      loss_pending     <= 1'b0;
    end else begin
      cpri_up_previous <= cpri_up;
      if (accept && word_lost) begin
        loss_pending <= 1'b1;
      end else if (!write_draining) begin
        loss_pending <= 1'b0;
      end
    end
  end

  assign link_lost    = (loss_pending && !write_draining) || (cpri_up_previous && !cpri_up);
  assign flag_restart = accept && word_restart;
  assign restart_now  = link_lost || flag_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= restart_now;
    end
  end

  // SAMPLE COUNTER
  // The counter is split into frame, slot of the frame and sample of the slot, and holds the value
  // that the next accepted instant takes.
  logic        locked;
  logic [11:0] frame_count;
  logic [4:0]  slot_index;
  logic [12:0] slot_sample;
  logic        repeat_instant;

  logic [17:0] remainder;
  logic [13:0] search_start;
  logic [2:0]  search_symbol;

  // SYMBOL STATE
  logic [7:0]  cp_other;
  logic [13:0] next_start;
  logic [2:0]  next_symbol;
  logic [13:0] window_start;
  logic [2:0]  symbol_number;
  logic [4:0]  symbol_slot_index;
  logic [11:0] symbol_frame;
  logic [1:0]  current_tag;
  logic        tag_assigned;       // current_tag was free at the symbol start
  logic [7:0]  reference_sequence;

  // EVALUATION
  logic        slot_begin;
  logic        start_now;
  logic [2:0]  start_symbol;
  logic [7:0]  start_cp;
  logic [13:0] window_offset;
  logic        in_window;
  logic [9:0]  window_sample;
  logic        half_free;
  logic        capture_now;
  logic [10:0] shift_phase;

  assign slot_begin     = (slot_sample == 13'd0);
  assign start_now      = !repeat_instant && (slot_begin || {1'b0, slot_sample} == next_start);
  assign start_symbol   = slot_begin ? 3'd0 : next_symbol;
  assign start_cp       = slot_begin ? live_config.cp_first : cp_other;
  assign window_offset  = {1'b0, slot_sample} - window_start;
  assign in_window      = (window_offset[13:10] == 4'd0);
  assign window_sample  = window_offset[9:0];
  assign shift_phase    = 11'd0 - {1'b0, window_sample};

  // CAPTURE HALVES
  logic [1:0] release_seen;
  logic       next_half;
  logic       capture_half;
  logic       capturing;
  logic       finish_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= 2'b00;
    end else begin
      release_seen <= half_release;
    end
  end

  assign half_free   = !half_full[next_half] && !release_seen[next_half];
  assign capture_now = in_window && ((window_sample == 10'd0) ? half_free && tag_assigned : capturing);

  // TAG ENTRIES
  // An entry is held by the window being captured and, from the full half on, until the packetizer has taken
  // the last PRB of carrier 7, which is the last read of the tag. A window abandoned by a restart holds its
  // entry only through capturing, so it frees it without a separate release.
  logic [TAG_SLOTS-1:0] tag_in_use;
  logic [TAG_SLOTS-1:0] tag_free;
  logic [1:0]           free_tag;
  logic                 tag_available;

  always_comb begin
    for (int t = 0; t < TAG_SLOTS; t++) begin
      tag_free[t] = !tag_in_use[t] && !(capturing && half_slot[capture_half] == 2'(t));
    end
    free_tag = 2'd0;
    for (int t = TAG_SLOTS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        free_tag = 2'(t);
      end
    end
  end

  assign tag_available = |tag_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_in_use <= '0;
    end else begin
      for (int t = 0; t < TAG_SLOTS; t++) begin
        if (tag_release[t]) begin
          tag_in_use[t] <= 1'b0;
        end else if (finish_window && half_slot[capture_half] == 2'(t)) begin
          tag_in_use[t] <= 1'b1;
        end
      end
    end
  end

  // REFERENCE POSITION
  logic [3:0]  reference_position;
  logic [13:0] reference_mask;
  logic        reference_flag;

  assign reference_position = symbol_slot_index[0] ? 4'd7 + 4'(symbol_number) : 4'(symbol_number);
  assign reference_mask     = live_config.reference_mask;
  assign reference_flag     = reference_mask[reference_position];

  // STORE-ONLY FLAG
  // A restart, a new epoch or a dropped window at a reference position sets the flag and each reference
  // tag clears it, so any number of changes or dropped reference symbols breaks the next pair; the 8-bit
  // reference sequence number alone would pair again across 256 drops. The epoch is compared with its
  // value one cycle earlier, which sees each increment in the cycle that the new configuration first
  // reaches the tag. A window is tagged before its first sample is offered, so its own drop sets the
  // flag after its tag has cleared it, and the drop takes the reference flag that the tag took.
  logic [3:0] epoch_seen;
  logic       epoch_changed;
  logic       reference_tagged;
  logic       window_reference;
  logic       window_dropped;
  logic       reference_dropped;
  logic       store_only;

  assign epoch_changed     = live_config.epoch != epoch_seen;
  assign reference_tagged  = state == SLIP_APPLY && reference_flag;
  assign window_dropped    = state == EVALUATE && !start_now && !capture_now && in_window && window_sample == 10'd0;
  assign reference_dropped = window_dropped && window_reference;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen       <= 4'd0;
      window_reference <= 1'b0;
      store_only       <= 1'b1;
    end else begin
      epoch_seen <= live_config.epoch;
      if (state == SLIP_APPLY) begin
        window_reference <= reference_flag;
      end
      store_only <= restart_now || reference_dropped || ((store_only || epoch_changed) && !reference_tagged);
    end
  end

  // SYMBOL TAG
  symbol_tag_t tag_next;

  always_comb begin
    tag_next                    = '0;
    tag_next.tau                = loop_tau;
    tag_next.frame              = symbol_frame[7:0];
    tag_next.subframe           = 4'(symbol_slot_index[4:1]);
    tag_next.symbol             = reference_position;
    tag_next.reference          = reference_flag;
    tag_next.sequence_slope     = sequence_slope[reference_position];
    tag_next.reference_sequence = reference_sequence;
    tag_next.prb_first          = live_config.prb_first;
    tag_next.prb_count          = live_config.prb_count;
    tag_next.stream_base        = live_config.stream_base;
    tag_next.threshold          = live_config.threshold;
    tag_next.store_only         = store_only || epoch_changed;
  end

  // CONTROL
  logic [2:0] rotate_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      locked             <= 1'b0;
      repeat_instant     <= 1'b0;
      frame_count        <= 12'd0;
      slot_index         <= 5'd0;
      slot_sample        <= 13'd0;
      remainder          <= 18'd0;
      search_start       <= 14'd0;
      search_symbol      <= 3'd0;
      cp_other           <= 8'd72;
      next_start         <= NO_START;
      next_symbol        <= 3'd0;
      window_start       <= NO_WINDOW;
      symbol_number      <= 3'd0;
      symbol_slot_index  <= 5'd0;
      symbol_frame       <= 12'd0;
      current_tag        <= 2'd0;
      tag_assigned       <= 1'b0;
      reference_sequence <= 8'd0;
      symbol_start       <= 1'b0;
      rotate_carrier     <= 3'd0;
      next_half          <= 1'b0;
      capture_half       <= 1'b0;
      capturing          <= 1'b0;
      dropped_symbols    <= 32'd0;
      tag_table          <= '0;
      half_slot          <= '0;
    end else begin
      symbol_start <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            if (word_known && (word_restart || !locked)) begin
              remainder   <= word_position;
              frame_count <= word_bfn;
              slot_index  <= 5'd0;
              state       <= DIVIDE;
            end else if (locked && !word_restart && !word_lost) begin
              state <= EVALUATE;
            end
          end
        end

        // FRAME LOCK
        DIVIDE: begin
          if (remainder >= SLOT_SAMPLES_WIDE) begin
            remainder  <= remainder - SLOT_SAMPLES_WIDE;
            slot_index <= slot_index + 5'd1;
          end else begin
            cp_other      <= live_config.cp_other;
            search_start  <= 14'd1024 + 14'(live_config.cp_first);
            search_symbol <= 3'd1;
            state         <= FIND;
          end
        end

        FIND: begin
          if ({1'b0, remainder[12:0]} <= search_start || search_symbol == 3'd6) begin
            if ({1'b0, remainder[12:0]} <= search_start) begin
              next_start  <= search_start;
              next_symbol <= search_symbol;
            end else begin
              next_start  <= NO_START;
              next_symbol <= 3'd0;
            end
            slot_sample    <= remainder[12:0];
            window_start   <= NO_WINDOW;
            repeat_instant <= 1'b0;
            locked         <= 1'b1;
            state          <= EVALUATE;
          end else begin
            search_start  <= search_start + 14'd1024 + 14'(cp_other);
            search_symbol <= search_symbol + 3'd1;
          end
        end

        // PER-INSTANT EVALUATION
        EVALUATE: begin
          repeat_instant <= 1'b0;

          if (slot_sample == SLOT_SAMPLES - 13'd1) begin
            slot_sample <= 13'd0;
            if (slot_index == 5'd19) begin
              slot_index  <= 5'd0;
              frame_count <= frame_count + 12'd1;
            end else begin
              slot_index <= slot_index + 5'd1;
            end
          end else begin
            slot_sample <= slot_sample + 13'd1;
          end

          if (start_now) begin
            if (slot_begin) begin
              cp_other <= live_config.cp_other;
            end
            window_start      <= {1'b0, slot_sample} + 14'(start_cp);
            next_start        <= (start_symbol == 3'd6) ? NO_START : {1'b0, slot_sample} + 14'(start_cp) + 14'd1024;
            next_symbol       <= start_symbol + 3'd1;
            symbol_number     <= start_symbol;
            symbol_slot_index <= slot_index;
            symbol_frame      <= frame_count;
            current_tag       <= free_tag;
            tag_assigned      <= tag_available;
            symbol_start      <= 1'b1;
            state             <= SLIP_WAIT;
          end else if (capture_now) begin
            if (window_sample == 10'd0) begin
              capturing    <= 1'b1;
              capture_half <= next_half;
              for (int h = 0; h < 2; h++) begin
                if (next_half == 1'(h)) begin
                  half_slot[h] <= current_tag;
                end
              end
            end
            rotate_carrier <= 3'd0;
            state          <= ROTATE;
          end else begin
            if (window_dropped) begin
              dropped_symbols <= dropped_symbols + 32'd1;
            end
            state <= IDLE;
          end
        end

        // SLIP AND TAG
        SLIP_WAIT: begin
          state <= SLIP_APPLY;
        end

        SLIP_APPLY: begin
          if (loop_slip == 2'b01) begin
            slot_sample    <= slot_sample - 13'd1;
            repeat_instant <= 1'b1;
          end else if (loop_slip == 2'b11) begin
            slot_sample <= slot_sample + 13'd1;
          end

          for (int t = 0; t < TAG_SLOTS; t++) begin
            if (tag_assigned && current_tag == 2'(t)) begin
              tag_table[t] <= tag_next;
            end
          end
          if (reference_flag) begin
            reference_sequence <= reference_sequence + 8'd1;
          end
          state <= IDLE;
        end

        // ROTATION ISSUE
        ROTATE: begin
          rotate_carrier <= rotate_carrier + 3'd1;
          if (rotate_carrier == 3'd7) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (finish_window) begin
        next_half <= !capture_half;
        capturing <= 1'b0;
      end

      // A lost link or a new alignment abandons the instant in hand and any window in progress.
      if (restart_now) begin
        locked         <= 1'b0;
        capturing      <= 1'b0;
        repeat_instant <= 1'b0;
        window_start   <= NO_WINDOW;
        if (link_lost) begin
          state <= IDLE;
        end
      end
    end
  end

  assign frame_locked = locked;

  // HALF-SUBCARRIER SHIFT
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] cosine_held;
  logic signed [15:0] sine_held;
  logic [9:0]         rotate_sample;
  logic               rotate_last_sample;

  sin_cos_table u_sin_cos_table (
    .phase  (shift_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (state == EVALUATE && capture_now) begin
      cosine_held        <= cosine;
      sine_held          <= sine;
      rotate_sample      <= window_sample;
      rotate_last_sample <= (window_sample == 10'd1023);
    end
  end

  // Products of the carrier in issue
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;
  logic               product_valid;
  logic [2:0]         product_carrier;

  assign sample_i = 16'($signed(word_iq[30*rotate_carrier + 15 +: 15]));
  assign sample_q = 16'($signed(word_iq[30*rotate_carrier +: 15]));

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= (state == ROTATE);
    end
    product_carrier <= rotate_carrier;
    product_ic      <= sample_i * cosine_held;
    product_qs      <= sample_q * sine_held;
    product_is      <= sample_i * sine_held;
    product_qc      <= sample_q * cosine_held;
  end

  // Sums, rounding and the capture word
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic               write_pending;
  logic               capture_write_last;

  assign sum_i       = 33'(product_ic) - 33'(product_qs) + 33'sd32768;
  assign sum_q       = 33'(product_is) + 33'(product_qc) + 33'sd32768;
  assign rotated_i   = sum_i[31:16];
  assign rotated_q   = sum_q[31:16];
  assign magnitude_i = rotated_i[15] ? 16'(-rotated_i) : 16'(rotated_i);
  assign magnitude_q = rotated_q[15] ? 16'(-rotated_q) : 16'(rotated_q);

  // Each carrier's slice is written under its own decode, so no write has a variable offset.
  for (genvar c = 0; c < 8; c++) begin : g_write_slice
    always_ff @(posedge clk) begin
      if (product_valid && product_carrier == 3'(c)) begin
        capture_write_data[32*c +: 32] <= {rotated_i, rotated_q};
      end
    end
  end

  // Scaling flags, indexed by half and carrier
  logic [15:0] scale_flags;

  logic window_opens;
  logic sample_large;

  assign window_opens = state == EVALUATE && capture_now && window_sample == 10'd0;
  assign sample_large = product_valid && (magnitude_i > SCALE_LIMIT || magnitude_q > SCALE_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= product_valid && (product_carrier == 3'd7);
    end
  end

  assign write_draining = product_valid || write_pending;

  for (genvar flag = 0; flag < 16; flag++) begin : g_scale_flag
    always_ff @(posedge clk) begin
      if (rst) begin
        scale_flags[flag] <= 1'b0;
      end else if (window_opens && next_half == 1'(flag / 8)) begin
        scale_flags[flag] <= 1'b0;
      end else if (!window_opens && sample_large && {capture_half, product_carrier} == 4'(flag)) begin
        scale_flags[flag] <= 1'b1;
      end
    end
  end

  assign half_scale = scale_flags;

  // CAPTURE WRITE
  // The request is held for exactly one clk_q cycle. The capture memory strobes the macro in the last
  // core cycle of it, which is the multicycle path that starts at these registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_write_request <= 1'b0;
      capture_write_last    <= 1'b0;
      capture_write_macro   <= 3'd0;
      capture_write_address <= 8'd0;
    end else begin
      capture_write_request <= write_pending;
      if (write_pending) begin
        capture_write_last    <= rotate_last_sample;
        capture_write_macro   <= {capture_half, rotate_sample[0], rotate_sample[9]};
        capture_write_address <= rotate_sample[8:1];
      end
    end
  end

  assign finish_window = capture_write_request && capture_write_last && capturing;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_seen[h]) begin
          half_full[h] <= 1'b0;
        end else if (finish_window && capture_half == h[0]) begin
          half_full[h] <= 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !capture_write_request || !half_full[capture_write_macro[2]]);
  assert property (@(posedge clk) disable iff (rst) !(state == SLIP_APPLY && tag_assigned) || tag_free[current_tag]);
  assert property (@(posedge clk) disable iff (rst) (tag_release & ~tag_in_use) == '0);

endmodule
