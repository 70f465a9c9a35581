// Bitwise two-flop synchronizer for Gray codes and quasi-static buses.
module sync_bus #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit u_sync (
      .clk(clk),
      .rst(rst),
      .d(d[i]),
      .q(q[i])
    );
  end

endmodule
