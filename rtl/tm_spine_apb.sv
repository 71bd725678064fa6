// APB slave

module tm_spine_apb
  import tm_pkg::*;
(
  input  logic        pclk,
  input  logic        preset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_reset_status,

  output logic        launch,
  output logic        launch_table,
  output logic        launch_write,
  output logic        launch_select,
  input  logic        done,
  input  logic        done_error,
  input  logic        done_table_read,
  input  logic [63:0] done_word,

  output logic [1:0]  table_engine,
  output logic [2:0]  table_code,
  output logic [8:0]  table_index,
  output logic [63:0] table_data
);

  logic        setup;
  logic        active;
  logic        complete;
  logic        clk_access;
  logic        invalid;
  logic        index_fits;
  logic        immediate;
  logic [31:0] read_value;
  logic        pready_q;

  // Start on the first selected cycle, so that a transfer whose setup phase
  // fell in the reset is answered one cycle late instead of never
  assign setup = apb_psel && !active;
  assign complete = apb_psel && apb_penable && pready_q;

  always_ff @(posedge pclk) begin
    if (preset)
      active <= 1'b0;
    else if (complete)
      active <= 1'b0;
    else if (apb_psel)
      active <= 1'b1;
  end

  // Check the index against the addressed table
  always_comb begin
    if (table_code == TBL_QUEUE_STATE || table_code == TBL_QUEUE_CONFIG)
      index_fits = 1'b1;
    else if (table_code == TBL_GROUP_STATE || table_code == TBL_GROUP_CONFIG)
      index_fits = (table_index[8] == 1'b0);
    else
      index_fits = (table_index[8:4] == 5'd0);
  end

  // Decode the address
  always_comb begin
    clk_access = 1'b0;
    invalid = 1'b0;
    read_value = '0;
    case (apb_paddr)
      REG_TICK_SHIFT: begin
        clk_access = 1'b1;
        invalid = apb_pwrite && (apb_pwdata[3:0] > TICK_SHIFT_MAX);
      end
      REG_REFRESH_PERIOD: begin
        clk_access = 1'b1;
      end
      REG_STATUS: begin
        read_value = {31'd0, clk_reset_status};
      end
      REG_TABLE_ADDR: begin
        read_value = {10'd0, table_engine, 1'b0, table_code, 7'd0, table_index};
      end
      REG_TABLE_DATA_LO: begin
        read_value = table_data[31:0];
      end
      REG_TABLE_DATA_HI: begin
        read_value = table_data[63:32];
      end
      REG_TABLE_CMD: begin
        clk_access = apb_pwrite;
        invalid = apb_pwrite && (apb_pwdata[1:0] == 2'd0 || apb_pwdata[1:0] == 2'd3 || table_code > TBL_PORT_CONFIG || !index_fits);
      end
      default: begin
        invalid = 1'b1;
      end
    endcase
  end

  // Answer pclk registers and refused accesses at once, hand the rest over
  assign immediate = setup && (!clk_access || invalid || clk_reset_status);
  assign launch = setup && clk_access && !invalid && !clk_reset_status;

  // A table command is always an APB write, and its code says read or write
  assign launch_table = (apb_paddr == REG_TABLE_CMD);
  assign launch_write = launch_table ? apb_pwdata[1] : apb_pwrite;
  assign launch_select = (apb_paddr == REG_REFRESH_PERIOD);

  always_ff @(posedge pclk) begin
    if (preset) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (immediate) begin
      pready_q <= 1'b1;
      apb_pslverr <= invalid || clk_access;
    end else if (done) begin
      pready_q <= 1'b1;
      apb_pslverr <= done_error;
    end else if (complete) begin
      pready_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (immediate)
      apb_prdata <= read_value;
    else if (done)
      apb_prdata <= done_word[31:0];
  end

  assign apb_pready = pready_q && !preset;

  // Table address and data
  always_ff @(posedge pclk) begin
    if (preset) begin
      table_engine <= '0;
      table_code <= '0;
      table_index <= '0;
    end else if (setup && apb_pwrite && apb_paddr == REG_TABLE_ADDR) begin
      table_engine <= apb_pwdata[21:20];
      table_code <= apb_pwdata[18:16];
      table_index <= apb_pwdata[8:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (preset)
      table_data[31:0] <= '0;
    else if (done_table_read)
      table_data[31:0] <= done_word[31:0];
    else if (setup && apb_pwrite && apb_paddr == REG_TABLE_DATA_LO)
      table_data[31:0] <= apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (preset)
      table_data[63:32] <= '0;
    else if (done_table_read)
      table_data[63:32] <= done_word[63:32];
    else if (setup && apb_pwrite && apb_paddr == REG_TABLE_DATA_HI)
      table_data[63:32] <= apb_pwdata;
  end

endmodule
