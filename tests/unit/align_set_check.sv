// Checks that a complete marker set of the lane aligner always holds a fresh lane.
module align_set_check
  import spi4rx_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst,
  input  logic [LANES-1:0]      armed,
  input  logic [LANES-1:0][5:0] age,
  input  logic                  fresh
);

  logic [5:0] newest_age;
  int         sets = 0;

  always_comb begin
    newest_age = 6'd63;
    for (int lane = 0; lane < LANES; lane++) begin
      if (age[lane] < newest_age) begin
        newest_age = age[lane];
      end
    end
  end

  // SET FRESHNESS
  // The lane that completes a set confirmed its marker in the cycle before, with 10 to
  // 14 bits written since it in the 1.1 tree and 2 to 6 in the 1.3 tree, and the cycle
  // after a set withdraws every marker. The fresh term of the start condition is then
  // never the one that holds a load back.
  set_fresh : assert property (@(posedge rx_clk) disable iff (rx_rst) &armed |-> fresh)
    else $error("ALIGN SET STALE: every lane marked, newest marker %0d bits back", $sampled(newest_age));

  always @(posedge rx_clk) begin
    if (!rx_rst && &armed) begin
      sets++;
    end
  end

  final begin
    $display("align_set_check: %m saw %0d complete marker sets", sets);
  end

endmodule

bind lane_align align_set_check u_set_check (
  .rx_clk (rx_clk),
  .rx_rst (rx_rst),
  .armed  (armed),
  .age    (age),
  .fresh  (fresh)
);
