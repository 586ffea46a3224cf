// Damavand-CGEQ top

module cgeq #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] gram_tdata,
  input  logic        gram_tvalid,
  input  logic        gram_tlast,
  output logic        gram_tready,

  input  logic [63:0] prior_tdata,
  input  logic        prior_tvalid,
  input  logic        prior_tlast,
  output logic        prior_tready,

  output logic [63:0] dmap_tdata,
  output logic        dmap_tvalid,
  output logic        dmap_tlast,
  input  logic        dmap_tready,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Reset leaves
  localparam int RESET_INGRESS   = 0;
  localparam int RESET_SEQUENCER = 1;
  localparam int RESET_PRIOR     = 2;
  localparam int RESET_MATVEC    = 3;
  localparam int RESET_SCALAR    = 4;
  localparam int RESET_OUTPUT    = 5;

  logic       rst_next;
  logic [5:0] rst;

  // Slot status and configuration
  logic [1:0]       slot_free;
  logic [1:0]       slot_loading;
  logic [1:0]       slot_running;
  logic [1:0]       slot_waiting;
  logic [1:0][7:0]  slot_tag;
  logic [1:0][1:0]  slot_pass;
  logic [1:0][2:0]  slot_rbs;
  logic [1:0][15:0] slot_n0;
  logic [1:0][7:0]  slot_mask;
  logic [7:0]       drop_count;

  // Ingress events
  logic        config_valid;
  logic        config_slot;
  logic [47:0] config_word;
  logic [1:0]  load_complete;
  logic [1:0]  ingress_abort;
  logic        ingress_drop;

  // Ingress writes
  logic         gram_write_enable;
  logic         gram_write_slot;
  logic [6:0]   gram_write_address;
  logic [63:0]  gram_write_data;
  logic         mf_write_enable;
  logic         mf_write_grant;
  logic [7:0]   mf_write_address;
  logic [127:0] mf_write_data;

  // Prior unit events and prefetch
  logic [1:0]   priors_complete;
  logic [1:0]   prior_abort;
  logic         prior_drop;
  logic         prefetch_request;
  logic         prefetch_slot;
  logic [4:0]   prefetch_pair;
  logic [1:0]   prefetch_pass;
  logic         operands_valid;
  logic         mf_read_enable;
  logic [7:0]   mf_read_address;
  logic [127:0] mf_read_data;
  logic         warm_read_enable;
  logic         warm_read_grant;
  logic [7:0]   warm_read_address;
  logic [127:0] warm_read_data;

  // Pair hand-over
  logic                  pair_ready;
  logic                  pair_start;
  logic                  pair_slot;
  logic [1:0]            pair_rb;
  logic [2:0]            pair_iterations;
  logic [7:0]            pair_mask;
  logic [17:0]           pair_id;
  logic [1:0][7:0][31:0] pair_b;
  logic [1:0][7:0][15:0] pair_d;
  logic [1:0][7:0][31:0] pair_z0;

  // Gram reads of the lanes
  logic        gram_read_enable;
  logic        gram_read_slot;
  logic [6:0]  gram_read_address;
  logic [63:0] gram_read_data;
  logic [1:0]  gram_write_hit;
  logic [1:0]  gram_read_hit;
  logic [1:0]  gram_read_slot_delay;
  logic [63:0] gram_ram_read_data [2];

  // Results
  logic                  result_valid;
  logic [17:0]           result_id;
  logic [7:0]            result_mask;
  logic [7:0][31:0]      result_z;
  logic [7:0][15:0]      result_gram_diagonal;
  logic [7:0][15:0]      result_a_diagonal;

  // Between the lanes and the scalar unit
  logic             product_start;
  logic             product_half;
  logic             product_first;
  logic             product_last;
  logic [31:0]      lane_q;
  logic [35:0]      lane_sigma;
  logic             direction_write;
  logic             direction_half;
  logic [1:0]       direction_word;
  logic [1:0][31:0] direction_pair;
  logic             result_load;
  logic             result_load_half;

  // Output unit events
  logic         abort_valid;
  logic         abort_ready;
  logic         abort_slot;
  logic [1:0]   abort_pass;
  logic [1:0]   abort_cause;
  logic [1:0]   pass_written;
  logic [1:0]   slot_drained;
  logic         beat_released;
  logic         warm_write_enable;
  logic [7:0]   warm_write_address;
  logic [127:0] warm_write_data;

  // Refuse any lane count but two
  // The matrix-vector array always builds two lanes and its schedule assumes them.
  if (LANES != 2) begin : g_lanes_unsupported
    $error("cgeq: LANES must be 2");
  end

  // Chains are stitched in the layout
  assign scan_out = 8'h00;

  cgeq_reset_tree #(
    .BRANCHES (6)
  ) u_reset_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_next (rst_next),
    .rst      (rst)
  );

  cgeq_ingress u_ingress (
    .clk                (clk),
    .rst                (rst[RESET_INGRESS]),
    .rst_next           (rst_next),
    .scan_en            (scan_en),
    .gram_tdata         (gram_tdata),
    .gram_tvalid        (gram_tvalid),
    .gram_tlast         (gram_tlast),
    .gram_tready        (gram_tready),
    .slot_free          (slot_free),
    .slot_loading       (slot_loading),
    .slot_rbs           (slot_rbs),
    .config_valid       (config_valid),
    .config_slot        (config_slot),
    .config_word        (config_word),
    .load_complete      (load_complete),
    .ingress_abort      (ingress_abort),
    .ingress_drop       (ingress_drop),
    .gram_write_enable  (gram_write_enable),
    .gram_write_slot    (gram_write_slot),
    .gram_write_address (gram_write_address),
    .gram_write_data    (gram_write_data),
    .mf_write_enable    (mf_write_enable),
    .mf_write_grant     (mf_write_grant),
    .mf_write_address   (mf_write_address),
    .mf_write_data      (mf_write_data)
  );

  cgeq_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst[RESET_SEQUENCER]),
    .scan_en          (scan_en),
    .config_valid     (config_valid),
    .config_slot      (config_slot),
    .config_word      (config_word),
    .load_complete    (load_complete),
    .ingress_abort    (ingress_abort),
    .ingress_drop     (ingress_drop),
    .priors_complete  (priors_complete),
    .prior_abort      (prior_abort),
    .prior_drop       (prior_drop),
    .pass_written     (pass_written),
    .slot_drained     (slot_drained),
    .beat_released    (beat_released),
    .slot_free        (slot_free),
    .slot_loading     (slot_loading),
    .slot_running     (slot_running),
    .slot_waiting     (slot_waiting),
    .slot_tag         (slot_tag),
    .slot_pass        (slot_pass),
    .slot_rbs         (slot_rbs),
    .slot_n0          (slot_n0),
    .slot_mask        (slot_mask),
    .drop_count       (drop_count),
    .prefetch_request (prefetch_request),
    .prefetch_slot    (prefetch_slot),
    .prefetch_pair    (prefetch_pair),
    .prefetch_pass    (prefetch_pass),
    .operands_valid   (operands_valid),
    .pair_ready       (pair_ready),
    .pair_start       (pair_start),
    .pair_slot        (pair_slot),
    .pair_rb          (pair_rb),
    .pair_iterations  (pair_iterations),
    .pair_mask        (pair_mask),
    .pair_id          (pair_id),
    .abort_valid      (abort_valid),
    .abort_ready      (abort_ready),
    .abort_slot       (abort_slot),
    .abort_pass       (abort_pass),
    .abort_cause      (abort_cause)
  );

  cgeq_prior u_prior (
    .clk               (clk),
    .rst               (rst[RESET_PRIOR]),
    .rst_next          (rst_next),
    .scan_en           (scan_en),
    .prior_tdata       (prior_tdata),
    .prior_tvalid      (prior_tvalid),
    .prior_tlast       (prior_tlast),
    .prior_tready      (prior_tready),
    .slot_running      (slot_running),
    .slot_waiting      (slot_waiting),
    .slot_tag          (slot_tag),
    .slot_pass         (slot_pass),
    .slot_rbs          (slot_rbs),
    .slot_n0           (slot_n0),
    .slot_mask         (slot_mask),
    .priors_complete   (priors_complete),
    .prior_abort       (prior_abort),
    .prior_drop        (prior_drop),
    .prefetch_request  (prefetch_request),
    .prefetch_slot     (prefetch_slot),
    .prefetch_pair     (prefetch_pair),
    .prefetch_pass     (prefetch_pass),
    .operands_valid    (operands_valid),
    .pair_start        (pair_start),
    .pair_b            (pair_b),
    .pair_d            (pair_d),
    .pair_z0           (pair_z0),
    .mf_read_enable    (mf_read_enable),
    .mf_read_address   (mf_read_address),
    .mf_read_data      (mf_read_data),
    .warm_read_enable  (warm_read_enable),
    .warm_read_grant   (warm_read_grant),
    .warm_read_address (warm_read_address),
    .warm_read_data    (warm_read_data)
  );

  cgeq_matvec u_matvec (
    .clk                  (clk),
    .rst                  (rst[RESET_MATVEC]),
    .scan_en              (scan_en),
    .pair_ready           (pair_ready),
    .pair_start           (pair_start),
    .pair_slot            (pair_slot),
    .pair_rb              (pair_rb),
    .pair_iterations      (pair_iterations),
    .pair_mask            (pair_mask),
    .pair_d               (pair_d),
    .gram_read_enable     (gram_read_enable),
    .gram_read_slot       (gram_read_slot),
    .gram_read_address    (gram_read_address),
    .gram_read_data       (gram_read_data),
    .result_gram_diagonal (result_gram_diagonal),
    .result_a_diagonal    (result_a_diagonal),
    .product_start        (product_start),
    .product_half         (product_half),
    .product_first        (product_first),
    .product_last         (product_last),
    .lane_q               (lane_q),
    .lane_sigma           (lane_sigma),
    .direction_write      (direction_write),
    .direction_half       (direction_half),
    .direction_word       (direction_word),
    .direction_pair       (direction_pair),
    .result_load          (result_load),
    .result_load_half     (result_load_half)
  );

  cgeq_scalar u_scalar (
    .clk              (clk),
    .rst              (rst[RESET_SCALAR]),
    .scan_en          (scan_en),
    .pair_start       (pair_start),
    .pair_id          (pair_id),
    .pair_mask        (pair_mask),
    .pair_b           (pair_b),
    .pair_z0          (pair_z0),
    .result_valid     (result_valid),
    .result_id        (result_id),
    .result_mask      (result_mask),
    .result_z         (result_z),
    .product_start    (product_start),
    .product_half     (product_half),
    .product_first    (product_first),
    .product_last     (product_last),
    .lane_q           (lane_q),
    .lane_sigma       (lane_sigma),
    .direction_write  (direction_write),
    .direction_half   (direction_half),
    .direction_word   (direction_word),
    .direction_pair   (direction_pair),
    .result_load      (result_load),
    .result_load_half (result_load_half)
  );

  cgeq_output u_output (
    .clk                  (clk),
    .rst                  (rst[RESET_OUTPUT]),
    .rst_next             (rst_next),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_id            (result_id),
    .result_mask          (result_mask),
    .result_z             (result_z),
    .result_gram_diagonal (result_gram_diagonal),
    .result_a_diagonal    (result_a_diagonal),
    .slot_tag             (slot_tag),
    .slot_mask            (slot_mask),
    .drop_count           (drop_count),
    .abort_valid          (abort_valid),
    .abort_ready          (abort_ready),
    .abort_slot           (abort_slot),
    .abort_pass           (abort_pass),
    .abort_cause          (abort_cause),
    .pass_written         (pass_written),
    .slot_drained         (slot_drained),
    .beat_released        (beat_released),
    .warm_write_enable    (warm_write_enable),
    .warm_write_address   (warm_write_address),
    .warm_write_data      (warm_write_data),
    .dmap_tdata           (dmap_tdata),
    .dmap_tvalid          (dmap_tvalid),
    .dmap_tlast           (dmap_tlast),
    .dmap_tready          (dmap_tready)
  );

  // Gram macros
  // A slot's macro is written only while it loads and read only while it
  // runs, so the two requests never meet.
  assign gram_write_hit[0] = gram_write_enable & ~gram_write_slot;
  assign gram_write_hit[1] = gram_write_enable & gram_write_slot;
  assign gram_read_hit[0]  = gram_read_enable & ~gram_read_slot;
  assign gram_read_hit[1]  = gram_read_enable & gram_read_slot;

  cgeq_sram_128x64 u_gram_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (gram_write_hit[0] | gram_read_hit[0]),
    .write_enable (gram_write_hit[0]),
    .address      (gram_write_hit[0] ? gram_write_address : gram_read_address),
    .write_data   (gram_write_data),
    .read_data    (gram_ram_read_data[0])
  );

  cgeq_sram_128x64 u_gram_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (gram_write_hit[1] | gram_read_hit[1]),
    .write_enable (gram_write_hit[1]),
    .address      (gram_write_hit[1] ? gram_write_address : gram_read_address),
    .write_data   (gram_write_data),
    .read_data    (gram_ram_read_data[1])
  );

  // Select the read data two cycles after the address
  always_ff @(posedge clk) begin
    gram_read_slot_delay <= {gram_read_slot_delay[0], gram_read_slot};
  end

  assign gram_read_data = gram_read_slot_delay[1] ? gram_ram_read_data[1] : gram_ram_read_data[0];

  // Matched-filter macro
  // The pair prefetch read wins, and the ingress write waits a cycle.
  assign mf_write_grant = ~mf_read_enable;

  cgeq_sram_256x128 u_mf_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (mf_read_enable | mf_write_enable),
    .write_enable (~mf_read_enable & mf_write_enable),
    .address      (mf_read_enable ? mf_read_address : mf_write_address),
    .write_data   (mf_write_data),
    .read_data    (mf_read_data)
  );

  // Warm-start macro
  // The solution write wins, and the z0 prefetch read waits a cycle.
  assign warm_read_grant = ~warm_write_enable;

  cgeq_sram_256x128 u_warm_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (warm_write_enable | warm_read_enable),
    .write_enable (warm_write_enable),
    .address      (warm_write_enable ? warm_write_address : warm_read_address),
    .write_data   (warm_write_data),
    .read_data    (warm_read_data)
  );

endmodule
