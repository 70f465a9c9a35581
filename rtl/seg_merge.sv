// Segment staging and output merge for the four ports, with open-packet tracking.
module seg_merge
  import spi4rx_pkg::*;
#(
  parameter int HEAD_SLOTS = 3,          // staged segments per port in slice 0
  parameter int TAIL_SLOTS = 3           // staged segments per port in slices 1 to 3
) (
  input  logic                         sys_clk,
  input  logic                         sys_rst,
  input  logic                         scan_en,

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
    logic [1:0] lines_m1;
    logic       sop;
    logic       eop;
    logic [3:0] region;
  } info_t;

  typedef struct packed {
    logic [1:0] port;
    logic [7:0] channel;
    logic       sop;
    logic       eop;
    logic [6:0] bytes;
    logic       err;
  } header_t;

  function automatic logic [HEAD_SLOTS-1:0] next_head(logic [HEAD_SLOTS-1:0] slot);
    return {slot[HEAD_SLOTS-2:0], slot[HEAD_SLOTS-1]};
  endfunction

  function automatic logic [TAIL_SLOTS-1:0] next_tail(logic [TAIL_SLOTS-1:0] slot);
    return {slot[TAIL_SLOTS-2:0], slot[TAIL_SLOTS-1]};
  endfunction

  // Each bit looks at all lower bits at once, which keeps the pick shallow.
  function automatic logic [REGIONS-1:0] lowest_bit(logic [REGIONS-1:0] bits);
    logic [REGIONS-1:0] pick;
    for (int index = 0; index < REGIONS; index++) begin
      pick[index] = bits[index] & ~(|(bits & ((REGIONS'(1) << index) - 1'b1)));
    end
    return pick;
  endfunction

  // Ports are searched upward from the one after the last grant.
  function automatic logic [PORTS-1:0] round_robin(logic [PORTS-1:0] cand, logic [PORTS-1:0] last);
    logic [PORTS-1:0] grant;
    grant = '0;
    for (int from = 0; from < PORTS; from++) begin
      logic [PORTS-1:0] pick;
      logic             found;
      pick = '0;
      found = 1'b0;
      for (int step = 1; step <= PORTS; step++) begin
        if (cand[(from + step) % PORTS] && !found) begin
          pick[(from + step) % PORTS] = 1'b1;
          found = 1'b1;
        end
      end
      if (last[from]) begin
        grant |= pick;
      end
    end
    return grant;
  endfunction

  // STAGING STATE
  // Ring pointers are one-hot, so that selects come straight from flops.
  logic [PORTS-1:0][HEAD_SLOTS-1:0]        fill_slot;     // segment under fill
  logic [PORTS-1:0][HEAD_SLOTS-1:0]        head_slot;     // oldest staged segment
  logic [PORTS-1:0][HEAD_SLOTS-1:0]        tag_done;
  logic [3:1][PORTS-1:0][TAIL_SLOTS-1:0]   tail_wr;
  logic [3:1][PORTS-1:0][TAIL_SLOTS-1:0]   tail_rd;
  tag_t [PORTS-1:0][HEAD_SLOTS-1:0]        tag;
  logic [PORTS-1:0][HEAD_SLOTS-1:0][127:0] head_line;     // slice 0
  logic [3:1][PORTS-1:0][TAIL_SLOTS-1:0][127:0] tail_line; // slices 1 to 3

  // OPEN PACKETS
  logic [PORTS-1:0][REGIONS-1:0]           open;
  logic [PORTS-1:0][REGIONS-1:0][7:0]      open_channel;

  // GRANT
  // The grant and the slot selects for a cycle are worked out in the cycle
  // before, from the state that the staging will hold. The grant is void, and
  // the cycle issues nothing, if its port has left online in between or if a
  // terminator was planned for a port whose last open packet has just closed.
  logic [PORTS-1:0]                        last_port;
  logic [PORTS-1:0]                        grant;
  logic                                    grant_close;   // the granted port issues a terminator
  logic [HEAD_SLOTS-1:0][PORTS-1:0]        head_select;
  logic [3:1][TAIL_SLOTS-1:0][PORTS-1:0]   tail_select;
  logic                                    in_ready;
  logic                                    take;

  // HEAD OF EACH PORT
  // The fields that steer the pointers and the open-packet state are also kept
  // in a register per port, loaded with the head that the next cycle will see.
  tag_t [PORTS-1:0]                        head_tag;
  info_t [PORTS-1:0]                       head_info;
  logic [PORTS-1:0][REGIONS-1:0]           close_region;  // lowest open region, one-hot
  logic [PORTS-1:0][7:0]                   close_channel;
  logic [PORTS-1:0]                        any_open;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_tag[port] = '0;
      for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
        if (head_slot[port][slot]) begin
          head_tag[port] |= tag[port][slot];
        end
      end
      close_region[port] = lowest_bit(open[port]);
      close_channel[port] = '0;
      for (int region = 0; region < REGIONS; region++) begin
        if (close_region[port][region]) begin
          close_channel[port] |= open_channel[port][region];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      any_open[port] = |open[port];
    end
  end

  assign take = (|grant) & in_ready & (grant_close ? |(grant & any_open) : |(grant & online));

  // NEXT STATE
  // take settles late, so the state after this cycle is worked out for both of
  // its values and picked at the end. Outcome 1 pops or closes the granted port.
  logic [PORTS-1:0]                          filled;
  logic [PORTS-1:0][HEAD_SLOTS-1:0]          fill_next;
  logic [3:1][PORTS-1:0][TAIL_SLOTS-1:0]     tail_wr_next;
  logic [PORTS-1:0]                          hold_next;
  logic [1:0][PORTS-1:0][HEAD_SLOTS-1:0]     head_outcome;
  logic [1:0][PORTS-1:0][HEAD_SLOTS-1:0]     done_outcome;
  logic [1:0][3:1][PORTS-1:0][TAIL_SLOTS-1:0] tail_rd_outcome;
  logic [1:0][PORTS-1:0][REGIONS-1:0]        open_outcome;
  logic [1:0][PORTS-1:0]                     grant_outcome;
  logic [1:0]                                close_outcome;
  logic [1:0][HEAD_SLOTS-1:0][PORTS-1:0]     head_select_outcome;
  logic [1:0][3:1][TAIL_SLOTS-1:0][PORTS-1:0] tail_select_outcome;
  logic [1:0][PORTS-1:0]                     popped;
  info_t [1:0][PORTS-1:0]                    info_outcome;
  info_t [PORTS-1:0]                         line_info;
  info_t [PORTS-1:0][HEAD_SLOTS-1:0]         tag_info;
  logic [1:0][PORTS-1:0]                     cand_segment;
  logic [1:0][PORTS-1:0]                     cand_close;
  logic [1:0][PORTS-1:0]                     lead;          // granted with a segment

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      line_info[port] = '{
        lines_m1: line_index[port],
        sop: line_sop[port],
        eop: line_eop[port],
        region: line_region[port]
      };
      for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
        tag_info[port][slot] = '{
          lines_m1: tag[port][slot].lines_m1,
          sop: tag[port][slot].sop,
          eop: tag[port][slot].eop,
          region: tag[port][slot].region
        };
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      filled[port] = line_valid[port] & line_last[port];
      fill_next[port] = filled[port] ? next_head(fill_slot[port]) : fill_slot[port];
      for (int slice = 1; slice < 4; slice++) begin
        tail_wr_next[slice][port] = tail_wr[slice][port];
        if (line_valid[port] && line_index[port] == 2'(slice)) begin
          tail_wr_next[slice][port] = next_tail(tail_wr[slice][port]);
        end
      end
      hold_next[port] = hold[port];
      if (!online[port]) begin
        hold_next[port] = 1'b1;
      end else if (open[port] == '0) begin
        hold_next[port] = 1'b0;
      end

      // A port that leaves online drops every staged segment, complete or not.
      if (!online[port]) begin
        fill_next[port] = HEAD_SLOTS'(1);
        for (int slice = 1; slice < 4; slice++) begin
          tail_wr_next[slice][port] = TAIL_SLOTS'(1);
        end
      end
    end

    for (int outcome = 0; outcome < 2; outcome++) begin
      for (int port = 0; port < PORTS; port++) begin
        popped[outcome][port] = (outcome == 1) && grant[port] && !grant_close;
        head_outcome[outcome][port] = head_slot[port];
        done_outcome[outcome][port] = tag_done[port];
        if (filled[port]) begin
          done_outcome[outcome][port] |= fill_slot[port];
        end
        if (popped[outcome][port]) begin
          done_outcome[outcome][port] &= ~head_slot[port];
          head_outcome[outcome][port] = next_head(head_slot[port]);
        end
        for (int slice = 1; slice < 4; slice++) begin
          tail_rd_outcome[outcome][slice][port] = tail_rd[slice][port];
          if (popped[outcome][port] && head_info[port].lines_m1 >= 2'(slice)) begin
            tail_rd_outcome[outcome][slice][port] = next_tail(tail_rd[slice][port]);
          end
        end
        if (!online[port]) begin
          head_outcome[outcome][port] = HEAD_SLOTS'(1);
          done_outcome[outcome][port] = '0;
          for (int slice = 1; slice < 4; slice++) begin
            tail_rd_outcome[outcome][slice][port] = TAIL_SLOTS'(1);
          end
        end

        // A packet counts as open from the moment its SOP segment is taken for
        // output, because a taken segment is never discarded.
        open_outcome[outcome][port] = open[port];
        if (outcome == 1 && grant[port]) begin
          if (grant_close) begin
            open_outcome[outcome][port] &= ~close_region[port];
          end else if (head_info[port].eop) begin
            open_outcome[outcome][port][head_info[port].region] = 1'b0;
          end else if (head_info[port].sop) begin
            open_outcome[outcome][port][head_info[port].region] = 1'b1;
          end
        end

        // The head tag may be written in this same cycle.
        info_outcome[outcome][port] = '0;
        for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
          if (head_outcome[outcome][port][slot]) begin
            info_outcome[outcome][port] |= (filled[port] && fill_slot[port][slot])
                                           ? line_info[port] : tag_info[port][slot];
          end
        end

        // The current hold stands in for the next, which settles too late. A
        // port whose hold is falling becomes a candidate one cycle later.
        cand_segment[outcome][port] = ~hold[port]
                                      & (|(done_outcome[outcome][port] & head_outcome[outcome][port]));
        cand_close[outcome][port] = any_open[port] & (hold[port] | ~online[port]);
      end

      grant_outcome[outcome] = round_robin(cand_segment[outcome] | cand_close[outcome],
                                           outcome == 1 ? grant : last_port);
      close_outcome[outcome] = |(grant_outcome[outcome] & ~cand_segment[outcome]);

      for (int port = 0; port < PORTS; port++) begin
        lead[outcome][port] = grant_outcome[outcome][port] & ~close_outcome[outcome];
        for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
          head_select_outcome[outcome][slot][port] = lead[outcome][port] & head_outcome[outcome][port][slot];
        end
        for (int slice = 1; slice < 4; slice++) begin
          for (int slot = 0; slot < TAIL_SLOTS; slot++) begin
            tail_select_outcome[outcome][slice][slot][port] =
                lead[outcome][port] & (info_outcome[outcome][port].lines_m1 >= 2'(slice))
                & tail_rd_outcome[outcome][slice][port][slot];
          end
        end
      end
    end
  end

  // STAGING POINTERS
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      fill_slot <= {PORTS{HEAD_SLOTS'(1)}};
      head_slot <= {PORTS{HEAD_SLOTS'(1)}};
      tag_done <= '0;
      tail_wr <= {3 * PORTS{TAIL_SLOTS'(1)}};
      tail_rd <= {3 * PORTS{TAIL_SLOTS'(1)}};
    end else begin
      fill_slot <= fill_next;
      head_slot <= head_outcome[take];
      tag_done <= done_outcome[take];
      tail_wr <= tail_wr_next;
      tail_rd <= tail_rd_outcome[take];
    end
  end

  always_ff @(posedge sys_clk) begin
    head_info <= info_outcome[take];
  end

  // STAGING LINES
  // Each line and tag slot is written on its own gated clock, with no reset,
  // which saves an enable mux on every staged bit.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar slot = 0; slot < HEAD_SLOTS; slot++) begin : g_head
      logic line_clk;
      logic tag_clk;

      clock_gate u_line_gate (
        .clk     (sys_clk),
        .enable  (line_valid[port] && line_index[port] == 2'd0 && fill_slot[port][slot]),
        .rst     (sys_rst),
        .scan_en (scan_en),
        .gclk    (line_clk)
      );

      clock_gate u_tag_gate (
        .clk     (sys_clk),
        .enable  (filled[port] && fill_slot[port][slot]),
        .rst     (sys_rst),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      logic [127:0] line;
      tag_t         line_tag;

      always_ff @(posedge line_clk) begin
        line <= line_data[port];
      end

      always_ff @(posedge tag_clk) begin
        line_tag <= '{
          lines_m1: line_index[port],
          bytes: line_seg_bytes[port],
          sop: line_sop[port],
          eop: line_eop[port],
          err: line_err[port],
          channel: line_channel[port],
          region: line_region[port]
        };
      end

      assign head_line[port][slot] = line;
      assign tag[port][slot] = line_tag;
    end

    for (genvar slice = 1; slice < 4; slice++) begin : g_slice
      for (genvar slot = 0; slot < TAIL_SLOTS; slot++) begin : g_tail
        logic line_clk;

        clock_gate u_line_gate (
          .clk     (sys_clk),
          .enable  (line_valid[port] && line_index[port] == 2'(slice) && tail_wr[slice][port][slot]),
          .rst     (sys_rst),
          .scan_en (scan_en),
          .gclk    (line_clk)
        );

        logic [127:0] line;

        always_ff @(posedge line_clk) begin
          line <= line_data[port];
        end

        assign tail_line[slice][port][slot] = line;
      end
    end
  end

  // GRANT AND SELECT REGISTERS
  // Lines past the segment's end are never selected and read as zero, and a
  // terminator selects no line at all.
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      last_port <= PORTS'(1) << (PORTS - 1);
      grant <= '0;
      grant_close <= 1'b0;
      head_select <= '0;
      tail_select <= '0;
    end else begin
      if (take) begin
        last_port <= grant;
      end
      grant <= grant_outcome[take];
      grant_close <= close_outcome[take];
      head_select <= head_select_outcome[take];
      tail_select <= tail_select_outcome[take];
    end
  end

  // OPEN PACKET STATE
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      hold <= '1;
      open <= '0;
    end else begin
      hold <= hold_next;
      open <= open_outcome[take];
    end
  end

  always_ff @(posedge sys_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (take && grant[port] && !grant_close && head_info[port].sop && !head_info[port].eop) begin
        open_channel[port][head_info[port].region] <= head_tag[port].channel;
      end
    end
  end

  // OUTPUT REGISTERS
  // seg_ready only feeds ready_q, so a transfer is seen one cycle after it took
  // place. The stay register holds the segment to show if the last one was not
  // taken, and the move register the one to show if it was, so ready_q alone
  // selects the bus. While nothing was shown, move mirrors stay. Both are full
  // copies, so the staging slots return their credit at the take.
  logic        ready_q;                 // seg_ready of the previous cycle
  logic        shown_q;                 // seg_valid of the previous cycle
  logic        stay_valid;
  logic        move_valid;
  logic        taken;                   // the segment shown last cycle has left
  logic        stay_from_move;
  logic        stay_enable;

  always_ff @(posedge sys_clk) begin
    ready_q <= seg_ready;
  end

  assign taken = ready_q & shown_q;
  assign in_ready = ~(shown_q & move_valid & ~ready_q);
  assign stay_from_move = taken & move_valid;
  assign stay_enable = stay_from_move | (take & (taken | ~stay_valid));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      shown_q <= 1'b0;
      stay_valid <= 1'b0;
      move_valid <= 1'b0;
    end else begin
      shown_q <= seg_valid;
      stay_valid <= (taken ? move_valid : stay_valid) | take;
      move_valid <= ~in_ready | take;
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pop_valid[port] = take & ~grant_close & grant[port];
      pop_lines_m1[port] = head_info[port].lines_m1;
    end
  end

  // SEGMENT ASSEMBLY
  header_t                               next_header;
  tag_t                                  grant_tag;
  logic [7:0]                            grant_close_channel;
  logic [3:0][127:0]                     next_data;

  always_comb begin
    grant_tag = '0;
    grant_close_channel = '0;
    next_header.port = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        grant_tag |= head_tag[port];
        grant_close_channel |= close_channel[port];
        next_header.port |= 2'(port);
      end
    end
    next_header.channel = grant_close ? grant_close_channel : grant_tag.channel;
    next_header.sop = grant_tag.sop & ~grant_close;
    next_header.eop = grant_tag.eop | grant_close;
    next_header.bytes = grant_close ? 7'd0 : grant_tag.bytes;
    next_header.err = grant_tag.err | grant_close;

    next_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
        if (head_select[slot][port]) begin
          next_data[0] |= head_line[port][slot];
        end
      end
      for (int slice = 1; slice < 4; slice++) begin
        for (int slot = 0; slot < TAIL_SLOTS; slot++) begin
          if (tail_select[slice][slot][port]) begin
            next_data[slice] |= tail_line[slice][port][slot];
          end
        end
      end
    end
  end

  // SEGMENT REGISTERS
  // The headers keep their reset because the flags are read while seg_valid is low.
  header_t                stay_header;
  header_t                move_header;
  logic [3:0][127:0]      stay_data;
  logic [3:0][127:0]      move_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_out
    logic stay_clk;
    logic move_clk;

    clock_gate u_stay_gate (
      .clk     (sys_clk),
      .enable  (stay_enable),
      .rst     (sys_rst),
      .scan_en (scan_en),
      .gclk    (stay_clk)
    );

    clock_gate u_move_gate (
      .clk     (sys_clk),
      .enable  (take),
      .rst     (sys_rst),
      .scan_en (scan_en),
      .gclk    (move_clk)
    );

    logic [127:0] stay_line;
    logic [127:0] move_line;

    always_ff @(posedge stay_clk) begin
      stay_line <= stay_from_move ? move_data[slice] : next_data[slice];
    end

    always_ff @(posedge move_clk) begin
      move_line <= next_data[slice];
    end

    assign stay_data[slice] = stay_line;
    assign move_data[slice] = move_line;

    if (slice == 0) begin : g_header
      header_t stay_flags;
      header_t move_flags;

      always_ff @(posedge stay_clk) begin
        if (sys_rst) begin
          stay_flags <= '0;
        end else begin
          stay_flags <= stay_from_move ? move_header : next_header;
        end
      end

      always_ff @(posedge move_clk) begin
        if (sys_rst) begin
          move_flags <= '0;
        end else begin
          move_flags <= next_header;
        end
      end

      assign stay_header = stay_flags;
      assign move_header = move_flags;
    end
  end

  // BUS
  header_t           out_header;
  logic [3:0][127:0] out_data;

  assign seg_valid = ready_q ? move_valid : stay_valid;
  assign out_header = ready_q ? move_header : stay_header;
  assign out_data = ready_q ? move_data : stay_data;

  assign seg_data = {out_data[0], out_data[1], out_data[2], out_data[3]};
  assign seg_port = out_header.port;
  assign seg_channel = out_header.channel;
  assign seg_sop = out_header.sop;
  assign seg_eop = out_header.eop;
  assign seg_bytes = out_header.bytes;
  assign seg_err = out_header.err;

endmodule
