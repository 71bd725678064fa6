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

  logic [3:0]       engine_rst_n;
  logic [3:0]       req_valid;
  logic [3:0][1:0]  req_op;
  logic [3:0][8:0]  req_queue;
  logic [3:0][7:0]  req_group;
  logic [3:0][3:0]  req_port;
  logic [3:0][15:0] req_length;
  logic [3:0][4:0]  req_rob;
  logic [3:0][2:0]  req_table;
  logic [3:0][63:0] req_wdata;
  logic [3:0][15:0] now_tick;
  logic [3:0]       resp_valid;
  logic [3:0][1:0]  resp_op;
  logic [3:0][4:0]  resp_rob;
  logic [3:0]       resp_grant;
  logic [3:0][2:0]  resp_token_short;
  logic [3:0][2:0]  resp_deficit_short;
  logic [3:0][63:0] resp_rdata;

  tm_spine u_spine (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .pclk                      (pclk),
    .presetn                   (presetn),
    .cand_valid                (cand_valid),
    .cand_ready                (cand_ready),
    .cand_data                 (cand_data),
    .res_valid                 (res_valid),
    .res_ready                 (res_ready),
    .res_data                  (res_data),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in[19:16]),
    .scan_out                  (scan_out[19:16]),
    .engine_rst_n              (engine_rst_n),
    .engine_req_valid          (req_valid),
    .engine_req_op             (req_op),
    .engine_req_queue          (req_queue),
    .engine_req_group          (req_group),
    .engine_req_port           (req_port),
    .engine_req_length         (req_length),
    .engine_req_rob            (req_rob),
    .engine_req_table          (req_table),
    .engine_req_wdata          (req_wdata),
    .engine_now_tick           (now_tick),
    .engine_resp_valid         (resp_valid),
    .engine_resp_op            (resp_op),
    .engine_resp_rob           (resp_rob),
    .engine_resp_grant         (resp_grant),
    .engine_resp_token_short   (resp_token_short),
    .engine_resp_deficit_short (resp_deficit_short),
    .engine_resp_rdata         (resp_rdata)
  );

  tm_engine u_engine_nw (
    .clk                (clk),
    .rst_n              (engine_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .req_valid          (req_valid[0]),
    .req_op             (req_op[0]),
    .req_queue          (req_queue[0]),
    .req_group          (req_group[0]),
    .req_port           (req_port[0]),
    .req_length         (req_length[0]),
    .req_rob            (req_rob[0]),
    .req_table          (req_table[0]),
    .req_wdata          (req_wdata[0]),
    .now_tick           (now_tick[0]),
    .resp_valid         (resp_valid[0]),
    .resp_op            (resp_op[0]),
    .resp_rob           (resp_rob[0]),
    .resp_grant         (resp_grant[0]),
    .resp_token_short   (resp_token_short[0]),
    .resp_deficit_short (resp_deficit_short[0]),
    .resp_rdata         (resp_rdata[0])
  );

  tm_engine u_engine_ne (
    .clk                (clk),
    .rst_n              (engine_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .req_valid          (req_valid[1]),
    .req_op             (req_op[1]),
    .req_queue          (req_queue[1]),
    .req_group          (req_group[1]),
    .req_port           (req_port[1]),
    .req_length         (req_length[1]),
    .req_rob            (req_rob[1]),
    .req_table          (req_table[1]),
    .req_wdata          (req_wdata[1]),
    .now_tick           (now_tick[1]),
    .resp_valid         (resp_valid[1]),
    .resp_op            (resp_op[1]),
    .resp_rob           (resp_rob[1]),
    .resp_grant         (resp_grant[1]),
    .resp_token_short   (resp_token_short[1]),
    .resp_deficit_short (resp_deficit_short[1]),
    .resp_rdata         (resp_rdata[1])
  );

  tm_engine u_engine_sw (
    .clk                (clk),
    .rst_n              (engine_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .req_valid          (req_valid[2]),
    .req_op             (req_op[2]),
    .req_queue          (req_queue[2]),
    .req_group          (req_group[2]),
    .req_port           (req_port[2]),
    .req_length         (req_length[2]),
    .req_rob            (req_rob[2]),
    .req_table          (req_table[2]),
    .req_wdata          (req_wdata[2]),
    .now_tick           (now_tick[2]),
    .resp_valid         (resp_valid[2]),
    .resp_op            (resp_op[2]),
    .resp_rob           (resp_rob[2]),
    .resp_grant         (resp_grant[2]),
    .resp_token_short   (resp_token_short[2]),
    .resp_deficit_short (resp_deficit_short[2]),
    .resp_rdata         (resp_rdata[2])
  );

  tm_engine u_engine_se (
    .clk                (clk),
    .rst_n              (engine_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .req_valid          (req_valid[3]),
    .req_op             (req_op[3]),
    .req_queue          (req_queue[3]),
    .req_group          (req_group[3]),
    .req_port           (req_port[3]),
    .req_length         (req_length[3]),
    .req_rob            (req_rob[3]),
    .req_table          (req_table[3]),
    .req_wdata          (req_wdata[3]),
    .now_tick           (now_tick[3]),
    .resp_valid         (resp_valid[3]),
    .resp_op            (resp_op[3]),
    .resp_rob           (resp_rob[3]),
    .resp_grant         (resp_grant[3]),
    .resp_token_short   (resp_token_short[3]),
    .resp_deficit_short (resp_deficit_short[3]),
    .resp_rdata         (resp_rdata[3])
  );

endmodule
