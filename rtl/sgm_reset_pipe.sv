// Core reset pin register, delay stage and distribution stage, one copy per unit.
module sgm_reset_pipe #(
  parameter int N = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pin_reset,
  output logic [N-1:0] rst
);

  logic delay_reset;

  // PIN STAGE
  always_ff @(posedge clk) begin
    pin_reset <= ~rst_n;
  end

  // DELAY STAGE
  // The AXI front end reads the pin stage. This stage holds the units back
  // one more edge, so READY is already low at every axi_clk edge at which
  // they are in reset, at either axi_clk phase.
  always_ff @(posedge clk) begin
    delay_reset <= pin_reset;
  end

  // DISTRIBUTION STAGE
  // Each copy is its own register so that it can be placed beside its unit.
  for (genvar i = 0; i < N; i++) begin : g_copy
    always_ff @(posedge clk) begin
      rst[i] <= delay_reset;
    end
  end

endmodule
