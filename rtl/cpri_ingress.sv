// CPRI option 5 receiver: K28.5 alignment, frame numbers and I/Q unpacking to time instants.
module cpri_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         peer_up,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,
  input  logic         rx_sync,
  output logic         instant_valid,
  output logic [272:0] instant_word,
  output logic         aligned
);

  localparam logic [7:0] K28_5 = 8'hBC;

  // PORT REGISTERS
  logic [31:0] input_data;
  logic [3:0]  input_k;
  logic        input_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_sync <= 1'b0;
    end else begin
      input_sync <= rx_sync;
    end
    input_data <= rx_data;
    input_k    <= rx_k;
  end

  // COMMA DETECTION
  logic [3:0] comma;
  logic [1:0] comma_lane;
  logic       comma_found;

  for (genvar j = 0; j < 4; j++) begin : g_comma
    assign comma[j] = input_k[j] && (input_data[8*j+7:8*j] == K28_5);
  end

  always_comb begin
    comma_lane = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (comma[j]) begin
        comma_lane = 2'(j);
      end
    end
  end

  assign comma_found = |comma;

  // ALIGNMENT
  // An aligned word is completed by the next input word and is sent only if alignment still holds
  // after that word, so a drop also discards the word before it.
  logic [31:0] previous_data;
  logic [1:0]  lane;
  logic [12:0] word_count;
  logic        fresh;
  logic [12:0] count_next;
  logic        keep;
  logic        acquire;
  logic [63:0] word_pair;
  logic        drop;

  assign count_next = word_count + 13'd1;
  assign keep       = aligned && input_sync && peer_up && !(count_next == 13'd0 && !comma[lane]);
  assign acquire    = !aligned && input_sync && peer_up && comma_found;
  assign drop       = aligned && !keep;
  assign word_pair  = {input_data, previous_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned    <= 1'b0;
      lane       <= 2'd0;
      word_count <= 13'd0;
      fresh      <= 1'b0;
    end else if (acquire) begin
      aligned    <= 1'b1;
      lane       <= comma_lane;
      word_count <= 13'd0;
      fresh      <= 1'b1;
    end else if (keep) begin
      word_count <= count_next;
      fresh      <= 1'b0;
    end else begin
      aligned <= 1'b0;
      fresh   <= 1'b0;
    end
    previous_data <= input_data;
  end

  // ALIGNED WORD
  logic        word_valid;
  logic        word_first;
  logic [4:0]  word_index;
  logic [7:0]  word_frame;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= keep;
    end
    word_first <= fresh;
    word_index <= word_count[4:0];
    word_frame <= word_count[12:5];
    word_data  <= word_pair[8*lane +: 32];
  end

  // HYPERFRAME AND BFN
  logic        known;
  logic [7:0]  hfn;
  logic [11:0] bfn;
  logic [7:0]  received_hfn;
  logic [7:0]  received_bfn_low;
  logic        control_byte;

  assign control_byte = word_valid && (word_index == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      known <= 1'b0;
      hfn   <= 8'd0;
      bfn   <= 12'd0;
    end else if (control_byte && word_first) begin
      known <= 1'b0;
      hfn   <= 8'd0;
      bfn   <= 12'd0;
    end else if (control_byte && word_frame == 8'd0 && known) begin
      if (hfn == 8'd149) begin
        hfn <= 8'd0;
        bfn <= bfn + 12'd1;
      end else begin
        hfn <= hfn + 8'd1;
      end
    end else if (control_byte && word_frame == 8'd3 && !known) begin
      known <= 1'b1;
      hfn   <= received_hfn;
      bfn   <= {word_data[3:0], received_bfn_low};
    end
  end

  always_ff @(posedge clk) begin
    if (control_byte && word_frame == 8'd1) begin
      received_hfn <= word_data[7:0];
    end
    if (control_byte && word_frame == 8'd2) begin
      received_bfn_low <= word_data[7:0];
    end
  end

  // I/Q BLOCK
  // Stored with the first word and first byte in the upper bits, so the block reads as one bit string
  // in time order from bit 959 down.
  logic [29:0][31:0] block;
  logic [959:0]      block_bits;

  for (genvar w = 0; w < 30; w++) begin : g_block_word
    always_ff @(posedge clk) begin
      if (word_valid && word_index == 5'(31 - w)) begin
        block[w] <= {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};
      end
    end
  end

  assign block_bits = block;

  // INSTANT OUTPUT
  // The four instants leave in the four cycles after the last word of the frame. The next frame's
  // first I/Q word overwrites carrier 0 samples 0 and 1 only after they have been read.
  logic        restart_pending;
  logic        emitting;
  logic [1:0]  emit_sample;
  logic        emit_restart;
  logic        emit_known;
  logic [11:0] emit_bfn;
  logic [15:0] emit_base;
  logic        frame_end;
  logic        loss_pending;
  logic        loss_marker;
  logic [239:0] iq;

  assign frame_end   = word_valid && (word_index == 5'd31);
  assign loss_marker = loss_pending && !emitting;

  always_ff @(posedge clk) begin
    if (rst || !peer_up) begin
      restart_pending <= 1'b0;
      emitting        <= 1'b0;
      emit_sample     <= 2'd0;
    end else begin
      if (frame_end) begin
        emitting    <= 1'b1;
        emit_sample <= 2'd0;
      end else if (emitting) begin
        emitting    <= (emit_sample != 2'd3);
        emit_sample <= emit_sample + 2'd1;
      end
      if (frame_end) begin
        restart_pending <= 1'b0;
      end else if (control_byte && word_first) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // LOSS MARKER
  // A drop is written into the FIFO behind the instants of the last frame, which may still be leaving, so the
  // clk_q side sees the loss only after every instant received before it.
  always_ff @(posedge clk) begin
    if (rst || !peer_up) begin
      loss_pending <= 1'b0;
    end else if (drop) begin
      loss_pending <= 1'b1;
    end else if (!emitting) begin
      loss_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      emit_restart <= restart_pending;
      emit_known   <= known;
      emit_bfn     <= bfn;
      emit_base    <= {hfn, word_frame};
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_carrier
    assign iq[30*c +: 30] = block_bits[959 - 120*c - 30*emit_sample -: 30];
  end

  always_ff @(posedge clk) begin
    if (rst || !peer_up) begin
      instant_valid <= 1'b0;
    end else begin
      instant_valid <= emitting || loss_marker;
    end
    instant_word <= {loss_marker, emitting && emit_restart && (emit_sample == 2'd0), emitting && emit_known, emit_bfn,
                     emit_base, emit_sample, iq};
  end

endmodule
