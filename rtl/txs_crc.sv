// ============================================================================
// txs_crc.sv -- CRC-32 over aligned payload beats
// ============================================================================

module txs_crc (
  input  logic         clk,
  input  logic         rst,

  // aligned beats as written to staging
  input  logic         beat_fire,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_last,

  // one CRC per packet, in packet order
  output logic         crc_pulse,
  output logic [31:0]  crc_value,

  output logic         crc_idle
);

  // ==========================================================================
  // Matrices
  // ==========================================================================

  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  function automatic logic [31:0] zero_step(input logic [31:0] state);
    zero_step = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
  endfunction

  // Row o holds the data bits of a block that feed state bit o, for a zero
  // state before the block. Data bit p is bit p % 8 of byte p / 8.
  function automatic logic [31:0][511:0] data_matrix(input int bytes);
    logic [511:0] row;
    logic [31:0]  column;
    for (int o = 0; o < 32; o++) begin
      row = '0;
      column = POLY;
      for (int p = 8 * bytes - 1; p >= 0; p--) begin
        row[p] = column[o];
        column = zero_step(column);
      end
      data_matrix[o] = row;
    end
  endfunction

  // The low state bits act exactly like data bits XORed into the block, and
  // the bits beyond the block only shift down.
  function automatic logic [31:0][31:0] advance_matrix(input int bytes);
    logic [31:0] column;
    for (int o = 0; o < 32; o++) begin
      for (int i = 8 * bytes; i < 32; i++)
        advance_matrix[o][i] = (i == o + 8 * bytes);
    end
    column = POLY;
    for (int i = 8 * bytes - 1; i >= 0; i--) begin
      if (i < 32) begin
        for (int o = 0; o < 32; o++)
          advance_matrix[o][i] = column[o];
      end
      column = zero_step(column);
    end
  endfunction

  function automatic logic [31:0] advance(input logic [31:0][31:0] matrix, input logic [31:0] state);
    for (int o = 0; o < 32; o++)
      advance[o] = ^(matrix[o] & state);
  endfunction

  function automatic logic [31:0] fold(input logic [31:0][511:0] matrix, input logic [511:0] data);
    for (int o = 0; o < 32; o++)
      fold[o] = ^(matrix[o] & data);
  endfunction

  localparam logic [31:0][511:0] DATA32 = data_matrix(32);
  localparam logic [31:0][511:0] DATA16 = data_matrix(16);
  localparam logic [31:0][511:0] DATA8  = data_matrix(8);

  localparam logic [31:0][31:0] ADVANCE1  = advance_matrix(1);
  localparam logic [31:0][31:0] ADVANCE2  = advance_matrix(2);
  localparam logic [31:0][31:0] ADVANCE3  = advance_matrix(3);
  localparam logic [31:0][31:0] ADVANCE4  = advance_matrix(4);
  localparam logic [31:0][31:0] ADVANCE5  = advance_matrix(5);
  localparam logic [31:0][31:0] ADVANCE6  = advance_matrix(6);
  localparam logic [31:0][31:0] ADVANCE7  = advance_matrix(7);
  localparam logic [31:0][31:0] ADVANCE8  = advance_matrix(8);
  localparam logic [31:0][31:0] ADVANCE16 = advance_matrix(16);
  localparam logic [31:0][31:0] ADVANCE24 = advance_matrix(24);
  localparam logic [31:0][31:0] ADVANCE32 = advance_matrix(32);
  localparam logic [31:0][31:0] ADVANCE64 = advance_matrix(64);

  // ==========================================================================
  // Data term, partial sums
  // ==========================================================================

  // Each half of the beat is folded through the 32-byte matrix in four
  // groups of 64 bits. The low half alone is the tail's 32-byte term. The
  // groups fold straight from the aligner's output register, so that the
  // CRC is known by the time the packet's body can start.
  logic [3:0][31:0] low_group;
  logic [3:0][31:0] high_group;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int o = 0; o < 32; o++) begin
        low_group[g][o]  = ^(beat_data[64*g +: 64] & DATA32[o][64*g +: 64]);
        high_group[g][o] = ^(beat_data[256 + 64*g +: 64] & DATA32[o][64*g +: 64]);
      end
    end
  end

  logic             in_packet;
  logic             part_valid;
  logic             part_first;
  logic             part_last;
  logic [6:0]       part_bytes;
  logic [3:0][31:0] part_low;
  logic [3:0][31:0] part_high;
  logic [255:0]     part_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet  <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      part_valid <= beat_fire;
      if (beat_fire)
        in_packet <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      part_first <= !in_packet;
      part_last  <= beat_last;
      part_bytes <= beat_bytes;
      part_low   <= low_group;
      part_high  <= high_group;
      part_half  <= beat_bytes[5] ? beat_data[511:256] : beat_data[255:0];
    end
  end

  // ==========================================================================
  // Data term, sums
  // ==========================================================================

  logic [31:0] low_term;
  logic [31:0] high_term;

  assign low_term  = part_low[0] ^ part_low[1] ^ part_low[2] ^ part_low[3];
  assign high_term = part_high[0] ^ part_high[1] ^ part_high[2] ^ part_high[3];

  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [6:0]   sum_bytes;
  logic [31:0]  sum_term64;
  logic [31:0]  sum_term32;
  logic [31:0]  sum_term16;
  logic [127:0] sum_quarter;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      sum_first   <= part_first;
      sum_last    <= part_last;
      sum_bytes   <= part_bytes;
      sum_term64  <= advance(ADVANCE32, low_term) ^ high_term;
      sum_term32  <= low_term;
      sum_term16  <= fold(DATA16, {384'b0, part_half[127:0]});
      sum_quarter <= part_bytes[4] ? part_half[255:128] : part_half[127:0];
    end
  end

  // ==========================================================================
  // State loop, 64 and 32 byte steps
  // ==========================================================================

  logic [31:0] crc_state;
  logic [31:0] state_before;
  logic [31:0] state_after64;
  logic [31:0] state_after32;

  assign state_before  = sum_first ? INITIAL : crc_state;
  assign state_after64 = advance(ADVANCE64, state_before) ^ sum_term64;
  assign state_after32 = advance(ADVANCE32, state_before) ^ sum_term32;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_last)
      crc_state <= state_after64;
  end

  // ==========================================================================
  // Last beat, 16 and 8 byte steps
  // ==========================================================================

  // The 16 and 8 byte chunks are combined into one data term, so that the
  // state sees a single step of 0, 8, 16 or 24 bytes.
  logic [31:0] term8;
  logic [31:0] term16_8;

  assign term8 = fold(DATA8, {448'b0, sum_quarter[63:0]});

  always_comb begin
    case (sum_bytes[4:3])
      2'b11:   term16_8 = advance(ADVANCE8, sum_term16) ^ term8;
      2'b10:   term16_8 = sum_term16;
      2'b01:   term16_8 = term8;
      default: term16_8 = '0;
    endcase
  end

  logic        tail1_valid;
  logic [4:0]  tail1_bytes;
  logic [31:0] tail1_state;
  logic [31:0] tail1_term;
  logic [63:0] tail1_eighth;

  always_ff @(posedge clk) begin
    if (rst)
      tail1_valid <= 1'b0;
    else
      tail1_valid <= sum_valid && sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      tail1_bytes  <= sum_bytes[4:0];
      tail1_term   <= term16_8;
      tail1_eighth <= sum_bytes[3] ? sum_quarter[127:64] : sum_quarter[63:0];
      if (sum_bytes[6])
        tail1_state <= state_after64;
      else if (sum_bytes[5])
        tail1_state <= state_after32;
      else
        tail1_state <= state_before;
    end
  end

  logic [31:0] tail1_advanced;

  always_comb begin
    case (tail1_bytes[4:3])
      2'b11:   tail1_advanced = advance(ADVANCE24, tail1_state);
      2'b10:   tail1_advanced = advance(ADVANCE16, tail1_state);
      2'b01:   tail1_advanced = advance(ADVANCE8, tail1_state);
      default: tail1_advanced = tail1_state;
    endcase
  end

  // ==========================================================================
  // Last beat, 4, 2 and 1 byte steps
  // ==========================================================================

  // The last 0 to 7 bytes are moved to the top of an 8-byte block behind
  // leading zeros, which leave a zero state unchanged.
  logic [63:0] tail1_padded;

  assign tail1_padded = tail1_eighth << (7'd64 - {1'b0, tail1_bytes[2:0], 3'b000});

  logic        tail2_valid;
  logic [2:0]  tail2_bytes;
  logic [31:0] tail2_state;
  logic [31:0] tail2_term;

  always_ff @(posedge clk) begin
    if (rst)
      tail2_valid <= 1'b0;
    else
      tail2_valid <= tail1_valid;
  end

  always_ff @(posedge clk) begin
    if (tail1_valid) begin
      tail2_bytes <= tail1_bytes[2:0];
      tail2_state <= tail1_advanced ^ tail1_term;
      tail2_term  <= fold(DATA8, {448'b0, tail1_padded});
    end
  end

  logic [31:0] tail2_advanced;

  always_comb begin
    case (tail2_bytes)
      3'd7:    tail2_advanced = advance(ADVANCE7, tail2_state);
      3'd6:    tail2_advanced = advance(ADVANCE6, tail2_state);
      3'd5:    tail2_advanced = advance(ADVANCE5, tail2_state);
      3'd4:    tail2_advanced = advance(ADVANCE4, tail2_state);
      3'd3:    tail2_advanced = advance(ADVANCE3, tail2_state);
      3'd2:    tail2_advanced = advance(ADVANCE2, tail2_state);
      3'd1:    tail2_advanced = advance(ADVANCE1, tail2_state);
      default: tail2_advanced = tail2_state;
    endcase
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      crc_pulse <= 1'b0;
    else
      crc_pulse <= tail2_valid;
  end

  always_ff @(posedge clk) begin
    if (tail2_valid)
      crc_value <= ~(tail2_advanced ^ tail2_term);
  end

  assign crc_idle = !(in_packet || part_valid || sum_valid || tail1_valid || tail2_valid || crc_pulse);

endmodule
