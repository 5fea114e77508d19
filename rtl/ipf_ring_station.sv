// One stop of the register ring, with the control bits and counters of its unit group.
// A READ or WRITE packet that carries this station's number is answered in place as it
// passes through the output register, and every other packet goes on unchanged. The
// control bits are copied into the clk domain and the four counters back into ring-side
// snapshots, both by handshakes that run continuously.
module ipf_ring_station
  import ipf_pkg::*;
#(
  parameter logic [3:0]           STATION      = 0,
  parameter int                   CTRL_BITS    = 1,
  parameter logic [CTRL_BITS-1:0] CTRL_DEFAULT = 1
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   in_valid,
  input  logic [PACKET_BITS-1:0] in_packet,
  output logic                   out_valid,
  output logic [PACKET_BITS-1:0] out_packet,
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [7:0]             inc,
  output logic [CTRL_BITS-1:0]   ctrl,
  output logic                   ctrl_valid
);

  localparam logic [7:0]  ADDR_CTRL = 8'h00;
  localparam logic [7:0]  ADDR_ID = 8'h01;
  localparam logic [5:0]  ADDR_COUNT = 6'b000100;
  localparam logic [31:0] ID_VALUE = 32'h4950_4600 | 32'(STATION);

  logic [3:0]           opcode;
  logic [3:0]           station;
  logic [7:0]           address;
  logic [CTRL_BITS-1:0] write_value;
  logic                 addressed;
  logic                 is_read;
  logic                 ctrl_hit;
  logic                 id_hit;
  logic                 count_hit;
  logic                 ctrl_write;
  logic [CTRL_BITS-1:0] ctrl_reg;
  logic [31:0]          snapshot [4];
  logic [127:0]         snapshot_word;
  logic [31:0]          read_value;
  logic [3:0]           answer_opcode;
  logic [31:0]          answer_data;
  logic                 packet_clk;
  logic [7:0]           inc_reg;
  logic [127:0]         count_word;
  logic                 ctrl_load;

  // Packet decode
  assign opcode = in_packet[47:44];
  assign station = in_packet[43:40];
  assign address = in_packet[39:32];
  assign write_value = in_packet[CTRL_BITS-1:0];

  assign addressed = (opcode == OP_READ || opcode == OP_WRITE) && station == STATION;
  assign is_read = opcode == OP_READ;
  assign ctrl_hit = address == ADDR_CTRL;
  assign id_hit = address == ADDR_ID;
  assign count_hit = address[7:2] == ADDR_COUNT;
  assign ctrl_write = in_valid && addressed && !is_read && ctrl_hit;

  // Control register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_reg <= CTRL_DEFAULT;
    end
    else if (ctrl_write) begin
      ctrl_reg <= write_value;
    end
  end

  // Answer
  always_comb begin
    read_value = 32'(ctrl_reg);
    if (id_hit) begin
      read_value = ID_VALUE;
    end
    else if (count_hit) begin
      read_value = snapshot[address[1:0]];
    end
  end

  always_comb begin
    answer_opcode = OP_ERROR;
    answer_data = '0;
    if (is_read && (ctrl_hit || id_hit || count_hit)) begin
      answer_opcode = OP_READ_ACK;
      answer_data = read_value;
    end
    else if (!is_read && ctrl_hit) begin
      answer_opcode = OP_WRITE_ACK;
      answer_data = 32'(write_value);
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  ipf_clock_gate u_packet_gate (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (addressed) begin
      out_packet <= {answer_opcode, station, address, answer_data};
    end
    else begin
      out_packet <= in_packet;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_reg <= '0;
    end
    else begin
      inc_reg <= inc;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : counter
    logic        count_clk;
    logic [31:0] count;

    ipf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst || inc_reg[2*i+:2] != 2'd0),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= '0;
      end
      else begin
        count <= count + 32'(inc_reg[2*i+:2]);
      end
    end

    assign count_word[32*i+:32] = count;
  end

  // Control copy into the clk domain
  ipf_cdc_handshake #(
    .WIDTH (CTRL_BITS)
  ) u_ctrl_crossing (
    .src_clk  (ring_clk),
    .src_rst  (ring_rst),
    .src_data (ctrl_reg),
    .dst_clk  (clk),
    .dst_rst  (rst),
    .scan_en  (scan_en),
    .dst_data (ctrl),
    .dst_load (ctrl_load)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_valid <= 1'b0;
    end
    else if (ctrl_load) begin
      ctrl_valid <= 1'b1;
    end
  end

  // Counter snapshots into the ring domain, all four from one hold register
  // 32 clk cycles cover three ring_clk edges of the request synchronizer
  ipf_cdc_handshake #(
    .WIDTH        (128),
    .RESTART_WAIT (32)
  ) u_count_crossing (
    .src_clk  (clk),
    .src_rst  (rst),
    .src_data (count_word),
    .dst_clk  (ring_clk),
    .dst_rst  (ring_rst),
    .scan_en  (scan_en),
    .dst_data (snapshot_word),
    .dst_load ()
  );

  assign snapshot[0] = snapshot_word[31:0];
  assign snapshot[1] = snapshot_word[63:32];
  assign snapshot[2] = snapshot_word[95:64];
  assign snapshot[3] = snapshot_word[127:96];

endmodule
