// Top level of the four-port SPI-4.2 receiver.
module spi4rx
  import spi4rx_pkg::*;
(
  input  logic                  rx0_clk,
  input  logic                  rx0_rst_n,
  input  logic [543:0]          rx0_sample,
  output logic [7:0]            rx0_stat,

  input  logic                  rx1_clk,
  input  logic                  rx1_rst_n,
  input  logic [543:0]          rx1_sample,
  output logic [7:0]            rx1_stat,

  input  logic                  rx2_clk,
  input  logic                  rx2_rst_n,
  input  logic [543:0]          rx2_sample,
  output logic [7:0]            rx2_stat,

  input  logic                  rx3_clk,
  input  logic                  rx3_rst_n,
  input  logic [543:0]          rx3_sample,
  output logic [7:0]            rx3_stat,

  output logic                  seg_valid,
  output logic [511:0]          seg_data,
  output logic [1:0]            seg_port,
  output logic [7:0]            seg_channel,
  output logic                  seg_sop,
  output logic                  seg_eop,
  output logic [6:0]            seg_bytes,
  output logic                  seg_err,
  input  logic                  seg_ready,

  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [11:0]           axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,

  input  logic                  sys_clk,
  input  logic                  axi_clk,
  input  logic                  sys_rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out
);

  localparam int HEAD_SLOTS = 3;
  localparam int TAIL_SLOTS = 3;

  // RESETS
  logic sys_rst;
  logic axi_rst;

  reset_sync u_sys_reset (
    .clk       (sys_clk),
    .rst_n_pin (sys_rst_n),
    .scan_mode (scan_mode),
    .rst       (sys_rst)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .scan_mode (scan_mode),
    .rst       (axi_rst)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // REGISTER BUS
  logic [PORTS-1:0]        reg_req;
  logic                    reg_write;
  logic [7:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic [3:0]              reg_strb;
  logic [PORTS-1:0]        reg_ack;
  logic [PORTS-1:0]        reg_slverr;
  logic [PORTS-1:0][31:0]  reg_rdata;

  axi_front u_axi (
    .axi_clk     (axi_clk),
    .axi_rst     (axi_rst),
    .sys_rst     (sys_rst),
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
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_ack     (reg_ack),
    .reg_slverr  (reg_slverr),
    .reg_rdata   (reg_rdata)
  );

  // READ PORTS OF THE PARTITIONS
  logic [PORTS-1:0]          rd_req;
  logic [PORTS-1:0][3:0]     rd_region;
  logic [PORTS-1:0]          rd_ready;
  logic [PORTS-1:0]          rd_valid;
  logic [PORTS-1:0][127:0]   rd_data;
  logic [PORTS-1:0]          rd_first;
  logic [PORTS-1:0]          rd_last;
  logic [PORTS-1:0][4:0]     rd_bytes;
  logic [PORTS-1:0]          rd_sop;
  logic [PORTS-1:0]          rd_eop;
  logic [PORTS-1:0]          rd_err;
  logic [PORTS-1:0][7:0]     rd_channel;
  logic [PORTS-1:0]          sts_online;
  logic [PORTS-1:0][15:0]    sts_seg_ready;
  logic [PORTS-1:0]          sts_lock;
  logic [PORTS-1:0]          sts_alarm;

  // LINES TO THE MERGE
  logic [PORTS-1:0]          online;
  logic [PORTS-1:0]          line_valid;
  logic [PORTS-1:0][1:0]     line_index;
  logic [PORTS-1:0][127:0]   line_data;
  logic [PORTS-1:0]          line_last;
  logic [PORTS-1:0][6:0]     line_seg_bytes;
  logic [PORTS-1:0]          line_sop;
  logic [PORTS-1:0]          line_eop;
  logic [PORTS-1:0]          line_err;
  logic [PORTS-1:0][7:0]     line_channel;
  logic [PORTS-1:0][3:0]     line_region;
  logic [PORTS-1:0]          hold;
  logic [PORTS-1:0]          pop_valid;
  logic [PORTS-1:0][1:0]     pop_lines_m1;

  // PORT 0
  spi4rx_port u_port0 (
    .rx_clk        (rx0_clk),
    .rx_rst_n      (rx0_rst_n),
    .rx_sample     (rx0_sample),
    .rx_stat       (rx0_stat),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (6'd0),
    .scan_out      (),
    .reg_req       (reg_req[0]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack[0]),
    .reg_slverr    (reg_slverr[0]),
    .reg_rdata     (reg_rdata[0]),
    .rd_req        (rd_req[0]),
    .rd_region     (rd_region[0]),
    .rd_ready      (rd_ready[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .rd_first      (rd_first[0]),
    .rd_last       (rd_last[0]),
    .rd_bytes      (rd_bytes[0]),
    .rd_sop        (rd_sop[0]),
    .rd_eop        (rd_eop[0]),
    .rd_err        (rd_err[0]),
    .rd_channel    (rd_channel[0]),
    .sts_online    (sts_online[0]),
    .sts_seg_ready (sts_seg_ready[0]),
    .sts_lock      (sts_lock[0]),
    .sts_alarm     (sts_alarm[0])
  );

  read_sched #(
    .HEAD_SLOTS (HEAD_SLOTS),
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_sched0 (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .rd_req         (rd_req[0]),
    .rd_region      (rd_region[0]),
    .rd_ready       (rd_ready[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .rd_first       (rd_first[0]),
    .rd_last        (rd_last[0]),
    .rd_bytes       (rd_bytes[0]),
    .rd_sop         (rd_sop[0]),
    .rd_eop         (rd_eop[0]),
    .rd_err         (rd_err[0]),
    .rd_channel     (rd_channel[0]),
    .sts_online     (sts_online[0]),
    .sts_seg_ready  (sts_seg_ready[0]),
    .online         (online[0]),
    .line_valid     (line_valid[0]),
    .line_index     (line_index[0]),
    .line_data      (line_data[0]),
    .line_last      (line_last[0]),
    .line_seg_bytes (line_seg_bytes[0]),
    .line_sop       (line_sop[0]),
    .line_eop       (line_eop[0]),
    .line_err       (line_err[0]),
    .line_channel   (line_channel[0]),
    .line_region    (line_region[0]),
    .hold           (hold[0]),
    .pop_valid      (pop_valid[0]),
    .pop_lines_m1   (pop_lines_m1[0])
  );

  // PORT 1
  spi4rx_port u_port1 (
    .rx_clk        (rx1_clk),
    .rx_rst_n      (rx1_rst_n),
    .rx_sample     (rx1_sample),
    .rx_stat       (rx1_stat),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (6'd0),
    .scan_out      (),
    .reg_req       (reg_req[1]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack[1]),
    .reg_slverr    (reg_slverr[1]),
    .reg_rdata     (reg_rdata[1]),
    .rd_req        (rd_req[1]),
    .rd_region     (rd_region[1]),
    .rd_ready      (rd_ready[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .rd_first      (rd_first[1]),
    .rd_last       (rd_last[1]),
    .rd_bytes      (rd_bytes[1]),
    .rd_sop        (rd_sop[1]),
    .rd_eop        (rd_eop[1]),
    .rd_err        (rd_err[1]),
    .rd_channel    (rd_channel[1]),
    .sts_online    (sts_online[1]),
    .sts_seg_ready (sts_seg_ready[1]),
    .sts_lock      (sts_lock[1]),
    .sts_alarm     (sts_alarm[1])
  );

  read_sched #(
    .HEAD_SLOTS (HEAD_SLOTS),
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_sched1 (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .rd_req         (rd_req[1]),
    .rd_region      (rd_region[1]),
    .rd_ready       (rd_ready[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .rd_first       (rd_first[1]),
    .rd_last        (rd_last[1]),
    .rd_bytes       (rd_bytes[1]),
    .rd_sop         (rd_sop[1]),
    .rd_eop         (rd_eop[1]),
    .rd_err         (rd_err[1]),
    .rd_channel     (rd_channel[1]),
    .sts_online     (sts_online[1]),
    .sts_seg_ready  (sts_seg_ready[1]),
    .online         (online[1]),
    .line_valid     (line_valid[1]),
    .line_index     (line_index[1]),
    .line_data      (line_data[1]),
    .line_last      (line_last[1]),
    .line_seg_bytes (line_seg_bytes[1]),
    .line_sop       (line_sop[1]),
    .line_eop       (line_eop[1]),
    .line_err       (line_err[1]),
    .line_channel   (line_channel[1]),
    .line_region    (line_region[1]),
    .hold           (hold[1]),
    .pop_valid      (pop_valid[1]),
    .pop_lines_m1   (pop_lines_m1[1])
  );

  // PORT 2
  spi4rx_port u_port2 (
    .rx_clk        (rx2_clk),
    .rx_rst_n      (rx2_rst_n),
    .rx_sample     (rx2_sample),
    .rx_stat       (rx2_stat),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (6'd0),
    .scan_out      (),
    .reg_req       (reg_req[2]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack[2]),
    .reg_slverr    (reg_slverr[2]),
    .reg_rdata     (reg_rdata[2]),
    .rd_req        (rd_req[2]),
    .rd_region     (rd_region[2]),
    .rd_ready      (rd_ready[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .rd_first      (rd_first[2]),
    .rd_last       (rd_last[2]),
    .rd_bytes      (rd_bytes[2]),
    .rd_sop        (rd_sop[2]),
    .rd_eop        (rd_eop[2]),
    .rd_err        (rd_err[2]),
    .rd_channel    (rd_channel[2]),
    .sts_online    (sts_online[2]),
    .sts_seg_ready (sts_seg_ready[2]),
    .sts_lock      (sts_lock[2]),
    .sts_alarm     (sts_alarm[2])
  );

  read_sched #(
    .HEAD_SLOTS (HEAD_SLOTS),
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_sched2 (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .rd_req         (rd_req[2]),
    .rd_region      (rd_region[2]),
    .rd_ready       (rd_ready[2]),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),
    .rd_first       (rd_first[2]),
    .rd_last        (rd_last[2]),
    .rd_bytes       (rd_bytes[2]),
    .rd_sop         (rd_sop[2]),
    .rd_eop         (rd_eop[2]),
    .rd_err         (rd_err[2]),
    .rd_channel     (rd_channel[2]),
    .sts_online     (sts_online[2]),
    .sts_seg_ready  (sts_seg_ready[2]),
    .online         (online[2]),
    .line_valid     (line_valid[2]),
    .line_index     (line_index[2]),
    .line_data      (line_data[2]),
    .line_last      (line_last[2]),
    .line_seg_bytes (line_seg_bytes[2]),
    .line_sop       (line_sop[2]),
    .line_eop       (line_eop[2]),
    .line_err       (line_err[2]),
    .line_channel   (line_channel[2]),
    .line_region    (line_region[2]),
    .hold           (hold[2]),
    .pop_valid      (pop_valid[2]),
    .pop_lines_m1   (pop_lines_m1[2])
  );

  // PORT 3
  spi4rx_port u_port3 (
    .rx_clk        (rx3_clk),
    .rx_rst_n      (rx3_rst_n),
    .rx_sample     (rx3_sample),
    .rx_stat       (rx3_stat),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (6'd0),
    .scan_out      (),
    .reg_req       (reg_req[3]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack[3]),
    .reg_slverr    (reg_slverr[3]),
    .reg_rdata     (reg_rdata[3]),
    .rd_req        (rd_req[3]),
    .rd_region     (rd_region[3]),
    .rd_ready      (rd_ready[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .rd_first      (rd_first[3]),
    .rd_last       (rd_last[3]),
    .rd_bytes      (rd_bytes[3]),
    .rd_sop        (rd_sop[3]),
    .rd_eop        (rd_eop[3]),
    .rd_err        (rd_err[3]),
    .rd_channel    (rd_channel[3]),
    .sts_online    (sts_online[3]),
    .sts_seg_ready (sts_seg_ready[3]),
    .sts_lock      (sts_lock[3]),
    .sts_alarm     (sts_alarm[3])
  );

  read_sched #(
    .HEAD_SLOTS (HEAD_SLOTS),
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_sched3 (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .rd_req         (rd_req[3]),
    .rd_region      (rd_region[3]),
    .rd_ready       (rd_ready[3]),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),
    .rd_first       (rd_first[3]),
    .rd_last        (rd_last[3]),
    .rd_bytes       (rd_bytes[3]),
    .rd_sop         (rd_sop[3]),
    .rd_eop         (rd_eop[3]),
    .rd_err         (rd_err[3]),
    .rd_channel     (rd_channel[3]),
    .sts_online     (sts_online[3]),
    .sts_seg_ready  (sts_seg_ready[3]),
    .online         (online[3]),
    .line_valid     (line_valid[3]),
    .line_index     (line_index[3]),
    .line_data      (line_data[3]),
    .line_last      (line_last[3]),
    .line_seg_bytes (line_seg_bytes[3]),
    .line_sop       (line_sop[3]),
    .line_eop       (line_eop[3]),
    .line_err       (line_err[3]),
    .line_channel   (line_channel[3]),
    .line_region    (line_region[3]),
    .hold           (hold[3]),
    .pop_valid      (pop_valid[3]),
    .pop_lines_m1   (pop_lines_m1[3])
  );

  // SEGMENT MERGE
  seg_merge #(
    .HEAD_SLOTS (HEAD_SLOTS),
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_merge (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .scan_en        (scan_en),
    .online         (online),
    .line_valid     (line_valid),
    .line_index     (line_index),
    .line_data      (line_data),
    .line_last      (line_last),
    .line_seg_bytes (line_seg_bytes),
    .line_sop       (line_sop),
    .line_eop       (line_eop),
    .line_err       (line_err),
    .line_channel   (line_channel),
    .line_region    (line_region),
    .hold           (hold),
    .pop_valid      (pop_valid),
    .pop_lines_m1   (pop_lines_m1),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_port       (seg_port),
    .seg_channel    (seg_channel),
    .seg_sop        (seg_sop),
    .seg_eop        (seg_eop),
    .seg_bytes      (seg_bytes),
    .seg_err        (seg_err),
    .seg_ready      (seg_ready)
  );

endmodule
