// Segment staging and output merge for the four ports, with open-packet tracking.
module seg_merge
  import spi4rx_pkg::*;
#(
  parameter int HEAD_SLOTS = 4,          // staged segments per port in slice 0
  parameter int TAIL_SLOTS = 3           // staged segments per port in slices 1 to 3
) (
  input  logic                         sys_clk,
  input  logic                         sys_rst,

  // LINES FROM THE SCHEDULERS
  input  logic [PORTS-1:0]             online,
  input  logic [PORTS-1:0]             line_valid,
  input  logic [PORTS-1:0][1:0]        line_index,
  input  logic [PORTS-1:0][127:0]      line_data,
  input  logic [PORTS-1:0]             line_last,
  input  logic [PORTS-1:0][6:0]        line_seg_bytes,
  input  logic [PORTS-1:0]             line_sop,
  input  logic [PORTS-1:0]             line_eop,
  input  logic [PORTS-1:0]             line_err,
  input  logic [PORTS-1:0][7:0]        line_channel,
  input  logic [PORTS-1:0][3:0]        line_region,
  output logic [PORTS-1:0]             hold,
  output logic [PORTS-1:0]             pop_valid,
  output logic [PORTS-1:0][1:0]        pop_lines_m1,

  // SEGMENT OUTPUT
  output logic                         seg_valid,
  output logic [511:0]                 seg_data,
  output logic [1:0]                   seg_port,
  output logic [7:0]                   seg_channel,
  output logic                         seg_sop,
  output logic                         seg_eop,
  output logic [6:0]                   seg_bytes,
  output logic                         seg_err,
  input  logic                         seg_ready
);

  localparam int HEAD_W = $clog2(HEAD_SLOTS);
  localparam int TAIL_W = $clog2(TAIL_SLOTS);

  typedef struct packed {
    logic [1:0] lines_m1;
    logic [6:0] bytes;
    logic       sop;
    logic       eop;
    logic       err;
    logic [7:0] channel;
    logic [3:0] region;
  } tag_t;

  typedef struct packed {
    logic [511:0] data;
    logic [1:0]   port;
    logic [7:0]   channel;
    logic         sop;
    logic         eop;
    logic [6:0]   bytes;
    logic         err;
  } segment_t;

  // STAGING STATE
  logic [PORTS-1:0][HEAD_SLOTS-1:0][127:0] head_line;     // slice 0
  logic [3:1][PORTS-1:0][TAIL_SLOTS-1:0][127:0] tail_line; // slices 1 to 3
  logic [PORTS-1:0][HEAD_SLOTS-1:0]        tag_done;
  tag_t [PORTS-1:0][HEAD_SLOTS-1:0]        tag;
  logic [PORTS-1:0][HEAD_W-1:0]            fill_slot;     // segment under fill
  logic [PORTS-1:0][HEAD_W-1:0]            head_slot;     // oldest staged segment
  logic [3:1][PORTS-1:0][TAIL_W-1:0]       tail_wr;
  logic [3:1][PORTS-1:0][TAIL_W-1:0]       tail_rd;

  // OPEN PACKETS
  logic [PORTS-1:0][REGIONS-1:0]           open;
  logic [PORTS-1:0][REGIONS-1:0][7:0]      open_channel;

  // CANDIDATES
  // Slots are selected by comparison so that no read can pass the end of a
  // ring whose depth is not a power of two.
  logic [PORTS-1:0]                        cand_segment;
  logic [PORTS-1:0]                        cand_close;
  logic [PORTS-1:0][3:0]                   close_region;
  tag_t [PORTS-1:0]                        head_tag;
  logic [PORTS-1:0]                        head_done;
  logic [3:0][PORTS-1:0][127:0]            head_data;    // per slice

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_tag[port] = '0;
      head_done[port] = 1'b0;
      head_data[0][port] = '0;
      for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
        if (head_slot[port] == HEAD_W'(slot)) begin
          head_tag[port] = tag[port][slot];
          head_done[port] = tag_done[port][slot];
          head_data[0][port] = head_line[port][slot];
        end
      end
      for (int slice = 1; slice < 4; slice++) begin
        head_data[slice][port] = '0;
        for (int slot = 0; slot < TAIL_SLOTS; slot++) begin
          if (tail_rd[slice][port] == TAIL_W'(slot)) begin
            head_data[slice][port] = tail_line[slice][port][slot];
          end
        end
      end
      cand_segment[port] = online[port] & ~hold[port] & head_done[port];
      cand_close[port] = hold[port] & (|open[port]);
      close_region[port] = 4'd0;
      for (int region = REGIONS - 1; region >= 0; region--) begin
        if (open[port][region]) begin
          close_region[port] = 4'(region);
        end
      end
    end
  end

  // PORT ROUND ROBIN
  logic [1:0]       last_port;
  logic [PORTS-1:0] cand;
  logic [7:0]       cand_twice;
  logic [7:0]       cand_shifted;
  logic             any_cand;
  logic [1:0]       grant;
  logic             in_ready;
  logic             take;

  assign cand = cand_segment | cand_close;
  assign cand_twice = {cand, cand};
  assign cand_shifted = cand_twice >> (last_port + 2'd1);

  always_comb begin
    any_cand = 1'b0;
    grant = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (cand_shifted[step]) begin
        any_cand = 1'b1;
        grant = last_port + 2'd1 + 2'(step);
      end
    end
  end

  assign take = any_cand & in_ready;

  // SEGMENT ASSEMBLY
  // Lines past the segment's end are forced to zero, and a terminator carries
  // no data at all.
  segment_t    next_segment;
  tag_t        grant_tag;
  logic        grant_close;

  assign grant_tag = head_tag[grant];
  assign grant_close = ~cand_segment[grant];

  always_comb begin
    next_segment.data[511 -: 128] = head_data[0][grant];
    for (int slice = 1; slice < 4; slice++) begin
      next_segment.data[511 - 128 * slice -: 128] = head_data[slice][grant];
      if (grant_tag.lines_m1 < 2'(slice)) begin
        next_segment.data[511 - 128 * slice -: 128] = 128'd0;
      end
    end
    next_segment.port = grant;
    next_segment.channel = grant_tag.channel;
    next_segment.sop = grant_tag.sop;
    next_segment.eop = grant_tag.eop;
    next_segment.bytes = grant_tag.bytes;
    next_segment.err = grant_tag.err;
    if (grant_close) begin
      next_segment.data = '0;
      next_segment.channel = open_channel[grant][close_region[grant]];
      next_segment.sop = 1'b0;
      next_segment.eop = 1'b1;
      next_segment.bytes = 7'd0;
      next_segment.err = 1'b1;
    end
  end

  // STAGING WRITE AND READ
  always_ff @(posedge sys_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (line_valid[port] && line_index[port] == 2'd0) begin
        head_line[port][fill_slot[port]] <= line_data[port];
      end
      for (int slice = 1; slice < 4; slice++) begin
        if (line_valid[port] && line_index[port] == 2'(slice)) begin
          tail_line[slice][port][tail_wr[slice][port]] <= line_data[port];
        end
      end
      if (line_valid[port] && line_last[port]) begin
        tag[port][fill_slot[port]] <= '{
          lines_m1: line_index[port],
          bytes: line_seg_bytes[port],
          sop: line_sop[port],
          eop: line_eop[port],
          err: line_err[port],
          channel: line_channel[port],
          region: line_region[port]
        };
      end
    end
  end

  // A port that leaves online drops every staged segment, complete or not.
  always_ff @(posedge sys_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (sys_rst || !online[port]) begin
        tag_done[port] <= '0;
        fill_slot[port] <= '0;
        head_slot[port] <= '0;
        for (int slice = 1; slice < 4; slice++) begin
          tail_wr[slice][port] <= '0;
          tail_rd[slice][port] <= '0;
        end
      end else begin
        if (line_valid[port] && line_last[port]) begin
          tag_done[port][fill_slot[port]] <= 1'b1;
          fill_slot[port] <= (fill_slot[port] == HEAD_W'(HEAD_SLOTS - 1)) ? '0 : fill_slot[port] + 1'b1;
        end
        for (int slice = 1; slice < 4; slice++) begin
          if (line_valid[port] && line_index[port] == 2'(slice)) begin
            tail_wr[slice][port] <= (tail_wr[slice][port] == TAIL_W'(TAIL_SLOTS - 1)) ? '0 : tail_wr[slice][port] + 1'b1;
          end
        end
        if (pop_valid[port]) begin
          tag_done[port][head_slot[port]] <= 1'b0;
          head_slot[port] <= (head_slot[port] == HEAD_W'(HEAD_SLOTS - 1)) ? '0 : head_slot[port] + 1'b1;
          for (int slice = 1; slice < 4; slice++) begin
            if (head_tag[port].lines_m1 >= 2'(slice)) begin
              tail_rd[slice][port] <= (tail_rd[slice][port] == TAIL_W'(TAIL_SLOTS - 1)) ? '0 : tail_rd[slice][port] + 1'b1;
            end
          end
        end
      end
    end
  end

  // CREDIT RETURN
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pop_valid[port] = take && grant == 2'(port) && cand_segment[port];
      pop_lines_m1[port] = head_tag[port].lines_m1;
    end
  end

  // OPEN PACKETS
  // A packet counts as open from the moment its SOP segment is taken for output,
  // because a taken segment is never discarded.
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      last_port <= 2'd3;
      hold <= '1;
      open <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (!online[port]) begin
          hold[port] <= 1'b1;
        end else if (open[port] == '0) begin
          hold[port] <= 1'b0;
        end
      end
      if (take) begin
        last_port <= grant;
        if (grant_close) begin
          open[grant][close_region[grant]] <= 1'b0;
        end else if (grant_tag.eop) begin
          open[grant][grant_tag.region] <= 1'b0;
        end else if (grant_tag.sop) begin
          open[grant][grant_tag.region] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge sys_clk) begin
    if (take && !grant_close && grant_tag.sop && !grant_tag.eop) begin
      open_channel[grant][grant_tag.region] <= grant_tag.channel;
    end
  end

  // OUTPUT REGISTER AND SKID
  // The upstream side sees only the skid register's state, so seg_ready reaches
  // no more than the two registers' load enables.
  segment_t out_segment;
  segment_t skid_segment;
  logic     skid_valid;
  logic     out_load;

  assign in_ready = ~skid_valid;
  assign out_load = ~seg_valid | seg_ready;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      seg_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_segment <= '0;
    end else begin
      if (out_load) begin
        seg_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          out_segment <= skid_segment;
        end else if (take) begin
          out_segment <= next_segment;
        end
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge sys_clk) begin
    if (!out_load && take) begin
      skid_segment <= next_segment;
    end
  end

  assign seg_data = out_segment.data;
  assign seg_port = out_segment.port;
  assign seg_channel = out_segment.channel;
  assign seg_sop = out_segment.sop;
  assign seg_eop = out_segment.eop;
  assign seg_bytes = out_segment.bytes;
  assign seg_err = out_segment.err;

endmodule
