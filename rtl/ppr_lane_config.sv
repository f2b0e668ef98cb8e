// Per-channel configuration words of a lane, each behind its own clock gate
module ppr_lane_config
  import ppr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               config_write,
  input  logic [1:0]                         config_slot,
  input  logic [2:0]                         config_index,
  input  logic [SLOTS*CONFIG_WORDS-1:0]      config_word_select,
  input  logic [31:0]                        config_wdata,
  output logic [31:0]                        config_rdata,
  output logic [SLOTS-1:0][SAMPLE_BITS-1:0]  pedestal,
  output logic [SLOTS-1:0][4*TAPS-1:0]       coefficients,
  output logic [SLOTS-1:0][1:0]              shift,
  output logic [SLOTS-1:0][FILTER_BITS-1:0]  threshold,
  output logic [SLOTS-1:0][SAMPLE_BITS-1:0]  saturation_t1,
  output logic [SLOTS-1:0][SAMPLE_BITS-1:0]  saturation_t2
);

  localparam int WORDS = CONFIG_WORDS;
  localparam logic [2:0] PEDESTAL = 3'd0;
  localparam logic [2:0] COEFF = 3'd1;
  localparam logic [2:0] SHIFT = 3'd2;
  localparam logic [2:0] PEAK_THRESHOLD = 3'd3;
  localparam logic [2:0] SAT_T1 = 3'd4;
  localparam logic [2:0] SAT_T2 = 3'd5;

  for (genvar p = 0; p < SLOTS; p++) begin : slot
    logic [WORDS-1:0] word_write;
    logic [WORDS-1:0] word_enable;
    logic [WORDS-1:0] word_clk;
    logic [SAMPLE_BITS-1:0] pedestal_word;
    logic [4*TAPS-1:0] coeff_word;
    logic [1:0] shift_word;
    logic [FILTER_BITS-1:0] threshold_word;
    logic [SAMPLE_BITS-1:0] t1_word;
    logic [SAMPLE_BITS-1:0] t2_word;

    // Word clock gates
    for (genvar i = 0; i < WORDS; i++) begin : word
      assign word_write[i] = config_write && config_word_select[p*WORDS+i];
      assign word_enable[i] = word_write[i] || (3'(i) == PEAK_THRESHOLD && !rst_n);

      ppr_clock_gate gate (
        .clk(clk),
        .enable(word_enable[i]),
        .scan_en(scan_en),
        .gated_clk(word_clk[i])
      );
    end

    // Words
    always_ff @(posedge word_clk[PEDESTAL] or negedge rst_n) begin
      if (!rst_n)
        pedestal_word <= '0;
      else
        pedestal_word <= config_wdata[SAMPLE_BITS-1:0];
    end

    always_ff @(posedge word_clk[COEFF] or negedge rst_n) begin
      if (!rst_n)
        coeff_word <= '0;
      else
        coeff_word <= config_wdata[4*TAPS-1:0];
    end

    always_ff @(posedge word_clk[SHIFT] or negedge rst_n) begin
      if (!rst_n)
        shift_word <= '0;
      else
        shift_word <= config_wdata[1:0];
    end

    // The threshold is part of the lookup decision, the enable of the SRAM request gate, so it
    // is reset through D. Its gate is held open during reset for that.
    always_ff @(posedge word_clk[PEAK_THRESHOLD]) begin
      if (!rst_n)
        threshold_word <= '0;
      else
        threshold_word <= config_wdata[FILTER_BITS-1:0];
    end

    always_ff @(posedge word_clk[SAT_T1] or negedge rst_n) begin
      if (!rst_n)
        t1_word <= '0;
      else
        t1_word <= config_wdata[SAMPLE_BITS-1:0];
    end

    always_ff @(posedge word_clk[SAT_T2] or negedge rst_n) begin
      if (!rst_n)
        t2_word <= '0;
      else
        t2_word <= config_wdata[SAMPLE_BITS-1:0];
    end

    assign pedestal[p] = pedestal_word;
    assign coefficients[p] = coeff_word;
    assign shift[p] = shift_word;
    assign threshold[p] = threshold_word;
    assign saturation_t1[p] = t1_word;
    assign saturation_t2[p] = t2_word;
  end

  // Read-back
  always_comb begin
    config_rdata = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (config_slot == 2'(p)) begin
        case (config_index)
          PEDESTAL: config_rdata = 32'(pedestal[p]);
          COEFF: config_rdata = 32'(coefficients[p]);
          SHIFT: config_rdata = 32'(shift[p]);
          PEAK_THRESHOLD: config_rdata = 32'(threshold[p]);
          SAT_T1: config_rdata = 32'(saturation_t1[p]);
          SAT_T2: config_rdata = 32'(saturation_t2[p]);
          default: config_rdata = '0;
        endcase
      end
    end
  end

endmodule
