// Step request from one edge-voting window.
module vote_decide (
  input  logic [10:0] edge_count,      // count of the peak bin
  input  logic [2:0]  edge_bin,
  input  logic [10:0] opposite_count,  // count of the bin opposite the point
  input  logic [2:0]  point,
  output logic        step_fwd,
  output logic        step_back
);

  logic [11:0] threshold;
  logic        moved;
  logic [2:0]  distance;

  // HYSTERESIS
  assign threshold = {1'b0, opposite_count} + {4'd0, opposite_count[10:3]} + 12'd1;
  assign moved = {1'b0, edge_count} > threshold;

  // DIRECTION
  // A distance of 0 means the peak is the opposite bin itself, which can never
  // beat its own threshold, so only 1..4 and 5..7 need telling apart.
  assign distance = edge_bin + 3'd4 - point;
  assign step_fwd = moved && distance <= 3'd4;
  assign step_back = moved && distance > 3'd4;

endmodule
