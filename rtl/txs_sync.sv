// ============================================================================
// txs_sync.sv -- two-flop synchronizer
// ============================================================================

module txs_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
endmodule
