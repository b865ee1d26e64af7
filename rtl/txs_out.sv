// ============================================================================
// txs_out.sv -- packet output, CRC append and pkt_ register
// ============================================================================

module txs_out (
  input  logic         clk,
  input  logic         rst,

  // header words
  input  logic         hword_valid,
  output logic         hword_ready,
  input  logic [121:0] hword,

  // staged body beats
  input  logic         sbeat_valid,
  output logic         sbeat_ready,
  input  logic [511:0] sbeat_data,
  input  logic [6:0]   sbeat_bytes,
  input  logic         sbeat_last,

  // packet CRCs
  input  logic         crc_pulse,
  input  logic [31:0]  crc_value,

  // packet stream port
  output logic         pkt_tvalid,
  input  logic         pkt_tready,
  output logic [511:0] pkt_tdata,
  output logic [63:0]  pkt_tkeep,
  output logic         pkt_tlast,

  output logic         pkt_pulse,
  output logic         out_idle
);

  // A CRC waits from the write of its packet's last beat into staging until
  // that beat is taken here. That covers at most eight packets, five whose
  // last beats are in the staging ring and three whose last beats are read
  // ahead.
  localparam int CRCS = 8;

  // ==========================================================================
  // CRC FIFO
  // ==========================================================================

  logic [31:0] crc_entry [CRCS];
  logic [2:0]  crc_write_pointer;
  logic [2:0]  crc_read_pointer;
  logic [3:0]  crc_count;
  logic        crc_available;
  logic [31:0] crc_head;
  logic        crc_take;

  // A CRC that arrives while the FIFO is empty belongs to the packet at the
  // head, so it is used in the same cycle.
  assign crc_available = (crc_count != 4'd0) || crc_pulse;
  assign crc_head      = (crc_count != 4'd0) ? crc_entry[crc_read_pointer] : crc_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_write_pointer <= '0;
      crc_read_pointer  <= '0;
      crc_count         <= '0;
    end else begin
      crc_write_pointer <= crc_write_pointer + 3'(crc_pulse);
      crc_read_pointer  <= crc_read_pointer + 3'(crc_take);
      crc_count         <= crc_count + 4'(crc_pulse) - 4'(crc_take);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_pulse)
      crc_entry[crc_write_pointer] <= crc_value;
  end

  // ==========================================================================
  // Next beat
  // ==========================================================================

  // Every packet is a header, its body beats and, when the last payload
  // beat holds more than 60 bytes, one beat with the rest of the CRC.
  logic        need_header;
  logic        extra_pending;
  logic [31:0] extra_crc;
  logic [3:0]  extra_keep;
  logic        pre_valid;

  // A body starts only once its CRC is here, so that its beats follow each
  // other without a gap. The CRC stays until the last beat takes it.
  assign hword_ready = need_header && !pre_valid;
  assign sbeat_ready = !need_header && !extra_pending && !pre_valid && crc_available;

  logic header_fire;
  logic body_fire;
  logic extra_fire;
  logic next_fire;
  logic body_spill;

  assign header_fire = hword_valid && hword_ready;
  assign body_fire   = sbeat_valid && sbeat_ready;
  assign extra_fire  = extra_pending && !pre_valid;
  assign next_fire   = header_fire || body_fire || extra_fire;
  assign body_spill  = sbeat_bytes > 7'd60;
  assign crc_take    = body_fire && sbeat_last;

  // Body beat with the CRC placed after the last payload byte. Lanes past
  // the CRC are zero.
  logic [511:0] body_data;
  logic [63:0]  body_keep;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      body_data[8*lane +: 8] = sbeat_data[8*lane +: 8];
      body_keep[lane]        = 1'b1;
      if (sbeat_last && 7'(lane) >= sbeat_bytes) begin
        body_data[8*lane +: 8] = 8'h00;
        body_keep[lane]        = (7'(lane) < sbeat_bytes + 7'd4);
        for (int k = 0; k < 4; k++) begin
          if (lane >= k && 7'(lane - k) == sbeat_bytes)
            body_data[8*lane +: 8] = crc_head[8*k +: 8];
        end
      end
    end
  end

  logic [511:0] next_data;
  logic [63:0]  next_keep;
  logic         next_last;

  always_comb begin
    if (need_header) begin
      next_data = {390'b0, hword};
      next_keep = '1;
      next_last = 1'b0;
    end else if (extra_pending) begin
      next_data = {480'b0, extra_crc};
      next_keep = {60'b0, extra_keep};
      next_last = 1'b1;
    end else begin
      next_data = body_data;
      next_keep = body_keep;
      next_last = sbeat_last && !body_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_header   <= 1'b1;
      extra_pending <= 1'b0;
    end else begin
      if (header_fire)
        need_header <= 1'b0;
      else if (body_fire && sbeat_last && !body_spill)
        need_header <= 1'b1;
      else if (extra_fire)
        need_header <= 1'b1;
      if (body_fire && sbeat_last && body_spill)
        extra_pending <= 1'b1;
      else if (extra_fire)
        extra_pending <= 1'b0;
    end
  end

  // The CRC bytes that did not fit move down to lane 0. The shift leaves
  // zeros above them.
  always_ff @(posedge clk) begin
    if (body_fire && sbeat_last && body_spill) begin
      extra_crc <= crc_head >> {7'd64 - sbeat_bytes, 3'b000};
      for (int lane = 0; lane < 4; lane++)
        extra_keep[lane] <= (7'(lane) < sbeat_bytes - 7'd60);
    end
  end

  // ==========================================================================
  // Pre-register and pkt_ register
  // ==========================================================================

  // The pre-register loads every beat that is taken. It counts as holding
  // one only when the pkt_ register could not take that beat at once.
  // pkt_tready reaches the wide registers only as the select of their hold
  // mux, which must not become a clock gate's enable.
  logic [511:0] pre_data;
  logic [63:0]  pre_keep;
  logic         pre_last;
  logic         pre_header;
  logic         pkt_header;
  logic         pkt_load;

  assign pkt_load = pkt_tready || !pkt_tvalid;

  always_ff @(posedge clk) begin
    if (next_fire) begin
      pre_data   <= next_data;
      pre_keep   <= next_keep;
      pre_last   <= next_last;
      pre_header <= need_header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid  <= 1'b0;
      pkt_tvalid <= 1'b0;
      pkt_pulse  <= 1'b0;
    end else begin
      pre_valid <= !pkt_load && (pre_valid || next_fire);
      if (pkt_load)
        pkt_tvalid <= pre_valid || next_fire;
      pkt_pulse <= pkt_tvalid && pkt_tready && pkt_header;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_load) begin
      if (pre_valid) begin
        pkt_tdata  <= pre_data;
        pkt_header <= pre_header;
      end else begin
        pkt_tdata  <= next_data;
        pkt_header <= need_header;
      end
    end
  end

  // pkt_tkeep and pkt_tlast load as 0 with every empty beat, so that they
  // are known whenever pkt_tvalid is low. The zeros enter on
  // the data side of the hold mux, which keeps pkt_tready to one select for
  // every output flop.
  logic beat_loaded;

  assign beat_loaded = pre_valid || next_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_tkeep <= '0;
      pkt_tlast <= 1'b0;
    end else if (pkt_load) begin
      if (!beat_loaded) begin
        pkt_tkeep <= '0;
        pkt_tlast <= 1'b0;
      end else if (pre_valid) begin
        pkt_tkeep <= pre_keep;
        pkt_tlast <= pre_last;
      end else begin
        pkt_tkeep <= next_keep;
        pkt_tlast <= next_last;
      end
    end
  end

  assign out_idle = !pkt_tvalid && !pre_valid && need_header && !extra_pending && !crc_available;

endmodule
