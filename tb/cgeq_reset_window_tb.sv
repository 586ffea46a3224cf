// Reset window testbench

module cgeq_reset_window_tb;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_PACKETS = 128;
  localparam int MAX_ERRORS = 8;
  localparam int MAX_CYCLES = 100000;
  localparam int STALL_LIMIT = 3000;
  localparam int TAIL_CYCLES = 300;
  localparam logic [3:0] TYPE_CFG = 4'h1;
  localparam logic [63:0] DROPS_MASK = 64'h0000_00ff_0000_0000;

  // Reset of the minimum legal length, which reaches the units through the port register and two tree stages
  localparam int RESET_CYCLES = 8;
  localparam int RESET_STAGES = 3;

  // Pair timing at the ports. A pass that starts in idle lanes gives its first header LOAD_TO_HEADER cycles
  // after the last beat of its load, and a pair's first header leaves HEADER_LATENCY cycles after the pair
  // starts. The ports show only the first figure, so every run checks it and fails when it moves, because
  // the window below would then miss the pair start.
  localparam int LOAD_TO_HEADER = 232;
  localparam int HEADER_LATENCY = 196;

  // Window around the start of pair 2 of reset_pre's first batch, in pass 0 and again in pass 1. An offset
  // counts the cycle in which the reset first acts in the units (cycle 4 of the pulse) from the cycle in
  // which the pair starts (P):
  //   P - 1  the pair never starts
  //   P      the pair starts in the reset cycle
  //   P + 1  the next pair's prefetch request would rise, a cycle after the pair start
  //   P + 2  the pair's first Gram word is read
  //   P + 3  the next pair's first matched-filter word is read, with its priors word in pass 1
  //   P + 4  the lane operand registers take the first Gram word, and in pass 1 the first warm-start word is read
  localparam int TARGET_PAIR = 2;
  localparam int WINDOW_FIRST = -1;
  localparam int WINDOW_LAST = 4;

  // Cycles before the pulse at which the held load of the second batch goes on, so that it streams
  // through the start of the reset
  localparam int GRAM_LEAD = 12;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [63:0] gram_tdata;
  logic        gram_tvalid;
  logic        gram_tlast;
  logic        gram_tready;
  logic [63:0] prior_tdata;
  logic        prior_tvalid;
  logic        prior_tlast;
  logic        prior_tready;
  logic [63:0] dmap_tdata;
  logic        dmap_tvalid;
  logic        dmap_tlast;
  logic        dmap_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cgeq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .gram_tdata   (gram_tdata),
    .gram_tvalid  (gram_tvalid),
    .gram_tlast   (gram_tlast),
    .gram_tready  (gram_tready),
    .prior_tdata  (prior_tdata),
    .prior_tvalid (prior_tvalid),
    .prior_tlast  (prior_tlast),
    .prior_tready (prior_tready),
    .dmap_tdata   (dmap_tdata),
    .dmap_tvalid  (dmap_tvalid),
    .dmap_tlast   (dmap_tlast),
    .dmap_tready  (dmap_tready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  real   period_ns;
  int    errors;
  int    cycle;
  int    window_first;
  int    window_last;
  int    pass_first;
  int    pass_last;
  string phase;
  event  sampled;

  // Case vectors
  string       case_dir;
  string       case_name;
  logic [67:0] gram_beats [MAX_BEATS];
  logic [67:0] prior_beats [MAX_BEATS];
  logic [67:0] expect_beats [MAX_BEATS];
  logic [31:0] case_counts [4];
  int          gram_count;
  int          prior_count;
  int          expect_count;
  int          prior_offset [MAX_BEATS];
  int          first_tag;
  int          first_iterations;
  int          second_config;
  int          expect_start [MAX_PACKETS];
  int          expect_length [MAX_PACKETS];
  bit          expect_received [MAX_PACKETS];
  int          expect_packets;
  int          expect_remaining;
  int          listed_by_pass [256][4];
  int          arrived_by_pass [256][4];
  int          next_subcarrier [256][4];
  int          last_pair_header [256][4];
  int          drops_base;

  // Stream drivers
  bit          gram_running;
  bit          prior_running;
  int          gram_next;
  int          prior_next;
  int          gram_pause;
  bit          gram_moved;
  bit          prior_moved;
  bit          dmap_moved;
  int          load_end_cycle;
  int          pass_header_cycle [4];
  int          last_activity;

  // Reset pulse
  int          reset_request;
  int          pulse_cycle;
  int          after_cycle;
  bit          restart_pending;
  bit          awaiting_gram_beat;
  bit          awaiting_prior_beat;
  bit          awaiting_first_result;

  // Output monitor
  bit          monitor_active;
  logic [63:0] packet_beats [8];
  int          packet_length;
  int          packet_cycle;
  int          packets_checked;

  // Progress and errors
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tb: reset_window: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic report_error(string message);
    $display("tb: reset_window: %s: ERROR at cycle %0d: %s", phase, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Case loading
  task automatic load_case(string name);
    string path;
    int offset;
    int start;
    logic [63:0] header;

    case_name = name;
    gram_running = 1'b0;
    prior_running = 1'b0;
    path = $sformatf("%s/%s/", case_dir, name);
    for (int i = 0; i < 4; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({path, "count.hex"}, case_counts);
    gram_count = int'(case_counts[0]);
    prior_count = int'(case_counts[1]);
    expect_count = int'(case_counts[2]);
    if (gram_count < 2 || gram_count > MAX_BEATS || prior_count < 0 || prior_count > MAX_BEATS
        || expect_count <= 0 || expect_count > MAX_BEATS) begin
      report_error($sformatf("case %s: unusable count.hex (%0d %0d %0d)", name, gram_count, prior_count,
                             expect_count));
      finish_run();
    end
    $readmemh({path, "gram.hex"}, gram_beats, 0, gram_count - 1);
    if (prior_count > 0) begin
      $readmemh({path, "prior.hex"}, prior_beats, 0, prior_count - 1);
    end
    $readmemh({path, "expect.hex"}, expect_beats, 0, expect_count - 1);

    // Find the first batch and where the second one begins
    if (gram_beats[0][63:60] != TYPE_CFG) begin
      report_error($sformatf("case %s does not open with a configuration", name));
      finish_run();
    end
    first_tag = int'(gram_beats[1][7:0]);
    first_iterations = int'(gram_beats[1][34:32]);
    second_config = gram_count;
    offset = 0;
    for (int i = 0; i < gram_count; i++) begin
      if (i > 0 && offset == 0 && gram_beats[i][63:60] == TYPE_CFG && second_config == gram_count) begin
        second_config = i;
      end
      offset = gram_beats[i][64] ? 0 : offset + 1;
    end

    // Index the prior stream
    offset = 0;
    for (int i = 0; i < prior_count; i++) begin
      prior_offset[i] = offset;
      offset = prior_beats[i][64] ? 0 : offset + 1;
    end

    // Split the expected beats into packets
    for (int t = 0; t < 256; t++) begin
      for (int p = 0; p < 4; p++) begin
        listed_by_pass[t][p] = 0;
        arrived_by_pass[t][p] = 0;
        next_subcarrier[t][p] = 0;
        last_pair_header[t][p] = -1;
      end
    end
    expect_packets = 0;
    start = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_beats[i][64]) begin
        if (expect_packets >= MAX_PACKETS) begin
          report_error($sformatf("case %s: more than %0d expected packets", name, MAX_PACKETS));
          finish_run();
        end
        expect_start[expect_packets] = start;
        expect_length[expect_packets] = i - start + 1;
        expect_received[expect_packets] = 1'b0;
        header = expect_beats[start][63:0];
        listed_by_pass[header[55:48]][header[47:46]]++;
        expect_packets++;
        start = i + 1;
      end
    end
    if (start != expect_count) begin
      report_error($sformatf("case %s: expect.hex ends inside a packet", name));
      finish_run();
    end
    expect_remaining = expect_packets;
    packets_checked = 0;
    $display("tb: reset_window: case %s loaded, %0d gram beats, %0d prior beats, %0d output packets expected",
             name, gram_count, prior_count, expect_packets);
  endtask

  // Output checking
  function automatic int packet_key(logic [63:0] header);
    return int'({header[59], header[56], header[55:48], header[47:46], header[45:40]});
  endfunction

  function automatic int find_packet(logic [63:0] header);
    for (int i = 0; i < expect_packets; i++) begin
      if (!expect_received[i] && packet_key(expect_beats[expect_start[i]][63:0]) == packet_key(header)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Compare beats against an expected packet, every header bit but DROPS, which is checked apart
  task automatic compare_beats(int match, int count, string label);
    logic [63:0] wanted;

    wanted = expect_beats[expect_start[match]][63:0];
    if ((packet_beats[0] & ~DROPS_MASK) != (wanted & ~DROPS_MASK)) begin
      report_error($sformatf("%s: header %h, expected %h", label, packet_beats[0], wanted));
    end
    for (int b = 1; b < count && b < expect_length[match]; b++) begin
      wanted = expect_beats[expect_start[match] + b][63:0];
      if (packet_beats[b] != wanted) begin
        report_error($sformatf("%s: beat %0d is %h, expected %h", label, b, packet_beats[b], wanted));
      end
    end
  endtask

  task automatic check_packet();
    logic [63:0] header;
    int match;
    int tag;
    int pass;
    int subcarrier;
    int drops;
    int wanted_drops;
    string label;

    header = packet_beats[0];
    tag = int'(header[55:48]);
    pass = int'(header[47:46]);
    subcarrier = int'(header[45:40]);
    drops = int'(header[39:32]);
    label = $sformatf("%s packet slot %0d tag %02h pass %0d subcarrier %0d", case_name, header[56], tag, pass,
                      subcarrier);

    // Find the expected packet
    match = find_packet(header);
    if (match < 0) begin
      report_error($sformatf("unexpected output packet %h of %0d beats, not in %s", header, packet_length,
                             case_name));
      return;
    end
    expect_received[match] = 1'b1;
    expect_remaining--;
    packets_checked++;
    if (packet_length != expect_length[match]) begin
      report_error($sformatf("%s: %0d beats, expected %0d", label, packet_length, expect_length[match]));
    end
    compare_beats(match, packet_length, label);

    // Check DROPS, counting the drops of an earlier case since the last reset
    wanted_drops = drops_base + int'(expect_beats[expect_start[match]][39:32]);
    if (drops != wanted_drops) begin
      report_error($sformatf("%s: DROPS %0d, expected %0d", label, drops, wanted_drops));
    end

    // Check subcarrier order within a pass
    if (subcarrier != next_subcarrier[tag][pass]) begin
      report_error($sformatf("%s arrived where subcarrier %0d was due", label, next_subcarrier[tag][pass]));
    end
    next_subcarrier[tag][pass] = subcarrier + 1;
    arrived_by_pass[tag][pass]++;

    // Check that the pairs of a pass follow each other with no gap
    if (subcarrier % 2 == 0) begin
      if (last_pair_header[tag][pass] >= 0
          && packet_cycle - last_pair_header[tag][pass] != 64 * (first_iterations + 1)) begin
        report_error($sformatf("%s: pair began %0d cycles after the one before, expected %0d", label,
                               packet_cycle - last_pair_header[tag][pass], 64 * (first_iterations + 1)));
      end
      last_pair_header[tag][pass] = packet_cycle;
    end

    // Time the first header of the case from the end of its first load
    if (tag == first_tag && subcarrier == 0) begin
      pass_header_cycle[pass] = packet_cycle;
    end
    if (tag == first_tag && pass == 0 && subcarrier == 0) begin
      $display("tb: reset_window: %s tag %02h pass 0 began %0d cycles after its load", case_name, tag,
               packet_cycle - load_end_cycle);
      if (packet_cycle - load_end_cycle != LOAD_TO_HEADER) begin
        report_error($sformatf("%s: first header %0d cycles after the load, expected %0d", case_name,
                               packet_cycle - load_end_cycle, LOAD_TO_HEADER));
      end
    end
  endtask

  // Check the beats of a packet that the reset cut
  task automatic check_cut_packet();
    int match;

    if (packet_length == 0) begin
      return;
    end
    match = find_packet(packet_beats[0]);
    if (match < 0) begin
      report_error($sformatf("unexpected output packet %h, cut by the reset after %0d beats", packet_beats[0],
                             packet_length));
    end else begin
      compare_beats(match, packet_length, $sformatf("%s packet %h cut after %0d beats", case_name,
                                                    packet_beats[0], packet_length));
    end
    packet_length = 0;
  endtask

  // Monitor and checks at each rising edge
  always @(posedge clk) begin
    if ($realtime > 0) begin
      cycle++;
      gram_moved = gram_tvalid && gram_tready;
      prior_moved = prior_tvalid && prior_tready;
      dmap_moved = dmap_tvalid && dmap_tready;
      if (gram_moved || prior_moved || dmap_moved) begin
        last_activity = cycle;
      end

      // Number the cycles of the pulse and those after it
      if (!rst_n) begin
        pulse_cycle++;
        after_cycle = 0;
      end else if (pulse_cycle > 0) begin
        after_cycle++;
      end

      // Check the output packet that the reset cuts
      if (!rst_n && pulse_cycle == 4 && monitor_active) begin
        check_cut_packet();
        monitor_active = 1'b0;
      end

      // Check that the ports are closed from cycle 4 of the pulse to cycle 3 after it
      if ((!rst_n && pulse_cycle >= 4) || (rst_n && after_cycle >= 1 && after_cycle <= 3)) begin
        if (gram_tready !== 1'b0 || prior_tready !== 1'b0 || dmap_tvalid !== 1'b0) begin
          report_error($sformatf("port open in reset: gram_tready %b prior_tready %b dmap_tvalid %b", gram_tready,
                                 prior_tready, dmap_tvalid));
        end
      end
      if (rst_n && after_cycle == 4 && (gram_tready !== 1'b1 || prior_tready !== 1'b1)) begin
        report_error($sformatf("cycle 4 after the pulse: gram_tready %b prior_tready %b, expected both high",
                               gram_tready, prior_tready));
      end
      if (awaiting_first_result && ((!rst_n && pulse_cycle >= 5) || rst_n) && dmap_tlast !== 1'b0) begin
        report_error("dmap_tlast high between the reset and the first result after it");
      end

      // Check the accesses in the first cycle after the pulse
      if (rst_n && awaiting_gram_beat && gram_moved) begin
        awaiting_gram_beat = 1'b0;
        if (after_cycle != 4) begin
          report_error($sformatf("gram beat offered in cycle 1 after the pulse was taken in cycle %0d, expected 4",
                                 after_cycle));
        end
      end
      if (rst_n && awaiting_prior_beat && prior_moved) begin
        awaiting_prior_beat = 1'b0;
        if (after_cycle != 4) begin
          report_error($sformatf("prior beat offered in cycle 1 after the pulse was taken in cycle %0d, expected 4",
                                 after_cycle));
        end
      end

      // Check that no output bit is unknown while the streams run
      if (rst_n && after_cycle > 0) begin
        if ($isunknown({gram_tready, prior_tready, dmap_tvalid, dmap_tlast})
            || (dmap_tvalid && $isunknown(dmap_tdata))) begin
          report_error($sformatf("unknown output bit: gram_tready %b prior_tready %b dmap_tvalid %b dmap_tlast %b",
                                 gram_tready, prior_tready, dmap_tvalid, dmap_tlast));
        end
      end

      // Collect output beats, from the end of the power-up reset on, before which the outputs are unknown
      if (dmap_moved && (rst_n || pulse_cycle < 4) && phase != "power-up") begin
        if (!monitor_active) begin
          report_error($sformatf("output beat %h while no case runs", dmap_tdata));
        end else begin
          if (packet_length == 0) begin
            packet_cycle = cycle;
          end
          if (rst_n) begin
            awaiting_first_result = 1'b0;
          end
          packet_beats[packet_length] = dmap_tdata;
          packet_length++;
          if (dmap_tlast) begin
            check_packet();
            packet_length = 0;
          end else if (packet_length >= 7) begin
            report_error($sformatf("output packet with header %h has no tlast by beat 7", packet_beats[0]));
            packet_length = 0;
          end
        end
      end

      // Record the end of the first load
      if (gram_moved && gram_running && gram_next == second_config - 1) begin
        load_end_cycle = cycle;
      end

      // Watchdogs
      if (cycle > MAX_CYCLES) begin
        report_error($sformatf("watchdog: run exceeded %0d cycles", MAX_CYCLES));
        finish_run();
      end
      if (cycle - last_activity > STALL_LIMIT) begin
        report_error($sformatf("%s: no beat moved for %0d cycles, at gram beat %0d and prior beat %0d, %0d %s",
                               case_name, STALL_LIMIT, gram_next, prior_next, expect_remaining,
                               "packets missing"));
        finish_run();
      end
      -> sampled;
    end
  end

  // Drivers at each falling edge
  task automatic drive_reset();
    if (rst_n && cycle == reset_request) begin
      rst_n = 1'b0;
      pulse_cycle = 0;
      after_cycle = 0;
      awaiting_first_result = 1'b1;
    end else if (!rst_n && pulse_cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
      if (restart_pending) begin
        restart_pending = 1'b0;
        start_streams();
        awaiting_gram_beat = 1'b1;
        awaiting_prior_beat = 1'b1;
      end
    end
  endtask

  task automatic start_streams();
    gram_next = 0;
    prior_next = 0;
    gram_tvalid = 1'b0;
    prior_tvalid = 1'b0;
    gram_moved = 1'b0;
    prior_moved = 1'b0;
    gram_running = 1'b1;
    prior_running = 1'b1;
    monitor_active = 1'b1;
    packet_length = 0;
    last_activity = cycle;
  endtask

  task automatic drive_gram();
    if (gram_moved) begin
      gram_moved = 1'b0;
      gram_tvalid = 1'b0;
      gram_next++;
    end
    if (gram_tvalid || !gram_running || gram_next >= gram_count || gram_next == gram_pause) begin
      return;
    end
    gram_tvalid = 1'b1;
    gram_tdata = gram_beats[gram_next][63:0];
    gram_tlast = gram_beats[gram_next][64];
  endtask

  // Offer a prior header only once the pass before has an output, as a decoder would
  function automatic bit prior_ready(int index);
    int tag;
    int pass;

    if (prior_offset[index] != 0) begin
      return 1'b1;
    end
    tag = int'(prior_beats[index][55:48]);
    pass = int'(prior_beats[index][47:46]);
    if (pass == 0 || listed_by_pass[tag][pass - 1] == 0) begin
      return 1'b1;
    end
    return arrived_by_pass[tag][pass - 1] > 0;
  endfunction

  task automatic drive_prior();
    if (prior_moved) begin
      prior_moved = 1'b0;
      prior_tvalid = 1'b0;
      prior_next++;
    end
    if (prior_tvalid || !prior_running || prior_next >= prior_count || !prior_ready(prior_next)) begin
      return;
    end
    prior_tvalid = 1'b1;
    prior_tdata = prior_beats[prior_next][63:0];
    prior_tlast = prior_beats[prior_next][64];
  endtask

  always @(negedge clk) begin
    if ($realtime > 0) begin
      drive_reset();
      drive_gram();
      drive_prior();
    end
  end

  // Clock
  initial begin
    real low_ns;
    real high_ns;

    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    $display("tb: reset_window: clock period %0.3f ns", period_ns);
    // verilator lint_off ZERODLY
    forever begin
      #(low_ns * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
    // verilator lint_on ZERODLY
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit case_done();
    return expect_remaining == 0 && gram_next >= gram_count && prior_next >= prior_count && !gram_tvalid
           && !prior_tvalid;
  endfunction

  task automatic wait_case();
    while (!case_done()) begin
      @(sampled);
    end
    wait_cycles(TAIL_CYCLES);
    if (packet_length != 0) begin
      report_error($sformatf("%s: output packet left unfinished", case_name));
    end
    $display("tb: reset_window: %s: case %s complete, %0d packets checked", phase, case_name, packets_checked);
  endtask

  // Run reset_pre up to the target pair, reset in the chosen cycle, and run reset_post after the pulse
  task automatic run_offset(int pass, int offset);
    int pair_start;
    int reset_edge;
    int cut_packets;

    phase = $sformatf("pass %0d offset %0d", pass, offset);
    load_case("reset_pre");
    gram_pause = second_config;
    for (int p = 0; p < 4; p++) begin
      pass_header_cycle[p] = -1;
    end
    @(sampled);
    start_streams();

    // Place the pulse from the first header of the pass
    while (pass_header_cycle[pass] < 0) begin
      @(sampled);
    end
    pair_start = pass_header_cycle[pass] - HEADER_LATENCY + TARGET_PAIR * 64 * (first_iterations + 1);
    reset_edge = pair_start + offset - RESET_STAGES;
    $display("tb: reset_window: %s: pair %0d starts in cycle %0d, rst_n low from cycle %0d, reset acts in cycle %0d",
             phase, TARGET_PAIR, pair_start, reset_edge, reset_edge + RESET_STAGES);
    if (cycle >= reset_edge - GRAM_LEAD - 1) begin
      report_error($sformatf("the pulse at cycle %0d is already due at cycle %0d", reset_edge, cycle));
      finish_run();
    end

    // Let the second batch load into the pulse
    while (cycle < reset_edge - GRAM_LEAD - 1) begin
      @(sampled);
    end
    gram_pause = -1;
    reset_request = reset_edge - 1;
    while (rst_n) begin
      @(sampled);
    end
    cut_packets = packets_checked;

    // Check that the reset cut traffic
    while (pulse_cycle < RESET_CYCLES) begin
      @(sampled);
    end
    $display("tb: reset_window: %s: reset cut %s after %0d packets, at gram beat %0d and prior beat %0d", phase,
             case_name, cut_packets, gram_next, prior_next);
    if (cut_packets == 0 || gram_next <= second_config) begin
      report_error("the reset did not fall in mid-traffic");
    end

    // Offer reset_post from the first cycle after the pulse
    load_case("reset_post");
    drops_base = 0;
    restart_pending = 1'b1;
    wait (!restart_pending);
    wait_case();
    drops_base = int'(case_counts[3]);
    if (awaiting_gram_beat || awaiting_prior_beat) begin
      report_error("a beat offered in cycle 1 after the pulse was never taken");
    end
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    gram_tvalid = 1'b0;
    gram_tdata = '0;
    gram_tlast = 1'b0;
    prior_tvalid = 1'b0;
    prior_tdata = '0;
    prior_tlast = 1'b0;
    dmap_tready = 1'b1;

    errors = 0;
    cycle = 0;
    reset_request = -1;
    pulse_cycle = 0;
    after_cycle = 0;
    restart_pending = 1'b0;
    awaiting_gram_beat = 1'b0;
    awaiting_prior_beat = 1'b0;
    awaiting_first_result = 1'b1;
    monitor_active = 1'b0;
    gram_running = 1'b0;
    prior_running = 1'b0;
    gram_next = 0;
    prior_next = 0;
    gram_count = 0;
    prior_count = 0;
    gram_pause = -1;
    gram_moved = 1'b0;
    prior_moved = 1'b0;
    dmap_moved = 1'b0;
    packet_length = 0;
    packets_checked = 0;
    expect_remaining = 0;
    drops_base = 0;
    load_end_cycle = -1;
    last_activity = 0;
    second_config = 0;
    phase = "power-up";

    // Read the cases from +case_dir=FOLDER, else from the sources
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));

    // Choose one pass or offset with +pass=N or +offset=N, else run both windows
    pass_first = 0;
    pass_last = 1;
    if ($value$plusargs("pass=%d", pass_first)) begin
      pass_last = pass_first;
    end
    window_first = WINDOW_FIRST;
    window_last = WINDOW_LAST;
    if ($value$plusargs("offset=%d", window_first)) begin
      window_last = window_first;
    end

    // Reset from power-up
    wait (rst_n);
    wait_cycles(4);
    $display("tb: reset_window: power-up reset done at cycle %0d", cycle);

    for (int pass = pass_first; pass <= pass_last; pass++) begin
      for (int offset = window_first; offset <= window_last; offset++) begin
        run_offset(pass, offset);
      end
    end
    $display("tb: reset_window: offsets %0d to %0d around pair %0d of passes %0d to %0d checked by cycle %0d",
             window_first, window_last, TARGET_PAIR, pass_first, pass_last, cycle);
    finish_run();
  end

endmodule
