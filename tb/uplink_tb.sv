module uplink_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND RATES
  localparam int CPRI_DEPTH     = 1 << 20;
  localparam int REQUEST_DEPTH  = 1 << 14;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int PACKET_DEPTH   = 1 << 14;
  localparam int SYMBOL_DEPTH   = 1 << 11;
  localparam int PARAM_DEPTH    = 64;
  localparam int STALL_DEPTH    = 256;
  localparam int CHECK_DEPTH    = 1024;
  localparam int CARRIERS       = 8;
  localparam int HYPERFRAME_WORDS = 8192;
  localparam int ERROR_LIMIT    = 20;
  localparam real CPRI_PERIOD   = 8.138;
  localparam real PKT_PERIOD    = 2.56;
  localparam real US            = 1000.0;

  // After core_rst_n falls, the clk_q up bit falls within 3 clk_q edges and takes 3 more pkt_clk edges to close the
  // packet side. After the release, clk_q logic first runs 24 ns later, so no transfer can be taken before that.
  // The packet side itself enters reset within 3 pkt_clk edges and leaves it 4 edges after the release.
  localparam real CORE_GRACE    = 24.0;
  localparam real CORE_WAKE     = 24.0;
  localparam real PKT_GRACE     = 4 * PKT_PERIOD;
  localparam real PKT_WAKE      = 4 * PKT_PERIOD;

  // After pkt_rst_n falls, the synchronizer output is low at once and two more flops pass it on, so the packet
  // side is in reset from the second pkt_clk edge and no transfer may be taken on the third edge or later.
  localparam int  PKT_RESET_EDGE = 3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_CP_LENGTHS        = 16'h0001;
  localparam logic [15:0] REG_REFERENCE_MASK    = 16'h0002;
  localparam logic [15:0] REG_PRB_RANGE         = 16'h0003;
  localparam logic [15:0] REG_STREAM_ID         = 16'h0004;
  localparam logic [15:0] REG_LOOP_GAINS        = 16'h0005;
  localparam logic [15:0] REG_THRESHOLD         = 16'h0006;
  localparam logic [15:0] REG_SEQUENCE_SLOPE    = 16'h0010;
  localparam logic [15:0] REG_STATUS            = 16'h0020;
  localparam logic [15:0] REG_TRANSFORM_CYCLES  = 16'h0021;
  localparam logic [15:0] REG_DROPPED_SYMBOLS   = 16'h0022;
  localparam logic [15:0] REG_SLIPS             = 16'h0023;
  localparam logic [15:0] REG_LOOP_TAU          = 16'h0024;
  localparam logic [15:0] REG_LOOP_FREQUENCY    = 16'h0025;
  localparam logic [15:0] REG_DISCARDED_PACKETS = 16'h0026;
  localparam logic [15:0] REG_ESTIMATES         = 16'h0027;
  localparam logic [31:0] ID_VALUE              = 32'h5543_0001;

  typedef logic [15:0] address_list_t[$];
  typedef logic [31:0] value_list_t[$];

  // READ REQUESTS AND INPUT PACKETS
  class ReadRequest;
    logic [15:0] tag;
    logic [15:0] addresses[$];
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] values[$];
    string       what;
    bit          optional;     // a reset may have lost it
    bit          answered;
    bit          lost;
    real         cut_time;     // core_rst_n fell while it waited
  endclass

  class Packet;
    logic [72:0] beats[$];
    int          case_first = -1;
    int          pause_at = -1;
    int          taken;
    bit          cut;
    bit          epoch_write;
    ReadRequest  read;
  endclass

  // PORTS
  logic        core_clk;
  logic        cpri_clk;
  logic        pkt_clk;
  logic        core_rst_n;
  logic        cpri_rst_n;
  logic        pkt_rst_n;
  logic [31:0] cpri_rx_data;
  logic [3:0]  cpri_rx_k;
  logic        cpri_rx_sync;
  logic [63:0] pkt_in_data;
  logic [7:0]  pkt_in_keep;
  logic        pkt_in_last;
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [63:0] pkt_out_data;
  logic [7:0]  pkt_out_keep;
  logic        pkt_out_last;
  logic        pkt_out_abort;
  logic        pkt_out_valid;
  logic        pkt_out_ready;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  uplink_converter dut (.*);

  // RUN STATE
  string test_name;
  string test_list;
  string case_name;
  int    seed;
  real   core_period;
  int    errors;
  int    checks_done;
  bit    finished;
  int    watchdog_generation;

  // CASE FILES
  logic [36:0]  cpri_words [CPRI_DEPTH];
  logic [107:0] request_beats [REQUEST_DEPTH];
  logic [72:0]  expected_beats [EXPECTED_DEPTH];
  logic [63:0]  symbol_lines [SYMBOL_DEPTH];
  logic [63:0]  stall_lines [STALL_DEPTH];
  logic [95:0]  check_lines [CHECK_DEPTH];
  logic [31:0]  params [PARAM_DEPTH];
  int           cpri_lines;             // stream words, with the repeats
  int           cpri_file_lines;
  int           repeat_first;           // line of cpri.hex that starts the repeated hyperframe
  int           repeat_count;           // extra plays of that hyperframe
  int           request_lines;
  int           expected_lines;
  int           symbol_count;
  int           stall_count;
  int           check_count;
  int           run_cycles;

  // EXPECTED PACKETS
  int           packet_count;
  int           packet_first [PACKET_DEPTH];
  int           packet_beats [PACKET_DEPTH];
  int           packet_carrier [PACKET_DEPTH];
  int           packet_symbol [PACKET_DEPTH];
  int           symbol_first_packet [SYMBOL_DEPTH];
  int           symbol_last_packet [SYMBOL_DEPTH];
  int           packet_by_identity [longint];

  // CPRI STREAM
  bit           stream_on;
  bit           stream_replayed;
  int           stream_next;
  int           stream_position;
  real          stream_start_time;
  bit           cpri_garbage;
  int           restart_bursts;         // short alignments sent right after the last case word
  int           stall_next;
  bit           case_stall;
  int           check_next;

  // PACKET INPUT
  Packet        input_packet;
  Packet        bench_queue[$];
  Packet        retry_packet;
  int           request_next;
  bit           input_garbage;
  bit           random_input_gaps;
  logic [15:0]  next_tag;
  int           epoch_expected;
  int           input_packets_sent;
  bit           input_offering;
  int           input_gap;

  // PACKET OUTPUT
  ReadRequest   reads_waiting[$];
  bit           forbidden_tags [int];
  bit           out_open;
  int           out_kind;
  int           out_beat;
  int           out_packet;
  logic [72:0]  out_first_beat;
  ReadRequest   out_read;
  int           out_mismatches;
  int           next_packet;
  bit           skip_allowed;
  int           skip_floor;
  bit           uplane_forbidden;
  bit           close_due;
  bit           close_pending;
  bit           held_at_core_reset;     // the beat waiting at the port goes out before the abort beat
  int           seq_offset [CARRIERS];
  int           dut_next_seq [CARRIERS];
  int           symbols_done;
  real          latency_max;
  real          last_out_activity;
  int           beats_taken;
  int           responses_taken;
  bit           receiver_in_reset;
  bit           out_waiting;
  logic [73:0]  out_waiting_beat;
  bit           compare_payload;

  // U-PLANE HEADER CHECKS
  bit           header_checks;
  logic [7:0]   header_bytes[$];
  int           header_first;           // configured PRB range
  int           header_count;
  int           header_packets;
  int           header_symbol;          // frame, subframe and symbol of the last carrier-0 packet as one count
  int           header_carrier;
  bit           header_first_half;
  bit           header_second_half;

  // READY CONTROL
  bit           script_stall;
  bit           random_stalls;
  int           random_count;
  bit           random_low;

  // RESET TIMES
  real          core_reset_time;
  real          core_release_time;
  real          pkt_reset_time;
  real          pkt_release_time;
  int           input_reset_edges;      // pkt_clk edges since pkt_rst_n fell, -1 at power-up
  int           output_reset_edges;

  localparam int KIND_UPLANE   = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_JUNK     = 3;

  // REPORTING
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY %s: %0d checks, %0d of %0d packets compared, %0d beats taken, %0d responses, %0d request packets sent, %0d reads waiting, %0d queued",
             test_name, checks_done, next_packet, packet_count, beats_taken, responses_taken, input_packets_sent,
             reads_waiting.size(), bench_queue.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks_done++;
    if (got != want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic string register_name(logic [15:0] address);
    case (address)
      REG_ID:                return "ID";
      REG_CP_LENGTHS:        return "CP_LENGTHS";
      REG_REFERENCE_MASK:    return "REFERENCE_MASK";
      REG_PRB_RANGE:         return "PRB_RANGE";
      REG_STREAM_ID:         return "STREAM_ID";
      REG_LOOP_GAINS:        return "LOOP_GAINS";
      REG_THRESHOLD:         return "THRESHOLD";
      REG_STATUS:            return "STATUS";
      REG_TRANSFORM_CYCLES:  return "TRANSFORM_CYCLES";
      REG_DROPPED_SYMBOLS:   return "DROPPED_SYMBOLS";
      REG_SLIPS:             return "SLIPS";
      REG_LOOP_TAU:          return "LOOP_TAU";
      REG_LOOP_FREQUENCY:    return "LOOP_FREQUENCY";
      REG_DISCARDED_PACKETS: return "DISCARDED_PACKETS";
      REG_ESTIMATES:         return "ESTIMATES";
      default:
        if (address >= REG_SEQUENCE_SLOPE && address < REG_SEQUENCE_SLOPE + 14)
          return $sformatf("SEQUENCE_SLOPE_%0d", address - REG_SEQUENCE_SLOPE);
    endcase
    return $sformatf("register 0x%0h", address);
  endfunction

  // CASE LOADING
  function automatic longint identity_of(logic [63:0] second_beat);
    return {28'd0, second_beat[55:20]};
  endfunction

  task automatic load_case(string name);
    string directory;
    int    first;
    int    symbol;

    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = '0;
    $readmemh({directory, "params.hex"}, params);
    cpri_file_lines = int'(params[0]);
    repeat_first    = int'(params[13]);
    repeat_count    = int'(params[14]);
    cpri_lines      = cpri_file_lines + repeat_count * HYPERFRAME_WORDS;
    request_lines   = int'(params[1]);
    expected_lines  = int'(params[2]);
    symbol_count    = int'(params[3]);
    stall_count     = int'(params[8]);
    check_count     = int'(params[9]);
    run_cycles      = int'(params[10]);
    if (cpri_file_lines <= 0 || cpri_file_lines > CPRI_DEPTH || repeat_count < 0 ||
        (repeat_count > 0 && repeat_first + HYPERFRAME_WORDS > cpri_file_lines) ||
        request_lines > REQUEST_DEPTH || expected_lines > EXPECTED_DEPTH ||
        symbol_count > SYMBOL_DEPTH || stall_count > STALL_DEPTH || check_count > CHECK_DEPTH) begin
      fail($sformatf("case %s has sizes the bench cannot hold (params.hex)", name));
      finish_run();
    end
    if (run_cycles < cpri_lines)
      run_cycles = cpri_lines;
    $readmemh({directory, "cpri.hex"}, cpri_words);
    if (request_lines > 0)
      $readmemh({directory, "requests.hex"}, request_beats);
    if (expected_lines > 0)
      $readmemh({directory, "expected.hex"}, expected_beats);
    if (symbol_count > 0)
      $readmemh({directory, "symbols.hex"}, symbol_lines);
    if (stall_count > 0)
      $readmemh({directory, "stalls.hex"}, stall_lines);
    if (check_count > 0)
      $readmemh({directory, "checks.hex"}, check_lines);

    // packets and their symbols
    packet_count = 0;
    first = 0;
    packet_by_identity.delete();
    for (int i = 0; i < expected_lines; i++) begin
      if (expected_beats[i][72]) begin
        if (i - first < 6 || expected_beats[first][63:56] != 8'h10) begin
          fail($sformatf("expected.hex beat %0d ends a packet that is no U-plane packet", i));
          finish_run();
        end
        packet_first[packet_count] = first;
        packet_beats[packet_count] = i - first + 1;
        packet_carrier[packet_count] = int'(expected_beats[first + 1][23:20]);
        if (!packet_by_identity.exists(identity_of(expected_beats[first + 1][63:0])))
          packet_by_identity[identity_of(expected_beats[first + 1][63:0])] = packet_count;
        packet_count++;
        first = i + 1;
      end
    end
    if (first != expected_lines) begin
      fail("expected.hex ends inside a packet");
      finish_run();
    end
    symbol = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (symbol >= symbol_count) begin
        fail($sformatf("expected packet %0d belongs to no line of symbols.hex", p));
        finish_run();
        break;
      end
      if (p == 0 || packet_symbol[p - 1] != symbol)
        symbol_first_packet[symbol] = p;
      packet_symbol[p] = symbol;
      if (packet_first[p] + packet_beats[p] - 1 == int'(symbol_lines[symbol][31:0])) begin
        symbol_last_packet[symbol] = p;
        symbol++;
      end
    end
    if (symbol != symbol_count) begin
      fail("symbols.hex does not match the packets of expected.hex");
      finish_run();
    end
    $display("CASE %s: %0d cpri words, %0d request beats, %0d packets in %0d symbols, %0d stalls, %0d timed checks",
             name, cpri_lines, request_lines, packet_count, symbol_count, stall_count, check_count);
  endtask

  // CLOCKS AND STIMULUS START
  real cpri_phase;
  real pkt_phase;

  initial begin : stimulus
    core_clk = 1'b0;
    cpri_clk = 1'b0;
    pkt_clk = 1'b0;
    core_rst_n = 1'b0;
    cpri_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    cpri_rx_data = '0;
    cpri_rx_k = '0;
    cpri_rx_sync = 1'b0;
    pkt_in_data = '0;
    pkt_in_keep = '0;
    pkt_in_last = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_out_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    initialize_state();

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cpri_phase = real'($urandom_range(7000, 100)) / 1000.0;
    pkt_phase = real'($urandom_range(2400, 100)) / 1000.0;

    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #(cpri_phase);
        forever #(CPRI_PERIOD / 2.0) cpri_clk = !cpri_clk;
      end
      begin
        #(pkt_phase);
        forever #(PKT_PERIOD / 2.0) pkt_clk = !pkt_clk;
      end
    join_none

    // a comma-separated list runs its tests in turn
    begin
      string tests[$];
      int    from;

      from = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          tests.push_back(test_list.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (tests[i]) begin
        if (i > 0)
          next_test();
        test_name = tests[i];
        if (tests.size() > 1 || !$value$plusargs("case=%s", case_name))
          case_name = default_case(test_name);
        $display("RUN %s case %s seed %0d core period %0.3f ns", test_name, case_name, seed, core_period);
        run_test(test_name);
        $display("TEST %s ends at %0.1f us with %0d errors so far", test_name, $realtime / US, errors);
      end
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":          workload_run();
      "resets":            resets_run();
      "reference_restart", "restart_wrap":
                           reference_restart_run();
      "backpressure":      backpressure_run();
      "registers":         registers_run();
      "uplane_header":     uplane_header_run();
      "config_change", "dropped_reference", "misaligned", "tone_full_scale", "drift_low_snr", "slips_both",
      "epoch_wrap", "alignment_loss", "loss_unlock", "tag_stall", "tag_restarts", "drop_wrap":
                           case_run();
      "in_flight":         in_flight_run();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Between the tests of one run all three resets are held for 2 us, so the next test starts as from power-up.
  task automatic next_test();
    int kept_errors;
    int kept_checks;

    stop_stream();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    cpri_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    pkt_reset_time = $realtime;
    input_reset_edges = 0;
    output_reset_edges = 0;
    wait_ns(2.0 * US);
    kept_errors = errors;
    kept_checks = checks_done;
    watchdog_generation++;
    reads_waiting.delete();
    bench_queue.delete();
    forbidden_tags.delete();
    initialize_state();
    errors = kept_errors;
    checks_done = kept_checks;
  endtask

  // The backpressure run drives the dropped_reference stream, whose stalls are a 30 us one that loses nothing
  // and a far longer one that drops whole symbols, with random short stalls added on top.
  function automatic string default_case(string name);
    if (name == "registers" || name == "in_flight")
      return "";
    if (name == "backpressure")
      return "dropped_reference";
    return name;
  endfunction

  function automatic void initialize_state();
    errors = 0;
    checks_done = 0;
    finished = 0;
    stream_on = 0;
    stream_replayed = 0;
    stream_next = 0;
    stream_position = -1;
    stream_start_time = 0.0;
    cpri_garbage = 0;
    restart_bursts = 0;
    stall_next = 0;
    case_stall = 0;
    check_next = 0;
    input_packet = null;
    retry_packet = null;
    request_next = 0;
    input_garbage = 0;
    random_input_gaps = 0;
    next_tag = 16'hB000;
    epoch_expected = 0;
    input_packets_sent = 0;
    input_offering = 0;
    input_gap = 0;
    out_open = 0;
    out_kind = 0;
    out_beat = 0;
    out_packet = -1;
    out_read = null;
    out_mismatches = 0;
    next_packet = 0;
    skip_allowed = 0;
    skip_floor = 0;
    uplane_forbidden = 0;
    close_due = 0;
    close_pending = 0;
    held_at_core_reset = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      seq_offset[c] = 0;
      dut_next_seq[c] = 0;
    end
    symbols_done = 0;
    latency_max = 0.0;
    last_out_activity = 0.0;
    beats_taken = 0;
    responses_taken = 0;
    receiver_in_reset = 1;
    out_waiting = 0;
    compare_payload = 1;
    header_checks = 0;
    header_bytes.delete();
    header_first = 0;
    header_count = 50;
    header_packets = 0;
    header_symbol = -1;
    header_carrier = 0;
    header_first_half = 0;
    header_second_half = 0;
    script_stall = 0;
    random_stalls = 0;
    random_count = 0;
    random_low = 0;
    core_reset_time = 0.0;
    core_release_time = 0.0;
    pkt_reset_time = 0.0;
    pkt_release_time = 0.0;
    input_reset_edges = -1;
    output_reset_edges = -1;
    packet_count = 0;
    symbol_count = 0;
    stall_count = 0;
    check_count = 0;
    cpri_lines = 0;
    cpri_file_lines = 0;
    repeat_first = 0;
    repeat_count = 0;
    request_lines = 0;
    expected_lines = 0;
    run_cycles = 0;
  endfunction

  // CPRI DRIVER
  function automatic int file_line(int position);
    int repeat_end = repeat_first + (repeat_count + 1) * HYPERFRAME_WORDS;

    if (repeat_count == 0 || position < repeat_first)
      return position;
    if (position < repeat_end)
      return repeat_first + (position - repeat_first) % HYPERFRAME_WORDS;
    return position - repeat_count * HYPERFRAME_WORDS;
  endfunction

  always @(posedge cpri_clk) begin : cpri_driver
    if (cpri_garbage) begin
      cpri_rx_sync <= 1'b1;
      cpri_rx_k <= 4'($urandom);
      cpri_rx_data <= $urandom;
    end else if (stream_on) begin
      if (stream_next < cpri_lines) begin
        {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= cpri_words[file_line(stream_next)];
        if (stream_next == 0)
          stream_start_time = $realtime;
      end else if (stream_next < cpri_lines + 4 * restart_bursts) begin
        case ((stream_next - cpri_lines) % 4)
          0:       {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= {1'b1, 4'b0001, 32'h0000_00BC};
          3:       {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= '0;
          default: {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= {1'b1, 4'b0000, 32'h0};
        endcase
      end else begin
        {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= '0;
      end
      stream_position = stream_next;
      stream_next++;
    end else begin
      {cpri_rx_sync, cpri_rx_k, cpri_rx_data} <= '0;
    end

    // case stalls and timed checks
    case_stall = 0;
    if (stream_on) begin
      while (stall_next < stall_count && stream_position >= int'(stall_lines[stall_next][63:32]) +
             int'(stall_lines[stall_next][31:0]))
        stall_next++;
      if (stall_next < stall_count && stream_position >= int'(stall_lines[stall_next][63:32]))
        case_stall = 1;
      while (check_next < check_count && stream_position >= int'(check_lines[check_next][95:64])) begin
        timed_check(check_lines[check_next]);
        check_next++;
      end
    end
  end

  // A string variable, because a conditional of two literals pads the shorter one with spaces.
  function automatic string replay_suffix();
    string suffix = "";

    if (stream_replayed)
      suffix = " of the replay";
    return suffix;
  endfunction

  // On a replayed stream the counters run on from the first pass, so the first pass's final values are added.
  function automatic void timed_check(logic [95:0] line);
    ReadRequest request;
    address_list_t addresses;
    logic [31:0] expected;

    expected = line[31:0];
    if (stream_replayed && line[63:48] == REG_ESTIMATES)
      expected = expected + params[7];
    if (stream_replayed && line[63:48] == REG_SLIPS)
      expected = {expected[31:16] + params[6][15:0], expected[15:0] + params[5][15:0]};
    if (stream_replayed && line[63:48] == REG_DROPPED_SYMBOLS)
      expected = expected + params[4];
    addresses.push_back(line[63:48]);
    request = queue_read($sformatf("timed check at cpri cycle %0d%s", line[95:64], replay_suffix()), addresses);
    request.expected[0] = expected;
    request.masks[0] = 32'hFFFF_FFFF;
  endfunction

  // PACKET BUILDERS
  function automatic ReadRequest queue_read(string what, address_list_t addresses, int pause_at = -1);
    Packet packet;

    packet = make_read(what, addresses, pause_at);
    bench_queue.push_back(packet);
    return packet.read;
  endfunction

  function automatic Packet make_read(string what, address_list_t addresses, int pause_at = -1);
    ReadRequest request;
    Packet      packet;

    request = new;
    request.tag = next_tag;
    next_tag++;
    request.what = what;
    request.addresses = addresses;
    foreach (addresses[i]) begin
      request.expected.push_back('0);
      request.masks.push_back('0);
    end
    packet = new;
    packet.read = request;
    packet.pause_at = pause_at;
    packet.beats.push_back({1'b0, 8'hFF, 8'h02, 8'(addresses.size()), request.tag, 32'h0});
    foreach (addresses[i])
      packet.beats.push_back({i == addresses.size() - 1, 8'hFF, addresses[i], 16'h0, 32'h0});
    return packet;
  endfunction

  function automatic Packet write_packet(address_list_t addresses, value_list_t values);
    Packet packet;

    packet = new;
    packet.beats.push_back({1'b0, 8'hFF, 8'h01, 8'(addresses.size()), next_tag, 32'h0});
    next_tag++;
    foreach (addresses[i]) begin
      packet.beats.push_back({i == addresses.size() - 1, 8'hFF, addresses[i], 16'h0, values[i]});
      if (addresses[i] == REG_PRB_RANGE || (addresses[i] >= REG_SEQUENCE_SLOPE && addresses[i] < REG_SEQUENCE_SLOPE + 14))
        packet.epoch_write = 1;
    end
    return packet;
  endfunction

  function automatic Packet case_packet(int first);
    Packet packet;
    int    i;

    packet = new;
    packet.case_first = first;
    i = first;
    while (i < request_lines) begin
      packet.beats.push_back(request_beats[i][72:0]);
      if (request_beats[i][72])
        break;
      i++;
    end
    if (packet.beats[0][63:56] == 8'h02 && packet.beats.size() >= 2) begin
      packet.read = new;
      packet.read.tag = packet.beats[0][47:32];
      packet.read.what = $sformatf("case read at request beat %0d", first);
      for (int b = 1; b < packet.beats.size(); b++) begin
        packet.read.addresses.push_back(packet.beats[b][63:48]);
        packet.read.expected.push_back('0);
        packet.read.masks.push_back('0);
      end
    end
    if (packet.beats[0][63:56] == 8'h01) begin
      for (int b = 1; b < packet.beats.size(); b++)
        if (packet.beats[b][63:48] == REG_PRB_RANGE ||
            (packet.beats[b][63:48] >= REG_SEQUENCE_SLOPE && packet.beats[b][63:48] < REG_SEQUENCE_SLOPE + 14))
          packet.epoch_write = 1;
    end
    return packet;
  endfunction

  function automatic Packet pick_input_packet();
    Packet packet;

    if (retry_packet != null) begin
      packet = retry_packet;
      retry_packet = null;
      return packet;
    end
    if (stream_on && request_next < request_lines && stream_position >= int'(request_beats[request_next][107:73])) begin
      packet = case_packet(request_next);
      request_next += packet.beats.size();
      return packet;
    end
    if (bench_queue.size() > 0)
      return bench_queue.pop_front();
    return null;
  endfunction

  // PACKET INPUT DRIVER
  always @(posedge pkt_clk) begin : input_driver
    if (!pkt_rst_n && input_reset_edges >= 0)
      input_reset_edges++;
    if (pkt_in_valid && pkt_in_ready) begin
      check_input_accept();
      if (input_packet != null && input_offering) begin
        input_packet.taken++;
        input_offering = 0;
        if (input_packet.taken == input_packet.beats.size()) begin
          input_packet_sent(input_packet);
          input_packet = null;
        end
      end
    end

    if (!pkt_rst_n) begin
      if (input_packet != null) begin
        input_packet_cut(input_packet);
        input_packet = null;
      end
      input_offering = 0;
      pkt_in_valid <= input_garbage && $realtime >= pkt_reset_time + PKT_GRACE;
      pkt_in_data <= {$urandom, $urandom};
      pkt_in_keep <= 8'($urandom);
      pkt_in_last <= 1'b0;
    end else begin
      if (input_packet == null)
        input_packet = pick_input_packet();
      if (!input_offering && input_packet != null && input_gap == 0 &&
          (input_packet.pause_at < 0 || input_packet.taken < input_packet.pause_at)) begin
        {pkt_in_last, pkt_in_keep, pkt_in_data} <= input_packet.beats[input_packet.taken];
        pkt_in_valid <= 1'b1;
        input_offering = 1;
        if (random_input_gaps && $urandom_range(7, 0) == 0)
          input_gap = $urandom_range(6, 1);
      end else if (!input_offering) begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= {$urandom, $urandom};
        if (input_gap > 0)
          input_gap--;
      end
    end
  end

  function automatic void check_input_accept();
    real now = $realtime;

    if (!core_rst_n && now >= core_reset_time + CORE_GRACE)
      fail($sformatf("pkt_in beat taken %0.1f ns after core_rst_n fell, while the core logic is in reset",
                     now - core_reset_time));
    if (core_rst_n && core_release_time > 0.0 && now < core_release_time + CORE_WAKE)
      fail($sformatf("pkt_in beat taken %0.1f ns after core_rst_n rose, before clk_q logic can leave reset",
                     now - core_release_time));
    if (!pkt_rst_n && now >= pkt_reset_time + PKT_GRACE)
      fail($sformatf("pkt_in beat taken %0.1f ns after pkt_rst_n fell", now - pkt_reset_time));
    if (!pkt_rst_n && input_reset_edges >= PKT_RESET_EDGE)
      fail($sformatf("pkt_in beat taken on pkt_clk edge %0d after pkt_rst_n fell, with the packet side in reset",
                     input_reset_edges));
    if (pkt_rst_n && pkt_release_time > 0.0 && now < pkt_release_time + PKT_WAKE)
      fail($sformatf("pkt_in beat taken %0.1f ns after pkt_rst_n rose, before the packet side leaves reset",
                     now - pkt_release_time));
  endfunction

  function automatic void input_packet_sent(Packet packet);
    input_packets_sent++;
    if (packet.cut) begin
      if (packet.read != null)
        forbidden_tags[int'(packet.read.tag)] = 1;
      return;
    end
    if (packet.read != null)
      reads_waiting.push_back(packet.read);
    if (packet.epoch_write)
      epoch_expected = (epoch_expected + 1) % 16;
  endfunction

  // A packet cut by pkt_rst_n is dropped by the sender too. A case packet is sent again from its first beat,
  // because the converter discards the part it took.
  function automatic void input_packet_cut(Packet packet);
    Packet again;

    if (packet.taken == 0) begin
      retry_packet = packet;
      return;
    end
    if (packet.read != null) begin
      forbidden_tags[int'(packet.read.tag)] = 1;
      packet.read.lost = 1;
    end
    if (packet.case_first >= 0) begin
      again = case_packet(packet.case_first);
      retry_packet = again;
    end
  endfunction

  // PACKET OUTPUT MONITOR
  always @(posedge pkt_clk) begin : output_monitor
    real now;

    now = $realtime;

    if (!pkt_rst_n) begin
      if (!receiver_in_reset)
        receiver_reset();
      if (output_reset_edges >= 0)
        output_reset_edges++;
      if (pkt_out_valid && now >= pkt_reset_time + PKT_GRACE)
        fail($sformatf("pkt_out_valid high %0.1f ns after pkt_rst_n fell", now - pkt_reset_time));
      else if (pkt_out_valid && output_reset_edges >= PKT_RESET_EDGE)
        fail($sformatf("pkt_out_valid high on pkt_clk edge %0d after pkt_rst_n fell, with the packet side in reset",
                       output_reset_edges));
      out_waiting = 0;
    end else begin
      receiver_in_reset = 0;
      if (out_waiting) begin
        if (!pkt_out_valid)
          fail("pkt_out_valid fell before its beat was taken");
        else if ({pkt_out_abort, pkt_out_last, pkt_out_keep, pkt_out_data} != out_waiting_beat)
          fail("pkt_out beat changed while it waited for pkt_out_ready");
      end
      if (pkt_out_valid)
        last_out_activity = now;
      if (pkt_out_valid && pkt_out_ready)
        take_beat({pkt_out_last, pkt_out_keep, pkt_out_data}, pkt_out_abort);
      out_waiting = pkt_out_valid && !pkt_out_ready;
      out_waiting_beat = {pkt_out_abort, pkt_out_last, pkt_out_keep, pkt_out_data};
      if (close_pending && now >= core_reset_time + CORE_GRACE) begin
        close_pending = 0;
        close_due = out_open;
      end
    end

    // ready
    if (random_stalls) begin
      if (random_count == 0) begin
        random_low = $urandom_range(2, 0) == 0;
        random_count = random_low ? $urandom_range(40, 1) : $urandom_range(80, 1);
      end
      random_count--;
    end else begin
      random_low = 0;
    end
    pkt_out_ready <= !(script_stall || case_stall || random_low);
  end

  function automatic void receiver_reset();
    receiver_in_reset = 1;
    if (out_open && out_kind == KIND_UPLANE && out_packet >= 0)
      skip_floor = out_packet + 1;
    else
      skip_floor = next_packet;
    skip_allowed = 1;
    if (out_open && out_kind == KIND_RESPONSE && out_read != null)
      out_read.lost = 1;
    out_open = 0;
    close_due = 0;
    out_read = null;
    foreach (reads_waiting[i])
      reads_waiting[i].optional = 1;
  endfunction

  function automatic bit core_quiet(real now);
    if (!core_rst_n)
      return now >= core_reset_time + CORE_GRACE;
    return core_release_time > 0.0 && now < core_release_time + CORE_WAKE;
  endfunction

  function automatic void take_beat(logic [72:0] beat, logic abort);
    real now = $realtime;
    bit  closing;

    beats_taken++;
    if (abort && !beat[72])
      fail("pkt_out_abort without pkt_out_last");
    closing = abort && out_open;
    if (core_quiet(now) && !closing && !held_at_core_reset)
      fail($sformatf("pkt_out beat 0x%019h taken while the core logic is in reset", beat));

    if (!out_open) begin
      if (abort) begin
        fail("pkt_out_abort on a beat that opens no packet (no packet was open)");
        return;
      end
      out_open = 1;
      out_beat = 0;
      out_mismatches = 0;
      case (beat[63:56])
        8'h10: begin
          out_kind = KIND_UPLANE;
          uplane_open(beat);
        end
        8'h82: begin
          out_kind = KIND_RESPONSE;
          response_open(beat);
        end
        default: begin
          out_kind = KIND_JUNK;
          fail($sformatf("pkt_out packet starts with byte 0x%02h, neither U-plane (0x10) nor a read response (0x82)",
                         beat[63:56]));
        end
      endcase
    end else begin
      out_beat++;
    end

    if (abort) begin
      if (!(core_rst_n == 1'b0 || (core_release_time > 0.0 && now < core_release_time + 2 * US)))
        fail("pkt_out_abort with no core_rst_n in progress");
      if (beat[71:0] != 0)
        fail($sformatf("abort beat has keep %02h and data %016h, expected both zero", beat[71:64], beat[63:0]));
      if (out_kind == KIND_UPLANE && out_packet >= 0)
        skip_floor = out_packet + 1;
      if (out_kind == KIND_RESPONSE && out_read != null)
        out_read.lost = 1;
      out_open = 0;
      close_due = 0;
      return;
    end
    if (close_due && !held_at_core_reset) begin
      fail("packet open at core_rst_n continues without a closing pkt_out_abort beat");
      close_due = 0;
    end
    held_at_core_reset = 0;

    case (out_kind)
      KIND_UPLANE: begin
        uplane_beat(beat);
        if (header_checks)
          for (int k = 0; k < 8; k++)
            if (beat[71 - k])
              header_bytes.push_back(beat[63 - 8 * k -: 8]);
      end
      KIND_RESPONSE: response_beat(beat);
      default:       ;
    endcase
    if (beat[72]) begin
      if (out_kind == KIND_UPLANE)
        uplane_close(beat);
      if (out_kind == KIND_RESPONSE)
        response_close();
      out_open = 0;
    end
  endfunction

  // U-PLANE CHECKS
  function automatic void uplane_open(logic [72:0] beat);
    header_bytes.delete();
    if (uplane_forbidden)
      fail("U-plane packet after core_rst_n before any new CPRI stream was sent");
    if (skip_allowed) begin
      out_packet = -1;
      out_first_beat = beat;
    end else if (next_packet >= packet_count) begin
      out_packet = -2;
      fail($sformatf("U-plane packet beyond the %0d expected packets", packet_count));
    end else begin
      out_packet = next_packet;
    end
  endfunction

  function automatic void uplane_beat(logic [72:0] beat);
    longint key;
    int     p;

    if (out_packet == -1) begin
      if (out_beat == 0)
        return;
      key = identity_of(beat[63:0]);
      if (!packet_by_identity.exists(key)) begin
        fail($sformatf("U-plane packet after pkt_rst_n has a header (frame %0d, subframe %0d, slot %0d, symbol %0d, section %0d) that no expected packet has",
                       beat[55:48], beat[47:44], {beat[43:40], beat[39:38]}, beat[37:32], beat[31:20]));
        out_packet = -2;
        skip_allowed = 0;
        return;
      end
      p = packet_by_identity[key];
      if (p < skip_floor || p > skip_floor + CARRIERS) begin
        fail($sformatf("first U-plane packet after pkt_rst_n is expected packet %0d, allowed %0d to %0d",
                       p, skip_floor, skip_floor + CARRIERS));
      end
      skip_allowed = 0;
      out_packet = p;
      compare_uplane(p, 0, out_first_beat);
      compare_uplane(p, 1, beat);
      return;
    end
    if (out_packet >= 0 && compare_payload)
      compare_uplane(out_packet, out_beat, beat);
  endfunction

  function automatic void compare_uplane(int p, int b, logic [72:0] got);
    logic [72:0] want;
    int          carrier;

    if (b >= packet_beats[p]) begin
      if (b == packet_beats[p])
        fail($sformatf("packet %0d (symbol %0d carrier %0d) is longer than its %0d beats",
                       p, packet_symbol[p], packet_carrier[p], packet_beats[p]));
      return;
    end
    want = expected_beats[packet_first[p] + b];
    carrier = packet_carrier[p];
    if (b == 0) begin
      want[15:8] = 8'(int'(want[15:8]) + seq_offset[carrier]);
      dut_next_seq[carrier] = (int'(got[15:8]) + 1) % 256;
    end
    checks_done++;
    if (got[72] != want[72] || got[71:64] != want[71:64]) begin
      mismatch(p, b, $sformatf("last/keep %0b/%02h, expected %0b/%02h", got[72], got[71:64], want[72], want[71:64]));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      if (got[63 - 8 * k -: 8] != want[63 - 8 * k -: 8]) begin
        mismatch(p, b, $sformatf("byte %0d (packet byte %0d) is 0x%02h, expected 0x%02h",
                                 k, 8 * b + k, got[63 - 8 * k -: 8], want[63 - 8 * k -: 8]));
        break;
      end
    end
  endfunction

  function automatic void mismatch(int p, int b, string what);
    out_mismatches++;
    if (out_mismatches <= 3)
      fail($sformatf("packet %0d (symbol %0d, carrier %0d), beat %0d of %0d: %s", p, packet_symbol[p], packet_carrier[p],
                     b, packet_beats[p], what));
  endfunction

  function automatic void uplane_close(logic [72:0] beat);
    int  symbol;
    real latency;

    if (out_packet == -1) begin
      fail("U-plane packet after pkt_rst_n ends on its first beat");
      skip_allowed = 0;
      return;
    end
    if (header_checks)
      check_uplane_header();
    if (out_packet < 0)
      return;
    if (compare_payload && out_beat != packet_beats[out_packet] - 1)
      fail($sformatf("packet %0d (symbol %0d, carrier %0d) has %0d beats, expected %0d", out_packet,
                     packet_symbol[out_packet], packet_carrier[out_packet], out_beat + 1, packet_beats[out_packet]));
    next_packet = out_packet + 1;
    symbol = packet_symbol[out_packet];
    if (symbol_last_packet[symbol] == out_packet) begin
      latency = $realtime - (stream_start_time + real'(symbol_lines[symbol][63:32]) * CPRI_PERIOD);
      if (latency > latency_max)
        latency_max = latency;
      symbols_done++;
    end
  endfunction

  // Checks the O-RAN fields of a whole U-plane packet from its bytes alone: the 18-byte header, one udCompParam
  // every 28 bytes from byte 18, slotId 0 (one slot per 1 ms subframe at 15 kHz) and symbols in order.
  function automatic void check_uplane_header();
    int    length;
    int    count;
    int    first;
    int    section;
    int    slot;
    int    symbol;
    int    symbol_count;
    string where;

    length = header_bytes.size();
    header_packets++;
    checks_done++;
    if (length < 18) begin
      fail($sformatf("U-plane packet %0d has %0d bytes, fewer than its 18-byte header", header_packets - 1, length));
      return;
    end
    section = {header_bytes[12], header_bytes[13][7:4]};
    first = {header_bytes[13][1:0], header_bytes[14]};
    count = header_bytes[15];
    slot = {header_bytes[10][3:0], header_bytes[11][7:6]};
    symbol = header_bytes[11][5:0];
    where = $sformatf("U-plane packet %0d (frame %0d, subframe %0d, byte 11 0x%02h, section %0d)", header_packets - 1,
                      header_bytes[9], header_bytes[10][7:4], header_bytes[11], section);

    // lengths and fixed fields
    if (length != 18 + 28 * count)
      fail($sformatf("%s: %0d bytes, expected 18 + 28 x %0d = %0d", where, length, count, 18 + 28 * count));
    if ({header_bytes[2], header_bytes[3]} != 16'(length - 4))
      fail($sformatf("%s: eCPRI payload size 0x%04h, expected 0x%04h for %0d bytes", where,
                     {header_bytes[2], header_bytes[3]}, length - 4, length));
    if (first != header_first || count != header_count)
      fail($sformatf("%s: startPrbu %0d and numPrbu %0d, configured %0d PRBs from PRB %0d", where, first, count,
                     header_count, header_first));
    if (header_bytes[1] != 8'h00 || header_bytes[7] != 8'h80 || header_bytes[8] != 8'h10)
      fail($sformatf("%s: bytes 1, 7 and 8 are %02h %02h %02h, expected 00 80 10", where, header_bytes[1],
                     header_bytes[7], header_bytes[8]));
    if (header_bytes[16] != 8'h91)
      fail($sformatf("%s: udCompHdr (byte 16) 0x%02h, expected 0x91", where, header_bytes[16]));
    if (header_bytes[17] != 8'h00)
      fail($sformatf("%s: reserved byte 17 is 0x%02h", where, header_bytes[17]));
    for (int p = 0; p < count && 18 + 28 * p < length; p++) begin
      if (header_bytes[18 + 28 * p][7:4] != 4'h0) begin
        fail($sformatf("%s: udCompParam of PRB %0d (byte %0d) is 0x%02h, whose reserved upper bits must be 0", where,
                       p, 18 + 28 * p, header_bytes[18 + 28 * p]));
        break;
      end
    end

    // slot and symbol numbers
    if (slot != 0)
      fail($sformatf("%s: slotId %0d, expected 0", where, slot));
    if (symbol > 13)
      fail($sformatf("%s: startSymbolId %0d beyond 13", where, symbol));
    symbol_count = (int'(header_bytes[9]) * 10 + int'(header_bytes[10][7:4])) * 14 + symbol;
    if (section == 0) begin
      if (header_symbol >= 0 && symbol_count != (header_symbol + 1) % (256 * 140))
        fail($sformatf("%s: symbol follows frame %0d, subframe %0d, symbol %0d", where, header_symbol / 140,
                       header_symbol / 14 % 10, header_symbol % 14));
      header_symbol = symbol_count;
      header_carrier = 0;
    end else begin
      header_carrier++;
      if (section != header_carrier || symbol_count != header_symbol)
        fail($sformatf("%s: expected section %0d of the symbol before", where, header_carrier));
    end
    if (symbol < 7)
      header_first_half = 1;
    else
      header_second_half = 1;
  endfunction

  // READ RESPONSE CHECKS
  function automatic void response_open(logic [72:0] beat);
    logic [15:0] tag = beat[47:32];

    responses_taken++;
    out_read = null;
    if (beat[72] || beat[71:64] != 8'hFF || beat[31:0] != 0)
      fail($sformatf("read response header 0x%019h: keep must be ff, bytes 4 to 7 zero, and last clear", beat));
    if (forbidden_tags.exists(int'(tag))) begin
      fail($sformatf("read response to tag 0x%04h, whose request packet was cut by a reset", tag));
      return;
    end
    while (reads_waiting.size() > 0) begin
      if (reads_waiting[0].tag == tag) begin
        out_read = reads_waiting.pop_front();
        break;
      end
      if (!reads_waiting[0].optional) begin
        fail($sformatf("read response with tag 0x%04h while the response to %s (tag 0x%04h) is due first",
                       tag, reads_waiting[0].what, reads_waiting[0].tag));
        return;
      end
      reads_waiting[0].lost = 1;
      void'(reads_waiting.pop_front());
    end
    if (out_read == null) begin
      fail($sformatf("read response with tag 0x%04h that no waiting request has", tag));
      return;
    end
    if (out_read.cut_time > 0.0 && $realtime > out_read.cut_time + CORE_GRACE)
      fail($sformatf("response to %s sent %0.1f ns after core_rst_n fell", out_read.what,
                     $realtime - out_read.cut_time));
    checks_done++;
    if (int'(beat[55:48]) != out_read.addresses.size())
      fail($sformatf("response to %s has N = %0d, expected %0d", out_read.what, beat[55:48], out_read.addresses.size()));
  endfunction

  function automatic void response_beat(logic [72:0] beat);
    int          i = out_beat - 1;
    logic [15:0] address;

    if (out_read == null || out_beat == 0)
      return;
    if (i >= out_read.addresses.size()) begin
      if (i == out_read.addresses.size())
        fail($sformatf("response to %s is longer than %0d register beats", out_read.what, out_read.addresses.size()));
      return;
    end
    address = out_read.addresses[i];
    checks_done++;
    if (beat[63:48] != address || beat[47:32] != 16'h0 || beat[71:64] != 8'hFF ||
        beat[72] != (i == out_read.addresses.size() - 1)) begin
      fail($sformatf("response to %s, beat %0d: 0x%019h, expected address 0x%04h, keep ff, last %0b", out_read.what,
                     i + 1, beat, address, i == out_read.addresses.size() - 1));
      return;
    end
    out_read.values.push_back(beat[31:0]);
    if (out_read.masks[i] != 0 && (beat[31:0] & out_read.masks[i]) != (out_read.expected[i] & out_read.masks[i]))
      fail($sformatf("%s: %s = 0x%08h, expected 0x%08h (mask 0x%08h)", out_read.what, register_name(address),
                     beat[31:0], out_read.expected[i], out_read.masks[i]));
  endfunction

  function automatic void response_close();
    if (out_read == null)
      return;
    if (out_read.values.size() != out_read.addresses.size())
      fail($sformatf("response to %s ends after %0d of %0d registers", out_read.what, out_read.values.size(),
                     out_read.addresses.size()));
    out_read.answered = 1;
    out_read = null;
  endfunction

  // SCRIPT TASKS
  task automatic wait_read(ReadRequest request, real limit = 100.0 * US);
    real deadline = $realtime + limit;

    while (!request.answered && !request.lost && $realtime < deadline)
      @(posedge pkt_clk);
    if (!request.answered && !request.lost)
      fail($sformatf("no response to %s within %0.1f us", request.what, limit / US));
  endtask

  task automatic read_registers(string what, address_list_t addresses, output value_list_t values);
    ReadRequest request;

    request = queue_read(what, addresses);
    wait_read(request);
    values = request.values;
    while (values.size() < addresses.size())
      values.push_back('0);
  endtask

  task automatic check_registers(string what, address_list_t addresses, value_list_t expected,
                                 value_list_t masks = {});
    ReadRequest request;

    request = queue_read(what, addresses);
    foreach (addresses[i]) begin
      request.expected[i] = expected[i];
      request.masks[i] = i < masks.size() ? masks[i] : 32'hFFFF_FFFF;
    end
    wait_read(request);
  endtask

  task automatic write_registers(address_list_t addresses, value_list_t values);
    Packet packet;

    packet = write_packet(addresses, values);
    bench_queue.push_back(packet);
    while (packet.taken < packet.beats.size() && !packet.cut)
      @(posedge pkt_clk);
  endtask

  task automatic send_raw(logic [72:0] beats[$]);
    Packet packet;

    packet = new;
    packet.beats = beats;
    bench_queue.push_back(packet);
    while (packet.taken < packet.beats.size())
      @(posedge pkt_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_output_idle(real quiet, real limit);
    real deadline = $realtime + limit;

    while ($realtime - last_out_activity < quiet && $realtime < deadline)
      @(posedge pkt_clk);
    if ($realtime >= deadline)
      fail($sformatf("pkt_out did not go idle for %0.1f us within %0.1f us", quiet / US, limit / US));
  endtask

  // Waits until beat b of expected packet p has been taken in order.
  task automatic wait_packet_beat(int p, int b, real limit);
    real deadline = $realtime + limit;

    while (!(out_open && out_kind == KIND_UPLANE && out_packet == p && out_beat >= b) && next_packet <= p &&
           $realtime < deadline && !finished)
      @(posedge pkt_clk);
    if (!(out_open && out_packet == p))
      fail($sformatf("expected packet %0d beat %0d was not seen within %0.1f us", p, b, limit / US));
  endtask

  task automatic wait_all_packets(real limit);
    real deadline = $realtime + limit;

    while ((next_packet < packet_count || out_open) && $realtime < deadline && !finished)
      @(posedge pkt_clk);
    if (next_packet < packet_count)
      fail($sformatf("only %0d of %0d expected U-plane packets arrived (next: symbol %0d, carrier %0d)", next_packet,
                     packet_count, packet_symbol[next_packet], packet_carrier[next_packet]));
  endtask

  task automatic wait_stream_end();
    while (stream_on && stream_next < run_cycles && !finished)
      @(posedge cpri_clk);
  endtask

  // RESETS
  task automatic power_up(bit minimum);
    int core_cycles = minimum ? 16 : 64;
    int cpri_cycles = minimum ? 8 : 16;
    int pkt_cycles = minimum ? 8 : 32;

    fork
      begin
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        #(cpri_cycles * CPRI_PERIOD);
        cpri_rst_n = 1'b1;
        cpri_garbage = 0;
      end
      begin
        #(pkt_cycles * PKT_PERIOD);
        pkt_rst_n = 1'b1;
        pkt_release_time = $realtime;
      end
    join
  endtask

  // Each reset is held for its minimum length: 16 core_clk, 8 cpri_clk or 8 pkt_clk cycles.
  task automatic pulse_resets(bit core, bit cpri, bit pkt);
    if (core)
      note_core_reset();
    if (cpri) begin
      cpri_rst_n = 1'b0;
    end
    if (pkt) begin
      pkt_rst_n = 1'b0;
      pkt_reset_time = $realtime;
      input_reset_edges = 0;
      output_reset_edges = 0;
    end
    fork
      if (core) begin
        #(16 * core_period);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (cpri) begin
        #(8 * CPRI_PERIOD);
        cpri_rst_n = 1'b1;
      end
      if (pkt) begin
        #(8 * PKT_PERIOD);
        pkt_rst_n = 1'b1;
        pkt_release_time = $realtime;
      end
    join
  endtask

  function automatic void note_core_reset();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    foreach (reads_waiting[i]) begin
      reads_waiting[i].optional = 1;
      reads_waiting[i].cut_time = $realtime;
    end
    // Nested, because Verilator evaluates both sides of && on a null handle.
    if (input_packet != null) begin
      if (input_packet.taken > 0)
        input_packet.cut = 1;
    end
    if (out_open && out_kind == KIND_UPLANE && out_packet >= 0)
      skip_floor = out_packet + 1;
    uplane_forbidden = 1;
    close_pending = 1;
    held_at_core_reset = pkt_out_valid && !pkt_out_ready;
    epoch_expected = 0;
    for (int c = 0; c < CARRIERS; c++)
      dut_next_seq[c] = 0;
  endfunction

  task automatic random_fraction(real period);
    #(period * real'($urandom_range(900, 100)) / 1000.0);
  endtask

  // STREAM CONTROL
  task automatic start_stream(bit core_was_reset);
    @(posedge cpri_clk);
    #0.1;
    for (int c = 0; c < CARRIERS; c++)
      seq_offset[c] = core_was_reset ? 0 : dut_next_seq[c];
    stream_next = 0;
    stream_position = -1;
    request_next = 0;
    stall_next = 0;
    check_next = 0;
    next_packet = 0;
    skip_allowed = 0;
    uplane_forbidden = 0;
    symbols_done = 0;
    stream_on = 1;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    case_stall = 0;
  endtask

  // END OF A CASE
  task automatic finish_case(bit check_counters);
    value_list_t values;
    address_list_t addresses;
    real limit;

    limit = real'(run_cycles - stream_position) * CPRI_PERIOD + 200.0 * US;
    wait_all_packets(limit);
    wait_stream_end();
    while (request_next < request_lines && !finished)
      @(posedge pkt_clk);
    wait_ns(2.0 * US);
    if (!check_counters)
      return;
    addresses = '{REG_DROPPED_SYMBOLS, REG_SLIPS, REG_ESTIMATES, REG_DISCARDED_PACKETS, REG_STATUS, REG_LOOP_TAU,
                  REG_LOOP_FREQUENCY};
    read_registers("counters at the end of the stream", addresses, values);
    expect_equal("DROPPED_SYMBOLS", values[0], params[4]);
    expect_equal("SLIPS of +1", values[1][15:0], params[5]);
    expect_equal("SLIPS of -1", values[1][31:16], params[6]);
    expect_equal("ESTIMATES", values[2], params[7]);
    expect_equal("DISCARDED_PACKETS", values[3], params[11]);
    expect_equal("STATUS configuration epoch", values[4][7:4], epoch_expected);
    expect_equal("STATUS with the stream ended (aligned, locked)", {values[4][31:8], values[4][3:0]}, 0);
    expect_equal("LOOP_TAU after cpri_rx_sync fell", values[5], 0);
    expect_equal("LOOP_FREQUENCY after cpri_rx_sync fell", values[6], 0);
    expect_equal("timed checks offered", check_next, check_count);
    if (reads_waiting.size() > 0)
      fail($sformatf("%0d reads were never answered, the first being %s", reads_waiting.size(), reads_waiting[0].what));
  endtask

  // A later call moves the deadline of the one watchdog.
  real watchdog_deadline;
  bit  watchdog_armed;

  task automatic start_watchdog(real limit);
    watchdog_deadline = $realtime + limit;
    if (watchdog_armed)
      return;
    watchdog_armed = 1;
    fork
      begin
        while ($realtime < watchdog_deadline)
          #(watchdog_deadline - $realtime);
        fail($sformatf("watchdog: run not finished by %0.1f us", watchdog_deadline / US));
        finish_run();
      end
    join_none
  endtask

  // RUNS
  task automatic case_run();
    load_case(case_name);
    start_watchdog(real'(run_cycles) * CPRI_PERIOD + 400.0 * US);
    power_up(0);
    start_stream(1);
    finish_case(1);
  endtask

  // SYMBOLS IN FLIGHT
  // The four cases of symbols in flight across a loss of alignment, a long stall and short restarts run one after
  // another, each from all three resets, because the bench may hold twelve runs at most. Errors name the case.
  task automatic in_flight_run();
    string names[$] = '{"alignment_loss", "loss_unlock", "tag_stall", "tag_restarts"};

    foreach (names[i]) begin
      if (i > 0) begin
        stop_stream();
        pulse_resets(1, 1, 1);
      end
      test_name = names[i];
      case_name = names[i];
      load_case(case_name);
      start_watchdog(real'(run_cycles) * CPRI_PERIOD + 400.0 * US);
      if (i == 0)
        power_up(0);
      else
        wait_ns(5.0 * US);
      start_stream(1);
      finish_case(1);
      $display("CASE %s done: %0d errors so far", case_name, errors);
    end
    test_name = "in_flight";
  endtask

  task automatic workload_run();
    int  read_symbols;
    ReadRequest transform_reads[$];
    address_list_t addresses;
    longint transform_max;

    load_case(case_name);
    start_watchdog(real'(run_cycles) * CPRI_PERIOD + 400.0 * US);
    power_up(0);
    start_stream(1);

    // one TRANSFORM_CYCLES read after each symbol
    read_symbols = 0;
    addresses.push_back(REG_TRANSFORM_CYCLES);
    while ((next_packet < packet_count || out_open) && !finished &&
           $realtime < stream_start_time + real'(run_cycles) * CPRI_PERIOD + 200.0 * US) begin
      @(posedge pkt_clk);
      if (symbols_done > read_symbols) begin
        read_symbols++;
        transform_reads.push_back(queue_read($sformatf("TRANSFORM_CYCLES after symbol %0d", read_symbols - 1), addresses));
      end
    end
    finish_case(1);

    transform_max = 0;
    foreach (transform_reads[i]) begin
      wait_read(transform_reads[i]);
      if (transform_reads[i].values.size() == 1) begin
        checks_done++;
        if (transform_reads[i].values[0] < 20480 || transform_reads[i].values[0] >= 71350)
          fail($sformatf("%s = %0d, outside 20,480 (8 transforms at 2 butterflies) to 71,350 (one symbol)",
                         transform_reads[i].what, transform_reads[i].values[0]));
        if (transform_reads[i].values[0] > transform_max)
          transform_max = transform_reads[i].values[0];
      end
    end
    if (transform_reads.size() == 0)
      fail("no symbol completed, so TRANSFORM_CYCLES was never read");
    $display("FIGURE transform_cycles %0d", transform_max);
    $display("FIGURE latency_ns %0d", longint'(latency_max));
  endtask

  task automatic backpressure_run();
    load_case(case_name);
    start_watchdog(real'(run_cycles) * CPRI_PERIOD + 600.0 * US);
    power_up(0);
    random_stalls = 1;
    random_input_gaps = 1;
    start_stream(1);
    finish_case(1);
  endtask

  // The header is judged from the port alone, against the PRB range that the case writes, and the payload is not
  // compared with the model.
  task automatic uplane_header_run();
    int writes;

    load_case(case_name);
    writes = 0;
    for (int i = 0; i + 1 < request_lines; i++) begin
      if (request_beats[i][63:56] == 8'h01 && !request_beats[i][72]) begin
        for (int b = i + 1; b < request_lines; b++) begin
          if (request_beats[b][63:48] == REG_PRB_RANGE) begin
            header_first = int'(request_beats[b][5:0]);
            header_count = int'(request_beats[b][13:8]);
            writes++;
          end
          if (request_beats[b][72])
            break;
        end
      end
    end
    if (writes > 1)
      fail($sformatf("case %s writes PRB_RANGE %0d times, where the header test takes one range", case_name, writes));
    header_checks = 1;
    compare_payload = 0;
    start_watchdog(real'(run_cycles) * CPRI_PERIOD + 400.0 * US);
    power_up(0);
    start_stream(1);
    finish_case(0);
    expect_equal("U-plane packets with their header checked", header_packets, packet_count);
    if (!header_first_half || !header_second_half)
      fail($sformatf("symbols of %s only in the %s half of a subframe", case_name,
                     header_first_half ? "first" : "second"));
  endtask

  task automatic registers_run();
    address_list_t addresses;
    value_list_t   values;
    value_list_t   expected;
    value_list_t   masks;
    value_list_t   read_back;
    value_list_t   discarded;
    logic [72:0]   beats[$];
    int            discards;

    start_watchdog(200.0 * US);
    power_up(0);
    wait_ns(200.0);

    // reset values
    addresses = '{REG_ID, REG_CP_LENGTHS, REG_REFERENCE_MASK, REG_PRB_RANGE, REG_STREAM_ID, REG_LOOP_GAINS,
                  REG_THRESHOLD, REG_STATUS, REG_TRANSFORM_CYCLES, REG_DROPPED_SYMBOLS, REG_SLIPS, REG_LOOP_TAU,
                  REG_LOOP_FREQUENCY, REG_DISCARDED_PACKETS, REG_ESTIMATES, REG_SEQUENCE_SLOPE};
    expected = '{ID_VALUE, 32'h4850, 32'h408, 32'h3200, 0, 32'h0800_4000, 32'h1000, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    check_registers("reset values", addresses, expected);
    addresses.delete();
    expected.delete();
    for (int i = 0; i < 14; i++) begin
      addresses.push_back(REG_SEQUENCE_SLOPE + 16'(i));
      expected.push_back(0);
    end
    check_registers("sequence slopes after reset", addresses, expected);

    // every writable bit, then random values
    for (int pass = 0; pass < 4; pass++) begin
      addresses = '{REG_CP_LENGTHS, REG_REFERENCE_MASK, REG_PRB_RANGE, REG_STREAM_ID, REG_LOOP_GAINS, REG_THRESHOLD,
                    REG_SEQUENCE_SLOPE, REG_SEQUENCE_SLOPE + 16'd5, REG_SEQUENCE_SLOPE + 16'd13};
      values.delete();
      foreach (addresses[i])
        values.push_back(pass == 0 ? 32'hFFFF_FFFF : pass == 3 ? 32'h0 : $urandom);
      values[2] = (values[2] & ~32'h3F3F) | 32'h0131;
      if (pass > 0) begin
        values[2][13:8] = 6'($urandom_range(50, 1));
        values[2][5:0] = 6'($urandom_range(50 - int'(values[2][13:8]), 0));
      end
      masks = '{32'hFFFF, 32'h3FFF, 32'h3F3F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
      write_registers(addresses, values);
      expected.delete();
      foreach (values[i])
        expected.push_back(values[i] & masks[i]);
      masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      check_registers($sformatf("read back, pass %0d", pass), addresses, expected, masks);
    end

    // PRB ranges out of range keep the old value
    write_registers('{REG_PRB_RANGE}, '{32'h0000_0A05});
    for (int attempt = 0; attempt < 4; attempt++) begin
      case (attempt)
        0: write_registers('{REG_PRB_RANGE}, '{32'h0000_0010});
        1: write_registers('{REG_PRB_RANGE}, '{32'h0000_2F04});
        2: write_registers('{REG_PRB_RANGE}, '{32'h0000_3201});
        default: write_registers('{REG_PRB_RANGE}, '{32'h0000_0132});
      endcase
      check_registers($sformatf("PRB_RANGE after out-of-range write %0d", attempt), '{REG_PRB_RANGE}, '{32'h0A05});
    end
    write_registers('{REG_PRB_RANGE}, '{32'h0000_0131});
    check_registers("PRB_RANGE 49 + 1", '{REG_PRB_RANGE}, '{32'h0131});
    write_registers('{REG_PRB_RANGE}, '{32'h0000_3200});
    check_registers("STATUS epoch after accepted and rejected PRB ranges", '{REG_STATUS},
                    '{32'((epoch_expected % 16) << 4)});

    // read-only and unmapped addresses ignore writes
    read_registers("registers before ignored writes", '{REG_CP_LENGTHS, REG_REFERENCE_MASK, REG_PRB_RANGE,
                   REG_STREAM_ID, REG_LOOP_GAINS, REG_THRESHOLD, REG_SEQUENCE_SLOPE}, read_back);
    write_registers('{REG_ID, REG_STATUS, REG_TRANSFORM_CYCLES, REG_DROPPED_SYMBOLS, REG_SLIPS, REG_LOOP_TAU,
                      REG_LOOP_FREQUENCY, REG_DISCARDED_PACKETS, REG_ESTIMATES, 16'h0007, 16'h000F, 16'h001E,
                      16'h0028, 16'h0101, 16'h8003, 16'hFFFF},
                    '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1234, 32'h1, 32'h10001, 32'h777, 32'h888, 32'h5, 32'h9,
                      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                      32'hFFFF_FFFF});
    check_registers("registers after ignored writes", '{REG_CP_LENGTHS, REG_REFERENCE_MASK, REG_PRB_RANGE,
                    REG_STREAM_ID, REG_LOOP_GAINS, REG_THRESHOLD, REG_SEQUENCE_SLOPE}, read_back);
    check_registers("read-only registers after ignored writes",
                    '{REG_ID, REG_STATUS, REG_TRANSFORM_CYCLES, REG_DROPPED_SYMBOLS, REG_SLIPS, REG_LOOP_TAU,
                      REG_LOOP_FREQUENCY, REG_DISCARDED_PACKETS, REG_ESTIMATES},
                    '{ID_VALUE, 32'(epoch_expected << 4), 0, 0, 0, 0, 0, 0, 0});

    // unmapped addresses read 0
    check_registers("unmapped addresses", '{16'h0007, 16'h000F, 16'h001E, 16'h0028, 16'h0101, 16'h8003, 16'hFFFF},
                    '{0, 0, 0, 0, 0, 0, 0});

    // the later of two writes to one address wins, and reserved bytes are ignored
    write_registers('{REG_STREAM_ID, REG_THRESHOLD, REG_STREAM_ID}, '{32'h1111, 32'h2222, 32'h3333});
    check_registers("later of two writes to STREAM_ID", '{REG_STREAM_ID, REG_THRESHOLD}, '{32'h3333, 32'h2222});
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd2, 16'h0, 32'hFFFF_FFFF}, {1'b0, 8'hFF, REG_STREAM_ID, 16'hFFFF, 32'h4444},
              {1'b1, 8'hFF, REG_THRESHOLD, 16'h8001, 32'h5555}};
    send_raw(beats);
    check_registers("write with reserved bytes set", '{REG_STREAM_ID, REG_THRESHOLD}, '{32'h4444, 32'h5555});
    read_back[3] = 32'h4444;
    read_back[5] = 32'h5555;

    // while a response waits for pkt_out, four request beats are taken and no more
    begin
      ReadRequest held;
      Packet      blocked;
      address_list_t many;
      value_list_t many_values;

      open_response(held);
      for (int i = 0; i < 14; i++) begin
        many.push_back(REG_SEQUENCE_SLOPE + 16'(i));
        many_values.push_back(32'h100 + 32'(i));
      end
      blocked = write_packet(many, many_values);
      bench_queue.push_back(blocked);
      wait_ns(300.0);
      expect_equal("request beats taken while a response waits", blocked.taken, 4);
      script_stall = 0;
      wait_taken(blocked, blocked.beats.size());
      wait_read(held);
      check_registers("slopes written after the response went out", many, many_values);
    end

    // configuration epoch
    write_registers('{REG_PRB_RANGE}, '{32'h3200});
    write_registers('{REG_SEQUENCE_SLOPE + 16'd7}, '{32'h0});
    write_registers('{REG_PRB_RANGE, REG_SEQUENCE_SLOPE + 16'd2}, '{32'h3200, 32'h0});
    write_registers('{REG_CP_LENGTHS, REG_STREAM_ID}, '{32'h4850, 32'h0});
    read_back[3] = 32'h0;
    check_registers("STATUS epoch after three epoch writes", '{REG_STATUS}, '{32'((epoch_expected % 16) << 4)});
    for (int i = 0; i < 14; i++)
      write_registers('{REG_SEQUENCE_SLOPE + 16'(i)}, '{32'(i)});
    check_registers("STATUS epoch after seventeen epoch writes", '{REG_STATUS}, '{32'((epoch_expected % 16) << 4)});

    // malformed packets are discarded whole and counted
    read_registers("discarded count before malformed packets", '{REG_DISCARDED_PACKETS}, discarded);
    discards = 0;
    beats = '{{1'b0, 8'hFF, 8'h03, 8'd1, 16'h0, 32'h0}, {1'b1, 8'hFF, REG_STREAM_ID, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd0, 16'h0, 32'h0}, {1'b1, 8'hFF, REG_STREAM_ID, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd17, 16'h0, 32'h0}, {1'b1, 8'hFF, REG_STREAM_ID, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd3, 16'h0, 32'h0}, {1'b0, 8'hFF, REG_STREAM_ID, 16'h0, 32'hDEAD},
              {1'b1, 8'hFF, REG_THRESHOLD, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd1, 16'h0, 32'h0}, {1'b0, 8'hFF, REG_STREAM_ID, 16'h0, 32'hDEAD},
              {1'b1, 8'hFF, REG_THRESHOLD, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'hFF, 8'h01, 8'd2, 16'h0, 32'h0}, {1'b0, 8'hFE, REG_STREAM_ID, 16'h0, 32'hDEAD},
              {1'b1, 8'hFF, REG_THRESHOLD, 16'h0, 32'hDEAD}};
    send_raw(beats);
    discards++;
    beats = '{{1'b0, 8'h7F, 8'h02, 8'd1, 16'h0, 32'h0}, {1'b1, 8'hFF, REG_STREAM_ID, 16'h0, 32'h0}};
    send_raw(beats);
    discards++;
    beats = '{{1'b1, 8'hFF, 8'h02, 8'd1, 16'h0, 32'h0}};
    send_raw(beats);
    discards++;
    check_registers("after malformed packets", '{REG_DISCARDED_PACKETS, REG_STREAM_ID, REG_THRESHOLD, REG_ID},
                    '{discarded[0] + 32'(discards), read_back[3], read_back[5], ID_VALUE});

    // long reads, tags and back-to-back requests
    addresses.delete();
    for (int i = 0; i < 16; i++)
      addresses.push_back(i < 7 ? 16'(i) : REG_SEQUENCE_SLOPE + 16'(i - 7));
    for (int i = 0; i < 3; i++)
      void'(queue_read($sformatf("sixteen registers, copy %0d", i), addresses));
    check_registers("last of four queued reads", '{REG_ID}, '{ID_VALUE});
    write_registers('{REG_STREAM_ID}, '{32'hA5A5});
    check_registers("STREAM_ID written between reads", '{REG_STREAM_ID, REG_ID}, '{32'hA5A5, ID_VALUE});
  endtask

  // REPLAY AFTER A LATE RESTART
  // The case ends 320 cpri cycles into the cyclic prefix after a reference symbol that pairs with the one
  // before it. Its transforms are still running when cpri_rx_sync falls, so the restart reaches the estimator
  // first and the symbol must only be stored. The stream is then sent again at once without any reset, and
  // the timed loop checks of the replay must read as from a fresh start: a stored estimate would be waiting
  // in the loop by the replay's second symbol start and would be applied there.
  // In restart_wrap fifteen short alignments follow the last word at once, and the first merges with the end
  // of the stream. With the replay's first frame that makes sixteen restarts, so a 4-bit alignment count
  // comes back to the value of the symbol still being transformed, which the replay's first reference
  // symbol must not pair with.
  task automatic reference_restart_run();
    real limit;
    int  gap;

    load_case(case_name);
    limit = real'(run_cycles) * CPRI_PERIOD + 200.0 * US;
    start_watchdog(2.0 * limit + 400.0 * US);
    if (test_name == "restart_wrap")
      restart_bursts = 15;
    gap = restart_bursts > 0 ? 4 * restart_bursts : 64;
    power_up(0);
    start_stream(1);

    while (stream_next < cpri_lines + gap && !finished)
      @(posedge cpri_clk);
    #0.1;
    restart_bursts = 0;
    stream_next = 0;
    stream_position = -1;
    stall_next = 0;
    check_next = 0;
    stream_replayed = 1;

    // packets of the replay are compared from the first expected packet on
    wait_all_packets(limit);
    for (int c = 0; c < CARRIERS; c++)
      seq_offset[c] = dut_next_seq[c];
    next_packet = 0;
    symbols_done = 0;

    while (check_next < check_count && stream_next < cpri_lines && !finished)
      @(posedge cpri_clk);
    expect_equal("timed checks offered in the replay", check_next, check_count);
    wait_reads_answered(20.0 * US);
    wait_all_packets(limit);
    stop_stream();
  endtask

  task automatic wait_reads_answered(real limit);
    real deadline = $realtime + limit;

    while ((reads_waiting.size() > 0 || bench_queue.size() > 0 || input_packet != null || out_read != null) &&
           $realtime < deadline && !finished)
      @(posedge pkt_clk);
    if (bench_queue.size() > 0 || input_packet != null)
      fail($sformatf("%0d read packets were never taken on pkt_in", bench_queue.size() + (input_packet != null)));
    if (reads_waiting.size() > 0)
      fail($sformatf("%0d reads were never answered, the first being %s", reads_waiting.size(), reads_waiting[0].what));
  endtask

  // RESET RUN
  // A read whose second register beat looks like the header of a one-register write of 0xBAD0 to STREAM_ID.
  // Cut after its header, its tail is a well-formed write, which the converter must discard with the rest.
  function automatic Packet decoy_read(string what);
    Packet packet;

    packet = make_read(what, '{16'h0101, REG_STREAM_ID}, 1);
    packet.beats[2][31:0] = 32'hBAD0;
    bench_queue.push_back(packet);
    return packet;
  endfunction

  task automatic wait_taken(Packet packet, int count, real limit = 20.0 * US);
    real deadline = $realtime + limit;

    while (packet.taken < count && $realtime < deadline)
      @(posedge pkt_clk);
    if (packet.taken < count)
      fail($sformatf("pkt_in took %0d of the %0d beats offered within %0.1f us", packet.taken, count, limit / US));
  endtask

  // Opens a sixteen-register response on pkt_out and holds it after its sixth beat.
  task automatic open_response(output ReadRequest request);
    address_list_t addresses;
    real deadline;

    for (int i = 0; i < 16; i++)
      addresses.push_back(i < 7 ? 16'(i) : REG_SEQUENCE_SLOPE + 16'(i - 7));
    request = queue_read("sixteen registers held open on pkt_out", addresses);
    deadline = $realtime + 20.0 * US;
    while (!(out_open && out_kind == KIND_RESPONSE && out_read == request && out_beat >= 5) && $realtime < deadline)
      @(posedge pkt_clk);
    script_stall = 1;
    if ($realtime >= deadline)
      fail("the sixteen-register response did not start");
  endtask

  task automatic expect_closed(string what);
    wait_ns(1.0 * US);
    if (out_open || close_due)
      fail($sformatf("the packet open on pkt_out at %s was never closed", what));
  endtask

  // The held response keeps the register block from parsing the cut request, so none of its beats reaches the
  // block and the discard is not counted.
  task automatic pkt_reset_on_registers(int offset);
    ReadRequest held;
    ReadRequest first;
    Packet      decoy;
    value_list_t discarded_before;

    read_registers("DISCARDED_PACKETS before pkt_rst_n", '{REG_DISCARDED_PACKETS}, discarded_before);
    open_response(held);
    decoy = decoy_read($sformatf("read cut by pkt_rst_n, offset %0d", offset));
    wait_taken(decoy, 1);
    repeat (16) @(posedge pkt_clk);
    decoy.pause_at = 2;
    wait_taken(decoy, 2);
    repeat (offset) @(posedge pkt_clk);
    random_fraction(PKT_PERIOD);
    first = queue_read("first read after pkt_rst_n", '{REG_DISCARDED_PACKETS, REG_ID, REG_STREAM_ID});
    first.expected = '{discarded_before[0], ID_VALUE, 0};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    fork
      pulse_resets(0, 0, 1);
      begin
        #(1.0);
        script_stall = 0;
      end
    join
    wait_read(first);
  endtask

  task automatic core_reset_on_registers(int offset);
    ReadRequest held;
    ReadRequest first;
    Packet      decoy;

    open_response(held);
    decoy = decoy_read($sformatf("read cut by core_rst_n, offset %0d", offset));
    wait_taken(decoy, 1);
    repeat (3 * offset) @(posedge pkt_clk);
    random_fraction(core_period);
    first = queue_read("first read after core_rst_n", '{REG_ID, REG_STREAM_ID, REG_STATUS, REG_PRB_RANGE,
                                                        REG_DISCARDED_PACKETS});
    first.expected = '{ID_VALUE, 0, 0, 32'h3200, 0};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    fork
      pulse_resets(1, 0, 0);
      begin
        #(0.5);
        script_stall = 0;
        #(CORE_GRACE);
        decoy.pause_at = -1;
      end
    join
    expect_closed("core_rst_n");
    wait_read(first);
  endtask

  task automatic cpri_reset_early(int offset);
    ReadRequest held;
    ReadRequest first;
    Packet      paused;

    start_stream(0);
    wait_ns(real'(3 + 2 * offset) * US);
    check_registers("STATUS with the stream running", '{REG_STATUS}, '{32'h3 | 32'(epoch_expected << 4)});
    paused = make_read("read paused across cpri_rst_n", '{REG_ID, REG_CP_LENGTHS}, 1);
    paused.read.expected = '{ID_VALUE, 32'h4850};
    paused.read.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    bench_queue.push_back(paused);
    wait_taken(paused, 1);
    random_fraction(CPRI_PERIOD);
    stop_stream();
    pulse_resets(0, 1, 0);
    paused.pause_at = -1;
    first = queue_read("first read after cpri_rst_n", '{REG_STATUS, REG_DROPPED_SYMBOLS});
    first.expected = '{0, 0};
    first.masks = '{32'h1, 32'hFFFF_FFFF};
    wait_read(paused.read);
    wait_read(first);
  endtask

  task automatic resets_run();
    ReadRequest  first;
    ReadRequest  status;
    Packet       decoy;
    Packet       paused;
    value_list_t values;
    real         limit;
    int          middle;
    int          reset_index;
    int          lower;
    int          upper;
    int          discarded;
    int          target;
    real         deadline;

    load_case(case_name);
    limit = 200.0 * US;
    start_watchdog(real'(run_cycles) * CPRI_PERIOD + 5 * limit + 400.0 * US);

    // all three together at their minimum lengths, from the power-up state, with garbage offered
    input_garbage = 1;
    cpri_garbage = 1;
    first = queue_read("first read after power-up", '{REG_ID, REG_STATUS, REG_DISCARDED_PACKETS, REG_PRB_RANGE});
    first.expected = '{ID_VALUE, 0, 0, 32'h3200};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    power_up(1);
    input_garbage = 0;
    wait_read(first);

    // pkt_rst_n alone, mid-packet on both streams, swept over the cycles of the input crossing
    for (int offset = 0; offset < 6; offset++)
      pkt_reset_on_registers(offset);

    // core_rst_n alone, mid-packet on both streams, swept over the cycles of the input crossing
    for (int offset = 0; offset < 4; offset++)
      core_reset_on_registers(offset);

    // cpri_rst_n alone while a window is being captured
    for (int offset = 0; offset < 2; offset++)
      cpri_reset_early(offset);

    // core_rst_n alone at a middle beat of the first U-plane packet
    middle = packet_beats[0] > 200 ? 100 : packet_beats[0] / 2;
    start_stream(1);
    wait_packet_beat(0, 0, limit);
    decoy = decoy_read("read cut by core_rst_n in U-plane traffic");
    wait_packet_beat(0, middle, limit);
    random_fraction(core_period);
    stop_stream();
    first = queue_read("first read after core_rst_n in U-plane traffic", '{REG_ID, REG_STREAM_ID, REG_DISCARDED_PACKETS});
    first.expected = '{ID_VALUE, 0, 0};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    fork
      pulse_resets(1, 0, 0);
      begin
        #(CORE_GRACE);
        decoy.pause_at = -1;
      end
    join
    expect_closed("core_rst_n in U-plane traffic");
    wait_read(first);
    discarded = first.values.size() == 3 ? int'(first.values[2]) : 0;

    // pkt_rst_n alone at a middle beat of the third packet of the restarted stream
    start_stream(1);
    wait_packet_beat(2, 0, limit);
    decoy = decoy_read("read cut by pkt_rst_n in U-plane traffic");
    wait_packet_beat(2, middle, limit);
    random_fraction(PKT_PERIOD);
    first = queue_read("first read after pkt_rst_n in U-plane traffic", '{REG_DISCARDED_PACKETS, REG_ID});
    first.expected = '{32'(discarded + 1), ID_VALUE};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    pulse_resets(0, 0, 1);
    wait_read(first);
    deadline = $realtime + limit;

    // cpri_rst_n alone at a middle beat of a later packet of the same symbol, with more of it still to come
    while (!(out_open && out_kind == KIND_UPLANE && out_packet >= 0) && $realtime < deadline)
      @(posedge pkt_clk);
    target = out_packet + 1;
    if (target + 1 < packet_count && packet_symbol[target + 1] != packet_symbol[target])
      target++;
    wait_packet_beat(target, 0, limit);
    paused = make_read("read paused across cpri_rst_n in U-plane traffic", '{REG_ID}, 1);
    paused.read.expected = '{ID_VALUE};
    paused.read.masks = '{32'hFFFF_FFFF};
    bench_queue.push_back(paused);
    wait_packet_beat(target, middle, limit);
    random_fraction(CPRI_PERIOD);
    reset_index = stream_position;
    stop_stream();
    pulse_resets(0, 1, 0);
    paused.pause_at = -1;
    first = queue_read("first read after cpri_rst_n in U-plane traffic", '{REG_STATUS, REG_DROPPED_SYMBOLS});
    first.expected = '{0, 0};
    first.masks = '{32'h1, 32'hFFFF_FFFF};
    wait_read(paused.read);
    wait_read(first);
    wait_output_idle(12.0 * US, limit);

    // symbols whose window ended before the reset come out whole, later ones not at all
    lower = packet_count;
    upper = packet_count;
    for (int s = symbol_count - 1; s >= 0; s--) begin
      if (int'(symbol_lines[s][63:32]) >= reset_index - 32)
        lower = symbol_first_packet[s];
      if (int'(symbol_lines[s][63:32]) >= reset_index)
        upper = symbol_first_packet[s];
    end
    checks_done++;
    if (next_packet < lower || next_packet > upper || out_open ||
        (next_packet < packet_count && symbol_first_packet[packet_symbol[next_packet]] != next_packet))
      fail($sformatf("after cpri_rst_n at cpri cycle %0d, packets up to %0d arrived, expected whole symbols ending between packets %0d and %0d",
                     reset_index, next_packet, lower, upper));

    // all three together at a middle beat of the fourth packet of the restarted stream
    start_stream(0);
    wait_packet_beat(3, 0, limit);
    status = queue_read("STATUS during the restarted stream", '{REG_STATUS});
    status.expected = '{32'h3 | 32'(epoch_expected << 4)};
    status.masks = '{32'hFFFF_FFFF};
    decoy = decoy_read("read cut by all three resets");
    wait_packet_beat(3, middle, limit);
    random_fraction(PKT_PERIOD);
    stop_stream();
    first = queue_read("first read after all three resets", '{REG_ID, REG_STATUS, REG_DISCARDED_PACKETS, REG_STREAM_ID});
    first.expected = '{ID_VALUE, 0, 0, 0};
    first.masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    pulse_resets(1, 1, 1);
    wait_read(first);

    // the whole case after the last reset, with its counters
    start_stream(1);
    finish_case(1);
  endtask

endmodule
