// Compute-side register file. A transfer from the bridge is captured on its access pulse and
// executed in the next cycle. Global registers and channel configuration answer in that
// cycle, while a table access goes to the addressed lane and is answered when the lane
// reports it done. The crossing counter and the sticky early-strobe flag live here as well.
module ppr_regs
  import ppr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // bridge
  input  logic                   access,
  input  logic                   access_write,
  input  logic [12:0]            access_address,
  input  logic [31:0]            access_wdata,
  output logic                   response_done,
  output logic                   response_error,
  output logic [31:0]            response_rdata,
  // strobes and lane state
  input  logic                   strobe_accepted,
  input  logic                   strobe_early,
  input  logic [LANES-1:0]       lane_status,
  output logic [LANES-1:0]       lane_enable,
  // lane configuration
  output logic [LANES-1:0]       config_write,
  output logic [1:0]             config_slot,
  output logic [2:0]             config_index,
  output logic [SLOTS*CONFIG_WORDS-1:0] config_word_select,
  output logic [31:0]            config_wdata,
  input  logic [LANES-1:0][31:0] config_rdata,
  // lane tables
  output logic [LANES-1:0]       table_request,
  output logic                   table_write,
  output logic [8:0]             table_address,
  output logic [31:0]            table_wdata,
  input  logic [LANES-1:0]       table_done,
  input  logic [LANES-1:0][31:0] table_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h5052, 8'h01, 8'(TAPS)};

  // Global register word addresses
  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] LANE_ENABLE = 3'd1;
  localparam logic [2:0] LANE_STATUS = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;
  localparam logic [2:0] CROSSING_COUNT = 3'd4;

  localparam logic [2:0] LAST_CONFIG_INDEX = 3'd5;

  logic capture_clk;
  logic captured;
  logic write;
  logic [12:0] address;
  logic [31:0] wdata;

  logic global_hit;
  logic global_read_only;
  logic global_error;
  logic global_write;
  logic [31:0] global_rdata;
  logic config_hit;
  logic config_error;
  logic [4:0] channel;
  logic channel_valid;
  logic [2:0] channel_lane;
  logic [LANES-1:0] config_select;
  logic [31:0] config_rdata_selected;
  logic table_hit;
  logic table_error;
  logic table_start;
  logic table_waiting;
  logic table_done_selected;
  logic [LANES-1:0] table_select;
  logic [31:0] table_rdata_selected;
  logic access_error;

  logic [1:0] access_config_slot;
  logic [LANES-1:0] access_config_write;
  logic [SLOTS*CONFIG_WORDS-1:0] access_config_word;
  logic [LANES-1:0] config_write_held;

  logic early_strobe;
  logic [31:0] crossing_count;
  logic count_clk;

  // Capture of the held transfer
  ppr_clock_gate capture_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Direction and address carry no reset. They are read only while captured or table_waiting
  // is set, and they decode into clock-gate enables, which a reset must not move between edges.
  always_ff @(posedge capture_clk) begin
    write <= access_write;
    address <= access_address;
  end

  // A configuration write is decoded from the held transfer as it is captured, into a write
  // flag per lane and a one-hot select of slot and word, so that each configuration word's
  // gate enable is the captured flag, a lane flag and a select bit. The lean clock tree clocks
  // those gates up to 2 ns before their registers, and decoding the channel from the captured
  // address left the enables 0.074 ns of setup margin at the slow corner in release 1.1's
  // layout. These registers follow the address, without a reset, and are read only through
  // captured. A word index past the last selects nothing.
  always_comb begin
    access_config_slot = '0;
    access_config_write = '0;
    access_config_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (access_address[7:3] == 5'(c)) begin
        access_config_slot = 2'(c % SLOTS);
        access_config_write[c / SLOTS] = access_write & (access_address[12:8] == 5'b00001);
        for (int i = 0; i < CONFIG_WORDS; i++) begin
          access_config_word[(c % SLOTS) * CONFIG_WORDS + i] = access_address[2:0] == 3'(i);
        end
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    config_slot <= access_config_slot;
    config_word_select <= access_config_word;
    config_write_held <= access_config_write;
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
    end else begin
      wdata <= access_wdata;
    end
  end

  // Reset through D, so that the decoded enables change only on a clk edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= access;
    end
  end

  // Global registers at 0x0000 to 0x0010
  assign global_hit = address[12:3] == '0;
  assign global_read_only = (address[2:0] == ID) | (address[2:0] == LANE_STATUS) | (address[2:0] == CROSSING_COUNT);
  assign global_error = (address[2:0] > CROSSING_COUNT) | (write & global_read_only);

  always_comb begin
    case (address[2:0])
      ID:             global_rdata = ID_VALUE;
      LANE_ENABLE:    global_rdata = 32'(lane_enable);
      LANE_STATUS:    global_rdata = 32'(lane_status);
      STATUS:         global_rdata = 32'(early_strobe);
      CROSSING_COUNT: global_rdata = crossing_count;
      default:        global_rdata = '0;
    endcase
  end

  // Channel configuration at 0x0400 + 0x20 * channel
  assign config_hit = address[12:8] == 5'b00001;
  assign channel = address[7:3];

  always_comb begin
    channel_valid = 1'b0;
    channel_lane = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 5'(c)) begin
        channel_valid = 1'b1;
        channel_lane = 3'(c / SLOTS);
      end
    end
  end

  assign config_error = ~channel_valid | (address[2:0] > LAST_CONFIG_INDEX);

  // Lane tables at 0x4000 + 0x800 * lane
  assign table_hit = address[12];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      config_select[lane] = config_hit & channel_valid & (channel_lane == 3'(lane));
      table_select[lane] = table_hit & (address[11:9] == 3'(lane));
    end
  end

  assign table_error = ~|table_select | |(table_select & (lane_enable | lane_status));

  // Response
  assign access_error = (global_hit & global_error)
                      | (config_hit & config_error)
                      | (table_hit & table_error)
                      | ~(global_hit | config_hit | table_hit);

  assign table_start = captured & table_hit & ~access_error;
  assign table_done_selected = |(table_select & table_done);
  assign response_done = (captured & ~table_start) | (table_waiting & table_done_selected);
  assign response_error = captured & access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
    end else begin
      table_waiting <= table_start | (table_waiting & ~table_done_selected);
    end
  end

  always_comb begin
    config_rdata_selected = '0;
    table_rdata_selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      config_rdata_selected = config_rdata_selected | (config_rdata[lane] & {32{config_select[lane]}});
      table_rdata_selected = table_rdata_selected | (table_rdata[lane] & {32{table_select[lane]}});
    end
  end

  always_comb begin
    if (global_hit) begin
      response_rdata = global_rdata;
    end else if (config_hit) begin
      response_rdata = config_rdata_selected;
    end else begin
      response_rdata = table_rdata_selected;
    end
  end

  // Lane ports
  assign config_write = config_write_held & {LANES{captured}};
  assign config_index = address[2:0];
  assign config_wdata = wdata;

  assign table_request = table_select & {LANES{table_start}};
  assign table_write = write;
  assign table_address = address[8:0];
  assign table_wdata = wdata;

  // LANE_ENABLE and STATUS. LANE_ENABLE takes part in the table decode and is reset through D
  // like captured. An early strobe in the cycle of a clearing write wins, so that no early
  // strobe is ever lost.
  assign global_write = captured & write & global_hit & ~access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else if (global_write & (address[2:0] == LANE_ENABLE)) begin
      lane_enable <= wdata[LANES-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_strobe <= 1'b0;
    end else begin
      if (strobe_early) begin
        early_strobe <= 1'b1;
      end else if (global_write & (address[2:0] == STATUS) & wdata[0]) begin
        early_strobe <= 1'b0;
      end
    end
  end

  // CROSSING_COUNT
  ppr_clock_gate count_gate (
    .clk       (clk),
    .enable    (strobe_accepted),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_count <= '0;
    end else begin
      crossing_count <= crossing_count + 32'd1;
    end
  end

endmodule
