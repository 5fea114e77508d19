// Lemon-IPF shared widths, field positions and the signature hash
package ipf_pkg;

  // Address widths
  localparam int TARGET_BITS = 48;
  localparam int LINE_BITS = 42;
  localparam int REGION_BITS = 37;
  localparam int SIG_BITS = 32;

  // Key split
  localparam int BANK_BITS = 2;
  localparam int INDEX_BITS = 8;
  localparam int TAG_BITS = 22;

  // Footprint entry
  localparam int OFFSET_BITS = 12;
  localparam int MASK_BITS = 32;
  localparam int SLOTS = 4;
  localparam int CONF_BITS = 2;
  localparam int ENTRY_BITS = 192;

  // Word 0 field positions
  localparam int W0_VALID = 0;
  localparam int W0_TAG_LSB = 1;
  localparam int W0_CONF_LSB = 23;
  localparam int W0_OFF1_LSB = 25;
  localparam int W0_OFF2_LSB = 37;
  localparam int W0_OFF3_LSB = 49;

  // Queue capacity per lane: three head entries and a 64-word FIFO
  localparam int QUEUE_HEAD = 3;
  localparam int QUEUE_DEPTH = 67;

  // Ring packet
  localparam int PACKET_BITS = 48;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ_ACK = 4'd9;
  localparam logic [3:0] OP_WRITE_ACK = 4'd10;
  localparam logic [3:0] OP_ERROR = 4'd15;

  // Fold of one target into 32 bits
  function automatic logic [SIG_BITS-1:0] fold_target(input logic [TARGET_BITS-1:0] target);
    return target[33:2] ^ {4'b0, target[47:20]};
  endfunction

  // Signature after one more target: shift by six, so about six targets count
  function automatic logic [SIG_BITS-1:0] next_signature(input logic [SIG_BITS-1:0] signature,
                                                         input logic [TARGET_BITS-1:0] target);
    return {signature[25:0], 6'b0} ^ fold_target(target);
  endfunction

endpackage
