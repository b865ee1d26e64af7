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
endmodule
