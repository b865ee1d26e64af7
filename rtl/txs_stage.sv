// ============================================================================
// txs_stage.sv -- 128-beat staging ring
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
  // its last beat is written. Three entries read ahead in that time.
  localparam int PREFETCH = 3;
  localparam int PACKETS  = 5;

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  // Slot s lives in macro pair s[0] at address s[6:1], so consecutive beats
  // alternate between the pairs.
  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic [7:0] used;
  logic       write_fire;
  logic       read_issue;
  logic       read_final;
  logic       conflict;

  // ==========================================================================
  // Packet ends
  // ==========================================================================

  // One entry for each packet whose last beat is written and whose last
  // read is not yet issued.
  logic [6:0] end_slot  [PACKETS];
  logic [6:0] end_bytes [PACKETS];
  logic [2:0] end_write;
  logic [2:0] end_read;
  logic [2:0] end_write_next;
  logic [2:0] end_read_next;
  logic [3:0] end_count;
  logic       end_push;
  logic       end_pop;

  assign end_push       = write_fire && abeat_last;
  assign end_pop        = read_final;
  assign end_write_next = (end_write == 3'(PACKETS - 1)) ? 3'd0 : end_write + 3'd1;
  assign end_read_next  = (end_read == 3'(PACKETS - 1)) ? 3'd0 : end_read + 3'd1;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_slot[end_write]  <= write_slot;
      end_bytes[end_write] <= abeat_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_write <= '0;
      end_read  <= '0;
      end_count <= '0;
    end else begin
      end_write <= end_push ? end_write_next : end_write;
      end_read  <= end_pop ? end_read_next : end_read;
      end_count <= end_count + 4'(end_push) - 4'(end_pop);
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // prefetch FIFO occupancy and the read in flight
  logic [1:0] prefetch_count;
  logic       flight_valid;
  logic       flight_pair;
  logic       flight_last;
  logic [6:0] flight_bytes;
  logic       pop;
  logic [1:0] kept;

  // Room is counted before this cycle's transfer, so the read and the
  // write enables come from registers alone. One beat in the FIFO and one
  // in flight still stream a beat every cycle.
  assign pop        = sbeat_valid && sbeat_ready;
  assign kept       = prefetch_count - {1'b0, pop};
  assign read_issue = (end_count != 4'd0) && ({1'b0, prefetch_count} + {2'b0, flight_valid} < 3'(PREFETCH));
  assign read_final = read_issue && (read_slot == end_slot[end_read]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot    <= '0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue;
      if (read_issue)
        read_slot <= read_slot + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_pair  <= read_slot[0];
      flight_last  <= read_final;
      flight_bytes <= read_final ? end_bytes[end_read] : 7'd64;
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  // The read has the pair first. A write that would use the pair being read
  // waits one cycle, after which the two pointers alternate between pairs.
  assign conflict    = read_issue && (read_slot[0] == write_slot[0]);
  assign abeat_ready = !used[7] && (end_count != 4'(PACKETS)) && !conflict;
  assign write_fire  = abeat_valid && abeat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      used       <= '0;
    end else begin
      if (write_fire)
        write_slot <= write_slot + 7'd1;
      used <= used + 8'(write_fire) - 8'(read_issue);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         write_even;
  logic         write_odd;
  logic         read_even;
  logic         read_odd;
  logic [5:0]   address_even;
  logic [5:0]   address_odd;
  logic [511:0] read_data_even;
  logic [511:0] read_data_odd;

  assign write_even   = write_fire && !write_slot[0];
  assign write_odd    = write_fire && write_slot[0];
  assign read_even    = read_issue && !read_slot[0];
  assign read_odd     = read_issue && read_slot[0];
  assign address_even = write_even ? write_slot[6:1] : read_slot[6:1];
  assign address_odd  = write_odd ? write_slot[6:1] : read_slot[6:1];

  txs_sram_64x256 u_buf_a_lo (
    .clk   (clk),
    .ce    (write_even || read_even),
    .we    (write_even),
    .addr  (address_even),
    .wdata (abeat_data[255:0]),
    .rdata (read_data_even[255:0])
  );

  txs_sram_64x256 u_buf_a_hi (
    .clk   (clk),
    .ce    (write_even || read_even),
    .we    (write_even),
    .addr  (address_even),
    .wdata (abeat_data[511:256]),
    .rdata (read_data_even[511:256])
  );

  txs_sram_64x256 u_buf_b_lo (
    .clk   (clk),
    .ce    (write_odd || read_odd),
    .we    (write_odd),
    .addr  (address_odd),
    .wdata (abeat_data[255:0]),
    .rdata (read_data_odd[255:0])
  );

  txs_sram_64x256 u_buf_b_hi (
    .clk   (clk),
    .ce    (write_odd || read_odd),
    .we    (write_odd),
    .addr  (address_odd),
    .wdata (abeat_data[511:256]),
    .rdata (read_data_odd[511:256])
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
  assign flight_data   = flight_pair ? read_data_odd : read_data_even;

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

  assign stage_idle = (used == 8'd0) && !flight_valid && (prefetch_count == 2'd0);

endmodule
