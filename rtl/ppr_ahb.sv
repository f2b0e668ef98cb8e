// AHB-Lite slave on the fabric clock. A transfer is taken in its address phase whenever the
// slave is ready, and its size, alignment and the compute reset seen through the bridge are
// judged at once, so those errors need no crossing. Every other transfer waits in the data
// phase while the bridge carries it to the compute side, and ends with OKAY or a two-cycle
// ERROR. HREADYOUT and HRESP are the two state flops themselves.
module ppr_ahb (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [14:0] ahb_haddr,
  input  logic        ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  // bridge
  input  logic        compute_ready,
  output logic        busy,
  output logic [12:0] address,
  output logic        write,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata
);

  logic transfer;
  logic local_error;
  logic read_okay;
  logic address_clk;
  logic rdata_clk;

  // Address phase
  assign transfer = ahb_hsel & ahb_htrans & ahb_hready & ahb_hreadyout;
  assign local_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~compute_ready;

  // Response state: ready {1,0}, busy {0,0}, first ERROR cycle {0,1}, second ERROR cycle {1,1}
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= ~transfer;
      ahb_hresp <= transfer & local_error;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (done) begin
      ahb_hreadyout <= ~error;
      ahb_hresp <= error;
    end
  end

  assign busy = ~ahb_hreadyout & ~ahb_hresp;

  // Transfer address and direction
  ppr_clock_gate address_gate (
    .clk       (ahb_hclk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      address <= '0;
      write <= 1'b0;
    end else begin
      address <= ahb_haddr[14:2];
      write <= ahb_hwrite;
    end
  end

  // Read data, held until the next OKAY read
  assign read_okay = busy & done & ~error & ~write;

  ppr_clock_gate rdata_gate (
    .clk       (ahb_hclk),
    .enable    (read_okay),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata;
    end
  end

endmodule
