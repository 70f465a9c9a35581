// Packs decoded payload words into 128-bit lines of the port buffer, region by region.
module burst_pack
  import spi4rx_pkg::*;
#(
  localparam int LINE_TAG_W = 10          // sop, eop, err, bytes[4:0], start macro[1:0]
) (
  input  logic                          rx_clk,
  input  logic                          rx_rst,
  input  logic                          rx_online,

  // DECODED WORDS
  input  logic [3:0]                    dec_ctl,
  input  logic [3:0]                    dec_data,
  input  logic [3:0][15:0]              dec_word,
  input  logic [3:0]                    dec_dip_err,

  // REGION CONFIGURATION
  input  logic [REGIONS-1:0][7:0]       region_base,
  input  logic [REGIONS-1:0][7:0]       region_size_m1,
  input  logic [REGIONS-1:0][7:0]       region_channel,
  input  logic [REGIONS-1:0]            region_enable,
  input  logic [REGIONS-1:0][PTR_W-1:0] rd_count_sync,

  // SRAM PAIR WRITES
  output logic [MACROS-1:0]             wr_en,
  output logic [MACROS-1:0][7:0]        wr_addr,
  output logic [MACROS-1:0][31:0]       wr_data,

  // TAG WRITES
  output logic [1:0]                    line_wr_en,
  output logic [1:0][7:0]               line_wr_addr,
  output logic [1:0][LINE_TAG_W-1:0]    line_wr_tag,
  output logic [1:0]                    line_wr_first,    // line opens a segment
  output logic [1:0]                    seg_wr_en,
  output logic [1:0][7:0]               seg_wr_addr,
  output logic [1:0][1:0]               seg_wr_len_m1,

  // COUNTS AND EVENTS
  output logic [REGIONS-1:0][PTR_W-1:0] wr_count,
  output logic [REGIONS-1:0][PTR_W-1:0] commit_count,
  output logic [REGIONS-1:0]            packet_open,
  output logic                          ev_dip4_err,
  output logic                          ev_abort,
  output logic                          ev_overflow,
  output logic                          ev_drop
);

  // SLOT FIELDS
  logic [3:0]              slot_pctl;
  logic [3:0][1:0]         slot_eops;
  logic [3:0]              slot_sop;
  logic [3:0][REGIONS-1:0] slot_match;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [REGIONS-1:0] hit;
      logic               taken;
      slot_pctl[slot] = dec_ctl[slot] && dec_word[slot][15];
      slot_eops[slot] = dec_word[slot][14:13];
      slot_sop[slot] = dec_word[slot][12];
      for (int region = 0; region < REGIONS; region++) begin
        hit[region] = region_enable[region] && region_channel[region] == dec_word[slot][11:4];
      end
      taken = 1'b0;
      for (int region = 0; region < REGIONS; region++) begin
        slot_match[slot][region] = hit[region] && !taken;
        taken = taken || hit[region];
      end
    end
  end

  // BURST TRACKING
  logic [REGIONS-1:0]      burst_region_q;        // region of the burst in progress, zero when none
  logic                    burst_on_q;            // last control word was a payload control word
  logic                    burst_had_data_q;
  logic [2:0]              burst_pos_q;           // position in the line of the next data word

  logic [3:0][REGIONS-1:0] end_region;
  logic [3:0][REGIONS-1:0] open_region;
  logic [3:0][REGIONS-1:0] data_region;
  logic [3:0]              end_had_data;
  logic [3:0][2:0]         slot_pos;
  logic [3:0]              unmatched;
  logic [REGIONS-1:0]      burst_region_next;
  logic                    burst_on_next;
  logic                    burst_had_data_next;
  logic [2:0]              burst_pos_next;

  always_comb begin
    logic [REGIONS-1:0] region_now;
    logic               on;
    logic               had_data;
    logic [2:0]         pos;
    region_now = burst_region_q;
    on = burst_on_q;
    had_data = burst_had_data_q;
    pos = burst_pos_q;
    for (int slot = 0; slot < 4; slot++) begin
      end_region[slot] = '0;
      open_region[slot] = '0;
      data_region[slot] = '0;
      end_had_data[slot] = 1'b0;
      unmatched[slot] = 1'b0;
      slot_pos[slot] = pos;
      if (dec_ctl[slot]) begin
        end_region[slot] = region_now;
        end_had_data[slot] = on && had_data;
        open_region[slot] = slot_pctl[slot] ? slot_match[slot] : '0;
        unmatched[slot] = slot_pctl[slot] && slot_match[slot] == '0;
        region_now = open_region[slot];
        on = slot_pctl[slot];
        had_data = 1'b0;
        pos = 3'd0;
      end else if (dec_data[slot]) begin
        data_region[slot] = region_now;
        had_data = 1'b1;
        pos = pos + 3'd1;
      end
    end
    burst_region_next = region_now;
    burst_on_next = on;
    burst_had_data_next = had_data;
    burst_pos_next = pos;
  end

  // REGION STATE
  logic [REGIONS-1:0][3:0]       start_ok;
  logic [REGIONS-1:0][3:0]       start_sop;
  logic [REGIONS-1:0][3:0]       alloc_first;        // allocated line opens a segment
  logic [REGIONS-1:0][3:0][7:0]  alloc_addr;
  logic [REGIONS-1:0][3:0]       end_err;
  logic [REGIONS-1:0][3:0]       term;
  logic [REGIONS-1:0][3:0]       close;
  logic [REGIONS-1:0][7:0]       seg_first_addr;
  logic [REGIONS-1:0][3:0][1:0]  close_len_m1;
  logic [REGIONS-1:0]            region_overflow;
  logic [REGIONS-1:0]            region_drop;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic             open_q;              // packet open
    logic             first_q;             // SOP seen, first line not started yet
    logic             err_q;               // sticky packet error
    logic             drop_q;              // rest of the packet is dropped after an overflow
    logic [PTR_W-1:0] wr_q;                // lines started
    logic [PTR_W-1:0] commit_q;
    logic [2:0]       open_lines_q;        // lines of the open segment, 0 to 4
    logic [7:0]       next_addr_q;         // address of the next line to start
    logic [7:0]       seg_addr_q;          // first line of the open segment

    logic             open_next;
    logic             first_next;
    logic             err_next;
    logic             drop_next;
    logic [1:0]       allocated;           // lines started in this cycle
    logic             committed;
    logic [1:0]       commit_point;        // lines started in this cycle before the last close
    logic [2:0]       open_lines_next;
    logic             seg_new;             // open segment begins in this cycle
    logic [1:0]       seg_index;
    logic [3:0][7:0]  line_addr;           // next_addr_q and the three lines after it
    logic [2:0]       room_q;              // room for one, two or three more lines
    logic [2:0]       room_next;
    logic [PTR_W-1:0] fill;
    logic [9:0]       spare;               // free lines before the reserved one, may be negative

    // The room flags are registered, so a line start sees the read count one cycle
    // late. That only delays a start and keeps the fill arithmetic off the slot chain.
    assign fill = wr_q - rd_count_sync[region];
    assign spare = {2'b00, region_size_m1[region]} - {1'b0, fill};

    always_comb begin
      for (int count = 0; count < 3; count++) begin
        room_next[count] = $signed(spare) > $signed(10'(count) + 10'(allocated));
      end
    end

    always_comb begin
      logic [7:0] addr;
      addr = next_addr_q;
      for (int step = 0; step < 4; step++) begin
        line_addr[step] = addr;
        addr = addr == 8'(region_base[region] + region_size_m1[region]) ? region_base[region] : addr + 8'd1;
      end
    end

    always_comb begin
      logic [3:0] room;

      room = {1'b0, room_q};
      open_next = open_q;
      first_next = first_q;
      err_next = err_q;
      drop_next = drop_q;
      allocated = 2'd0;
      committed = 1'b0;
      commit_point = 2'd0;
      open_lines_next = open_lines_q;
      seg_new = 1'b0;
      seg_index = 2'd0;
      region_overflow[region] = 1'b0;
      region_drop[region] = 1'b0;

      for (int slot = 0; slot < 4; slot++) begin
        start_ok[region][slot] = 1'b0;
        start_sop[region][slot] = first_next;
        alloc_first[region][slot] = open_lines_next == 3'd0;
        alloc_addr[region][slot] = line_addr[allocated];
        end_err[region][slot] = 1'b0;
        term[region][slot] = 1'b0;
        close[region][slot] = 1'b0;
        close_len_m1[region][slot] = 2'd3;

        if (dec_ctl[slot]) begin
          // end of this region's burst
          if (end_region[slot][region] && end_had_data[slot] && open_next) begin
            if (slot_eops[slot] != 2'b00) begin
              end_err[region][slot] = err_next || dec_dip_err[slot] || slot_eops[slot] == 2'b01;
              if (drop_next) begin
                term[region][slot] = 1'b1;
                if (open_lines_next == 3'd0) begin
                  seg_new = 1'b1;
                  seg_index = allocated;
                end
                allocated = allocated + 2'd1;
                open_lines_next = open_lines_next + 3'd1;
              end
              close[region][slot] = open_lines_next > 3'd1;
              close_len_m1[region][slot] = 2'(open_lines_next - 3'd1);
              committed = 1'b1;
              commit_point = allocated;
              open_lines_next = 3'd0;
              open_next = 1'b0;
              first_next = 1'b0;
              err_next = 1'b0;
              drop_next = 1'b0;
            end else if (open_lines_next == 3'd4) begin
              close[region][slot] = 1'b1;
              committed = 1'b1;
              commit_point = allocated;
              open_lines_next = 3'd0;
            end
          end

          if (dec_dip_err[slot]) begin
            err_next = err_next || open_next;
          end

          // start of a burst for this region
          if (open_region[slot][region]) begin
            if (slot_sop[slot]) begin
              if (open_next) begin
                err_next = 1'b1;
              end else begin
                open_next = 1'b1;
                first_next = 1'b1;
                err_next = dec_dip_err[slot];
                drop_next = 1'b0;
              end
            end else if (!open_next) begin
              region_drop[region] = 1'b1;
            end
          end
        end else if (dec_data[slot] && data_region[slot][region] && slot_pos[slot] == 3'd0) begin
          // line start
          if (open_next && !drop_next) begin
            // A full segment closes only now, once the word after its fourth line shows
            // that the packet goes on, so an EOP right after it marks that line instead.
            if (open_lines_next == 3'd4) begin
              close[region][slot] = 1'b1;
              committed = 1'b1;
              commit_point = allocated;
              open_lines_next = 3'd0;
            end
            alloc_first[region][slot] = open_lines_next == 3'd0;
            if (room[allocated]) begin
              start_ok[region][slot] = 1'b1;
              if (open_lines_next == 3'd0) begin
                seg_new = 1'b1;
                seg_index = allocated;
              end
              first_next = 1'b0;
              allocated = allocated + 2'd1;
              open_lines_next = open_lines_next + 3'd1;
            end else if (first_next) begin
              open_next = 1'b0;
              first_next = 1'b0;
              region_drop[region] = 1'b1;
            end else begin
              drop_next = 1'b1;
              err_next = 1'b1;
              region_overflow[region] = 1'b1;
            end
          end
        end
      end
    end

    always_ff @(posedge rx_clk) begin
      if (rx_rst || !rx_online) begin
        open_q <= 1'b0;
        first_q <= 1'b0;
        err_q <= 1'b0;
        drop_q <= 1'b0;
        wr_q <= '0;
        commit_q <= '0;
        open_lines_q <= 3'd0;
        for (int count = 0; count < 3; count++) begin
          room_q[count] <= region_size_m1[region] > 8'(count);
        end
        next_addr_q <= region_base[region];
        seg_addr_q <= region_base[region];
      end else begin
        open_q <= open_next;
        first_q <= first_next;
        err_q <= err_next;
        drop_q <= drop_next;
        wr_q <= wr_q + PTR_W'(allocated);
        if (committed) begin
          commit_q <= wr_q + PTR_W'(commit_point);
        end
        open_lines_q <= open_lines_next;
        room_q <= room_next;
        next_addr_q <= line_addr[allocated];
        if (seg_new) begin
          seg_addr_q <= line_addr[seg_index];
        end
      end
    end

    // A segment of two or more lines began in an earlier cycle, since a burst starts
    // at most one line per cycle, so its close takes the registered address.
    assign seg_first_addr[region] = seg_addr_q;
    assign wr_count[region] = wr_q;
    assign commit_count[region] = commit_q;
    assign packet_open[region] = open_q;
  end

  // SLOT COLUMNS
  logic [3:0]      slot_start_ok;
  logic [3:0]      slot_start_sop;
  logic [3:0]      slot_alloc_first;
  logic [3:0][7:0] slot_alloc_addr;
  logic [3:0]      slot_end_err;
  logic [3:0]      slot_term;
  logic [3:0]      slot_close;
  logic [3:0][1:0] slot_close_len_m1;

  // Each slot belongs to at most one region, so the columns are plain ORs.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [REGIONS-1:0] owner;
      owner = data_region[slot] | end_region[slot];
      slot_start_ok[slot] = 1'b0;
      slot_start_sop[slot] = 1'b0;
      slot_alloc_first[slot] = 1'b0;
      slot_alloc_addr[slot] = '0;
      slot_end_err[slot] = 1'b0;
      slot_term[slot] = 1'b0;
      slot_close[slot] = 1'b0;
      slot_close_len_m1[slot] = '0;
      for (int region = 0; region < REGIONS; region++) begin
        slot_start_ok[slot] |= start_ok[region][slot];
        slot_start_sop[slot] |= start_ok[region][slot] && start_sop[region][slot];
        slot_alloc_first[slot] |= owner[region] && alloc_first[region][slot];
        slot_alloc_addr[slot] |= owner[region] ? alloc_addr[region][slot] : 8'd0;
        slot_end_err[slot] |= end_err[region][slot];
        slot_term[slot] |= term[region][slot];
        slot_close[slot] |= close[region][slot];
        slot_close_len_m1[slot] |= close[region][slot] ? close_len_m1[region][slot] : 2'd0;
      end
    end
  end

  // SEGMENT PORTS
  // Closes take the two seg ports in slot order.
  logic [1:0][7:0] seg_port_addr;

  always_comb begin
    logic [3:0] later;
    logic       seen;
    seen = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      later[slot] = seen;
      seen = seen || slot_close[slot];
    end
    seg_port_addr = '0;
    for (int region = 0; region < REGIONS; region++) begin
      logic [1:0] hit;
      hit = '0;
      for (int slot = 0; slot < 4; slot++) begin
        hit[later[slot]] |= close[region][slot];
      end
      for (int port = 0; port < 2; port++) begin
        seg_port_addr[port] |= hit[port] ? seg_first_addr[region] : 8'd0;
      end
    end
  end

  // LINE STATE AND WRITE PORTS
  logic                        line_ok_q;        // line in progress was started
  logic [7:0]                  line_addr_q;
  logic                        line_sop_q;
  logic                        line_first_q;
  logic [1:0]                  line_start_q;     // macro of the line's first pair
  logic [1:0]                  macro_q;          // macro of the next pair write
  logic [15:0]                 half_q;           // last word of the previous cycle

  logic                        line_ok_next;
  logic [7:0]                  line_addr_next;
  logic                        line_sop_next;
  logic                        line_first_next;
  logic [1:0]                  line_start_next;
  logic [1:0]                  macro_next;
  logic [MACROS-1:0]           pair_en;
  logic [MACROS-1:0][7:0]      pair_addr;
  logic [MACROS-1:0][31:0]     pair_data;
  logic [1:0]                  entry_en;
  logic [1:0][7:0]             entry_addr;
  logic [1:0][LINE_TAG_W-1:0]  entry_tag;
  logic [1:0]                  entry_first;
  logic [1:0]                  seg_en;
  logic [1:0][7:0]             seg_addr;
  logic [1:0][1:0]             seg_len_m1;
  logic                        abort_seen;

  always_comb begin
    logic                  ok;
    logic [7:0]            addr;
    logic                  sop;
    logic                  first;
    logic [1:0]            start;
    logic [1:0]            macro;
    logic                  entry_port;
    logic                  seg_port;
    logic [15:0]           previous;
    logic                  pair;
    logic                  emit;
    logic [LINE_TAG_W-1:0] tag;
    logic                  eop;
    logic [4:0]            bytes;
    logic [7:0]            emit_addr;
    logic                  emit_first;

    ok = line_ok_q;
    addr = line_addr_q;
    sop = line_sop_q;
    first = line_first_q;
    start = line_start_q;
    macro = macro_q;
    entry_port = 1'b0;
    seg_port = 1'b0;
    pair_en = '0;
    pair_addr = '0;
    pair_data = '0;
    entry_en = '0;
    entry_addr = '0;
    entry_tag = '0;
    entry_first = '0;
    seg_en = '0;
    seg_addr = '0;
    seg_len_m1 = '0;
    abort_seen = 1'b0;

    for (int slot = 0; slot < 4; slot++) begin
      previous = slot == 0 ? half_q : dec_word[slot - 1];
      pair = 1'b0;
      emit = 1'b0;
      tag = '0;
      emit_addr = addr;
      emit_first = first;
      eop = slot_eops[slot] != 2'b00;
      bytes = slot_pos[slot] == 3'd0 ? 5'd16 : {1'b0, slot_pos[slot], 1'b0} - 5'(slot_eops[slot] == 2'b11);

      if (dec_ctl[slot]) begin
        abort_seen = abort_seen || (end_had_data[slot] && slot_eops[slot] == 2'b01);
        if (end_had_data[slot] && ok) begin
          // The last pair is written whole when the burst ends inside it.
          pair = slot_pos[slot][0];
          emit = slot_pos[slot] != 3'd0 || slot > 0 || eop;
          tag = {sop, eop, eop && slot_end_err[slot], bytes, start};
        end else if (slot_term[slot]) begin
          emit = 1'b1;
          emit_addr = slot_alloc_addr[slot];
          emit_first = slot_alloc_first[slot];
          tag = {1'b0, 1'b1, slot_end_err[slot], 5'd0, 2'd0};
        end
        ok = 1'b0;
      end else if (dec_data[slot]) begin
        if (slot_pos[slot] == 3'd0) begin
          ok = slot_start_ok[slot];
          addr = slot_alloc_addr[slot];
          sop = slot_start_sop[slot];
          first = slot_alloc_first[slot];
          start = macro;
          emit_addr = addr;
          emit_first = first;
        end
        pair = ok && slot_pos[slot][0];
        // A full line waits one slot when a control word follows in this cycle, so
        // that an EOP there is written with it.
        emit = ok && slot_pos[slot] == 3'd7 && !(slot < 3 && dec_ctl[slot + 1]);
        tag = {sop, 1'b0, 1'b0, 5'd16, start};
      end

      if (pair) begin
        pair_en[macro] = 1'b1;
        pair_addr[macro] = addr;
        pair_data[macro] = {previous, dec_word[slot]};
        macro = macro + 2'd1;
      end

      if (emit) begin
        entry_en[entry_port] = 1'b1;
        entry_addr[entry_port] = emit_addr;
        entry_tag[entry_port] = tag;
        entry_first[entry_port] = emit_first;
        entry_port = 1'b1;
      end

      if (slot_close[slot]) begin
        seg_en[seg_port] = 1'b1;
        seg_addr[seg_port] = seg_port_addr[seg_port];
        seg_len_m1[seg_port] = slot_close_len_m1[slot];
        seg_port = 1'b1;
      end
    end

    line_ok_next = ok;
    line_addr_next = addr;
    line_sop_next = sop;
    line_first_next = first;
    line_start_next = start;
    macro_next = macro;
  end

  // REGISTERS
  always_ff @(posedge rx_clk) begin
    if (rx_rst || !rx_online) begin
      burst_region_q <= '0;
      burst_on_q <= 1'b0;
      burst_had_data_q <= 1'b0;
      burst_pos_q <= 3'd0;
      line_ok_q <= 1'b0;
      macro_q <= 2'd0;
      wr_en <= '0;
      line_wr_en <= '0;
      seg_wr_en <= '0;
      ev_dip4_err <= 1'b0;
      ev_abort <= 1'b0;
      ev_overflow <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      burst_region_q <= burst_region_next;
      burst_on_q <= burst_on_next;
      burst_had_data_q <= burst_had_data_next;
      burst_pos_q <= burst_pos_next;
      line_ok_q <= line_ok_next;
      macro_q <= macro_next;
      wr_en <= pair_en;
      line_wr_en <= entry_en;
      seg_wr_en <= seg_en;
      ev_dip4_err <= |dec_dip_err;
      ev_abort <= abort_seen;
      ev_overflow <= |region_overflow;
      ev_drop <= |region_drop || |unmatched;
    end
  end

  always_ff @(posedge rx_clk) begin
    half_q <= dec_word[3];
    line_addr_q <= line_addr_next;
    line_sop_q <= line_sop_next;
    line_first_q <= line_first_next;
    line_start_q <= line_start_next;
    wr_addr <= pair_addr;
    wr_data <= pair_data;
    line_wr_addr <= entry_addr;
    line_wr_tag <= entry_tag;
    line_wr_first <= entry_first;
    seg_wr_addr <= seg_addr;
    seg_wr_len_m1 <= seg_len_m1;
  end

endmodule
