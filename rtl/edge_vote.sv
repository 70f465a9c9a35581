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

  logic [3:0][10:0] pair_count;       // peaks of bins 0..1, 2..3, 4..5, 6..7
  logic [3:0]       pair_pick;        // upper bin of the pair won
  logic [1:0][10:0] half_count;       // peaks of bins 0..3 and 4..7
  logic [1:0][1:0]  half_bin;
  logic [10:0]      opposite_count;
  logic [2:0]       window_point;
  logic [2:0]       window_done;      // one bit per stage after the window closes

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

  // PEAK SEARCH
  // The closed window is reduced to four pair peaks and the opposite count in the
  // cycle the bins restart, then to two half peaks, then to the peak, and decided
  // in the fourth cycle. Only the pair stage needs the enable, because the later
  // stages hold as long as the pairs do. Ties keep the lower bin at every stage.
  assign opposite = point + 3'd4;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      window_done <= 3'd0;
    end else begin
      window_done <= {window_done[1:0], window_start};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (window_start) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_pick[pair] <= bin_count[2*pair + 1] > bin_count[2*pair];
        pair_count[pair] <= bin_count[2*pair + 1] > bin_count[2*pair] ? bin_count[2*pair + 1] : bin_count[2*pair];
      end
      opposite_count <= bin_count[opposite];
      window_point <= point;
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (pair_count[2*half + 1] > pair_count[2*half]) begin
        half_count[half] <= pair_count[2*half + 1];
        half_bin[half] <= {1'b1, pair_pick[2*half + 1]};
      end else begin
        half_count[half] <= pair_count[2*half];
        half_bin[half] <= {1'b0, pair_pick[2*half]};
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (half_count[1] > half_count[0]) begin
      edge_count <= half_count[1];
      edge_bin <= {1'b1, half_bin[1]};
    end else begin
      edge_count <= half_count[0];
      edge_bin <= {1'b0, half_bin[0]};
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
      step_valid <= window_done[2];
      step_fwd <= window_done[2] && want_fwd;
      step_back <= window_done[2] && want_back;
    end
  end

endmodule
