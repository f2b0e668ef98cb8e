// Peak finder of one lane. While FIR holds y[m+1] of a channel, the channel's
// filter history holds y[m] and y[m-1], and crossing m is a peak when y[m] rises
// above y[m-1], is not below y[m+1] and reaches the threshold. A peak or a
// saturation decision flags the crossing, which then reads the shape table if
// saturated and the calibration table otherwise. The table address goes to the
// SRAM address register and the fraction is kept for the interpolator.
module ppr_peak
  import ppr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SLOTS-1:0]                  fir_code,
  input  logic [SLOTS-1:0]                  fir_history_code,
  input  logic                              fir_armed,
  input  logic [FILTER_BITS-1:0]            fir_y,
  input  logic                              fir_saturated,
  input  logic [SAMPLE_BITS-1:0]            fir_slope,
  input  logic [SLOTS-1:0][FILTER_BITS-1:0] threshold,
  output logic                              lookup,
  output logic [8:0]                        lookup_address,
  output logic [SLOTS-1:0]                  peak_code,
  output logic [1:0]                        peak_flags,
  output logic [6:0]                        peak_fraction
);

  logic [SLOTS-1:0][FILTER_BITS-1:0] candidate_values;
  logic [SLOTS-1:0][FILTER_BITS-1:0] preceding_values;
  logic [FILTER_BITS-1:0] fir_candidate;
  logic [FILTER_BITS-1:0] fir_preceding;
  logic [FILTER_BITS-1:0] fir_threshold;
  logic is_peak;
  logic [1:0] slot;
  logic [6:0] lookup_fraction;
  logic fraction_clk;

  // Channel selects
  always_comb begin
    fir_candidate = '0;
    fir_preceding = '0;
    fir_threshold = '0;
    for (int p = 0; p < SLOTS; p++) begin
      fir_candidate |= candidate_values[p] & {FILTER_BITS{fir_history_code[p]}};
      fir_preceding |= preceding_values[p] & {FILTER_BITS{fir_history_code[p]}};
      fir_threshold |= threshold[p] & {FILTER_BITS{fir_code[p]}};
    end
  end

  // Filter history per channel
  for (genvar p = 0; p < SLOTS; p++) begin : channel
    logic history_clk;
    logic [FILTER_BITS-1:0] candidate;
    logic [FILTER_BITS-1:0] preceding;

    ppr_clock_gate gate (
      .clk(clk),
      .enable(fir_code[p]),
      .scan_en(scan_en),
      .gated_clk(history_clk)
    );

    // The history carries no reset. A starting crossing reads it as zero through the history
    // code and overwrites both words, so nothing from before the start is used, and a reset
    // cannot move the lookup decision between edges.
    always_ff @(posedge history_clk) begin
      candidate <= fir_y;
      preceding <= fir_candidate;
    end

    assign candidate_values[p] = candidate;
    assign preceding_values[p] = preceding;
  end

  // Decisions
  assign is_peak = fir_armed && fir_candidate > fir_preceding && fir_candidate >= fir_y && fir_candidate >= fir_threshold;
  assign lookup = is_peak || fir_saturated;

  // Table address and fraction
  assign slot = {fir_code[2], fir_code[1]};

  always_comb begin
    if (fir_saturated) begin
      lookup_address = {2'b11, slot, fir_slope[11:7]};
      lookup_fraction = fir_slope[6:0];
    end else begin
      lookup_address = {slot, fir_candidate[13:7]};
      lookup_fraction = fir_candidate[6:0];
    end
  end

  // PEAK stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_code <= '0;
      peak_flags <= '0;
    end else begin
      peak_code <= fir_code;
      peak_flags <= {fir_saturated, is_peak};
    end
  end

  ppr_clock_gate fraction_gate (
    .clk(clk),
    .enable(lookup),
    .scan_en(scan_en),
    .gated_clk(fraction_clk)
  );

  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n)
      peak_fraction <= '0;
    else
      peak_fraction <= lookup_fraction;
  end

endmodule
