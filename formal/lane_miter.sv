// The lane against its mutant from one start, under the reset rules of the specification
module lane_miter (
  input logic        rst_n,
  input logic        run,
  input logic        take,
  input logic        start,
  input logic [35:0] sample,
  input logic        config_write,
  input logic [1:0]  config_slot,
  input logic [2:0]  config_index,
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

  // Original and mutant
  logic differ;
  logic [4:0] equal;
  logic [`WATCHED_BITS-1:0] watched_original;
  logic [`WATCHED_BITS-1:0] watched_mutant;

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

  // The claim is the first assertion. The other two make it provable by induction: every other
  // register and the SRAM pins stay equal, so both SRAMs hold the same words.
  always_comb begin
    lane_outputs: assert (&equal);
    other_state: assert (!differ);
    mutated_register: assert (first_reset_cycle || watched_original == watched_mutant);
  end

endmodule
