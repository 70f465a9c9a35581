// Unit testbench of one edge-voting engine against the window decision rule.
module edge_vote_tb;

  // SETTINGS
  int  seed;
  real period_ns;

  // DUT
  logic        rx_clk;
  logic        rx_rst;
  logic        window_start;
  logic [31:0] sample;
  logic        sample_prev;
  logic [2:0]  point;
  logic        step_valid;
  logic        step_fwd;
  logic        step_back;

  edge_vote dut (
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .window_start (window_start),
    .sample       (sample),
    .sample_prev  (sample_prev),
    .point        (point),
    .step_valid   (step_valid),
    .step_fwd     (step_fwd),
    .step_back    (step_back)
  );

  // MODEL STATE
  int unsigned rng_state;
  int          counts [8];
  int          flip_weight [8];
  logic        last_bit;
  int          errors;
  int          windows;
  int          steps_fwd;
  int          steps_back;
  int          ties;
  int          near_threshold;
  bit          expect_valid;
  bit          expect_fwd;
  bit          expect_back;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s (window %0d)", message, windows);
  endfunction

  // Decision of a closed window, by the rule of the engine
  function automatic void decide(int current);
    int peak;
    int opposite;
    int target;
    int distance;
    int limit;
    peak = 0;
    for (int phase = 1; phase < 8; phase++) begin
      if (counts[phase] > counts[peak]) begin
        peak = phase;
      end
    end
    for (int phase = 0; phase < 8; phase++) begin
      if (phase != peak && counts[phase] == counts[peak]) begin
        ties++;
      end
    end
    opposite = (current + 4) % 8;
    limit = counts[opposite] + counts[opposite] / 8 + 1;
    if (counts[peak] == limit || counts[peak] == limit + 1) begin
      near_threshold++;
    end
    target = (peak + 4) % 8;
    distance = (target - current + 8) % 8;
    expect_fwd = counts[peak] > limit && distance >= 1 && distance <= 4;
    expect_back = counts[peak] > limit && distance >= 5;
    steps_fwd += int'(expect_fwd);
    steps_back += int'(expect_back);
  endfunction

  // One cycle of samples, flipping at each phase with its own weight
  task automatic drive_cycle();
    logic [31:0] word;
    logic        level;
    level = last_bit;
    for (int i = 0; i < 32; i++) begin
      if (next_random() % 16 < flip_weight[i % 8]) begin
        level = !level;
        counts[i % 8]++;
      end
      word[i] = level;
    end
    sample <= word;
    sample_prev <= last_bit;
    last_bit = level;
  endtask

  task automatic new_profile(bit dense);
    int favoured;
    for (int phase = 0; phase < 8; phase++) begin
      int unsigned draw;
      draw = next_random();
      flip_weight[phase] = dense ? 16 : draw % 4 == 0 ? int'((draw >> 8) % 17) : 0;
    end
    favoured = int'(next_random() % 8);
    flip_weight[favoured] = 8 + int'(next_random() % 9);
  endtask

  // A window of the given length; the bins count from the cycle that has
  // window_start high up to the cycle before the next one
  task automatic run_window(int length, bit dense);
    logic [31:0] filler;
    logic [2:0]  current;
    new_profile(dense);
    for (int phase = 0; phase < 8; phase++) begin
      counts[phase] = 0;
    end
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge rx_clk);
      window_start <= cycle == 0;
      drive_cycle();
    end
    @(negedge rx_clk);
    window_start <= 1'b1;
    current = 3'(next_random());
    point <= current;
    decide(int'(current));
    filler = 32'(next_random());
    sample <= filler;
    sample_prev <= last_bit;
    last_bit = filler[31];
    @(negedge rx_clk);
    window_start <= 1'b0;
    // the peak search takes three cycles after the window closes
    repeat (3) @(negedge rx_clk);
    if (!step_valid || step_fwd != expect_fwd || step_back != expect_back) begin
      fail($sformatf("counts %p point %0d: valid %b fwd %b back %b, expected fwd %b back %b",
                     counts, current, step_valid, step_fwd, step_back, expect_fwd, expect_back));
    end
    @(negedge rx_clk);
    if (step_valid) begin
      fail("step_valid longer than one cycle");
    end
    windows++;
  endtask

  // CLOCK
  initial begin
    rx_clk = 1'b0;
    forever #(period_ns / 2.0) rx_clk = ~rx_clk;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.43;
    end
    rng_state = 32'h2545_F491 ^ unsigned'(seed) * 32'h0101_0101;
    errors = 0;
    windows = 0;
    steps_fwd = 0;
    steps_back = 0;
    ties = 0;
    near_threshold = 0;
    last_bit = 1'b0;
    window_start = 1'b0;
    sample = '0;
    sample_prev = 1'b0;
    point = 3'd4;
    rx_rst = 1'b1;
    repeat (3) @(negedge rx_clk);
    rx_rst = 1'b0;
    repeat (2) @(negedge rx_clk);
    if (step_valid || step_fwd || step_back) begin
      fail("request out of reset");
    end

    // Full-length windows, one with every sample flipping
    run_window(256, 1'b1);
    run_window(256, 1'b0);

    // Short windows give small counts, ties and threshold cases
    for (int i = 0; i < 1500; i++) begin
      run_window(1 + int'(next_random() % 12), 1'b0);
    end

    $display("windows %0d, forward %0d, back %0d, ties %0d, near threshold %0d",
             windows, steps_fwd, steps_back, ties, near_threshold);
    if (steps_fwd == 0 || steps_back == 0 || ties == 0 || near_threshold == 0) begin
      fail("decision cases not all reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(6.43 * 100000.0);
    $error("watchdog: edge_vote_tb did not finish");
    $finish;
  end

endmodule
