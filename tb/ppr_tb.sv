// Self-checking top-level testbench of the trigger preprocessor
`timescale 1ns/1ps

module ppr_tb;

  localparam int LANES = 6;
  localparam int SLOTS = 3;
  localparam int CHANNELS = 18;
  localparam int LATENCY = 11;
  localparam int LATENCY_BUDGET = 15;
  localparam int DRAIN_CYCLES = 12;
  localparam int TABLE_WORDS = 512;
  localparam int MAX_LINES = 65536;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RESET_CLK_CYCLES = 12;
  localparam int RESET_HCLK_CYCLES = 5;
  localparam int MAX_ERROR_LINES = 60;

  // Register map
  localparam logic [14:0] ADDRESS_ID = 15'h0000;
  localparam logic [14:0] ADDRESS_LANE_ENABLE = 15'h0004;
  localparam logic [14:0] ADDRESS_LANE_STATUS = 15'h0008;
  localparam logic [14:0] ADDRESS_STATUS = 15'h000C;
  localparam logic [14:0] ADDRESS_COUNT = 15'h0010;
  localparam logic [23:0] ID_PREFIX = {16'h5052, 8'h01};

  localparam int PEDESTAL = 0;
  localparam int COEFF = 1;
  localparam int SHIFT = 2;
  localparam int THRESHOLD = 3;
  localparam int SAT_T1 = 4;
  localparam int SAT_T2 = 5;

  localparam int TARGET_UNMAPPED = 0;
  localparam int TARGET_ID = 1;
  localparam int TARGET_LANE_ENABLE = 2;
  localparam int TARGET_LANE_STATUS = 3;
  localparam int TARGET_STATUS = 4;
  localparam int TARGET_COUNT = 5;
  localparam int TARGET_CONFIG = 6;
  localparam int TARGET_TABLE = 7;

  // Transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int NOT_STARTED = 3;

  // Read data expectations
  localparam int DATA_ANY = 0;
  localparam int DATA_EXACT = 1;
  localparam int DATA_MASKED = 2;
  localparam int DATA_RANGE = 3;

  localparam int LANE_IDLE = 0;
  localparam int LANE_RUN = 1;
  localparam int LANE_DRAIN = 2;

  // Stimulus kinds per channel
  localparam int STIM_PULSE = 0;
  localparam int STIM_FLAT = 1;
  localparam int STIM_ZIGZAG = 2;
  localparam int STIM_SEQUENCE = 3;
  localparam int STIM_NOISE = 4;

  typedef struct {
    int kind;
    int channel;
    int index;
    int lane;
    int word;
  } target_t;

  typedef struct {
    bit okay;
    bit error;
    int kind;
    logic [31:0] value;
    logic [31:0] other;
    bit either;
    logic [31:0] care;
    longint low;
    longint high;
  } expect_t;

  typedef struct {
    bit active;
    bit select;
    bit write;
    logic [14:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    bit from_file;
    int file_response;
    logic [31:0] file_data;
    int result;
    logic [31:0] rdata;
    longint edge_address;
    longint edge_done;
    real time_address;
    real time_done;
  } beat_t;

  typedef struct {
    longint e0;
    longint index;
    logic [251:0] words;
    logic [17:0] known;
    logic [5:0] taking;
    bit from_file;
    bit optional;
    bit window;
    logic [5:0] maybe_zero;
    logic [5:0] disabling;
  } output_t;

  typedef struct {
    int gap;
    bit exact;
    longint at_edge;
    logic [215:0] data;
  } request_t;

  // Status value 2 marks a span in which the lane may already be idle
  typedef struct {
    longint at_edge;
    int lane;
    int value;
  } status_event_t;

  typedef struct {
    longint at_edge;
    bit value;
  } flag_event_t;

  typedef struct {
    int kind;
    bit write;
    logic [14:0] address;
    logic [31:0] data;
    logic [2:0] size;
    int count;
    int option;
  } operation_t;

  // Ports
  logic clk;
  logic rst_n;
  logic [12*CHANNELS-1:0] adc_data;
  logic adc_strobe;
  logic [14*CHANNELS-1:0] trig_data;
  logic trig_strobe;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [14:0] ahb_haddr;
  logic ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic hready_hold_low;
  assign ahb_hready = ahb_hreadyout & ~hready_hold_low;

  ppr dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_strobe(adc_strobe),
    .trig_data(trig_data),
    .trig_strobe(trig_strobe),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int unsigned seed;
  real clk_period;
  real hclk_offset;
  int errors;
  longint outputs_checked;
  longint words_checked;
  longint words_unknown;
  longint transfers_checked;
  longint window_words;
  longint window_lanes;
  int worst_latency;
  int boundary_hits;
  int taps = 5;
  bit taps_known = 1'b0;
  bit verbose = 1'b0;
  bit measure_window = 1'b0;
  realtime strobes_from = 0.0;
  realtime strobes_to = 0.0;
  bit file_mode = 1'b0;
  bit data_noise = 1'b0;
  bit ahb_noise = 1'b0;
  logic [31:0] random_state;

  // Clock edge bookkeeping
  longint clk_edges;
  longint outputs_judged_from = 64'h7FFF_FFFF_FFFF_FFFF;

  // Expected outputs
  output_t expectations[$];
  longint zero_from;
  longint zero_to;

  // Strobe requests
  request_t strobe_requests[$];
  int strobes_pending;
  longint previous_strobe_edge;

  // AHB engine
  beat_t beats[64];
  int beat_count;
  bit ahb_engaged = 1'b0;
  bit ahb_paused = 1'b0;
  bit ahb_phase = 1'b0;
  bit raw_phase = 1'b0;
  bit data_phase_active = 1'b0;
  longint address_accepted_count;
  int ahb_requests = 0;
  int foreground_waiting = 0;
  int ahb_served = 0;
  bit ahb_run_now = 1'b0;
  bit hresetn_seen_high;
  int measured_cycles;

  // Reset bookkeeping
  bit compute_reset_low = 1'b1;
  longint release_edge;
  real compute_fall_time;
  real compute_rise_time;
  real fabric_release_time;
  longint compute_accept_from;

  // Configuration and table shadow
  logic [31:0] config_value[CHANNELS][6];
  logic [31:0] config_other[CHANNELS][6];
  bit config_either[CHANNELS][6];
  logic [5:0] enable_value;
  logic [31:0] table_value[LANES][TABLE_WORDS];
  logic [31:0] table_other[LANES][TABLE_WORDS];
  bit table_known[LANES][TABLE_WORDS];
  bit table_either[LANES][TABLE_WORDS];

  // Lane and channel state
  int lane_state[LANES];
  longint drain_end[LANES];
  int history_d[CHANNELS][8];
  int last_x[CHANNELS];
  int prior_x[CHANNELS];
  int last_y[CHANNELS];
  int prior_y[CHANNELS];
  int samples_taken[CHANNELS];
  int sat_pending[CHANNELS];
  int sat_slope[CHANNELS];
  bit word_known;
  logic [5:0] uncertain_lanes = '0;
  longint uncertain_from;
  longint uncertain_first[LANES];
  logic [41:0] seen_words[LANES][3];
  longint seen_edges[LANES][3];
  bit lane_zeroed[LANES];
  bit drain_peak_cover[LANES][SLOTS][4];
  longint peak_words;
  longint saturated_words;

  // Crossing bookkeeping
  longint last_accepted;
  longint accepted_total;
  longint early_total;
  longint accepted_edges[$];
  status_event_t status_events[$];
  flag_event_t early_events[$];

  // Vector files
  logic [255:0] stimulus[MAX_LINES];
  logic [255:0] expected_lines[MAX_LINES];
  int expected_index;
  int expected_count;

  // Stimulus generator
  int stim_mode[CHANNELS];
  int stim_level[CHANNELS];
  int stim_high[CHANNELS];
  int stim_phase[CHANNELS];
  int sequence_data[CHANNELS][48];
  int sequence_length[CHANNELS];
  int pulse_position[CHANNELS];
  int pulse_height[CHANNELS];
  int pulse_rate;
  bit pulse_shared;
  int stim_step;

  // Operation queue and background processes
  operation_t operations[$];
  longint operations_pushed = 0;
  longint operations_done = 0;
  logic [215:0] given_samples[$];
  bit strobe_traffic_on = 1'b0;
  bit ahb_traffic_on = 1'b0;
  bit strobe_traffic_done = 1'b1;
  bit ahb_traffic_done = 1'b1;
  bit poll_on = 1'b0;
  bit poll_done = 1'b1;

  // Coverage of directed cases
  int drain_error_cover;
  int drain_status_cover;
  int drain_enable_cover;
  int first_cycle_cover;
  int reset_sweep_points;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERROR_LINES)
      $display("ERROR run %s t=%0.3f ns: %s", test_name, $realtime, message);
    else if (errors == MAX_ERROR_LINES + 1)
      $display("ERROR run %s: further errors are only counted", test_name);
  endfunction

  // Random numbers

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [215:0] random_samples();
    logic [215:0] data;
    for (int c = 0; c < CHANNELS; c++) data[12*c +: 12] = 12'(random32());
    return data;
  endfunction

  // Address helpers

  function automatic logic [14:0] config_address(int channel, int index);
    return 15'('h400 + 32 * channel + 4 * index);
  endfunction

  function automatic logic [14:0] table_address(int lane, int word);
    return 15'('h4000 + 'h800 * lane + 4 * word);
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      PEDESTAL, SAT_T1, SAT_T2: return 32'h0000_0FFF;
      COEFF: return 32'((64'd1 << (4 * taps)) - 1);
      SHIFT: return 32'h0000_0003;
      default: return 32'h0000_3FFF;
    endcase
  endfunction

  function automatic target_t decode(logic [14:0] address);
    target_t target;
    int offset;
    target.kind = TARGET_UNMAPPED;
    target.channel = 0;
    target.index = 0;
    target.lane = 0;
    target.word = 0;
    if (address == ADDRESS_ID) target.kind = TARGET_ID;
    else if (address == ADDRESS_LANE_ENABLE) target.kind = TARGET_LANE_ENABLE;
    else if (address == ADDRESS_LANE_STATUS) target.kind = TARGET_LANE_STATUS;
    else if (address == ADDRESS_STATUS) target.kind = TARGET_STATUS;
    else if (address == ADDRESS_COUNT) target.kind = TARGET_COUNT;
    else if (address >= 15'h0400 && address < 15'h0640) begin
      offset = int'(address) - 'h400;
      target.channel = offset / 32;
      target.index = (offset % 32) / 4;
      if (target.index < 6) target.kind = TARGET_CONFIG;
    end else if (address >= 15'h4000 && address < 15'h7000) begin
      offset = int'(address) - 'h4000;
      target.lane = offset / 'h800;
      target.word = (offset % 'h800) / 4;
      target.kind = TARGET_TABLE;
    end
    return target;
  endfunction

  // Contract arithmetic

  function automatic int clamp(longint value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  function automatic int coefficient(int channel, int k);
    return int'((config_value[channel][COEFF] >> (4 * k)) & 32'hF);
  endfunction

  function automatic int interpolate(logic [31:0] word, int fraction);
    int base;
    int delta;
    int product;
    base = int'(word[31:16]);
    delta = int'($signed(word[15:0]));
    product = delta * fraction;
    return clamp(longint'(base) + longint'((product + 64) >>> 7), 0, 4095);
  endfunction

  function automatic void channel_clear(int channel);
    for (int k = 0; k < 8; k++) history_d[channel][k] = 0;
    last_x[channel] = 0;
    prior_x[channel] = 0;
    last_y[channel] = 0;
    prior_y[channel] = 0;
    samples_taken[channel] = 0;
    sat_pending[channel] = 0;
    sat_slope[channel] = 0;
  endfunction

  // One sample taken by a running lane; returns the word of the crossing it decides
  function automatic logic [13:0] channel_step(int channel, int x);
    int lane;
    int slot;
    int n;
    int d;
    int y;
    int threshold;
    int limit1;
    int limit2;
    longint sum;
    bit peak;
    bit saturated;
    int slope_used;
    int address;
    int fraction;
    logic [13:0] word;
    lane = channel / SLOTS;
    slot = channel % SLOTS;
    n = samples_taken[channel];
    word = '0;
    word_known = 1'b1;
    for (int index = 0; index < 6; index++)
      if (config_either[channel][index]) word_known = 1'b0;

    // Pedestal and filter
    d = x - int'(config_value[channel][PEDESTAL] & 32'hFFF);
    sum = longint'(coefficient(channel, 0)) * d;
    for (int k = 1; k < taps; k++) sum += longint'(coefficient(channel, k)) * history_d[channel][k-1];
    sum = sum >>> (config_value[channel][SHIFT] & 32'h3);
    y = clamp(sum, 0, 16383);

    // Peak of the previous crossing
    threshold = int'(config_value[channel][THRESHOLD] & 32'h3FFF);
    peak = (n >= taps + 1) && (last_y[channel] > prior_y[channel]) && (last_y[channel] >= y)
           && (last_y[channel] >= threshold);

    // Saturation state
    saturated = (sat_pending[channel] == 1);
    slope_used = sat_slope[channel];
    if (sat_pending[channel] > 0) sat_pending[channel]--;
    limit1 = int'(config_value[channel][SAT_T1] & 32'hFFF);
    limit2 = int'(config_value[channel][SAT_T2] & 32'hFFF);
    if (n >= 2 && x == 4095 && last_x[channel] != 4095) begin
      sat_pending[channel] = (last_x[channel] > limit1 && prior_x[channel] > limit2) ? 1 : 2;
      sat_slope[channel] = clamp(longint'(last_x[channel] - prior_x[channel]), 0, 4095);
    end

    // Table lookup and interpolation
    if (peak || saturated) begin
      if (saturated) begin
        address = 384 + 32 * slot + (slope_used >> 7);
        fraction = slope_used & 127;
      end else begin
        address = 128 * slot + (last_y[channel] >> 7);
        fraction = last_y[channel] & 127;
      end
      if (!table_known[lane][address] || table_either[lane][address]) word_known = 1'b0;
      word = {saturated, peak, 12'(interpolate(table_value[lane][address], fraction))};
      if (peak) peak_words++;
      if (saturated) saturated_words++;
    end

    // Histories
    for (int k = 7; k > 0; k--) history_d[channel][k] = history_d[channel][k-1];
    history_d[channel][0] = d;
    prior_y[channel] = last_y[channel];
    last_y[channel] = y;
    prior_x[channel] = last_x[channel];
    last_x[channel] = x;
    if (samples_taken[channel] < 1000000) samples_taken[channel]++;
    return word;
  endfunction

  // Flags in flight when a lane stops taking samples, from the outputs that were seen
  function automatic void record_drain_cover(int lane, longint e0d);
    longint age;
    int stage;
    for (int k = 0; k < 3; k++) begin
      age = e0d - seen_edges[lane][k];
      if (age > 0 && age < LATENCY) begin
        stage = int'((age + 2) / 3);
        if (stage > 3) stage = 3;
        for (int slot = 0; slot < SLOTS; slot++)
          if (seen_words[lane][k][14*slot + 12]) drain_peak_cover[lane][slot][stage] = 1'b1;
      end
    end
  endfunction

  // Lane states at an accepted strobe
  function automatic void model_lanes(longint e0, logic [215:0] data, output logic [251:0] words,
                                      output logic [17:0] known, output logic [5:0] taking,
                                      output logic [5:0] maybe_zero, output logic [5:0] disabling);
    int channel;
    logic [13:0] word;
    words = '0;
    known = '1;
    taking = '0;
    maybe_zero = '0;
    disabling = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] == LANE_DRAIN && e0 >= drain_end[lane]) begin
        if (e0 == drain_end[lane] && enable_value[lane]) begin
          boundary_hits++;
          known[3*lane +: 3] = 3'b000;
        end
        lane_state[lane] = LANE_IDLE;
      end
      case (lane_state[lane])
        LANE_IDLE:
          if (enable_value[lane]) begin
            lane_state[lane] = LANE_RUN;
            status_events.push_back('{e0, lane, 1});
            for (int slot = 0; slot < SLOTS; slot++) channel_clear(SLOTS * lane + slot);
          end
        LANE_RUN:
          if (!enable_value[lane]) begin
            lane_state[lane] = LANE_DRAIN;
            drain_end[lane] = e0 + DRAIN_CYCLES;
            if (uncertain_first[lane] >= 0) status_events.push_back('{uncertain_first[lane] + DRAIN_CYCLES, lane, 2});
            status_events.push_back('{e0 + DRAIN_CYCLES, lane, 0});
            uncertain_first[lane] = -1;
            disabling[lane] = 1'b1;
          end
        default: ;
      endcase
      if (lane_state[lane] == LANE_RUN) begin
        taking[lane] = 1'b1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          channel = SLOTS * lane + slot;
          word = channel_step(channel, int'(data[12*channel +: 12]));
          words[14*channel +: 14] = word;
          if (!word_known) known[channel] = 1'b0;
        end
        // A disable still crossing the bridge may stop the lane at this strobe already
        if (uncertain_lanes[lane] && e0 >= uncertain_from) begin
          maybe_zero[lane] = 1'b1;
          if (uncertain_first[lane] < 0) uncertain_first[lane] = e0;
        end
      end
    end
  endfunction

  // Strobe sampled at edge e0
  function automatic void model_strobe(longint e0, logic [215:0] data);
    output_t entry;
    logic [255:0] line;
    logic [251:0] model_words;
    if (compute_reset_low || e0 < compute_accept_from) return;
    if (e0 - last_accepted < 3) begin
      early_events.push_back('{e0, 1'b1});
      early_total++;
      return;
    end
    entry.window = measure_window && (e0 - last_accepted == 3);
    last_accepted = e0;
    accepted_edges.push_back(e0);
    entry.index = accepted_total;
    accepted_total++;
    entry.e0 = e0;
    entry.optional = 1'b0;
    model_lanes(e0, data, model_words, entry.known, entry.taking, entry.maybe_zero, entry.disabling);
    entry.words = model_words;
    entry.from_file = 1'b0;
    if (file_mode) begin
      if (expected_index >= expected_count) begin
        fail($sformatf("strobe at edge %0d accepted beyond the %0d lines of the expected file",
                       e0, expected_count));
      end else begin
        line = expected_lines[expected_index];
        expected_index++;
        entry.words = line[251:0];
        entry.from_file = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (entry.known[c] && model_words[14*c +: 14] != line[14*c +: 14])
            fail($sformatf("MODEL crossing %0d channel %0d: expected file 0x%04h, bench arithmetic 0x%04h",
                           entry.index, c, line[14*c +: 14], model_words[14*c +: 14]));
      end
    end
    if (entry.window) window_lanes += $countones(entry.taking);
    expectations.push_back(entry);
  endfunction

  function automatic void model_compute_reset(longint k);
    output_t kept[$];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 6; index++) begin
        config_value[c][index] = '0;
        config_either[c][index] = 1'b0;
      end
      channel_clear(c);
    end
    enable_value = '0;
    uncertain_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_IDLE;
      drain_end[lane] = 0;
      uncertain_first[lane] = -1;
    end
    status_events.delete();
    early_events.delete();
    accepted_edges.delete();
    last_accepted = -1000;

    // Outputs loaded up to edge k+1 still appear, the one at k+2 may, later ones never
    foreach (expectations[i]) begin
      if (expectations[i].e0 + LATENCY <= k + 1) kept.push_back(expectations[i]);
      else if (expectations[i].e0 + LATENCY == k + 2) begin
        kept.push_back(expectations[i]);
        kept[kept.size() - 1].optional = 1'b1;
      end
    end
    expectations = kept;
    zero_from = k + 3;
    zero_to = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // Model views over a window of clk edges

  function automatic int status_at(int lane, longint e);
    for (int i = status_events.size() - 1; i >= 0; i--)
      if (status_events[i].lane == lane && status_events[i].at_edge <= e) return status_events[i].value;
    return 0;
  endfunction

  function automatic bit early_at(longint e);
    longint best;
    bit value;
    best = -1;
    value = 1'b0;
    foreach (early_events[i])
      if (early_events[i].at_edge <= e && early_events[i].at_edge >= best) begin
        best = early_events[i].at_edge;
        value = early_events[i].value;
      end
    return value;
  endfunction

  function automatic longint count_at(longint e);
    longint count;
    count = accepted_edges.size();
    for (int i = accepted_edges.size() - 1; i >= 0 && accepted_edges[i] > e; i--) count--;
    return count;
  endfunction

  // 0: compute domain out of reset, 1: seen in reset by the fabric, 2: either
  function automatic int fabric_reset_view(real time_address, real time_done);
    bit in_reset;
    real maybe_from;
    real maybe_to;
    real sure_from;
    real sure_to;
    if (compute_fall_time < -1.0) return 0;
    in_reset = compute_fall_time > compute_rise_time;
    maybe_from = compute_fall_time;
    maybe_to = in_reset ? 1.0e18 : compute_rise_time + 2.0 * clk_period + 3.0 * HCLK_PERIOD + 1.0;
    sure_from = compute_fall_time + 2.0 * clk_period + 3.0 * HCLK_PERIOD + 1.0;
    if (fabric_release_time + 3.0 * HCLK_PERIOD + 1.0 > sure_from)
      sure_from = fabric_release_time + 3.0 * HCLK_PERIOD + 1.0;
    sure_to = in_reset ? 1.0e18 : compute_rise_time + clk_period + HCLK_PERIOD - 0.01;
    if (time_address >= sure_from && time_address < sure_to) return 1;
    if (time_done >= maybe_from && time_address <= maybe_to) return 2;
    return 0;
  endfunction

  // AHB expectation from the model

  function automatic expect_t expect_transfer(beat_t b);
    expect_t x;
    target_t target;
    int view;
    longint low;
    longint high;
    bit seen0;
    bit seen1;
    x.okay = 1'b1;
    x.error = 1'b0;
    x.kind = DATA_ANY;
    x.value = '0;
    x.other = '0;
    x.either = 1'b0;
    x.care = '0;
    x.low = 0;
    x.high = 0;

    // The compute side acts between the address edge and two fabric edges before completion
    low = b.edge_address;
    high = b.edge_done - (b.result == ERROR ? 6 : 4);
    if (high < low + 1) high = low + 1;

    view = fabric_reset_view(b.time_address, b.time_done);
    target = decode(b.address);
    if (b.size != 3'b010 || b.address[1:0] != 2'b00 || view == 1 || target.kind == TARGET_UNMAPPED) begin
      x.okay = 1'b0;
      x.error = 1'b1;
      return x;
    end

    case (target.kind)
      TARGET_ID:
        if (b.write) begin
          x.okay = 1'b0;
          x.error = 1'b1;
        end else if (taps_known) begin
          x.kind = DATA_EXACT;
          x.value = {ID_PREFIX, 8'(taps)};
        end
      TARGET_LANE_ENABLE:
        if (!b.write) begin
          x.kind = DATA_EXACT;
          x.value = {26'b0, enable_value};
        end
      TARGET_LANE_STATUS:
        if (b.write) begin
          x.okay = 1'b0;
          x.error = 1'b1;
        end else begin
          x.kind = DATA_MASKED;
          x.care = '1;
          for (int lane = 0; lane < LANES; lane++) begin
            seen0 = 1'b0;
            seen1 = 1'b0;
            for (longint e = low; e <= high; e++) begin
              if (status_at(lane, e) != 0) seen1 = 1'b1;
              if (status_at(lane, e) != 1) seen0 = 1'b1;
            end
            if (seen0 && seen1) x.care[lane] = 1'b0;
            else x.value[lane] = seen1;
          end
        end
      TARGET_STATUS:
        if (!b.write) begin
          x.kind = DATA_MASKED;
          x.care = '1;
          seen0 = 1'b0;
          seen1 = 1'b0;
          for (longint e = low; e <= high; e++)
            if (early_at(e)) seen1 = 1'b1;
            else seen0 = 1'b1;
          if (seen0 && seen1) x.care[0] = 1'b0;
          else x.value[0] = seen1;
        end
      TARGET_COUNT:
        if (b.write) begin
          x.okay = 1'b0;
          x.error = 1'b1;
        end else begin
          x.kind = DATA_RANGE;
          x.low = count_at(low);
          x.high = count_at(high);
        end
      TARGET_CONFIG:
        if (!b.write) begin
          x.kind = DATA_EXACT;
          x.value = config_value[target.channel][target.index];
          x.other = config_other[target.channel][target.index];
          x.either = config_either[target.channel][target.index];
        end
      default: begin
        seen0 = 1'b0;
        seen1 = 1'b0;
        for (longint e = low; e <= high; e++) begin
          if (status_at(target.lane, e) != 0) seen1 = 1'b1;
          if (status_at(target.lane, e) != 1) seen0 = 1'b1;
        end
        if (enable_value[target.lane] || !seen0) begin
          x.okay = 1'b0;
          x.error = 1'b1;
        end else if (seen1) x.error = 1'b1;
        if (!b.write && table_known[target.lane][target.word]) begin
          x.kind = DATA_EXACT;
          x.value = table_value[target.lane][target.word];
          x.other = table_other[target.lane][target.word];
          x.either = table_either[target.lane][target.word];
        end
      end
    endcase

    if (view == 2) begin
      x.error = 1'b1;
      if (!b.write && target.kind != TARGET_ID) x.kind = DATA_ANY;
    end
    return x;
  endfunction

  function automatic bit transfer_allowed(expect_t x, bit write, int result, logic [31:0] data);
    if (result == OKAY && !x.okay) return 1'b0;
    if (result == ERROR && !x.error) return 1'b0;
    if (result == OKAY && !write)
      case (x.kind)
        DATA_EXACT: return data == x.value || (x.either && data == x.other);
        DATA_MASKED: return ((data ^ x.value) & x.care) == '0;
        DATA_RANGE: return longint'(data) >= x.low && longint'(data) <= x.high;
        default: return 1'b1;
      endcase
    return 1'b1;
  endfunction

  function automatic string describe_expect(expect_t x, bit write);
    string text;
    text = x.okay && x.error ? "OKAY or ERROR" : x.okay ? "OKAY" : "ERROR";
    if (!write && x.okay)
      case (x.kind)
        DATA_EXACT: text = x.either ? $sformatf("%s data 0x%08h or 0x%08h", text, x.value, x.other)
                                    : $sformatf("%s data 0x%08h", text, x.value);
        DATA_MASKED: text = $sformatf("%s data 0x%08h under mask 0x%08h", text, x.value, x.care);
        DATA_RANGE: text = $sformatf("%s data %0d..%0d", text, x.low, x.high);
        default: ;
      endcase
    return text;
  endfunction

  function automatic string describe_result(int result, bit write, logic [31:0] data);
    if (result == ERROR) return "ERROR";
    if (write) return "OKAY";
    return $sformatf("OKAY data 0x%08h", data);
  endfunction

  // Shadow update once a transfer has ended
  function automatic void apply_transfer(beat_t b);
    target_t target;
    bit fall_inside;
    logic [31:0] value;
    if (!b.write || b.result == NOT_STARTED) return;
    if (b.size != 3'b010 || b.address[1:0] != 2'b00) return;
    target = decode(b.address);
    fall_inside = compute_fall_time >= b.time_address - 0.001 && compute_fall_time <= b.time_done + 0.001;
    case (target.kind)
      TARGET_LANE_ENABLE:
        if (fall_inside || b.result == CUT) fail("bench: a LANE_ENABLE write met a reset, which the bench does not model");
        else begin
          if (b.result == OKAY) enable_value = b.wdata[5:0];
          uncertain_lanes = '0;
        end
      TARGET_STATUS:
        if (b.result == OKAY && !fall_inside && b.wdata[0]) early_events.push_back('{b.edge_done, 1'b0});
      TARGET_CONFIG: begin
        value = b.wdata & config_mask(target.index);
        if (fall_inside) ;
        else if (b.result == OKAY) begin
          config_value[target.channel][target.index] = value;
          config_either[target.channel][target.index] = 1'b0;
        end else if (b.result == CUT && value != config_value[target.channel][target.index]) begin
          config_other[target.channel][target.index] = value;
          config_either[target.channel][target.index] = 1'b1;
        end
      end
      TARGET_TABLE:
        if (b.result == OKAY) begin
          table_value[target.lane][target.word] = b.wdata;
          table_known[target.lane][target.word] = 1'b1;
          table_either[target.lane][target.word] = 1'b0;
        end else if ((b.result == CUT || fall_inside) && table_known[target.lane][target.word]
                     && b.wdata != table_value[target.lane][target.word]) begin
          table_other[target.lane][target.word] = b.wdata;
          table_either[target.lane][target.word] = 1'b1;
        end
      default: ;
    endcase
  endfunction

  // A read that settles a word which may hold either of two values
  function automatic void settle_read(beat_t b);
    target_t target;
    target = decode(b.address);
    if (b.write || b.result != OKAY || b.size != 3'b010 || b.address[1:0] != 2'b00) return;
    if (target.kind == TARGET_CONFIG && config_either[target.channel][target.index]
        && b.rdata == config_other[target.channel][target.index]) begin
      config_value[target.channel][target.index] = b.rdata;
      config_either[target.channel][target.index] = 1'b0;
    end else if (target.kind == TARGET_CONFIG && b.rdata == config_value[target.channel][target.index])
      config_either[target.channel][target.index] = 1'b0;
    if (target.kind == TARGET_TABLE && table_either[target.lane][target.word]
        && (b.rdata == table_other[target.lane][target.word] || b.rdata == table_value[target.lane][target.word])) begin
      table_value[target.lane][target.word] = b.rdata;
      table_either[target.lane][target.word] = 1'b0;
    end
  endfunction

  function automatic void complete_beat(int i);
    expect_t x;
    beat_t b;
    b = beats[i];
    if (b.result == CUT) begin
      apply_transfer(b);
      return;
    end
    x = expect_transfer(b);
    transfers_checked++;
    if (b.from_file) begin
      if (b.result != b.file_response || (!b.write && b.result == OKAY && b.rdata != b.file_data))
        fail($sformatf("%s 0x%04h: expected file %s, got %s", b.write ? "write" : "read", b.address,
                       describe_result(b.file_response, b.write, b.file_data),
                       describe_result(b.result, b.write, b.rdata)));
      if (!transfer_allowed(x, b.write, b.file_response, b.file_data))
        fail($sformatf("MODEL %s 0x%04h: expected file %s, bench model %s", b.write ? "write" : "read",
                       b.address, describe_result(b.file_response, b.write, b.file_data),
                       describe_expect(x, b.write)));
    end else if (!transfer_allowed(x, b.write, b.result, b.rdata))
      fail($sformatf("%s 0x%04h size %0d data 0x%08h: expected %s, got %s", b.write ? "write" : "read",
                     b.address, b.size, b.wdata, describe_expect(x, b.write),
                     describe_result(b.result, b.write, b.rdata)));
    else settle_read(b);
    apply_transfer(b);
  endfunction

  // Clocks and edge counters

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Strobe driver: every request is placed on the first edge its gap allows
  always @(negedge clk) begin
    longint target;
    adc_strobe = 1'b0;
    if (data_noise) adc_data = random_samples();
    if (strobe_requests.size() > 0) begin
      if (strobe_requests[0].gap < 0) target = strobe_requests[0].at_edge;
      else target = previous_strobe_edge + strobe_requests[0].gap;
      if (target <= clk_edges + 1) begin
        if (target < clk_edges + 1 && strobe_requests[0].exact)
          fail($sformatf("bench: strobe meant for edge %0d placed at edge %0d", target, clk_edges + 1));
        adc_strobe = 1'b1;
        adc_data = strobe_requests[0].data;
        previous_strobe_edge = clk_edges + 1;
        model_strobe(clk_edges + 1, strobe_requests[0].data);
        void'(strobe_requests.pop_front());
        strobes_pending--;
      end
    end
  end

  // Output monitor
  always @(negedge clk) begin
    output_t entry;
    longint latency;
    logic [13:0] expected;
    logic [13:0] got;
    logic [41:0] expected_lane;
    logic [41:0] got_lane;
    int matched;
    int c;
    if (clk_edges >= zero_from && clk_edges <= zero_to && (trig_strobe || trig_data != '0))
      fail($sformatf("trig_strobe %0b or trig_data nonzero in compute reset at edge %0d", trig_strobe, clk_edges));
    while (expectations.size() > 0 && clk_edges > expectations[0].e0 + LATENCY_BUDGET + 1) begin
      if (!expectations[0].optional)
        fail($sformatf("no trig_strobe for crossing %0d (strobe at edge %0d)", expectations[0].index,
                       expectations[0].e0));
      void'(expectations.pop_front());
    end
    if (trig_strobe && clk_edges >= outputs_judged_from) begin
      if (expectations.size() == 0 || clk_edges <= expectations[0].e0)
        fail($sformatf("trig_strobe at edge %0d with no accepted strobe pending", clk_edges));
      else begin
        entry = expectations.pop_front();
        latency = clk_edges - entry.e0;
        if (int'(latency) > worst_latency) worst_latency = int'(latency);
        if (latency != LATENCY)
          fail($sformatf("crossing %0d: trig_strobe %0d edges after the strobe, expected %0d",
                         entry.index, latency, LATENCY));
        outputs_checked++;
        matched = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          got_lane = trig_data[42*lane +: 42];
          expected_lane = entry.words[42*lane +: 42];

          // A lane whose disable was still crossing the bridge may give zeros instead, and then only zeros
          if (entry.maybe_zero[lane] && got_lane == '0 && expected_lane != '0) begin
            if (!lane_zeroed[lane]) record_drain_cover(lane, entry.e0);
            lane_zeroed[lane] = 1'b1;
            words_checked += SLOTS;
            continue;
          end
          if (entry.maybe_zero[lane] && lane_zeroed[lane] && expected_lane != '0)
            fail($sformatf("crossing %0d: lane %0d gives results again after it gave zeros for its disable",
                           entry.index, lane));

          for (int slot = 0; slot < SLOTS; slot++) begin
            c = SLOTS * lane + slot;
            expected = entry.words[14*c +: 14];
            got = trig_data[14*c +: 14];
            if (!entry.from_file && !entry.known[c]) words_unknown++;
            else begin
              words_checked++;
              if (got !== expected)
                fail($sformatf("crossing %0d channel %0d: expected 0x%04h (sat %0b peak %0b ET %0d), got 0x%04h (sat %0b peak %0b ET %0d)",
                               entry.index, c, expected, expected[13], expected[12], expected[11:0], got, got[13],
                               got[12], got[11:0]));
              else if (entry.taking[lane]) matched++;
            end
          end

          // Outputs of the crossings a lane took, for the flags in flight at its disable
          if (entry.disabling[lane] && !lane_zeroed[lane]) record_drain_cover(lane, entry.e0);
          if (!entry.maybe_zero[lane]) lane_zeroed[lane] = 1'b0;
          if (entry.taking[lane]) begin
            for (int k = 2; k > 0; k--) begin
              seen_words[lane][k] = seen_words[lane][k-1];
              seen_edges[lane][k] = seen_edges[lane][k-1];
            end
            seen_words[lane][0] = got_lane;
            seen_edges[lane][0] = entry.e0;
          end
        end
        if (entry.window) window_words += matched;
      end
    end
  end

  // Idle bus check
  always @(posedge ahb_hclk) begin
    if (ahb_hresetn && hresetn_seen_high && !ahb_phase && !raw_phase && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("idle bus: HREADYOUT %0b HRESP %0b", ahb_hreadyout, ahb_hresp));
    hresetn_seen_high <= ahb_hresetn;
  end

  // AHB master

  function automatic beat_t make_beat(bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size);
    beat_t b;
    b.active = 1'b1;
    b.select = 1'b1;
    b.write = write;
    b.address = address;
    b.size = size;
    b.wdata = data;
    b.from_file = 1'b0;
    b.file_response = OKAY;
    b.file_data = '0;
    b.result = NOT_STARTED;
    b.rdata = '0;
    b.edge_address = 0;
    b.edge_done = 0;
    b.time_address = 0.0;
    b.time_done = 0.0;
    return b;
  endfunction

  function automatic void drive_idle();
    ahb_htrans = 1'b0;
    if (ahb_noise) begin
      ahb_hsel = random32() % 3 == 0;
      ahb_haddr = 15'(random32());
      ahb_hwrite = random32() % 2 == 0;
      ahb_hsize = 3'(random32());
    end else ahb_hsel = 1'b0;
  endfunction

  function automatic void drive_address(int i);
    if (i >= beat_count) drive_idle();
    else begin
      ahb_hsel = beats[i].active ? 1'b1 : beats[i].select;
      ahb_htrans = beats[i].active;
      ahb_hwrite = beats[i].write;
      ahb_haddr = beats[i].address;
      ahb_hsize = beats[i].size;
    end
  endfunction

  function automatic void drive_data(int i);
    if (i >= 0 && beats[i].write) ahb_hwdata = beats[i].wdata;
    else if (ahb_noise) ahb_hwdata = random32();
  endfunction

  // Background transfers give way to waiting foreground ones
  task automatic ahb_acquire(bit background);
    if (!background) foreground_waiting++;
    while (ahb_engaged || (background && (ahb_paused || foreground_waiting > 0))) @(negedge ahb_hclk);
    if (!background) foreground_waiting--;
    ahb_engaged = 1'b1;
  endtask

  // Runs beats[0..beat_count-1] as one pipelined sequence; the caller holds the bus
  task automatic ahb_run(bit now);
    ahb_run_now = now;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  // The master runs in one process so that its body exists once
  initial begin : ahb_master
    int next;
    int current;
    bit error_first;
    int waits;
    bit finished;
    bit now;
    int ended;
    ahb_served = 0;
    forever begin
      wait (ahb_requests != ahb_served);
      now = ahb_run_now;
      next = 0;
      current = -1;
      error_first = 1'b0;
      waits = 0;
      finished = 1'b0;
      if (!now) @(negedge ahb_hclk);
      ahb_phase = 1'b1;
      drive_address(next);
      if (ahb_noise) ahb_hwdata = random32();
      while (!finished) begin
        @(posedge ahb_hclk);
        ended = -1;
        if (!ahb_hresetn) begin
          if (current >= 0) begin
            beats[current].result = CUT;
            ended = current;
          end
          current = -1;
          data_phase_active = 1'b0;
          drive_idle();
          finished = 1'b1;
        end else if (ahb_hready) begin
          if (current >= 0) begin
            if (ahb_hresp) begin
              if (!error_first)
                fail($sformatf("ERROR response to 0x%04h without its first cycle (HRESP high, HREADYOUT low)",
                               beats[current].address));
              beats[current].result = ERROR;
            end else begin
              if (error_first) fail($sformatf("ERROR response to 0x%04h ends with HRESP low", beats[current].address));
              beats[current].result = OKAY;
              beats[current].rdata = ahb_hrdata;
            end
            ended = current;
          end else if (ahb_hresp) fail("HRESP high with no transfer in its data phase");
          current = -1;
          data_phase_active = 1'b0;
          if (next < beat_count) begin
            if (beats[next].active) begin
              current = next;
              beats[next].edge_address = clk_edges;
              beats[next].time_address = $realtime;
              error_first = 1'b0;
              waits = 0;
              data_phase_active = 1'b1;
              address_accepted_count++;
            end
            next++;
          end
          if (next >= beat_count && current < 0) finished = 1'b1;
        end else if (current < 0) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("HREADYOUT %0b HRESP %0b while no transfer is in its data phase", ahb_hreadyout, ahb_hresp));
        end else begin
          if (ahb_hresp) begin
            if (error_first) fail($sformatf("ERROR first cycle repeated for 0x%04h", beats[current].address));
            error_first = 1'b1;
          end else if (error_first)
            fail($sformatf("wait state after the first ERROR cycle for 0x%04h", beats[current].address));
          waits++;
          if (waits > 400) begin
            fail($sformatf("transfer to 0x%04h never completes", beats[current].address));
            beats[current].result = CUT;
            ended = current;
            current = -1;
            finished = 1'b1;
          end
        end
        if (ended >= 0) begin
          beats[ended].edge_done = clk_edges;
          beats[ended].time_done = $realtime;
          complete_beat(ended);
        end
        @(negedge ahb_hclk);
        drive_address(finished ? beat_count : next);
        drive_data(current);
      end
      ahb_phase = 1'b0;
      ahb_served = ahb_requests;
    end
  end

  // Strobe requests

  task automatic strobe_after(int gap, logic [215:0] data, bit exact);
    request_t request;
    request.gap = gap;
    request.exact = exact;
    request.at_edge = 0;
    request.data = data;
    strobes_pending++;
    strobe_requests.push_back(request);
    wait (strobes_pending == 0);
  endtask

  task automatic strobe_at_edge(longint at_edge, logic [215:0] data);
    request_t request;
    request.gap = -1;
    request.exact = 1'b1;
    request.at_edge = at_edge;
    request.data = data;
    strobes_pending++;
    strobe_requests.push_back(request);
    wait (strobes_pending == 0);
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Stimulus generator

  function automatic int pulse_shape(int position);
    case (position)
      0: return 3;
      1: return 9;
      2: return 16;
      3: return 14;
      4: return 10;
      5: return 6;
      6: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void stimulus_default();
    for (int c = 0; c < CHANNELS; c++) begin
      stim_mode[c] = STIM_PULSE;
      stim_level[c] = 200;
      stim_high[c] = 1000;
      stim_phase[c] = 0;
      sequence_length[c] = 0;
      pulse_position[c] = -1;
      pulse_height[c] = 0;
    end
    pulse_rate = 80;
    pulse_shared = 1'b0;
    stim_step = 0;
  endfunction

  function automatic int pulse_sample(int c, bit start);
    int value;
    value = stim_level[c] + random_range(0, 4);
    if (pulse_position[c] < 0 && start) begin
      pulse_position[c] = 0;
      pulse_height[c] = random_range(0, 24) == 0 ? random_range(4500, 12000) : random_range(60, 3000);
    end
    if (pulse_position[c] >= 0) begin
      value += pulse_height[c] * pulse_shape(pulse_position[c]) / 16;
      pulse_position[c]++;
      if (pulse_position[c] >= 8) pulse_position[c] = -1;
    end
    return value;
  endfunction

  function automatic logic [215:0] next_samples();
    logic [215:0] data;
    int value;
    bit shared_start;
    shared_start = random_range(0, 999) < pulse_rate;
    for (int c = 0; c < CHANNELS; c++) begin
      case (stim_mode[c])
        STIM_FLAT: value = stim_level[c];
        STIM_ZIGZAG: value = ((stim_step + stim_phase[c]) % 2 != 0) ? stim_high[c] : stim_level[c];
        STIM_SEQUENCE: value = stim_step < sequence_length[c] ? sequence_data[c][stim_step] : stim_level[c];
        STIM_NOISE: value = random_range(0, 5) == 0 ? 4095 : random_range(0, 4095);
        default: value = pulse_sample(c, pulse_shared ? shared_start : random_range(0, 999) < pulse_rate);
      endcase
      data[12*c +: 12] = 12'(clamp(value, 0, 4095));
    end
    stim_step++;
    return data;
  endfunction

  function automatic logic [31:0] random_table_word();
    logic [15:0] delta;
    if (random_range(0, 9) == 0) return random32();
    delta = 16'(random_range(-3000, 3000));
    return {16'(random_range(0, 4300)), delta};
  endfunction

  // Reset drivers

  task automatic compute_reset_assert();
    rst_n = 1'b0;
    compute_reset_low = 1'b1;
    compute_fall_time = $realtime;
    model_compute_reset(clk_edges);
  endtask

  task automatic compute_reset_release();
    rst_n = 1'b1;
    compute_reset_low = 1'b0;
    compute_rise_time = $realtime;
    compute_accept_from = clk_edges + 3;
    zero_to = clk_edges + 2;
    release_edge = clk_edges;
  endtask

  task automatic fabric_reset_assert();
    ahb_hresetn = 1'b0;
  endtask

  task automatic fabric_reset_release();
    ahb_hresetn = 1'b1;
    fabric_release_time = $realtime;
  endtask

  // rst_n low for its minimum length: twelve rising clk edges, released on a falling edge
  task automatic compute_reset_pulse();
    compute_reset_assert();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    compute_reset_release();
  endtask

  // ahb_hresetn low for its minimum length, driven from falling fabric edges
  task automatic fabric_reset_pulse();
    fabric_reset_assert();
    repeat (RESET_HCLK_CYCLES) @(negedge ahb_hclk);
    fabric_reset_release();
  endtask

  task automatic both_resets_pulse();
    fork
      compute_reset_pulse();
      fabric_reset_pulse();
    join
  endtask

  // Transfers used by the executor

  task automatic ahb_single(bit now, bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size,
                            output int result, output logic [31:0] rdata);
    beats[0] = make_beat(write, address, data, size);
    beat_count = 1;
    ahb_run(now);
    result = beats[0].result;
    rdata = beats[0].rdata;
  endtask

  task automatic ahb_access(bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size,
                            output int result, output logic [31:0] rdata);
    ahb_acquire(1'b0);
    ahb_single(1'b0, write, address, data, size, result, rdata);
    ahb_engaged = 1'b0;
  endtask

  task automatic wait_lane_status(logic [5:0] value);
    int result;
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      ahb_access(1'b0, ADDRESS_LANE_STATUS, '0, 3'b010, result, data);
      if (result == OKAY && data[5:0] == value) return;
    end
    fail($sformatf("LANE_STATUS never reads 0x%02h", value));
  endtask

  task automatic wait_compute_ready();
    int result;
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      ahb_access(1'b0, ADDRESS_ID, '0, 3'b010, result, data);
      if (result == OKAY) return;
    end
    fail("the slave never answers OKAY after the compute reset");
  endtask

  // Operations: the runs queue them and one executor carries them out in order

  localparam int OP_ACCESS = 1;
  localparam int OP_FILE = 2;
  localparam int OP_STROBE = 3;
  localparam int OP_STREAM = 4;
  localparam int OP_STROBE_RELEASE = 5;
  localparam int OP_IDLE = 6;
  localparam int OP_IDLE_HCLK = 7;
  localparam int OP_WAIT_STATUS = 8;
  localparam int OP_WAIT_READY = 9;
  localparam int OP_BURST = 10;
  localparam int OP_BEAT = 11;
  localparam int OP_HREADY_IGNORED = 12;
  localparam int OP_HREADY_HELD = 13;
  localparam int OP_DRAIN_ACCESS = 14;
  localparam int OP_ENABLE_IN_DRAIN = 15;
  localparam int OP_COMPUTE_ASSERT = 16;
  localparam int OP_COMPUTE_RELEASE = 17;
  localparam int OP_COMPUTE_RELEASE_ACCESS = 18;
  localparam int OP_RESET_PULSE = 19;
  localparam int OP_FABRIC_CUT = 20;
  localparam int OP_BOTH_CUT = 21;
  localparam int OP_TRAFFIC = 22;
  localparam int OP_MEASURE = 23;
  localparam int OP_SWEEP = 24;
  localparam int OP_FLAGS = 25;
  localparam int OP_POLL = 26;
  localparam int OP_CASE_END = 27;
  localparam int OP_DISABLE_IN_FLIGHT = 28;

  localparam int SOURCE_NEXT = 0;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_GIVEN = 4;

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  localparam int TRAFFIC_STOP = 0;
  localparam int TRAFFIC_START = 1;
  localparam int TRAFFIC_STOP_STROBES = 2;
  localparam int TRAFFIC_STOP_AHB = 3;

  function automatic void push(int kind, bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size,
                               int count, int option);
    operation_t operation;
    operation.kind = kind;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.size = size;
    operation.count = count;
    operation.option = option;
    operations.push_back(operation);
    operations_pushed++;
  endfunction

  task automatic run_ops();
    wait (operations_done == operations_pushed);
  endtask

  function automatic void write_word(logic [14:0] address, logic [31:0] data);
    push(OP_ACCESS, 1'b1, address, data, 3'b010, 0, 0);
  endfunction

  function automatic void check_read(logic [14:0] address);
    push(OP_ACCESS, 1'b0, address, '0, 3'b010, 0, 0);
  endfunction

  function automatic void access(bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size);
    push(OP_ACCESS, write, address, data, size, 0, 0);
  endfunction

  function automatic void beat(bit active, bit write, logic [14:0] address, logic [31:0] data, logic [2:0] size);
    push(OP_BEAT, write, address, data, size, 0, active ? 0 : 1);
  endfunction

  function automatic void strobe(int gap, bit exact, int source);
    push(OP_STROBE, 1'b0, '0, '0, 3'b000, gap, source + int'(exact));
  endfunction

  function automatic void strobes(int count, int gap_low, int gap_high);
    push(OP_STREAM, 1'b0, '0, {16'b0, 8'(gap_high), 8'(gap_low)}, 3'b000, count, 0);
  endfunction

  function automatic void idle(int cycles);
    push(OP_IDLE, 1'b0, '0, '0, 3'b000, cycles, 0);
  endfunction

  function automatic void wait_status(logic [5:0] value);
    push(OP_WAIT_STATUS, 1'b0, ADDRESS_LANE_STATUS, {26'b0, value}, 3'b010, 0, 0);
  endfunction

  function automatic void wait_ready();
    push(OP_WAIT_READY, 1'b0, ADDRESS_ID, '0, 3'b010, 0, 0);
  endfunction

  function automatic void set_enable(logic [5:0] lanes);
    write_word(ADDRESS_LANE_ENABLE, {26'b0, lanes});
  endfunction

  function automatic void set_flags(bit noise_data, bit noise_ahb, bit measure, bit from_file);
    push(OP_FLAGS, 1'b0, '0, {28'b0, from_file, measure, noise_ahb, noise_data}, 3'b000, 0, 0);
  endfunction

  function automatic void traffic(int option);
    push(OP_TRAFFIC, 1'b0, '0, '0, 3'b000, 0, option);
  endfunction

  function automatic void reset_pulse(int kind, int delay_ps);
    push(OP_RESET_PULSE, 1'b0, '0, '0, 3'b000, delay_ps, kind);
  endfunction

  // Configuration helpers

  // Loops that queue operations carry unroll_disable: Verilator would otherwise copy each queued call once per
  // iteration and the bench would take minutes to build.

  function automatic void configure_channel(int c, int pedestal, logic [31:0] coeff, int shift, int threshold,
                                            int t1, int t2);
    write_word(config_address(c, PEDESTAL), 32'(pedestal));
    write_word(config_address(c, COEFF), coeff);
    write_word(config_address(c, SHIFT), 32'(shift));
    write_word(config_address(c, THRESHOLD), 32'(threshold));
    write_word(config_address(c, SAT_T1), 32'(t1));
    write_word(config_address(c, SAT_T2), 32'(t2));
  endfunction

  function automatic void configure_random(int c);
    logic [31:0] coeff;
    int pedestal;
    coeff = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < taps; k++) coeff[4*k +: 4] = 4'(random_range(k == 1 ? 6 : 0, k == 1 ? 15 : 9));
    pedestal = random_range(100, 400);
    configure_channel(c, pedestal, coeff, random_range(1, 3), random_range(60, 400), random_range(2000, 3900),
                      random_range(1000, 3000));
    stim_level[c] = pedestal;
  endfunction

  function automatic void load_table(int lane);
    /*verilator unroll_disable*/
    for (int w = 0; w < TABLE_WORDS; w++) write_word(table_address(lane, w), random_table_word());
  endfunction

  function automatic void setup_random_lanes(logic [5:0] lanes);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < SLOTS; slot++) configure_random(SLOTS * lane + slot);
        load_table(lane);
      end
  endfunction

  function automatic void check_reset_values();
    check_read(ADDRESS_ID);
    check_read(ADDRESS_LANE_ENABLE);
    check_read(ADDRESS_LANE_STATUS);
    check_read(ADDRESS_STATUS);
    check_read(ADDRESS_COUNT);
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index < 6; index++) check_read(config_address(c, index));
  endfunction

  // A transfer that the compute side decides while the lane drains
  task automatic drain_access(bit write, logic [14:0] address);
    longint accepted_before;
    longint disable_edge;
    beat_t ended;
    accepted_before = address_accepted_count;
    fork
      begin
        ahb_acquire(1'b0);
        beats[0] = make_beat(write, address, random32(), 3'b010);
        beat_count = 1;
        ahb_run(1'b0);
        ended = beats[0];
        ahb_engaged = 1'b0;
      end
      begin
        wait (address_accepted_count != accepted_before);
        strobe_after(3, next_samples(), 1'b0);
        disable_edge = previous_strobe_edge;
      end
    join
    if (disable_edge <= ended.edge_address + 2
        && ended.edge_done - (ended.result == ERROR ? 6 : 4) < disable_edge + DRAIN_CYCLES) begin
      if (address == ADDRESS_LANE_STATUS) drain_status_cover++;
      else drain_error_cover++;
    end else
      $display("note: drain access window %0d..%0d, disabling strobe at edge %0d", ended.edge_address,
               ended.edge_done, disable_edge);
  endtask

  // A disable written while strobes go on, so that crossings are in flight when it lands
  task automatic disable_in_flight(logic [5:0] lanes, int after);
    longint accepted_before;
    bit write_done;
    uncertain_lanes = enable_value & ~lanes;
    uncertain_from = 64'h7FFF_FFFF_FFFF_FFFF;
    accepted_before = address_accepted_count;
    write_done = 1'b0;
    fork
      begin
        ahb_acquire(1'b0);
        beats[0] = make_beat(1'b1, ADDRESS_LANE_ENABLE, {26'b0, lanes}, 3'b010);
        beat_count = 1;
        ahb_run(1'b0);
        ahb_engaged = 1'b0;
        write_done = 1'b1;
      end
      begin
        wait (address_accepted_count != accepted_before);
        uncertain_from = clk_edges + 2;
      end
      begin
        while (!write_done) strobe_after(3, next_samples(), 1'b0);
        /*verilator unroll_disable*/
        for (int i = 0; i < after; i++) strobe_after(3, next_samples(), 1'b0);
      end
    join
  endtask

  // An enable write that lands while the lane drains: the disabling strobe follows its address phase, and
  // every strobe up to the end of the drain must find the lane still draining
  task automatic enable_in_drain(int lane);
    longint disable_edge;
    longint accepted_before;
    bit enable_done;
    beat_t ended;
    enable_done = 1'b0;
    accepted_before = address_accepted_count;
    fork
      begin
        ahb_acquire(1'b0);
        beats[0] = make_beat(1'b1, ADDRESS_LANE_ENABLE, 32'h3F, 3'b010);
        beat_count = 1;
        ahb_run(1'b0);
        ended = beats[0];
        ahb_engaged = 1'b0;
        enable_done = 1'b1;
      end
      begin
        wait (address_accepted_count != accepted_before);
        strobe_after(3, next_samples(), 1'b0);
        disable_edge = previous_strobe_edge;

        // The last of these comes one edge before the drain ends, when the enable has most likely landed
        strobe_after(4, next_samples(), 1'b1);
        strobe_after(4, next_samples(), 1'b1);
        strobe_after(3, next_samples(), 1'b1);
        wait (enable_done);
        while (clk_edges + 1 <= disable_edge + DRAIN_CYCLES) @(negedge clk);
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++) strobe_after(3, next_samples(), 1'b0);
      end
    join
    if (disable_edge <= ended.edge_address + 2 && ended.edge_done - 4 < disable_edge + DRAIN_CYCLES)
      drain_enable_cover++;
    else
      $display("note: lane %0d enable window %0d..%0d, disabling strobe at edge %0d", lane, ended.edge_address,
               ended.edge_done, disable_edge);
  endtask

  // Address phases while HREADY is low are not transfers
  task automatic hready_ignored(logic [14:0] address, logic [31:0] data);
    ahb_acquire(1'b0);
    raw_phase = 1'b1;
    @(negedge ahb_hclk);
    hready_hold_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 1'b1;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    repeat (4) begin
      @(posedge ahb_hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("HREADY low: slave answers HREADYOUT %0b HRESP %0b", ahb_hreadyout, ahb_hresp));
      @(negedge ahb_hclk);
      ahb_hwdata = data;
    end
    drive_idle();
    @(negedge ahb_hclk);
    hready_hold_low = 1'b0;
    repeat (3) @(negedge ahb_hclk);
    raw_phase = 1'b0;
    ahb_engaged = 1'b0;
  endtask

  // An address phase held while HREADY is low is taken once HREADY rises
  task automatic hready_held(logic [14:0] address, logic [31:0] data);
    ahb_acquire(1'b0);
    hready_hold_low = 1'b1;
    fork
      begin
        repeat (4) @(negedge ahb_hclk);
        hready_hold_low = 1'b0;
      end
      begin
        beats[0] = make_beat(1'b1, address, data, 3'b010);
        beat_count = 1;
        ahb_run(1'b0);
      end
    join
    ahb_engaged = 1'b0;
  endtask

  // ahb_hresetn during a transfer, then a transfer in the first fabric cycle after it
  task automatic fabric_cut(int low_cycles, int wait_states, bit write, logic [14:0] address, logic [31:0] data);
    int result;
    logic [31:0] rdata;
    wait (data_phase_active);
    ahb_paused = 1'b1;
    repeat (wait_states) @(negedge ahb_hclk);
    fabric_reset_assert();
    wait (!ahb_engaged);
    ahb_engaged = 1'b1;
    repeat (low_cycles) @(negedge ahb_hclk);
    fabric_reset_release();
    ahb_single(1'b1, write, address, data, 3'b010, result, rdata);
    if (result != OKAY) fail($sformatf("%s in the first cycle after ahb_hresetn is not OKAY", write ? "write" : "read"));
    if (beats[0].time_address - fabric_release_time > HCLK_PERIOD)
      fail($sformatf("%s in the first cycle after ahb_hresetn was not taken on the first edge",
                     write ? "write" : "read"));
    if (write) ahb_single(1'b0, 1'b0, address, '0, 3'b010, result, rdata);
    first_cycle_cover++;
    ahb_engaged = 1'b0;
    ahb_paused = 1'b0;
  endtask

  // Transfer between the clocks cut by a minimum-length reset that starts offset cycles into it
  task automatic sweep_point(int kind, logic [14:0] address, logic [31:0] data, int offset);
    int result;
    logic [31:0] rdata;
    ahb_acquire(1'b0);
    fork
      ahb_single(1'b0, 1'b1, address, data, 3'b010, result, rdata);
      begin
        @(negedge ahb_hclk);
        if (kind == RESET_FABRIC) begin
          repeat (offset) @(negedge ahb_hclk);
          fabric_reset_pulse();
        end else begin
          repeat (offset) @(negedge clk);
          if (kind == RESET_COMPUTE) compute_reset_pulse();
          else both_resets_pulse();
        end
      end
    join
    ahb_engaged = 1'b0;
    reset_sweep_points++;
  endtask

  // Executor
  initial begin : executor
    operation_t operation;
    operation_t part;
    int result;
    logic [31:0] rdata;
    int steps;
    logic [215:0] samples;
    real started;
    forever begin
      wait (operations_done != operations_pushed);
      operation = operations.pop_front();
      steps = 1;
      if (verbose)
        $display("%0.1f ns: operation %0d address 0x%04h data 0x%08h count %0d option %0d", $realtime, operation.kind,
                 operation.address, operation.data, operation.count, operation.option);
      case (operation.kind)
        OP_ACCESS: ahb_access(operation.write, operation.address, operation.data, operation.size, result, rdata);
        OP_FILE: begin
          ahb_acquire(1'b0);
          beats[0] = make_beat(operation.write, operation.address, operation.write ? operation.data : 32'h0, 3'b010);
          beats[0].from_file = 1'b1;
          beats[0].file_response = operation.option != 0 ? ERROR : OKAY;
          beats[0].file_data = operation.data;
          beat_count = 1;
          ahb_run(1'b0);
          ahb_engaged = 1'b0;
        end
        OP_STROBE: begin
          if (file_mode && strobes_from == 0.0) strobes_from = $realtime;
          if ((operation.option & SOURCE_GIVEN) != 0) samples = given_samples.pop_front();
          else if ((operation.option & SOURCE_RANDOM) != 0) samples = random_samples();
          else samples = next_samples();
          strobe_after(operation.count, samples, operation.option[0]);
          if (file_mode) strobes_to = $realtime;
        end
        OP_STREAM:
          for (int i = 0; i < operation.count; i++)
            strobe_after(random_range(int'(operation.data[7:0]), int'(operation.data[15:8])), next_samples(), 1'b0);
        OP_STROBE_RELEASE: strobe_at_edge(release_edge + operation.count, next_samples());
        OP_IDLE: idle_cycles(operation.count);
        OP_IDLE_HCLK: repeat (operation.count) @(negedge ahb_hclk);
        OP_WAIT_STATUS: wait_lane_status(operation.data[5:0]);
        OP_WAIT_READY: wait_compute_ready();
        OP_BURST: begin
          ahb_acquire(1'b0);
          beat_count = operation.count;
          for (int i = 0; i < operation.count; i++) begin
            part = operations.pop_front();
            beats[i] = make_beat(part.write, part.address, part.data, part.size);
            beats[i].active = part.option == 0;
          end
          ahb_run(1'b0);
          ahb_engaged = 1'b0;
          steps = 1 + operation.count;
        end
        OP_HREADY_IGNORED: hready_ignored(operation.address, operation.data);
        OP_HREADY_HELD: hready_held(operation.address, operation.data);
        OP_DRAIN_ACCESS: drain_access(operation.write, operation.address);
        OP_ENABLE_IN_DRAIN: enable_in_drain(operation.count);
        OP_DISABLE_IN_FLIGHT: disable_in_flight(operation.data[5:0], operation.count);
        OP_COMPUTE_ASSERT: begin
          @(negedge clk);
          compute_reset_assert();
        end
        OP_COMPUTE_RELEASE: begin
          @(negedge clk);
          compute_reset_release();
        end
        OP_COMPUTE_RELEASE_ACCESS: begin
          ahb_acquire(1'b0);
          @(negedge ahb_hclk);
          compute_reset_release();
          ahb_single(1'b1, 1'b0, operation.address, '0, 3'b010, result, rdata);
          ahb_engaged = 1'b0;
        end
        OP_RESET_PULSE:
          if (operation.option == RESET_COMPUTE) begin
            @(negedge clk);
            #(operation.count * 0.001);
            compute_reset_pulse();
          end else begin
            if (operation.option == RESET_FABRIC && ahb_traffic_on) begin
              ahb_paused = 1'b1;
              wait (data_phase_active || !ahb_engaged);
            end
            @(negedge ahb_hclk);
            if (operation.option == RESET_FABRIC) fabric_reset_pulse();
            else both_resets_pulse();
            ahb_paused = 1'b0;
          end
        OP_FABRIC_CUT: fabric_cut(operation.count, operation.option, operation.write, operation.address, operation.data);
        OP_BOTH_CUT: begin
          wait (data_phase_active);
          @(negedge ahb_hclk);
          both_resets_pulse();
        end
        OP_TRAFFIC:
          case (operation.option)
            TRAFFIC_START: begin
              strobe_traffic_done = 1'b0;
              ahb_traffic_done = 1'b0;
              strobe_traffic_on = 1'b1;
              ahb_traffic_on = 1'b1;
            end
            TRAFFIC_STOP_STROBES: begin
              strobe_traffic_on = 1'b0;
              wait (strobe_traffic_done);
            end
            TRAFFIC_STOP_AHB: begin
              ahb_traffic_on = 1'b0;
              wait (ahb_traffic_done);
            end
            default: begin
              strobe_traffic_on = 1'b0;
              ahb_traffic_on = 1'b0;
              wait (strobe_traffic_done && ahb_traffic_done);
            end
          endcase
        OP_MEASURE: begin
          ahb_acquire(1'b0);
          started = $realtime;
          ahb_single(1'b0, 1'b1, operation.address, operation.data, 3'b010, result, rdata);
          measured_cycles = int'((beats[0].time_done - started) / HCLK_PERIOD) + 2;
          ahb_engaged = 1'b0;
        end
        OP_SWEEP: sweep_point(operation.option, operation.address, operation.data, operation.count);
        OP_FLAGS: begin
          data_noise = operation.data[0];
          ahb_noise = operation.data[1];
          measure_window = operation.data[2];
          file_mode = operation.data[3];
        end
        OP_POLL:
          if (operation.option != 0) begin
            poll_done = 1'b0;
            poll_on = 1'b1;
          end else begin
            poll_on = 1'b0;
            wait (poll_done);
          end
        OP_CASE_END: begin
          if (expected_index != expected_count)
            fail($sformatf("%0d strobes accepted, the expected file has %0d lines", expected_index, expected_count));
          file_mode = 1'b0;
        end
        default: fail($sformatf("bench: unknown operation %0d", operation.kind));
      endcase
      operations_done += steps;
    end
  end

  // Background strobes for the reset runs
  initial begin : strobe_traffic
    forever begin
      wait (strobe_traffic_on);
      while (strobe_traffic_on) strobe_after(random_range(3, 5), next_samples(), 1'b0);
      strobe_traffic_done = 1'b1;
    end
  end

  // Background AHB transfers: reads of everything, writes to the idle lanes 4 and 5
  initial begin : ahb_traffic
    int result;
    logic [31:0] rdata;
    int lane;
    logic [14:0] address;
    bit write;
    forever begin
      wait (ahb_traffic_on);
      while (ahb_traffic_on) begin
        if (ahb_paused || !ahb_hresetn) @(negedge ahb_hclk);
        else begin
          lane = random_range(4, 5);
          write = 1'b0;
          case (random_range(0, 9))
            0: address = ADDRESS_COUNT;
            1: address = ADDRESS_STATUS;
            2: address = ADDRESS_LANE_STATUS;
            3: address = ADDRESS_ID;
            4: address = config_address(random_range(0, CHANNELS - 1), random_range(0, 5));
            5: begin
              address = config_address(SLOTS * lane + random_range(0, 2), random_range(0, 5));
              write = 1'b1;
            end
            6: begin
              address = table_address(lane, random_range(0, 511));
              write = 1'b1;
            end
            7: address = table_address(lane, random_range(0, 511));
            8: address = table_address(random_range(0, 3), random_range(0, 511));
            default: address = 15'h0014;
          endcase
          ahb_acquire(1'b1);
          ahb_single(1'b0, write, address, random32(), 3'b010, result, rdata);
          ahb_engaged = 1'b0;
        end
      end
      ahb_traffic_done = 1'b1;
    end
  end

  // Polling beside the vector runs
  initial begin : poller
    longint next_poll;
    logic [31:0] previous_count;
    int result;
    logic [31:0] data;
    forever begin
      wait (poll_on);
      previous_count = '0;
      next_poll = accepted_total + 36;
      while (poll_on) begin
        wait (accepted_total >= next_poll || !poll_on);
        if (!poll_on) break;
        next_poll = accepted_total + 36;
        ahb_access(1'b0, ADDRESS_COUNT, '0, 3'b010, result, data);
        if (result == OKAY && data < previous_count)
          fail($sformatf("CROSSING_COUNT went back from %0d to %0d", previous_count, data));
        if (result == OKAY) previous_count = data;
        ahb_access(1'b0, ADDRESS_STATUS, '0, 3'b010, result, data);
      end
      poll_done = 1'b1;
    end
  end

  // Vector file runs

  function automatic bit load_case(string name);
    string stimulus_file;
    string expected_file;
    int handle;
    stimulus_file = {"build/eco/src/tests/cases/", name, ".stim.hex"};
    expected_file = {"build/eco/src/tests/cases/", name, ".exp.hex"};
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", stimulus_file});
      return 1'b0;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", expected_file});
      return 1'b0;
    end
    $fclose(handle);
    /*verilator unroll_disable*/
    for (int i = 0; i < MAX_LINES; i++) begin
      stimulus[i] = {4'hF, 252'b0};
      expected_lines[i] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected_lines);
    expected_count = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < MAX_LINES && expected_count < 0; i++)
      if (expected_lines[i] == '1) expected_count = i;
    if (expected_count < 0) begin
      fail({expected_file, " has no terminator line"});
      return 1'b0;
    end
    expected_index = 0;
    return 1'b1;
  endfunction

  task automatic run_case(string name, bit poll, bit measure);
    int gap;
    bit after_other;
    logic [255:0] line;
    int ended;
    if (!load_case(name)) return;
    $display("case %s: %0d expected outputs", name, expected_count);
    set_flags(1'b0, 1'b0, measure, 1'b1);
    if (poll) push(OP_POLL, 1'b0, '0, '0, 3'b000, 0, 1);
    after_other = 1'b1;
    ended = 0;
    /*verilator unroll_disable*/
    for (int pc = 0; pc < MAX_LINES && ended == 0; pc++) begin
      line = stimulus[pc];
      case (line[255:252])
        4'd0: ended = 1;
        4'd1: push(OP_FILE, 1'b1, line[46:32], line[31:0], 3'b010, 0, int'(line[48]));
        4'd2: begin
          gap = int'(line[247:240]);
          if (gap == 0) gap = 3;
          given_samples.push_back(line[215:0]);
          strobe(gap, !after_other, SOURCE_GIVEN);
        end
        4'd3: push(OP_FILE, 1'b0, line[46:32], line[31:0], 3'b010, 0, int'(line[48]));
        4'd4: idle(int'(line[31:0]));
        4'd5: wait_status(line[5:0]);
        default: begin
          fail($sformatf("%s line %0d: unknown op %0d", name, pc + 1, line[255:252]));
          ended = 2;
        end
      endcase
      after_other = line[255:252] != 4'd2;
    end
    if (ended == 0) fail($sformatf("%s has no end op", name));
    set_flags(1'b0, 1'b0, 1'b0, 1'b1);
    if (poll) push(OP_POLL, 1'b0, '0, '0, 3'b000, 0, 0);
    idle(LATENCY_BUDGET + 4);
    push(OP_CASE_END, 1'b0, '0, '0, 3'b000, 0, 0);
    check_read(ADDRESS_COUNT);
    run_ops();
  endtask

  // Directed runs

  task automatic test_registers();
    logic [14:0] address;
    logic [31:0] data;
    logic [14:0] unmapped[$];
    logic [2:0] sizes[$];
    int lane;
    set_flags(1'b0, 1'b1, 1'b0, 1'b0);

    // Reset values
    check_reset_values();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) check_read(table_address(l, random_range(0, 511)));

    // Read-back of every writable register
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index < 6; index++) begin
        write_word(config_address(c, index), random32());
        check_read(config_address(c, index));
        write_word(config_address(c, index), 32'hFFFF_FFFF);
        check_read(config_address(c, index));
      end
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index < 6; index++) begin
        write_word(config_address(c, index), 32'h0);
        check_read(config_address(c, index));
      end
    write_word(ADDRESS_LANE_ENABLE, 32'hFFFF_FFEA);
    check_read(ADDRESS_LANE_ENABLE);
    idle(40);
    check_read(ADDRESS_LANE_STATUS);
    write_word(ADDRESS_LANE_ENABLE, 32'h0000_0015);
    check_read(ADDRESS_LANE_ENABLE);
    write_word(ADDRESS_LANE_ENABLE, 32'h0);
    check_read(ADDRESS_LANE_ENABLE);
    write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_read(ADDRESS_STATUS);

    // Read-only registers
    write_word(ADDRESS_ID, random32());
    write_word(ADDRESS_LANE_STATUS, 32'hFFFF_FFFF);
    write_word(ADDRESS_COUNT, 32'h1234_5678);
    check_read(ADDRESS_ID);
    check_read(ADDRESS_LANE_STATUS);
    check_read(ADDRESS_COUNT);

    // Unmapped addresses
    unmapped = '{15'h0014, 15'h0018, 15'h0020, 15'h0100, 15'h03FC, 15'h0418, 15'h041C, 15'h0458, 15'h063C,
                 15'h0638, 15'h0640, 15'h0644, 15'h1000, 15'h2000, 15'h3FFC, 15'h7000, 15'h7004, 15'h7800,
                 15'h7FFC};
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      data = random32();
      address = {data[14:2], 2'b00};
      if (decode(address).kind == TARGET_UNMAPPED) unmapped.push_back(address);
    end
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      write_word(unmapped[i], random32());
      check_read(unmapped[i]);
    end

    // Sub-word and wide sizes, then unaligned addresses
    sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    write_word(config_address(3, PEDESTAL), 32'h0000_0ABC);
    write_word(table_address(2, 77), 32'h1357_9BDF);
    /*verilator unroll_disable*/
    foreach (sizes[i]) begin
      access(1'b1, config_address(3, PEDESTAL), random32(), sizes[i]);
      access(1'b0, config_address(3, PEDESTAL), '0, sizes[i]);
      access(1'b1, table_address(2, 77), random32(), sizes[i]);
      access(1'b0, ADDRESS_ID, '0, sizes[i]);
      access(1'b1, ADDRESS_STATUS, 32'h1, sizes[i]);
    end
    check_read(config_address(3, PEDESTAL));
    check_read(table_address(2, 77));
    /*verilator unroll_disable*/
    for (int offset = 1; offset < 4; offset++) begin
      access(1'b1, config_address(4, THRESHOLD) + 15'(offset), random32(), 3'b010);
      access(1'b0, config_address(4, THRESHOLD) + 15'(offset), '0, 3'b010);
      access(1'b1, table_address(1, 300) + 15'(offset), random32(), 3'b010);
      access(1'b0, table_address(1, 300) + 15'(offset), '0, 3'b010);
      access(1'b0, ADDRESS_ID + 15'(offset), '0, 3'b010);
      access(1'b1, ADDRESS_LANE_ENABLE + 15'(offset), 32'h3F, 3'b010);
      access(1'b1, 15'h0014 + 15'(offset), '0, 3'b000);
    end
    check_read(config_address(4, THRESHOLD));
    check_read(table_address(1, 300));
    check_read(ADDRESS_LANE_ENABLE);

    // Every table word of every disabled lane, read back after all lanes are written
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) load_table(l);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int w = 0; w < TABLE_WORDS; w++) check_read(table_address(l, w));

    // Table access to an enabled lane that has seen no strobe
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      set_enable(6'(1 << l));
      write_word(table_address(l, 5 + l), random32());
      check_read(table_address(l, 5 + l));
      check_read(table_address((l + 1) % LANES, 5 + l));
      check_read(ADDRESS_LANE_STATUS);
      set_enable('0);
      check_read(table_address(l, 5 + l));
    end

    // IDLE and BUSY slots among pipelined SEQ transfers, an ERROR in the middle
    push(OP_BURST, 1'b0, '0, '0, 3'b000, 17, 0);
    beat(1'b1, 1'b1, config_address(7, PEDESTAL), 32'h0000_0111, 3'b010);
    beat(1'b1, 1'b1, config_address(7, COEFF), random32(), 3'b010);
    beat(1'b0, 1'b1, config_address(7, SHIFT), 32'h3, 3'b010);
    beat(1'b1, 1'b1, config_address(7, THRESHOLD), random32(), 3'b010);
    beat(1'b1, 1'b0, config_address(7, PEDESTAL), '0, 3'b010);
    beat(1'b1, 1'b0, config_address(7, COEFF), '0, 3'b010);
    beat(1'b1, 1'b1, 15'h0018, random32(), 3'b010);
    beat(1'b1, 1'b0, config_address(7, SHIFT), '0, 3'b010);
    beat(1'b1, 1'b1, table_address(3, 400), random32(), 3'b010);
    beat(1'b0, 1'b1, table_address(3, 401), random32(), 3'b010);
    beat(1'b1, 1'b0, table_address(3, 400), '0, 3'b010);
    beat(1'b1, 1'b0, table_address(3, 401), '0, 3'b010);
    beat(1'b1, 1'b0, config_address(7, THRESHOLD), '0, 3'b010);
    beat(1'b1, 1'b1, config_address(8, PEDESTAL), 32'h0000_0222, 3'b001);
    beat(1'b1, 1'b0, config_address(8, PEDESTAL), '0, 3'b010);
    beat(1'b0, 1'b0, ADDRESS_ID, '0, 3'b010);
    beat(1'b1, 1'b0, ADDRESS_ID, '0, 3'b010);

    // HREADY low
    write_word(config_address(9, PEDESTAL), 32'h0000_0123);
    push(OP_HREADY_IGNORED, 1'b1, config_address(9, PEDESTAL), 32'h0000_0FED, 3'b010, 0, 0);
    check_read(config_address(9, PEDESTAL));
    push(OP_HREADY_HELD, 1'b1, config_address(9, PEDESTAL), 32'h0000_0456, 3'b010, 0, 0);
    check_read(config_address(9, PEDESTAL));

    // Early strobe and the sticky status bit
    strobe(3, 1'b0, SOURCE_RANDOM);
    strobe(2, 1'b1, SOURCE_RANDOM);
    idle(6);
    check_read(ADDRESS_STATUS);
    write_word(ADDRESS_STATUS, 32'hFFFF_FFFE);
    check_read(ADDRESS_STATUS);
    write_word(ADDRESS_STATUS, 32'h0000_0001);
    check_read(ADDRESS_STATUS);
    check_read(ADDRESS_COUNT);

    // Table access to a running lane whose enable is cleared, and to a draining lane
    lane = 2;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      set_enable(6'(1 << lane));
      strobes(3, 3, 3);
      set_enable('0);
      if (i == 0) begin
        check_read(ADDRESS_LANE_STATUS);
        write_word(table_address(lane, 9), random32());
        check_read(table_address(lane, 9));
      end
      case (i)
        0: push(OP_DRAIN_ACCESS, 1'b0, table_address(lane, 10), '0, 3'b010, 0, 0);
        1: push(OP_DRAIN_ACCESS, 1'b1, table_address(lane, 11), '0, 3'b010, 0, 0);
        2: push(OP_DRAIN_ACCESS, 1'b0, ADDRESS_LANE_STATUS, '0, 3'b010, 0, 0);
        default: push(OP_DRAIN_ACCESS, 1'b1, table_address(lane, 12), '0, 3'b010, 0, 0);
      endcase
      wait_status('0);
    end
    check_read(table_address(lane, 10));
    check_read(table_address(lane, 11));
    check_read(table_address(lane, 12));
    write_word(table_address(lane, 11), random32());
    check_read(table_address(lane, 11));

    // Configuration written on disabled lanes, with the tables loaded above, then used (R1)
    set_flags(1'b0, 1'b0, 1'b0, 1'b0);
    run_ops();
    stimulus_default();
    pulse_rate = 120;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) configure_random(c);
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index < 6; index++) check_read(config_address(c, index));
    set_enable('1);
    strobes(300, 3, 3);
    set_enable('0);
    strobes(1, 3, 3);
    wait_status('0);
    check_read(ADDRESS_COUNT);
    run_ops();
    if (peak_words == 0 || saturated_words == 0)
      fail($sformatf("R1 traffic made %0d peak and %0d saturated words", peak_words, saturated_words));
    if (drain_error_cover < 3 || drain_status_cover < 1)
      fail($sformatf("coverage: %0d table accesses and %0d status reads decided during a drain",
                     drain_error_cover, drain_status_cover));
  endtask

  task automatic test_lanes();
    logic [31:0] coeff;
    logic [31:0] flat_coeff;
    int height;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) load_table(l);
    run_ops();
    stimulus_default();

    // Arming after enable (R5): flat, decaying, impulses at the arming boundary, saturation at enable
    flat_coeff = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < taps; k++) flat_coeff[4*k +: 4] = 4'hF;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      stim_mode[c] = STIM_SEQUENCE;
      stim_level[c] = 100;
      sequence_length[c] = 40;
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) sequence_data[c][n] = 100;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 3; c++) begin
      configure_channel(c, 100, flat_coeff, 3, 500, 4095, 4095);
      stim_mode[c] = STIM_FLAT;
      stim_level[c] = 200;
    end
    /*verilator unroll_disable*/
    for (int c = 3; c < 6; c++) begin
      configure_channel(c, 100, flat_coeff, 3, 300 + 100 * (c - 3), 4095, 4095);
      height = 2400 >> (c - 3);
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) begin
        sequence_data[c][n] = 100 + height;
        height = height * 7 / 8;
      end
    end
    /*verilator unroll_disable*/
    for (int c = 6; c < 9; c++) configure_channel(c, 100, 32'hF, 0, 10, 4095, 4095);
    sequence_data[6][taps - 1] = 900;
    sequence_data[7][taps] = 900;
    sequence_data[8][taps - 2] = 900;
    sequence_data[8][taps + 4] = 700;
    /*verilator unroll_disable*/
    for (int c = 9; c < 12; c++) begin
      configure_channel(c, 100, 32'h1, 0, 16383, 1000 * (c - 9), 500);
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) sequence_data[c][n] = 300;
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) sequence_data[9][n] = 4095;
    sequence_data[9][11] = 2500;
    sequence_data[9][12] = 4095;
    sequence_data[10][0] = 3000;
    sequence_data[10][1] = 4095;
    sequence_data[10][7] = 3500;
    sequence_data[10][8] = 4095;
    sequence_data[11][0] = 2500;
    sequence_data[11][1] = 3000;
    sequence_data[11][2] = 4095;
    sequence_data[11][3] = 4095;
    /*verilator unroll_disable*/
    for (int c = 12; c < 15; c++) begin
      configure_channel(c, 0, 32'h1, 0, 100, c == 12 ? 4095 : 0, 0);
      stim_mode[c] = STIM_ZIGZAG;
      stim_level[c] = 1000 + 300 * (c - 12);
      stim_high[c] = 4095;
      stim_phase[c] = c % 2;
    end
    /*verilator unroll_disable*/
    for (int c = 15; c < 18; c++) begin
      configure_random(c);
      stim_mode[c] = STIM_PULSE;
    end
    pulse_rate = 250;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      set_enable('1);
      strobes(40, 3, 3);
      set_enable('0);
      strobes(1, 3, 3);
      wait_status('0);
      run_ops();
      stim_step = 0;
    end

    // Impulse per tap and slot (R6), one coefficient per channel and round
    /*verilator unroll_disable*/
    for (int round = 0; round < taps; round++) begin
      run_ops();
      /*verilator unroll_disable*/
      for (int c = 0; c < CHANNELS; c++) begin
        coeff = '0;
        coeff[4 * ((c % SLOTS + c / SLOTS + round) % taps) +: 4] = 4'(1 + (7 * c + 3 * round) % 15);
        configure_channel(c, 100 + 11 * c, coeff, (c + round) % 4, 0, 4095, 4095);
        stim_mode[c] = STIM_SEQUENCE;
        stim_level[c] = 100 + 11 * c;
        sequence_length[c] = 40;
        /*verilator unroll_disable*/
        for (int n = 0; n < 40; n++) sequence_data[c][n] = stim_level[c];
        sequence_data[c][taps + 2] = stim_level[c] + random_range(16, 3800 - 11 * c);
        sequence_data[c][2 * taps + 8] = stim_level[c] + random_range(16, 3800 - 11 * c);
        sequence_data[c][3 * taps + 14] = stim_level[c] + 16;
      end
      stim_step = 0;
      set_enable('1);
      strobes(4 * taps + 16, 3, 3);
      set_enable('0);
      strobes(1, 3, 3);
      wait_status('0);
    end

    // Impulse through every tap at once, oldest tap largest, on all channels in one crossing (R6, R7)
    run_ops();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      coeff = '0;
      /*verilator unroll_disable*/
      for (int k = 0; k < taps; k++) coeff[4*k +: 4] = 4'(1 + 2 * k + (c % 2));
      configure_channel(c, 150, coeff, c % 4, 0, 4095, 4095);
      stim_level[c] = 150;
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) sequence_data[c][n] = 150;
      height = random_range(20, 3000);
      sequence_data[c][taps + 2] = 150 + height;
      sequence_data[c][2 * taps + 9] = 150 + height / 2 + 7 * c;
    end
    stim_step = 0;
    set_enable('1);
    strobes(3 * taps + 12, 3, 3);
    run_ops();

    // Adjacent-channel peaks in all three slots (R7)
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) stim_mode[c] = STIM_PULSE;
    pulse_shared = 1'b1;
    pulse_rate = 200;
    strobes(150, 3, 3);
    set_enable('0);
    strobes(1, 3, 3);
    wait_status('0);
    run_ops();
    pulse_shared = 1'b0;

    // Disable and re-enable with a flag in every slot and stage (R2)
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 0, 32'h1, 0, 100, (c / SLOTS) % 2 == 0 ? 4095 : 0, 0);
      stim_mode[c] = STIM_ZIGZAG;
      stim_level[c] = 900 + 97 * c;
      stim_high[c] = 4095;
      stim_phase[c] = c % 2;
    end
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      set_enable('1);
      strobes(12 + round, 3, 3);
      push(OP_DISABLE_IN_FLIGHT, 1'b1, ADDRESS_LANE_ENABLE, '0, 3'b010, 8, 0);
      wait_status('0);
      idle(16);
    end

    // One lane at a time while the others run
    set_enable('1);
    strobes(12, 3, 3);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int parity = 0; parity < 2; parity++) begin
        push(OP_DISABLE_IN_FLIGHT, 1'b1, ADDRESS_LANE_ENABLE, {26'b0, ~6'(1 << l)}, 3'b010, 5 + parity, 0);
        wait_status(~6'(1 << l));
        idle(16);
        set_enable('1);
        strobes(10 + l + parity, 3, 3);
      end

    // Enable requested while the lane drains
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      set_enable(~6'(1 << l));
      push(OP_ENABLE_IN_DRAIN, 1'b0, '0, '0, 3'b000, l, 0);
    end

    // Disable with no strobe leaves the lanes running; enable again before any strobe
    set_enable(6'h3E);
    idle(60);
    check_read(ADDRESS_LANE_STATUS);
    set_enable(6'h3F);
    strobes(10, 3, 3);
    set_enable(6'h00);
    idle(60);
    check_read(ADDRESS_LANE_STATUS);
    strobes(1, 3, 3);
    idle(6);
    check_read(ADDRESS_LANE_STATUS);
    wait_status('0);
    check_read(ADDRESS_COUNT);
    run_ops();

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int slot = 0; slot < SLOTS; slot++)
        for (int stage = 1; stage <= 3; stage++)
          if (!drain_peak_cover[l][slot][stage])
            fail($sformatf("coverage: no peak in flight in lane %0d slot %0d stage %0d at a disable", l, slot, stage));
    if (drain_enable_cover == 0) fail("coverage: no enable landed while a lane drained");
  endtask

  task automatic test_strobes();
    int gap;
    stimulus_default();
    setup_random_lanes('1);
    pulse_rate = 150;
    stim_mode[16] = STIM_NOISE;
    stim_mode[17] = STIM_NOISE;
    set_flags(1'b1, 1'b0, 1'b0, 1'b0);
    set_enable('1);

    // Gaps of three and more
    /*verilator unroll_disable*/
    for (gap = 3; gap <= 12; gap++) strobes(15, gap, gap);
    strobes(20, 13, 40);
    check_read(ADDRESS_STATUS);

    // Early strobes one and two cycles after an accepted one
    /*verilator unroll_disable*/
    for (int pattern = 0; pattern < 6; pattern++) begin
      strobe(3, 1'b0, SOURCE_NEXT);
      case (pattern)
        0: strobe(1, 1'b1, SOURCE_RANDOM);
        1: strobe(2, 1'b1, SOURCE_RANDOM);
        2: begin
          strobe(1, 1'b1, SOURCE_RANDOM);
          strobe(1, 1'b1, SOURCE_RANDOM);
        end
        3: begin
          strobe(2, 1'b1, SOURCE_RANDOM);
          strobe(1, 1'b1, SOURCE_NEXT);
        end
        4: begin
          strobe(1, 1'b1, SOURCE_RANDOM);
          strobe(2, 1'b1, SOURCE_NEXT);
        end
        default: begin
          strobe(2, 1'b1, SOURCE_RANDOM);
          strobe(2, 1'b1, SOURCE_NEXT);
          strobe(1, 1'b1, SOURCE_RANDOM);
        end
      endcase
      strobes(4, 3, 3);
      check_read(ADDRESS_STATUS);
      write_word(ADDRESS_STATUS, 32'h0);
      check_read(ADDRESS_STATUS);
      write_word(ADDRESS_STATUS, 32'h1);
      check_read(ADDRESS_STATUS);
      strobes(6, 3, 4);
    end

    // Strobe held high for several cycles
    /*verilator unroll_disable*/
    for (int hold = 2; hold <= 8; hold++) begin
      strobe(3, 1'b0, SOURCE_NEXT);
      /*verilator unroll_disable*/
      for (int i = 1; i < hold; i++) strobe(1, 1'b1, SOURCE_NEXT);
      strobes(5, 3, 5);
      check_read(ADDRESS_STATUS);
      write_word(ADDRESS_STATUS, 32'h1);
    end

    // Mixed gaps
    strobe(3, 1'b0, SOURCE_NEXT);
    /*verilator unroll_disable*/
    for (int i = 0; i < 500; i++) begin
      case (random_range(0, 15))
        0: gap = 1;
        1: gap = 2;
        2, 3: gap = random_range(4, 6);
        4: gap = random_range(7, 20);
        default: gap = 3;
      endcase
      strobe(gap, 1'b1, SOURCE_NEXT);
    end
    check_read(ADDRESS_STATUS);
    check_read(ADDRESS_COUNT);
    set_enable('0);
    strobes(1, 3, 3);
    wait_status('0);
    check_read(ADDRESS_COUNT);
    set_flags(1'b0, 1'b0, 1'b0, 1'b0);
    run_ops();
  endtask

  // Lanes 0 to 3 run with random configuration, lanes 4 and 5 stay idle as AHB targets
  function automatic void reconfigure_running_lanes();
    /*verilator unroll_disable*/
    for (int c = 0; c < SLOTS * 4; c++) configure_random(c);
    set_enable(6'h0F);
  endfunction

  function automatic void verify_after_compute_reset();
    check_reset_values();
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) check_read(table_address(random_range(0, 5), random_range(0, 511)));
  endfunction

  task automatic test_resets();
    stimulus_default();
    setup_random_lanes(6'h0F);
    load_table(4);
    load_table(5);
    set_enable(6'h0F);

    // rst_n alone in mid-traffic; strobes on the two edges around the end of the reset
    traffic(TRAFFIC_START);
    idle(random_range(150, 400));
    push(OP_COMPUTE_ASSERT, 1'b0, '0, '0, 3'b000, 0, 0);
    push(OP_IDLE_HCLK, 1'b0, '0, '0, 3'b000, 8, 0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      check_read(ADDRESS_ID);
      write_word(config_address(16, THRESHOLD), random32());
      check_read(table_address(5, 17));
      access(1'b0, ADDRESS_ID, '0, 3'b001);
    end
    idle(24);
    traffic(TRAFFIC_STOP_STROBES);
    push(OP_COMPUTE_RELEASE, 1'b0, '0, '0, 3'b000, 0, 0);
    push(OP_STROBE_RELEASE, 1'b0, '0, '0, 3'b000, 2, 0);
    push(OP_STROBE_RELEASE, 1'b0, '0, '0, 3'b000, 3, 0);
    strobe(3, 1'b1, SOURCE_NEXT);
    strobe(3, 1'b1, SOURCE_NEXT);
    traffic(TRAFFIC_STOP_AHB);
    wait_ready();
    verify_after_compute_reset();

    // A transfer on the fabric edge at which rst_n rises
    reconfigure_running_lanes();
    strobes(30, 3, 4);
    push(OP_COMPUTE_ASSERT, 1'b0, '0, '0, 3'b000, 0, 0);
    idle(RESET_CLK_CYCLES + 2);
    push(OP_COMPUTE_RELEASE_ACCESS, 1'b0, ADDRESS_ID, '0, 3'b010, 0, 0);
    wait_ready();
    write_word(config_address(2, SAT_T2), 32'h0000_0777);
    check_read(config_address(2, SAT_T2));
    verify_after_compute_reset();

    // ahb_hresetn alone during transfers, with a read or a write in the first cycle after it
    reconfigure_running_lanes();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      traffic(TRAFFIC_START);
      idle(random_range(60, 200));
      push(OP_FABRIC_CUT, i % 2 == 1, config_address(15 + i % 3, random_range(0, 5)), random32(), 3'b010,
           RESET_HCLK_CYCLES + i, i);
      idle(random_range(60, 150));
      traffic(TRAFFIC_STOP);
      check_read(ADDRESS_COUNT);
      check_read(ADDRESS_LANE_STATUS);
      /*verilator unroll_disable*/
      for (int c = 12; c < CHANNELS; c++)
        for (int index = 0; index < 6; index++) check_read(config_address(c, index));
    end

    // Both resets at once in mid-traffic
    traffic(TRAFFIC_START);
    idle(random_range(100, 300));
    push(OP_BOTH_CUT, 1'b0, '0, '0, 3'b000, 0, 0);
    traffic(TRAFFIC_STOP);
    wait_ready();
    verify_after_compute_reset();

    // The block works normally afterwards
    reconfigure_running_lanes();
    traffic(TRAFFIC_START);
    idle(600);
    traffic(TRAFFIC_STOP);
    check_read(ADDRESS_COUNT);
    run_ops();
    if (first_cycle_cover < 4) fail("coverage: transfers in the first cycle after ahb_hresetn missing");
  endtask

  // Random operations, each decided on the state that the previous ones left
  task automatic random_operations(int count);
    int lane;
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      run_ops();
      case (random_range(0, 11))
        0, 1, 2, 3: strobes(random_range(1, 12), 3, 6);
        4: begin
          data = random32();
          check_read({data[14:2], 2'b00});
        end
        5: begin
          lane = random_range(0, 5);
          if (lane_state[lane] == LANE_IDLE && !enable_value[lane])
            write_word(config_address(SLOTS * lane + random_range(0, 2), random_range(0, 5)), random32());
        end
        6: write_word(table_address(random_range(0, 5), random_range(0, 511)), random_table_word());
        7: set_enable(enable_value ^ 6'(1 << random_range(0, 3)));
        8: begin
          strobe(3, 1'b0, SOURCE_NEXT);
          strobe(random_range(1, 2), 1'b1, SOURCE_RANDOM);
        end
        9: write_word(ADDRESS_STATUS, 32'h1);
        10: check_read(ADDRESS_LANE_STATUS);
        default: check_read(ADDRESS_COUNT);
      endcase
    end
    run_ops();
  endtask

  // Reset start swept over every cycle of a transfer between the clocks (R4)
  task automatic reset_sweep(int kind, bit table_target);
    logic [14:0] target;
    logic [14:0] neighbours[$];
    int offsets;
    int word;
    int channel;
    word = 341;
    channel = 16;
    target = table_target ? table_address(5, word) : config_address(channel, THRESHOLD);
    if (table_target) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 9; b++) neighbours.push_back(table_address(5, word ^ (1 << b)));
      neighbours.push_back(table_address(4, word));
      neighbours.push_back(table_address(1, word));
    end else begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 6; index++)
        if (index != THRESHOLD) neighbours.push_back(config_address(channel, index));
      neighbours.push_back(config_address(channel ^ 1, THRESHOLD));
      neighbours.push_back(config_address(channel ^ 4, THRESHOLD));
      neighbours.push_back(config_address(channel ^ 8, THRESHOLD));
      neighbours.push_back(config_address(0, THRESHOLD));
      neighbours.push_back(config_address(17, THRESHOLD));
    end
    /*verilator unroll_disable*/
    foreach (neighbours[i]) write_word(neighbours[i], table_target ? random_table_word() : random32());
    push(OP_MEASURE, 1'b1, target, random32(), 3'b010, 0, 0);
    run_ops();
    offsets = kind == RESET_FABRIC ? measured_cycles : int'(measured_cycles * HCLK_PERIOD / clk_period) + 1;
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= offsets; offset++) begin
      write_word(target, random32());
      push(OP_SWEEP, 1'b1, target, random32(), 3'b010, offset, kind);
      if (kind != RESET_FABRIC) wait_ready();
      check_read(target);
      /*verilator unroll_disable*/
      foreach (neighbours[i]) check_read(neighbours[i]);
      write_word(target, random32());
      check_read(target);
    end
    run_ops();
  endtask

  task automatic test_reset_length();
    stimulus_default();
    setup_random_lanes(6'h0F);
    /*verilator unroll_disable*/
    for (int w = 0; w < TABLE_WORDS; w += 3) write_word(table_address(4, w), random_table_word());
    /*verilator unroll_disable*/
    for (int w = 0; w < TABLE_WORDS; w += 5) write_word(table_address(5, w), random_table_word());
    set_enable(6'h0F);

    // Minimum-length resets from a random state, alone and together
    /*verilator unroll_disable*/
    for (int iteration = 0; iteration < 6; iteration++) begin
      random_operations(25);
      traffic(TRAFFIC_START);
      idle(random_range(30, 120));
      case (iteration % 3)
        0: reset_pulse(RESET_COMPUTE, random_range(300, 3800));
        1: reset_pulse(RESET_FABRIC, 0);
        default: reset_pulse(RESET_BOTH, 0);
      endcase
      idle(random_range(10, 60));
      traffic(TRAFFIC_STOP);
      if (iteration % 3 == 1) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNELS; c++) check_read(config_address(c, random_range(0, 5)));
        check_read(ADDRESS_LANE_ENABLE);
        check_read(ADDRESS_COUNT);
      end else begin
        wait_ready();
        verify_after_compute_reset();
        reconfigure_running_lanes();
      end
      strobes(40, 3, 4);
    end

    // Sweeps with all lanes idle
    set_enable('0);
    strobes(1, 3, 3);
    wait_status('0);
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      reset_sweep(kind, 1'b1);
      reset_sweep(kind, 1'b0);
    end

    // The block works normally afterwards
    reconfigure_running_lanes();
    strobes(150, 3, 4);
    set_enable('0);
    strobes(1, 3, 3);
    wait_status('0);
    /*verilator unroll_disable*/
    for (int w = 0; w < TABLE_WORDS; w++) check_read(table_address(5, w));
    check_read(ADDRESS_COUNT);
    run_ops();
    if (reset_sweep_points < 40) fail($sformatf("coverage: only %0d reset sweep points", reset_sweep_points));
  endtask

  // End of run

  // The strobes of a file case bound the window from which power is read
  function automatic void power_window();
    if (strobes_to <= strobes_from) fail("the case gave no strobe window for power");
    $display("FIGURE power_from_ns %0.1f", strobes_from);
    $display("FIGURE power_to_ns %0.1f", strobes_to);
  endfunction

  task automatic finish_run(longint minimum_outputs, longint minimum_transfers);
    run_ops();
    idle_cycles(LATENCY_BUDGET + 4);
    foreach (expectations[i])
      if (!expectations[i].optional)
        fail($sformatf("crossing %0d never reached the outputs", expectations[i].index));
    if (outputs_checked < minimum_outputs)
      fail($sformatf("only %0d outputs checked, at least %0d expected", outputs_checked, minimum_outputs));
    if (transfers_checked < minimum_transfers)
      fail($sformatf("only %0d transfers checked, at least %0d expected", transfers_checked, minimum_transfers));
    if (words_unknown > 0)
      fail($sformatf("%0d output words could not be predicted by the bench", words_unknown));
    if (boundary_hits > 0) fail($sformatf("%0d strobes met the end of a drain with an enable pending", boundary_hits));
    $display("run %s: %0d outputs, %0d words, %0d transfers checked; %0d accepted and %0d early strobes; %0d peak and %0d saturated words; %0d errors",
             test_name, outputs_checked, words_checked, transfers_checked, accepted_total, early_total, peak_words,
             saturated_words, errors);
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL run %s with %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic initialise();
    clk_edges = 0;
    clk = 1'b0;
    ahb_hclk = 1'b0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    adc_data = '0;
    adc_strobe = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hready_hold_low = 1'b0;
    errors = 0;
    outputs_checked = 0;
    words_checked = 0;
    words_unknown = 0;
    transfers_checked = 0;
    window_words = 0;
    window_lanes = 0;
    worst_latency = 0;
    boundary_hits = 0;
    zero_from = 64'h7FFF_FFFF_FFFF_FFFF;
    zero_to = 0;
    strobes_pending = 0;
    previous_strobe_edge = -1000;
    beat_count = 0;
    address_accepted_count = 0;
    hresetn_seen_high = 1'b0;
    compute_fall_time = -1.0e9;
    compute_rise_time = -1.0e9;
    fabric_release_time = -1.0e9;
    compute_accept_from = 0;
    release_edge = 0;
    measured_cycles = 0;
    enable_value = '0;
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index < 6; index++) begin
        config_value[c][index] = '0;
        config_other[c][index] = '0;
        config_either[c][index] = 1'b0;
      end
    uncertain_from = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_IDLE;
      drain_end[lane] = 0;
      uncertain_first[lane] = -1;
      lane_zeroed[lane] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        seen_words[lane][k] = '0;
        seen_edges[lane][k] = -1000;
      end
      for (int slot = 0; slot < SLOTS; slot++)
        for (int stage = 0; stage < 4; stage++) drain_peak_cover[lane][slot][stage] = 1'b0;
      for (int w = 0; w < TABLE_WORDS; w++) begin
        table_value[lane][w] = '0;
        table_other[lane][w] = '0;
        table_known[lane][w] = 1'b0;
        table_either[lane][w] = 1'b0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) channel_clear(c);
    peak_words = 0;
    saturated_words = 0;
    last_accepted = -1000;
    accepted_total = 0;
    early_total = 0;
    expected_index = 0;
    expected_count = 0;
    drain_error_cover = 0;
    drain_status_cover = 0;
    drain_enable_cover = 0;
    first_cycle_cover = 0;
    reset_sweep_points = 0;
    stimulus_default();
  endtask

  initial begin
    real watchdog_ns;
    initialise();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.3166;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    hclk_offset = 0.731 + 1.37 * (seed % 13);
    $display("run %s: seed %0d, clk period %0.4f ns, ahb_hclk period %0.1f ns from %0.3f ns",
             test_name, seed, clk_period, HCLK_PERIOD, hclk_offset);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(HCLK_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
      end
    join_none

    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        $display("ERROR run %s: watchdog after %0.0f ns at clk edge %0d", test_name, watchdog_ns, clk_edges);
        $display("BENCH FAIL run %s watchdog", test_name);
        $finish;
      end
    join_none

    // Power-on reset of both domains
    // The compute flops start unknown and ppr_reset_sync clears them only at the second clk edge
    // after rst_n falls, so we judge the outputs from the third edge on. The fabric checks need
    // ahb_hresetn to have been low, which it is from time 0.
    compute_reset_low = 1'b1;
    compute_fall_time = 0.0;
    compute_rise_time = -1.0;
    outputs_judged_from = clk_edges + 3;
    model_compute_reset(clk_edges);
    repeat (RESET_CLK_CYCLES + 8) @(posedge clk);
    @(negedge ahb_hclk);
    fabric_reset_release();
    @(negedge clk);
    compute_reset_release();
    wait_ready();
    run_ops();

    // The filter length comes from the ID register, so the bench needs no design package
    begin
      int result;
      logic [31:0] identifier;
      ahb_access(1'b0, ADDRESS_ID, '0, 3'b010, result, identifier);
      if (result != OKAY || identifier[31:8] != ID_PREFIX || identifier[7:0] < 4 || identifier[7:0] > 6)
        fail($sformatf("ID reads 0x%08h with response %0d, expected 0x%06hXX with a filter length of 4 to 6",
                       identifier, result, ID_PREFIX));
      else taps = int'(identifier[7:0]);
      taps_known = 1'b1;
      $display("filter length %0d from the ID register", taps);
    end

    case (test_name)
      "workload": begin
        run_case("workload", 1'b1, 1'b1);
        power_window();
        $display("FIGURE channels_per_lane_crossing %0.3f",
                 window_lanes > 0 ? real'(window_words) / real'(window_lanes) : 0.0);
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (window_lanes == 0) fail("no sustained strobes were measured");
        finish_run(500, 500);
      end
      "partial": begin
        run_case("partial", 1'b1, 1'b0);
        power_window();
        finish_run(500, 30);
      end
      "idle": begin
        run_case("idle", 1'b1, 1'b0);
        power_window();
        finish_run(500, 10);
      end
      "vectors": begin
        run_case("vectors", 1'b0, 1'b0);
        reset_pulse(RESET_BOTH, 0);
        wait_ready();
        run_ops();
        run_case("impulse", 1'b0, 1'b0);
        reset_pulse(RESET_BOTH, 0);
        wait_ready();
        run_ops();
        run_case("threshold", 1'b0, 1'b0);
        finish_run(600, 500);
      end
      "saturation": begin
        run_case("saturation", 1'b0, 1'b0);
        finish_run(60, 100);
      end
      "registers": begin
        test_registers();
        finish_run(300, 3000);
      end
      "lanes": begin
        test_lanes();
        finish_run(900, 900);
      end
      "strobes": begin
        test_strobes();
        finish_run(600, 1500);
      end
      "resets": begin
        test_resets();
        finish_run(300, 1000);
      end
      "reset_length": begin
        test_reset_length();
        finish_run(300, 1000);
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run(0, 0);
      end
    endcase
  end

endmodule
