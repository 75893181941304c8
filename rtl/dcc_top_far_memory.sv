module dcc_top_far_memory
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // writeback partition side
  input  logic              wb_awvalid,
  output logic              wb_awready,
  input  logic [ID_W-1:0]   wb_awid,
  input  logic [ADDR_W-1:0] wb_awaddr,
  input  logic [7:0]        wb_awlen,
  input  logic [2:0]        wb_awsize,
  input  logic [1:0]        wb_awburst,
  input  logic              wb_wvalid,
  output logic              wb_wready,
  input  logic [DATA_W-1:0] wb_wdata,
  input  logic [STRB_W-1:0] wb_wstrb,
  input  logic              wb_wlast,
  output logic              wb_bvalid,
  input  logic              wb_bready,
  output logic [ID_W-1:0]   wb_bid,
  output logic [1:0]        wb_bresp,
  input  logic              wb_arvalid,
  output logic              wb_arready,
  input  logic [ID_W-1:0]   wb_arid,
  input  logic [ADDR_W-1:0] wb_araddr,
  input  logic [7:0]        wb_arlen,
  input  logic [2:0]        wb_arsize,
  input  logic [1:0]        wb_arburst,
  output logic              wb_rvalid,
  input  logic              wb_rready,
  output logic [ID_W-1:0]   wb_rid,
  output logic [DATA_W-1:0] wb_rdata,
  output logic [1:0]        wb_rresp,
  output logic              wb_rlast,

  // far-memory port
  output logic              fm_awvalid,
  input  logic              fm_awready,
  output logic [ID_W-1:0]   fm_awid,
  output logic [ADDR_W-1:0] fm_awaddr,
  output logic [7:0]        fm_awlen,
  output logic [2:0]        fm_awsize,
  output logic [1:0]        fm_awburst,
  output logic              fm_wvalid,
  input  logic              fm_wready,
  output logic [DATA_W-1:0] fm_wdata,
  output logic [STRB_W-1:0] fm_wstrb,
  output logic              fm_wlast,
  input  logic              fm_bvalid,
  output logic              fm_bready,
  input  logic [ID_W-1:0]   fm_bid,
  input  logic [1:0]        fm_bresp,
  output logic              fm_arvalid,
  input  logic              fm_arready,
  output logic [ID_W-1:0]   fm_arid,
  output logic [ADDR_W-1:0] fm_araddr,
  output logic [7:0]        fm_arlen,
  output logic [2:0]        fm_arsize,
  output logic [1:0]        fm_arburst,
  input  logic              fm_rvalid,
  output logic              fm_rready,
  input  logic [ID_W-1:0]   fm_rid,
  input  logic [DATA_W-1:0] fm_rdata,
  input  logic [1:0]        fm_rresp,
  input  logic              fm_rlast
);

  localparam int AX_W = ID_W + ADDR_W + 8 + 3 + 2;
  localparam int W_W = DATA_W + STRB_W + 1;
  localparam int B_W = ID_W + 2;
  localparam int R_W = ID_W + DATA_W + 2 + 1;
  localparam logic [AX_W-1:0] AX_CONTROL = {{(ID_W + ADDR_W){1'b0}}, 8'hff, 3'b111, 2'b11};

  logic aw_valid;
  logic w_valid;
  logic ar_valid;
  logic b_ready;
  logic r_ready;

  // requests toward far memory
  dcc_top_pair_buffer #(.WIDTH(AX_W), .CONTROL(AX_CONTROL)) u_aw (
    .clk,
    .rst_n,
    .in_valid (wb_awvalid),
    .in_ready (wb_awready),
    .in_data  ({wb_awid, wb_awaddr, wb_awlen, wb_awsize, wb_awburst}),
    .out_valid(aw_valid),
    .out_ready(fm_awready),
    .out_data ({fm_awid, fm_awaddr, fm_awlen, fm_awsize, fm_awburst})
  );

  dcc_top_pair_buffer #(.WIDTH(W_W), .CONTROL(W_W'(1))) u_w (
    .clk,
    .rst_n,
    .in_valid (wb_wvalid),
    .in_ready (wb_wready),
    .in_data  ({wb_wdata, wb_wstrb, wb_wlast}),
    .out_valid(w_valid),
    .out_ready(fm_wready),
    .out_data ({fm_wdata, fm_wstrb, fm_wlast})
  );

  dcc_top_pair_buffer #(.WIDTH(AX_W), .CONTROL(AX_CONTROL)) u_ar (
    .clk,
    .rst_n,
    .in_valid (wb_arvalid),
    .in_ready (wb_arready),
    .in_data  ({wb_arid, wb_araddr, wb_arlen, wb_arsize, wb_arburst}),
    .out_valid(ar_valid),
    .out_ready(fm_arready),
    .out_data ({fm_arid, fm_araddr, fm_arlen, fm_arsize, fm_arburst})
  );

  // the reset register clears the handshakes a cycle before the skids do
  assign fm_awvalid = aw_valid & rst_n;
  assign fm_wvalid = w_valid & rst_n;
  assign fm_arvalid = ar_valid & rst_n;

  // answers from far memory
  dcc_skid #(.WIDTH(B_W)) u_b (
    .clk,
    .rst_n,
    .in_valid (fm_bvalid),
    .in_ready (b_ready),
    .in_data  ({fm_bid, fm_bresp}),
    .out_valid(wb_bvalid),
    .out_ready(wb_bready),
    .out_data ({wb_bid, wb_bresp})
  );

  dcc_skid #(.WIDTH(R_W)) u_r (
    .clk,
    .rst_n,
    .in_valid (fm_rvalid),
    .in_ready (r_ready),
    .in_data  ({fm_rid, fm_rdata, fm_rresp, fm_rlast}),
    .out_valid(wb_rvalid),
    .out_ready(wb_rready),
    .out_data ({wb_rid, wb_rdata, wb_rresp, wb_rlast})
  );

  assign fm_bready = b_ready & rst_n;
  assign fm_rready = r_ready & rst_n;

endmodule
