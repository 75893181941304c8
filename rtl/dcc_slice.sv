module dcc_slice
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NODE_W-1:0]     node_id,
  output logic                  init_done,

  // crossbar request, one beat per transfer
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_last,
  input  logic                  req_write,
  input  logic                  req_port,
  input  logic [ID_W-1:0]       req_id,
  input  logic [LINE_W-1:0]     req_line,
  input  logic [DATA_W-1:0]     req_data,
  input  logic [STRB_W-1:0]     req_strb,

  // crossbar response
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic                  rsp_last,
  output logic                  rsp_write,
  output logic                  rsp_port,
  output logic [ID_W-1:0]       rsp_id,
  output logic [1:0]            rsp_resp,
  output logic [DATA_W-1:0]     rsp_data,

  // DRAM-cache link
  output logic                  dc_req_valid,
  input  logic                  dc_req_ready,
  output logic [2:0]            dc_req_cmd,
  output logic [DC_SET_W-1:0]   dc_req_set,
  output logic [1:0]            dc_req_way,
  output logic [DC_ID_W-1:0]    dc_req_id,
  output logic [DATA_W-1:0]     dc_req_data,
  output logic [STRB_W-1:0]     dc_req_mask,
  output logic                  dc_req_last,
  input  logic                  dc_rsp_valid,
  output logic                  dc_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc_rsp_id,
  input  logic [DATA_W-1:0]     dc_rsp_data,
  input  logic                  dc_rsp_last,

  // writeback partition link
  output logic                  wb_req_valid,
  input  logic                  wb_req_ready,
  output logic [2:0]            wb_req_kind,
  output logic [LINE_W-1:0]     wb_req_line,
  output logic [MSHR_ID_W-1:0]  wb_req_mshr,
  output logic [DATA_W-1:0]     wb_req_data,
  output logic [STRB_W-1:0]     wb_req_mask,
  output logic                  wb_req_last,
  input  logic                  wb_rsp_valid,
  output logic                  wb_rsp_ready,
  input  logic [1:0]            wb_rsp_kind,
  input  logic [LINE_W-1:0]     wb_rsp_line,
  input  logic [MSHR_ID_W-1:0]  wb_rsp_mshr,
  input  logic [DATA_W-1:0]     wb_rsp_data,
  input  logic                  wb_rsp_last,
  input  logic                  wb_rsp_err,
  input  logic [1:0]            wb_fm_util,

  // configuration ring
  input  logic                  cfg_in_valid,
  input  logic                  cfg_in_write,
  input  logic                  cfg_in_done,
  input  logic [NODE_W-1:0]     cfg_in_node,
  input  logic [CFG_REG_W-1:0]  cfg_in_reg,
  input  logic [CFG_DATA_W-1:0] cfg_in_data,
  output logic                  cfg_out_valid,
  output logic                  cfg_out_write,
  output logic                  cfg_out_done,
  output logic [NODE_W-1:0]     cfg_out_node,
  output logic [CFG_REG_W-1:0]  cfg_out_reg,
  output logic [CFG_DATA_W-1:0] cfg_out_data,

  // scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

endmodule
