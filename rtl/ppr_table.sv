// SRAM side of one lane: request registers beside the macro, SRAM clock gate and
// capture register. A flagged crossing loads its address at the PEAK edge and
// reads at the next edge. A table access from the register interface, issued
// only while the lane is idle, takes the same path with its own address, data
// and direction. CAP takes the read word one edge after the SRAM edge and serves
// both the interpolator and table read-back.
module ppr_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup,
  input  logic [8:0]  lookup_address,
  input  logic        peak_flagged,
  input  logic        ram_flagged,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] cap_word
);

  logic request_clk;
  logic wdata_clk;
  logic sram_clk;
  logic cap_clk;
  logic [8:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic table_access;
  logic table_capture;
  logic sram_enable;
  logic cap_enable;
  logic [31:0] rdata;

  // Request registers
  ppr_clock_gate request_gate (
    .clk(clk),
    .enable(lookup || table_request),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // Address and direction carry no reset, so a reset never moves them under a
  // running SRAM edge
  always_ff @(posedge request_clk) begin
    request_address <= table_request ? table_address : lookup_address;
    request_write <= table_request && table_write;
  end

  ppr_clock_gate wdata_gate (
    .clk(clk),
    .enable(table_request && table_write),
    .scan_en(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= table_wdata;
  end

  // Table access sequence. table_done is reset through D, since the register file decodes it
  // into the response clock-gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_access <= 1'b0;
      table_capture <= 1'b0;
    end else begin
      table_access <= table_request;
      table_capture <= table_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_done <= 1'b0;
    else
      table_done <= table_capture;
  end

  // SRAM
  assign sram_enable = peak_flagged || table_access;

  ppr_clock_gate sram_gate (
    .clk(clk),
    .enable(sram_enable),
    .scan_en(scan_en),
    .gated_clk(sram_clk)
  );

  ppr_sram sram (
    .clk(sram_clk),
    .scan_en(scan_en),
    .address(request_address),
    .write(request_write),
    .wdata(request_wdata),
    .rdata(rdata)
  );

  // CAP, not loaded after a table write
  assign cap_enable = ram_flagged || (table_capture && !request_write);

  ppr_clock_gate cap_gate (
    .clk(clk),
    .enable(cap_enable),
    .scan_en(scan_en),
    .gated_clk(cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n)
      cap_word <= '0;
    else
      cap_word <= rdata;
  end

endmodule
