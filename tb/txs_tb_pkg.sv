// ============================================================================
// txs_tb_pkg.sv -- testbench constants, memory contents and pick rule
// ============================================================================

package txs_tb_pkg;

  localparam int NUM_PATHS = 6;

  // Case file sizes
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_PACKETS  = 4096;
  localparam int MAX_SEGMENTS = 16384;
  localparam int CASE_MAGIC   = 'hCA5E11;

  // Registers
  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] PKT_COUNT  = 12'h00C;
  localparam logic [11:0] REC_SEL    = 12'h020;
  localparam logic [11:0] REC_SEQ    = 12'h024;
  localparam logic [11:0] REC_INFO   = 12'h028;
  localparam logic [11:0] REC_FLAGS  = 12'h02C;
  localparam logic [11:0] REC_CMD    = 12'h030;
  localparam logic [11:0] QUEUE_BUSY = 12'h400;

  // Case commands
  localparam int OP_END        = 'h00;
  localparam int OP_WR         = 'h01;
  localparam int OP_WR_SYNC    = 'h02;
  localparam int OP_FB         = 'h03;
  localparam int OP_FB_SYNC    = 'h04;
  localparam int OP_APBW       = 'h05;
  localparam int OP_APBR       = 'h06;
  localparam int OP_WAIT       = 'h07;
  localparam int OP_DRAIN      = 'h08;
  localparam int OP_SET        = 'h09;
  localparam int OP_RATE       = 'h0A;
  localparam int OP_CORE_RESET = 'h0B;
  localparam int OP_APB_RESET  = 'h0C;
  localparam int OP_REWRITE    = 'h0D;
  localparam int OP_READBACK   = 'h0E;
  localparam int OP_COUNTS     = 'h0F;
  localparam int OP_NOTE       = 'h10;
  localparam int OP_READ_RACE  = 'h11;
  localparam int OP_DMA_IDLE   = 'h12;
  localparam int OP_POLL       = 'h13;
  localparam int OP_TURN       = 'h14;
  localparam int OP_WR_REPEAT  = 'h15;

  // Settings
  localparam int SET_RTT       = 1;
  localparam int SET_PKT_READY = 2;
  localparam int SET_DMA_READY = 3;
  localparam int SET_PLD_VALID = 4;
  localparam int SET_AUTO_FB   = 5;
  localparam int SET_PKT_GAP   = 6;
  localparam int SET_WR_WATCH  = 7;
  localparam int SET_DMA_KEEP  = 8;
  localparam int SET_DMA_FAULT = 9;

  // Returns of one request with a wrong beat count
  localparam int FAULT_NONE  = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_LONG  = 2;

  // Rate measurements
  localparam int RATE_FIGURE    = 0;
  localparam int RATE_LIMIT     = 1;
  localparam int RATE_REFERENCE = 2;
  localparam int RATE_COMPARE   = 3;

  // A record as the path banks hold it, with a written flag on top
  typedef logic [58:0] record_t;
  typedef record_t [NUM_PATHS-1:0] records_t;

  localparam int REC_WRITTEN = 58;
  localparam int REC_LAST    = 57;
  localparam int REC_ELIGIBLE = 56;

  // Byte at a DMA address, the same function as in the reference model
  function automatic logic [7:0] memory_byte(logic [47:0] address);
    logic [7:0] total;
    total = address[7:0];
    total = total + 8'h3B * address[15:8];
    total = total + 8'h65 * address[23:16];
    total = total + 8'h9D * address[31:24];
    total = total + 8'hC7 * address[39:32];
    total = total + 8'hE5 * address[47:40];
    return total;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // Least-congested eligible path, ties after the last choice; -1 if none
  function automatic int pick_path(records_t records);
    int lowest;
    int last;
    lowest = -1;
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (records[path][REC_WRITTEN] && records[path][REC_ELIGIBLE]) begin
        if (lowest < 0 || int'(records[path][55:40]) < lowest) begin
          lowest = int'(records[path][55:40]);
        end
      end
    end
    if (lowest < 0) begin
      return -1;
    end
    last = NUM_PATHS - 1;
    for (int path = NUM_PATHS - 1; path >= 0; path--) begin
      if (records[path][REC_LAST]) begin
        last = path;
      end
    end
    for (int step = 1; step <= NUM_PATHS; step++) begin
      int path;
      path = (last + step) % NUM_PATHS;
      if (records[path][REC_WRITTEN] && records[path][REC_ELIGIBLE] && int'(records[path][55:40]) == lowest) begin
        return path;
      end
    end
    return -1;
  endfunction

  // Records after a packet takes a path
  function automatic records_t assign_path(records_t records, int chosen);
    records_t result;
    result = records;
    result[chosen][23:0] = records[chosen][23:0] + 24'd1;
    for (int path = 0; path < NUM_PATHS; path++) begin
      result[path][REC_LAST] = (path == chosen);
    end
    return result;
  endfunction

  // pld_ beats that return a DMA request
  function automatic int request_beats(logic [47:0] address, logic [15:0] length);
    return (int'(address[5:0]) + int'(length) + 63) / 64;
  endfunction

  // Small generator shared by the bench models
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
