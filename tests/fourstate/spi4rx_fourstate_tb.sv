module spi4rx_fourstate_tb;

  // Minimum reset lengths in cycles of each reset's own clock
  localparam int SYS_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RX_RESET_CYCLES = 8;
  localparam real PERIOD = 6.43;
  localparam real HOLD = 0.2;

  logic sys_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rx_clk [4];
  logic sys_rst_n;
  logic axi_rst_n;
  logic rx_rst_n [4];
  logic [7:0] rx_stat [4];

  logic seg_valid;
  logic [511:0] seg_data;
  logic [1:0] seg_port;
  logic [7:0] seg_channel;
  logic seg_sop;
  logic seg_eop;
  logic [6:0] seg_bytes;
  logic seg_err;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic [31:0] scan_out;

  // Idle control words on every lane: 0x000F with RCTL high
  localparam logic [543:0] IDLE_SAMPLES = {{32{1'b1}}, {12{32'h0}}, {4{32'hFFFF_FFFF}}};

  spi4rx dut (
    .rx0_clk(rx_clk[0]), .rx0_rst_n(rx_rst_n[0]), .rx0_sample(IDLE_SAMPLES), .rx0_stat(rx_stat[0]),
    .rx1_clk(rx_clk[1]), .rx1_rst_n(rx_rst_n[1]), .rx1_sample(IDLE_SAMPLES), .rx1_stat(rx_stat[1]),
    .rx2_clk(rx_clk[2]), .rx2_rst_n(rx_rst_n[2]), .rx2_sample(IDLE_SAMPLES), .rx2_stat(rx_stat[2]),
    .rx3_clk(rx_clk[3]), .rx3_rst_n(rx_rst_n[3]), .rx3_sample(IDLE_SAMPLES), .rx3_stat(rx_stat[3]),
    .seg_valid(seg_valid), .seg_data(seg_data), .seg_port(seg_port), .seg_channel(seg_channel),
    .seg_sop(seg_sop), .seg_eop(seg_eop), .seg_bytes(seg_bytes), .seg_err(seg_err), .seg_ready(1'b1),
    .axi_awaddr(12'h0), .axi_awvalid(1'b0), .axi_awready(axi_awready),
    .axi_wdata(32'h0), .axi_wstrb(4'h0), .axi_wvalid(1'b0), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
    .axi_araddr(12'h0), .axi_arvalid(1'b0), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(1'b1),
    .sys_clk(sys_clk), .axi_clk(axi_clk), .sys_rst_n(sys_rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(32'h0), .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      sys_clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD / 2.0);
      sys_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx
    initial begin
      rx_clk[p] = 1'b0;
      #(PERIOD * (0.23 + 0.17 * p));
      forever begin
        rx_clk[p] = 1'b1;
        #(PERIOD / 2.0);
        rx_clk[p] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // CHECKS
  int failures = 0;
  bit checking = 0;

  function automatic bit unknown_control();
    logic [63:0] control;
    control = {seg_valid, seg_sop, seg_eop, seg_err, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
               rx_stat[0], rx_stat[1], rx_stat[2], rx_stat[3]};
    return $isunknown(control[40:0]);
  endfunction

  always @(posedge sys_clk) begin
    if (checking && unknown_control()) begin
      failures++;
      if (failures <= 10)
        $error("control output unknown at %0t: seg_valid %b sop %b eop %b err %b ready %b%b%b valid %b%b stat %h %h %h %h",
               $time, seg_valid, seg_sop, seg_eop, seg_err, axi_awready, axi_wready, axi_arready, axi_bvalid,
               axi_rvalid, rx_stat[0], rx_stat[1], rx_stat[2], rx_stat[3]);
    end
  end

  task automatic release_rx(int port, int length);
    repeat (length) @(posedge rx_clk[port]);
    #(HOLD);
    rx_rst_n[port] = 1'b1;
  endtask

  task automatic pulse_rx(int port, int length);
    @(posedge rx_clk[port]);
    #(HOLD);
    rx_rst_n[port] = 1'b0;
    repeat (length) @(posedge rx_clk[port]);
    #(HOLD);
    rx_rst_n[port] = 1'b1;
  endtask

  initial begin
    sys_rst_n = 1'bx;
    axi_rst_n = 1'bx;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'bx;

    // All resets together from the unknown state
    repeat (3) @(posedge sys_clk);
    #(HOLD);
    sys_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b0;
    fork
      begin
        repeat (SYS_RESET_CYCLES) @(posedge sys_clk);
        #(HOLD);
        sys_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(HOLD);
        axi_rst_n = 1'b1;
      end
      release_rx(0, RX_RESET_CYCLES);
      release_rx(1, RX_RESET_CYCLES);
      release_rx(2, RX_RESET_CYCLES);
      release_rx(3, RX_RESET_CYCLES);
    join
    repeat (6) @(posedge sys_clk);
    checking = 1;
    repeat (60) @(posedge sys_clk);

    // Each reset alone
    @(posedge sys_clk);
    #(HOLD);
    sys_rst_n = 1'b0;
    repeat (SYS_RESET_CYCLES) @(posedge sys_clk);
    #(HOLD);
    sys_rst_n = 1'b1;
    repeat (40) @(posedge sys_clk);
    @(posedge axi_clk);
    #(HOLD);
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(HOLD);
    axi_rst_n = 1'b1;
    repeat (40) @(posedge sys_clk);
    for (int p = 0; p < 4; p++) begin
      pulse_rx(p, RX_RESET_CYCLES);
      repeat (40) @(posedge sys_clk);
    end
    repeat (100) @(posedge sys_clk);

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d cycles with unknown control outputs)", failures);
    $finish;
  end

endmodule
