// Four-state check that the outputs of ppr are known from each reset on
`timescale 1ns/1ps

module reset_x_tb;
  import ppr_pkg::*;

  localparam real CLK_PERIOD = 8.3166;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.1;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CLK_CYCLES = 12;
  localparam int RESET_HCLK_CYCLES = 5;
  localparam int QUIET_CLK_CYCLES = 200;
  localparam int TRANSFER_LIMIT = 100;
  localparam int MAX_MESSAGES = 20;
  localparam real TIME_LIMIT = 200_000.0;
  localparam int DATA_BITS = CHANNELS * WORD_BITS;

  localparam logic [14:0] ADDRESS_ID = 15'h0000;
  localparam logic [14:0] ADDRESS_LANE_ENABLE = 15'h0004;
  localparam logic [14:0] ADDRESS_LANE_STATUS = 15'h0008;
  localparam logic [14:0] ADDRESS_STATUS = 15'h000C;
  localparam logic [14:0] ADDRESS_COUNT = 15'h0010;
  localparam logic [14:0] ADDRESS_UNMAPPED = 15'h0014;
  localparam logic [14:0] ADDRESS_THRESHOLD_4 = 15'h0400 + 15'h0020 * 4 + 15'h000C;
  localparam logic [14:0] ADDRESS_TABLE_2_WORD_37 = 15'h4000 + 15'h0800 * 2 + 15'h0004 * 37;
  localparam logic [31:0] ID_VALUE = {16'h5052, 8'h01, 8'(TAPS)};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic [DATA_BITS-1:0] trig_data;
  logic trig_strobe;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic [14:0] ahb_haddr = '0;
  logic ahb_htrans = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ppr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_strobe    (adc_strobe),
    .trig_data     (trig_data),
    .trig_strobe   (trig_strobe),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever begin
      ahb_hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      ahb_hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Faults for the script's own test
  string fault;
  logic skip_compute_reset;
  logic skip_fabric_reset;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    skip_compute_reset = fault == "compute_reset";
    skip_fabric_reset = fault == "fabric_reset";
    if (fault != "none" && !skip_compute_reset && !skip_fabric_reset) begin
      $display("reset-x: FAIL (unknown fault %s)", fault);
      $stop;
    end
  end

  // Failure reporting
  int failures = 0;
  int unknown_samples = 0;
  int messages = 0;

  task automatic fail(input string text);
    failures++;
    if (messages < MAX_MESSAGES) begin
      $display("%0.3f ns: %s", $realtime, text);
    end else if (messages == MAX_MESSAGES) begin
      $display("further messages suppressed");
    end
    messages++;
  endtask

  // Unknown samples per output
  localparam int TRIG_STROBE = 0;
  localparam int TRIG_DATA = 1;
  localparam int SCAN_OUT = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;
  localparam int HRDATA = 5;
  localparam int OUTPUTS = 6;

  string output_name [OUTPUTS] = '{"trig_strobe", "trig_data", "scan_out", "ahb_hreadyout",
                                   "ahb_hresp", "ahb_hrdata"};
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  task automatic unknown(input int index, input string text);
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $realtime;
    end
    last_unknown[index] = $realtime;
    unknown_count[index]++;
    unknown_samples++;
    fail(text);
  endtask

  task automatic report_unknowns();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("%s unknown in %0d samples, from %0.3f ns to %0.3f ns", output_name[i],
                 unknown_count[i], first_unknown[i], last_unknown[i]);
      end
    end
  endtask

  function automatic string unknown_channels(input logic [DATA_BITS-1:0] value);
    string list = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if ($isunknown(value[c*WORD_BITS +: WORD_BITS])) begin
        list = {list, $sformatf(" %0d", c)};
      end
    end
    return list;
  endfunction

  // Known-value watch. The compute outputs are sampled once per clk cycle and the fabric
  // outputs once per ahb_hclk cycle, mid-cycle, from the moment each domain has taken its
  // first reset until the end. While quiet is set, no transfer or strobe is under way and
  // the outputs must also hold their idle values.
  logic compute_watch = 1'b0;
  logic fabric_watch = 1'b0;
  logic quiet = 1'b0;
  int compute_samples = 0;
  int fabric_samples = 0;
  int strobes_seen = 0;

  always @(negedge clk) begin
    if (compute_watch) begin
      compute_samples++;
      if ($isunknown(trig_strobe)) begin
        unknown(TRIG_STROBE, $sformatf("trig_strobe is %b", trig_strobe));
      end
      if ($isunknown(trig_data)) begin
        unknown(TRIG_DATA, $sformatf("trig_data unknown in channels%s",
                                     unknown_channels(trig_data)));
      end
      if ($isunknown(scan_out)) begin
        unknown(SCAN_OUT, $sformatf("scan_out is %b", scan_out));
      end
      if (trig_strobe === 1'b1) begin
        strobes_seen++;
      end
      if (quiet && trig_strobe !== 1'b0) begin
        fail($sformatf("trig_strobe is %b without a strobe", trig_strobe));
      end
      // Every lane stays idle, so the output words stay 0
      if (!$isunknown(trig_data) && trig_data !== '0) begin
        fail("trig_data is not 0 with every lane idle");
      end
      if (!$isunknown(scan_out) && scan_out !== '0) begin
        fail($sformatf("scan_out is %h", scan_out));
      end
    end
  end

  always @(negedge ahb_hclk) begin
    if (fabric_watch) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown(HREADYOUT, $sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        unknown(HRESP, $sformatf("ahb_hresp is %b", ahb_hresp));
      end
      if ($isunknown(ahb_hrdata)) begin
        unknown(HRDATA, $sformatf("ahb_hrdata is %h", ahb_hrdata));
      end
      if (quiet && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== {1'b1, 1'b0, 32'h0}) begin
        fail($sformatf("idle slave shows hreadyout %b hresp %b hrdata %h", ahb_hreadyout,
                       ahb_hresp, ahb_hrdata));
      end
    end
  end

  // Resets at their minimum lengths. rst_n may change at any time, so it is asserted and
  // released away from the clk edges, while ahb_hresetn follows an ahb_hclk edge.
  task automatic compute_reset(input logic skip);
    if (!skip) begin
      rst_n = 1'b0;
    end
    fork
      begin
        repeat (2) @(posedge clk);
        compute_watch = 1'b1;
      end
    join_none
    #(RESET_CLK_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input logic skip);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    if (!skip) begin
      ahb_hresetn = 1'b0;
    end
    fabric_watch = 1'b1;
    repeat (RESET_HCLK_CYCLES) @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  // AHB-Lite master, one single transfer at a time
  task automatic transfer(input logic write, input logic [14:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic error,
                          output logic [31:0] rdata);
    int waited;

    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 1'b1;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;

    waited = 0;
    do begin
      @(posedge ahb_hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 1'b0;
    ahb_hwdata = wdata;

    waited = 0;
    do begin
      @(posedge ahb_hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("transfer at %h not finished after %0d ahb_hclk cycles", address, waited));
      error = 1'bx;
    end
    #(DRIVE_DELAY);
    ahb_hwdata = '0;
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected);
    logic error;
    logic [31:0] rdata;
    transfer(1'b0, address, 3'b010, '0, error, rdata);
    if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read of %h gave response %b data %h, expected OKAY %h", address, error,
                     rdata, expected));
    end
  endtask

  task automatic expect_write(input logic [14:0] address, input logic [31:0] wdata,
                              input logic expected_error);
    logic error;
    logic [31:0] rdata;
    transfer(1'b1, address, 3'b010, wdata, error, rdata);
    if (error !== expected_error) begin
      fail($sformatf("write of %h gave response %b, expected %b", address, error,
                     expected_error));
    end
  endtask

  task automatic expect_error_read(input logic [14:0] address, input logic [2:0] size,
                                   input logic [31:0] held);
    logic error;
    logic [31:0] rdata;
    transfer(1'b0, address, size, '0, error, rdata);
    if (error !== 1'b1 || rdata !== held) begin
      fail($sformatf("read of %h size %0d gave response %b data %h, expected ERROR %h",
                     address, size, error, rdata, held));
    end
  endtask

  // Strobes, driven just after a clk edge. The next strobe is sampled gap edges later.
  task automatic send_strobe(input int gap);
    adc_data = {CHANNELS{12'h5A3}};
    adc_strobe = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    adc_strobe = 1'b0;
    repeat (gap - 1) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Sequence
  int accepted;
  int strobes_before;

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    report_unknowns();
    $display("reset-x: FAIL (fault %s, time limit, %0d failures)", fault, failures);
    $stop;
  end

  initial begin
    // Power-up with both resets at their minimum length, rst_n released first
    #(2.0 * CLK_PERIOD + 1.7);
    quiet = 1'b1;
    fork
      compute_reset(skip_compute_reset);
      fabric_reset(skip_fabric_reset);
    join

    // Idle after the release
    repeat (QUIET_CLK_CYCLES) @(posedge clk);
    quiet = 1'b0;

    // Register and table transfers
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_LANE_ENABLE, 32'h0);
    expect_read(ADDRESS_LANE_STATUS, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h0);
    expect_read(ADDRESS_COUNT, 32'h0);
    expect_write(ADDRESS_THRESHOLD_4, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDRESS_THRESHOLD_4, 32'h0000_3FFF);
    expect_write(ADDRESS_TABLE_2_WORD_37, 32'hA5C3_1E96, 1'b0);
    expect_read(ADDRESS_TABLE_2_WORD_37, 32'hA5C3_1E96);

    // ERROR from each side, hrdata holding the last OKAY read
    expect_error_read(ADDRESS_ID, 3'b001, 32'hA5C3_1E96);
    expect_error_read(ADDRESS_ID + 15'h2, 3'b010, 32'hA5C3_1E96);
    expect_error_read(ADDRESS_UNMAPPED, 3'b010, 32'hA5C3_1E96);
    expect_write(ADDRESS_ID, 32'h0, 1'b1);

    // Strobes with every lane idle, one of them early
    strobes_before = strobes_seen;
    @(posedge clk);
    #(DRIVE_DELAY);
    send_strobe(3);
    send_strobe(4);
    send_strobe(1);
    send_strobe(3);
    send_strobe(3);
    send_strobe(7);
    accepted = 5;
    repeat (20) @(posedge clk);
    if (strobes_seen - strobes_before != accepted) begin
      fail($sformatf("%0d trig_strobe cycles for %0d accepted strobes",
                     strobes_seen - strobes_before, accepted));
    end
    expect_read(ADDRESS_COUNT, 32'(accepted));
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_write(ADDRESS_STATUS, 32'h1, 1'b0);
    expect_read(ADDRESS_STATUS, 32'h0);

    // Both resets again, ahb_hresetn released first
    quiet = 1'b1;
    fork
      begin
        #(3.0 * CLK_PERIOD);
        compute_reset(1'b0);
      end
      fabric_reset(1'b0);
    join
    repeat (QUIET_CLK_CYCLES / 4) @(posedge clk);
    quiet = 1'b0;
    expect_read(ADDRESS_COUNT, 32'h0);
    expect_read(ADDRESS_TABLE_2_WORD_37, 32'hA5C3_1E96);
    strobes_before = strobes_seen;
    @(posedge clk);
    #(DRIVE_DELAY);
    send_strobe(3);
    repeat (20) @(posedge clk);
    if (strobes_seen - strobes_before != 1) begin
      fail($sformatf("%0d trig_strobe cycles for one strobe", strobes_seen - strobes_before));
    end
    repeat (4) @(posedge ahb_hclk);

    if (compute_samples == 0 || fabric_samples == 0) begin
      fail("no output was sampled");
    end
    if (failures == 0) begin
      $display("reset-x: PASS (fault %s, %0d clk and %0d hclk cycles checked)", fault,
               compute_samples, fabric_samples);
      $finish;
    end
    report_unknowns();
    $display("reset-x: FAIL (fault %s, %0d failures, %0d unknown samples, %0d clk and %0d hclk)",
             fault, failures, unknown_samples, compute_samples, fabric_samples);
    $stop;
  end

endmodule
