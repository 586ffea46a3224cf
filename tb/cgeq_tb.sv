// Damavand-CGEQ top-level testbench

module cgeq_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_PACKETS = 2048;
  localparam int RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int TAIL_CYCLES = 200;
  localparam int MAX_ERRORS = 8;
  localparam int MAX_CYCLES = 150000;
  localparam logic [63:0] DROPS_MASK = 64'h0000_00ff_0000_0000;
  localparam logic [3:0] TYPE_CFG = 4'h1;
  localparam logic [3:0] TYPE_GRAM = 4'h2;
  localparam logic [3:0] TYPE_MF = 4'h3;
  localparam logic [3:0] TYPE_PRIOR = 4'h4;
  localparam logic [3:0] TYPE_OUT = 4'h8;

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

  // Run settings
  string test_name;
  string case_name;
  string start_case_name;
  string case_dir;
  string next_test;
  int    seed;
  real   period_ns;
  int    errors;
  int    cycle;
  event  sampled;

  // Case vectors
  logic [67:0] gram_beats [MAX_BEATS];
  logic [67:0] prior_beats [MAX_BEATS];
  logic [67:0] expect_beats [MAX_BEATS];
  logic [31:0] case_counts [4];
  int          gram_count;
  int          prior_count;
  int          expect_count;
  int          final_drops;
  bit          drops_exact;

  // Packet tables
  int          gram_offset [MAX_BEATS];
  logic [3:0]  gram_type [MAX_BEATS];
  int          prior_offset [MAX_BEATS];
  int          expect_start [MAX_PACKETS];
  int          expect_length [MAX_PACKETS];
  bit          expect_received [MAX_PACKETS];
  int          expect_packets;
  int          expect_remaining;
  int          expected_by_pass [256][4];
  int          received_by_pass [256][4];
  int          listed_by_pass [256][4];
  int          arrived_by_pass [256][4];
  int          tag_iterations [256];
  int          tag_subcarriers [256];
  int          tag_timeout [256];
  int          tag_open_cycle [256];
  int          pass_end_cycle [256][4];
  int          first_header_cycle [256][4];
  bit          abort_timing_check;
  int          received_by_key [int];
  int          packets_checked;
  int          last_drops;
  int          batches_started;
  int          drops_base;

  // Stream drivers
  bit          streams_frozen;
  bit          restart_pending;
  bit          reset_started;
  int          reset_countdown;
  bit          gram_running;
  int          gram_next;
  bit          gram_moved;
  int          gram_gap_percent;
  int          gram_pause_index;
  int          junk_remaining;
  bit          scramble_reserved;
  bit          prior_running;
  int          prior_next;
  bit          prior_moved;
  int          prior_gap_percent;
  int          dmap_stall_percent;
  int          dmap_hold;
  bit          dmap_moved;
  logic [31:0] random_state;
  int          last_activity;

  // Reset window and triggers
  int          reset_edge;
  int          reset_released;
  int          trigger_stream;
  logic [3:0]  trigger_type;
  int          trigger_beat;
  bit          trigger_all_streams;
  int          trigger_skip;

  // Output monitor
  bit          monitor_active;
  logic [63:0] packet_beats [8];
  int          packet_length;
  logic [64:0] dmap_previous;
  bit          dmap_was_waiting;
  bit          pair_spacing_check;
  int          last_pair_cycle;
  int          last_pair_iterations;
  int          pass_start_cycle [$];
  int          pass_start_subcarriers [$];
  bit          window_armed;
  int          window_pass;
  int          window_subcarrier;
  int          window_cycles;
  bit          idle_window;
  int          packet_cycle;
  bit          reset_requested;

  // Held beats of the tie rounds
  bit          hold_round_beats;
  bit          gram_gate [MAX_BEATS];
  bit          prior_gate [MAX_BEATS];
  int          gram_moved_at [MAX_BEATS];
  int          prior_moved_at [MAX_BEATS];
  int          gram_held [$];
  int          prior_held [$];

  // Prior packets cut off by their batch's abort, after a number of beats set for each case
  int          prior_cut_beats;
  bit          prior_cut [MAX_BEATS];
  bit          prior_paused;
  int          cut_tag;
  int          cut_pass;
  int          resume_tag;
  int          resume_pass;
  int          cuts_planned;
  int          cuts_made;

  // Unknown output bits
  int          beats_taken;
  int          unknown_cycles;

  // Random numbers
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    return (next_random() % 100) < percent;
  endfunction

  // Progress and errors
  function automatic string run_label();
    return test_name == case_name ? test_name : {test_name, ": ", case_name};
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tb: %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic report_error(string message);
    $display("tb: %s: ERROR at cycle %0d: %s", test_name, cycle, message);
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
    logic [7:0] tag;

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
    final_drops = int'(case_counts[3]);
    if (gram_count <= 0 || gram_count > MAX_BEATS || prior_count < 0 || prior_count > MAX_BEATS
        || expect_count < 0 || expect_count > MAX_BEATS) begin
      report_error($sformatf("case %s: unusable count.hex (%0d %0d %0d)", name, gram_count, prior_count,
                             expect_count));
      finish_run();
    end
    $readmemh({path, "gram.hex"}, gram_beats, 0, gram_count - 1);
    if (prior_count > 0) begin
      $readmemh({path, "prior.hex"}, prior_beats, 0, prior_count - 1);
    end
    if (expect_count > 0) begin
      $readmemh({path, "expect.hex"}, expect_beats, 0, expect_count - 1);
    end

    // Index the gram stream
    for (int t = 0; t < 256; t++) begin
      tag_iterations[t] = 0;
      tag_subcarriers[t] = 0;
      tag_timeout[t] = 0;
      tag_open_cycle[t] = -1;
    end
    offset = 0;
    start = 0;
    for (int i = 0; i < gram_count; i++) begin
      if (offset == 0) begin
        start = i;
      end
      gram_offset[i] = offset;
      gram_type[i] = gram_beats[start][63:60];
      if (offset == 1 && gram_type[i] == TYPE_CFG) begin
        tag = gram_beats[i][7:0];
        tag_iterations[tag] = int'(gram_beats[i][34:32]);
        tag_subcarriers[tag] = 12 * int'(gram_beats[i][38:36]);
        tag_timeout[tag] = 1024 * (int'(gram_beats[i][55:48]) + 1);
      end
      offset = gram_beats[i][64] ? 0 : offset + 1;
    end

    // Index the prior stream
    offset = 0;
    for (int i = 0; i < prior_count; i++) begin
      prior_offset[i] = offset;
      offset = prior_beats[i][64] ? 0 : offset + 1;
    end

    // Hold back the last beats of the tie rounds
    gram_held.delete();
    prior_held.delete();
    for (int i = 0; i < gram_count; i++) begin
      gram_gate[i] = hold_round_beats && gram_beats[i][64] && gram_type[i] == TYPE_MF
                     && !gram_beats[i - gram_offset[i]][56];
      if (gram_gate[i]) begin
        gram_held.push_back(i);
      end
    end
    for (int i = 0; i < prior_count; i++) begin
      prior_gate[i] = hold_round_beats && prior_beats[i][64];
      if (prior_gate[i]) begin
        prior_held.push_back(i);
      end
    end

    // Split the expected beats into packets
    for (int t = 0; t < 256; t++) begin
      for (int p = 0; p < 4; p++) begin
        expected_by_pass[t][p] = 0;
        received_by_pass[t][p] = 0;
        pass_end_cycle[t][p] = -1;
        first_header_cycle[t][p] = -1;
        listed_by_pass[t][p] = 0;
        arrived_by_pass[t][p] = 0;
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
        if (!header[59]) begin
          expected_by_pass[header[55:48]][header[47:46]]++;
        end
        expect_packets++;
        start = i + 1;
      end
    end
    if (start != expect_count) begin
      report_error($sformatf("case %s: expect.hex ends inside a packet", name));
      finish_run();
    end
    expect_remaining = expect_packets;
    received_by_key.delete();

    // Mark a cut in each prior packet whose pass ends in an abort in the model
    cuts_planned = 0;
    cuts_made = 0;
    prior_paused = 1'b0;
    for (int i = 0; i < prior_count; i++) begin
      prior_cut[i] = 1'b0;
    end
    for (int i = 0; prior_cut_beats > 0 && i + prior_cut_beats < prior_count; i++) begin
      if (prior_offset[i] == 0 && aborted_in(int'(prior_beats[i][55:48]), int'(prior_beats[i][47:46]))
          && prior_offset[i + prior_cut_beats] == prior_cut_beats) begin
        prior_cut[i + prior_cut_beats - 1] = 1'b1;
        cuts_planned++;
      end
    end
    beats_taken = 0;
    unknown_cycles = 0;
    drops_exact = name != "malformed";
    $display("tb: %s: case %s loaded, %0d gram beats, %0d prior beats, %0d output packets expected, %0d drops",
             test_name, name, gram_count, prior_count, expect_packets, final_drops);
  endtask

  // Tell whether the expected output of a pass is its abort packet alone
  function automatic bit aborted_in(int tag, int pass);
    return listed_by_pass[tag][pass] > 0 && expected_by_pass[tag][pass] == 0;
  endfunction

  // Output checking
  function automatic int saturate_drops(int count);
    return count > 255 ? 255 : count;
  endfunction

  function automatic int packet_key(logic [63:0] header);
    return int'({header[59], header[56], header[55:48], header[47:46], header[45:40]});
  endfunction

  // Time a timeout abort from the configuration that opened the slot (pass 0) or from the last output of the
  // pass before the one that was due
  task automatic check_abort_timing(int tag, int pass);
    int start;

    if (!abort_timing_check) begin
      return;
    end
    start = pass == 0 ? tag_open_cycle[tag] : pass_end_cycle[tag][pass - 1];
    $display("tb: %s: abort of tag %02h pass %0d came %0d cycles after its slot began to wait, timeout %0d",
             test_name, tag, pass, cycle - start, tag_timeout[tag]);
    if (start < 0 || cycle - start < tag_timeout[tag] - 32 || cycle - start > tag_timeout[tag] + 32) begin
      report_error($sformatf("abort of tag %02h pass %0d is %0d cycles from the timeout", tag, pass,
                             cycle - start - tag_timeout[tag]));
    end
  endtask

  task automatic check_packet();
    logic [63:0] header;
    logic [63:0] wanted;
    int key;
    int match;
    int drops;
    int tag;
    int pass;
    int subcarrier;
    int wanted_drops;
    string label;

    header = packet_beats[0];
    tag = int'(header[55:48]);
    pass = int'(header[47:46]);
    subcarrier = int'(header[45:40]);
    drops = int'(header[39:32]);
    label = $sformatf("slot %0d tag %02h pass %0d subcarrier %0d", header[56], tag, pass, subcarrier);
    if (header[59]) begin
      label = {label, " abort"};
    end
    key = packet_key(header);

    // Find the expected packet
    match = -1;
    for (int i = 0; i < expect_packets; i++) begin
      if (!expect_received[i] && packet_key(expect_beats[expect_start[i]][63:0]) == key) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      report_error($sformatf("unexpected output packet %s, header %h, %0d beats", label, header, packet_length));
      return;
    end
    expect_received[match] = 1'b1;
    expect_remaining--;
    packets_checked++;

    // Compare every bit but DROPS
    wanted = expect_beats[expect_start[match]][63:0];
    if ((header & ~DROPS_MASK) != (wanted & ~DROPS_MASK)) begin
      report_error($sformatf("packet %s: header %h, expected %h", label, header, wanted));
    end

    // Check CAUSE, which only an abort packet carries
    if (!header[59] && header[58:57] != 2'd0) begin
      report_error($sformatf("packet %s: CAUSE %0d in a result packet", label, header[58:57]));
    end
    if (header[59] && header[58:57] != wanted[58:57]) begin
      report_error($sformatf("packet %s: CAUSE %0d (%s), expected %0d (%s)", label, header[58:57],
                             cause_name(int'(header[58:57])), wanted[58:57], cause_name(int'(wanted[58:57]))));
    end

    // Check MASK and the reserved bits below it
    if (header[31:24] != wanted[31:24]) begin
      report_error($sformatf("packet %s: MASK %02h, expected %02h", label, header[31:24], wanted[31:24]));
    end
    if (header[23:0] != 24'd0) begin
      report_error($sformatf("packet %s: reserved header bits 23:0 are %h", label, header[23:0]));
    end

    // Compare the length and the data beats
    if (packet_length != expect_length[match]) begin
      report_error($sformatf("packet %s: %0d beats, expected %0d", label, packet_length, expect_length[match]));
    end
    for (int b = 1; b < packet_length && b < expect_length[match]; b++) begin
      wanted = expect_beats[expect_start[match] + b][63:0];
      if (packet_beats[b] != wanted) begin
        report_error($sformatf("packet %s: beat %0d is %h, expected %h", label, b, packet_beats[b], wanted));
      end
    end

    // Check DROPS, counting the drops before the case
    wanted_drops = saturate_drops(drops_base + int'(expect_beats[expect_start[match]][39:32]));
    if (drops < last_drops) begin
      report_error($sformatf("packet %s: DROPS fell from %0d to %0d", label, last_drops, drops));
    end
    if (drops < saturate_drops(drops_base) || drops > saturate_drops(drops_base + final_drops)) begin
      report_error($sformatf("packet %s: DROPS %0d outside %0d to %0d", label, drops, saturate_drops(drops_base),
                             saturate_drops(drops_base + final_drops)));
    end
    if (drops_exact && drops != wanted_drops) begin
      report_error($sformatf("packet %s: DROPS %0d, expected exactly %0d", label, drops, wanted_drops));
    end
    last_drops = drops;

    // Check subcarrier order within a pass
    if (!header[59] && subcarrier > 0) begin
      if (!received_by_key.exists(key - 1)
          || received_by_key[key - 1] <= (received_by_key.exists(key) ? received_by_key[key] : 0)) begin
        report_error($sformatf("packet %s arrived before subcarrier %0d", label, subcarrier - 1));
      end
    end
    received_by_key[key] = received_by_key.exists(key) ? received_by_key[key] + 1 : 1;
    arrived_by_pass[tag][pass]++;

    // Number the batches from reset in the order of their first results, as the gate counts are numbered
    if (!header[59] && pass == 0 && subcarrier == 0) begin
      $display("tb: %s: batch %0d since reset is tag %02h in slot %0d", run_label(), batches_started, tag, header[56]);
      batches_started++;
    end

    // Record pass progress and timing
    if (header[59]) begin
      check_abort_timing(tag, pass);
      $display("tb: %s: abort packet checked, slot %0d tag %02h pass %0d, CAUSE %0d (%s), MASK %02h", run_label(),
               header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), header[31:24]);
      return;
    end
    pass_end_cycle[tag][pass] = cycle;
    if (subcarrier == 0) begin
      first_header_cycle[tag][pass] = packet_cycle;
    end
    received_by_pass[tag][pass]++;
    if (subcarrier == 0) begin
      pass_start_cycle.push_back(packet_cycle);
      pass_start_subcarriers.push_back(expected_by_pass[tag][pass]);
    end
    // With every stream free, pairs follow each other with no gap, so the first headers of consecutive pairs
    // lie 64 (K + 1) cycles apart
    if (subcarrier % 2 == 0) begin
      if (pair_spacing_check && last_pair_cycle >= 0
          && packet_cycle - last_pair_cycle != 64 * (last_pair_iterations + 1)) begin
        report_error($sformatf("packet %s: pair started %0d cycles after the previous pair, expected %0d", label,
                               packet_cycle - last_pair_cycle, 64 * (last_pair_iterations + 1)));
      end
      last_pair_cycle = packet_cycle;
      last_pair_iterations = tag_iterations[tag];
    end
    if (received_by_pass[tag][pass] == expected_by_pass[tag][pass]) begin
      $display("tb: %s: slot %0d tag %02h pass %0d done with MASK %02h, %0d packets checked", run_label(), header[56],
               tag, pass, header[31:24], packets_checked);
    end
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
      if (gram_moved && gram_running && gram_type[gram_next] == TYPE_CFG && gram_offset[gram_next] == 1) begin
        tag_open_cycle[gram_tdata[7:0]] = cycle;
      end
      if (gram_moved && gram_running && junk_remaining == 0) begin
        gram_moved_at[gram_next] = cycle;
      end
      if (prior_moved && prior_running) begin
        prior_moved_at[prior_next] = cycle;
      end

      // Follow the reset window
      if (!rst_n) begin
        if (reset_edge < 0 || reset_released >= 0) begin
          reset_edge = 0;
          reset_released = -1;
        end else begin
          reset_edge++;
        end
      end else if (reset_edge >= 0) begin
        reset_edge++;
        reset_released++;
        if (reset_released > 3) begin
          reset_edge = -1;
          reset_released = -1;
        end
      end

      // Check that the ports are closed in reset. The window runs from the sixth cycle of the low pulse to the
      // third cycle after rst_n rises, which the port register and the three-stage tree cover whether or not
      // the port register counts as a stage.
      if (reset_edge >= 5 && reset_released < 3) begin
        if (gram_tready || prior_tready || dmap_tvalid) begin
          report_error($sformatf("port open %0d cycles into reset: gram_tready %b prior_tready %b dmap_tvalid %b",
                                 reset_edge, gram_tready, prior_tready, dmap_tvalid));
        end
      end

      // Check that a waiting output beat holds
      if (reset_edge < 0 && dmap_was_waiting) begin
        if (!dmap_tvalid || {dmap_tlast, dmap_tdata} != dmap_previous) begin
          report_error($sformatf("dmap beat changed while it waited: %h became %b/%h", dmap_previous, dmap_tvalid,
                                 {dmap_tlast, dmap_tdata}));
        end
      end
      dmap_was_waiting = dmap_tvalid && !dmap_tready && rst_n;
      dmap_previous = {dmap_tlast, dmap_tdata};

      // Hold dmap_tready low as a pair's results appear
      if (window_armed && dmap_tvalid && packet_length == 0 && dmap_tdata[63:60] == TYPE_OUT && !dmap_tdata[59]
          && int'(dmap_tdata[47:46]) == window_pass && int'(dmap_tdata[45:40]) == window_subcarrier) begin
        window_armed = 1'b0;
        dmap_hold = window_cycles;
        $display("tb: %s: dmap_tready held low from tag %02h pass %0d subcarrier %0d", test_name,
                 dmap_tdata[55:48], window_pass, window_subcarrier);
      end

      // Check that no output bit is unknown while the streams run
      if (monitor_active) begin
        if ($isunknown({gram_tready, prior_tready, dmap_tvalid, dmap_tlast})
            || (dmap_tvalid && $isunknown(dmap_tdata))) begin
          unknown_cycles++;
          report_error($sformatf("unknown output bit: gram_tready %b prior_tready %b dmap_tvalid %b dmap_tlast %b %s",
                                 gram_tready, prior_tready, dmap_tvalid, dmap_tlast,
                                 $sformatf("dmap_tdata %h", dmap_tdata)));
        end
        if (dmap_moved) begin
          beats_taken++;
        end
      end

      // Collect output beats
      if (dmap_moved && monitor_active) begin
        if (packet_length == 0) begin
          packet_cycle = cycle;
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

      // Follow the directed tests
      if (directed_active) begin
        follow_directed();
      end

      // Watchdogs
      if (cycle > MAX_CYCLES) begin
        report_error($sformatf("watchdog: run exceeded %0d cycles", MAX_CYCLES));
        finish_run();
      end
      if (!idle_window && cycle - last_activity > STALL_LIMIT) begin
        report_error($sformatf("%s: no beat moved for %0d cycles, at gram beat %0d of %0d and prior beat %0d of %0d",
                               case_name, STALL_LIMIT, gram_next, gram_count, prior_next, prior_count));
        for (int i = 0; i < expect_packets; i++) begin
          if (!expect_received[i]) begin
            $display("tb: %s: %0d packets missing, the first %h", test_name, expect_remaining,
                     expect_beats[expect_start[i]][63:0]);
            break;
          end
        end
        finish_run();
      end
      -> sampled;
    end
  end

  // Drivers at each falling edge
  task automatic begin_reset();
    rst_n = 1'b0;
    reset_countdown = RESET_CYCLES - 1;
    streams_frozen = 1'b1;
    monitor_active = 1'b0;
    packet_length = 0;
    reset_started = 1'b1;
    batches_started = 0;
    trigger_stream = 0;
    trigger_all_streams = 1'b0;
  endtask

  task automatic drive_reset();
    if (reset_countdown > 0) begin
      reset_countdown--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      streams_frozen = 1'b0;
      reset_started = 1'b0;
      gram_tvalid = 1'b0;
      prior_tvalid = 1'b0;
      gram_moved = 1'b0;
      prior_moved = 1'b0;
      gram_running = 1'b0;
      prior_running = 1'b0;
      drops_base = 0;
      if (restart_pending) begin
        restart_pending = 1'b0;
        start_streams();
      end
    end
  endtask

  task automatic start_streams();
    drops_base += junk_remaining;
    gram_next = 0;
    prior_next = 0;
    gram_running = 1'b1;
    prior_running = 1'b1;
    monitor_active = 1'b1;
    packet_length = 0;
    packets_checked = 0;
    last_drops = 0;
    last_pair_cycle = -1;
    pass_start_cycle.delete();
    pass_start_subcarriers.delete();
  endtask

  task automatic drive_gram();
    if (gram_moved) begin
      gram_moved = 1'b0;
      gram_tvalid = 1'b0;
      if (!streams_frozen && junk_remaining > 0) begin
        junk_remaining--;
      end else if (!streams_frozen) begin
        gram_next++;
      end
    end
    if (streams_frozen || gram_tvalid) begin
      return;
    end
    if (gram_running && junk_remaining > 0) begin
      gram_tvalid = 1'b1;
      gram_tdata = {4'hf, 28'(next_random()), 32'(next_random())};
      gram_tlast = 1'b1;
      return;
    end
    if (gram_running && gram_next < gram_count && (gram_pause_index < 0 || gram_next < gram_pause_index)
        && !gram_gate[gram_next] && !chance(gram_gap_percent)) begin
      gram_tvalid = 1'b1;
      gram_tdata = gram_beats[gram_next][63:0];
      gram_tlast = gram_beats[gram_next][64];
      if (scramble_reserved && gram_offset[gram_next] == 0) begin
        gram_tdata = gram_tdata | (random_word() & reserved_mask(gram_type[gram_next]));
      end
    end
  endtask

  // Reserved header bits
  function automatic logic [63:0] reserved_mask(logic [3:0] packet_type);
    case (packet_type)
      TYPE_CFG: return ~64'hf100_0000_0000_0000;
      TYPE_GRAM, TYPE_MF: return ~64'hf103_0000_0000_0000;
      TYPE_PRIOR: return ~64'hf0ff_c000_0000_0000;
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] random_word();
    logic [31:0] high;

    high = next_random();
    return {high, next_random()};
  endfunction

  // Hold a prior packet until the first output of the previous pass of its tag has arrived, as a decoder would.
  // A packet whose previous pass has no expected output goes at once.
  function automatic bit prior_ready(int index);
    logic [63:0] header;
    int tag;
    int pass;

    if (prior_offset[index] != 0) begin
      return 1'b1;
    end
    header = prior_beats[index][63:0];
    tag = int'(header[55:48]);
    pass = int'(header[47:46]);
    if (pass == 0 || listed_by_pass[tag][pass - 1] == 0) begin
      return 1'b1;
    end
    return arrived_by_pass[tag][pass - 1] > 0;
  endfunction

  // Stop the prior stream after a cut beat, until the next packet's batch has all outputs of the pass before,
  // or, with no such packet, until the cut batch's abort packet has arrived
  task automatic stop_prior_stream(int index);
    int header;
    int next_tag;
    int next_pass;

    header = index - prior_offset[index];
    cut_tag = int'(prior_beats[header][55:48]);
    cut_pass = int'(prior_beats[header][47:46]);
    resume_tag = -1;
    resume_pass = 0;
    for (int i = index + 1; i < prior_count; i++) begin
      if (prior_offset[i] == 0) begin
        next_tag = int'(prior_beats[i][55:48]);
        next_pass = int'(prior_beats[i][47:46]);
        if (next_pass > 0 && expected_by_pass[next_tag][next_pass - 1] > 0) begin
          resume_tag = next_tag;
          resume_pass = next_pass - 1;
        end
        break;
      end
    end
    prior_paused = 1'b1;
    cuts_made++;
    if (resume_tag < 0) begin
      $display("tb: %s: prior stream stopped after beat %0d of tag %02h pass %0d, until its abort", run_label(),
               prior_offset[index], cut_tag, cut_pass);
    end else begin
      $display("tb: %s: prior stream stopped after beat %0d of tag %02h pass %0d, until tag %02h pass %0d is done",
               run_label(), prior_offset[index], cut_tag, cut_pass, resume_tag, resume_pass);
    end
  endtask

  function automatic bit prior_resume_due();
    if (resume_tag < 0) begin
      return arrived_by_pass[cut_tag][cut_pass] > 0;
    end
    return received_by_pass[resume_tag][resume_pass] == expected_by_pass[resume_tag][resume_pass];
  endfunction

  task automatic drive_prior();
    if (prior_moved) begin
      prior_moved = 1'b0;
      prior_tvalid = 1'b0;
      if (!streams_frozen) begin
        if (prior_cut[prior_next]) begin
          stop_prior_stream(prior_next);
        end
        prior_next++;
      end
    end
    if (prior_paused && prior_resume_due()) begin
      prior_paused = 1'b0;
      $display("tb: %s: prior stream resumed at cycle %0d", run_label(), cycle);
    end
    if (streams_frozen || prior_tvalid || prior_paused) begin
      return;
    end
    if (prior_running && prior_next < prior_count && !prior_gate[prior_next] && prior_ready(prior_next)
        && !chance(prior_gap_percent)) begin
      prior_tvalid = 1'b1;
      prior_tdata = prior_beats[prior_next][63:0];
      prior_tlast = prior_beats[prior_next][64];
      if (scramble_reserved && prior_offset[prior_next] == 0) begin
        prior_tdata = prior_tdata | (random_word() & reserved_mask(TYPE_PRIOR));
      end
    end
  endtask

  task automatic drive_dmap();
    if (dmap_hold > 0) begin
      dmap_hold--;
      dmap_tready = 1'b0;
    end else begin
      dmap_tready = !chance(dmap_stall_percent);
    end
  endtask

  // Start a reset in the cycle of a chosen transfer
  task automatic check_triggers();
    string reason;

    if (!rst_n) begin
      return;
    end
    reason = "";
    if (reset_requested) begin
      reason = "on request";
    end
    reset_requested = 1'b0;
    if (trigger_all_streams && gram_tvalid && gram_tready && prior_tvalid && prior_tready && dmap_tvalid
        && dmap_tready) begin
      if (trigger_skip > 0) begin
        trigger_skip--;
      end else begin
        reason = "as beats move on all three streams";
      end
    end
    if (trigger_stream == 1 && gram_tvalid && gram_tready && gram_type[gram_next] == trigger_type
        && gram_offset[gram_next] == trigger_beat) begin
      reason = $sformatf("as beat %0d of a type %0h packet moves on the gram stream", trigger_beat, trigger_type);
    end
    if (trigger_stream == 2 && prior_tvalid && prior_tready
        && (trigger_beat < 0 ? prior_tlast : prior_offset[prior_next] == trigger_beat)) begin
      reason = $sformatf("as beat %0d of a prior packet moves", prior_offset[prior_next]);
    end
    if (trigger_stream == 3 && dmap_tvalid && dmap_tready && monitor_active && packet_length == trigger_beat) begin
      reason = $sformatf("as beat %0d of an output packet moves", trigger_beat);
    end
    if (reason != "") begin
      $display("tb: %s: reset starts %s", run_label(), reason);
      begin_reset();
    end
  endtask

  always @(negedge clk) begin
    if ($realtime > 0) begin
      drive_reset();
      drive_gram();
      drive_prior();
      drive_dmap();
      check_triggers();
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
    $display("tb: clock period %0.3f ns", period_ns);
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
    int start;

    start = cycle;
    while (!case_done()) begin
      @(sampled);
    end
    wait_cycles(TAIL_CYCLES);
    if (packet_length != 0) begin
      report_error($sformatf("%s: output packet left unfinished", case_name));
    end
    if (cuts_made != cuts_planned) begin
      report_error($sformatf("%s: prior stream stopped %0d times, expected %0d", case_name, cuts_made, cuts_planned));
    end
    $display("tb: %s: case %s complete, %0d packets checked in %0d cycles, last DROPS %0d", test_name, case_name,
             packets_checked, cycle - start, last_drops);
    $display("tb: %s: case %s: %0d output beats taken, %0d cycles with an unknown output bit", test_name, case_name,
             beats_taken, unknown_cycles);
  endtask

  // Queue a case to start on the falling edge after the sampled one
  task automatic start_case(string name);
    drops_base += final_drops;
    load_case(name);
    @(sampled);
    streams_frozen = 1'b0;
    start_streams();
  endtask

  // Reset now and start a case as rst_n rises
  task automatic reset_into_case(string name);
    if (!reset_started) begin
      reset_requested = 1'b1;
      wait (reset_started);
    end
    load_case(name);
    restart_pending = 1'b1;
    wait (!restart_pending);
  endtask

  task automatic print_pass_cycles();
    int first;
    int last;
    int subcarriers;
    real figure;

    if (pass_start_cycle.size() < 3) begin
      report_error("too few passes to measure pass_cycles");
      return;
    end

    // Measure from the first header of the second pass to that of the last pass, over the subcarriers of the
    // passes in between, which leaves out the first load and the end of the run.
    first = 1;
    last = pass_start_cycle.size() - 1;
    subcarriers = 0;
    for (int i = first; i < last; i++) begin
      subcarriers += pass_start_subcarriers[i];
    end
    figure = real'(pass_start_cycle[last] - pass_start_cycle[first]) / real'(subcarriers);
    $display("tb: %s: passes %0d to %0d took %0d cycles for %0d subcarriers", test_name, first, last,
             pass_start_cycle[last] - pass_start_cycle[first], subcarriers);
    if (figure == real'($rtoi(figure))) begin
      $display("FIGURE pass_cycles %0d", $rtoi(figure));
    end else begin
      $display("FIGURE pass_cycles %0.2f", figure);
    end
    $display("FIGURE load_start_ns %0.3f", $realtime / 1ns - (cycle - pass_start_cycle[1]) * period_ns);
    $display("FIGURE load_end_ns %0.3f", $realtime / 1ns - (cycle - pass_start_cycle[7]) * period_ns);
  endtask

  // Runs
  task automatic run_free(string name, bit measure);
    reset_into_case(name);
    pair_spacing_check = measure;
    wait_case();
    if (measure) begin
      print_pass_cycles();
    end
  endtask

  task automatic run_idle();
    wait (!reset_started);
    idle_window = 1'b1;
    wait_cycles(20);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime / 1ns));
    for (int i = 0; i < 20000; i++) begin
      @(sampled);
      if (dmap_tvalid) begin
        report_error("output during the idle window");
      end
      if (!gram_tready || !prior_tready) begin
        report_error($sformatf("gram_tready %b prior_tready %b in the idle window", gram_tready, prior_tready));
      end
      if (i % 5000 == 4999) begin
        $display("tb: idle: %0d idle cycles", i + 1);
      end
    end
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime / 1ns));
    last_activity = cycle;
    idle_window = 1'b0;
    start_case("idle");
    wait_case();
  endtask

  task automatic run_backpressure();
    gram_gap_percent = 30;
    prior_gap_percent = 30;
    dmap_stall_percent = 30;
    window_armed = 1'b1;
    window_pass = 1;
    window_subcarrier = 2;
    window_cycles = 200;
    scramble_reserved = 1'b1;
    reset_into_case("backpressure");

    // Hold dmap_tready low for long enough that three more pairs could finish, once the first window has ended.
    // The block must stop starting pairs when its output buffer has no room, so no result is lost.
    while ((window_armed || dmap_hold > 0) && !case_done()) begin
      @(sampled);
    end
    if (window_armed) begin
      report_error("the 200-cycle dmap_tready window never started");
    end
    window_armed = 1'b1;
    window_subcarrier = 10;
    window_cycles = 1000;
    wait_case();
    if (window_armed) begin
      report_error("the 1000-cycle dmap_tready window never started");
    end
  endtask

  // Stage reset_pre so that all three streams move at once. The gram stream stops before the second batch,
  // and the last pair of the first pass stays in the output buffer, until the first pass has ended and the
  // priors of the next pass move again. Their first beats move earlier, into the skid buffer, and wait there.
  task automatic run_reset();
    bit held;

    reset_into_case("reset_pre");
    for (int i = 1; i < gram_count; i++) begin
      if (gram_offset[i] == 0 && gram_type[i] == TYPE_CFG) begin
        gram_pause_index = i;
        break;
      end
    end
    window_armed = 1'b1;
    window_pass = 0;
    window_subcarrier = tag_subcarriers[gram_beats[1][7:0]] - 2;
    window_cycles = STALL_LIMIT;
    held = 1'b0;
    while (window_armed || !(held && prior_moved)) begin
      @(sampled);
      held = held || (prior_tvalid && !prior_tready);
    end
    gram_pause_index = -1;
    dmap_hold = 0;
    trigger_skip = seed % 4;
    trigger_all_streams = 1'b1;
    $display("tb: reset: first pass ended, streams released, reset on common transfer %0d", trigger_skip + 1);
    while (!reset_started) begin
      @(sampled);
      if (case_done()) begin
        report_error("reset_pre never moved beats on all three streams in one cycle");
        finish_run();
      end
    end
    load_case("reset_post");
    restart_pending = 1'b1;
    wait (!restart_pending);
    wait_case();
  endtask

  // Reset at chosen beats of packets on each stream, then check a clean case. After a cut in the prior
  // stream the clean case is reset_post, whose own priors show that the prior unit was cleared.
  task automatic run_reset_offsets();
    int streams [13] = '{1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 3};
    logic [3:0] types [13] = '{TYPE_CFG, TYPE_CFG, TYPE_GRAM, TYPE_GRAM, TYPE_GRAM, TYPE_MF, TYPE_MF, TYPE_PRIOR,
                               TYPE_PRIOR, TYPE_PRIOR, TYPE_OUT, TYPE_OUT, TYPE_OUT};
    int beats [13] = '{0, 1, 0, 17, 32, 0, 48, 0, 2, -1, 0, 3, 6};

    reset_into_case("idle");
    wait_case();
    for (int i = 0; i < 13; i++) begin
      start_case("reset_pre");
      trigger_type = types[i];
      trigger_beat = beats[i];
      trigger_stream = streams[i];
      while (!reset_started) begin
        @(sampled);
        if (case_done()) begin
          report_error($sformatf("reset_pre ended before beat %0d of a type %0h packet moved", beats[i], types[i]));
          finish_run();
        end
      end
      load_case(streams[i] == 2 ? "reset_post" : "idle");
      restart_pending = 1'b1;
      wait (!restart_pending);
      wait_case();
    end

    // Reset with a mask in each slot, then give each slot the complement of its mask
    start_case("mask_reset_pre");
    trigger_type = TYPE_OUT;
    trigger_beat = 3;
    trigger_stream = 3;
    while (!reset_started) begin
      @(sampled);
      if (case_done()) begin
        report_error("mask_reset_pre ended before beat 3 of an output packet moved");
        finish_run();
      end
    end
    load_case("mask_reset_post");
    restart_pending = 1'b1;
    wait (!restart_pending);
    wait_case();
  endtask

  // Run a further case in the same run
  task automatic run_next(string name, bit spacing);
    pair_spacing_check = spacing;
    start_case(name);
    wait_case();
  endtask

  task automatic release_held(int gram_index, int prior_index, int offset);
    if (offset >= 0) begin
      prior_gate[prior_index] = 1'b0;
      wait_cycles(offset);
      gram_gate[gram_index] = 1'b0;
    end else begin
      gram_gate[gram_index] = 1'b0;
      wait_cycles(-offset);
      prior_gate[prior_index] = 1'b0;
    end
  endtask

  // Make slot 0 ready for pass 0 before, with and after slot 1 for pass 1, just after a pass of slot 1. The
  // first two rounds time each slot alone from its last beat to its first header. When both become ready in
  // the same cycle, slot 0 must go first, because the other slot follows a pass if it is in RUN.
  task automatic run_tie();
    int offsets [5] = '{-400, 400, 0, 1, -1};
    string names [5] = '{"slot 0 alone", "slot 1 alone", "both at once", "slot 0 a cycle late",
                         "slot 0 a cycle early"};
    int loader_latency;
    int runner_latency;
    int gram_index;
    int prior_index;
    int offset;
    int loader;
    int runner;
    int loader_header;
    int runner_header;
    int moved_apart;
    bit loader_first;

    hold_round_beats = 1'b1;
    pair_spacing_check = 1'b0;
    start_case("tie");
    hold_round_beats = 1'b0;
    if (gram_held.size() != 5 || prior_held.size() != 5) begin
      report_error($sformatf("tie: %0d held gram beats and %0d held prior beats, expected 5 each", gram_held.size(),
                             prior_held.size()));
      finish_run();
    end
    loader_latency = 0;
    runner_latency = 0;

    for (int r = 0; r < 5; r++) begin
      gram_index = gram_held[r];
      prior_index = prior_held[r];
      runner = int'(prior_beats[prior_index - prior_offset[prior_index]][55:48]);
      loader = -1;
      for (int i = gram_index; i >= 0 && loader < 0; i--) begin
        if (gram_type[i] == TYPE_CFG && gram_offset[i] == 1) begin
          loader = int'(gram_beats[i][7:0]);
        end
      end

      // Wait for both held beats and the end of slot 1's pass 0
      while (!(gram_next == gram_index && prior_next == prior_index
               && received_by_pass[runner][0] == expected_by_pass[runner][0])) begin
        @(sampled);
      end
      wait_cycles(100);

      // Release the beats apart by the offset of the round
      offset = r < 2 ? offsets[r] : runner_latency - loader_latency + offsets[r];
      release_held(gram_index, prior_index, offset);
      while (first_header_cycle[loader][0] < 0 || first_header_cycle[runner][1] < 0) begin
        @(sampled);
      end

      // Compare the first headers of both passes
      loader_header = first_header_cycle[loader][0];
      runner_header = first_header_cycle[runner][1];
      loader_first = loader_header < runner_header;
      moved_apart = gram_moved_at[gram_index] - prior_moved_at[prior_index];
      $display("tb: %s: round %0d (%s): beats %0d cycles apart, tag %02h pass 0 after %0d cycles, %s",
               run_label(), r + 1, names[r], moved_apart, loader, loader_header - gram_moved_at[gram_index],
               $sformatf("tag %02h pass 1 after %0d cycles", runner, runner_header - prior_moved_at[prior_index]));
      if (r == 0) begin
        loader_latency = loader_header - gram_moved_at[gram_index];
      end
      if (r == 1) begin
        runner_latency = runner_header - prior_moved_at[prior_index];
      end
      if (moved_apart != offset) begin
        report_error($sformatf("tie: round %0d: held beats moved %0d cycles apart, expected %0d", r + 1,
                               moved_apart, offset));
      end
      if (loader_first != (offsets[r] <= 0)) begin
        report_error($sformatf("tie: round %0d (%s): slot %0d went first", r + 1, names[r], loader_first ? 0 : 1));
      end
      if (loader_first && loader_header - gram_moved_at[gram_index] != loader_latency) begin
        report_error($sformatf("tie: round %0d: slot 0's pass took %0d cycles to its first header, expected %0d",
                               r + 1, loader_header - gram_moved_at[gram_index], loader_latency));
      end
      if (!loader_first && runner_header - prior_moved_at[prior_index] != runner_latency) begin
        report_error($sformatf("tie: round %0d: slot 1's pass took %0d cycles to its first header, expected %0d",
                               r + 1, runner_header - prior_moved_at[prior_index], runner_latency));
      end
    end
    wait_case();
  endtask

  // Abort tests with directed traffic
  // These tests build their own packets and time single beats against the abort rules. They check headers only,
  // because the data of every result is checked bit for bit in the runs that the model drives.
  localparam int KIND_WELL = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_LONG = 2;
  localparam int KIND_BEYOND_RBS = 3;
  localparam int KIND_HEADER_RACE = 4;
  localparam int KIND_TIMEOUT = 5;
  localparam int STATE_LOAD = 0;
  localparam int STATE_WAIT = 1;
  localparam int HOLD_NONE = 0;
  localparam int HOLD_PORT = 1;
  localparam int HOLD_BUFFER = 2;
  localparam int TIMEOUT_CYCLES = 1024;

  // Directed monitor
  bit          directed_active;
  logic [63:0] directed_beats [8];
  int          directed_length;
  int          directed_header_cycle;
  int          directed_last_drops;
  int          drops_total;
  int          drops_ceiling;
  int          next_tag;
  int          tag_slot [256];
  logic [7:0]  tag_mask [256];
  logic [7:0]  slot_last_mask [2];
  int          result_count [256][4];
  int          result_end [256][4];
  int          result_header_cycle [256][4][64];
  int          result_drops_low [256];
  int          result_drops_high [256];
  int          abort_count [256];
  logic [63:0] abort_header [256];
  int          abort_cycle [256];
  bit          pulse_low;
  int          pulse_first;
  int          pulse_last;

  // Stream builders
  int          gram_build_offset;
  int          prior_build_offset;

  // Figures of the sweeps
  int          busy_included;
  int          busy_excluded;
  int          reset_sent;
  int          reset_lost;

  function automatic string cause_name(int cause);
    case (cause)
      0: return "load timeout";
      1: return "malformed load";
      2: return "priors timeout";
      default: return "malformed priors";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_WELL: return "well-formed";
      KIND_HEADER: return "header-only";
      KIND_LONG: return "one beat long";
      KIND_BEYOND_RBS: return "RB at RBS";
      KIND_HEADER_RACE: return "well-formed, header timed";
      default: return "timeout";
    endcase
  endfunction

  function automatic string offset_name(int offset);
    if (offset == 0) begin
      return "X";
    end
    return offset < 0 ? $sformatf("X - %0d", -offset) : $sformatf("X + %0d", offset);
  endfunction

  // Collect and check output packets of the directed tests
  task automatic check_directed_packet();
    logic [63:0] header;
    int tag;
    int pass;
    int subcarrier;
    int drops;
    string label;

    header = directed_beats[0];
    tag = int'(header[55:48]);
    pass = int'(header[47:46]);
    subcarrier = int'(header[45:40]);
    drops = int'(header[39:32]);
    label = $sformatf("slot %0d tag %02h pass %0d subcarrier %0d%s", header[56], tag, pass, subcarrier,
                      header[59] ? " abort" : "");
    if (header[63:60] != TYPE_OUT || header[23:0] != 24'd0) begin
      report_error($sformatf("packet %s: header %h is not an output header", label, header));
    end
    if (tag_slot[tag] != int'(header[56])) begin
      report_error($sformatf("unexpected output packet %s, header %h", label, header));
    end else if (header[31:24] != tag_mask[tag]) begin
      report_error($sformatf("packet %s: MASK %02h, expected %02h", label, header[31:24], tag_mask[tag]));
    end
    if (drops < directed_last_drops || drops > drops_ceiling) begin
      report_error($sformatf("packet %s: DROPS %0d outside %0d to %0d", label, drops, directed_last_drops,
                             drops_ceiling));
    end
    directed_last_drops = drops;

    if (header[59]) begin
      if (directed_length != 1 || subcarrier != 0) begin
        report_error($sformatf("abort packet %s: %0d beats, subcarrier %0d", label, directed_length, subcarrier));
      end
      abort_count[tag]++;
      abort_header[tag] = header;
      abort_cycle[tag] = cycle;
      if (abort_count[tag] > 1) begin
        report_error($sformatf("abort packet %s came twice", label));
      end
      $display("tb: %s: abort packet at cycle %0d, slot %0d tag %02h pass %0d, CAUSE %0d (%s), DROPS %0d, MASK %02h",
               test_name, cycle, header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), drops,
               header[31:24]);
      return;
    end
    if (directed_length != 7) begin
      report_error($sformatf("packet %s: %0d beats", label, directed_length));
    end
    if (header[58:57] != 2'd0) begin
      report_error($sformatf("packet %s: CAUSE %0d in a result packet", label, header[58:57]));
    end
    if (subcarrier != result_count[tag][pass]) begin
      report_error($sformatf("packet %s arrived after %0d packets of its pass", label, result_count[tag][pass]));
    end
    if (abort_count[tag] != 0) begin
      report_error($sformatf("packet %s arrived after the abort packet of its batch", label));
    end
    result_header_cycle[tag][pass][subcarrier] = directed_header_cycle;
    result_count[tag][pass]++;
    result_end[tag][pass] = cycle;
    if (result_drops_low[tag] < 0) begin
      result_drops_low[tag] = drops;
    end
    result_drops_high[tag] = drops;
  endtask

  // Follow the ports at each rising edge, from the main monitor so that the cycle count is current
  task automatic follow_directed();

    // Number the cycles of the reset pulse
    if (!rst_n) begin
      if (!pulse_low) begin
        pulse_first = cycle;
      end
      pulse_low = 1'b1;
      pulse_last = cycle;
      if (cycle - pulse_first >= 3 && dmap_tvalid) begin
        report_error($sformatf("dmap_tvalid high in cycle %0d of the reset pulse", cycle - pulse_first + 1));
      end
      if (cycle - pulse_first >= 4 && dmap_tlast) begin
        report_error($sformatf("dmap_tlast high in cycle %0d of the reset pulse", cycle - pulse_first + 1));
      end
    end else begin
      pulse_low = 1'b0;
    end

    // Check that the input ports stay closed from cycle 4 of the pulse to cycle 3 after it
    if (pulse_first >= 0 && ((!rst_n && cycle - pulse_first >= 3) || (rst_n && cycle - pulse_last <= 3))
        && (gram_tready || prior_tready)) begin
      report_error($sformatf("gram_tready %b prior_tready %b %0d cycles after the reset pulse began", gram_tready,
                             prior_tready, cycle - pulse_first + 1));
    end

    // Drop an output packet that a reset cut
    if (rst_n && cycle == pulse_last + 1 && directed_length != 0) begin
      $display("tb: %s: output packet with header %h cut by the reset after %0d beats", test_name,
               directed_beats[0], directed_length);
      directed_length = 0;
    end

    // Check for unknown output bits
    if ($isunknown({gram_tready, prior_tready, dmap_tvalid, dmap_tlast}) || (dmap_tvalid && $isunknown(dmap_tdata))) begin
      report_error($sformatf("unknown output bit: gram_tready %b prior_tready %b dmap_tvalid %b dmap_tlast %b",
                             gram_tready, prior_tready, dmap_tvalid, dmap_tlast));
    end

    // Collect output beats
    if (dmap_tvalid && dmap_tready) begin
      if (directed_length == 0) begin
        directed_header_cycle = cycle;
      end
      directed_beats[directed_length] = dmap_tdata;
      directed_length++;
      if (dmap_tlast) begin
        check_directed_packet();
        directed_length = 0;
      end else if (directed_length >= 7) begin
        report_error($sformatf("output packet with header %h has no tlast by beat 7", directed_beats[0]));
        directed_length = 0;
      end
    end
  endtask

  // Start a directed test from a reset
  task automatic start_directed();
    case_name = test_name;
    abort_timing_check = 1'b0;
    prior_cut_beats = 0;
    hold_round_beats = 1'b0;
    pair_spacing_check = 1'b0;
    window_armed = 1'b0;
    scramble_reserved = 1'b0;
    gram_gap_percent = 0;
    prior_gap_percent = 0;
    dmap_stall_percent = 0;
    gram_pause_index = -1;
    reset_requested = 1'b1;
    wait (reset_started);
    wait (!reset_started);
    for (int t = 0; t < 256; t++) begin
      tag_slot[t] = -1;
      abort_count[t] = 0;
      result_drops_low[t] = -1;
      result_drops_high[t] = -1;
      for (int p = 0; p < 4; p++) begin
        result_count[t][p] = 0;
        result_end[t][p] = -1;
        listed_by_pass[t][p] = 0;
        expected_by_pass[t][p] = 0;
      end
    end
    next_tag = 1;
    slot_last_mask[0] = 8'h3c;
    slot_last_mask[1] = 8'ha5;
    busy_included = 0;
    busy_excluded = 0;
    reset_sent = 0;
    reset_lost = 0;
    pulse_low = 1'b0;
    pulse_first = -1;
    pulse_last = -1;
    directed_length = 0;
    directed_active = 1'b1;
    restart_directed();
    wait_cycles(4);
  endtask

  // Empty the streams and the drop tally, after a reset
  task automatic restart_directed();
    gram_count = 0;
    gram_next = 0;
    prior_count = 0;
    prior_next = 0;
    gram_build_offset = 0;
    prior_build_offset = 0;
    gram_running = 1'b1;
    prior_running = 1'b1;
    prior_paused = 1'b0;
    drops_total = 0;
    drops_ceiling = 0;
    directed_last_drops = 0;
  endtask

  // Wait until both drivers are idle, then reuse the stream arrays from the start
  task automatic clear_streams();
    int deadline;

    deadline = cycle + 4000;
    while ((gram_next < gram_count || prior_next < prior_count || gram_tvalid || prior_tvalid) && cycle < deadline) begin
      @(sampled);
    end
    if (cycle >= deadline) begin
      report_error($sformatf("streams still busy at gram beat %0d of %0d and prior beat %0d of %0d", gram_next,
                             gram_count, prior_next, prior_count));
      finish_run();
    end
    gram_count = 0;
    gram_next = 0;
    prior_count = 0;
    prior_next = 0;
    gram_build_offset = 0;
    prior_build_offset = 0;
  endtask

  // Take a fresh tag for a batch in a slot
  // Each batch gets the complement of the mask of the slot's batch before it, also across a reset, so that a bit
  // left from that batch shows in any header.
  function automatic int new_tag(int slot);
    int tag;

    tag = next_tag;
    next_tag = next_tag == 255 ? 1 : next_tag + 1;
    tag_slot[tag] = slot;
    tag_mask[tag] = ~slot_last_mask[slot];
    slot_last_mask[slot] = tag_mask[tag];
    abort_count[tag] = 0;
    result_drops_low[tag] = -1;
    result_drops_high[tag] = -1;
    for (int p = 0; p < 4; p++) begin
      result_count[tag][p] = 0;
      result_end[tag][p] = -1;
    end
    return tag;
  endfunction

  // Append beats to the streams, each with its gate
  function automatic int add_gram(logic [63:0] word, bit last, bit gate);
    int index;

    index = gram_count;
    gram_beats[index] = {3'b000, last, word};
    gram_offset[index] = gram_build_offset;
    gram_type[index] = gram_build_offset == 0 ? word[63:60] : gram_type[index - 1];
    gram_gate[index] = gate;
    gram_moved_at[index] = -1;
    gram_build_offset = last ? 0 : gram_build_offset + 1;
    gram_count++;
    return index;
  endfunction

  function automatic int add_prior(logic [63:0] word, bit last, bit gate);
    int index;

    index = prior_count;
    prior_beats[index] = {3'b000, last, word};
    prior_offset[index] = prior_build_offset;
    prior_gate[index] = gate;
    prior_cut[index] = 1'b0;
    prior_moved_at[index] = -1;
    prior_build_offset = last ? 0 : prior_build_offset + 1;
    prior_count++;
    return index;
  endfunction

  // Configuration with N0 1/16 and the tag's mask; returns the index of its last beat
  function automatic int add_config(int slot, int tag, int timeout, int rbs, int iterations, int passes, bit gate);
    void'(add_gram({TYPE_CFG, 3'b000, 1'(slot), 56'd0}, 1'b0, 1'b0));
    return add_gram({8'd0, 8'(timeout), 6'd0, 2'(passes), 1'b0, 3'(rbs), 1'b0, 3'(iterations), tag_mask[tag], 16'h0100,
                     8'(tag)}, 1'b1, gate);
  endfunction

  // Gram packet of the identity matrix, or matched-filter packet of a constant y
  function automatic logic [63:0] load_word(logic [3:0] packet_type, int beat);
    int row;

    if (packet_type == TYPE_MF) begin
      return 64'h0000_0100_0000_0100;
    end
    row = (beat % 32) / 4;
    if (row / 2 != beat % 4) begin
      return 64'd0;
    end
    return row % 2 == 0 ? 64'h0000_0000_0000_1000 : 64'h0000_1000_0000_0000;
  endfunction

  // Load packet of the given number of data beats, with the gate on its last beat; returns the index of that beat
  function automatic int add_load_packet(logic [3:0] packet_type, int slot, int rb, int beats, bit gate);
    int index;

    index = add_gram({packet_type, 3'b000, 1'(slot), 6'd0, 2'(rb), 48'd0}, beats == 0, beats == 0 && gate);
    for (int b = 0; b < beats; b++) begin
      index = add_gram(load_word(packet_type, b), b == beats - 1, b == beats - 1 && gate);
    end
    return index;
  endfunction

  // Whole load of a batch with RBS resource blocks, Gram packets last
  function automatic int add_load(int slot, int rbs);
    int index;

    for (int rb = 0; rb < rbs; rb++) begin
      index = add_load_packet(TYPE_MF, slot, rb, 48, 1'b0);
    end
    for (int rb = 0; rb < rbs; rb++) begin
      index = add_load_packet(TYPE_GRAM, slot, rb, 32, 1'b0);
    end
    return index;
  endfunction

  // Prior packet with no information (m = 0, v = 1.0), gated at its header and at its last beat as asked
  function automatic int add_prior_packet(int tag, int pass, int beats, bit gate_header, bit gate_last);
    int index;

    index = add_prior({TYPE_PRIOR, 4'd0, 8'(tag), 2'(pass), 46'd0}, beats == 0, gate_header || (beats == 0 && gate_last));
    for (int b = 0; b < beats; b++) begin
      index = add_prior(b % 3 == 2 ? 64'h8080_8080_8080_8080 : 64'd0, b == beats - 1, b == beats - 1 && gate_last);
    end
    return index;
  endfunction

  // Wait for a cycle, or fail when it has passed
  task automatic wait_until(int target, string what);
    if (cycle >= target) begin
      report_error($sformatf("%s: cycle %0d has passed", what, target));
      return;
    end
    while (cycle < target) begin
      @(sampled);
    end
  endtask

  // Open a gate, which lets the driver offer the beat at the next falling edge, so that it is taken at the next
  // rising edge
  task automatic open_gate(bit prior_stream, int index);
    if (prior_stream) begin
      if (prior_next != index || prior_tvalid) begin
        report_error($sformatf("prior stream at beat %0d, not at gated beat %0d", prior_next, index));
      end
      prior_gate[index] = 1'b0;
    end else begin
      if (gram_next != index || gram_tvalid) begin
        report_error($sformatf("gram stream at beat %0d, not at gated beat %0d", gram_next, index));
      end
      gram_gate[index] = 1'b0;
    end
  endtask

  // Wait until a stream stands at its gated beat
  task automatic reach_gate(bit prior_stream, int index);
    int deadline;

    deadline = cycle + 2000;
    while ((prior_stream ? (prior_next != index || prior_tvalid) : (gram_next != index || gram_tvalid))
           && cycle < deadline) begin
      @(sampled);
    end
  endtask

  task automatic send_at(bit prior_stream, int index, int target, string what);
    reach_gate(prior_stream, index);
    wait_until(target - 1, what);
    open_gate(prior_stream, index);
  endtask

  // Check the cycle in which a timed beat was taken
  task automatic check_taken(bit prior_stream, int index, int target, string what);
    int moved;

    while ((prior_stream ? prior_moved_at[index] : gram_moved_at[index]) < 0 && cycle < target + 8) begin
      @(sampled);
    end
    moved = prior_stream ? prior_moved_at[index] : gram_moved_at[index];
    if (moved != target) begin
      report_error($sformatf("%s: beat taken in cycle %0d, planned for %0d", what, moved, target));
    end
  endtask

  // Wait for a number of results of a pass; returns the cycle of the last beat of the last one
  task automatic wait_results(int tag, int pass, int count, int limit, output int last_beat);
    int deadline;

    deadline = cycle + limit;
    while (result_count[tag][pass] < count && cycle < deadline) begin
      @(sampled);
    end
    if (result_count[tag][pass] < count) begin
      report_error($sformatf("tag %02h pass %0d: %0d of %0d results by cycle %0d", tag, pass, result_count[tag][pass],
                             count, cycle));
      finish_run();
    end
    last_beat = result_end[tag][pass];
  endtask

  // Wait for an abort packet and check CAUSE, pass and DROPS
  task automatic check_abort(int tag, int pass, int cause, int drops_low, int drops_high, int deadline, string what);
    logic [63:0] header;
    int drops;

    while (abort_count[tag] == 0 && cycle < deadline) begin
      @(sampled);
    end
    if (abort_count[tag] == 0) begin
      report_error($sformatf("%s: no abort packet for tag %02h by cycle %0d", what, tag, deadline));
      return;
    end
    header = abort_header[tag];
    drops = int'(header[39:32]);
    if (int'(header[58:57]) != cause) begin
      report_error($sformatf("%s: CAUSE %0d (%s), expected %0d (%s)", what, header[58:57],
                             cause_name(int'(header[58:57])), cause, cause_name(cause)));
    end
    if (int'(header[47:46]) != pass) begin
      report_error($sformatf("%s: abort packet with pass %0d, expected %0d", what, header[47:46], pass));
    end
    if (drops < drops_low || drops > drops_high) begin
      report_error($sformatf("%s: DROPS %0d, expected %0d to %0d", what, drops, drops_low, drops_high));
    end
  endtask

  // Let the slots of a trial free, then check that no further packet came for its tags
  task automatic end_trial(int tag, int aborts, int results);
    wait_cycles(16);
    if (abort_count[tag] != aborts) begin
      report_error($sformatf("tag %02h: %0d abort packets, expected %0d", tag, abort_count[tag], aborts));
    end
    if (result_count[tag][0] + result_count[tag][1] + result_count[tag][2] != results) begin
      report_error($sformatf("tag %02h: %0d result packets, expected %0d", tag,
                             result_count[tag][0] + result_count[tag][1] + result_count[tag][2], results));
    end
  endtask

  // Load a batch of RBS 1, K 1 and PASSES 2, and return the cycle in which its pass 0 ends at the port
  task automatic run_pass_zero(int slot, int tag, int timeout, output int pass_end);
    void'(add_config(slot, tag, timeout, 1, 1, 2, 1'b0));
    void'(add_load(slot, 1));
    wait_results(tag, 0, 12, 4000, pass_end);
  endtask

  // Race a load against its timeout, with the last beat of the packet that ends it taken at X + offset. X is the
  // timer's expiry, (TIMEOUT + 1) * 1024 + 2 cycles after the configuration's last beat.
  task automatic race_load(int slot, int kind, int offset);
    int tag;
    int configured;
    int timed;
    int expiry;
    int base;
    int last_beat;
    string what;

    clear_streams();
    tag = new_tag(slot);
    base = drops_total;
    configured = add_config(slot, tag, 0, 1, 1, 1, 1'b0);
    case (kind)
      KIND_WELL: begin
        void'(add_load_packet(TYPE_MF, slot, 0, 48, 1'b0));
        timed = add_load_packet(TYPE_GRAM, slot, 0, 32, 1'b1);
      end
      KIND_HEADER: timed = add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b1);
      KIND_LONG: timed = add_load_packet(TYPE_GRAM, slot, 0, 33, 1'b1);
      KIND_BEYOND_RBS: timed = add_load_packet(TYPE_MF, slot, 1, 48, 1'b1);
      default: begin
        timed = add_load_packet(TYPE_GRAM, slot, 0, 32, 1'b0);
        timed -= 32;
        gram_gate[timed] = 1'b1;
      end
    endcase
    while (gram_moved_at[configured] < 0) begin
      @(sampled);
    end
    expiry = gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
    what = $sformatf("load race, slot %0d tag %02h, %s packet at %s", slot, tag, kind_name(kind),
                     offset_name(offset));
    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
    if (kind != KIND_WELL) begin
      drops_ceiling = base + 1;
    end
    send_at(1'b0, timed, expiry + offset, what);
    check_taken(1'b0, timed, expiry + offset, what);

    // Judge the outcome by the Timeout races table
    if (kind == KIND_WELL && offset <= -3) begin
      wait_results(tag, 0, 12, 4000, last_beat);
      if (result_drops_low[tag] != base || result_drops_high[tag] != base) begin
        report_error($sformatf("%s: results with DROPS %0d to %0d, expected %0d", what, result_drops_low[tag],
                               result_drops_high[tag], base));
      end
      end_trial(tag, 0, 12);
    end else if (kind == KIND_WELL) begin
      check_abort(tag, 0, 0, base, base, expiry + 200, what);
      end_trial(tag, 1, 0);
    end else if (kind == KIND_HEADER_RACE) begin
      check_abort(tag, 0, 0, base, base, expiry + 200, what);
      end_trial(tag, 1, 0);
      wait_cycles(40);
      drops_total += offset >= 0 ? 1 : 0;
    end else if (offset <= -2) begin
      check_abort(tag, 0, 1, base + 1, base + 1, expiry + 200, what);
      end_trial(tag, 1, 0);
      drops_total++;
    end else begin
      // The output is idle, so the abort packet enters the buffer before the drop is counted
      check_abort(tag, 0, 0, base, base, expiry + 200, what);
      end_trial(tag, 1, 0);
      drops_total++;
    end
    drops_ceiling = drops_total;
  endtask

  // Race the priors of pass 1 against the timeout of WAIT, which began in the cycle before the last output beat of
  // pass 0 was taken, so X is (TIMEOUT + 1) * 1024 - 2 cycles after that beat
  task automatic race_wait(int slot, int kind, int offset);
    int tag;
    int pass_end;
    int header;
    int timed;
    int expiry;
    int base;
    int last_beat;
    string what;

    clear_streams();
    tag = new_tag(slot);
    base = drops_total;
    case (kind)
      KIND_WELL: timed = add_prior_packet(tag, 1, 36, 1'b1, 1'b1);
      KIND_HEADER: timed = add_prior_packet(tag, 1, 0, 1'b1, 1'b1);
      KIND_LONG: timed = add_prior_packet(tag, 1, 37, 1'b1, 1'b1);
      default: timed = add_prior_packet(tag, 1, 36, 1'b1, 1'b0);
    endcase
    header = prior_count - 1 - (kind == KIND_HEADER ? 0 : kind == KIND_LONG ? 37 : 36);
    if (kind == KIND_HEADER_RACE) begin
      timed = header;
    end
    run_pass_zero(slot, tag, 0, pass_end);
    expiry = pass_end + TIMEOUT_CYCLES - 2;
    what = $sformatf("priors race, slot %0d tag %02h, %s packet at %s", slot, tag, kind_name(kind),
                     offset_name(offset));
    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
    if (kind != KIND_WELL) begin
      drops_ceiling = base + 1;
    end

    // Start the packet at once, unless its header is the timed beat
    if (timed != header) begin
      wait_cycles(1);
      open_gate(1'b1, header);
    end
    send_at(1'b1, timed, expiry + offset, what);
    check_taken(1'b1, timed, expiry + offset, what);

    // Judge the outcome by the Timeout races table
    if (kind == KIND_WELL && offset <= -3) begin
      wait_results(tag, 1, 12, 4000, last_beat);
      end_trial(tag, 0, 24);
    end else if (kind == KIND_WELL) begin
      check_abort(tag, 1, 2, base, base, expiry + 200, what);
      end_trial(tag, 1, 12);
    end else if (kind == KIND_HEADER_RACE) begin
      check_abort(tag, 1, 2, base, base, expiry + 200, what);
      end_trial(tag, 1, 12);
      wait_cycles(40);
      drops_total += offset >= 0 ? 1 : 0;
    end else if (offset <= -2) begin
      check_abort(tag, 1, 3, base + 1, base + 1, expiry + 200, what);
      end_trial(tag, 1, 12);
      drops_total++;
    end else begin
      check_abort(tag, 1, 2, base, base, expiry + 200, what);
      end_trial(tag, 1, 12);
      drops_total++;
    end
    drops_ceiling = drops_total;
  endtask

  // Abort both slots in one cycle, one on its timeout and the other on a header-only packet whose last beat is
  // taken in X - 2, or both on header-only packets taken in the same cycle. Slot 0's abort packet must come first.
  task automatic race_both(int packet_slot, int packet_state, int timer_state, bit two_packets);
    int timer_slot;
    int packet_tag;
    int timer_tag;
    int configured;
    int timed;
    int second;
    int pass_end;
    int expiry;
    int base;
    int packet_pass;
    int timer_pass;
    int drops;
    string what;

    clear_streams();
    timer_slot = 1 - packet_slot;
    packet_tag = new_tag(packet_slot);
    timer_tag = new_tag(timer_slot);
    base = drops_total;
    packet_pass = packet_state == STATE_WAIT ? 1 : 0;
    timer_pass = timer_state == STATE_WAIT ? 1 : 0;
    what = two_packets
      ? $sformatf("both slots on packets, slot %0d in %s and slot %0d in %s", packet_slot,
                  packet_state == STATE_WAIT ? "WAIT" : "LOAD", timer_slot, timer_state == STATE_WAIT ? "WAIT" : "LOAD")
      : $sformatf("both slots in one cycle, slot %0d on a packet in %s, slot %0d on its timeout in %s", packet_slot,
                  packet_state == STATE_WAIT ? "WAIT" : "LOAD", timer_slot, timer_state == STATE_WAIT ? "WAIT" : "LOAD");
    $display("tb: %s: %s, tags %02h and %02h", test_name, what, packet_tag, timer_tag);

    // Build the streams: batches that wait run their pass 0 first, the packet slot's first
    if (packet_state == STATE_WAIT) begin
      void'(add_config(packet_slot, packet_tag, 3, 1, 1, 2, 1'b0));
      void'(add_load(packet_slot, 1));
      timed = add_prior_packet(packet_tag, 1, 0, 1'b1, 1'b1);
    end
    if (timer_state == STATE_WAIT) begin
      void'(add_config(timer_slot, timer_tag, two_packets ? 3 : 0, 1, 1, 2, 1'b0));
      void'(add_load(timer_slot, 1));
      if (two_packets) begin
        second = add_prior_packet(timer_tag, 1, 0, 1'b1, 1'b1);
      end
    end
    if (packet_state == STATE_LOAD) begin
      void'(add_config(packet_slot, packet_tag, 3, 1, 1, 1, 1'b0));
    end
    if (timer_state == STATE_LOAD) begin
      configured = add_config(timer_slot, timer_tag, two_packets ? 3 : 0, 1, 1, 1, 1'b1);
    end
    if (packet_state == STATE_LOAD) begin
      timed = add_load_packet(TYPE_GRAM, packet_slot, 0, 0, 1'b1);
    end
    if (timer_state == STATE_LOAD && two_packets) begin
      second = add_load_packet(TYPE_GRAM, timer_slot, 0, 0, 1'b1);
    end

    // Find X of the timer slot
    if (packet_state == STATE_WAIT) begin
      wait_results(packet_tag, 0, 12, 4000, pass_end);
    end
    if (timer_state == STATE_WAIT) begin
      wait_results(timer_tag, 0, 12, 4000, pass_end);
      expiry = pass_end + TIMEOUT_CYCLES - 2;
    end else begin
      reach_gate(1'b0, configured);
      open_gate(1'b0, configured);
      check_taken(1'b0, configured, cycle + 1, what);
      expiry = gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
    end
    if (two_packets) begin
      expiry = cycle + 40;
    end

    // Take the packets' last beats in X - 2, where they end their slots together with the timer
    drops_ceiling = base + (two_packets ? 2 : 1);
    wait_until(expiry - 3, what);
    open_gate(packet_state == STATE_WAIT, timed);
    if (two_packets) begin
      open_gate(timer_state == STATE_WAIT, second);
    end
    check_taken(packet_state == STATE_WAIT, timed, expiry - 2, what);
    if (two_packets) begin
      check_taken(timer_state == STATE_WAIT, second, expiry - 2, what);
    end
    drops = base + (two_packets ? 2 : 1);
    check_abort(packet_tag, packet_pass, packet_state == STATE_WAIT ? 3 : 1, drops, drops, expiry + 200, what);
    check_abort(timer_tag, timer_pass, timer_state == STATE_WAIT ? (two_packets ? 3 : 2) : (two_packets ? 1 : 0),
                drops, drops, expiry + 200, what);
    if (abort_cycle[timer_slot == 0 ? timer_tag : packet_tag] >= abort_cycle[timer_slot == 0 ? packet_tag : timer_tag]) begin
      report_error($sformatf("%s: slot 1's abort packet came first", what));
    end
    end_trial(packet_tag, 1, packet_pass * 12);
    end_trial(timer_tag, 1, timer_pass * 12);
    drops_total = drops;
    drops_ceiling = drops_total;
  endtask

  // Abort one slot on its load timeout while the other slot's pass writes results, with a header-only packet taken
  // in X - 1. Each abort is placed a few cycles from the header of a result, so that some meet its write and enter
  // the output buffer after the drop is counted.
  task automatic race_busy(int runner_slot, int first_offset);
    int runner;
    int pass_end;
    int period;
    int offset;
    int loader_slot;
    int tag;
    int configured;
    int timed;
    int latest;
    int expiry;
    int base;
    int drops;
    string what;

    clear_streams();
    runner = new_tag(runner_slot);
    loader_slot = 1 - runner_slot;
    period = 64 * (4 + 1);
    void'(add_config(runner_slot, runner, 3, 4, 4, 1, 1'b0));
    void'(add_load(runner_slot, 4));
    wait_results(runner, 0, 1, 4000, pass_end);
    $display("tb: %s: tag %02h runs 48 subcarriers in slot %0d, one pair each %0d cycles", test_name, runner,
             runner_slot, period);

    for (int trial = 0; trial < 4; trial++) begin
      offset = first_offset + 2 * trial;
      base = drops_total;
      tag = new_tag(loader_slot);
      configured = add_config(loader_slot, tag, 0, 1, 1, 1, 1'b1);
      timed = add_load_packet(TYPE_GRAM, loader_slot, 0, 0, 1'b1);

      // Place X on a pair's header, from the latest pair seen at the port
      latest = result_count[runner][0] - 1;
      latest -= latest % 2;
      expiry = result_header_cycle[runner][0][latest] + offset;
      while (expiry - TIMEOUT_CYCLES - 2 < cycle + 4) begin
        expiry += period;
      end
      what = $sformatf("busy output, slot %0d tag %02h on its timeout %0d cycles from a result header", loader_slot,
                       tag, offset);
      $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
      send_at(1'b0, configured, expiry - TIMEOUT_CYCLES - 2, what);
      check_taken(1'b0, configured, expiry - TIMEOUT_CYCLES - 2, what);
      drops_ceiling = base + 1;
      send_at(1'b0, timed, expiry - 1, what);
      check_taken(1'b0, timed, expiry - 1, what);
      check_abort(tag, 0, 0, base, base + 1, expiry + 200, what);
      drops = int'(abort_header[tag][39:32]);
      if (drops == base) begin
        busy_excluded++;
      end else begin
        busy_included++;
      end
      end_trial(tag, 1, 0);
      drops_total++;
      drops_ceiling = drops_total;
    end

    // Check the other slot's pass, around which the aborts came
    wait_results(runner, 0, 48, 8000, pass_end);
    end_trial(runner, 0, 48);
  endtask

  // Hold a prior header while its batch runs pass 0, so that the other slot's priors behind it wait and time out
  task automatic held_prior_timeout(int waiting_slot);
    int runner;
    int waiting;
    int pass_end;
    int expiry;
    int held;
    int behind;
    int base;
    int last_beat;
    string what;

    clear_streams();
    waiting = new_tag(waiting_slot);
    runner = new_tag(1 - waiting_slot);
    base = drops_total;
    void'(add_config(waiting_slot, waiting, 0, 1, 1, 2, 1'b0));
    void'(add_load(waiting_slot, 1));
    void'(add_config(1 - waiting_slot, runner, 3, 3, 1, 2, 1'b0));
    void'(add_load(1 - waiting_slot, 3));
    held = add_prior_packet(runner, 1, 0, 1'b1, 1'b1);
    behind = add_prior_packet(waiting, 1, 36, 1'b0, 1'b0) - 36;
    what = $sformatf("held prior header, slot %0d tag %02h behind tag %02h", waiting_slot, waiting, runner);

    wait_results(waiting, 0, 12, 4000, pass_end);
    expiry = pass_end + TIMEOUT_CYCLES - 2;
    wait_results(runner, 0, 1, 4000, last_beat);
    reach_gate(1'b1, held);
    open_gate(1'b1, held);
    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
    drops_ceiling = base + 2;
    check_abort(waiting, 1, 2, base, base, expiry + 200, what);
    if (abort_cycle[waiting] <= expiry || result_count[runner][0] == 36) begin
      report_error($sformatf("%s: abort packet at cycle %0d, with %0d results of tag %02h", what, abort_cycle[waiting],
                             result_count[runner][0], runner));
    end
    wait_results(runner, 0, 36, 5000, last_beat);
    check_abort(runner, 1, 3, base + 1, base + 1, last_beat + 200, what);
    end_trial(waiting, 1, 12);
    end_trial(runner, 1, 36);
    wait_cycles(60);
    if (prior_moved_at[behind + 1] <= expiry) begin
      report_error($sformatf("%s: the waiting slot's priors moved on in cycle %0d, before X", what,
                             prior_moved_at[behind + 1]));
    end
    drops_total += 2;
    drops_ceiling = drops_total;
  endtask

  task automatic run_abort_race();
    int first;
    int trial;

    first = cycle;
    start_directed();
    $display("tb: %s: races of each packet kind in LOAD and WAIT, last beats in X - 3 to X + 1", test_name);
    trial = 0;
    for (int kind = KIND_WELL; kind <= KIND_HEADER_RACE; kind++) begin
      for (int offset = kind == KIND_HEADER_RACE ? -2 : -3; offset <= 1; offset++) begin
        race_load(trial % 2, kind, offset);
        trial++;
      end
    end
    for (int kind = KIND_WELL; kind <= KIND_HEADER_RACE; kind++) begin
      if (kind == KIND_BEYOND_RBS) begin
        continue;
      end
      for (int offset = kind == KIND_HEADER_RACE ? -2 : -3; offset <= 1; offset++) begin
        race_wait(trial % 2, kind, offset);
        trial++;
      end
    end

    // Both slots in one cycle, with every pair of states
    race_both(0, STATE_LOAD, STATE_LOAD, 1'b0);
    race_both(1, STATE_LOAD, STATE_LOAD, 1'b0);
    race_both(0, STATE_WAIT, STATE_LOAD, 1'b0);
    race_both(1, STATE_LOAD, STATE_WAIT, 1'b0);
    race_both(1, STATE_WAIT, STATE_WAIT, 1'b0);
    race_both(0, STATE_WAIT, STATE_WAIT, 1'b0);
    race_both(0, STATE_LOAD, STATE_WAIT, 1'b1);
    race_both(1, STATE_LOAD, STATE_WAIT, 1'b1);

    // Aborts while the other slot runs
    race_busy(1, -6);
    race_busy(0, -5);
    $display("tb: %s: busy output, %0d abort packets counted the late drop and %0d did not", test_name,
             busy_included, busy_excluded);
    if (busy_included == 0 || busy_excluded == 0) begin
      report_error("busy output: the aborts did not both meet and miss a result's write");
    end
    held_prior_timeout(0);
    held_prior_timeout(1);
    $display("tb: %s: %0d races, 8 double aborts, 8 busy and 2 held in %0d cycles, DROPS %0d", test_name, trial,
             cycle - first, drops_total);
  endtask

  // Abort a slot near a reset pulse. The abort comes in cycle X of a timeout, or in the second cycle after the last
  // beat of a header-only packet, and the pulse is placed so that this is its cycle "place" (cycle 1 is the first
  // edge that samples rst_n low). The packet is held on the port, or in the buffer behind the other slot's abort
  // packet, by dmap_tready low.
  task automatic reset_trial(int slot, int state, int kind, int place, int hold);
    int tag;
    int other;
    int configured;
    int timed;
    int other_timed;
    int pass_end;
    int abort_at;
    int first_edge;
    int base;
    string what;

    clear_streams();
    tag = new_tag(slot);
    other = hold == HOLD_BUFFER ? new_tag(1 - slot) : 0;
    base = drops_total;

    // Build the streams; the other slot's packet goes ahead of the timed one
    configured = add_config(slot, tag, 0, 1, 1, state == STATE_WAIT ? 2 : 1, 1'b0);
    if (state == STATE_WAIT) begin
      void'(add_load(slot, 1));
    end
    if (hold == HOLD_BUFFER) begin
      void'(add_config(1 - slot, other, 3, 1, 1, 1, 1'b0));
      other_timed = add_load_packet(TYPE_GRAM, 1 - slot, 0, 0, 1'b1);
    end
    if (kind == KIND_HEADER) begin
      timed = state == STATE_WAIT ? add_prior_packet(tag, 1, 0, 1'b1, 1'b1) : add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b1);
    end

    // Find the abort cycle
    if (state == STATE_WAIT) begin
      wait_results(tag, 0, 12, 4000, pass_end);
      abort_at = kind == KIND_HEADER ? pass_end + 50 : pass_end + TIMEOUT_CYCLES - 2;
    end else begin
      while (gram_moved_at[configured] < 0) begin
        @(sampled);
      end
      abort_at = kind == KIND_HEADER ? cycle + 50 : gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
    end
    first_edge = abort_at - place + 1;
    what = $sformatf("slot %0d tag %02h in %s aborts in cycle %0d of the reset pulse", slot, tag,
                     state == STATE_WAIT ? "WAIT" : "LOAD", place);
    what = {what, kind == KIND_HEADER ? " on a header-only packet" : " on its timer"};
    if (hold == HOLD_PORT) begin
      what = {what, ", held on the port"};
    end
    if (hold == HOLD_BUFFER) begin
      what = {what, ", held in the buffer"};
    end
    $display("tb: %s: %s", test_name, what);
    drops_ceiling = base + (kind == KIND_HEADER ? 1 : 0) + (hold == HOLD_BUFFER ? 1 : 0);

    // Hold dmap_tready low from before the aborts to after the pulse
    if (hold != HOLD_NONE) begin
      wait_until(abort_at - 30, what);
      dmap_hold = first_edge + RESET_CYCLES + 8 - cycle;
    end
    if (hold == HOLD_BUFFER) begin
      reach_gate(1'b0, other_timed);
      wait_until(abort_at - 24, what);
      open_gate(1'b0, other_timed);
    end

    // Take the last beat and start the pulse at their cycles; at place 3 both come at one falling edge
    for (int step = 0; step < 2; step++) begin
      if (kind == KIND_HEADER && (step == 0) == (abort_at - 3 <= first_edge - 1)) begin
        reach_gate(state == STATE_WAIT, timed);
        wait_until(abort_at - 3, what);
        open_gate(state == STATE_WAIT, timed);
      end
      if ((step == 1) == (abort_at - 3 <= first_edge - 1)) begin
        if (cycle < first_edge - 1) begin
          wait_until(first_edge - 1, what);
        end
        reset_requested = 1'b1;
      end
    end
    if (kind == KIND_HEADER) begin
      check_taken(state == STATE_WAIT, timed, abort_at - 2, what);
    end
    wait (reset_started);
    wait (!reset_started);
    if (pulse_first != first_edge) begin
      report_error($sformatf("%s: reset pulse began in cycle %0d, planned for %0d", what, pulse_first, first_edge));
    end

    // Judge the abort packet by the Reset section
    wait_cycles(8);
    if (hold == HOLD_BUFFER && abort_count[other] != 0) begin
      report_error($sformatf("%s: the abort packet held on the port came after the reset", what));
    end
    if (abort_count[tag] == 0) begin
      reset_lost++;
      $display("tb: %s: abort packet of tag %02h lost", test_name, tag);
    end else if (place >= 1 || hold != HOLD_NONE) begin
      report_error($sformatf("%s: abort packet sent in cycle %0d", what, abort_cycle[tag]));
    end else begin
      reset_sent++;
      check_abort(tag, state == STATE_WAIT ? 1 : 0, state == STATE_WAIT ? (kind == KIND_HEADER ? 3 : 2) :
                  (kind == KIND_HEADER ? 1 : 0), base + (kind == KIND_HEADER ? 1 : 0), base + (kind == KIND_HEADER ? 1 : 0),
                  cycle, what);
      if (abort_cycle[tag] > first_edge + 2) begin
        report_error($sformatf("%s: abort packet taken in cycle %0d of the pulse", what, abort_cycle[tag] - first_edge + 1));
      end
    end
    restart_directed();
  endtask

  // Abort each slot after the last reset, with a cause that its register did not hold before it
  task automatic abort_after_reset(int slot, int state);
    int tag;
    int timed;
    int pass_end;
    string what;

    clear_streams();
    tag = new_tag(slot);
    what = $sformatf("slot %0d tag %02h after the reset", slot, tag);
    if (state == STATE_WAIT) begin
      timed = add_prior_packet(tag, 1, 0, 1'b1, 1'b1);
      run_pass_zero(slot, tag, 0, pass_end);
      drops_ceiling = drops_total + 1;
      open_gate(1'b1, timed);
      check_abort(tag, 1, 3, drops_total + 1, drops_total + 1, cycle + 200, what);
      end_trial(tag, 1, 12);
    end else begin
      void'(add_config(slot, tag, 0, 1, 1, 1, 1'b0));
      drops_ceiling = drops_total + 1;
      void'(add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b0));
      check_abort(tag, 0, 1, drops_total + 1, drops_total + 1, cycle + 200, what);
      end_trial(tag, 1, 0);
    end
    drops_total++;
  endtask

  task automatic run_abort_reset();
    int first;
    int trial;
    int hold;

    first = cycle;
    start_directed();
    $display("tb: %s: aborts in cycles -2 to 5 of a reset pulse, in LOAD and WAIT", test_name);
    trial = 0;

    // Header-only packets end the slot at once, so they serve the places where their last beat comes before the
    // pulse or in its first cycle. Timeouts serve the rest.
    for (int place = -2; place <= 3; place++) begin
      for (int state = STATE_LOAD; state <= STATE_WAIT; state++) begin
        reset_trial((place + state + 2) % 2, state, KIND_HEADER, place, HOLD_NONE);
        trial++;
        if (place <= 0) begin
          reset_trial((place + state + 3) % 2, state, KIND_HEADER, place,
                      (place + state) % 2 == 0 ? HOLD_PORT : HOLD_BUFFER);
          trial++;
        end
      end
    end
    for (int place = -1; place <= 5; place++) begin
      for (int state = STATE_LOAD; state <= STATE_WAIT; state++) begin
        if (place >= 4 || (place + state) % 2 != 0) begin
          reset_trial(trial % 2, state, KIND_TIMEOUT, place, (place + 1) % 3);
          trial++;
        end
      end
    end
    abort_after_reset(0, STATE_WAIT);
    abort_after_reset(1, STATE_LOAD);
    abort_after_reset(0, STATE_LOAD);
    abort_after_reset(1, STATE_WAIT);
    $display("tb: %s: %0d trials in %0d cycles, %0d abort packets sent and %0d lost", test_name, trial, cycle - first,
             reset_sent, reset_lost);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Offer a junk beat on both inputs through the first reset, which no port may take once the reset has
    // reached it
    gram_tvalid = 1'b1;
    gram_tdata = '1;
    gram_tlast = 1'b1;
    prior_tvalid = 1'b1;
    prior_tdata = '1;
    prior_tlast = 1'b1;
    dmap_tready = 1'b1;

    errors = 0;
    cycle = 0;
    reset_countdown = RESET_CYCLES - 1;
    reset_requested = 1'b0;
    reset_started = 1'b1;
    restart_pending = 1'b0;
    streams_frozen = 1'b1;
    monitor_active = 1'b0;
    gram_running = 1'b0;
    prior_running = 1'b0;
    gram_next = 0;
    prior_next = 0;
    gram_count = 0;
    prior_count = 0;
    gram_moved = 1'b0;
    prior_moved = 1'b0;
    dmap_moved = 1'b0;
    gram_gap_percent = 0;
    gram_pause_index = -1;
    junk_remaining = 0;
    scramble_reserved = 1'b0;
    prior_gap_percent = 0;
    dmap_stall_percent = 0;
    dmap_hold = 0;
    reset_edge = -1;
    reset_released = -1;
    trigger_stream = 0;
    trigger_type = '0;
    trigger_beat = 0;
    trigger_all_streams = 1'b0;
    trigger_skip = 0;
    packet_length = 0;
    packet_cycle = 0;
    packets_checked = 0;
    expect_packets = 0;
    expect_remaining = 0;
    last_drops = 0;
    drops_base = 0;
    batches_started = 0;
    final_drops = 0;
    dmap_previous = '0;
    dmap_was_waiting = 1'b0;
    pair_spacing_check = 1'b0;
    last_pair_cycle = -1;
    last_pair_iterations = 0;
    last_activity = 0;
    window_armed = 1'b0;
    window_pass = 0;
    window_subcarrier = 0;
    window_cycles = 0;
    idle_window = 1'b0;
    abort_timing_check = 1'b0;
    hold_round_beats = 1'b0;
    prior_cut_beats = 0;
    prior_paused = 1'b0;
    cuts_planned = 0;
    cuts_made = 0;
    beats_taken = 0;
    unknown_cycles = 0;
    directed_active = 1'b0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    start_case_name = "sigma";
    void'($value$plusargs("case=%s", start_case_name));
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    $display("tb: %s: seed %0d", test_name, seed);

    case (test_name)
      "workload": run_free("workload", 1'b1);
      "halfload": run_free("halfload", 1'b1);
      "idle": run_idle();
      "backpressure": run_backpressure();
      "sigma": begin
        run_free(test_name, 1'b0);
        run_next("weak_channel", 1'b0);
        run_next("small_diagonal", 1'b0);
      end
      "malformed": begin
        run_free(test_name, 1'b0);
        run_next("drops", 1'b0);
        run_next("load_abort", 1'b0);
        run_next("abort_causes", 1'b0);
        run_next("mask_aborts", 1'b0);
      end
      "limits": begin
        junk_remaining = 300;
        $display("tb: limits: 300 one-beat packets of type f go ahead of the case");
        run_free(test_name, 1'b0);
        run_next("gapless", 1'b1);
        run_next("mask_change", 1'b1);
        run_next("mask_slots", 1'b0);
      end
      "timeout": begin
        abort_timing_check = 1'b1;
        run_free(test_name, 1'b0);

        // Cut each aborted batch's priors after data beat 0, so that the batch times out while they stream
        prior_cut_beats = 2;
        run_next("stale_priors", 1'b0);
        prior_cut_beats = 0;
        abort_timing_check = 1'b0;
        run_tie();
      end
      "reset": run_reset();
      "reset_offsets": run_reset_offsets();
      "random_start": run_free(start_case_name, 1'b0);
      "abort_race": run_abort_race();
      "abort_reset": run_abort_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Run a directed test after the first one, so that the bench keeps to its number of runs
    if ($value$plusargs("then=%s", next_test)) begin
      test_name = next_test;
      case (next_test)
        "abort_race": run_abort_race();
        "abort_reset": run_abort_reset();
        default: report_error($sformatf("unknown test %s after +then", next_test));
      endcase
    end
    finish_run();
  end

endmodule
