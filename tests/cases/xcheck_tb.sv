`timescale 1ns/1ps

// An assertion samples before the edge, so a check at a clock edge does not
// race the flops that the edge loads.
`define KNOWN(signal) \
  assert property (@(posedge clk) checking |-> !$isunknown(signal)) \
    else begin \
      unknown++; \
      if (unknown <= 20) $error("%s is %b at edge %0d", `"signal`", $sampled(signal), cycle); \
    end

module xcheck_clock (
  output logic clk,
  output logic rst_n,
  output logic checking,
  output int   cycle
);

  localparam int RESET_CYCLES = 16;
  localparam real PERIOD = 0.833;

  int cycles = 500;

  initial cycle = 0;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rst_n = 1'b0;
    checking = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (cycles) @(negedge clk);
    checking = 1'b0;
    @(negedge clk);
    $finish;
  end

endmodule

module xcheck_dcc_slice;
  import dcc_pkg::*;

  logic clk, rst_n, checking;
  int cycle, unknown = 0;

  xcheck_clock u_clock (.*);

  // inputs, all low
  logic [NODE_W-1:0] node_id = '0;
  logic req_valid = 0, req_last = 0, req_write = 0, req_port = 0;
  logic [ID_W-1:0] req_id = '0;
  logic [LINE_W-1:0] req_line = '0;
  logic [DATA_W-1:0] req_data = '0;
  logic [STRB_W-1:0] req_strb = '0;
  logic rsp_ready = 0;
  logic dc_req_ready = 0, dc_rsp_valid = 0, dc_rsp_last = 0;
  logic [DC_ID_W-1:0] dc_rsp_id = '0;
  logic [DATA_W-1:0] dc_rsp_data = '0;
  logic wb_req_ready = 0, wb_rsp_valid = 0, wb_rsp_last = 0, wb_rsp_err = 0;
  logic [1:0] wb_rsp_kind = '0, wb_fm_util = '0;
  logic [LINE_W-1:0] wb_rsp_line = '0;
  logic [MSHR_ID_W-1:0] wb_rsp_mshr = '0;
  logic [DATA_W-1:0] wb_rsp_data = '0;
  logic cfg_in_valid = 0, cfg_in_write = 0, cfg_in_done = 0;
  logic [NODE_W-1:0] cfg_in_node = '0;
  logic [CFG_REG_W-1:0] cfg_in_reg = '0;
  logic [CFG_DATA_W-1:0] cfg_in_data = '0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;

  // outputs
  logic init_done, req_ready;
  logic rsp_valid, rsp_last, rsp_write, rsp_port;
  logic [ID_W-1:0] rsp_id;
  logic [1:0] rsp_resp;
  logic [DATA_W-1:0] rsp_data;
  logic dc_req_valid, dc_req_last, dc_rsp_ready;
  logic [2:0] dc_req_cmd;
  logic [DC_SET_W-1:0] dc_req_set;
  logic [1:0] dc_req_way;
  logic [DC_ID_W-1:0] dc_req_id;
  logic [DATA_W-1:0] dc_req_data;
  logic [STRB_W-1:0] dc_req_mask;
  logic wb_req_valid, wb_req_last, wb_rsp_ready;
  logic [2:0] wb_req_kind;
  logic [LINE_W-1:0] wb_req_line;
  logic [MSHR_ID_W-1:0] wb_req_mshr;
  logic [DATA_W-1:0] wb_req_data;
  logic [STRB_W-1:0] wb_req_mask;
  logic cfg_out_valid, cfg_out_write, cfg_out_done;
  logic [NODE_W-1:0] cfg_out_node;
  logic [CFG_REG_W-1:0] cfg_out_reg;
  logic [CFG_DATA_W-1:0] cfg_out_data;
  logic [15:0] scan_out;

  dcc_slice dut (.*);

  `KNOWN(init_done)
  `KNOWN(req_ready)
  `KNOWN(rsp_valid)
  `KNOWN(rsp_last)
  `KNOWN(rsp_write)
  `KNOWN(dc_req_valid)
  `KNOWN(dc_req_cmd)
  `KNOWN(dc_req_last)
  `KNOWN(dc_rsp_ready)
  `KNOWN(wb_req_valid)
  `KNOWN(wb_req_kind)
  `KNOWN(wb_req_last)
  `KNOWN(wb_rsp_ready)
  `KNOWN(cfg_out_valid)

  final begin
    if (unknown == 0) $display("XCHECK PASS dcc_slice %0d cycles", cycle);
    else $display("XCHECK FAIL dcc_slice %0d unknown samples", unknown);
  end

endmodule

module xcheck_dcc_writeback;
  import dcc_pkg::*;

  logic clk, rst_n, checking;
  int cycle, unknown = 0;

  xcheck_clock u_clock (.*);

  // inputs, all low
  logic [NODE_W-1:0] node_id = '0;
  logic slice0_req_valid = 0, slice1_req_valid = 0, slice2_req_valid = 0, slice3_req_valid = 0;
  logic slice0_req_last = 0, slice1_req_last = 0, slice2_req_last = 0, slice3_req_last = 0;
  logic slice0_rsp_ready = 0, slice1_rsp_ready = 0, slice2_rsp_ready = 0, slice3_rsp_ready = 0;
  logic [2:0] slice0_req_kind = '0, slice1_req_kind = '0, slice2_req_kind = '0, slice3_req_kind = '0;
  logic [LINE_W-1:0] slice0_req_line = '0, slice1_req_line = '0, slice2_req_line = '0, slice3_req_line = '0;
  logic [MSHR_ID_W-1:0] slice0_req_mshr = '0, slice1_req_mshr = '0, slice2_req_mshr = '0, slice3_req_mshr = '0;
  logic [DATA_W-1:0] slice0_req_data = '0, slice1_req_data = '0, slice2_req_data = '0, slice3_req_data = '0;
  logic [STRB_W-1:0] slice0_req_mask = '0, slice1_req_mask = '0, slice2_req_mask = '0, slice3_req_mask = '0;
  logic fm_awready = 0, fm_wready = 0, fm_bvalid = 0, fm_arready = 0, fm_rvalid = 0, fm_rlast = 0;
  logic [ID_W-1:0] fm_bid = '0, fm_rid = '0;
  logic [1:0] fm_bresp = '0, fm_rresp = '0;
  logic [DATA_W-1:0] fm_rdata = '0;
  logic cfg_in_valid = 0, cfg_in_write = 0, cfg_in_done = 0;
  logic [NODE_W-1:0] cfg_in_node = '0;
  logic [CFG_REG_W-1:0] cfg_in_reg = '0;
  logic [CFG_DATA_W-1:0] cfg_in_data = '0;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;

  // outputs
  logic init_done;
  logic slice0_req_ready, slice1_req_ready, slice2_req_ready, slice3_req_ready;
  logic slice0_rsp_valid, slice1_rsp_valid, slice2_rsp_valid, slice3_rsp_valid;
  logic slice0_rsp_last, slice1_rsp_last, slice2_rsp_last, slice3_rsp_last;
  logic slice0_rsp_err, slice1_rsp_err, slice2_rsp_err, slice3_rsp_err;
  logic [1:0] slice0_rsp_kind, slice1_rsp_kind, slice2_rsp_kind, slice3_rsp_kind;
  logic [LINE_W-1:0] slice0_rsp_line, slice1_rsp_line, slice2_rsp_line, slice3_rsp_line;
  logic [MSHR_ID_W-1:0] slice0_rsp_mshr, slice1_rsp_mshr, slice2_rsp_mshr, slice3_rsp_mshr;
  logic [DATA_W-1:0] slice0_rsp_data, slice1_rsp_data, slice2_rsp_data, slice3_rsp_data;
  logic [1:0] slice0_fm_util, slice1_fm_util, slice2_fm_util, slice3_fm_util;
  logic fm_awvalid, fm_wvalid, fm_wlast, fm_bready, fm_arvalid, fm_rready;
  logic [ID_W-1:0] fm_awid, fm_arid;
  logic [ADDR_W-1:0] fm_awaddr, fm_araddr;
  logic [7:0] fm_awlen, fm_arlen;
  logic [2:0] fm_awsize, fm_arsize;
  logic [1:0] fm_awburst, fm_arburst;
  logic [DATA_W-1:0] fm_wdata;
  logic [STRB_W-1:0] fm_wstrb;
  logic cfg_out_valid, cfg_out_write, cfg_out_done;
  logic [NODE_W-1:0] cfg_out_node;
  logic [CFG_REG_W-1:0] cfg_out_reg;
  logic [CFG_DATA_W-1:0] cfg_out_data;
  logic [11:0] scan_out;

  dcc_writeback dut (.*);

  `KNOWN(init_done)
  `KNOWN(slice0_req_ready)
  `KNOWN(slice1_req_ready)
  `KNOWN(slice2_req_ready)
  `KNOWN(slice3_req_ready)
  `KNOWN(slice0_rsp_valid)
  `KNOWN(slice1_rsp_valid)
  `KNOWN(slice2_rsp_valid)
  `KNOWN(slice3_rsp_valid)
  `KNOWN(slice0_rsp_kind)
  `KNOWN(slice1_rsp_kind)
  `KNOWN(slice2_rsp_kind)
  `KNOWN(slice3_rsp_kind)
  `KNOWN(slice0_rsp_last)
  `KNOWN(slice1_rsp_last)
  `KNOWN(slice2_rsp_last)
  `KNOWN(slice3_rsp_last)
  `KNOWN(fm_awvalid)
  `KNOWN(fm_wvalid)
  `KNOWN(fm_wlast)
  `KNOWN(fm_bready)
  `KNOWN(fm_arvalid)
  `KNOWN(fm_rready)
  `KNOWN(cfg_out_valid)

  final begin
    if (unknown == 0) $display("XCHECK PASS dcc_writeback %0d cycles", cycle);
    else $display("XCHECK FAIL dcc_writeback %0d unknown samples", unknown);
  end

endmodule

module xcheck_kelson_dcc;
  import dcc_pkg::*;

  logic clk, rst_n, checking;
  int cycle, unknown = 0;

  xcheck_clock u_clock (.*);

  // upstream inputs, all low
  logic up0_awvalid = 0, up0_wvalid = 0, up0_wlast = 0, up0_bready = 0, up0_arvalid = 0, up0_rready = 0;
  logic up1_awvalid = 0, up1_wvalid = 0, up1_wlast = 0, up1_bready = 0, up1_arvalid = 0, up1_rready = 0;
  logic [ID_W-1:0] up0_awid = '0, up0_arid = '0, up1_awid = '0, up1_arid = '0;
  logic [ADDR_W-1:0] up0_awaddr = '0, up0_araddr = '0, up1_awaddr = '0, up1_araddr = '0;
  logic [7:0] up0_awlen = '0, up0_arlen = '0, up1_awlen = '0, up1_arlen = '0;
  logic [2:0] up0_awsize = '0, up0_arsize = '0, up1_awsize = '0, up1_arsize = '0;
  logic [1:0] up0_awburst = '0, up0_arburst = '0, up1_awburst = '0, up1_arburst = '0;
  logic [DATA_W-1:0] up0_wdata = '0, up1_wdata = '0;
  logic [STRB_W-1:0] up0_wstrb = '0, up1_wstrb = '0;

  // DRAM-cache and far-memory inputs, all low
  logic dc0_req_ready = 0, dc1_req_ready = 0, dc2_req_ready = 0, dc3_req_ready = 0;
  logic dc0_rsp_valid = 0, dc1_rsp_valid = 0, dc2_rsp_valid = 0, dc3_rsp_valid = 0;
  logic dc0_rsp_last = 0, dc1_rsp_last = 0, dc2_rsp_last = 0, dc3_rsp_last = 0;
  logic [DC_ID_W-1:0] dc0_rsp_id = '0, dc1_rsp_id = '0, dc2_rsp_id = '0, dc3_rsp_id = '0;
  logic [DATA_W-1:0] dc0_rsp_data = '0, dc1_rsp_data = '0, dc2_rsp_data = '0, dc3_rsp_data = '0;
  logic fm_awready = 0, fm_wready = 0, fm_bvalid = 0, fm_arready = 0, fm_rvalid = 0, fm_rlast = 0;
  logic [ID_W-1:0] fm_bid = '0, fm_rid = '0;
  logic [1:0] fm_bresp = '0, fm_rresp = '0;
  logic [DATA_W-1:0] fm_rdata = '0;
  logic scan_en = 0;
  logic [83:0] scan_in = '0;

  // upstream outputs
  logic up0_awready, up0_wready, up0_bvalid, up0_arready, up0_rvalid, up0_rlast;
  logic up1_awready, up1_wready, up1_bvalid, up1_arready, up1_rvalid, up1_rlast;
  logic [ID_W-1:0] up0_bid, up0_rid, up1_bid, up1_rid;
  logic [1:0] up0_bresp, up0_rresp, up1_bresp, up1_rresp;
  logic [DATA_W-1:0] up0_rdata, up1_rdata;

  // DRAM-cache and far-memory outputs
  logic dc0_req_valid, dc1_req_valid, dc2_req_valid, dc3_req_valid;
  logic dc0_req_last, dc1_req_last, dc2_req_last, dc3_req_last;
  logic dc0_rsp_ready, dc1_rsp_ready, dc2_rsp_ready, dc3_rsp_ready;
  logic [2:0] dc0_req_cmd, dc1_req_cmd, dc2_req_cmd, dc3_req_cmd;
  logic [DC_SET_W-1:0] dc0_req_set, dc1_req_set, dc2_req_set, dc3_req_set;
  logic [1:0] dc0_req_way, dc1_req_way, dc2_req_way, dc3_req_way;
  logic [DC_ID_W-1:0] dc0_req_id, dc1_req_id, dc2_req_id, dc3_req_id;
  logic [DATA_W-1:0] dc0_req_data, dc1_req_data, dc2_req_data, dc3_req_data;
  logic [STRB_W-1:0] dc0_req_mask, dc1_req_mask, dc2_req_mask, dc3_req_mask;
  logic fm_awvalid, fm_wvalid, fm_wlast, fm_bready, fm_arvalid, fm_rready;
  logic [ID_W-1:0] fm_awid, fm_arid;
  logic [ADDR_W-1:0] fm_awaddr, fm_araddr;
  logic [7:0] fm_awlen, fm_arlen;
  logic [2:0] fm_awsize, fm_arsize;
  logic [1:0] fm_awburst, fm_arburst;
  logic [DATA_W-1:0] fm_wdata;
  logic [STRB_W-1:0] fm_wstrb;
  logic [83:0] scan_out;

  kelson_dcc dut (.*);

  `KNOWN(up0_awready)
  `KNOWN(up0_wready)
  `KNOWN(up0_bvalid)
  `KNOWN(up0_arready)
  `KNOWN(up0_rvalid)
  `KNOWN(up0_rlast)
  `KNOWN(up1_awready)
  `KNOWN(up1_wready)
  `KNOWN(up1_bvalid)
  `KNOWN(up1_arready)
  `KNOWN(up1_rvalid)
  `KNOWN(up1_rlast)
  `KNOWN(dc0_req_valid)
  `KNOWN(dc1_req_valid)
  `KNOWN(dc2_req_valid)
  `KNOWN(dc3_req_valid)
  `KNOWN(dc0_req_cmd)
  `KNOWN(dc1_req_cmd)
  `KNOWN(dc2_req_cmd)
  `KNOWN(dc3_req_cmd)
  `KNOWN(dc0_req_last)
  `KNOWN(dc1_req_last)
  `KNOWN(dc2_req_last)
  `KNOWN(dc3_req_last)
  `KNOWN(dc0_rsp_ready)
  `KNOWN(dc1_rsp_ready)
  `KNOWN(dc2_rsp_ready)
  `KNOWN(dc3_rsp_ready)
  `KNOWN(fm_awvalid)
  `KNOWN(fm_wvalid)
  `KNOWN(fm_wlast)
  `KNOWN(fm_bready)
  `KNOWN(fm_arvalid)
  `KNOWN(fm_rready)

  final begin
    if (unknown == 0) $display("XCHECK PASS kelson_dcc %0d cycles", cycle);
    else $display("XCHECK FAIL kelson_dcc %0d unknown samples", unknown);
  end

endmodule
