// Saturation unit of one lane. In SEL the new raw sample is tested for the
// first 4095 after a sample below it, and the two preceding raw samples of the
// channel are compared with T1 and T2 and give the rising-edge slope. At the
// MAC edge the channel's pending assignment is read out as the decision for the
// previous crossing and then counted down or replaced by the new detection.
// The decision and its slope travel through MAC and FIR to the peak finder.
module ppr_saturation
  import ppr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SLOTS-1:0]                  feed_code,
  input  logic                              feed_armed,
  input  logic [SAMPLE_BITS-1:0]            feed_sample,
  input  logic [SLOTS-1:0][SAMPLE_BITS-1:0] saturation_t1,
  input  logic [SLOTS-1:0][SAMPLE_BITS-1:0] saturation_t2,
  input  logic [SLOTS-1:0]                  sel_code,
  input  logic                              sel_start,
  output logic                              fir_saturated,
  output logic [SAMPLE_BITS-1:0]            fir_slope
);

  localparam logic [SAMPLE_BITS-1:0] FULL_SCALE = '1;

  // Pending assignment: none, this crossing, the next crossing
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] THIS = 2'd1;
  localparam logic [1:0] NEXT = 2'd2;

  logic [SLOTS-1:0][SAMPLE_BITS-1:0] previous_samples;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] earlier_samples;
  logic [SLOTS-1:0][1:0] pendings;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] slopes;
  logic [SAMPLE_BITS-1:0] feed_previous;
  logic [SAMPLE_BITS-1:0] feed_earlier;
  logic [SAMPLE_BITS-1:0] feed_t1;
  logic [SAMPLE_BITS-1:0] feed_t2;
  logic feed_detect;
  logic feed_this;
  logic [SAMPLE_BITS-1:0] feed_slope;
  logic [SAMPLE_BITS-1:0] sel_sample;
  logic [1:0] sel_pending;
  logic [SAMPLE_BITS-1:0] sel_slope;
  logic [1:0] stored_pending;
  logic [SAMPLE_BITS-1:0] stored_slope;
  logic stored_this;
  logic mac_saturated;
  logic [SAMPLE_BITS-1:0] mac_slope;

  // SEL: channel selects
  always_comb begin
    feed_previous = '0;
    feed_earlier = '0;
    feed_t1 = '0;
    feed_t2 = '0;
    for (int p = 0; p < SLOTS; p++) begin
      feed_previous |= previous_samples[p] & {SAMPLE_BITS{feed_code[p]}};
      feed_earlier |= earlier_samples[p] & {SAMPLE_BITS{feed_code[p]}};
      feed_t1 |= saturation_t1[p] & {SAMPLE_BITS{feed_code[p]}};
      feed_t2 |= saturation_t2[p] & {SAMPLE_BITS{feed_code[p]}};
    end
  end

  // SEL: detection, assignment and slope
  assign feed_detect = feed_armed && feed_sample == FULL_SCALE && feed_previous != FULL_SCALE;
  assign feed_this = feed_previous > feed_t1 && feed_earlier > feed_t2;
  assign feed_slope = feed_previous > feed_earlier ? feed_previous - feed_earlier : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_sample <= '0;
      sel_pending <= NONE;
      sel_slope <= '0;
    end else begin
      sel_sample <= feed_sample;
      sel_pending <= !feed_detect ? NONE : feed_this ? THIS : NEXT;
      sel_slope <= feed_detect ? feed_slope : '0;
    end
  end

  // Raw history and saturation state per channel
  for (genvar p = 0; p < SLOTS; p++) begin : channel
    logic history_clk;
    logic [SAMPLE_BITS-1:0] previous;
    logic [SAMPLE_BITS-1:0] earlier;
    logic [1:0] pending;
    logic [SAMPLE_BITS-1:0] slope;

    ppr_clock_gate gate (
      .clk(clk),
      .enable(sel_code[p]),
      .scan_en(scan_en),
      .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous <= '0;
        earlier <= '0;
        pending <= NONE;
        slope <= '0;
      end else begin
        previous <= sel_sample;
        earlier <= sel_start ? '0 : previous;
        if (sel_pending != NONE)
          pending <= sel_pending;
        else if (sel_start || pending == NONE)
          pending <= NONE;
        else
          pending <= pending - 2'd1;
        if (sel_pending != NONE || sel_start)
          slope <= sel_slope;
      end
    end

    assign previous_samples[p] = previous;
    assign earlier_samples[p] = earlier;
    assign pendings[p] = pending;
    assign slopes[p] = slope;
  end

  // MAC: decision for the previous crossing
  always_comb begin
    stored_pending = '0;
    stored_slope = '0;
    for (int p = 0; p < SLOTS; p++) begin
      stored_pending |= pendings[p] & {2{sel_code[p]}};
      stored_slope |= slopes[p] & {SAMPLE_BITS{sel_code[p]}};
    end
  end

  assign stored_this = stored_pending == THIS && !sel_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_saturated <= 1'b0;
      mac_slope <= '0;
    end else begin
      mac_saturated <= stored_this;
      mac_slope <= stored_this ? stored_slope : '0;
    end
  end

  // FIR. The saturated flag is part of the lookup decision, a clock-gate enable, so it is
  // reset through D on the lane clock, which runs during reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fir_saturated <= 1'b0;
    else
      fir_saturated <= mac_saturated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fir_slope <= '0;
    else
      fir_slope <= mac_slope;
  end

endmodule
