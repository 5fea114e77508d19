// Predict-side signature and lookup requests.
// The pin registers take the two predicted targets, ignoring them in reset and
// during the sweep. The next cycle folds slot 0 and then slot 1 into the rolling
// signature and registers one lookup key and trigger region per slot.
module ipf_signature
  import ipf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             pred_valid,
  input  logic [TARGET_BITS-1:0] pred_target_0,
  input  logic [TARGET_BITS-1:0] pred_target_1,
  input  logic                   sweeping,
  input  logic                   lookup_on,
  output logic [1:0]             lk_valid,
  output logic [SIG_BITS-1:0]    lk_key_0,
  output logic [SIG_BITS-1:0]    lk_key_1,
  output logic [REGION_BITS-1:0] lk_region_0,
  output logic [REGION_BITS-1:0] lk_region_1
);

  logic [1:0]             pin_valid;
  logic [TARGET_BITS-1:2] pin_target_0;
  logic [TARGET_BITS-1:2] pin_target_1;
  logic [SIG_BITS-1:0]    psig;
  logic [SIG_BITS-1:0]    sig_slot0;
  logic [SIG_BITS-1:0]    sig_slot1;

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 2'b00;
    end
    else begin
      pin_valid <= pred_valid & {2{!sweeping}};
    end
  end

  // The fold and the region never read the two lowest target bits
  always_ff @(posedge clk) begin
    pin_target_0 <= pred_target_0[TARGET_BITS-1:2];
    pin_target_1 <= pred_target_1[TARGET_BITS-1:2];
  end

  // Fold slot 0, then slot 1
  always_comb begin
    sig_slot0 = psig;
    if (pin_valid[0]) begin
      sig_slot0 = next_signature(psig, {pin_target_0, 2'b00});
    end
    sig_slot1 = sig_slot0;
    if (pin_valid[1]) begin
      sig_slot1 = next_signature(sig_slot0, {pin_target_1, 2'b00});
    end
  end

  // An idle cycle leaves sig_slot1 equal to psig, so no load enable is needed
  always_ff @(posedge clk) begin
    if (rst) begin
      psig <= '0;
    end
    else begin
      psig <= sig_slot1;
    end
  end

  // Lookup requests
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 2'b00;
    end
    else begin
      lk_valid <= pin_valid & {2{lookup_on}};
    end
  end

  always_ff @(posedge clk) begin
    lk_key_0 <= sig_slot0;
    lk_key_1 <= sig_slot1;
    lk_region_0 <= pin_target_0[TARGET_BITS-1:11];
    lk_region_1 <= pin_target_1[TARGET_BITS-1:11];
  end

endmodule
