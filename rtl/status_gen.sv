// Builds the SPI-4.2 FIFO status frame for the port's regions.
module status_gen
  import spi4rx_pkg::*;
(
  input  logic                          rx_clk,
  input  logic                          rx_rst,
  input  logic                          rx_online,
  input  logic                          aligned,
  input  logic [REGIONS-1:0][PTR_W-1:0] wr_count,
  input  logic [REGIONS-1:0][PTR_W-1:0] rd_count_sync,
  input  logic [REGIONS-1:0][7:0]       region_size_m1,
  input  logic [REGIONS-1:0]            region_enable,
  input  logic [7:0]                    starve_thr,
  input  logic [7:0]                    hungry_thr,
  output logic [7:0]                    rx_stat
);

  localparam int FRAME_SLOTS = REGIONS + 2;
  localparam logic [1:0] STARVING = 2'b00;
  localparam logic [1:0] HUNGRY = 2'b01;
  localparam logic [1:0] SATISFIED = 2'b10;
  localparam logic [1:0] FRAMING = 2'b11;

  logic [REGIONS-1:0][1:0] region_status_q;
  logic [4:0]              frame_pos_q;        // frame slot carried in rx_stat[1:0]
  logic [1:0]              dip2_q;
  logic                    active;
  logic [7:0]              stat_next;
  logic [4:0]              frame_pos_next;
  logic [1:0]              dip2_next;

  assign active = rx_online && aligned;

  // REGION STATUS
  always_ff @(posedge rx_clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      logic [PTR_W-1:0] fill;
      logic [9:0]       free;
      fill = wr_count[region] - rd_count_sync[region];
      free = {2'b00, region_size_m1[region]} - {1'b0, fill};
      if (rx_rst || !region_enable[region] || $signed(free) < 0) begin
        region_status_q[region] <= SATISFIED;
      end else if (free[7:0] >= starve_thr) begin
        region_status_q[region] <= STARVING;
      end else if (free[7:0] >= hungry_thr) begin
        region_status_q[region] <= HUNGRY;
      end else begin
        region_status_q[region] <= SATISFIED;
      end
    end
  end

  // FRAME SLOTS
  always_comb begin
    logic [4:0] pos;
    logic [1:0] dip2;
    logic [1:0] entry;
    pos = frame_pos_q;
    dip2 = dip2_q;
    for (int slot = 0; slot < 4; slot++) begin
      if (pos == 5'd0) begin
        entry = FRAMING;
        dip2 = 2'b00;
      end else if (pos == 5'(FRAME_SLOTS - 1)) begin
        entry = dip2;
      end else begin
        entry = region_status_q[pos - 5'd1];
        dip2 = {dip2[0], dip2[1]} ^ entry;
      end
      stat_next[2 * slot +: 2] = entry;
      pos = pos == 5'(FRAME_SLOTS - 1) ? 5'd0 : pos + 5'd1;
    end
    frame_pos_next = pos;
    dip2_next = dip2;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst || !active) begin
      frame_pos_q <= 5'd0;
      dip2_q <= 2'b00;
      rx_stat <= 8'hFF;
    end else begin
      frame_pos_q <= frame_pos_next;
      dip2_q <= dip2_next;
      rx_stat <= stat_next;
    end
  end

endmodule
