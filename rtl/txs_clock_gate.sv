// ============================================================================
// txs_clock_gate.sv -- latch-based clock gate of the kit
// ============================================================================

module txs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell's own latch holds the enable while clk is high. Synthesis
  // wires test_enable to scan_en, as on every inferred gate, and the layout
  // places the gate beside the clock pin that it drives.
  ICGx4_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
