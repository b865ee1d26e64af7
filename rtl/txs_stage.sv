// ============================================================================
// txs_stage.sv -- two 4 KB staging buffers
// ============================================================================

module txs_stage (
  input  logic         clk,
  input  logic         rst,

  // aligned beats in
  input  logic         abeat_valid,
  output logic         abeat_ready,
  input  logic [511:0] abeat_data,
  input  logic [6:0]   abeat_bytes,
  input  logic         abeat_last,

  // staged body beats out
  output logic         sbeat_valid,
  input  logic         sbeat_ready,
  output logic [511:0] sbeat_data,
  output logic [6:0]   sbeat_bytes,
  output logic         sbeat_last,

  output logic         stage_idle
);

  // A packet's body starts only once its CRC is known, some cycles after
  // its last beat is written. Three entries read ahead in that time, and
  // the last read of the buffer frees it early enough for the packet after
  // next to be written at the full packet rate.
  localparam int PREFETCH = 3;

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // A buffer is full from the write of its packet's last beat until the
  // read of that beat is issued.
  logic [1:0] buffer_full;
  logic [5:0] buffer_last_address [2];
  logic [6:0] buffer_last_bytes   [2];

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic       write_buffer;
  logic [5:0] write_address;
  logic       write_fire;

  assign abeat_ready = !buffer_full[write_buffer];
  assign write_fire  = abeat_valid && abeat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buffer  <= 1'b0;
      write_address <= '0;
    end else if (write_fire) begin
      write_address <= abeat_last ? 6'd0 : write_address + 6'd1;
      if (abeat_last)
        write_buffer <= !write_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && abeat_last) begin
      buffer_last_address[write_buffer] <= write_address;
      buffer_last_bytes[write_buffer]   <= abeat_bytes;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic       read_buffer;
  logic [5:0] read_address;
  logic       read_issue;
  logic       read_final;

  // prefetch FIFO occupancy and the read in flight
  logic [1:0] prefetch_count;
  logic       flight_valid;
  logic       flight_buffer;
  logic       flight_last;
  logic [6:0] flight_bytes;
  logic       pop;
  logic [1:0] kept;

  // Room is counted after this cycle's transfer, so a read is issued in the
  // same cycle that a beat is taken.
  assign pop        = sbeat_valid && sbeat_ready;
  assign kept       = prefetch_count - {1'b0, pop};
  assign read_issue = buffer_full[read_buffer] && ({1'b0, kept} + {2'b0, flight_valid} < 3'(PREFETCH));
  assign read_final = read_issue && (read_address == buffer_last_address[read_buffer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buffer  <= 1'b0;
      read_address <= '0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue;
      if (read_issue)
        read_address <= read_final ? 6'd0 : read_address + 6'd1;
      if (read_final)
        read_buffer <= !read_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_buffer <= read_buffer;
      flight_last   <= read_final;
      flight_bytes  <= read_final ? buffer_last_bytes[read_buffer] : 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      buffer_full <= '0;
    else begin
      for (int b = 0; b < 2; b++) begin
        if (write_fire && abeat_last && write_buffer == 1'(b))
          buffer_full[b] <= 1'b1;
        else if (read_final && read_buffer == 1'(b))
          buffer_full[b] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // The writer only uses a buffer that is not full and the reader only a
  // full one, so no macro is read and written in the same cycle.
  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic [5:0]   address_a;
  logic [5:0]   address_b;
  logic [511:0] read_data_a;
  logic [511:0] read_data_b;

  assign write_a   = write_fire && !write_buffer;
  assign write_b   = write_fire && write_buffer;
  assign read_a    = read_issue && !read_buffer;
  assign read_b    = read_issue && read_buffer;
  assign address_a = write_a ? write_address : read_address;
  assign address_b = write_b ? write_address : read_address;

  txs_sram_64x256 u_buf_a_lo (
    .clk   (clk),
    .ce    (write_a || read_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (abeat_data[255:0]),
    .rdata (read_data_a[255:0])
  );

  txs_sram_64x256 u_buf_a_hi (
    .clk   (clk),
    .ce    (write_a || read_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (abeat_data[511:256]),
    .rdata (read_data_a[511:256])
  );

  txs_sram_64x256 u_buf_b_lo (
    .clk   (clk),
    .ce    (write_b || read_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (abeat_data[255:0]),
    .rdata (read_data_b[255:0])
  );

  txs_sram_64x256 u_buf_b_hi (
    .clk   (clk),
    .ce    (write_b || read_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (abeat_data[511:256]),
    .rdata (read_data_b[511:256])
  );

  // ==========================================================================
  // Prefetch FIFO
  // ==========================================================================

  // Entry 0 drives the sbeat port. Entries move down one place on a
  // transfer, and the read data joins behind the kept ones.
  logic [511:0] prefetch_data  [PREFETCH];
  logic [6:0]   prefetch_bytes [PREFETCH];
  logic         prefetch_last  [PREFETCH];

  logic [1:0]   prefetch_next;
  logic [511:0] flight_data;

  assign prefetch_next = kept + {1'b0, flight_valid};
  assign flight_data   = flight_buffer ? read_data_b : read_data_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      sbeat_valid    <= 1'b0;
    end else begin
      prefetch_count <= prefetch_next;
      sbeat_valid    <= (prefetch_next != 2'd0);
    end
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    localparam int ABOVE = (i < PREFETCH - 1) ? i + 1 : i;

    always_ff @(posedge clk) begin
      if (2'(i) < kept) begin
        if (pop) begin
          prefetch_data[i]  <= prefetch_data[ABOVE];
          prefetch_bytes[i] <= prefetch_bytes[ABOVE];
          prefetch_last[i]  <= prefetch_last[ABOVE];
        end
      end else if (2'(i) == kept) begin
        if (flight_valid) begin
          prefetch_data[i]  <= flight_data;
          prefetch_bytes[i] <= flight_bytes;
          prefetch_last[i]  <= flight_last;
        end
      end
    end
  end

  assign sbeat_data  = prefetch_data[0];
  assign sbeat_bytes = prefetch_bytes[0];
  assign sbeat_last  = prefetch_last[0];

  assign stage_idle = (buffer_full == 2'b00) && (write_address == 6'd0) && !flight_valid && (prefetch_count == 2'd0);

endmodule
