// Behavioural stand-in for the port partition, serving the register, read and status buses from loaded segments.
package standin_pkg;

  typedef struct {
    int region;
    int lines;
    int last_bytes;
    bit sop;
    bit eop;
    bit err;
    int tag;
  } segment_t;

  function automatic logic [127:0] line_pattern(int tag, int line);
    logic [31:0] word;
    word = {tag[23:0], 6'h2a, line[1:0]};
    return {word, ~word, word ^ 32'h5a5a_0f0f, word + 32'h0101_0101};
  endfunction

  function automatic logic [7:0] region_channel(int port, int region);
    return 8'(16 * port + region + 8'h40);
  endfunction

endpackage

module spi4rx_port
  import standin_pkg::*;
(
  input  logic          rx_clk,
  input  logic          rx_rst_n,
  input  logic [543:0]  rx_sample,
  output logic [7:0]    rx_stat,
  input  logic          sys_clk,
  input  logic          sys_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_strb,
  output logic          reg_ack,
  output logic          reg_slverr,
  output logic [31:0]   reg_rdata,
  input  logic          rd_req,
  input  logic [3:0]    rd_region,
  output logic          rd_ready,
  output logic          rd_valid,
  output logic [127:0]  rd_data,
  output logic          rd_first,
  output logic          rd_last,
  output logic [4:0]    rd_bytes,
  output logic          rd_sop,
  output logic          rd_eop,
  output logic          rd_err,
  output logic [7:0]    rd_channel,
  output logic          sts_online,
  output logic [15:0]   sts_seg_ready,
  output logic          sts_lock,
  output logic          sts_alarm
);

  // SETTINGS FROM THE TESTBENCH
  int       index = 0;               // port number, used for channels and the status word
  bit       online_cmd = 1'b0;
  int       ready_gap = 2;           // cycles rd_ready stays low after an accepted request
  int       start_latency = 2;       // cycles from acceptance to the first line
  int       accepted_count = 0;

  segment_t store[16][$];

  task automatic set_index(int value);
    index = value;
  endtask

  task automatic set_online(bit value);
    online_cmd = value;
  endtask

  task automatic set_timing(int gap, int latency);
    ready_gap = gap;
    start_latency = latency;
  endtask

  task automatic add_segment(segment_t segment);
    store[segment.region].push_back(segment);
  endtask

  function automatic int stored_count();
    int total;
    total = 0;
    for (int region = 0; region < 16; region++) begin
      total += store[region].size();
    end
    return total;
  endfunction

  assign rx_stat = 8'hff;
  assign scan_out = 6'd0;
  assign sts_lock = 1'b1;
  assign sts_alarm = 1'b0;

  // RESET
  logic rst_stage;
  logic rst;

  always_ff @(posedge sys_clk) begin
    rst_stage <= ~sys_rst_n;
    rst <= rst_stage | ~sys_rst_n;
  end

  // READ PORT
  typedef struct {
    segment_t segment;
    longint   start;
  } request_t;

  request_t pending[$];
  longint   cycle = 0;
  int       busy = 0;
  int       line = 0;

  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
    if (rst || !online_cmd) begin
      pending.delete();
      if (!rst) begin
        for (int region = 0; region < 16; region++) begin
          store[region].delete();
        end
      end
      busy <= 0;
      line <= 0;
      sts_online <= 1'b0;
      sts_seg_ready <= 16'd0;
      rd_ready <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= 128'd0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_bytes <= 5'd0;
      rd_sop <= 1'b0;
      rd_eop <= 1'b0;
      rd_err <= 1'b0;
      rd_channel <= 8'd0;
    end else begin
      automatic int next_busy = busy;
      automatic int next_line = line;
      automatic logic [15:0] ready_bits;

      sts_online <= 1'b1;

      // Accept
      // rd_ready falls here only after an accepted request, so a request
      // against a low rd_ready is a protocol error while online.
      if (rd_req && sts_online && !rd_ready) begin
        $error("standin %0d: rd_req while rd_ready is low", index);
      end
      if (rd_req && rd_ready) begin
        if (store[rd_region].size() == 0 || !sts_seg_ready[rd_region]) begin
          $error("standin %0d: request for region %0d with no ready segment", index, rd_region);
        end else begin
          // A request taken while lines are still going out follows them with no gap.
          pending.push_back('{segment: store[rd_region].pop_front(),
                              start: pending.size() > 0 ? cycle : cycle + longint'(start_latency)});
          accepted_count <= accepted_count + 1;
          next_busy = ready_gap;
        end
      end else if (next_busy > 0) begin
        next_busy = next_busy - 1;
      end

      // Return lines back to back
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      if (pending.size() > 0 && pending[0].start <= cycle) begin
        automatic segment_t segment = pending[0].segment;
        automatic bit last = (line == segment.lines - 1);
        rd_valid <= 1'b1;
        rd_data <= line_pattern(segment.tag, line);
        rd_first <= (line == 0);
        rd_last <= last;
        rd_bytes <= last ? 5'(segment.last_bytes) : 5'd16;
        rd_sop <= (line == 0) && segment.sop;
        rd_eop <= last && segment.eop;
        rd_err <= last && segment.err;
        rd_channel <= region_channel(index, segment.region);
        if (last) begin
          void'(pending.pop_front());
          next_line = 0;
        end else begin
          next_line = line + 1;
        end
      end

      for (int region = 0; region < 16; region++) begin
        ready_bits[region] = store[region].size() > 0;
      end
      if (next_busy == 0) begin
        sts_seg_ready <= ready_bits;
      end
      rd_ready <= (next_busy == 0) && (pending.size() < 2);
      busy <= next_busy;
      line <= next_line;
    end
  end

  // REGISTER BUS
  logic [31:0] regs[256];
  logic        req_q;
  int          reg_wait;
  bit          reg_busy;

  function automatic bit mapped(logic [7:0] addr);
    return addr <= 8'h04 || (addr >= 8'h10 && addr <= 8'h30);
  endfunction

  always @(posedge sys_clk) begin
    if (rst) begin
      for (int word = 0; word < 256; word++) begin
        regs[word] <= 32'd0;
      end
      regs[4] <= 32'h0000_0B0D;
      for (int region = 0; region < 16; region++) begin
        regs[16 + region] <= {1'b1, 7'd0, 8'(region), 8'd15, 8'(16 * region)};
      end
      req_q <= 1'b0;
      reg_wait <= 0;
      reg_busy <= 1'b0;
      reg_ack <= 1'b0;
      reg_slverr <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      req_q <= reg_req;
      if (reg_req && !req_q) begin
        if (reg_busy || reg_ack) begin
          $error("standin %0d: reg_req rose during a handshake", index);
        end
        reg_busy <= 1'b1;
        reg_wait <= 1 + $urandom_range(0, 3);
      end else if (reg_busy && reg_wait > 1) begin
        reg_wait <= reg_wait - 1;
      end else if (reg_busy) begin
        automatic logic [31:0] merged = regs[reg_addr];
        reg_busy <= 1'b0;
        reg_ack <= 1'b1;
        reg_slverr <= 1'b0;
        reg_rdata <= 32'd0;
        for (int lane = 0; lane < 4; lane++) begin
          if (reg_strb[lane]) begin
            merged[8 * lane +: 8] = reg_wdata[8 * lane +: 8];
          end
        end
        if (!mapped(reg_addr)) begin
          reg_slverr <= 1'b1;
        end else if (reg_write) begin
          if (reg_addr >= 8'h10 && reg_addr <= 8'h1f && regs[0][0]) begin
            reg_slverr <= 1'b1;
          end else if (reg_addr == 8'h01) begin
            // status is read-only
          end else begin
            regs[reg_addr] <= merged;
          end
        end else if (reg_addr == 8'h01) begin
          reg_rdata <= {8'h5a, 22'd0, 2'(index)};
        end else begin
          reg_rdata <= regs[reg_addr];
        end
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
