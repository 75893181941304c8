module dcc_writeback
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NODE_W-1:0]     node_id,
  output logic                  init_done,

  // slice 0 link
  input  logic                  slice0_req_valid,
  output logic                  slice0_req_ready,
  input  logic [2:0]            slice0_req_kind,
  input  logic [LINE_W-1:0]     slice0_req_line,
  input  logic [MSHR_ID_W-1:0]  slice0_req_mshr,
  input  logic [DATA_W-1:0]     slice0_req_data,
  input  logic [STRB_W-1:0]     slice0_req_mask,
  input  logic                  slice0_req_last,
  output logic                  slice0_rsp_valid,
  input  logic                  slice0_rsp_ready,
  output logic [1:0]            slice0_rsp_kind,
  output logic [LINE_W-1:0]     slice0_rsp_line,
  output logic [MSHR_ID_W-1:0]  slice0_rsp_mshr,
  output logic [DATA_W-1:0]     slice0_rsp_data,
  output logic                  slice0_rsp_last,
  output logic                  slice0_rsp_err,
  output logic [1:0]            slice0_fm_util,

  // slice 1 link
  input  logic                  slice1_req_valid,
  output logic                  slice1_req_ready,
  input  logic [2:0]            slice1_req_kind,
  input  logic [LINE_W-1:0]     slice1_req_line,
  input  logic [MSHR_ID_W-1:0]  slice1_req_mshr,
  input  logic [DATA_W-1:0]     slice1_req_data,
  input  logic [STRB_W-1:0]     slice1_req_mask,
  input  logic                  slice1_req_last,
  output logic                  slice1_rsp_valid,
  input  logic                  slice1_rsp_ready,
  output logic [1:0]            slice1_rsp_kind,
  output logic [LINE_W-1:0]     slice1_rsp_line,
  output logic [MSHR_ID_W-1:0]  slice1_rsp_mshr,
  output logic [DATA_W-1:0]     slice1_rsp_data,
  output logic                  slice1_rsp_last,
  output logic                  slice1_rsp_err,
  output logic [1:0]            slice1_fm_util,

  // slice 2 link
  input  logic                  slice2_req_valid,
  output logic                  slice2_req_ready,
  input  logic [2:0]            slice2_req_kind,
  input  logic [LINE_W-1:0]     slice2_req_line,
  input  logic [MSHR_ID_W-1:0]  slice2_req_mshr,
  input  logic [DATA_W-1:0]     slice2_req_data,
  input  logic [STRB_W-1:0]     slice2_req_mask,
  input  logic                  slice2_req_last,
  output logic                  slice2_rsp_valid,
  input  logic                  slice2_rsp_ready,
  output logic [1:0]            slice2_rsp_kind,
  output logic [LINE_W-1:0]     slice2_rsp_line,
  output logic [MSHR_ID_W-1:0]  slice2_rsp_mshr,
  output logic [DATA_W-1:0]     slice2_rsp_data,
  output logic                  slice2_rsp_last,
  output logic                  slice2_rsp_err,
  output logic [1:0]            slice2_fm_util,

  // slice 3 link
  input  logic                  slice3_req_valid,
  output logic                  slice3_req_ready,
  input  logic [2:0]            slice3_req_kind,
  input  logic [LINE_W-1:0]     slice3_req_line,
  input  logic [MSHR_ID_W-1:0]  slice3_req_mshr,
  input  logic [DATA_W-1:0]     slice3_req_data,
  input  logic [STRB_W-1:0]     slice3_req_mask,
  input  logic                  slice3_req_last,
  output logic                  slice3_rsp_valid,
  input  logic                  slice3_rsp_ready,
  output logic [1:0]            slice3_rsp_kind,
  output logic [LINE_W-1:0]     slice3_rsp_line,
  output logic [MSHR_ID_W-1:0]  slice3_rsp_mshr,
  output logic [DATA_W-1:0]     slice3_rsp_data,
  output logic                  slice3_rsp_last,
  output logic                  slice3_rsp_err,
  output logic [1:0]            slice3_fm_util,

  // far-memory AXI4 master
  output logic                  fm_awvalid,
  input  logic                  fm_awready,
  output logic [ID_W-1:0]       fm_awid,
  output logic [ADDR_W-1:0]     fm_awaddr,
  output logic [7:0]            fm_awlen,
  output logic [2:0]            fm_awsize,
  output logic [1:0]            fm_awburst,
  output logic                  fm_wvalid,
  input  logic                  fm_wready,
  output logic [DATA_W-1:0]     fm_wdata,
  output logic [STRB_W-1:0]     fm_wstrb,
  output logic                  fm_wlast,
  input  logic                  fm_bvalid,
  output logic                  fm_bready,
  input  logic [ID_W-1:0]       fm_bid,
  input  logic [1:0]            fm_bresp,
  output logic                  fm_arvalid,
  input  logic                  fm_arready,
  output logic [ID_W-1:0]       fm_arid,
  output logic [ADDR_W-1:0]     fm_araddr,
  output logic [7:0]            fm_arlen,
  output logic [2:0]            fm_arsize,
  output logic [1:0]            fm_arburst,
  input  logic                  fm_rvalid,
  output logic                  fm_rready,
  input  logic [ID_W-1:0]       fm_rid,
  input  logic [DATA_W-1:0]     fm_rdata,
  input  logic [1:0]            fm_rresp,
  input  logic                  fm_rlast,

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
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out
);

  localparam int REQ_W = 3 + LINE_W + MSHR_ID_W + DATA_W + STRB_W + 1;
  localparam int RSP_W = 2 + MSHR_ID_W + DATA_W + 1 + 1;
  localparam logic [RSP_W-1:0] RSP_CONTROL = {2'b11, {MSHR_ID_W{1'b0}}, {DATA_W{1'b0}}, 2'b11};
  localparam int R_W = ID_W + DATA_W + 2 + 1;
  localparam int A_W = ID_W + LINE_W;

  // The pin resets the output handshakes at once, the register resets the logic.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // slice links in

  logic [SLICES-1:0]                link_in_valid;
  logic [SLICES-1:0]                link_in_ready;
  logic [SLICES-1:0][REQ_W-1:0]     link_in_data;
  logic [SLICES-1:0]                link_valid;
  logic [SLICES-1:0]                link_ready;
  logic [SLICES-1:0][REQ_W-1:0]     link_data;
  logic [SLICES-1:0][2:0]           link_kind;
  logic [SLICES-1:0][LINE_W-1:0]    link_line;
  logic [SLICES-1:0][MSHR_ID_W-1:0] link_mshr;
  logic [SLICES-1:0][DATA_W-1:0]    link_payload;
  logic [SLICES-1:0][STRB_W-1:0]    link_mask;
  logic [SLICES-1:0]                link_last;

  assign link_in_valid = {slice3_req_valid, slice2_req_valid, slice1_req_valid, slice0_req_valid};
  assign link_in_data[0] = {slice0_req_kind, slice0_req_line, slice0_req_mshr, slice0_req_data, slice0_req_mask, slice0_req_last};
  assign link_in_data[1] = {slice1_req_kind, slice1_req_line, slice1_req_mshr, slice1_req_data, slice1_req_mask, slice1_req_last};
  assign link_in_data[2] = {slice2_req_kind, slice2_req_line, slice2_req_mshr, slice2_req_data, slice2_req_mask, slice2_req_last};
  assign link_in_data[3] = {slice3_req_kind, slice3_req_line, slice3_req_mshr, slice3_req_data, slice3_req_mask, slice3_req_last};
  assign slice0_req_ready = link_in_ready[0] & rst_n;
  assign slice1_req_ready = link_in_ready[1] & rst_n;
  assign slice2_req_ready = link_in_ready[2] & rst_n;
  assign slice3_req_ready = link_in_ready[3] & rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_link_in
    dcc_skid #(
      .WIDTH(REQ_W)
    ) u_skid (
      .clk      (clk),
      .rst_n    (reset_n),
      .in_valid (link_in_valid[s]),
      .in_ready (link_in_ready[s]),
      .in_data  (link_in_data[s]),
      .out_valid(link_valid[s]),
      .out_ready(link_ready[s]),
      .out_data (link_data[s])
    );

    assign {link_kind[s], link_line[s], link_mshr[s], link_payload[s], link_mask[s], link_last[s]} = link_data[s];
  end

  // arbitration

  logic                 head_valid;
  logic [1:0]           head_link;
  logic [2:0]           head_kind;
  logic [LINE_W-1:0]    head_line;
  logic [MSHR_ID_W-1:0] head_mshr;
  logic [DATA_W-1:0]    head_data;
  logic [STRB_W-1:0]    head_mask;
  logic                 head_first;
  logic [REGION_W-1:0]  head_region;
  logic                 stall;
  logic [SLICES-1:0]    read_hold;

  dcc_wb_link_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_kind  (link_kind),
    .link_line  (link_line),
    .link_mshr  (link_mshr),
    .link_data  (link_payload),
    .link_mask  (link_mask),
    .link_last  (link_last),
    .read_hold  (read_hold),
    .stall      (stall),
    .head_valid (head_valid),
    .head_link  (head_link),
    .head_kind  (head_kind),
    .head_line  (head_line),
    .head_mshr  (head_mshr),
    .head_data  (head_data),
    .head_mask  (head_mask),
    .head_first (head_first),
    .head_region(head_region)
  );

  // far-memory channels

  logic                 ar_valid;
  logic                 ar_ready;
  logic [ID_W-1:0]      ar_id;
  logic [LINE_W-1:0]    ar_line;
  logic                 ar_out_valid;
  logic [ID_W-1:0]      ar_out_id;
  logic [LINE_W-1:0]    ar_out_line;

  dcc_skid #(
    .WIDTH(A_W)
  ) u_ar (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (ar_valid),
    .in_ready (ar_ready),
    .in_data  ({ar_id, ar_line}),
    .out_valid(ar_out_valid),
    .out_ready(fm_arready),
    .out_data ({ar_out_id, ar_out_line})
  );

  // every request has the one-line form
  assign fm_arvalid = ar_out_valid & rst_n;
  assign fm_arid = ar_out_id;
  assign fm_araddr = {ar_out_line, 6'd0};
  assign fm_arlen = 8'd1;
  assign fm_arsize = 3'd5;
  assign fm_arburst = 2'b01;

  logic                 aw_valid;
  logic                 aw_ready;
  logic [ID_W-1:0]      aw_id;
  logic [LINE_W-1:0]    aw_line;
  logic                 aw_out_valid;
  logic [ID_W-1:0]      aw_out_id;
  logic [LINE_W-1:0]    aw_out_line;

  dcc_skid #(
    .WIDTH(A_W)
  ) u_aw (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (aw_valid),
    .in_ready (aw_ready),
    .in_data  ({aw_id, aw_line}),
    .out_valid(aw_out_valid),
    .out_ready(fm_awready),
    .out_data ({aw_out_id, aw_out_line})
  );

  assign fm_awvalid = aw_out_valid & rst_n;
  assign fm_awid = aw_out_id;
  assign fm_awaddr = {aw_out_line, 6'd0};
  assign fm_awlen = 8'd1;
  assign fm_awsize = 3'd5;
  assign fm_awburst = 2'b01;

  logic w_out_valid;

  assign fm_wvalid = w_out_valid & rst_n;

  logic                 r_in_ready;
  logic                 r_valid;
  logic                 r_ready;
  logic [ID_W-1:0]      r_id;
  logic [DATA_W-1:0]    r_data;
  logic [1:0]           r_resp;
  logic                 r_last;

  dcc_skid #(
    .WIDTH(R_W)
  ) u_r (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (fm_rvalid),
    .in_ready (r_in_ready),
    .in_data  ({fm_rid, fm_rdata, fm_rresp, fm_rlast}),
    .out_valid(r_valid),
    .out_ready(r_ready),
    .out_data ({r_id, r_data, r_resp, r_last})
  );

  assign fm_rready = r_in_ready & rst_n;

  logic                 b_in_ready;
  logic                 b_valid;
  logic [ID_W-1:0]      b_id;
  logic [1:0]           b_resp;
  logic                 write_failed;

  dcc_skid #(
    .WIDTH(ID_W + 2)
  ) u_b (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (fm_bvalid),
    .in_ready (b_in_ready),
    .in_data  ({fm_bid, fm_bresp}),
    .out_valid(b_valid),
    .out_ready(1'b1),
    .out_data ({b_id, b_resp})
  );

  assign fm_bready = b_in_ready & rst_n;
  assign write_failed = b_resp != AXI_OKAY;

  // writeback buffer

  logic [3:0]           context_region;
  logic [3:0]           decide_context_region;
  logic                 context_found;
  logic [1:0]           context_index;
  logic                 notice_valid;
  logic                 victim_valid;
  logic [LINE_W-1:0]    event_line;
  logic                 answer_valid;
  logic [1:0]           answer_context;
  logic [4:0]           answer_index;
  logic                 release_valid;
  logic [1:0]           release_context;
  logic                 release_ready;
  logic                 order_valid;
  logic [5:0]           order_slot;
  logic                 engine_read0;
  logic                 engine_read1;
  logic [5:0]           engine_slot;
  logic [63:0]          engine_select;
  logic                 engine_grant0;
  logic                 engine_grant1;
  logic [LINE_W-1:0]    engine_line;
  logic                 mask_beat;
  logic [STRB_W-1:0]    mask_value;
  logic [DATA_W-1:0]    sram_rdata0;
  logic [DATA_W-1:0]    sram_rdata1;
  logic                 hit_valid;
  logic                 hit_ready;
  logic [1:0]           hit_link;
  logic [MSHR_ID_W-1:0] hit_mshr;
  logic [DATA_W-1:0]    hit_data;
  logic                 hit_last;
  logic [6:0]           lines_in_use;

  dcc_wb_buffer u_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_link      (head_link),
    .head_kind      (head_kind),
    .head_line      (head_line),
    .head_mshr      (head_mshr),
    .head_data      (head_data),
    .head_mask      (head_mask),
    .head_first     (head_first),
    .stall          (stall),
    .context_region (context_region),
    .decide_context_region(decide_context_region),
    .context_found  (context_found),
    .context_index  (context_index),
    .read_hold      (read_hold),
    .ar_valid       (ar_valid),
    .ar_ready       (ar_ready),
    .ar_id          (ar_id),
    .ar_line        (ar_line),
    .notice_valid   (notice_valid),
    .victim_valid   (victim_valid),
    .event_line     (event_line),
    .answer_valid   (answer_valid),
    .answer_context (answer_context),
    .answer_index   (answer_index),
    .release_valid  (release_valid),
    .release_context(release_context),
    .release_ready  (release_ready),
    .response_valid (b_valid),
    .response_error (write_failed),
    .response_slot  (b_id[5:0]),
    .order_valid    (order_valid),
    .order_slot     (order_slot),
    .engine_read0   (engine_read0),
    .engine_read1   (engine_read1),
    .engine_slot    (engine_slot),
    .engine_select  (engine_select),
    .engine_grant0  (engine_grant0),
    .engine_grant1  (engine_grant1),
    .engine_line    (engine_line),
    .mask_beat      (mask_beat),
    .mask_value     (mask_value),
    .sram_rdata0    (sram_rdata0),
    .sram_rdata1    (sram_rdata1),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_link       (hit_link),
    .hit_mshr       (hit_mshr),
    .hit_data       (hit_data),
    .hit_last       (hit_last),
    .lines_in_use   (lines_in_use)
  );

  dcc_wb_write_engine u_engine (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .order_valid  (order_valid),
    .order_slot   (order_slot),
    .engine_read0 (engine_read0),
    .engine_read1 (engine_read1),
    .engine_slot  (engine_slot),
    .engine_select(engine_select),
    .engine_grant0(engine_grant0),
    .engine_grant1(engine_grant1),
    .engine_line  (engine_line),
    .mask_beat    (mask_beat),
    .mask_value   (mask_value),
    .sram_rdata0  (sram_rdata0),
    .sram_rdata1  (sram_rdata1),
    .aw_valid     (aw_valid),
    .aw_ready     (aw_ready),
    .aw_id        (aw_id),
    .aw_line      (aw_line),
    .w_valid      (w_out_valid),
    .w_ready      (fm_wready),
    .w_data       (fm_wdata),
    .w_strb       (fm_wstrb),
    .w_last       (fm_wlast)
  );

  // dirty-region tracker and region cleaning

  logic [5:0]              threshold;
  logic                    start_valid;
  logic [REGION_W-1:0]     start_region;
  logic [REGION_LINES-1:0] start_mask;
  logic                    start_ready;
  logic                    notice_merged;
  logic                    notice_dropped;
  logic                    tracker_done;

  dcc_wb_tracker u_tracker (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .notice_valid  (notice_valid),
    .victim_valid  (victim_valid),
    .event_line    (event_line),
    .threshold     (threshold),
    .start_valid   (start_valid),
    .start_region  (start_region),
    .start_mask    (start_mask),
    .start_ready   (start_ready),
    .notice_merged (notice_merged),
    .notice_dropped(notice_dropped),
    .init_done     (tracker_done)
  );

  assign init_done = tracker_done;

  logic                 request_valid;
  logic [1:0]           request_slice;
  logic [LINE_W-1:0]    request_line;
  logic                 request_taken;

  dcc_wb_cleaner u_cleaner (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_region   (start_region),
    .start_mask     (start_mask),
    .start_ready    (start_ready),
    .lookup_region  (head_region),
    .lookup_match   (context_region),
    .decide_match   (decide_context_region),
    .decide_index   (event_line[4:0]),
    .match_found    (context_found),
    .match_index    (context_index),
    .answer_valid   (answer_valid),
    .answer_context (answer_context),
    .answer_index   (answer_index),
    .release_valid  (release_valid),
    .release_context(release_context),
    .release_ready  (release_ready),
    .request_valid  (request_valid),
    .request_slice  (request_slice),
    .request_line   (request_line),
    .request_taken  (request_taken)
  );

  // credits, one per line freed by an OKAY write response

  logic [SLICES-1:0][4:0] credit_count;
  logic [SLICES-1:0]      credit_take;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic returned;

    assign returned = b_valid & ~write_failed & (b_id[7:6] == 2'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[s] <= '0;
      end else if (returned & ~credit_take[s]) begin
        credit_count[s] <= credit_count[s] + 1'b1;
      end else if (credit_take[s] & ~returned) begin
        credit_count[s] <= credit_count[s] - 1'b1;
      end
    end
  end

  // slice links out

  logic [SLICES-1:0]                far_take;
  logic [SLICES-1:0]                copy_take;
  logic [SLICES-1:0]                clean_take;
  logic [SLICES-1:0]                rsp_in_valid;
  logic [SLICES-1:0]                rsp_in_ready;
  logic [SLICES-1:0][RSP_W-1:0]     rsp_in_data;
  logic [SLICES-1:0]                rsp_valid;
  logic [SLICES-1:0][RSP_W-1:0]     rsp_data;
  logic [SLICES-1:0]                rsp_ready;

  assign rsp_ready = {slice3_rsp_ready, slice2_rsp_ready, slice1_rsp_ready, slice0_rsp_ready};

  for (genvar s = 0; s < SLICES; s++) begin : g_link_out
    logic [1:0]           kind;
    logic [MSHR_ID_W-1:0] mshr;
    logic [DATA_W-1:0]    data;
    logic                 last;
    logic                 err;

    dcc_wb_response_arbiter u_mux (
      .clk         (clk),
      .rst_n       (reset_n),
      .far_valid   (r_valid & (r_id[7:6] == 2'(s))),
      .far_take    (far_take[s]),
      .far_mshr    (r_id[MSHR_ID_W-1:0]),
      .far_data    (r_data),
      .far_last    (r_last),
      .far_err     (r_resp != AXI_OKAY),
      .copy_valid  (hit_valid & (hit_link == 2'(s))),
      .copy_take   (copy_take[s]),
      .copy_mshr   (hit_mshr),
      .copy_data   (hit_data),
      .copy_last   (hit_last),
      .credit_valid(credit_count[s] != '0),
      .credit_take (credit_take[s]),
      .clean_valid (request_valid & (request_slice == 2'(s))),
      .clean_take  (clean_take[s]),
      .clean_line  (request_line),
      .out_valid   (rsp_in_valid[s]),
      .out_ready   (rsp_in_ready[s]),
      .out_kind    (kind),
      .out_mshr    (mshr),
      .out_data    (data),
      .out_last    (last),
      .out_err     (err)
    );

    assign rsp_in_data[s] = {kind, mshr, data, last, err};

    dcc_skid #(
      .WIDTH  (RSP_W),
      .CONTROL(RSP_CONTROL)
    ) u_skid (
      .clk      (clk),
      .rst_n    (reset_n),
      .in_valid (rsp_in_valid[s]),
      .in_ready (rsp_in_ready[s]),
      .in_data  (rsp_in_data[s]),
      .out_valid(rsp_valid[s]),
      .out_ready(rsp_ready[s]),
      .out_data (rsp_data[s])
    );
  end

  assign r_ready = far_take != '0;
  assign hit_ready = copy_take != '0;
  assign request_taken = clean_take != '0;

  assign slice0_rsp_valid = rsp_valid[0] & rst_n;
  assign slice1_rsp_valid = rsp_valid[1] & rst_n;
  assign slice2_rsp_valid = rsp_valid[2] & rst_n;
  assign slice3_rsp_valid = rsp_valid[3] & rst_n;
  assign {slice0_rsp_kind, slice0_rsp_mshr, slice0_rsp_data, slice0_rsp_last, slice0_rsp_err} = rsp_data[0];
  assign slice0_rsp_line = slice0_rsp_data[LINE_W-1:0];
  assign {slice1_rsp_kind, slice1_rsp_mshr, slice1_rsp_data, slice1_rsp_last, slice1_rsp_err} = rsp_data[1];
  assign slice1_rsp_line = slice1_rsp_data[LINE_W-1:0];
  assign {slice2_rsp_kind, slice2_rsp_mshr, slice2_rsp_data, slice2_rsp_last, slice2_rsp_err} = rsp_data[2];
  assign slice2_rsp_line = slice2_rsp_data[LINE_W-1:0];
  assign {slice3_rsp_kind, slice3_rsp_mshr, slice3_rsp_data, slice3_rsp_last, slice3_rsp_err} = rsp_data[3];
  assign slice3_rsp_line = slice3_rsp_data[LINE_W-1:0];

  // far-memory utilization

  logic [1:0] utilization;

  dcc_wb_utilization u_utilization (
    .clk        (clk),
    .rst_n      (reset_n),
    .ar_fire    (ar_out_valid & fm_arready),
    .w_fire     (w_out_valid & fm_wready),
    .utilization(utilization)
  );

  assign slice0_fm_util = utilization;
  assign slice1_fm_util = utilization;
  assign slice2_fm_util = utilization;
  assign slice3_fm_util = utilization;

  // configuration

  logic                  node_out_valid;
  logic                  reg_write;
  logic [CFG_REG_W-1:0]  reg_index;
  logic [CFG_DATA_W-1:0] reg_wdata;
  logic [CFG_DATA_W-1:0] reg_rdata;

  dcc_cfg_node u_node (
    .clk          (clk),
    .rst_n        (reset_n),
    .node_id      (node_id),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_write (cfg_in_write),
    .cfg_in_done  (cfg_in_done),
    .cfg_in_node  (cfg_in_node),
    .cfg_in_reg   (cfg_in_reg),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(node_out_valid),
    .cfg_out_write(cfg_out_write),
    .cfg_out_done (cfg_out_done),
    .cfg_out_node (cfg_out_node),
    .cfg_out_reg  (cfg_out_reg),
    .cfg_out_data (cfg_out_data),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  assign cfg_out_valid = node_out_valid & rst_n;

  dcc_wb_registers u_registers (
    .clk           (clk),
    .rst_n         (reset_n),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .init_done     (tracker_done),
    .lines_in_use  (lines_in_use),
    .region_cleaned(release_valid),
    .line_written  (b_valid),
    .write_error   (b_valid & write_failed),
    .notice_merged (notice_merged),
    .notice_dropped(notice_dropped),
    .threshold     (threshold)
  );

  assign scan_out = '0;

endmodule
