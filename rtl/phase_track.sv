// Sample point of one lane, with bit slip across the phase wrap.
module phase_track (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] sample,
  input  logic        sample_prev,
  input  logic        step_valid,    // window decided for this lane
  input  logic        step_fwd,
  input  logic        step_back,
  input  logic        force_en,
  input  logic [2:0]  force_phase,
  output logic [4:0]  bits,          // first bit in [0]
  output logic [2:0]  nbits,         // 3, 4 or 5
  output logic [2:0]  point,
  output logic        lock
);

  logic       wrap_fwd;              // point went 7 -> 0 at the last edge
  logic       wrap_back;             // point went 0 -> 7 at the last edge
  logic [3:0] picked;
  logic [2:0] force_distance;
  logic       move_fwd;
  logic       move_back;

  // PHASE SELECT
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      picked[k] = sample[8*k + int'(point)];
    end
  end

  // A forward wrap skips bit time 0, which repeats the last bit of the cycle
  // before. A backward wrap adds that cycle's sample 31 in front. Positions
  // from nbits up are never used, so they carry whatever is cheapest.
  always_comb begin
    bits = {picked[3], picked};
    nbits = 3'd4;
    if (wrap_back) begin
      bits = {picked, sample_prev};
      nbits = 3'd5;
    end else if (wrap_fwd) begin
      bits = {picked[3], picked[3], picked[3:1]};
      nbits = 3'd3;
    end
  end

  // STEP CHOICE
  assign force_distance = force_phase - point;

  always_comb begin
    move_fwd = step_fwd;
    move_back = step_back;
    if (force_en) begin
      move_fwd = force_distance != 3'd0 && force_distance <= 3'd4;
      move_back = force_distance > 3'd4;
    end
  end

  // POINT AND LOCK
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      point <= 3'd4;
      wrap_fwd <= 1'b0;
      wrap_back <= 1'b0;
      lock <= 1'b0;
    end else begin
      point <= point + {2'b00, move_fwd} - {2'b00, move_back};
      wrap_fwd <= move_fwd && point == 3'd7;
      wrap_back <= move_back && point == 3'd0;
      if (force_en) begin
        lock <= 1'b0;
      end else if (step_valid) begin
        lock <= !(step_fwd || step_back);
      end
    end
  end

endmodule
