// ============================================================================
// txs_cfg.sv -- configuration registers, counters and record commands
// ============================================================================

module txs_cfg #(
  parameter int NUM_PATHS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // register accesses from the APB crossing
  input  logic         creq_pulse,
  input  logic         creq_write,
  input  logic [11:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         cack_pulse,
  output logic [31:0]  cack_rdata,
  output logic         cack_slverr,

  // configuration
  output logic         cfg_enable,
  output logic [2:0]   cfg_mtu_sel,

  // events and status
  input  logic         park_pulse,
  input  logic         pkt_pulse,
  input  logic         drop_pulse,
  input  logic         idle,
  input  logic         return_error,

  // queue status
  output logic [7:0]   busy_queue,
  input  logic         queue_busy,

  // record commands
  output logic         rec_valid,
  output logic         rec_write,
  output logic [7:0]   rec_dest,
  output logic [3:0]   rec_path,
  output logic [23:0]  rec_seq,
  output logic [15:0]  rec_entropy,
  output logic [15:0]  rec_score,
  output logic         rec_eligible,
  output logic         rec_last,
  input  logic         rec_done_pulse,
  input  logic [23:0]  rec_rd_seq,
  input  logic [15:0]  rec_rd_entropy,
  input  logic [15:0]  rec_rd_score,
  input  logic         rec_rd_eligible,
  input  logic         rec_rd_last
);

  // Register words, byte offset divided by 4
  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_PARK_COUNT = 10'h002;
  localparam logic [9:0] WORD_PKT_COUNT  = 10'h003;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h004;
  localparam logic [9:0] WORD_PARAMS     = 10'h005;
  localparam logic [9:0] WORD_REC_SEL    = 10'h008;
  localparam logic [9:0] WORD_REC_SEQ    = 10'h009;
  localparam logic [9:0] WORD_REC_INFO   = 10'h00A;
  localparam logic [9:0] WORD_REC_FLAGS  = 10'h00B;
  localparam logic [9:0] WORD_REC_CMD    = 10'h00C;
  localparam logic [1:0] PAGE_BUSY       = 2'b01;

  localparam logic [2:0] MTU_SEL_RESET   = 3'd4;
  localparam logic [2:0] MTU_SEL_LARGEST = 3'd4;
  localparam logic [1:0] COMMAND_WRITE   = 2'd1;
  localparam logic [1:0] COMMAND_READ    = 2'd2;
  localparam logic [3:0] PATH_LIMIT      = 4'(NUM_PATHS);

  logic [9:0]  word;
  logic        aligned;
  logic        write_ctrl;
  logic        write_sel;
  logic        write_seq;
  logic        write_info;
  logic        write_flags;
  logic        command;
  logic        command_ok;
  logic        listed;
  logic        refused;
  logic [31:0] read_value;
  logic [2:0]  event_pulse;
  logic [2:0]  event_seen;
  logic [2:0]  low_full;
  logic [31:0] event_count [3];
  logic        dma_error;

  // Decode
  assign word    = creq_addr[11:2];
  assign aligned = creq_addr[1:0] == 2'b00;

  assign busy_queue = word[7:0];

  always_comb begin
    listed     = 1'b1;
    read_value = 32'd0;
    case (word)
      WORD_CTRL:       read_value = {25'd0, cfg_mtu_sel, 3'd0, cfg_enable};
      WORD_STATUS:     read_value = {30'd0, dma_error, idle};
      WORD_PARK_COUNT: read_value = event_count[0];
      WORD_PKT_COUNT:  read_value = event_count[1];
      WORD_DROP_COUNT: read_value = event_count[2];
      WORD_PARAMS:     read_value = {28'd0, PATH_LIMIT};
      WORD_REC_SEL:    read_value = {12'd0, rec_path, 8'd0, rec_dest};
      WORD_REC_SEQ:    read_value = {8'd0, rec_seq};
      WORD_REC_INFO:   read_value = {rec_score, rec_entropy};
      WORD_REC_FLAGS:  read_value = {30'd0, rec_last, rec_eligible};
      WORD_REC_CMD:    read_value = 32'd0;
      default:         listed     = 1'b0;
    endcase

    // QUEUE_BUSY, one word for each queue from 0x400
    if (word[9:8] == PAGE_BUSY) begin
      listed     = 1'b1;
      read_value = {31'd0, queue_busy};
    end
  end

  assign write_ctrl  = creq_pulse & creq_write & aligned & (word == WORD_CTRL) & (creq_wdata[6:4] <= MTU_SEL_LARGEST);
  assign write_sel   = creq_pulse & creq_write & aligned & (word == WORD_REC_SEL);
  assign write_seq   = creq_pulse & creq_write & aligned & (word == WORD_REC_SEQ);
  assign write_info  = creq_pulse & creq_write & aligned & (word == WORD_REC_INFO);
  assign write_flags = creq_pulse & creq_write & aligned & (word == WORD_REC_FLAGS);
  assign command     = creq_pulse & creq_write & aligned & (word == WORD_REC_CMD);

  assign command_ok = ((creq_wdata[1:0] == COMMAND_WRITE) | (creq_wdata[1:0] == COMMAND_READ)) & (rec_path < PATH_LIMIT);

  // An unlisted or unaligned address, an MTU code above 4 and a record
  // command that names no command or a path beyond NUM_PATHS are refused.
  // Writes to read-only registers are ignored.
  assign refused = ~aligned
                 | ~listed
                 | (creq_write & (word == WORD_CTRL) & (creq_wdata[6:4] > MTU_SEL_LARGEST))
                 | (creq_write & (word == WORD_REC_CMD) & ~command_ok);

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable  <= 1'b0;
      cfg_mtu_sel <= MTU_SEL_RESET;
    end else if (write_ctrl) begin
      cfg_enable  <= creq_wdata[0];
      cfg_mtu_sel <= creq_wdata[6:4];
    end
  end

  // DMA return error, held until the core domain is reset
  always_ff @(posedge clk) begin
    if (rst) begin
      dma_error <= 1'b0;
    end else if (return_error) begin
      dma_error <= 1'b1;
    end
  end

  // Record registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_dest     <= 8'd0;
      rec_path     <= 4'd0;
      rec_seq      <= 24'd0;
      rec_entropy  <= 16'd0;
      rec_score    <= 16'd0;
      rec_eligible <= 1'b0;
      rec_last     <= 1'b0;
    end else begin
      if (write_sel) begin
        rec_dest <= creq_wdata[7:0];
        rec_path <= creq_wdata[19:16];
      end

      if (write_seq) begin
        rec_seq <= creq_wdata[23:0];
      end else if (rec_valid & ~rec_write & rec_done_pulse) begin
        rec_seq <= rec_rd_seq;
      end

      if (write_info) begin
        rec_entropy <= creq_wdata[15:0];
        rec_score   <= creq_wdata[31:16];
      end else if (rec_valid & ~rec_write & rec_done_pulse) begin
        rec_entropy <= rec_rd_entropy;
        rec_score   <= rec_rd_score;
      end

      if (write_flags) begin
        rec_eligible <= creq_wdata[0];
        rec_last     <= creq_wdata[1];
      end else if (rec_valid & ~rec_write & rec_done_pulse) begin
        rec_eligible <= rec_rd_eligible;
        rec_last     <= rec_rd_last;
      end
    end
  end

  // Record command
  // The access is answered only once the sequencer has applied the command.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_write <= 1'b0;
    end else if (command & command_ok) begin
      rec_valid <= 1'b1;
      rec_write <= creq_wdata[1:0] == COMMAND_WRITE;
    end else if (rec_done_pulse) begin
      rec_valid <= 1'b0;
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (rst) begin
      cack_pulse <= 1'b0;
    end else begin
      cack_pulse <= (creq_pulse & ~(command & command_ok)) | (rec_valid & rec_done_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (creq_pulse) begin
      cack_rdata  <= (creq_write | refused) ? 32'd0 : read_value;
      cack_slverr <= refused;
    end
  end

  // Counters
  // Each event pulse is registered first, and each counter counts in two
  // halves. The upper half steps when the lower one wraps, which a flag
  // registered a cycle ahead announces, so no 32-bit carry is needed.
  assign event_pulse = {drop_pulse, pkt_pulse, park_pulse};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= 3'b000;
      low_full   <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        event_count[i] <= 32'd0;
      end
    end else begin
      event_seen <= event_pulse;
      for (int i = 0; i < 3; i++) begin
        if (event_seen[i]) begin
          event_count[i][15:0] <= event_count[i][15:0] + 16'd1;
          low_full[i]          <= event_count[i][15:0] == 16'hFFFE;
        end else begin
          low_full[i] <= event_count[i][15:0] == 16'hFFFF;
        end

        if (event_seen[i] & low_full[i]) begin
          event_count[i][31:16] <= event_count[i][31:16] + 16'd1;
        end
      end
    end
  end

endmodule
