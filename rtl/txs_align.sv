// ============================================================================
// txs_align.sv -- byte rotator and merge into packet-aligned beats
// ============================================================================

module txs_align (
  input  logic         clk,
  input  logic         rst,

  // request information from the gather unit
  input  logic         rinfo_valid,
  output logic         rinfo_ready,
  input  logic [5:0]   rinfo_lane,
  input  logic [12:0]  rinfo_len,
  input  logic         rinfo_pkt_last,

  // returned payload
  input  logic         pld_valid,
  output logic         pld_ready,
  input  logic [511:0] pld_data,
  input  logic [63:0]  pld_keep,
  input  logic         pld_last,

  // aligned beats
  output logic         abeat_valid,
  input  logic         abeat_ready,
  output logic [511:0] abeat_data,
  output logic [6:0]   abeat_bytes,
  output logic         abeat_last,

  output logic         align_idle
);
endmodule
