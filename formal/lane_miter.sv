// The lane against its mutant from one start, under the reset rules of the specification and,
// for the history mutant, its strobe and lane-state rules
module lane_miter (
  input logic        rst_n,
  input logic        run,
  input logic        take,
  input logic        start,
  input logic [35:0] sample,
  input logic        config_write,
  input logic [1:0]  config_slot,
  input logic [2:0]  config_index,
  input logic [17:0] config_word_select,
  input logic [31:0] config_wdata,
  input logic        table_request,
  input logic        table_write,
  input logic [8:0]  table_address,
  input logic [31:0] table_wdata,
  input logic [31:0] sram_rdata
);

  // One clk edge per step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // Compute reset, from the chip's rst_n through the design's synchronizer in the functional mode
  logic reset_n;

  ppr_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .reset_n(reset_n)
  );

  // Legal resets: rst_n stays low over at least twelve rising clk edges. It may fall and rise
  // at any step, so its timing against clk is free.
  localparam int MINIMUM_EDGES = 12;
  logic rst_n_before;
  logic [3:0] low_edges = '0;
  logic sampled_low;

  assign sampled_low = clk && !rst_n_before;

  always_ff @(posedge global_clock) begin
    rst_n_before <= rst_n;
    if (rst_n)
      low_edges <= '0;
    else if (sampled_low && low_edges < MINIMUM_EDGES)
      low_edges <= low_edges + 1'b1;
  end

  always_comb
    if (rst_n && !rst_n_before)
      assume (low_edges + sampled_low >= MINIMUM_EDGES);

  // Takes at the last two edges, and whether the lane has run at every edge since a starting
  // take, with no compute reset in between
  logic [1:0] recent_takes;
  logic running;

  always_ff @(posedge clk)
    recent_takes <= {recent_takes[0], take};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      running <= 1'b0;
    else if (!run)
      running <= 1'b0;
    else if (take && start)
      running <= 1'b1;

  // Lane controls as sampled at a rising clk edge, held to the specification's strobe and
  // lane-state rules for the history proof. Accepted strobes are at least three edges apart,
  // and a lane leaves reset or IDLE only at a starting take, so a take without start needs a
  // running lane.
`ifdef SPACED_TAKES
  always_comb
    if (!clk)
      spaced_takes: assume (!take || recent_takes == '0);
`endif

`ifdef STARTING_TAKE
  always_comb
    if (!clk)
      starting_take: assume (!take || start || running);
`endif

  // Original and mutant
  logic differ;
  logic [4:0] equal;
  logic [`WATCHED_BITS-1:0] watched_original;
  logic [`WATCHED_BITS-1:0] watched_mutant;
`ifdef HISTORY
  logic [2:0] sel_code;
  logic [2:0] sel_history_code;
  logic sel_start;
`endif

  pair lanes (
    .in_clk(clk),
    .in_rst_n(reset_n),
    .in_scan_en(1'b0),
    .in_run(run),
    .in_take(take),
    .in_start(start),
    .in_sample(sample),
    .in_config_write(config_write),
    .in_config_slot(config_slot),
    .in_config_index(config_index),
    .in_config_word_select(config_word_select),
    .in_config_wdata(config_wdata),
    .in_table_request(table_request),
    .in_table_write(table_write),
    .in_table_address(table_address),
    .in_table_wdata(table_wdata),
    .sram_rdata(sram_rdata),
    .trigger(differ),
    .cmp_config_rdata(equal[0]),
    .cmp_table_done(equal[1]),
    .cmp_table_rdata(equal[2]),
    .cmp_result(equal[3]),
    .cmp_result_valid(equal[4]),
    .watched_original(watched_original),
`ifdef HISTORY
    .original_sel_code(sel_code),
    .original_sel_history_code(sel_history_code),
    .original_sel_start(sel_start),
`endif
    .watched_mutant(watched_mutant)
  );

  // The mutated register may differ only in the first cycle of the compute reset. For the
  // survivor that is the cycle before the lane clock, which runs during reset, loads it from the
  // cleared SEL stage.
  logic reset_n_at_edge;
  logic first_reset_cycle;

  always_ff @(posedge clk)
    reset_n_at_edge <= reset_n;

  assign first_reset_cycle = !reset_n && reset_n_at_edge;

  // Equal start
  initial assume (!differ && watched_original == watched_mutant);

`ifdef HISTORY
  // The mutant's channel 1 history keeps its word through a reset, until the channel's
  // starting crossing overwrites it at the second edge after the starting take. Up to then
  // nothing may read it, which the induction needs spelled out: SEL holds no history code for
  // channel 1, a channel 0 crossing in SEL is a starting one, and in a running lane that
  // crossing is still in SEL and came with the take of the last edge.
  logic history_unread;

  assign history_unread = !sel_history_code[1] && (!sel_code[0] || sel_start)
    && (!running || (sel_code[1:0] != '0 && sel_code[0] == recent_takes[0]));
`endif

  // The claim is the first assertion. The other two make it provable by induction: every other
  // register and the SRAM pins stay equal, so both SRAMs hold the same words.
  always_comb begin
    lane_outputs: assert (&equal);
    other_state: assert (!differ);
`ifdef HISTORY
    mutated_register: assert (history_unread || watched_original == watched_mutant);
`else
    mutated_register: assert (first_reset_cycle || watched_original == watched_mutant);
`endif
  end

endmodule
