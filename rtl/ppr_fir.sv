// Pedestal subtraction and FIR filter of one lane, one channel per cycle.
// SEL subtracts the channel's pedestal from its sample, MAC multiplies the new
// value and the channel's sample history by the channel's coefficients and
// reduces every partial-product row to carry-save form, and FIR adds the two
// rows, shifts right and clamps. Each channel's sample history shifts at the
// MAC edge from the SEL register, behind its own clock gate.
module ppr_fir
  import ppr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SLOTS-1:0]                  feed_code,
  input  logic [SAMPLE_BITS-1:0]            feed_sample,
  input  logic [SLOTS-1:0][SAMPLE_BITS-1:0] pedestal,
  input  logic [SLOTS-1:0]                  sel_code,
  input  logic [SLOTS-1:0]                  sel_history_code,
  input  logic [SLOTS-1:0][4*TAPS-1:0]      coefficients,
  input  logic [SLOTS-1:0]                  mac_code,
  input  logic [SLOTS-1:0][1:0]             shift,
  output logic [FILTER_BITS-1:0]            fir_y
);

  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam int WIDTH = $clog2(TAPS * 15 * 4095 + 1) + 1;
  localparam int ROWS = 4 * TAPS + 1;

  // Carry-save tree shape
  function automatic int rows_after(int rows);
    return rows - rows / 3;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_rows(int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int i = 0; i < level; i++) begin
      base += level_rows(i);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int NODES = level_base(LEVELS) + 2;

  // Every row carries its sign bit inverted, which adds 2^12 to the row. The
  // constant row takes that back for all 4*TAPS rows at once.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(15 * TAPS * 4096));

  logic [SAMPLE_BITS-1:0] feed_pedestal;
  logic [DIFFERENCE_BITS-1:0] feed_difference;
  logic [DIFFERENCE_BITS-1:0] sel_difference;
  logic [SLOTS-1:0][TAPS-2:0][DIFFERENCE_BITS-1:0] histories;
  logic [TAPS-2:0][DIFFERENCE_BITS-1:0] sel_history;
  logic [4*TAPS-1:0] sel_coefficients;
  logic [TAPS-1:0][DIFFERENCE_BITS-1:0] taps;
  logic [WIDTH-1:0] node [NODES];
  logic [WIDTH-1:0] mac_sum;
  logic [WIDTH-1:0] mac_carry;
  logic [1:0] mac_shift;
  logic [WIDTH-1:0] total;
  logic signed [WIDTH-1:0] shifted;
  logic [FILTER_BITS-1:0] fir_next;

  // SEL: pedestal subtraction
  always_comb begin
    feed_pedestal = '0;
    for (int p = 0; p < SLOTS; p++) begin
      feed_pedestal |= pedestal[p] & {SAMPLE_BITS{feed_code[p]}};
    end
  end

  assign feed_difference = {1'b0, feed_sample} - {1'b0, feed_pedestal};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sel_difference <= '0;
    else
      sel_difference <= feed_difference;
  end

  // Channel selects for MAC
  always_comb begin
    sel_history = '0;
    sel_coefficients = '0;
    for (int p = 0; p < SLOTS; p++) begin
      sel_coefficients |= coefficients[p] & {4*TAPS{sel_code[p]}};
    end
    for (int p = 0; p < SLOTS; p++) begin
      sel_history |= histories[p] & {(TAPS-1)*DIFFERENCE_BITS{sel_history_code[p]}};
    end
  end

  // Sample histories
  for (genvar p = 0; p < SLOTS; p++) begin : channel
    logic history_clk;
    logic [TAPS-2:0][DIFFERENCE_BITS-1:0] history;

    ppr_clock_gate gate (
      .clk(clk),
      .enable(sel_code[p]),
      .scan_en(scan_en),
      .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n)
        history <= '0;
      else
        history <= {sel_history[TAPS-3:0], sel_difference};
    end

    assign histories[p] = history;
  end

  // MAC: partial-product rows
  assign taps = {sel_history, sel_difference};

  for (genvar k = 0; k < TAPS; k++) begin : tap
    for (genvar j = 0; j < 4; j++) begin : term
      logic weight;
      logic [DIFFERENCE_BITS-1:0] row;

      assign weight = sel_coefficients[4*k+j];
      assign row = {~(taps[k][DIFFERENCE_BITS-1] & weight), taps[k][DIFFERENCE_BITS-2:0] & {(DIFFERENCE_BITS-1){weight}}};
      assign node[4*k+j] = WIDTH'(row) << j;
    end
  end

  assign node[ROWS-1] = SIGN_OFFSET;

  // MAC: 3:2 compressor levels, each level's rows stored after the previous
  // level's in node
  for (genvar level = 0; level < LEVELS; level++) begin : compress
    localparam int COUNT = level_rows(level);
    localparam int SOURCE = level_base(level);
    localparam int TARGET = level_base(level + 1);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[SOURCE+3*g];
      assign b = node[SOURCE+3*g+1];
      assign c = node[SOURCE+3*g+2];
      assign node[TARGET+2*g] = a ^ b ^ c;
      assign node[TARGET+2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
      assign node[TARGET+r-GROUPS] = node[SOURCE+r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_sum <= '0;
      mac_carry <= '0;
    end else begin
      mac_sum <= node[NODES-2];
      mac_carry <= node[NODES-1];
    end
  end

  // FIR: sum, shift and clamp
  always_comb begin
    mac_shift = '0;
    for (int p = 0; p < SLOTS; p++) begin
      mac_shift |= shift[p] & {2{mac_code[p]}};
    end
  end

  assign total = mac_sum + mac_carry;
  assign shifted = $signed(total) >>> mac_shift;

  always_comb begin
    if (shifted[WIDTH-1])
      fir_next = '0;
    else if (shifted[WIDTH-2:FILTER_BITS] != '0)
      fir_next = '1;
    else
      fir_next = shifted[FILTER_BITS-1:0];
  end

  // fir_y carries no reset. It is read only together with the FIR stage codes, and it feeds
  // the lookup decision, a clock-gate enable that a reset must not move between edges.
  always_ff @(posedge clk) begin
    fir_y <= fir_next;
  end

endmodule
