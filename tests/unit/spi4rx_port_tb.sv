// Smoke testbench of the port partition: training, a few packets, and segments read back.
module spi4rx_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import spi4rx_pkg::*;

  localparam logic [16:0] IDLE_WORD = 17'h1000F;
  localparam logic [16:0] TRAIN_CONTROL = 17'h10FFF;
  localparam logic [16:0] TRAIN_DATA = 17'h0F000;
  localparam int HISTORY = 64;

  // CLOCKS
  logic rx_clk = 1'b0;
  logic sys_clk = 1'b0;

  always #3.215 rx_clk = ~rx_clk;
  always #3.15 sys_clk = ~sys_clk;

  // DUT
  logic                     rx_rst_n;
  logic [LANES*SAMPLES-1:0] rx_sample;
  logic [7:0]               rx_stat;
  logic                     sys_rst_n;
  logic                     scan_en;
  logic                     scan_mode;
  logic [5:0]               scan_in;
  logic [5:0]               scan_out;
  logic                     reg_req;
  logic                     reg_write;
  logic [7:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic [3:0]               reg_strb;
  logic                     reg_ack;
  logic                     reg_slverr;
  logic [31:0]              reg_rdata;
  logic                     rd_req;
  logic [3:0]               rd_region;
  logic                     rd_ready;
  logic                     rd_valid;
  logic [127:0]             rd_data;
  logic                     rd_first;
  logic                     rd_last;
  logic [4:0]               rd_bytes;
  logic                     rd_sop;
  logic                     rd_eop;
  logic                     rd_err;
  logic [7:0]               rd_channel;
  logic                     sts_online;
  logic [REGIONS-1:0]       sts_seg_ready;
  logic                     sts_lock;
  logic                     sts_alarm;

  spi4rx_port dut (.*);

  int errors = 0;

  // ==========================================================================
  // LANE DRIVER
  // ==========================================================================
  // Four words per receive cycle. Lane L carries bit L of each word, lane 16
  // the control bit, delayed by its own skew in bit times. Bit edges fall on
  // phase 0, so every phase of a bit time samples the same value.
  logic [16:0] words [$];
  logic [16:0] history [HISTORY];
  int          word_index = 0;
  int          skew [LANES];

  always @(posedge rx_clk) begin
    logic [LANES*SAMPLES-1:0] samples;
    for (int slot = 0; slot < 4; slot++) begin
      history[word_index % HISTORY] = (words.size() > 0) ? words.pop_front() : IDLE_WORD;
      for (int lane = 0; lane < LANES; lane++) begin
        logic value;
        value = history[(word_index - skew[lane] + HISTORY) % HISTORY][lane];
        samples[SAMPLES*lane + 8*slot +: 8] = {8{value}};
      end
      word_index++;
    end
    rx_sample <= samples;
  end

  // ==========================================================================
  // WORD SOURCE
  // ==========================================================================
  function automatic logic [15:0] rotl1(input logic [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  function automatic logic [3:0] fold(input logic [15:0] acc);
    logic [3:0] dip;
    for (int i = 0; i < 4; i++) begin
      dip[i] = acc[i] ^ acc[i+4] ^ acc[i+8] ^ acc[i+12];
    end
    return dip;
  endfunction

  logic [15:0] dip_acc = '0;

  // Control word with its DIP-4 over the payload since the last control word
  task automatic send_control(input logic payload, input logic [1:0] eops, input logic sop,
                              input logic [7:0] channel);
    logic [15:0] word;
    word = {payload, eops, sop, channel, 4'hF};
    dip_acc = rotl1(dip_acc) ^ word;
    word[3:0] = fold(dip_acc);
    words.push_back({1'b1, word});
    dip_acc = '0;
  endtask

  task automatic send_data(input logic [15:0] word);
    dip_acc = rotl1(dip_acc) ^ word;
    words.push_back({1'b0, word});
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) begin
      send_control(1'b0, 2'b00, 1'b0, 8'd0);
    end
  endtask

  task automatic send_training(input int repeats);
    send_idle(12);
    for (int round = 0; round < repeats; round++) begin
      for (int i = 0; i < 10; i++) begin
        words.push_back(TRAIN_CONTROL);
      end
      for (int i = 0; i < 10; i++) begin
        words.push_back(TRAIN_DATA);
      end
    end
    dip_acc = '0;
  endtask

  // Packets in flight, per channel, in send order
  typedef logic [7:0] bytes_t [$];

  bytes_t sent [256][$];
  int     packets_sent = 0;
  int     packets_checked = 0;

  task automatic send_packet(input logic [7:0] channel, input int length);
    bytes_t payload;
    int     words_needed;
    for (int i = 0; i < length; i++) begin
      payload.push_back(8'($urandom));
    end
    sent[channel].push_back(payload);
    packets_sent++;
    send_control(1'b1, 2'b00, 1'b1, channel);
    words_needed = (length + 1) / 2;
    for (int i = 0; i < words_needed; i++) begin
      logic [7:0] second;
      second = (2 * i + 1 < length) ? payload[2*i+1] : 8'h00;
      send_data({payload[2*i], second});
    end
    send_control(1'b0, (length % 2 == 0) ? 2'b10 : 2'b11, 1'b0, 8'd0);
    send_idle(1 + $urandom % 6);
  endtask

  // ==========================================================================
  // REGISTER BUS
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(negedge sys_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_strb = 4'hF;
    while (!reg_ack) begin
      @(negedge sys_clk);
    end
    rdata = reg_rdata;
    slverr = reg_slverr;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge sys_clk);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input int limit, input string label);
    logic [31:0] rdata;
    logic        slverr;
    int          tries;
    tries = 0;
    do begin
      repeat (20) @(posedge sys_clk);
      reg_access(1'b0, 8'h01, 32'd0, rdata, slverr);
      tries++;
    end while ((rdata & mask) != mask && tries < limit);
    assert ((rdata & mask) == mask)
    else begin
      $error("%s: STATUS %h", label, rdata);
      errors++;
    end
  endtask

  // ==========================================================================
  // SEGMENT READER
  // ==========================================================================
  bit         reader_on = 1'b0;
  logic [3:0] last_pick = 4'd15;
  bytes_t     assembly [REGIONS];
  bit         open_packet [REGIONS];
  int         order [$];
  int         lines_read = 0;

  always @(posedge sys_clk) begin
    logic       found;
    logic [3:0] pick;
    found = 1'b0;
    pick = 4'd0;
    for (int step = 1; step <= REGIONS; step++) begin
      logic [3:0] candidate;
      candidate = last_pick + 4'(step);
      if (!found && sts_seg_ready[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
    if (rd_req && rd_ready) begin
      order.push_back(int'(rd_region));
      last_pick <= rd_region;
    end
    if (!sys_rst_n || !sts_online) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= reader_on & ~rd_req & rd_ready & found;
      if (!rd_req) begin
        rd_region <= pick;
      end
    end
  end

  always @(posedge sys_clk) begin
    if (rd_valid) begin
      int region;
      lines_read++;
      region = (order.size() > 0) ? order[0] : 0;
      assert (order.size() > 0 && rd_channel == 8'(region))
      else begin
        $error("line with no request or channel %0d for region %0d", rd_channel, region);
        errors++;
      end
      if (rd_sop) begin
        assert (!open_packet[region])
        else begin
          $error("region %0d: SOP inside an open packet", region);
          errors++;
        end
        open_packet[region] = 1'b1;
        assembly[region].delete();
      end
      for (int i = 0; i < int'(rd_bytes); i++) begin
        assembly[region].push_back(rd_data[127-8*i -: 8]);
      end
      if (rd_eop) begin
        bytes_t expected;
        if (sent[rd_channel].size() == 0) begin
          $error("channel %0d: packet that was never sent", rd_channel);
          errors++;
        end else begin
          expected = sent[rd_channel].pop_front();
          assert (!rd_err && open_packet[region] && assembly[region] == expected)
          else begin
            $error("channel %0d: packet of %0d bytes (err %b) differs from the %0d sent",
                   rd_channel, assembly[region].size(), rd_err, expected.size());
            errors++;
          end
          packets_checked++;
        end
        open_packet[region] = 1'b0;
      end
      if (rd_last) begin
        void'(order.pop_front());
      end
    end
  end

  // Watchdog
  initial begin
    #200us;
    $error("watchdog expired");
    $fatal(1, "BENCH FAIL");
  end

  initial begin
    logic [31:0] rdata;
    logic        slverr;

    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom % 4;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = IDLE_WORD;
    end
    rx_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_strb = '0;
    rd_req = 1'b0;
    rd_region = '0;
    repeat (6) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    repeat (8) @(negedge sys_clk);
    assert (!$isunknown({rx_stat, reg_ack, rd_ready, rd_valid, rd_first, rd_last, rd_sop, rd_eop,
                         rd_err, sts_online, sts_seg_ready, sts_lock, sts_alarm, scan_out}))
    else begin
      $error("control outputs unknown after reset");
      errors++;
    end

    // Online, then trained
    reg_access(1'b1, 8'h00, 32'h1, rdata, slverr);
    send_idle(40);
    send_training(2);
    send_idle(40);
    wait_status(32'h3, 40, "online and aligned");

    // A few packets on several channels
    reader_on = 1'b1;
    send_packet(8'd0, 64);
    send_packet(8'd3, 40);
    send_packet(8'd5, 17);
    send_packet(8'd3, 100);
    send_packet(8'd15, 16);
    send_packet(8'd7, 1);
    send_packet(8'd0, 130);
    send_packet(8'd9, 2);
    send_idle(20);
    begin
      int cycles;
      cycles = 0;
      while (packets_checked < packets_sent && cycles < 2000) begin
        @(posedge sys_clk);
        cycles++;
      end
    end
    assert (packets_checked == packets_sent)
    else begin
      $error("%0d of %0d packets read back", packets_checked, packets_sent);
      errors++;
    end

    // Status after traffic
    wait_status(32'hF, 60, "all lanes locked");
    reg_access(1'b0, 8'h03, 32'd0, rdata, slverr);
    assert (rdata == 32'd0 && !sts_alarm && sts_lock && scan_out == '0)
    else begin
      $error("ERRORS %h, alarm %b, lock %b after clean traffic", rdata, sts_alarm, sts_lock);
      errors++;
    end

    $display("packets %0d, lines %0d", packets_checked, lines_read);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
