// Latch-based clock gate from the kit, enabled during reset so gated flops see it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable | rst),
    .SCE(scan_en),
    .GCLK(gclk)
  );

endmodule
