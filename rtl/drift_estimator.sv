// Drift estimator: least-squares slope sums of the bin phases of paired reference symbols.
module drift_estimator
  import uplink_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        restart,
  input  logic                        bins_valid,
  input  logic                        bins_ready,
  input  logic [63:0]                 bins_data,
  input  logic [2:0]                  bins_carrier,
  input  logic [1:0]                  bins_slot,
  input  logic                        bins_first,
  input  logic                        bins_last,
  input  symbol_tag_t [TAG_SLOTS-1:0] tag_table,
  output logic                        reference_enable,
  output logic                        reference_write,
  output logic [2:0]                  reference_macro,
  output logic [7:0]                  reference_address,
  output logic [127:0]                reference_write_data,
  input  logic [127:0]                reference_read_data,
  output logic                        estimate_toggle,
  output logic [35:0]                 estimate_numerator,
  output logic [8:0]                  estimate_count
);

  // Transform outputs stay below 2^14 per component, so a corrected bin is at most 23,171 in magnitude.
  // (Y conj(P)) >>> 8 and its turned value then stay below 2^21.1, and a PRB sum below 2^24.6.
  localparam int Z_WIDTH = 23;
  localparam int SUM_WIDTH = 26;

  typedef struct packed {
    logic       second_half;      // bins 2 and 3 of a reference word
    logic [2:0] prb_pair;
    logic       symbol_first;
    logic       symbol_last;
    logic       parity;
  } pair_info_t;

  typedef struct packed {
    logic [3:0] position;         // bin of the PRB, 0 to 11
    logic       symbol_first;
    logic       symbol_last;
    logic       parity;
  } bin_info_t;

  // RESTART
  // restart is a clk_q pulse seen on two clk_h edges, so only its first edge acts.
  logic restart_seen;
  logic restart_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
    end
  end

  assign restart_event = restart && !restart_seen;

  // TAP
  // Every accepted pair is copied with the fields of its tag. The stream is never held.
  symbol_tag_t bins_tag;
  logic        tap_valid;
  logic [63:0] tap_data;
  logic [2:0]  tap_carrier;
  logic        tap_first;
  logic        tap_last;
  logic        tap_reference;
  logic [15:0] tap_slope;
  logic [7:0]  tap_sequence;
  logic        tap_store_only;
  logic [23:0] tap_threshold;

  assign bins_tag = tag_table[bins_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= bins_valid && bins_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (bins_valid && bins_ready) begin
      tap_data <= bins_data;
      tap_carrier <= bins_carrier;
      tap_first <= bins_first;
      tap_last <= bins_last;
      tap_reference <= bins_tag.reference;
      tap_slope <= bins_tag.sequence_slope;
      tap_sequence <= bins_tag.reference_sequence;
      tap_store_only <= bins_tag.store_only;
      tap_threshold <= bins_tag.threshold;
    end
  end

  // PAIRING
  // A symbol begins with the first pair of carrier 0 and ends with the last pair of carrier 7. A
  // reference symbol is paired when the store holds the reference just before it and its tag is not
  // marked store-only. The store is invalid while it is being written, and a restart drops the symbol
  // in progress.
  logic       symbol_begin;
  logic       symbol_end;
  logic       store_valid;
  logic [7:0] store_sequence;
  logic       store_match;
  logic       symbol_store;
  logic       symbol_paired;
  logic       symbol_parity;
  logic       pair_store;
  logic       pair_paired;
  logic       pair_parity;

  assign symbol_begin = tap_valid && tap_first && tap_carrier == 3'd0;
  assign symbol_end = tap_valid && tap_last && tap_carrier == 3'd7;
  assign store_match = store_valid && store_sequence + 8'd1 == tap_sequence && !tap_store_only;
  assign pair_store = !restart_event && (symbol_begin ? tap_reference : symbol_store);
  assign pair_paired = !restart_event && (symbol_begin ? tap_reference && store_match : symbol_paired);
  assign pair_parity = symbol_begin ? !symbol_parity : symbol_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_sequence <= '0;
      symbol_store <= 1'b0;
      symbol_paired <= 1'b0;
      symbol_parity <= 1'b0;
    end else begin
      if (restart_event) begin
        store_valid <= 1'b0;
      end else if (symbol_end && pair_store) begin
        store_valid <= 1'b1;
        store_sequence <= tap_sequence;
      end else if (symbol_begin && tap_reference) begin
        store_valid <= 1'b0;
      end
      if (tap_valid || restart_event) begin
        symbol_store <= pair_store;
        symbol_paired <= pair_paired;
      end
      symbol_parity <= pair_parity;
    end
  end

  // The threshold is kept per symbol, because the PRB sums of one symbol can still be in the pipeline
  // when the next symbol starts.
  logic [1:0][23:0] threshold_table;

  for (genvar parity = 0; parity < 2; parity++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (symbol_begin && pair_parity == 1'(parity)) begin
        threshold_table[parity] <= tap_threshold;
      end
    end
  end

  // POSITION IN THE RANGE
  logic [8:0]  pair_next;
  logic [8:0]  pair_index;
  logic [2:0]  prb_pair_next;
  logic [2:0]  prb_pair;
  logic [10:0] carrier_base;
  logic [10:0] word;

  assign pair_index = tap_first ? 9'd0 : pair_next;
  assign prb_pair = tap_first ? 3'd0 : prb_pair_next;
  assign carrier_base = 11'd150 * {8'd0, tap_carrier};
  assign word = carrier_base + {3'd0, pair_index[8:1]};

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      pair_next <= pair_index + 9'd1;
      prb_pair_next <= prb_pair == 3'd5 ? 3'd0 : prb_pair + 3'd1;
    end
  end

  // SEQUENCE RAMP INDEX
  // The phase of bin m is (16 - d m) mod 2^16, so the index taken with >> 5 is rounded to nearest.
  logic [15:0] sequence_phase_next;
  logic [15:0] sequence_phase;
  logic [15:0] sequence_phase_odd;

  assign sequence_phase = tap_first ? 16'd16 : sequence_phase_next;
  assign sequence_phase_odd = sequence_phase - tap_slope;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      sequence_phase_next <= sequence_phase - {tap_slope[14:0], 1'b0};
    end
  end

  // REFERENCE MEMORY ACCESS
  // The first pair of a word reads it and the second pair writes it. A write also returns the old word,
  // so the stored bins of either pair are on the read port in the second cycle after the tap. Pairs of
  // a reference symbol come at most every fourth cycle, so the tap still holds the second pair while
  // its write is made.
  logic [63:0] held_data;
  logic        second_half;

  assign second_half = pair_index[0];
  assign reference_write_data = {tap_data[31:0], tap_data[63:32], held_data[31:0], held_data[63:32]};

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_enable <= 1'b0;
    end else begin
      reference_enable <= tap_valid && pair_store && (second_half || pair_paired);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      reference_write <= second_half;
      reference_macro <= word[10:8];
      reference_address <= word[7:0];
    end
    if (tap_valid && !second_half) begin
      held_data <= tap_data;
    end
  end

  // PAIR CONTROL
  // Only pairs of paired symbols go on to the lane. A pair enters the lane at the end of the first odd
  // cycle from the second cycle after the tap, while the tap and the read port still hold it.
  logic             cycle_odd;
  logic [2:1]       pair_valid;
  logic             pair_waiting;
  logic             lane_load;
  pair_info_t       pair_info;
  logic [1:0][10:0] pair_ramp;

  assign lane_load = cycle_odd && (pair_valid[2] || pair_waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= !cycle_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      pair_valid <= '0;
      pair_waiting <= 1'b0;
    end else begin
      pair_valid <= {pair_valid[1], tap_valid && pair_paired};
      pair_waiting <= pair_valid[2] && !cycle_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid && pair_paired) begin
      pair_ramp <= {sequence_phase_odd[15:5], sequence_phase[15:5]};
      pair_info <= {second_half, prb_pair, symbol_begin, symbol_end, pair_parity};
    end
  end

  // LANE
  // The lane holds a pair for four cycles: bin 0 in beats 0 and 1, then bin 1 in beats 0 and 1.
  logic               lane_valid;
  logic [1:0]         lane_step;
  logic               lane_bin;
  logic               lane_beat;
  logic [63:0]        lane_y;
  logic [63:0]        lane_p;
  logic [1:0][10:0]   lane_ramp;
  pair_info_t         lane_pair;
  logic signed [15:0] lane_y_i;
  logic signed [15:0] lane_y_q;
  logic signed [15:0] lane_p_i;
  logic signed [15:0] lane_p_q;
  bin_info_t          lane_info;

  assign lane_bin = lane_step[1];
  assign lane_beat = lane_step[0];
  assign lane_y_i = lane_y[32 * (1 - lane_bin) + 16 +: 16];
  assign lane_y_q = lane_y[32 * (1 - lane_bin) +: 16];
  assign lane_p_i = lane_p[32 * lane_bin + 16 +: 16];
  assign lane_p_q = lane_p[32 * lane_bin +: 16];
  assign lane_info = {lane_pair.prb_pair, lane_bin, lane_pair.symbol_first && !lane_bin,
                      lane_pair.symbol_last && lane_bin, lane_pair.parity};

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      lane_valid <= 1'b0;
      lane_step <= '0;
    end else if (lane_load) begin
      lane_valid <= 1'b1;
      lane_step <= '0;
    end else if (lane_valid) begin
      lane_valid <= lane_step != 2'd3;
      lane_step <= lane_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_y <= tap_data;
      lane_p <= reference_read_data[64 * pair_info.second_half +: 64];
      lane_ramp <= pair_ramp;
      lane_pair <= pair_info;
    end
  end

  // BIN TIMES CONJUGATE OF THE STORED BIN
  // Beat 0 forms Yi Pi and Yq Pq for the real part, beat 1 forms Yq Pi and Yi Pq for the imaginary part.
  logic               product_valid;
  logic               product_beat;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic [10:0]        product_index;
  bin_info_t          product_info;

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid;
    end
  end

  assign factor_a = lane_beat ? lane_y_q : lane_y_i;
  assign factor_b = lane_beat ? lane_y_i : lane_y_q;

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      product_beat <= lane_beat;
      product_a <= factor_a * lane_p_i;
      product_b <= factor_b * lane_p_q;
    end
    if (lane_valid && lane_beat) begin
      product_index <= lane_ramp[lane_bin];
      product_info <= lane_info;
    end
  end

  logic signed [32:0]        conjugate_sum;
  logic signed [Z_WIDTH-1:0] conjugate_i;

  assign conjugate_sum = product_beat ? 33'(product_a) - 33'(product_b) : 33'(product_a) + 33'(product_b);

  always_ff @(posedge clk) begin
    if (product_valid && !product_beat) begin
      conjugate_i <= conjugate_sum[Z_WIDTH+7:8];
    end
  end

  // SEQUENCE RAMP ROTATION
  // The turned value is zi C - zq S in beat 0 and zi S + zq C in beat 1, with the table read once a bin.
  logic                      z_first;
  logic                      z_second;
  logic signed [Z_WIDTH-1:0] z_i;
  logic signed [Z_WIDTH-1:0] z_q;
  logic signed [15:0]        ramp_cosine_table;
  logic signed [15:0]        ramp_sine_table;
  logic signed [15:0]        ramp_cosine;
  logic signed [15:0]        ramp_sine;
  bin_info_t                 z_info;

  sin_cos_table u_sin_cos_table (
    .phase  (product_index),
    .cosine (ramp_cosine_table),
    .sine   (ramp_sine_table)
  );

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      z_first <= 1'b0;
      z_second <= 1'b0;
    end else begin
      z_first <= product_valid && product_beat;
      z_second <= z_first;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_beat) begin
      z_i <= conjugate_i;
      z_q <= conjugate_sum[Z_WIDTH+7:8];
      ramp_cosine <= ramp_cosine_table;
      ramp_sine <= ramp_sine_table;
      z_info <= product_info;
    end
  end

  logic                       turn_valid;
  logic                       turn_beat;
  logic signed [15:0]         turn_factor_c;
  logic signed [15:0]         turn_factor_d;
  logic signed [Z_WIDTH+15:0] turn_c;
  logic signed [Z_WIDTH+15:0] turn_d;

  assign turn_factor_c = z_second ? ramp_sine : ramp_cosine;
  assign turn_factor_d = z_second ? ramp_cosine : ramp_sine;

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= z_first || z_second;
    end
  end

  always_ff @(posedge clk) begin
    if (z_first || z_second) begin
      turn_beat <= z_second;
      turn_c <= z_i * turn_factor_c;
      turn_d <= z_q * turn_factor_d;
    end
  end

  logic signed [Z_WIDTH+16:0] turn_sum;
  logic signed [Z_WIDTH-1:0]  w_i;
  logic                       w_valid;
  logic signed [Z_WIDTH-1:0]  w_i_ring;
  logic signed [Z_WIDTH-1:0]  w_q_ring;
  bin_info_t                  w_info;
  bin_info_t                  ring_info;

  assign turn_sum = (turn_beat ? (Z_WIDTH+17)'(turn_c) + (Z_WIDTH+17)'(turn_d)
                               : (Z_WIDTH+17)'(turn_c) - (Z_WIDTH+17)'(turn_d)) + (Z_WIDTH+17)'(16384);

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= turn_valid && turn_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_valid && !turn_beat) begin
      w_i <= turn_sum[Z_WIDTH+14:15];
      w_info <= z_info;
    end
    if (turn_valid && turn_beat) begin
      w_i_ring <= w_i;
      w_q_ring <= turn_sum[Z_WIDTH+14:15];
      ring_info <= w_info;
    end
  end

  // BIN ANGLES
  // Bins enter the ring on even cycles only, so the ring never has to hold a vector back.
  logic        angle_valid;
  logic [15:0] bin_angle;
  logic [3:0]  angle_position;

  cordic_vector #(
    .INPUT_WIDTH (Z_WIDTH),
    .WIDTH       (Z_WIDTH + 1),
    .TAG_WIDTH   (4)
  ) u_cordic_vector (
    .clk       (clk),
    .rst       (rst || restart_event),
    .in_valid  (w_valid),
    .x         (w_i_ring),
    .y         (w_q_ring),
    .in_tag    (ring_info.position),
    .out_valid (angle_valid),
    .angle     (bin_angle),
    .out_tag   (angle_position)
  );

  logic [11:0][15:0] angle_buffer;

  for (genvar position = 0; position < 12; position++) begin : g_angle
    always_ff @(posedge clk) begin
      if (angle_valid && angle_position == 4'(position)) begin
        angle_buffer[position] <= bin_angle;
      end
    end
  end

  // PRB SUM AND ITS ANGLE
  logic signed [SUM_WIDTH-1:0] prb_next_i;
  logic signed [SUM_WIDTH-1:0] prb_next_q;
  logic signed [SUM_WIDTH-1:0] prb_sum_i;
  logic signed [SUM_WIDTH-1:0] prb_sum_q;
  logic                        prb_complete;
  logic                        prb_symbol_first;
  logic                        prb_symbol_last;
  logic                        prb_parity;

  assign prb_next_i = (ring_info.position == 4'd0 ? '0 : prb_sum_i) + SUM_WIDTH'(w_i_ring);
  assign prb_next_q = (ring_info.position == 4'd0 ? '0 : prb_sum_q) + SUM_WIDTH'(w_q_ring);

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      prb_complete <= 1'b0;
    end else begin
      prb_complete <= w_valid && ring_info.position == 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      prb_sum_i <= prb_next_i;
      prb_sum_q <= prb_next_q;
      if (ring_info.position == 4'd0) begin
        prb_symbol_first <= ring_info.symbol_first;
      end
      prb_symbol_last <= ring_info.symbol_last;
      prb_parity <= ring_info.parity;
    end
  end

  logic signed [SUM_WIDTH:0] prb_wide_i;
  logic signed [SUM_WIDTH:0] prb_wide_q;
  logic [SUM_WIDTH:0]        prb_magnitude;
  logic                      prb_used;

  assign prb_wide_i = (SUM_WIDTH+1)'(prb_sum_i);
  assign prb_wide_q = (SUM_WIDTH+1)'(prb_sum_q);
  assign prb_magnitude = (prb_wide_i < 0 ? -prb_wide_i : prb_wide_i) + (prb_wide_q < 0 ? -prb_wide_q : prb_wide_q);
  assign prb_used = prb_magnitude >= (SUM_WIDTH+1)'(threshold_table[prb_parity]);

  // The sum angle is done 15 cycles after the last bin of the PRB enters the ring, one cycle after the
  // angle of that bin, so the buffer is complete by then.
  logic        sum_angle_done;
  logic [15:0] sum_angle;
  logic        sum_used;
  logic        sum_symbol_first;
  logic        sum_symbol_last;

  cordic_serial #(
    .INPUT_WIDTH (SUM_WIDTH),
    .WIDTH       (SUM_WIDTH + 1)
  ) u_cordic_serial (
    .clk   (clk),
    .rst   (rst || restart_event),
    .start (prb_complete),
    .x     (prb_sum_i),
    .y     (prb_sum_q),
    .done  (sum_angle_done),
    .angle (sum_angle)
  );

  always_ff @(posedge clk) begin
    if (prb_complete) begin
      sum_used <= prb_used;
      sum_symbol_first <= prb_symbol_first;
      sum_symbol_last <= prb_symbol_last;
    end
  end

  // WEIGHTED ANGLE SUM
  // With a_i the angle of bin i relative to the PRB sum, prefix sums P_j = a_0 + ... + a_j and
  // T = P_0 + ... + P_10 give the sum of (2 i - 11) a_i as 11 P_11 - 2 T. One bin is read a cycle,
  // and bin j is read before the next PRB can overwrite it.
  logic               weigh_busy;
  logic [3:0]         weigh_step;
  logic [15:0]        weigh_reference;
  logic               weigh_used;
  logic               weigh_symbol_first;
  logic               weigh_symbol_last;
  logic signed [15:0] relative;
  logic signed [19:0] prefix;
  logic signed [19:0] prefix_next;
  logic signed [23:0] prefix_total;

  assign relative = angle_buffer[weigh_step] - weigh_reference;
  assign prefix_next = (weigh_step == 4'd0 ? '0 : prefix) + 20'(relative);

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      weigh_busy <= 1'b0;
      weigh_step <= '0;
    end else if (sum_angle_done) begin
      weigh_busy <= 1'b1;
      weigh_step <= '0;
    end else if (weigh_busy) begin
      weigh_busy <= weigh_step != 4'd11;
      weigh_step <= weigh_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_angle_done) begin
      weigh_reference <= sum_angle;
      weigh_used <= sum_used;
      weigh_symbol_first <= sum_symbol_first;
      weigh_symbol_last <= sum_symbol_last;
    end
    if (weigh_busy) begin
      prefix <= prefix_next;
      if (weigh_step == 4'd0) begin
        prefix_total <= 24'(prefix_next);
      end else if (weigh_step != 4'd11) begin
        prefix_total <= prefix_total + 24'(prefix_next);
      end
    end
  end

  logic               weighted_valid;
  logic signed [24:0] weighted;

  assign weighted = 25'sd11 * 25'(prefix) - 25'(prefix_total) - 25'(prefix_total);

  always_ff @(posedge clk) begin
    if (rst || restart_event) begin
      weighted_valid <= 1'b0;
    end else begin
      weighted_valid <= weigh_busy && weigh_step == 4'd11;
    end
  end

  // SYMBOL SUMS
  logic signed [35:0] numerator;
  logic [8:0]         count;
  logic signed [35:0] numerator_next;
  logic [8:0]         count_next;

  assign numerator_next = (weigh_symbol_first ? '0 : numerator) + (weigh_used ? 36'(weighted) : '0);
  assign count_next = (weigh_symbol_first ? '0 : count) + {8'd0, weigh_used};

  always_ff @(posedge clk) begin
    if (rst) begin
      numerator <= '0;
      count <= '0;
      estimate_toggle <= 1'b0;
      estimate_numerator <= '0;
      estimate_count <= '0;
    end else if (weighted_valid) begin
      numerator <= numerator_next;
      count <= count_next;
      if (weigh_symbol_last && count_next != '0) begin
        estimate_numerator <= numerator_next;
        estimate_count <= count_next;
        estimate_toggle <= ~estimate_toggle;
      end
    end
  end

  // ORDERING CHECKS
  // Pairs of a paired symbol are at least four cycles apart, a reference write never sees the next
  // pair in the tap, and a bin angle is never written before the previous PRB has read its slot.
  assert property (@(posedge clk) disable iff (rst) !(tap_valid && pair_paired && (pair_valid != '0 || pair_waiting)));
  assert property (@(posedge clk) disable iff (rst) !(tap_valid && reference_enable && reference_write));
  assert property (@(posedge clk) disable iff (rst) !(angle_valid && weigh_busy && angle_position > weigh_step));

endmodule
