// Clock gate on the kit's integrated clock-gating cell

module rsd_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Reset opens the gate so that every gated register sees edges while rst is high.
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
