// Edge-voting engine that bins transitions by phase and asks for point steps.
module edge_vote (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        window_start,   // first cycle of a new window
  input  logic [31:0] sample,
  input  logic        sample_prev,
  input  logic [2:0]  point,          // point of the lane being served
  output logic        step_valid,
  output logic        step_fwd,
  output logic        step_back
);

  logic [32:0]      stream;
  logic [7:0][2:0]  hits;
  logic [7:0][10:0] bin_count;
  logic [2:0]       opposite;

  logic [10:0] low_count;             // peak of bins 0..3
  logic [1:0]  low_bin;
  logic [10:0] high_count;            // peak of bins 4..7
  logic [1:0]  high_bin;
  logic [10:0] opposite_count;
  logic [2:0]  window_point;
  logic        window_done;

  logic [10:0] edge_count;
  logic [2:0]  edge_bin;
  logic        want_fwd;
  logic        want_back;

  // TRANSITIONS PER PHASE
  assign stream = {sample, sample_prev};

  always_comb begin
    for (int phase = 0; phase < 8; phase++) begin
      hits[phase] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        hits[phase] = hits[phase] + {2'b00, stream[8*k + phase + 1] ^ stream[8*k + phase]};
      end
    end
  end

  // BINS
  // A window is 256 cycles of at most four hits per bin, so a count tops out
  // at 1024 and the 11-bit bins never saturate. Reset shares the restart
  // gate, so the first window also holds the hits of the last reset cycle.
  always_ff @(posedge rx_clk) begin
    for (int phase = 0; phase < 8; phase++) begin
      bin_count[phase] <= (window_start || rx_rst ? 11'd0 : bin_count[phase]) + {8'd0, hits[phase]};
    end
  end

  // PEAK SEARCH, FIRST HALF
  // The closed window is reduced to two half peaks and the opposite count in
  // the cycle the bins restart, and decided one cycle later. Ties keep the
  // lower bin at every stage.
  function automatic logic [12:0] peak_of_four(input logic [3:0][10:0] four);
    logic [10:0] pair_low;
    logic [10:0] pair_high;
    logic        pick_1;
    logic        pick_3;
    pick_1 = four[1] > four[0];
    pick_3 = four[3] > four[2];
    pair_low = pick_1 ? four[1] : four[0];
    pair_high = pick_3 ? four[3] : four[2];
    if (pair_high > pair_low) begin
      return {pair_high, 1'b1, pick_3};
    end
    return {pair_low, 1'b0, pick_1};
  endfunction

  assign opposite = point + 3'd4;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      window_done <= 1'b0;
    end else begin
      window_done <= window_start;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (window_start) begin
      {low_count, low_bin} <= peak_of_four(bin_count[3:0]);
      {high_count, high_bin} <= peak_of_four(bin_count[7:4]);
      opposite_count <= bin_count[opposite];
      window_point <= point;
    end
  end

  // PEAK SEARCH, SECOND HALF
  always_comb begin
    edge_count = low_count;
    edge_bin = {1'b0, low_bin};
    if (high_count > low_count) begin
      edge_count = high_count;
      edge_bin = {1'b1, high_bin};
    end
  end

  vote_decide u_decide (
    .edge_count     (edge_count),
    .edge_bin       (edge_bin),
    .opposite_count (opposite_count),
    .point          (window_point),
    .step_fwd       (want_fwd),
    .step_back      (want_back)
  );

  // REQUEST
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      step_valid <= 1'b0;
      step_fwd <= 1'b0;
      step_back <= 1'b0;
    end else begin
      step_valid <= window_done;
      step_fwd <= window_done && want_fwd;
      step_back <= window_done && want_back;
    end
  end

endmodule
