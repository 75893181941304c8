module dcc_wb_registers
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_write,
  input  logic [CFG_REG_W-1:0]  reg_index,
  input  logic [CFG_DATA_W-1:0] reg_wdata,
  output logic [CFG_DATA_W-1:0] reg_rdata,

  input  logic                  init_done,
  input  logic [6:0]            lines_in_use,
  input  logic                  region_cleaned,
  input  logic                  line_written,
  input  logic                  write_error,
  input  logic                  notice_merged,
  input  logic                  notice_dropped,
  output logic [5:0]            threshold
);

  localparam logic [CFG_REG_W-1:0] REG_THRESHOLD = 3'd0;
  localparam logic [CFG_REG_W-1:0] REG_CLEANED = 3'd1;
  localparam logic [CFG_REG_W-1:0] REG_WRITES = 3'd2;
  localparam logic [CFG_REG_W-1:0] REG_NOTICES = 3'd3;
  localparam logic [CFG_REG_W-1:0] REG_WRITE_ERRORS = 3'd4;
  localparam logic [CFG_REG_W-1:0] REG_STATUS = 3'd5;

  logic [31:0] cleaned;
  logic [31:0] writes;
  logic [15:0] merged;
  logic [15:0] dropped;
  logic [31:0] write_errors;

  // events are registered before they are counted
  logic cleaned_event;
  logic written_event;
  logic error_event;
  logic merged_event;
  logic dropped_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleaned_event <= 1'b0;
      written_event <= 1'b0;
      error_event <= 1'b0;
      merged_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      cleaned_event <= region_cleaned;
      written_event <= line_written;
      error_event <= write_error;
      merged_event <= notice_merged;
      dropped_event <= notice_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 6'd16;
      cleaned <= '0;
      writes <= '0;
      write_errors <= '0;
      merged <= '0;
      dropped <= '0;
    end else begin
      if (reg_write & (reg_index == REG_THRESHOLD)) begin
        threshold <= reg_wdata[5:0];
      end
      if (cleaned_event) begin
        cleaned <= cleaned + 1'b1;
      end
      if (written_event) begin
        writes <= writes + 1'b1;
      end
      if (error_event) begin
        write_errors <= write_errors + 1'b1;
      end
      if (merged_event) begin
        merged <= merged + 1'b1;
      end
      if (dropped_event) begin
        dropped <= dropped + 1'b1;
      end
    end
  end

  always_comb begin
    case (reg_index)
      REG_THRESHOLD: reg_rdata = {26'd0, threshold};
      REG_CLEANED: reg_rdata = cleaned;
      REG_WRITES: reg_rdata = writes;
      REG_NOTICES: reg_rdata = {dropped, merged};
      REG_WRITE_ERRORS: reg_rdata = write_errors;
      REG_STATUS: reg_rdata = {24'd0, lines_in_use, init_done};
      default: reg_rdata = '0;
    endcase
  end

endmodule
