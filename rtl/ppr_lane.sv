// One lane: three channels share one pipeline in rotation, slot p one cycle
// behind slot p-1, from SEL at E0+p+1 to ET at E0+p+8. A one-hot slot code
// travels with each stage and picks the channel's configuration and history.
// The lane clock stops while run is low; the configuration words, the SRAM
// clock and the capture register hang on the ungated clock beside it, so an
// idle lane still takes configuration writes and table access.
module ppr_lane
  import ppr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        take,
  input  logic        start,
  input  logic [35:0] sample,
  input  logic        config_write,
  input  logic [1:0]  config_slot,
  input  logic [2:0]  config_index,
  input  logic [SLOTS*CONFIG_WORDS-1:0] config_word_select,
  input  logic [31:0] config_wdata,
  output logic [31:0] config_rdata,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,
  output logic [41:0] result,
  output logic        result_valid
);

  // Samples taken since enable, counted up to the first armed peak decision
  localparam int ARMED = TAPS + 1;
  localparam int COUNT_BITS = $clog2(ARMED + 1);

  logic lane_clk;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] pedestal;
  logic [SLOTS-1:0][4*TAPS-1:0] coefficients;
  logic [SLOTS-1:0][1:0] shift;
  logic [SLOTS-1:0][FILTER_BITS-1:0] threshold;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] saturation_t1;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] saturation_t2;
  logic [COUNT_BITS-1:0] taken;
  logic [SLOTS-1:0] feed_code;
  logic feed_start;
  logic feed_peak_armed;
  logic feed_saturation_armed;
  logic [SAMPLE_BITS-1:0] feed_sample;
  logic [SLOTS-1:0] sel_code;
  logic [SLOTS-1:0] sel_history_code;
  logic sel_start;
  logic sel_peak_armed;
  logic sel_saturation_armed;
  logic [SLOTS-1:0] mac_code;
  logic [SLOTS-1:0] mac_history_code;
  logic mac_armed;
  logic [SLOTS-1:0] fir_code;
  logic [SLOTS-1:0] fir_history_code;
  logic fir_armed;
  logic [FILTER_BITS-1:0] fir_y;
  logic fir_saturated;
  logic [SAMPLE_BITS-1:0] fir_slope;
  logic lookup;
  logic [8:0] lookup_address;
  logic [SLOTS-1:0] peak_code;
  logic [1:0] peak_flags;
  logic [6:0] peak_fraction;
  logic ram_flagged;
  logic [31:0] cap_word;

  // Lane clock. It also runs during reset, for the FIR stage registers that are reset
  // through D.
  ppr_clock_gate lane_gate (
    .clk(clk),
    .enable(run || !rst_n),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // Configuration
  ppr_lane_config lane_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_slot(config_slot),
    .config_index(config_index),
    .config_word_select(config_word_select),
    .config_wdata(config_wdata),
    .config_rdata(config_rdata),
    .pedestal(pedestal),
    .coefficients(coefficients),
    .shift(shift),
    .threshold(threshold),
    .saturation_t1(saturation_t1),
    .saturation_t2(saturation_t2)
  );

  // Arming count
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      taken <= '0;
    else if (take && start)
      taken <= COUNT_BITS'(1);
    else if (take && taken != COUNT_BITS'(ARMED))
      taken <= taken + COUNT_BITS'(1);
  end

  // Slot rotation: take feeds slot 0, the SEL code then feeds slots 1 and 2.
  // Slots 1 and 2 inherit the crossing's attributes from SEL.
  assign feed_code = {sel_code[SLOTS-2:0], take};
  assign feed_start = take ? start : sel_start;
  assign feed_peak_armed = take ? !start && taken == COUNT_BITS'(ARMED) : sel_peak_armed;
  assign feed_saturation_armed = take ? !start && taken >= COUNT_BITS'(2) : sel_saturation_armed;

  always_comb begin
    feed_sample = '0;
    for (int p = 0; p < SLOTS; p++) begin
      feed_sample |= sample[SAMPLE_BITS*p+:SAMPLE_BITS] & {SAMPLE_BITS{feed_code[p]}};
    end
  end

  // Stage codes and attributes. The history codes leave out a starting
  // crossing, so its channel reads a cleared history.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_code <= '0;
      sel_history_code <= '0;
      sel_start <= 1'b0;
      sel_peak_armed <= 1'b0;
      sel_saturation_armed <= 1'b0;
      mac_code <= '0;
      mac_history_code <= '0;
      mac_armed <= 1'b0;
    end else begin
      sel_code <= feed_code;
      sel_history_code <= feed_code & {SLOTS{~feed_start}};
      sel_start <= feed_start;
      sel_peak_armed <= feed_peak_armed;
      sel_saturation_armed <= feed_saturation_armed;
      mac_code <= sel_code;
      mac_history_code <= sel_history_code;
      mac_armed <= sel_peak_armed;
    end
  end

  // The FIR stage codes drive the lookup decision, which is the enable of the SRAM request
  // and fraction clock gates. They are reset through D so that this enable changes only on
  // a clk edge.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      fir_code <= '0;
      fir_history_code <= '0;
      fir_armed <= 1'b0;
    end else begin
      fir_code <= mac_code;
      fir_history_code <= mac_history_code;
      fir_armed <= mac_armed;
    end
  end

  // Filter
  ppr_fir fir (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .feed_code(feed_code),
    .feed_sample(feed_sample),
    .pedestal(pedestal),
    .sel_code(sel_code),
    .sel_history_code(sel_history_code),
    .coefficients(coefficients),
    .mac_code(mac_code),
    .shift(shift),
    .fir_y(fir_y)
  );

  // Saturation
  ppr_saturation saturation (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .feed_code(feed_code),
    .feed_armed(feed_saturation_armed),
    .feed_sample(feed_sample),
    .saturation_t1(saturation_t1),
    .saturation_t2(saturation_t2),
    .sel_code(sel_code),
    .sel_start(sel_start),
    .fir_saturated(fir_saturated),
    .fir_slope(fir_slope)
  );

  // Peak finder
  ppr_peak peak (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fir_code(fir_code),
    .fir_history_code(fir_history_code),
    .fir_armed(fir_armed),
    .fir_y(fir_y),
    .fir_saturated(fir_saturated),
    .fir_slope(fir_slope),
    .threshold(threshold),
    .lookup(lookup),
    .lookup_address(lookup_address),
    .peak_code(peak_code),
    .peak_flags(peak_flags),
    .peak_fraction(peak_fraction)
  );

  // Table
  ppr_table lane_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup(lookup),
    .lookup_address(lookup_address),
    .peak_flagged(peak_flags != '0),
    .ram_flagged(ram_flagged),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .cap_word(cap_word)
  );

  assign table_rdata = cap_word;

  // Interpolator
  ppr_interp interp (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .peak_code(peak_code),
    .peak_flags(peak_flags),
    .peak_fraction(peak_fraction),
    .cap_word(cap_word),
    .ram_flagged(ram_flagged),
    .result(result),
    .result_valid(result_valid)
  );

endmodule
