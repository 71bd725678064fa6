// Carson-TM spine

module tm_spine
  import tm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic [47:0]      cand_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [23:0]      res_data,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,

  output logic [3:0]       engine_rst_n,
  output logic [3:0]       engine_req_valid,
  output logic [3:0][1:0]  engine_req_op,
  output logic [3:0][8:0]  engine_req_queue,
  output logic [3:0][7:0]  engine_req_group,
  output logic [3:0][3:0]  engine_req_port,
  output logic [3:0][15:0] engine_req_length,
  output logic [3:0][4:0]  engine_req_rob,
  output logic [3:0][2:0]  engine_req_table,
  output logic [3:0][63:0] engine_req_wdata,
  output logic [3:0][15:0] engine_now_tick,

  input  logic [3:0]       engine_resp_valid,
  input  logic [3:0][1:0]  engine_resp_op,
  input  logic [3:0][4:0]  engine_resp_rob,
  input  logic [3:0]       engine_resp_grant,
  input  logic [3:0][2:0]  engine_resp_token_short,
  input  logic [3:0][2:0]  engine_resp_deficit_short,
  input  logic [3:0][63:0] engine_resp_rdata
);

  // Clocks and resets
  logic             clk_spine;
  logic             clk_enable;
  logic             pclk_spine;
  logic             pclk_enable;
  logic             clk_reset;
  logic             link_enable;
  logic             settled;
  logic             presetn_sync;
  logic             preset;

  // Time base, control and refresh
  logic [15:0]      now_tick;
  logic             tick_advance;
  logic             phase;
  logic [3:0]       tick_shift;
  logic [13:0]      refresh_period;
  logic             write_tick_shift;
  logic             write_refresh_period;
  logic [13:0]      write_value;
  logic [3:0]       refresh_pending;
  logic [3:0][8:0]  refresh_index;
  logic [3:0]       refresh_issue;
  logic             restamp;
  logic             pass_active;
  logic             open;
  logic             open_next;

  // Candidates
  logic             candidate_valid;
  logic             candidate_misrouted;
  logic [3:0]       candidate_hit;
  logic [10:0]      candidate_queue;
  logic [7:0]       candidate_group;
  logic [3:0]       candidate_port;
  logic [15:0]      candidate_length;
  logic [4:0]       candidate_tag;
  logic [15:0]      candidate_tick;
  logic [57:0]      candidate_entry;
  logic             input_busy;

  // Per engine
  logic [3:0]       candidate_direct;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_empty;
  logic [3:0][2:0]  queue_count;
  logic [3:0][57:0] queue_head;
  logic [3:0]       table_hold;
  logic [3:0]       table_request;
  logic [3:0]       table_issue;
  logic [3:0]       engine_busy;
  logic [3:0]       issue;
  logic [3:0][1:0]  issue_op;
  logic [3:0][8:0]  issue_queue;
  logic [3:0][7:0]  issue_group;
  logic [3:0][3:0]  issue_port;
  logic [3:0][15:0] issue_length;
  logic [3:0][4:0]  issue_rob;
  logic [3:0][2:0]  issue_table;
  logic [3:0][15:0] issue_tick;
  logic [3:0]       request_valid;
  logic [3:0][1:0]  request_op;
  logic [3:0][8:0]  request_queue;
  logic [3:0][7:0]  request_group;
  logic [3:0][3:0]  request_port;
  logic [3:0][15:0] request_length;
  logic [3:0][4:0]  request_rob;
  logic [3:0][2:0]  request_table;
  logic [3:0][15:0] request_tick;
  logic [3:0][63:0] request_wdata;
  logic [3:0]       returned_valid;
  logic [3:0][1:0]  returned_op;
  logic [3:0][4:0]  returned_rob;
  logic [3:0]       returned_grant;
  logic [3:0][2:0]  returned_token_short;
  logic [3:0][2:0]  returned_deficit_short;
  logic [3:0][63:0] returned_rdata;
  logic [3:0]       response_valid;
  logic [3:0][1:0]  response_op;
  logic [3:0][4:0]  response_rob;
  logic [3:0]       response_grant;
  logic [3:0][2:0]  response_token_short;
  logic [3:0][2:0]  response_deficit_short;
  logic [3:0][63:0] response_rdata;
  logic [3:0]       result_valid;
  logic [3:0]       table_returned;

  // Reorder buffer and output
  logic [4:0]       allocate_index;
  logic             retire;
  logic             retire_ready;
  logic [23:0]      retire_data;
  logic [5:0]       rob_count;
  logic             rob_busy;
  logic             output_busy;

  // APB and handshake
  logic             launch;
  logic             launch_table;
  logic             launch_write;
  logic             launch_select;
  logic             done;
  logic             done_error;
  logic             done_table_read;
  logic [63:0]      done_word;
  logic             handshake_busy;
  logic [1:0]       apb_table_engine;
  logic [2:0]       apb_table_code;
  logic [8:0]       apb_table_index;
  logic [63:0]      apb_table_data;
  logic             crossing_request;
  logic             crossing_sequence;
  logic             crossing_table;
  logic             crossing_write;
  logic             crossing_select;
  logic [13:0]      crossing_value;
  logic             ack;
  logic             answer_sequence;
  logic             response_error;
  logic [63:0]      word;
  logic             reset_flag;
  logic             clk_reset_status;
  logic             table_pending;
  logic             table_active;
  logic [1:0]       table_engine;
  logic             table_write;
  logic [2:0]       table_code;
  logic [8:0]       table_index;
  logic             handshake_active;

  assign scan_out = '0;

  // Clk reset and engine reset copies
  tm_spine_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_reset    (clk_reset),
    .link_enable  (link_enable),
    .engine_rst_n (engine_rst_n),
    .settled      (settled)
  );

  // Root clock gate of the spine
  assign clk_enable = clk_reset || cand_valid || input_busy || rob_busy || output_busy
                    || (|engine_busy) || handshake_active || pass_active;

  tm_clock_gate u_clk_gate (
    .clk_in    (clk),
    .enable    (clk_enable),
    .test_mode (test_mode),
    .clk_out   (clk_spine)
  );

  // Pclk reset and root clock gate
  tm_sync u_presetn_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign preset = !presetn_sync;
  assign pclk_enable = preset || apb_psel || handshake_busy;

  tm_clock_gate u_pclk_gate (
    .clk_in    (pclk),
    .enable    (pclk_enable),
    .test_mode (test_mode),
    .clk_out   (pclk_spine)
  );

  // Time base, control registers and refresh walkers
  tm_spine_timebase u_timebase (
    .clk          (clk),
    .clk_reset    (clk_reset),
    .running      (open),
    .tick_shift   (tick_shift),
    .now_tick     (now_tick),
    .tick_advance (tick_advance),
    .phase        (phase)
  );

  tm_spine_control u_control (
    .clk                  (clk),
    .clk_reset            (clk_reset),
    .write_tick_shift     (write_tick_shift),
    .write_refresh_period (write_refresh_period),
    .write_value          (write_value),
    .tick_shift           (tick_shift),
    .refresh_period       (refresh_period)
  );

  tm_spine_refresh u_refresh (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .settled         (settled),
    .tick_advance    (tick_advance),
    .refresh_period  (refresh_period),
    .refresh_issue   (refresh_issue),
    .refresh_pending (refresh_pending),
    .refresh_index   (refresh_index),
    .restamp         (restamp),
    .pass_active     (pass_active),
    .open            (open),
    .open_next       (open_next)
  );

  // Input register and steering
  tm_spine_input u_input (
    .clk                 (clk_spine),
    .clk_reset           (clk_reset),
    .link_enable         (link_enable),
    .open_next           (open_next),
    .cand_valid          (cand_valid),
    .cand_ready          (cand_ready),
    .cand_data           (cand_data),
    .now_tick            (now_tick),
    .queue_count         (queue_count),
    .rob_count           (rob_count),
    .candidate_valid     (candidate_valid),
    .candidate_misrouted (candidate_misrouted),
    .candidate_hit       (candidate_hit),
    .candidate_queue     (candidate_queue),
    .candidate_group     (candidate_group),
    .candidate_port      (candidate_port),
    .candidate_length    (candidate_length),
    .candidate_tag       (candidate_tag),
    .candidate_tick      (candidate_tick),
    .busy                (input_busy)
  );

  assign candidate_entry = {candidate_tick, allocate_index, candidate_length, candidate_port,
                            candidate_group, candidate_queue[8:0]};

  // Engine paths
  for (genvar e = 0; e < 4; e++) begin : g_engine
    localparam logic SOUTH = (e >= 2);

    tm_spine_dispatch u_dispatch (
      .clk        (clk_spine),
      .clk_reset  (clk_reset),
      .test_mode  (test_mode),
      .push       (candidate_hit[e] && !candidate_direct[e]),
      .push_entry (candidate_entry),
      .pop        (queue_pop[e]),
      .head_entry (queue_head[e]),
      .empty      (queue_empty[e]),
      .count      (queue_count[e])
    );

    assign table_hold[e] = table_active && (table_engine == 2'(e));
    assign table_request[e] = table_pending && (table_engine == 2'(e));

    // South engines get their operations one cycle earlier for the station
    tm_spine_arbiter #(
      .SLOT_PHASE (!SOUTH)
    ) u_arbiter (
      .clk              (clk_spine),
      .clk_reset        (clk_reset),
      .phase            (phase),
      .now_tick         (now_tick),
      .queue_empty      (queue_empty[e]),
      .queue_head       (queue_head[e]),
      .candidate_hit    (candidate_hit[e]),
      .candidate_entry  (candidate_entry),
      .candidate_direct (candidate_direct[e]),
      .queue_pop        (queue_pop[e]),
      .refresh_pending  (refresh_pending[e]),
      .refresh_index    (refresh_index[e]),
      .restamp          (restamp),
      .refresh_issue    (refresh_issue[e]),
      .table_hold       (table_hold[e]),
      .table_request    (table_request[e]),
      .table_write      (table_write),
      .table_code       (table_code),
      .table_index      (table_index),
      .table_issue      (table_issue[e]),
      .response_valid   (response_valid[e]),
      .issue            (issue[e]),
      .issue_op         (issue_op[e]),
      .issue_queue      (issue_queue[e]),
      .issue_group      (issue_group[e]),
      .issue_port       (issue_port[e]),
      .issue_length     (issue_length[e]),
      .issue_rob        (issue_rob[e]),
      .issue_table      (issue_table[e]),
      .issue_tick       (issue_tick[e]),
      .busy             (engine_busy[e])
    );

    tm_spine_request u_request (
      .clk          (clk_spine),
      .clk_reset    (clk_reset),
      .test_mode    (test_mode),
      .issue        (issue[e]),
      .issue_op     (issue_op[e]),
      .issue_queue  (issue_queue[e]),
      .issue_group  (issue_group[e]),
      .issue_port   (issue_port[e]),
      .issue_length (issue_length[e]),
      .issue_rob    (issue_rob[e]),
      .issue_table  (issue_table[e]),
      .issue_tick   (issue_tick[e]),
      .issue_wdata  (word),
      .req_valid    (request_valid[e]),
      .req_op       (request_op[e]),
      .req_queue    (request_queue[e]),
      .req_group    (request_group[e]),
      .req_port     (request_port[e]),
      .req_length   (request_length[e]),
      .req_rob      (request_rob[e]),
      .req_table    (request_table[e]),
      .req_tick     (request_tick[e]),
      .req_wdata    (request_wdata[e])
    );

    if (SOUTH) begin : g_station
      tm_spine_station u_station (
        .clk                    (clk_spine),
        .clk_reset              (clk_reset),
        .test_mode              (test_mode),
        .in_req_valid           (request_valid[e]),
        .in_req_op              (request_op[e]),
        .in_req_queue           (request_queue[e]),
        .in_req_group           (request_group[e]),
        .in_req_port            (request_port[e]),
        .in_req_length          (request_length[e]),
        .in_req_rob             (request_rob[e]),
        .in_req_table           (request_table[e]),
        .in_req_tick            (request_tick[e]),
        .in_req_wdata           (request_wdata[e]),
        .out_req_valid          (engine_req_valid[e]),
        .out_req_op             (engine_req_op[e]),
        .out_req_queue          (engine_req_queue[e]),
        .out_req_group          (engine_req_group[e]),
        .out_req_port           (engine_req_port[e]),
        .out_req_length         (engine_req_length[e]),
        .out_req_rob            (engine_req_rob[e]),
        .out_req_table          (engine_req_table[e]),
        .out_req_tick           (engine_now_tick[e]),
        .out_req_wdata          (engine_req_wdata[e]),
        .in_resp_valid          (engine_resp_valid[e]),
        .in_resp_op             (engine_resp_op[e]),
        .in_resp_rob            (engine_resp_rob[e]),
        .in_resp_grant          (engine_resp_grant[e]),
        .in_resp_token_short    (engine_resp_token_short[e]),
        .in_resp_deficit_short  (engine_resp_deficit_short[e]),
        .in_resp_rdata          (engine_resp_rdata[e]),
        .out_resp_valid         (returned_valid[e]),
        .out_resp_op            (returned_op[e]),
        .out_resp_rob           (returned_rob[e]),
        .out_resp_grant         (returned_grant[e]),
        .out_resp_token_short   (returned_token_short[e]),
        .out_resp_deficit_short (returned_deficit_short[e]),
        .out_resp_rdata         (returned_rdata[e])
      );
    end else begin : g_direct
      assign engine_req_valid[e] = request_valid[e];
      assign engine_req_op[e] = request_op[e];
      assign engine_req_queue[e] = request_queue[e];
      assign engine_req_group[e] = request_group[e];
      assign engine_req_port[e] = request_port[e];
      assign engine_req_length[e] = request_length[e];
      assign engine_req_rob[e] = request_rob[e];
      assign engine_req_table[e] = request_table[e];
      assign engine_now_tick[e] = request_tick[e];
      assign engine_req_wdata[e] = request_wdata[e];
      assign returned_valid[e] = engine_resp_valid[e];
      assign returned_op[e] = engine_resp_op[e];
      assign returned_rob[e] = engine_resp_rob[e];
      assign returned_grant[e] = engine_resp_grant[e];
      assign returned_token_short[e] = engine_resp_token_short[e];
      assign returned_deficit_short[e] = engine_resp_deficit_short[e];
      assign returned_rdata[e] = engine_resp_rdata[e];
    end

    tm_spine_response u_response (
      .clk                    (clk_spine),
      .clk_reset              (clk_reset),
      .test_mode              (test_mode),
      .settled                (settled),
      .resp_valid             (returned_valid[e]),
      .resp_op                (returned_op[e]),
      .resp_rob               (returned_rob[e]),
      .resp_grant             (returned_grant[e]),
      .resp_token_short       (returned_token_short[e]),
      .resp_deficit_short     (returned_deficit_short[e]),
      .resp_rdata             (returned_rdata[e]),
      .response_valid         (response_valid[e]),
      .response_op            (response_op[e]),
      .response_rob           (response_rob[e]),
      .response_grant         (response_grant[e]),
      .response_token_short   (response_token_short[e]),
      .response_deficit_short (response_deficit_short[e]),
      .response_rdata         (response_rdata[e])
    );

    assign result_valid[e] = response_valid[e] && (response_op[e] == OP_CAND);
    assign table_returned[e] = response_valid[e] && response_op[e][1];
  end

  // Reorder buffer
  tm_spine_rob u_rob (
    .clk                  (clk_spine),
    .clk_reset            (clk_reset),
    .test_mode            (test_mode),
    .allocate             (candidate_valid),
    .allocate_error       (candidate_misrouted),
    .allocate_tag         (candidate_tag),
    .allocate_queue       (candidate_queue),
    .allocate_index       (allocate_index),
    .result_valid         (result_valid),
    .result_index         (response_rob),
    .result_grant         (response_grant),
    .result_token_short   (response_token_short),
    .result_deficit_short (response_deficit_short),
    .retire_ready         (retire_ready),
    .retire               (retire),
    .retire_data          (retire_data),
    .count                (rob_count),
    .busy                 (rob_busy)
  );

  // Output register
  tm_spine_output u_output (
    .clk         (clk_spine),
    .clk_reset   (clk_reset),
    .link_enable (link_enable),
    .push        (retire),
    .push_data   (retire_data),
    .push_ready  (retire_ready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .busy        (output_busy)
  );

  // APB slave and handshake
  tm_spine_apb u_apb (
    .pclk             (pclk_spine),
    .preset           (preset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_reset_status (clk_reset_status),
    .launch           (launch),
    .launch_table     (launch_table),
    .launch_write     (launch_write),
    .launch_select    (launch_select),
    .done             (done),
    .done_error       (done_error),
    .done_table_read  (done_table_read),
    .done_word        (done_word),
    .table_engine     (apb_table_engine),
    .table_code       (apb_table_code),
    .table_index      (apb_table_index),
    .table_data       (apb_table_data)
  );

  tm_spine_handshake_pclk u_handshake_pclk (
    .pclk             (pclk_spine),
    .pclk_free        (pclk),
    .preset           (preset),
    .launch           (launch),
    .launch_table     (launch_table),
    .launch_write     (launch_write),
    .launch_select    (launch_select),
    .launch_value     (apb_pwdata[13:0]),
    .done             (done),
    .done_error       (done_error),
    .done_table_read  (done_table_read),
    .done_word        (done_word),
    .busy             (handshake_busy),
    .request          (crossing_request),
    .request_sequence (crossing_sequence),
    .request_table    (crossing_table),
    .request_write    (crossing_write),
    .request_select   (crossing_select),
    .request_value    (crossing_value),
    .ack              (ack),
    .answer_sequence  (answer_sequence),
    .response_error   (response_error),
    .response_word    (word),
    .reset_flag       (reset_flag),
    .clk_reset_status (clk_reset_status)
  );

  tm_spine_handshake_clk u_handshake_clk (
    .clk                  (clk),
    .clk_reset            (clk_reset),
    .presetn              (presetn),
    .open                 (open),
    .request              (crossing_request),
    .request_sequence     (crossing_sequence),
    .request_table        (crossing_table),
    .request_write        (crossing_write),
    .request_select       (crossing_select),
    .request_value        (crossing_value),
    .request_engine       (apb_table_engine),
    .request_code         (apb_table_code),
    .request_index        (apb_table_index),
    .request_data         (apb_table_data),
    .clk_reset_status     (clk_reset_status),
    .ack                  (ack),
    .answer_sequence      (answer_sequence),
    .response_error       (response_error),
    .word                 (word),
    .reset_flag           (reset_flag),
    .tick_shift           (tick_shift),
    .refresh_period       (refresh_period),
    .write_tick_shift     (write_tick_shift),
    .write_refresh_period (write_refresh_period),
    .write_value          (write_value),
    .table_request        (table_pending),
    .table_active         (table_active),
    .table_engine         (table_engine),
    .table_write          (table_write),
    .table_code           (table_code),
    .table_index          (table_index),
    .table_issue          (|table_issue),
    .table_response       (|table_returned),
    .table_rdata          (response_rdata[table_engine]),
    .active               (handshake_active)
  );

endmodule
