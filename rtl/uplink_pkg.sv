// Shared types and sizes of the uplink converter.
package uplink_pkg;

  localparam int CARRIERS = 8;
  localparam int POSITIONS = 14;
  localparam int TAG_SLOTS = 4;

  // SYMBOL TAG
  typedef struct packed {
    logic [27:0] tau;                 // 2^-24 sample
    logic [7:0]  frame;
    logic [3:0]  subframe;
    logic [3:0]  symbol;              // in the subframe, 0 to 13
    logic        reference;
    logic [15:0] sequence_slope;      // 2^-16 turn per bin
    logic [7:0]  reference_sequence;
    logic [5:0]  prb_first;
    logic [5:0]  prb_count;
    logic [15:0] stream_base;
    logic [23:0] threshold;
    logic        store_only;          // restart or new epoch since the last reference tag
  } symbol_tag_t;

  // CONFIGURATION
  typedef struct packed {
    logic [7:0]  cp_first;
    logic [7:0]  cp_other;
    logic [13:0] reference_mask;
    logic [5:0]  prb_first;
    logic [5:0]  prb_count;
    logic [15:0] stream_base;
    logic [15:0] kp;
    logic [15:0] kf;
    logic [23:0] threshold;
    logic [3:0]  epoch;
  } config_t;

  // CORDIC ARCTANGENTS
  // round(atan(2^-i) x 65536 / (2 pi))
  function automatic logic [15:0] arctangent(int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

endpackage
