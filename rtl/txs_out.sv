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
endmodule
