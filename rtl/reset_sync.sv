// Reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_pin;
    stage2_q <= stage1_q;
  end

  // Only the second stage may fan out, because the first can be metastable. In scan
  // mode the pin drives the reset directly so the flops stay controllable.
  assign rst = scan_mode ? ~rst_n_pin : stage2_q;

endmodule
