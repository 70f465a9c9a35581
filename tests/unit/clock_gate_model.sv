// Behavioural stand-in for the clock-gate wrapper in unit benches.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  logic open_latch;

  always_latch begin
    if (!clk) begin
      open_latch = enable || rst || scan_en;
    end
  end

  assign gclk = clk && open_latch;

endmodule
