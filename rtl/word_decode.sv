// Rebuilds four SPI-4.2 words per receive cycle from the aligned lanes and checks DIP-4.
module word_decode
  import spi4rx_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst,
  input  logic [16:0][3:0]      lane_bits,
  input  logic                  aligned,
  input  logic [REGIONS-1:0][7:0] region_channel,
  input  logic [REGIONS-1:0]    region_enable,
  output logic [3:0]            dec_ctl,       // control word
  output logic [3:0]            dec_data,      // payload data word
  output logic [3:0][15:0]      dec_word,
  output logic [3:0]            dec_dip_err,   // on control words only
  output logic [3:0]            dec_hit,       // an enabled region serves the channel field
  output logic [3:0][$clog2(REGIONS)-1:0] dec_region  // lowest such region
);

  localparam logic [15:0] TRAINING_CTL = 16'h0FFF;

  logic [3:0][15:0] word;
  logic [3:0]       ctl;
  logic [3:0][3:0]  word_fold;
  logic             payload_next;
  logic [3:0]       data_next;
  logic [3:0]       dip_err_next;
  logic [3:0]       parity_next;
  logic             payload_q;                 // last control word was a payload control word
  logic [3:0]       parity_q;                  // DIP-4 accumulator folded to four bits

  // WORD ASSEMBLY
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 16; lane++) begin
        word[slot][lane] = lane_bits[lane][slot];
      end
      ctl[slot] = lane_bits[16][slot];
    end
  end

  // Only the four-bit fold of the accumulator is kept. Folding commutes with the
  // one-bit rotation (it becomes a one-bit rotation of the fold), so the check is exact.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [15:0] covered;
      covered = ctl[slot] ? {word[slot][15:4], 4'hF} : word[slot];
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        word_fold[slot][bit_index] = covered[bit_index] ^ covered[bit_index + 4] ^ covered[bit_index + 8] ^ covered[bit_index + 12];
      end
    end
  end

  // DIP-4 CHAIN
  always_comb begin
    logic       payload;
    logic [3:0] parity;
    logic [3:0] check;
    payload = payload_q;
    parity = parity_q;
    for (int slot = 0; slot < 4; slot++) begin
      check = {parity[2:0], parity[3]} ^ word_fold[slot];
      data_next[slot] = !ctl[slot] && payload;
      dip_err_next[slot] = ctl[slot] && word[slot] != TRAINING_CTL && check != word[slot][3:0];
      if (ctl[slot]) begin
        parity = 4'h0;
        payload = word[slot][15];
      end else if (payload) begin
        parity = check;
      end
    end
    payload_next = payload;
    parity_next = parity;
  end

  // CHANNEL LOOKUP
  // The channel field is matched against the regions here, so that burst packing
  // gets the region one cycle later with the word. The carve changes only while
  // the port is offline.
  logic [3:0]                    hit;
  logic [3:0][$clog2(REGIONS)-1:0] region_of;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = 1'b0;
      region_of[slot] = '0;
      for (int region = REGIONS - 1; region >= 0; region--) begin
        if (region_enable[region] && region_channel[region] == word[slot][11:4]) begin
          hit[slot] = 1'b1;
          region_of[slot] = ($clog2(REGIONS))'(region);
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge rx_clk) begin
    if (rx_rst || !aligned) begin
      payload_q <= 1'b0;
      parity_q <= 4'h0;
      dec_ctl <= 4'h0;
      dec_data <= 4'h0;
      dec_dip_err <= 4'h0;
    end else begin
      payload_q <= payload_next;
      parity_q <= parity_next;
      dec_ctl <= ctl;
      dec_data <= data_next;
      dec_dip_err <= dip_err_next;
    end
  end

  always_ff @(posedge rx_clk) begin
    dec_word <= word;
    dec_hit <= hit;
    dec_region <= region_of;
  end

endmodule
