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
endmodule
