// Capture flops for the receive samples at the south pins.
module lane_capture
  import spi4rx_pkg::*;
(
  input  logic                     rx_clk,
  input  logic [LANES*SAMPLES-1:0] rx_sample,
  output logic [LANES*SAMPLES-1:0] cap_sample,
  output logic [LANES-1:0]         cap_prev    // sample 31 of the cycle before
);

  // Pure data path with no reset, so every flop can sit at its pin. Nothing
  // downstream trusts these values before the lanes are aligned.
  always_ff @(posedge rx_clk) begin
    cap_sample <= rx_sample;
    for (int lane = 0; lane < LANES; lane++) begin
      cap_prev[lane] <= cap_sample[SAMPLES*lane + SAMPLES - 1];
    end
  end

endmodule
