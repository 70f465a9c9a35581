// Unit testbench of the top's own logic around four port stand-ins.
`timescale 1ns / 1ps

module top_units_tb;

  import standin_pkg::*;

  localparam real HALF_NS = 3.215;

  // CLOCKS
  // axi_clk toggles on every sys_clk rising edge, so the two are edge-aligned
  // and no process sees one edge before the other.
  logic sys_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(HALF_NS);
      sys_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(HALF_NS);
      sys_clk = 1'b0;
    end
  end

  // DUT
  logic          sys_rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          seg_valid;
  logic [511:0]  seg_data;
  logic [1:0]    seg_port;
  logic [7:0]    seg_channel;
  logic          seg_sop;
  logic          seg_eop;
  logic [6:0]    seg_bytes;
  logic          seg_err;
  logic          seg_ready = 1'b0;

  logic [11:0]   axi_awaddr = '0;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [11:0]   axi_araddr = '0;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic [31:0]   scan_out;
  logic [7:0]    rx_stat[4];

  spi4rx dut (
    .rx0_clk     (1'b0),
    .rx0_rst_n   (1'b0),
    .rx0_sample  ('0),
    .rx0_stat    (rx_stat[0]),
    .rx1_clk     (1'b0),
    .rx1_rst_n   (1'b0),
    .rx1_sample  ('0),
    .rx1_stat    (rx_stat[1]),
    .rx2_clk     (1'b0),
    .rx2_rst_n   (1'b0),
    .rx2_sample  ('0),
    .rx2_stat    (rx_stat[2]),
    .rx3_clk     (1'b0),
    .rx3_rst_n   (1'b0),
    .rx3_sample  ('0),
    .rx3_stat    (rx_stat[3]),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .seg_port    (seg_port),
    .seg_channel (seg_channel),
    .seg_sop     (seg_sop),
    .seg_eop     (seg_eop),
    .seg_bytes   (seg_bytes),
    .seg_err     (seg_err),
    .seg_ready   (seg_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .sys_clk     (sys_clk),
    .axi_clk     (axi_clk),
    .sys_rst_n   (sys_rst_n),
    .axi_rst_n   (axi_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // STAND-IN ACCESS
  // Instance names are fixed, so each stand-in is reached by its own path.
  task automatic port_add(int port, segment_t segment);
    case (port)
      0: dut.u_port0.add_segment(segment);
      1: dut.u_port1.add_segment(segment);
      2: dut.u_port2.add_segment(segment);
      default: dut.u_port3.add_segment(segment);
    endcase
  endtask

  task automatic port_online(int port, bit value);
    case (port)
      0: dut.u_port0.set_online(value);
      1: dut.u_port1.set_online(value);
      2: dut.u_port2.set_online(value);
      default: dut.u_port3.set_online(value);
    endcase
  endtask

  task automatic port_timing(int gap, int latency);
    dut.u_port0.set_timing(gap, latency);
    dut.u_port1.set_timing(gap, latency);
    dut.u_port2.set_timing(gap, latency);
    dut.u_port3.set_timing(gap, latency);
  endtask

  initial begin
    dut.u_port0.set_index(0);
    dut.u_port1.set_index(1);
    dut.u_port2.set_index(2);
    dut.u_port3.set_index(3);
  end

  // SCOREBOARD
  segment_t expected[4][16][$];
  int       droppable[4][16];       // oldest expected segments that an offline port may lose
  bit       open[4][16];
  int       received = 0;
  int       received_port[4];
  int       terminators = 0;
  int       errors = 0;
  int       next_tag = 1;
  longint   cycle = 0;
  longint   taken_cycle[$];
  int       taken_port[$];
  int       taken_region[$];

  function automatic int channel_region(int port, logic [7:0] channel);
    return int'(channel) - int'(region_channel(port, 0));
  endfunction

  function automatic logic [511:0] segment_data(segment_t segment);
    logic [511:0] data;
    data = '0;
    for (int line = 0; line < segment.lines; line++) begin
      data[511 - 128 * line -: 128] = line_pattern(segment.tag, line);
    end
    return data;
  endfunction

  function automatic int segment_bytes(segment_t segment);
    return 16 * (segment.lines - 1) + segment.last_bytes;
  endfunction

  task automatic load(int port, int region, int lines, bit sop, bit eop, bit err);
    segment_t segment;
    segment.region = region;
    segment.lines = lines;
    segment.last_bytes = eop ? 1 + (next_tag % 16) : 16;
    segment.sop = sop;
    segment.eop = eop;
    segment.err = err;
    segment.tag = next_tag;
    next_tag++;
    expected[port][region].push_back(segment);
    port_add(port, segment);
  endtask

  // Load whole packets of one to max_segments segments of random length.
  task automatic load_packets(int port, int region, int segments, int min_lines, int max_lines);
    int left;
    left = segments;
    while (left > 0) begin
      int count;
      count = $urandom_range(1, 3);
      if (count > left) count = left;
      for (int part = 0; part < count; part++) begin
        int lines;
        lines = (part == count - 1) ? $urandom_range(min_lines, max_lines) : 4;
        load(port, region, lines, part == 0, part == count - 1, part == count - 1 && $urandom_range(0, 7) == 0);
      end
      left -= count;
    end
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int port = 0; port < 4; port++) begin
      for (int region = 0; region < 16; region++) begin
        total += expected[port][region].size() - droppable[port][region];
      end
    end
    return total;
  endfunction

  // OUTPUT MONITOR
  logic          last_valid = 1'b0;
  logic          last_ready = 1'b0;
  logic [531:0]  last_fields;
  logic [531:0]  fields;

  assign fields = {seg_data, seg_port, seg_channel, seg_sop, seg_eop, seg_bytes, seg_err};

  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
    if (sys_rst_n && ($isunknown(seg_valid) || (seg_valid && $isunknown(fields)))) begin
      $error("unknown value on the segment bus");
      errors++;
    end
    if (axi_rst_n && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      $error("unknown value on an AXI handshake");
      errors++;
    end
    if (sys_rst_n && last_valid && !last_ready) begin
      if (!seg_valid) begin
        $error("seg_valid fell before seg_ready");
        errors++;
      end else if (fields !== last_fields) begin
        $error("segment changed while held");
        errors++;
      end
    end
    last_valid <= seg_valid;
    last_ready <= seg_ready;
    last_fields <= fields;

    if (sys_rst_n && seg_valid && seg_ready) begin
      automatic int port = seg_port;
      automatic int region = channel_region(port, seg_channel);
      received++;
      received_port[port]++;
      taken_cycle.push_back(cycle);
      taken_port.push_back(port);
      taken_region.push_back(region);
      if (region >= 0 && region <= 15) begin
        while (droppable[port][region] > 0 && expected[port][region].size() > 0
               && seg_data != segment_data(expected[port][region][0])) begin
          void'(expected[port][region].pop_front());
          droppable[port][region]--;
        end
      end
      if (region < 0 || region > 15) begin
        $error("segment on unknown channel %h", seg_channel);
        errors++;
      end else if (seg_sop && open[port][region]) begin
        $error("port %0d region %0d: SOP while a packet is open", port, region);
        errors++;
      end else if (expected[port][region].size() > 0
                   && seg_data == segment_data(expected[port][region][0])) begin
        automatic segment_t segment = expected[port][region].pop_front();
        if (droppable[port][region] > 0) droppable[port][region]--;
        if (seg_bytes != 7'(segment_bytes(segment)) || seg_sop != segment.sop
            || seg_eop != segment.eop || seg_err != segment.err) begin
          $error("port %0d region %0d tag %0d: fields bytes %0d sop %b eop %b err %b, expected %0d %b %b %b",
                 port, region, segment.tag, seg_bytes, seg_sop, seg_eop, seg_err,
                 segment_bytes(segment), segment.sop, segment.eop, segment.err);
          errors++;
        end
        if (seg_sop && !seg_eop) open[port][region] = 1'b1;
        if (seg_eop) open[port][region] = 1'b0;
      end else if (seg_eop && seg_err && !seg_sop && seg_bytes == 0 && seg_data == '0
                   && open[port][region]) begin
        terminators++;
        open[port][region] = 1'b0;
      end else begin
        $error("port %0d region %0d: unexpected segment (bytes %0d sop %b eop %b)",
               port, region, seg_bytes, seg_sop, seg_eop);
        errors++;
      end
    end
  end

  // AXI MASTER
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    @(negedge axi_clk);
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(negedge axi_clk);
    resp = axi_bresp;
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do @(posedge axi_clk); while (!axi_arready);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_clk);
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  task automatic check_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want) begin
      $error("write %h: bresp %b, expected %b", addr, resp, want);
      errors++;
    end
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] want, logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== want || resp !== want_resp) begin
      $error("read %h: %h/%b, expected %h/%b", addr, data, resp, want, want_resp);
      errors++;
    end
  endtask

  // No AXI ready may be high while the AXI reset holds, or once the system
  // reset has been seen at an AXI edge.
  logic sys_rst_seen = 1'b1;

  always @(posedge axi_clk) begin
    sys_rst_seen <= dut.sys_rst;
    if ((sys_rst_seen || dut.axi_rst) && (axi_awready || axi_wready || axi_arready)) begin
      $error("AXI ready during reset");
      errors++;
    end
  end

  // RESET
  task automatic reset_all();
    sys_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(posedge axi_clk);
    @(negedge sys_clk);
    sys_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge sys_clk);
  endtask

  task automatic all_online();
    for (int port = 0; port < 4; port++) begin
      port_online(port, 1'b1);
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(posedge sys_clk);
      waited++;
    end
    repeat (20) @(posedge sys_clk);
    if (outstanding() != 0) begin
      $error("%0d segments never came out", outstanding());
      errors++;
    end
  endtask

  // TESTS
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;

    // Each port answers with its own number.
    for (int port = 0; port < 4; port++) begin
      check_read(12'(port << 10) | 12'h004, {8'h5a, 22'd0, 2'(port)}, 2'b00);
    end

    // Distinct values, byte strobes and a misaligned address.
    for (int port = 0; port < 4; port++) begin
      check_write(12'(port << 10) | 12'h044, 32'h8011_0000 | 32'(port * 32'h0101), 4'hf, 2'b00);
    end
    check_write(12'h844, 32'hffff_aa55, 4'h1, 2'b00);
    for (int port = 0; port < 4; port++) begin
      automatic logic [31:0] value = 32'h8011_0000 | 32'(port * 32'h0101);
      if (port == 2) value[7:0] = 8'h55;
      check_read(12'(port << 10) | 12'h046, value, 2'b00);
    end

    // SLVERR on unmapped offsets and on a refused write.
    check_read(12'hffc, 32'd0, 2'b10);
    check_write(12'h3f0, 32'h1234_5678, 4'hf, 2'b10);
    check_write(12'h400, 32'h1, 4'hf, 2'b00);
    check_write(12'h448, 32'h8000_1f00, 4'hf, 2'b10);
    check_read(12'h448, 32'h8002_0f20, 2'b00);
    check_write(12'h400, 32'h0, 4'hf, 2'b00);

    // Write and read of one register offered in the same cycle: the write goes first.
    @(negedge axi_clk);
    axi_awaddr = 12'hc50;
    axi_wdata = 32'h8077_0000;
    axi_wstrb = 4'hf;
    axi_araddr = 12'hc50;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    begin
      bit write_done;
      bit read_done;
      write_done = 1'b0;
      read_done = 1'b0;
      for (int step = 0; step < 200 && !read_done; step++) begin
        @(posedge axi_clk);
        if (axi_arready && (axi_awvalid || !write_done)) begin
          $error("read accepted before the pending write");
          errors++;
        end
        if (axi_awready) begin
          #1;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end else if (axi_arready) begin
          #1;
          axi_arvalid = 1'b0;
        end
        if (axi_bvalid && axi_bready) begin
          write_done = 1'b1;
          if (axi_bresp != 2'b00) begin
            $error("write-first bresp %b", axi_bresp);
            errors++;
          end
        end
        if (axi_rvalid && axi_rready) begin
          read_done = 1'b1;
          if (!write_done || axi_rdata != 32'h8077_0000) begin
            $error("write-first read %h (write done %b)", axi_rdata, write_done);
            errors++;
          end
        end
      end
      if (!read_done) begin
        $error("write-first sequence did not finish");
        errors++;
      end
    end
    @(negedge axi_clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    // A system reset alone stalls AXI until it is over.
    @(negedge sys_clk);
    sys_rst_n = 1'b0;
    @(negedge axi_clk);
    axi_araddr = 12'h010;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    repeat (10) @(posedge axi_clk);
    @(negedge sys_clk);
    sys_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!axi_arready && waited < 50) begin
        @(posedge axi_clk);
        waited++;
      end
      if (!axi_arready) begin
        $error("read not accepted after the system reset");
        errors++;
      end
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_clk);
    if (axi_rdata != 32'h0000_0B0D || axi_rresp != 2'b00) begin
      $error("read after system reset: %h/%b", axi_rdata, axi_rresp);
      errors++;
    end
    @(negedge axi_clk);
    axi_rready = 1'b0;

    // A system reset during a register access ends it with SLVERR.
    @(negedge axi_clk);
    axi_araddr = 12'h810;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do @(posedge axi_clk); while (!axi_arready);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    sys_rst_n = 1'b0;
    while (!axi_rvalid) @(negedge axi_clk);
    if (axi_rresp != 2'b10 || axi_rdata != 32'd0) begin
      $error("read cut by the system reset: %h/%b", axi_rdata, axi_rresp);
      errors++;
    end
    @(negedge axi_clk);
    axi_rready = 1'b0;
    repeat (4) @(negedge axi_clk);
    sys_rst_n = 1'b1;
    check_read(12'h810, 32'h0000_0B0D, 2'b00);

    // An AXI reset alone in the middle of a handshake.
    @(negedge axi_clk);
    axi_awaddr = 12'h410;
    axi_wdata = 32'h0000_0c09;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do @(posedge axi_clk); while (!axi_awready);
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_bready = 1'b0;
    repeat (3) @(negedge axi_clk);
    check_write(12'h410, 32'h0000_0c0a, 4'hf, 2'b00);
    check_read(12'h410, 32'h0000_0c0a, 2'b00);
    check_read(12'h010, 32'h0000_0B0D, 2'b00);
  endtask

  task automatic test_throughput(int lines, real floor);
    int first;
    int last;
    real rate;
    seg_ready = 1'b0;
    for (int region = 0; region < 16; region++) begin
      for (int port = 0; port < 4; port++) begin
        for (int index = 0; index < 8; index++) begin
          load(port, region, lines, 1'b1, 1'b1, 1'b0);
        end
      end
    end
    all_online();

    // Staging fills first, so the ports compete from the first segment on.
    repeat (100) @(posedge sys_clk);
    @(negedge sys_clk);
    seg_ready = 1'b1;
    wait_drained(4000);

    // Steady state is taken between the 64th and the 448th segment.
    first = 64;
    last = 448;
    rate = real'(last - first) / real'(taken_cycle[last] - taken_cycle[first]);
    $display("FIGURE seg_per_cycle %0.3f", rate);
    if (rate < floor) begin
      $error("throughput %0.3f segments per cycle", rate);
      errors++;
    end

    // Ports take turns, and each port walks its regions in order.
    for (int index = 0; index < last; index++) begin
      if (taken_port[index + 1] == taken_port[index]) begin
        $error("port %0d took two turns in a row", taken_port[index]);
        errors++;
      end
    end
    for (int port = 0; port < 4; port++) begin
      int previous;
      previous = -1;
      for (int index = first; index < last; index++) begin
        if (taken_port[index] == port) begin
          if (previous >= 0 && taken_region[index] != (previous + 1) % 16) begin
            $error("port %0d: region %0d after %0d", port, taken_region[index], previous);
            errors++;
          end
          previous = taken_region[index];
        end
      end
    end
  endtask

  task automatic test_mixed();
    for (int port = 0; port < 4; port++) begin
      for (int region = 0; region < 16; region++) begin
        load_packets(port, region, $urandom_range(0, 8), 1, 4);
      end
    end
    all_online();
    fork
      begin
        while (outstanding() > 0) begin
          @(negedge sys_clk);
          seg_ready = $urandom_range(0, 3) != 0;
        end
      end
      wait_drained(20000);
    join
  endtask

  task automatic test_backpressure();
    int step;
    int toggled;

    // One-line segments stress slice 0 and the output slots.
    for (int port = 0; port < 4; port++) begin
      for (int region = 0; region < 16; region++) begin
        load_packets(port, region, 4, 1, 2);
      end
    end
    all_online();

    // Windows of 64 cycles take turns: seg_ready toggling every cycle, then
    // random at 30 % and at 70 %.
    step = 0;
    toggled = 0;
    fork
      begin
        while (outstanding() > 0) begin
          @(negedge sys_clk);
          case ((step / 64) % 3)
            0: begin
              seg_ready = ~seg_ready;
              toggled++;
            end
            1: seg_ready = ($urandom_range(0, 9) < 3);
            default: seg_ready = ($urandom_range(0, 9) < 7);
          endcase
          step++;
        end
      end
      wait_drained(20000);
    join
    if (toggled < 128) begin
      $error("seg_ready toggled for only %0d cycles", toggled);
      errors++;
    end
  endtask

  task automatic drop_port(int port);
    port_online(port, 1'b0);
    for (int region = 0; region < 16; region++) begin
      droppable[port][region] = expected[port][region].size();
    end
  endtask

  task automatic test_offline();
    seg_ready = 1'b1;

    // Open a packet in every region, then let the staging fill.
    for (int region = 0; region < 16; region++) begin
      for (int port = 0; port < 4; port++) begin
        load(port, region, 4, 1'b1, 1'b0, 1'b0);
        load(port, region, 4, 1'b0, 1'b0, 1'b0);
        load(port, region, 2, 1'b0, 1'b1, 1'b0);
      end
    end
    all_online();
    while (received_port[1] < 20) @(posedge sys_clk);
    @(negedge sys_clk);
    seg_ready = 1'b0;
    repeat (30) @(posedge sys_clk);

    // Port 1 drops with full staging and comes back at once with new packets,
    // which must wait behind the terminators.
    drop_port(1);
    repeat (5) @(posedge sys_clk);
    port_online(1, 1'b1);
    for (int region = 0; region < 16; region++) begin
      load(1, region, 3, 1'b1, 1'b1, 1'b0);
    end
    @(negedge sys_clk);
    seg_ready = 1'b1;

    // Port 2 drops in mid-segment while lines are flowing.
    while (!(dut.rd_valid[2] && !dut.rd_first[2] && !dut.rd_last[2])) @(posedge sys_clk);
    drop_port(2);
    repeat (3) @(posedge sys_clk);
    port_online(2, 1'b1);
    for (int region = 0; region < 16; region++) begin
      load(2, region, 2, 1'b1, 1'b1, 1'b0);
    end

    wait_drained(4000);
    for (int port = 0; port < 4; port++) begin
      for (int region = 0; region < 16; region++) begin
        if (open[port][region]) begin
          $error("port %0d region %0d: packet left open", port, region);
          errors++;
        end
      end
    end
    if (terminators < 16) begin
      $error("only %0d terminators", terminators);
      errors++;
    end
    $display("offline: %0d terminators", terminators);
  endtask

  // Latency from the port's last line to seg_valid for a lone segment.
  task automatic test_latency();
    longint last_line;
    seg_ready = 1'b1;
    all_online();
    repeat (10) @(posedge sys_clk);
    load(2, 5, 3, 1'b1, 1'b1, 1'b0);
    do @(posedge sys_clk); while (!(dut.rd_valid[2] && dut.rd_last[2]));
    last_line = cycle;
    do @(posedge sys_clk); while (!seg_valid);
    $display("FIGURE last_line_to_seg_valid %0d", cycle - last_line);
    if (cycle - last_line != 3) begin
      $error("latency %0d cycles", cycle - last_line);
      errors++;
    end
    wait_drained(100);
  endtask

  // MAIN
  string test_name;

  initial begin
    int gap;
    int latency;
    if (!$value$plusargs("test=%s", test_name)) test_name = "throughput";
    if (!$value$plusargs("gap=%d", gap)) gap = 2;
    if (!$value$plusargs("latency=%d", latency)) latency = 3;
    port_timing(gap, latency);
    reset_all();
    case (test_name)
      "axi":          test_axi();
      "throughput":   test_throughput(4, 0.999);
      "short":        test_throughput(1, 0.999);
      "mixed":        test_mixed();
      "backpressure": test_backpressure();
      "offline":      test_offline();
      "latency":      test_latency();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    $display("segments %0d terminators %0d", received, terminators);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
