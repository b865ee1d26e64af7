// ============================================================================
// txs_apb.sv -- APB slave and four-phase crossing to the core
// ============================================================================

module txs_apb (
  input  logic         pclk,
  input  logic         prst,
  input  logic         clk,
  input  logic         rst,

  // APB3 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  output logic         creq_pulse,
  output logic         creq_write,
  output logic [11:0]  creq_addr,
  output logic [31:0]  creq_wdata,
  input  logic         cack_pulse,
  input  logic [31:0]  cack_rdata,
  input  logic         cack_slverr
);
endmodule
