// Faulty reset synchronizer for the reset simulation's own test: the retiming pipe never
// loads, so the domain reset stays unknown
module ipf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync1;
  logic sync2;
  logic pipe1;
  logic pipe2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end
    else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  always_ff @(posedge clk) begin
    pipe1 <= pipe1;
    pipe2 <= pipe1;
  end

  assign rst = !pipe2;

endmodule
