// Four-phase request/acknowledge crossing of one word.
// The source starts a transfer whenever the handshake is idle, taking its input into a
// hold register that stays unchanged until the next start. The destination copies the
// hold register when it sees the request and raises its acknowledge, which falls again
// once the request is seen low, so transfers follow each other continuously.
module ipf_cdc_handshake #(
  parameter int WIDTH = 32,
  parameter int RESTART_WAIT = 0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             scan_en,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  logic             req;
  logic             ack;
  logic             req_sync;
  logic             ack_sync;
  logic             start;
  logic [WIDTH-1:0] hold;

  // Source side
  ipf_cdc_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // A source on the fast clock waits after its own reset, because the destination may
  // still sample the hold register for a request that the reset took away.
  logic restart_hold;

  if (RESTART_WAIT > 0) begin : wait_after_reset
    logic [$clog2(RESTART_WAIT+1)-1:0] wait_count;

    always_ff @(posedge src_clk) begin
      if (src_rst) begin
        wait_count <= RESTART_WAIT[$clog2(RESTART_WAIT+1)-1:0];
      end
      else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
    end

    assign restart_hold = (wait_count != '0);
  end
  else begin : no_wait
    assign restart_hold = 1'b0;
  end

  assign start = !src_rst && !restart_hold && !req && !ack_sync;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
    end
    else if (start) begin
      req <= 1'b1;
    end
    else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // Destination side
  ipf_cdc_sync u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack <= 1'b0;
    end
    else begin
      ack <= req_sync;
    end
  end

  // dst_load is high in the cycle whose closing edge loads dst_data
  assign dst_load = !dst_rst && req_sync && !ack;

  // Hold and destination registers, gated when wide
  if (WIDTH >= 32) begin : gated
    logic hold_clk;
    logic data_clk;

    ipf_clock_gate u_hold_gate (
      .clk         (src_clk),
      .enable      (start),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    ipf_clock_gate u_data_gate (
      .clk         (dst_clk),
      .enable      (dst_load || dst_rst),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= src_data;
    end

    always_ff @(posedge data_clk) begin
      if (dst_rst) begin
        dst_data <= '0;
      end
      else begin
        dst_data <= hold;
      end
    end
  end
  else begin : plain
    always_ff @(posedge src_clk) begin
      if (start) begin
        hold <= src_data;
      end
    end

    always_ff @(posedge dst_clk) begin
      if (dst_rst) begin
        dst_data <= '0;
      end
      else if (dst_load) begin
        dst_data <= hold;
      end
    end
  end

endmodule
