// Line tags of the port buffer in flops, written on rx_clk and read by address on sys_clk.
module tag_store
  import spi4rx_pkg::*;
#(
  localparam int TAG_W = 12,              // segment length[1:0], line tag[9:0]
  localparam int LINE_TAG_W = 10          // sop, eop, err, bytes[4:0], start macro[1:0]
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // LINE WRITES
  input  logic [1:0]           line_wr_en,
  input  logic [1:0][7:0]      line_wr_addr,
  input  logic [1:0][LINE_TAG_W-1:0]      line_wr_tag,
  input  logic [1:0]           line_wr_first,

  // SEGMENT LENGTH WRITES
  input  logic [1:0]           seg_wr_en,
  input  logic [1:0][7:0]      seg_wr_addr,
  input  logic [1:0][1:0]      seg_wr_len_m1,

  // READ
  input  logic [7:0]           rd_addr,
  output logic [TAG_W-1:0]     rd_tag
);

  logic [LINES-1:0][LINE_TAG_W-1:0] line_tag;
  logic [LINES-1:0][1:0] seg_len_m1;

  for (genvar entry = 0; entry < LINES; entry++) begin : g_entry
    logic [1:0] line_hit;
    logic [1:0] seg_hit;
    logic       first_hit;
    logic       line_clk;
    logic       seg_clk;
    logic [LINE_TAG_W-1:0] line_tag_q;
    logic [1:0] seg_len_m1_q;

    assign line_hit[0] = line_wr_en[0] && line_wr_addr[0] == 8'(entry);
    assign line_hit[1] = line_wr_en[1] && line_wr_addr[1] == 8'(entry);
    assign seg_hit[0] = seg_wr_en[0] && seg_wr_addr[0] == 8'(entry);
    assign seg_hit[1] = seg_wr_en[1] && seg_wr_addr[1] == 8'(entry);
    assign first_hit = (line_hit[0] && line_wr_first[0]) || (line_hit[1] && line_wr_first[1]);

    clock_gate u_line_gate (
      .clk     (clk),
      .enable  (|line_hit),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    clock_gate u_seg_gate (
      .clk     (clk),
      .enable  (|seg_hit || first_hit),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (seg_clk)
    );

    always_ff @(posedge line_clk) begin
      line_tag_q <= line_hit[1] ? line_wr_tag[1] : line_wr_tag[0];
    end

    // A line that opens a segment clears the length, and the length written at a
    // multi-line close wins over it in the same cycle.
    always_ff @(posedge seg_clk) begin
      if (seg_hit[1]) begin
        seg_len_m1_q <= seg_wr_len_m1[1];
      end else if (seg_hit[0]) begin
        seg_len_m1_q <= seg_wr_len_m1[0];
      end else begin
        seg_len_m1_q <= 2'd0;
      end
    end

    assign line_tag[entry] = line_tag_q;
    assign seg_len_m1[entry] = seg_len_m1_q;
  end

  assign rd_tag = {seg_len_m1[rd_addr], line_tag[rd_addr]};

endmodule
