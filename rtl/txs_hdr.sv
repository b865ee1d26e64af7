// ============================================================================
// txs_hdr.sv -- header FIFO with fall-through
// ============================================================================

module txs_hdr (
  input  logic         clk,
  input  logic         rst,

  // header fields from the sequencer
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [7:0]   hdr_queue,
  input  logic [7:0]   hdr_dest,
  input  logic [15:0]  hdr_msg_id,
  input  logic [23:0]  hdr_offset,
  input  logic [12:0]  hdr_len,
  input  logic         hdr_first,
  input  logic         hdr_last,
  input  logic [3:0]   hdr_path,
  input  logic [23:0]  hdr_seq,
  input  logic [15:0]  hdr_entropy,

  // header word, bits 121 to 0 of the header beat
  output logic         hword_valid,
  input  logic         hword_ready,
  output logic [121:0] hword,

  output logic         hdr_idle
);

  // The sequencer picks no packet while this FIFO is full, so its depth is
  // the number of packets picked ahead of the output. 48 match the DMA
  // requests that may be outstanding, which at 5 cycles a packet cover a
  // round trip of about 200 cycles.
  localparam int DEPTH = 48;
  localparam int WIDTH = 115;

  logic [WIDTH-1:0] fields_in;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] stored_head;
  logic [WIDTH-1:0] head;
  logic [DEPTH-1:0] read_select;
  logic [5:0]       read_pointer;
  logic [5:0]       write_pointer;
  logic [5:0]       count;
  logic [5:0]       count_next;
  logic             empty;
  logic             push;
  logic             pop;
  logic             take;
  logic             pass;

  logic [7:0]       out_queue;
  logic [7:0]       out_dest;
  logic [15:0]      out_msg_id;
  logic [23:0]      out_offset;
  logic [12:0]      out_len;
  logic             out_first;
  logic             out_last;
  logic [3:0]       out_path;
  logic [23:0]      out_seq;
  logic [15:0]      out_entropy;

  assign fields_in = {hdr_queue, hdr_dest, hdr_msg_id, hdr_offset, hdr_len,
                      hdr_first, hdr_last, hdr_path, hdr_seq, hdr_entropy};

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // An entry that arrives at an empty FIFO while the output takes a word
  // passes straight through and is never stored.
  assign empty      = (count == 6'd0);
  assign take       = hdr_valid & hdr_ready;
  assign pass       = empty & hword_ready;
  assign push       = take & ~pass;
  assign pop        = ~empty & hword_ready;
  assign count_next = count + {5'd0, push} - {5'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 6'd0;
      hdr_ready     <= 1'b1;
      read_pointer  <= 6'd0;
      write_pointer <= 6'd0;
    end else begin
      count     <= count_next;
      hdr_ready <= (count_next != 6'(DEPTH));
      if (pop)
        read_pointer <= (read_pointer == 6'(DEPTH - 1)) ? 6'd0 : read_pointer + 6'd1;
      if (push)
        write_pointer <= (write_pointer == 6'(DEPTH - 1)) ? 6'd0 : write_pointer + 6'd1;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 6'(i))
        entry[i] <= fields_in;
    end
  end

  // Read mux as an AND-OR over a decoded pointer
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      read_select[i] = (read_pointer == 6'(i));
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++)
      stored_head = stored_head | (entry[i] & {WIDTH{read_select[i]}});
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  assign head        = empty ? fields_in : stored_head;
  assign hword_valid = ~empty | hdr_valid;

  assign {out_queue, out_dest, out_msg_id, out_offset, out_len,
          out_first, out_last, out_path, out_seq, out_entropy} = head;

  assign hword = {out_last, out_first, out_entropy, out_seq, 4'd0, out_path,
                  3'd0, out_len, out_offset, out_queue, out_dest, out_msg_id};

  assign hdr_idle = empty;

endmodule
