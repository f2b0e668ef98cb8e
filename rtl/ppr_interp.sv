// Interpolator of one lane, from the RAM stage to the hold registers. The table
// word in CAP gives base and delta, MUL forms delta times the 7-bit fraction,
// and ET adds the rounded product to the base and clamps the sum to 12 bits.
// Slot codes and flags move every cycle, while the data registers sit behind a
// clock gate that opens only while a flagged crossing is in flight, so an
// unflagged crossing leaves them alone and gives a zero word.
module ppr_interp
  import ppr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SLOTS-1:0]         peak_code,
  input  logic [1:0]               peak_flags,
  input  logic [6:0]               peak_fraction,
  input  logic [31:0]              cap_word,
  output logic                     ram_flagged,
  output logic [SLOTS*WORD_BITS-1:0] result,
  output logic                     result_valid
);

  localparam int ET_BITS = WORD_BITS - 2;

  logic [SLOTS-1:0] ram_code;
  logic [SLOTS-1:0] cap_code;
  logic [SLOTS-1:0] mul_code;
  logic [SLOTS-1:0] et_code;
  logic [1:0] ram_flags;
  logic [1:0] cap_flags;
  logic [1:0] mul_flags;
  logic [1:0] et_flags;
  logic data_enable;
  logic data_clk;
  logic [6:0] ram_fraction;
  logic [6:0] cap_fraction;
  logic signed [15:0] delta;
  logic signed [22:0] product;
  logic signed [22:0] mul_product;
  logic [15:0] mul_base;
  logic signed [24:0] rounded;
  logic [ET_BITS-1:0] et_next;
  logic [ET_BITS-1:0] et_value;
  logic [WORD_BITS-1:0] et_word;
  logic [1:0] hold_clk;
  logic [WORD_BITS-1:0] hold0;
  logic [WORD_BITS-1:0] hold1;

  // Slot codes and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_code <= '0;
      cap_code <= '0;
      mul_code <= '0;
      et_code <= '0;
      ram_flags <= '0;
      cap_flags <= '0;
      mul_flags <= '0;
      et_flags <= '0;
    end else begin
      ram_code <= peak_code;
      cap_code <= ram_code;
      mul_code <= cap_code;
      et_code <= mul_code;
      ram_flags <= peak_flags;
      cap_flags <= ram_flags;
      mul_flags <= cap_flags;
      et_flags <= mul_flags;
    end
  end

  assign ram_flagged = ram_flags != '0;

  // Data registers gate
  assign data_enable = peak_flags != '0 || ram_flags != '0 || cap_flags != '0 || mul_flags != '0;

  ppr_clock_gate data_gate (
    .clk(clk),
    .enable(data_enable),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Fraction alongside the SRAM read
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_fraction <= '0;
      cap_fraction <= '0;
    end else begin
      ram_fraction <= peak_fraction;
      cap_fraction <= ram_fraction;
    end
  end

  // MUL
  assign delta = cap_word[15:0];
  assign product = delta * $signed({1'b0, cap_fraction});

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_product <= '0;
      mul_base <= '0;
    end else begin
      mul_product <= product;
      mul_base <= cap_word[31:16];
    end
  end

  // ET: base + ((product + 64) >>> 7), clamped to 0..4095. The base sits above
  // the seven fraction bits next to the rounding constant, so one adder does both.
  assign rounded = $signed({2'b00, mul_base, 7'd64}) + 25'(mul_product);

  always_comb begin
    if (rounded[24])
      et_next = '0;
    else if (rounded[23:7+ET_BITS] != '0)
      et_next = '1;
    else
      et_next = rounded[7+ET_BITS-1:7];
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      et_value <= '0;
    else
      et_value <= et_next;
  end

  assign et_word = {et_flags, et_value & {ET_BITS{et_flags != '0}}};

  // Hold registers for slots 0 and 1
  for (genvar p = 0; p < 2; p++) begin : hold
    ppr_clock_gate gate (
      .clk(clk),
      .enable(et_code[p]),
      .scan_en(scan_en),
      .gated_clk(hold_clk[p])
    );
  end

  always_ff @(posedge hold_clk[0] or negedge rst_n) begin
    if (!rst_n)
      hold0 <= '0;
    else
      hold0 <= et_word;
  end

  always_ff @(posedge hold_clk[1] or negedge rst_n) begin
    if (!rst_n)
      hold1 <= '0;
    else
      hold1 <= et_word;
  end

  assign result = {et_word, hold1, hold0};
  assign result_valid = et_code[2];

endmodule
