// Top of the trigger preprocessor. An accepted ADC strobe loads the input registers of every
// lane that takes samples, moves the lane state machines (IDLE, RUN, DRAIN) and enters an
// 11-stage delay line whose end loads the output registers and trig_strobe. The AHB-Lite
// slave, the bridge between the clocks and the compute-side register file give access to
// configuration, status and the lane tables.
module ppr
  import ppr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [CHANNELS*SAMPLE_BITS-1:0]   adc_data,
  input  logic                              adc_strobe,
  output logic [CHANNELS*WORD_BITS-1:0]     trig_data,
  output logic                              trig_strobe,
  input  logic                              ahb_hclk,
  input  logic                              ahb_hresetn,
  input  logic                              ahb_hsel,
  input  logic                              ahb_hwrite,
  input  logic                              ahb_hready,
  input  logic [14:0]                       ahb_haddr,
  input  logic                              ahb_htrans,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out
);

  localparam int LATENCY = 11;
  localparam int LANE_SAMPLE_BITS = SLOTS * SAMPLE_BITS;
  localparam int LANE_WORD_BITS = SLOTS * WORD_BITS;

  // A draining lane reads IDLE from the 12th edge after its disabling strobe, one edge after
  // the output load that gives it zeros.
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  logic reset_n;

  logic strobe_allowed;
  logic strobe_recent;
  logic strobe_accepted;
  logic strobe_early;

  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_run;
  logic [LANES-1:0] lane_drain;
  logic [LANES-1:0] lane_takes;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_stop;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0][3:0] drain_count;
  logic drain_clk;

  logic [LATENCY-1:0] load_pipe;
  logic output_load;

  logic [LANES-1:0] in_clk;
  logic [LANES-1:0] out_clk;
  logic [LANES-1:0] out_enable;
  logic [LANES-1:0] out_has_result;
  logic [LANES-1:0][LANE_SAMPLE_BITS-1:0] lane_sample;
  logic [LANES-1:0][LANE_WORD_BITS-1:0] lane_result;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0][LANE_WORD_BITS-1:0] out_word;

  logic [LANES-1:0] config_write;
  logic [1:0] config_slot;
  logic [2:0] config_index;
  logic [SLOTS*CONFIG_WORDS-1:0] config_word_select;
  logic [31:0] config_wdata;
  logic [LANES-1:0][31:0] config_rdata;
  logic [LANES-1:0] table_request;
  logic table_write;
  logic [8:0] table_address;
  logic [31:0] table_wdata;
  logic [LANES-1:0] table_done;
  logic [LANES-1:0][31:0] table_rdata;

  logic fabric_busy;
  logic [12:0] fabric_address;
  logic fabric_write;
  logic fabric_done;
  logic fabric_error;
  logic [31:0] fabric_rdata;
  logic compute_ready;

  logic access;
  logic access_write;
  logic [12:0] access_address;
  logic [31:0] access_wdata;
  logic response_done;
  logic response_error;
  logic [31:0] response_rdata;

  // Compute reset
  ppr_reset_sync reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Strobe acceptance. strobe_allowed is a flop so that adc_strobe meets only an AND gate on
  // its way to the input clock-gate enables.
  assign strobe_accepted = adc_strobe & strobe_allowed;
  assign strobe_early = adc_strobe & ~strobe_allowed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe_allowed <= 1'b1;
      strobe_recent <= 1'b0;
    end else begin
      strobe_allowed <= ~strobe_accepted & ~strobe_recent;
      strobe_recent <= strobe_accepted;
    end
  end

  // Lane states
  assign lane_takes = lane_enable & ~lane_drain;
  assign lane_load = lane_takes & {LANES{strobe_accepted}};
  assign lane_stop = lane_run & ~lane_drain & ~lane_enable & {LANES{strobe_accepted}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_last[lane] = lane_drain[lane] & (drain_count[lane] == '0);
    end
  end

  // lane_run is reset through D. As LANE_STATUS it takes part in the table decode of the
  // register file, whose clock-gate enables must change only on a clk edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_run <= '0;
    end else begin
      lane_run <= lane_load | (lane_run & ~lane_last);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_drain <= '0;
      lane_take <= '0;
      lane_start <= '0;
    end else begin
      lane_drain <= lane_stop | (lane_drain & ~lane_last);
      lane_take <= lane_load;
      lane_start <= lane_load & ~lane_run;
    end
  end

  // Drain counters
  ppr_clock_gate drain_gate (
    .clk       (clk),
    .enable    (|(lane_stop | lane_drain)),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_stop[lane]) begin
          drain_count[lane] <= DRAIN_CYCLES;
        end else if (lane_drain[lane] & ~lane_last[lane]) begin
          drain_count[lane] <= drain_count[lane] - 4'd1;
        end
      end
    end
  end

  // Output load timing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_pipe <= '0;
      trig_strobe <= 1'b0;
    end else begin
      load_pipe <= {load_pipe[LATENCY-2:0], strobe_accepted};
      trig_strobe <= output_load;
    end
  end

  assign output_load = load_pipe[LATENCY-1];

  // Lanes with their input and output registers
  for (genvar i = 0; i < LANES; i++) begin : lanes

    ppr_clock_gate in_gate (
      .clk       (clk),
      .enable    (lane_load[i]),
      .scan_en   (scan_en),
      .gated_clk (in_clk[i])
    );

    logic [LANE_SAMPLE_BITS-1:0] in_word;

    always_ff @(posedge in_clk[i] or negedge reset_n) begin
      if (!reset_n) begin
        in_word <= '0;
      end else begin
        in_word <= adc_data[i*LANE_SAMPLE_BITS +: LANE_SAMPLE_BITS];
      end
    end

    assign lane_sample[i] = in_word;

    ppr_lane lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .run           (lane_run[i]),
      .take          (lane_take[i]),
      .start         (lane_start[i]),
      .sample        (lane_sample[i]),
      .config_write  (config_write[i]),
      .config_slot   (config_slot),
      .config_index  (config_index),
      .config_word_select (config_word_select),
      .config_wdata  (config_wdata),
      .config_rdata  (config_rdata[i]),
      .table_request (table_request[i]),
      .table_write   (table_write),
      .table_address (table_address),
      .table_wdata   (table_wdata),
      .table_done    (table_done[i]),
      .table_rdata   (table_rdata[i]),
      .result        (lane_result[i]),
      .result_valid  (lane_result_valid[i])
    );

    // The output words take the lane's result for a crossing it took, and zeros once after
    // that, then hold until the lane has a result again.
    assign out_enable[i] = output_load & (lane_result_valid[i] | out_has_result[i]);

    ppr_clock_gate out_gate (
      .clk       (clk),
      .enable    (out_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (out_clk[i])
    );

    logic [LANE_WORD_BITS-1:0] word;
    logic has_result;

    always_ff @(posedge out_clk[i] or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
        has_result <= 1'b0;
      end else begin
        word <= lane_result_valid[i] ? lane_result[i] : '0;
        has_result <= lane_result_valid[i];
      end
    end

    assign out_word[i] = word;
    assign out_has_result[i] = has_result;

  end

  assign trig_data = out_word;

  // Register access
  ppr_ahb ahb (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .compute_ready (compute_ready),
    .busy          (fabric_busy),
    .address       (fabric_address),
    .write         (fabric_write),
    .done          (fabric_done),
    .error         (fabric_error),
    .rdata         (fabric_rdata)
  );

  ppr_bridge bridge (
    .fabric_clk     (ahb_hclk),
    .fabric_reset_n (ahb_hresetn),
    .fabric_busy    (fabric_busy),
    .fabric_address (fabric_address),
    .fabric_write   (fabric_write),
    .fabric_wdata   (ahb_hwdata),
    .fabric_done    (fabric_done),
    .fabric_error   (fabric_error),
    .fabric_rdata   (fabric_rdata),
    .compute_ready  (compute_ready),
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .response_done  (response_done),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  ppr_regs regs (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .strobe_accepted (strobe_accepted),
    .strobe_early    (strobe_early),
    .lane_status     (lane_run),
    .lane_enable     (lane_enable),
    .config_write    (config_write),
    .config_slot     (config_slot),
    .config_index    (config_index),
    .config_word_select   (config_word_select),
    .config_wdata    (config_wdata),
    .config_rdata    (config_rdata),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
