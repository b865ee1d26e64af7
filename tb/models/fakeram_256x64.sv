// ============================================================================
// fakeram_256x64.sv -- behavioural model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Power-up contents are random in a two-state simulator, seeded from
  // +sram_seed and the instance name, and unknown in a four-state one.
  initial begin
`ifdef VERILATOR
    int unsigned seed;
    string       name;
    seed = 1;
    void'($value$plusargs("sram_seed=%d", seed));
    name = $sformatf("%m");
    foreach (name[index]) begin
      seed = seed * 31 + int'(name[index]);
    end
    void'($urandom(seed));
    foreach (memory[row]) begin
      for (int part = 0; part < 2; part++) begin
        memory[row][32*part +: 32] = $urandom;
      end
    end
`else
    foreach (memory[row]) begin
      memory[row] = 'x;
    end
`endif
  end

  // A plain always block, because the power-up contents are a second writer
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is unknown except in the cycle after a read, so that a unit
  // which samples it at another time fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
