// Carson-TM cluster top

module tm_cluster
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Candidate link
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [47:0] cand_data,

  // Result link
  output logic        res_valid,
  input  logic        res_ready,
  output logic [23:0] res_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
