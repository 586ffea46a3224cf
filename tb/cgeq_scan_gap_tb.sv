// Scan shift and reset testbench

module cgeq_scan_gap_tb;

  localparam int MAX_BEATS = 256;
  localparam int MAX_PACKETS = 32;
  localparam int MAX_ERRORS = 8;
  localparam int MAX_CYCLES = 200000;
  localparam int STALL_LIMIT = 3000;
  localparam int TAIL_CYCLES = 100;
  localparam int RESET_CYCLES = 8;
  localparam int ROUNDS = 6;
  localparam real FUNCTIONAL_PERIOD_NS = 0.941;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // One batch in slot 0 with RBS 1, K 1 and PASSES 1, loaded before the first shift and after every reset
  localparam string CASE_NAME = "idle";

  // Shift length, gap length and scan_in pattern of each round
  localparam int SHIFT_LENGTH [ROUNDS] = '{50, 173, 300, 50, 173, 300};
  localparam int GAP_LENGTH [ROUNDS] = '{2, 300, 2, 300, 2, 300};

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
  string phase;
  event  sampled;

  // Case vectors
  string       case_dir;
  logic [67:0] gram_beats [MAX_BEATS];
  logic [67:0] expect_beats [MAX_BEATS];
  logic [31:0] case_counts [4];
  int          gram_count;
  int          expect_count;
  int          expect_start [MAX_PACKETS];
  int          expect_length [MAX_PACKETS];
  int          expect_packets;

  // Requests from the sequence, applied at the next falling edge
  bit          reset_wanted;
  bit          shift_wanted;
  bit          start_wanted;
  int          pattern;

  // Cycle counters
  int          pulse_cycle;
  int          after_cycle;
  int          shift_cycle;
  int          gap_cycle;
  int          last_activity;

  // Gram stream
  bit          gram_running;
  bit          gram_moved;
  int          gram_next;
  int          start_cycle;

  // Output monitor
  bit          monitor_active;
  logic [63:0] packet_beats [8];
  int          packet_length;
  int          packet_cycle;
  int          packets_checked;
  int          header_delay [MAX_PACKETS];
  int          reference_delay [MAX_PACKETS];
  bit          reference_known;
  int          stray_beats;

  // Progress and errors
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("tb: scan_gap: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "scan_gap bench failed");
    end
  endtask

  task automatic report_error(string message);
    $display("tb: scan_gap: %s: ERROR at cycle %0d: %s", phase, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Case loading
  task automatic load_case();
    string path;
    int start;

    path = $sformatf("%s/%s/", case_dir, CASE_NAME);
    for (int i = 0; i < 4; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({path, "count.hex"}, case_counts);
    gram_count = int'(case_counts[0]);
    expect_count = int'(case_counts[2]);
    if (gram_count < 2 || gram_count > MAX_BEATS || case_counts[1] != 0 || expect_count <= 0
        || expect_count > MAX_BEATS || case_counts[3] != 0) begin
      report_error($sformatf("case %s: unusable count.hex (%0d %0d %0d %0d)", CASE_NAME, case_counts[0],
                             case_counts[1], case_counts[2], case_counts[3]));
      finish_run();
    end
    $readmemh({path, "gram.hex"}, gram_beats, 0, gram_count - 1);
    $readmemh({path, "expect.hex"}, expect_beats, 0, expect_count - 1);

    // Split the expected beats into packets
    expect_packets = 0;
    start = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_beats[i][64]) begin
        if (expect_packets >= MAX_PACKETS) begin
          report_error($sformatf("case %s: more than %0d expected packets", CASE_NAME, MAX_PACKETS));
          finish_run();
        end
        expect_start[expect_packets] = start;
        expect_length[expect_packets] = i - start + 1;
        expect_packets++;
        start = i + 1;
      end
    end
    if (start != expect_count || expect_packets == 0) begin
      report_error($sformatf("case %s: expect.hex ends inside a packet", CASE_NAME));
      finish_run();
    end
    $display("tb: scan_gap: case %s loaded, %0d gram beats, %0d output packets expected", CASE_NAME, gram_count,
             expect_packets);
  endtask

  // Compare a whole output packet with the next expected one, and time its header from the start of the load
  task automatic check_packet();
    int match;
    logic [63:0] wanted;
    string label;

    if (packets_checked >= expect_packets) begin
      report_error($sformatf("output packet %h beyond the %0d expected", packet_beats[0], expect_packets));
      return;
    end
    match = packets_checked;
    label = $sformatf("packet %0d (header %h)", match, packet_beats[0]);
    if (packet_length != expect_length[match]) begin
      report_error($sformatf("%s: %0d beats, expected %0d", label, packet_length, expect_length[match]));
    end
    for (int b = 0; b < packet_length && b < expect_length[match]; b++) begin
      wanted = expect_beats[expect_start[match] + b][63:0];
      if (packet_beats[b] !== wanted) begin
        report_error($sformatf("%s: beat %0d is %h, expected %h", label, b, packet_beats[b], wanted));
      end
    end
    header_delay[match] = packet_cycle - start_cycle;
    if (reference_known && header_delay[match] != reference_delay[match]) begin
      report_error($sformatf("%s: header %0d cycles after the load began, %0d after power-up", label,
                             header_delay[match], reference_delay[match]));
    end
    packets_checked++;
  endtask

  // Scan input of each pattern in shift cycle n
  function automatic string pattern_name(int index);
    case (index)
      0: return "zeros";
      1: return "ones";
      2: return "alternating bits";
      3: return "a walking one";
      4: return "random bits";
      default: return "a count";
    endcase
  endfunction

  function automatic logic [7:0] pattern_value(int index, int n);
    case (index)
      0: return 8'h00;
      1: return 8'hff;
      2: return n[0] ? 8'haa : 8'h55;
      3: return 8'h01 << (n % 8);
      4: return 8'($urandom());
      default: return 8'(n);
    endcase
  endfunction

  // Monitor and checks at each rising edge
  always @(posedge clk) begin
    if ($realtime > 0) begin
      cycle++;
      gram_moved = gram_tvalid && gram_tready;
      if (gram_moved || (dmap_tvalid && dmap_tready)) begin
        last_activity = cycle;
      end

      // Count the cycles of the pulse, of the shift and of the gap after it
      if (!rst_n) begin
        pulse_cycle++;
        after_cycle = 0;
      end else if (pulse_cycle > 0) begin
        after_cycle++;
      end
      if (scan_en) begin
        shift_cycle++;
        gap_cycle = 0;
      end else if (rst_n) begin
        gap_cycle++;
      end

      // Check that the ports are closed from cycle 4 of the pulse to cycle 3 after it
      if ((!rst_n && pulse_cycle >= 4) || (rst_n && after_cycle >= 1 && after_cycle <= 3)) begin
        if (gram_tready !== 1'b0 || prior_tready !== 1'b0 || dmap_tvalid !== 1'b0) begin
          report_error($sformatf("port open in reset: gram_tready %b prior_tready %b dmap_tvalid %b", gram_tready,
                                 prior_tready, dmap_tvalid));
        end
      end

      // Check that scan_out is zero, since the chains do not exist in the RTL
      if (scan_out !== 8'h00) begin
        report_error($sformatf("scan_out %h in the RTL", scan_out));
      end

      // Check that no output bit is unknown in functional traffic
      if (monitor_active && rst_n && after_cycle > 0) begin
        if ($isunknown({gram_tready, prior_tready, dmap_tvalid, dmap_tlast})
            || (dmap_tvalid && $isunknown(dmap_tdata))) begin
          report_error($sformatf("unknown output bit: gram_tready %b prior_tready %b dmap_tvalid %b dmap_tlast %b",
                                 gram_tready, prior_tready, dmap_tvalid, dmap_tlast));
        end
      end

      // Collect output beats in functional traffic, and count those between a shift and its reset
      if (dmap_tvalid && dmap_tready) begin
        if (!monitor_active) begin
          stray_beats++;
        end else if (rst_n) begin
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
      end

      // Watchdogs
      if (cycle > MAX_CYCLES) begin
        report_error($sformatf("watchdog: run exceeded %0d cycles", MAX_CYCLES));
        finish_run();
      end
      if (monitor_active && packets_checked < expect_packets && cycle - last_activity > STALL_LIMIT) begin
        report_error($sformatf("no beat moved for %0d cycles, at gram beat %0d with %0d of %0d packets checked",
                               STALL_LIMIT, gram_next, packets_checked, expect_packets));
        finish_run();
      end
      -> sampled;
    end
  end

  // Drivers at each falling edge
  always @(negedge clk) begin
    if ($realtime > 0) begin

      // Apply the reset and start the load in cycle 1 after the pulse
      if (rst_n && reset_wanted) begin
        pulse_cycle = 0;
        after_cycle = 0;
      end
      rst_n = !reset_wanted;
      if (start_wanted && !reset_wanted) begin
        start_wanted = 1'b0;
        gram_running = 1'b1;
        gram_next = 0;
        gram_tvalid = 1'b0;
        gram_moved = 1'b0;
        monitor_active = 1'b1;
        packet_length = 0;
        packets_checked = 0;
        start_cycle = cycle;
        last_activity = cycle;
      end

      // Shift at the scan clock
      scan_en = shift_wanted;
      scan_in = shift_wanted ? pattern_value(pattern, shift_cycle) : 8'h00;
      period_ns = shift_wanted ? SHIFT_PERIOD_NS : FUNCTIONAL_PERIOD_NS;

      // Offer the gram beats at full rate
      if (gram_moved) begin
        gram_moved = 1'b0;
        gram_tvalid = 1'b0;
        gram_next++;
      end
      if (gram_running && !gram_tvalid && gram_next < gram_count) begin
        gram_tvalid = 1'b1;
        gram_tdata = gram_beats[gram_next][63:0];
        gram_tlast = gram_beats[gram_next][64];
      end
      if (gram_running && gram_next >= gram_count) begin
        gram_running = 1'b0;
      end
    end
  end

  // Clock, whose period the drivers change between functional and shift cycles
  initial begin
    real high_ns;
    real low_ns;

    clk = 1'b0;
    period_ns = FUNCTIONAL_PERIOD_NS;
    // verilator lint_off ZERODLY
    forever begin
      low_ns = $floor(period_ns * 500.0) / 1000.0;
      high_ns = period_ns - low_ns;
      #(low_ns * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
    // verilator lint_on ZERODLY
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  // Hold rst_n low for the minimum length, then offer the batch from cycle 1 after the pulse
  task automatic reset_and_load();
    reset_wanted = 1'b1;
    while (rst_n) begin
      @(sampled);
    end
    while (pulse_cycle < RESET_CYCLES) begin
      @(sampled);
    end
    reset_wanted = 1'b0;
    start_wanted = 1'b1;
    wait (!start_wanted);
  endtask

  // Take every result packet of the batch, then let the block idle
  task automatic run_batch();
    while (packets_checked < expect_packets || gram_running || gram_tvalid) begin
      @(sampled);
    end
    wait_cycles(TAIL_CYCLES);
    if (packet_length != 0) begin
      report_error("output packet left unfinished");
    end
    if (packets_checked != expect_packets) begin
      report_error($sformatf("%0d packets after the batch, expected %0d", packets_checked, expect_packets));
    end
    if (!reference_known) begin
      reference_delay = header_delay;
      reference_known = 1'b1;
    end
    $display("tb: scan_gap: %s: %0d packets checked, first header %0d and last %0d cycles after the load began",
             phase, packets_checked, header_delay[0], header_delay[expect_packets - 1]);
  endtask

  // Shift for a number of cycles, then idle with scan_en low for the gap
  task automatic shift_and_gap(int shift_length, int gap_length, int pattern_index);
    monitor_active = 1'b0;
    stray_beats = 0;
    pattern = pattern_index;
    shift_cycle = 0;
    shift_wanted = 1'b1;
    while (shift_cycle < shift_length) begin
      @(sampled);
    end
    shift_wanted = 1'b0;
    wait (!scan_en);
    gap_cycle = 0;
    while (gap_cycle < gap_length) begin
      @(sampled);
    end
    $display("tb: scan_gap: %s: shifted %0d cycles of %s, gap of %0d cycles, %0d output beats between them",
             phase, shift_cycle, pattern_name(pattern_index), gap_cycle, stray_beats);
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
    reset_wanted = 1'b1;
    shift_wanted = 1'b0;
    start_wanted = 1'b0;
    pattern = 0;
    pulse_cycle = 0;
    after_cycle = 0;
    shift_cycle = 0;
    gap_cycle = 0;
    last_activity = 0;
    gram_running = 1'b0;
    gram_moved = 1'b0;
    gram_next = 0;
    start_cycle = 0;
    monitor_active = 1'b0;
    packet_length = 0;
    packets_checked = 0;
    reference_known = 1'b0;
    stray_beats = 0;
    phase = "power-up";

    // Read the case from +case_dir=FOLDER, else from the sources
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    load_case();

    // Run the batch after the power-up reset, which gives the reference timing
    reset_and_load();
    $display("tb: scan_gap: power-up reset done at cycle %0d, batch offered", cycle);
    run_batch();

    // Shift, idle, reset and run the batch again in each round
    for (int r = 0; r < ROUNDS; r++) begin
      phase = $sformatf("round %0d", r + 1);
      shift_and_gap(SHIFT_LENGTH[r], GAP_LENGTH[r], r);
      reset_and_load();
      run_batch();
    end
    $display("tb: scan_gap: %0d rounds of shift, gap, reset and batch checked by cycle %0d", ROUNDS, cycle);
    finish_run();
  end

endmodule
