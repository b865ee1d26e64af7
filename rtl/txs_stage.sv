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
endmodule
