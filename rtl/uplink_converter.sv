// Uplink CPRI-to-O-RAN 7.2 converter with sample-clock drift correction.
module uplink_converter
  import uplink_pkg::*;
(
  // CPRI RECEIVE
  input  logic        cpri_clk,
  input  logic        cpri_rst_n,
  input  logic [31:0] cpri_rx_data,
  input  logic [3:0]  cpri_rx_k,
  input  logic        cpri_rx_sync,

  // PACKET INPUT
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic [63:0] pkt_in_data,
  input  logic [7:0]  pkt_in_keep,
  input  logic        pkt_in_last,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,

  // PACKET OUTPUT
  output logic [63:0] pkt_out_data,
  output logic [7:0]  pkt_out_keep,
  output logic        pkt_out_last,
  output logic        pkt_out_abort,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk_h;
  logic       clk_q;
  logic [1:0] core_phase;
  logic       half_phase;
  logic       rst_core;
  logic       rst_h;
  logic       rst_q;
  logic       rst_cpri;
  logic       rst_pkt;
  logic       cpri_peer_up;
  logic       pkt_peer_up;
  logic       q_cpri_up;
  logic       q_pkt_up;

  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .cpri_clk     (cpri_clk),
    .pkt_clk      (pkt_clk),
    .core_rst_n   (core_rst_n),
    .cpri_rst_n   (cpri_rst_n),
    .pkt_rst_n    (pkt_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .core_phase   (core_phase),
    .half_phase   (half_phase),
    .rst_core     (rst_core),
    .rst_h        (rst_h),
    .rst_q        (rst_q),
    .rst_cpri     (rst_cpri),
    .rst_pkt      (rst_pkt),
    .cpri_peer_up (cpri_peer_up),
    .pkt_peer_up  (pkt_peer_up),
    .q_cpri_up    (q_cpri_up),
    .q_pkt_up     (q_pkt_up)
  );

  // CONFIGURATION
  config_t           live_config;
  logic [13:0][15:0] sequence_slope;

  // CPRI INGRESS
  logic         instant_valid;
  logic [272:0] instant_word;
  logic         cpri_aligned;

  cpri_ingress u_cpri_ingress (
    .clk           (cpri_clk),
    .rst           (rst_cpri),
    .peer_up       (cpri_peer_up),
    .rx_data       (cpri_rx_data),
    .rx_k          (cpri_rx_k),
    .rx_sync       (cpri_rx_sync),
    .instant_valid (instant_valid),
    .instant_word  (instant_word),
    .aligned       (cpri_aligned)
  );

  logic         sample_valid;
  logic         sample_ready;
  logic [272:0] sample_word;

  sample_fifo u_sample_fifo (
    .write_clk     (cpri_clk),
    .write_rst     (rst_cpri),
    .write_peer_up (cpri_peer_up),
    .write_valid   (instant_valid),
    .write_word    (instant_word),
    .read_clk      (clk_q),
    .read_rst      (rst_q),
    .read_peer_up  (q_cpri_up),
    .read_valid    (sample_valid),
    .read_ready    (sample_ready),
    .read_word     (sample_word)
  );

  // SYMBOL CAPTURE
  logic                       symbol_start;
  logic                       capture_restart;
  logic [27:0]                loop_tau;
  logic [1:0]                 loop_slip;
  logic                       capture_write_request;
  logic [2:0]                 capture_write_macro;
  logic [7:0]                 capture_write_address;
  logic [255:0]               capture_write_data;
  logic [1:0]                 half_full;
  logic [1:0]                 half_release;
  logic [TAG_SLOTS-1:0]       tag_release;
  logic [1:0][1:0]            half_slot;
  logic [1:0][7:0]            half_scale;
  symbol_tag_t [TAG_SLOTS-1:0] tag_table;
  logic                       frame_locked;
  logic [31:0]                dropped_symbols;

  symbol_capture u_symbol_capture (
    .clk                   (clk_q),
    .rst                   (rst_q),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_word           (sample_word),
    .cpri_up               (q_cpri_up),
    .live_config           (live_config),
    .sequence_slope        (sequence_slope),
    .symbol_start          (symbol_start),
    .restart               (capture_restart),
    .loop_tau              (loop_tau),
    .loop_slip             (loop_slip),
    .capture_write_request (capture_write_request),
    .capture_write_macro   (capture_write_macro),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data),
    .half_full             (half_full),
    .half_release          (half_release),
    .tag_release           (tag_release),
    .half_slot             (half_slot),
    .half_scale            (half_scale),
    .tag_table             (tag_table),
    .frame_locked          (frame_locked),
    .dropped_symbols       (dropped_symbols)
  );

  // CAPTURE MEMORY
  logic        capture_read_enable;
  logic        capture_read_half;
  logic        capture_read_odd;
  logic [7:0]  capture_read_address;
  logic [2:0]  capture_read_carrier;
  logic [31:0] capture_read_top;
  logic [31:0] capture_read_bottom;

  capture_memory u_capture_memory (
    .clk           (core_clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .core_phase    (core_phase),
    .write_request (capture_write_request),
    .write_macro   (capture_write_macro),
    .write_address (capture_write_address),
    .write_data    (capture_write_data),
    .half_full     (half_full),
    .half_release  (half_release),
    .read_enable   (capture_read_enable),
    .read_half     (capture_read_half),
    .read_odd      (capture_read_odd),
    .read_address  (capture_read_address),
    .read_carrier  (capture_read_carrier),
    .read_top      (capture_read_top),
    .read_bottom   (capture_read_bottom)
  );

  // TRANSFORM AND WORKING MEMORY
  logic [3:0]       work_read_enable;
  logic             work_read_set;
  logic [3:0][6:0]  work_read_address;
  logic [3:0][63:0] work_read_data;
  logic [3:0]       work_write_enable;
  logic             work_write_set;
  logic [3:0][6:0]  work_write_address;
  logic [3:0][63:0] work_write_data;
  logic [3:0][63:0] work_write_mask;
  logic             drain_read;
  logic             drain_set;
  logic [9:0]       drain_bin;
  logic [31:0]      drain_data;
  logic [1:0]       set_full;
  logic [1:0][2:0]  set_carrier;
  logic [1:0][3:0]  set_exponent;
  logic [1:0][1:0]  set_slot;
  logic [1:0]       set_done;
  logic [31:0]      transform_cycles;

  fft_engine u_fft_engine (
    .clk                  (core_clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .half_full            (half_full),
    .half_release         (half_release),
    .half_slot            (half_slot),
    .half_scale           (half_scale),
    .capture_read_enable  (capture_read_enable),
    .capture_read_half    (capture_read_half),
    .capture_read_odd     (capture_read_odd),
    .capture_read_address (capture_read_address),
    .capture_read_carrier (capture_read_carrier),
    .capture_read_top     (capture_read_top),
    .capture_read_bottom  (capture_read_bottom),
    .work_read_enable     (work_read_enable),
    .work_read_set        (work_read_set),
    .work_read_address    (work_read_address),
    .work_read_data       (work_read_data),
    .work_write_enable    (work_write_enable),
    .work_write_set       (work_write_set),
    .work_write_address   (work_write_address),
    .work_write_data      (work_write_data),
    .work_write_mask      (work_write_mask),
    .set_full             (set_full),
    .set_carrier          (set_carrier),
    .set_exponent         (set_exponent),
    .set_slot             (set_slot),
    .set_done             (set_done),
    .transform_cycles     (transform_cycles)
  );

  working_memory u_working_memory (
    .clk           (core_clk),
    .rst           (rst_core),
    .read_enable   (work_read_enable),
    .read_set      (work_read_set),
    .read_address  (work_read_address),
    .read_data     (work_read_data),
    .write_enable  (work_write_enable),
    .write_set     (work_write_set),
    .write_address (work_write_address),
    .write_data    (work_write_data),
    .write_mask    (work_write_mask),
    .drain_read    (drain_read),
    .drain_set     (drain_set),
    .drain_bin     (drain_bin),
    .drain_data    (drain_data)
  );

  // CORRECTION
  logic        bins_valid;
  logic        bins_ready;
  logic [63:0] bins_data;
  logic [2:0]  bins_carrier;
  logic [1:0]  bins_slot;
  logic [3:0]  bins_exponent;
  logic        bins_first;
  logic        bins_last;

  phase_correction u_phase_correction (
    .clk           (core_clk),
    .rst           (rst_core),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .core_phase    (core_phase),
    .set_full      (set_full),
    .set_carrier   (set_carrier),
    .set_exponent  (set_exponent),
    .set_slot      (set_slot),
    .set_done      (set_done),
    .drain_read    (drain_read),
    .drain_set     (drain_set),
    .drain_bin     (drain_bin),
    .drain_data    (drain_data),
    .tag_table     (tag_table),
    .bins_valid    (bins_valid),
    .bins_ready    (bins_ready),
    .bins_data     (bins_data),
    .bins_carrier  (bins_carrier),
    .bins_slot     (bins_slot),
    .bins_exponent (bins_exponent),
    .bins_first    (bins_first),
    .bins_last     (bins_last)
  );

  // DRIFT ESTIMATOR AND REFERENCE MEMORY
  logic         reference_enable;
  logic         reference_write;
  logic [2:0]   reference_macro;
  logic [7:0]   reference_address;
  logic [127:0] reference_write_data;
  logic [127:0] reference_read_data;
  logic         estimate_toggle;
  logic [35:0]  estimate_numerator;
  logic [8:0]   estimate_count;

  drift_estimator u_drift_estimator (
    .clk                  (clk_h),
    .rst                  (rst_h),
    .restart              (capture_restart),
    .bins_valid           (bins_valid),
    .bins_ready           (bins_ready),
    .bins_data            (bins_data),
    .bins_carrier         (bins_carrier),
    .bins_slot            (bins_slot),
    .bins_first           (bins_first),
    .bins_last            (bins_last),
    .tag_table            (tag_table),
    .reference_enable     (reference_enable),
    .reference_write      (reference_write),
    .reference_macro      (reference_macro),
    .reference_address    (reference_address),
    .reference_write_data (reference_write_data),
    .reference_read_data  (reference_read_data),
    .estimate_toggle      (estimate_toggle),
    .estimate_numerator   (estimate_numerator),
    .estimate_count       (estimate_count)
  );

  reference_memory u_reference_memory (
    .clk        (clk_h),
    .rst        (rst_h),
    .enable     (reference_enable),
    .write      (reference_write),
    .macro      (reference_macro),
    .address    (reference_address),
    .write_data (reference_write_data),
    .read_data  (reference_read_data)
  );

  // DRIFT LOOP
  logic [27:0] loop_frequency;
  logic [15:0] slips_late;
  logic [15:0] slips_early;
  logic [31:0] estimates_applied;

  drift_loop u_drift_loop (
    .clk                (clk_q),
    .rst                (rst_q),
    .kp                 (live_config.kp),
    .kf                 (live_config.kf),
    .estimate_toggle    (estimate_toggle),
    .estimate_numerator (estimate_numerator),
    .estimate_count     (estimate_count),
    .symbol_start       (symbol_start),
    .restart            (capture_restart),
    .loop_tau           (loop_tau),
    .loop_slip          (loop_slip),
    .loop_frequency     (loop_frequency),
    .slips_late         (slips_late),
    .slips_early        (slips_early),
    .estimates_applied  (estimates_applied)
  );

  // COMPRESSION
  logic         prb_valid;
  logic         prb_ready;
  logic [3:0]   prb_exponent;
  logic [215:0] prb_mantissas;
  logic [2:0]   prb_carrier;
  logic [1:0]   prb_slot;
  logic         prb_first;
  logic         prb_last;

  bfp_compressor u_bfp_compressor (
    .clk           (clk_h),
    .rst           (rst_h),
    .half_phase    (half_phase),
    .bins_valid    (bins_valid),
    .bins_ready    (bins_ready),
    .bins_data     (bins_data),
    .bins_carrier  (bins_carrier),
    .bins_slot     (bins_slot),
    .bins_exponent (bins_exponent),
    .bins_first    (bins_first),
    .bins_last     (bins_last),
    .prb_valid     (prb_valid),
    .prb_ready     (prb_ready),
    .prb_exponent  (prb_exponent),
    .prb_mantissas (prb_mantissas),
    .prb_carrier   (prb_carrier),
    .prb_slot      (prb_slot),
    .prb_first     (prb_first),
    .prb_last      (prb_last)
  );

  // PACKET INPUT AND CONFIGURATION
  logic        request_valid;
  logic        request_ready;
  logic [63:0] request_data;
  logic [7:0]  request_keep;
  logic        request_last;
  logic        request_abort;

  packet_input u_packet_input (
    .write_clk     (pkt_clk),
    .write_rst     (rst_pkt),
    .write_peer_up (pkt_peer_up),
    .in_data       (pkt_in_data),
    .in_keep       (pkt_in_keep),
    .in_last       (pkt_in_last),
    .in_valid      (pkt_in_valid),
    .in_ready      (pkt_in_ready),
    .read_clk      (clk_q),
    .read_rst      (rst_q),
    .read_peer_up  (q_pkt_up),
    .read_valid    (request_valid),
    .read_ready    (request_ready),
    .read_data     (request_data),
    .read_keep     (request_keep),
    .read_last     (request_last),
    .read_abort    (request_abort)
  );

  logic        response_valid;
  logic        response_ready;
  logic [63:0] response_data;
  logic        response_last;

  config_registers u_config_registers (
    .clk               (clk_q),
    .rst               (rst_q),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_data      (request_data),
    .request_keep      (request_keep),
    .request_last      (request_last),
    .request_abort     (request_abort),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_data     (response_data),
    .response_last     (response_last),
    .live_config       (live_config),
    .sequence_slope    (sequence_slope),
    .cpri_aligned      (cpri_aligned),
    .frame_locked      (frame_locked),
    .transform_cycles  (transform_cycles),
    .dropped_symbols   (dropped_symbols),
    .slips_late        (slips_late),
    .slips_early       (slips_early),
    .loop_tau          (loop_tau),
    .loop_frequency    (loop_frequency),
    .estimates_applied (estimates_applied)
  );

  // PACKETIZER AND EGRESS
  logic        egress_valid;
  logic        egress_ready;
  logic [63:0] egress_data;
  logic [7:0]  egress_keep;
  logic        egress_last;

  packetizer u_packetizer (
    .clk            (clk_q),
    .rst            (rst_q),
    .prb_valid      (prb_valid),
    .prb_ready      (prb_ready),
    .prb_exponent   (prb_exponent),
    .prb_mantissas  (prb_mantissas),
    .prb_carrier    (prb_carrier),
    .prb_slot       (prb_slot),
    .prb_first      (prb_first),
    .prb_last       (prb_last),
    .tag_table      (tag_table),
    .tag_release    (tag_release),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .out_valid      (egress_valid),
    .out_ready      (egress_ready),
    .out_data       (egress_data),
    .out_keep       (egress_keep),
    .out_last       (egress_last)
  );

  egress_fifo u_egress_fifo (
    .write_clk     (clk_q),
    .write_rst     (rst_q),
    .write_peer_up (q_pkt_up),
    .write_valid   (egress_valid),
    .write_ready   (egress_ready),
    .write_data    (egress_data),
    .write_keep    (egress_keep),
    .write_last    (egress_last),
    .read_clk      (pkt_clk),
    .read_rst      (rst_pkt),
    .read_peer_up  (pkt_peer_up),
    .out_valid     (pkt_out_valid),
    .out_ready     (pkt_out_ready),
    .out_data      (pkt_out_data),
    .out_keep      (pkt_out_keep),
    .out_last      (pkt_out_last),
    .out_abort     (pkt_out_abort)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
