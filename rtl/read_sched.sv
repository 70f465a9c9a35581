// Segment read scheduler for one port, with the read-bus boundary register and the staging credits.
module read_sched #(
  parameter int HEAD_SLOTS = 4,          // staged segments per port in merge slice 0
  parameter int TAIL_SLOTS = 3           // staged segments per port in merge slices 1 to 3
) (
  input  logic                   sys_clk,
  input  logic                   sys_rst,

  // PORT READ SIDE
  output logic                   rd_req,
  output logic [3:0]             rd_region,
  input  logic                   rd_ready,
  input  logic                   rd_valid,
  input  logic [127:0]           rd_data,
  input  logic                   rd_first,
  input  logic                   rd_last,
  input  logic [4:0]             rd_bytes,
  input  logic                   rd_sop,
  input  logic                   rd_eop,
  input  logic                   rd_err,
  input  logic [7:0]             rd_channel,
  input  logic                   sts_online,
  input  logic [15:0]            sts_seg_ready,

  // MERGE SIDE
  output logic                   online,
  output logic                   line_valid,
  output logic [1:0]             line_index,
  output logic [127:0]           line_data,
  output logic                   line_last,
  output logic [6:0]             line_seg_bytes,
  output logic                   line_sop,
  output logic                   line_eop,
  output logic                   line_err,
  output logic [7:0]             line_channel,
  output logic [3:0]             line_region,
  input  logic                   hold,
  input  logic                   pop_valid,
  input  logic [1:0]             pop_lines_m1
);

  localparam int HEAD_W = $clog2(HEAD_SLOTS + 1);
  localparam int TAIL_W = $clog2(TAIL_SLOTS + 1);
  localparam int FIFO_W = $clog2(HEAD_SLOTS);

  // BOUNDARY REGISTER
  logic [1:0] next_index;
  logic [6:0] bytes_base;

  assign next_index = rd_first ? 2'd0 : line_index + 2'd1;
  assign bytes_base = rd_first ? 7'd0 : line_seg_bytes;

  // Line fields are qualified by line_valid and carry no reset.
  always_ff @(posedge sys_clk) begin
    line_data <= rd_data;
    line_last <= rd_last;
    line_eop <= rd_eop;
    line_err <= rd_err;
    line_channel <= rd_channel;
    if (rd_valid) begin
      line_index <= next_index;
      line_seg_bytes <= bytes_base + {2'd0, rd_bytes};
      line_sop <= rd_first ? rd_sop : line_sop;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      online <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      online <= sts_online;
      line_valid <= rd_valid;
    end
  end

  // REGIONS IN FLIGHT
  // The port returns segments in request order, so the requested regions are
  // kept in order and each is attached to its segment's lines.
  logic [HEAD_SLOTS-1:0][3:0] fifo_region;
  logic [FIFO_W-1:0]          fifo_wr;
  logic [FIFO_W-1:0]          fifo_rd;
  logic [FIFO_W-1:0]          fifo_rd_line;  // entry of the line in the boundary register
  logic                       accepted;

  assign accepted = rd_req & rd_ready;
  assign line_region = fifo_region[fifo_rd_line];

  always_ff @(posedge sys_clk) begin
    if (sys_rst || !online) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_rd_line <= '0;
    end else begin
      if (accepted) begin
        fifo_region[fifo_wr] <= rd_region;
        fifo_wr <= (fifo_wr == FIFO_W'(HEAD_SLOTS - 1)) ? '0 : fifo_wr + 1'b1;
      end
      if (rd_valid) begin
        fifo_rd_line <= fifo_rd;
      end
      if (rd_valid && rd_last) begin
        fifo_rd <= (fifo_rd == FIFO_W'(HEAD_SLOTS - 1)) ? '0 : fifo_rd + 1'b1;
      end
    end
  end

  // STAGING CREDITS
  // Every request reserves a slot in all four slices because its length is not
  // known yet. Slices that the segment does not reach are released at its last
  // line, and the rest when the merge takes the segment.
  logic [HEAD_W-1:0]      credit_head;
  logic [3:1][TAIL_W-1:0] credit_tail;
  logic                   credit_ok;

  always_ff @(posedge sys_clk) begin
    if (sys_rst || !online) begin
      credit_head <= HEAD_W'(HEAD_SLOTS);
      for (int slice = 1; slice < 4; slice++) begin
        credit_tail[slice] <= TAIL_W'(TAIL_SLOTS);
      end
    end else begin
      credit_head <= credit_head - HEAD_W'(accepted) + HEAD_W'(pop_valid);
      for (int slice = 1; slice < 4; slice++) begin
        credit_tail[slice] <= credit_tail[slice]
                              - TAIL_W'(accepted)
                              + TAIL_W'(pop_valid && pop_lines_m1 >= 2'(slice))
                              + TAIL_W'(line_valid && line_last && line_index < 2'(slice));
      end
    end
  end

  assign credit_ok = (credit_head != '0) && (credit_tail[1] != '0)
                     && (credit_tail[2] != '0) && (credit_tail[3] != '0);

  // REGION ROUND ROBIN
  // Regions are searched upward from the one after the last request. The
  // regions above it are kept as a mask, so that the search is two parallel
  // lowest-bit picks instead of a rotate.
  logic [15:0] upper_mask;
  logic [15:0] upper_ready;
  logic [15:0] pick_bit;
  logic        found;
  logic [3:0]  pick;

  function automatic logic [15:0] lowest_bit(logic [15:0] bits);
    logic [15:0] pick;
    for (int index = 0; index < 16; index++) begin
      pick[index] = bits[index] & ~(|(bits & ((16'd1 << index) - 16'd1)));
    end
    return pick;
  endfunction

  assign upper_ready = sts_seg_ready & upper_mask;
  assign pick_bit = (upper_ready != '0) ? lowest_bit(upper_ready) : lowest_bit(sts_seg_ready);
  assign found = sts_seg_ready != '0;

  always_comb begin
    pick = 4'd0;
    for (int region = 0; region < 16; region++) begin
      if (pick_bit[region]) begin
        pick |= 4'(region);
      end
    end
  end

  // REQUEST
  // The request after an issued one waits a cycle, because the rd_ready seen in
  // the issue cycle does not yet know about it.
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      rd_req <= 1'b0;
      rd_region <= 4'd0;
      upper_mask <= '0;
    end else begin
      rd_req <= ~rd_req & rd_ready & sts_online & online & ~hold & credit_ok & found;
      if (!rd_req) begin
        rd_region <= pick;
      end
      if (accepted) begin
        upper_mask <= ~16'd1 << rd_region;
      end
    end
  end

endmodule
