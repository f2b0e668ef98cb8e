// Four-phase request and acknowledge between the fabric clock and the compute clock. The
// fabric side loads address, direction and write data when it raises the request, and the
// compute side loads read data and response when it raises the acknowledge. Neither set has a
// reset, so a reset on one side never changes a word that the other side is sampling. The
// fabric side also watches the compute reset through a synchronizer and ends a waiting
// transfer with ERROR while it sees that reset.
module ppr_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  input  logic        fabric_busy,
  input  logic [12:0] fabric_address,
  input  logic        fabric_write,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  output logic        compute_ready,
  // compute side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [12:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic compute_running;
  logic request;
  logic request_seen;
  logic request_previous;
  logic raise;
  logic acknowledge;
  logic acknowledge_seen;
  logic held_clk;
  logic response_clk;
  logic held_error;
  logic [31:0] held_rdata;

  // Fabric side synchronizers. Both reset to 1, so that a request waits for an acknowledge
  // really seen low and the first transfer after a fabric reset is not refused.
  ppr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  ppr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) compute_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_reset_n),
    .data_in  (compute_running),
    .data_out (compute_ready)
  );

  // Fabric request
  assign raise = fabric_busy & ~request & ~acknowledge_seen & compute_ready;
  assign fabric_done = fabric_busy & (~compute_ready | (request & acknowledge_seen));
  assign fabric_error = ~compute_ready | held_error;
  assign fabric_rdata = held_rdata;

  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      request <= 1'b0;
    end else if (fabric_done) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // Held transfer
  ppr_clock_gate held_gate (
    .clk       (fabric_clk),
    .enable    (raise),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_address <= fabric_address;
    access_write <= fabric_write;
    access_wdata <= fabric_wdata;
  end

  // Compute side. compute_running drops with the compute reset and rises one edge after it,
  // and is what the fabric side synchronizes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compute_running <= 1'b0;
    end else begin
      compute_running <= 1'b1;
    end
  end

  // The request synchronizer and its follower reset to 1, so after a compute reset
  // only a request that rises from a low actually seen starts an access.
  ppr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access = request_seen & ~request_previous;

  // The acknowledge rises only while the request is still up, so that an access whose
  // request was dropped by a fabric reset is never answered late.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_previous <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_seen;
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (response_done) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // Held response
  ppr_clock_gate response_gate (
    .clk       (clk),
    .enable    (response_done),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_rdata <= response_rdata;
    held_error <= response_error;
  end

endmodule
