// U-plane packet builder that also passes register read responses at packet boundaries.
module packetizer
  import uplink_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // PRB RECORDS
  input  logic                        prb_valid,
  output logic                        prb_ready,
  input  logic [3:0]                  prb_exponent,
  input  logic [215:0]                prb_mantissas,
  input  logic [2:0]                  prb_carrier,
  input  logic [1:0]                  prb_slot,
  input  logic                        prb_first,
  input  logic                        prb_last,
  input  symbol_tag_t [TAG_SLOTS-1:0] tag_table,
  output logic [TAG_SLOTS-1:0]        tag_release,

  // READ RESPONSES
  input  logic                        response_valid,
  output logic                        response_ready,
  input  logic [63:0]                 response_data,
  input  logic                        response_last,

  // OUTPUT STREAM
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [63:0]                 out_data,
  output logic [7:0]                  out_keep,
  output logic                        out_last
);

  localparam int HEADER_BYTES = 18;
  localparam int PRB_BYTES = 28;
  localparam int BUFFER_BYTES = 42;   // 14 bytes waiting plus one PRB

  typedef enum logic [1:0] {
    IDLE,
    RESPONSE,
    HEADER,
    UPLANE
  } state_t;

  state_t                     state;
  logic [BUFFER_BYTES-1:0][7:0] buffer;        // byte 0 leaves first
  logic [5:0]                 byte_count;
  logic                       closing;         // last PRB of the packet is in the buffer
  logic [CARRIERS-1:0][7:0]   sequence_ids;
  logic [2:0]                 header_carrier;
  logic [1:0]                 header_slot;

  // U-PLANE BEAT
  logic       beat_valid;
  logic       beat_last;
  logic [7:0] beat_keep;
  logic       emit;
  logic       take;
  logic       response_start;
  logic       header_start;
  logic [5:0] count_after;

  assign beat_valid = byte_count >= 6'd8 || closing;
  assign beat_last = closing && byte_count <= 6'd8;
  assign emit = state == UPLANE && beat_valid && out_ready;
  assign take = prb_valid && prb_ready;
  assign response_start = (state == IDLE || state == HEADER) && response_valid;
  assign header_start = state == HEADER && !response_valid;
  assign count_after = emit ? byte_count - 6'd8 : byte_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_keep[7 - i] = byte_count > 6'(i);
    end
  end

  // OUTPUT SELECT
  always_comb begin
    if (state == RESPONSE) begin
      out_valid = response_valid;
      out_data = response_data;
      out_keep = 8'hFF;
      out_last = response_last;
    end else begin
      out_valid = state == UPLANE && beat_valid;
      for (int i = 0; i < 8; i++) begin
        out_data[63 - 8 * i -: 8] = beat_keep[7 - i] ? buffer[i] : 8'h00;
      end
      out_keep = beat_keep;
      out_last = beat_last;
    end
  end

  assign response_ready = state == RESPONSE && out_ready;

  // HEADER
  // The carrier and slot of a waiting record are copied on clk_q before the header is built from them, so
  // the clk_h record reaches clk_q flops through no more than a mux.
  symbol_tag_t                    tag;
  logic [HEADER_BYTES-1:0][7:0]   header;
  logic [15:0]                    payload_size;
  logic [15:0]                    stream_id;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      header_carrier <= prb_carrier;
      header_slot <= prb_slot;
    end
  end

  assign tag = tag_table[header_slot];
  assign payload_size = 16'(HEADER_BYTES - 4) + 16'(tag.prb_count) * 16'(PRB_BYTES);
  assign stream_id = tag.stream_base + 16'(header_carrier);

  always_comb begin
    header[0] = 8'h10;
    header[1] = 8'h00;
    header[2] = payload_size[15:8];
    header[3] = payload_size[7:0];
    header[4] = stream_id[15:8];
    header[5] = stream_id[7:0];
    header[6] = sequence_ids[header_carrier];
    header[7] = 8'h80;
    header[8] = 8'h10;
    header[9] = tag.frame;
    header[10] = {tag.subframe, 4'h0};
    header[11] = {4'h0, tag.symbol};
    header[12] = 8'h00;
    header[13] = {1'b0, header_carrier, 4'h0};
    header[14] = {2'b00, tag.prb_first};
    header[15] = {2'b00, tag.prb_count};
    header[16] = 8'h91;
    header[17] = 8'h00;
  end

  // PRB BYTES
  logic [PRB_BYTES-1:0][7:0] prb_bytes;

  always_comb begin
    prb_bytes[0] = {4'h0, prb_exponent};
    for (int k = 1; k < PRB_BYTES; k++) begin
      prb_bytes[k] = prb_mantissas[215 - 8 * (k - 1) -: 8];
    end
  end

  // BUFFER
  // After the 18-byte header every PRB adds 28 bytes and every beat removes 8, so the bytes left after a beat
  // are always 2 modulo 4 and a PRB is placed at byte 2, 6, 10 or 14.
  logic [BUFFER_BYTES-1:0][7:0] buffer_next;

  always_comb begin
    buffer_next = buffer;
    if (emit) begin
      for (int i = 0; i < BUFFER_BYTES - 8; i++) begin
        buffer_next[i] = buffer[i + 8];
      end
    end
    if (take) begin
      for (int j = 0; j < 4; j++) begin
        if (count_after[3:2] == 2'(j)) begin
          for (int k = 0; k < PRB_BYTES; k++) begin
            buffer_next[4 * j + 2 + k] = prb_bytes[k];
          end
        end
      end
    end
    if (header_start) begin
      for (int i = 0; i < HEADER_BYTES; i++) begin
        buffer_next[i] = header[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  // CONTROL
  state_t     state_next;
  logic [5:0] count_next;
  logic       closing_next;

  always_comb begin
    state_next = state;
    count_next = count_after;
    closing_next = closing;
    case (state)
      IDLE: begin
        if (response_start) begin
          state_next = RESPONSE;
        end else if (prb_valid) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (response_start) begin
          state_next = RESPONSE;
        end else begin
          state_next = UPLANE;
          count_next = 6'(HEADER_BYTES);
        end
      end
      RESPONSE: begin
        if (response_valid && out_ready && response_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (emit && beat_last) begin
          state_next = IDLE;
          count_next = '0;
          closing_next = 1'b0;
        end
        if (take) begin
          count_next = count_after + 6'(PRB_BYTES);
          closing_next = prb_last;
        end
      end
    endcase
  end

  // A PRB taken now leaves at least 30 bytes, so ready for the next cycle does not depend on the take
  // apart from clearing it, and prb_valid reaches the ready flop through one gate.
  logic prb_ready_next;

  assign prb_ready_next = !take && state == UPLANE && !closing && count_after <= 6'd14;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      byte_count <= '0;
      closing <= 1'b0;
      prb_ready <= 1'b0;
    end else begin
      state <= state_next;
      byte_count <= count_next;
      closing <= closing_next;
      prb_ready <= prb_ready_next;
    end
  end

  // SEQUENCE IDS
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_ids <= '0;
    end else if (header_start) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (header_carrier == 3'(c)) begin
          sequence_ids[c] <= sequence_ids[c] + 8'd1;
        end
      end
    end
  end

  // TAG RELEASE
  // The header is the last read of a tag, so the entry is given back once the last PRB of carrier 7 is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_release <= '0;
    end else begin
      for (int t = 0; t < TAG_SLOTS; t++) begin
        tag_release[t] <= take && prb_last && prb_carrier == 3'd7 && prb_slot == 2'(t);
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !header_start || (prb_valid && prb_first));
  assert property (@(posedge clk) disable iff (rst) !take || (count_after[1:0] == 2'b10 && count_after <= 6'd14));

endmodule
