module kelson_dcc
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // upstream port 0, AXI4 slave
  input  logic                  up0_awvalid,
  output logic                  up0_awready,
  input  logic [ID_W-1:0]       up0_awid,
  input  logic [ADDR_W-1:0]     up0_awaddr,
  input  logic [7:0]            up0_awlen,
  input  logic [2:0]            up0_awsize,
  input  logic [1:0]            up0_awburst,
  input  logic                  up0_wvalid,
  output logic                  up0_wready,
  input  logic [DATA_W-1:0]     up0_wdata,
  input  logic [STRB_W-1:0]     up0_wstrb,
  input  logic                  up0_wlast,
  output logic                  up0_bvalid,
  input  logic                  up0_bready,
  output logic [ID_W-1:0]       up0_bid,
  output logic [1:0]            up0_bresp,
  input  logic                  up0_arvalid,
  output logic                  up0_arready,
  input  logic [ID_W-1:0]       up0_arid,
  input  logic [ADDR_W-1:0]     up0_araddr,
  input  logic [7:0]            up0_arlen,
  input  logic [2:0]            up0_arsize,
  input  logic [1:0]            up0_arburst,
  output logic                  up0_rvalid,
  input  logic                  up0_rready,
  output logic [ID_W-1:0]       up0_rid,
  output logic [DATA_W-1:0]     up0_rdata,
  output logic [1:0]            up0_rresp,
  output logic                  up0_rlast,

  // upstream port 1, AXI4 slave
  input  logic                  up1_awvalid,
  output logic                  up1_awready,
  input  logic [ID_W-1:0]       up1_awid,
  input  logic [ADDR_W-1:0]     up1_awaddr,
  input  logic [7:0]            up1_awlen,
  input  logic [2:0]            up1_awsize,
  input  logic [1:0]            up1_awburst,
  input  logic                  up1_wvalid,
  output logic                  up1_wready,
  input  logic [DATA_W-1:0]     up1_wdata,
  input  logic [STRB_W-1:0]     up1_wstrb,
  input  logic                  up1_wlast,
  output logic                  up1_bvalid,
  input  logic                  up1_bready,
  output logic [ID_W-1:0]       up1_bid,
  output logic [1:0]            up1_bresp,
  input  logic                  up1_arvalid,
  output logic                  up1_arready,
  input  logic [ID_W-1:0]       up1_arid,
  input  logic [ADDR_W-1:0]     up1_araddr,
  input  logic [7:0]            up1_arlen,
  input  logic [2:0]            up1_arsize,
  input  logic [1:0]            up1_arburst,
  output logic                  up1_rvalid,
  input  logic                  up1_rready,
  output logic [ID_W-1:0]       up1_rid,
  output logic [DATA_W-1:0]     up1_rdata,
  output logic [1:0]            up1_rresp,
  output logic                  up1_rlast,

  // DRAM-cache link of slice 0
  output logic                  dc0_req_valid,
  input  logic                  dc0_req_ready,
  output logic [2:0]            dc0_req_cmd,
  output logic [DC_SET_W-1:0]   dc0_req_set,
  output logic [1:0]            dc0_req_way,
  output logic [DC_ID_W-1:0]    dc0_req_id,
  output logic [DATA_W-1:0]     dc0_req_data,
  output logic [STRB_W-1:0]     dc0_req_mask,
  output logic                  dc0_req_last,
  input  logic                  dc0_rsp_valid,
  output logic                  dc0_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc0_rsp_id,
  input  logic [DATA_W-1:0]     dc0_rsp_data,
  input  logic                  dc0_rsp_last,

  // DRAM-cache link of slice 1
  output logic                  dc1_req_valid,
  input  logic                  dc1_req_ready,
  output logic [2:0]            dc1_req_cmd,
  output logic [DC_SET_W-1:0]   dc1_req_set,
  output logic [1:0]            dc1_req_way,
  output logic [DC_ID_W-1:0]    dc1_req_id,
  output logic [DATA_W-1:0]     dc1_req_data,
  output logic [STRB_W-1:0]     dc1_req_mask,
  output logic                  dc1_req_last,
  input  logic                  dc1_rsp_valid,
  output logic                  dc1_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc1_rsp_id,
  input  logic [DATA_W-1:0]     dc1_rsp_data,
  input  logic                  dc1_rsp_last,

  // DRAM-cache link of slice 2
  output logic                  dc2_req_valid,
  input  logic                  dc2_req_ready,
  output logic [2:0]            dc2_req_cmd,
  output logic [DC_SET_W-1:0]   dc2_req_set,
  output logic [1:0]            dc2_req_way,
  output logic [DC_ID_W-1:0]    dc2_req_id,
  output logic [DATA_W-1:0]     dc2_req_data,
  output logic [STRB_W-1:0]     dc2_req_mask,
  output logic                  dc2_req_last,
  input  logic                  dc2_rsp_valid,
  output logic                  dc2_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc2_rsp_id,
  input  logic [DATA_W-1:0]     dc2_rsp_data,
  input  logic                  dc2_rsp_last,

  // DRAM-cache link of slice 3
  output logic                  dc3_req_valid,
  input  logic                  dc3_req_ready,
  output logic [2:0]            dc3_req_cmd,
  output logic [DC_SET_W-1:0]   dc3_req_set,
  output logic [1:0]            dc3_req_way,
  output logic [DC_ID_W-1:0]    dc3_req_id,
  output logic [DATA_W-1:0]     dc3_req_data,
  output logic [STRB_W-1:0]     dc3_req_mask,
  output logic                  dc3_req_last,
  input  logic                  dc3_rsp_valid,
  output logic                  dc3_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc3_rsp_id,
  input  logic [DATA_W-1:0]     dc3_rsp_data,
  input  logic                  dc3_rsp_last,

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

  // scan
  input  logic                  scan_en,
  input  logic [83:0]           scan_in,
  output logic [83:0]           scan_out
);

  localparam int RESPONSE_DEPTH = 6;
  localparam int HOPS = SLICES + 2;

  logic                   top_rst_n;
  logic                   far_rst_n;
  logic [SLICES-1:0]      slice_rst_n;
  logic                   writeback_rst_n;
  logic [SLICES-1:0]      slice_init_done;
  logic                   writeback_init_done;
  logic [4:0]             partition_done;
  logic                   all_done;

  logic [SLICES-1:0]      read_offer [2][2];
  logic [ID_W-1:0]        read_id [2][2];
  logic [LINE_W-1:0]      read_line [2][2];
  logic [1:0]             read_taken [2];
  logic [SLICES-1:0]      write_offer [2][WRITE_SLOTS];
  logic [ID_W-1:0]        write_id [2][WRITE_SLOTS];
  logic [LINE_W-1:0]      write_line [2][WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] write_last [2];
  logic [DATA_W-1:0]      write_data [2][WRITE_SLOTS];
  logic [STRB_W-1:0]      write_strb [2][WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] write_taken [2];
  logic [1:0]             write_full;
  logic [2*(2+WRITE_SLOTS)-1:0] grant [SLICES];

  logic [SLICES-1:0]      buffer_valid [2];
  logic [SLICES-1:0]      buffer_complete [2];
  logic [SLICES-1:0]      buffer_write [2];
  logic [SLICES-1:0]      buffer_last [2];
  logic [SLICES-1:0]      buffer_urgent [2];
  logic [3:0]             buffer_answers [2][SLICES];
  logic [ID_W-1:0]        buffer_id [2][SLICES];
  logic [1:0]             buffer_resp [2][SLICES];
  logic [DATA_W-1:0]      buffer_data [2][SLICES];
  logic [SLICES-1:0]      buffer_space [2];
  logic [SLICES-1:0]      buffer_crowded [2];
  logic [SLICES-1:0]      read_pop [2];
  logic [SLICES-1:0]      write_pop [2];

  logic [SLICES-1:0]      slice_req_valid;
  logic [SLICES-1:0]      slice_req_ready;
  logic [SLICES-1:0]      slice_req_last;
  logic [SLICES-1:0]      slice_req_write;
  logic [SLICES-1:0]      slice_req_port;
  logic [ID_W-1:0]        slice_req_id [SLICES];
  logic [LINE_W-1:0]      slice_req_line [SLICES];
  logic [DATA_W-1:0]      slice_req_data [SLICES];
  logic [STRB_W-1:0]      slice_req_strb [SLICES];
  logic [SLICES-1:0]      slice_rsp_valid;
  logic [SLICES-1:0]      slice_rsp_ready;
  logic [SLICES-1:0]      slice_rsp_last;
  logic [SLICES-1:0]      slice_rsp_write;
  logic [SLICES-1:0]      slice_rsp_port;
  logic [ID_W-1:0]        slice_rsp_id [SLICES];
  logic [1:0]             slice_rsp_resp [SLICES];
  logic [DATA_W-1:0]      slice_rsp_data [SLICES];

  logic [SLICES-1:0]      wb_req_valid;
  logic [SLICES-1:0]      wb_req_ready;
  logic [2:0]             wb_req_kind [SLICES];
  logic [LINE_W-1:0]      wb_req_line [SLICES];
  logic [MSHR_ID_W-1:0]   wb_req_mshr [SLICES];
  logic [DATA_W-1:0]      wb_req_data [SLICES];
  logic [STRB_W-1:0]      wb_req_mask [SLICES];
  logic [SLICES-1:0]      wb_req_last;
  logic [SLICES-1:0]      wb_rsp_valid;
  logic [SLICES-1:0]      wb_rsp_ready;
  logic [1:0]             wb_rsp_kind [SLICES];
  logic [LINE_W-1:0]      wb_rsp_line [SLICES];
  logic [MSHR_ID_W-1:0]   wb_rsp_mshr [SLICES];
  logic [DATA_W-1:0]      wb_rsp_data [SLICES];
  logic [SLICES-1:0]      wb_rsp_last;
  logic [SLICES-1:0]      wb_rsp_err;
  logic [1:0]             wb_fm_util [SLICES];

  logic [HOPS-1:0]        ring_valid;
  logic [HOPS-1:0]        ring_write;
  logic [HOPS-1:0]        ring_done;
  logic [NODE_W-1:0]      ring_node [HOPS];
  logic [CFG_REG_W-1:0]   ring_reg [HOPS];
  logic [CFG_DATA_W-1:0]  ring_data [HOPS];
  logic                   ring_read_request;
  logic [NODE_W-1:0]      ring_read_node;
  logic [CFG_REG_W-1:0]   ring_read_reg;
  logic                   ring_read_accept;
  logic                   ring_read_complete;
  logic                   ring_write_request;
  logic [NODE_W-1:0]      ring_write_node;
  logic [CFG_REG_W-1:0]   ring_write_reg;
  logic [CFG_DATA_W-1:0]  ring_write_data;
  logic                   ring_write_accept;
  logic                   ring_write_complete;
  logic                   ring_complete_ok;
  logic [CFG_DATA_W-1:0]  ring_complete_data;
  logic                   unused_ring_read_request;
  logic [NODE_W-1:0]      unused_ring_read_node;
  logic [CFG_REG_W-1:0]   unused_ring_read_reg;
  logic                   unused_ring_write_request;
  logic [NODE_W-1:0]      unused_ring_write_node;
  logic [CFG_REG_W-1:0]   unused_ring_write_reg;
  logic [CFG_DATA_W-1:0]  unused_ring_write_data;

  logic                   far_awvalid;
  logic                   far_awready;
  logic [ID_W-1:0]        far_awid;
  logic [ADDR_W-1:0]      far_awaddr;
  logic [7:0]             far_awlen;
  logic [2:0]             far_awsize;
  logic [1:0]             far_awburst;
  logic                   far_wvalid;
  logic                   far_wready;
  logic [DATA_W-1:0]      far_wdata;
  logic [STRB_W-1:0]      far_wstrb;
  logic                   far_wlast;
  logic                   far_bvalid;
  logic                   far_bready;
  logic [ID_W-1:0]        far_bid;
  logic [1:0]             far_bresp;
  logic                   far_arvalid;
  logic                   far_arready;
  logic [ID_W-1:0]        far_arid;
  logic [ADDR_W-1:0]      far_araddr;
  logic [7:0]             far_arlen;
  logic [2:0]             far_arsize;
  logic [1:0]             far_arburst;
  logic                   far_rvalid;
  logic                   far_rready;
  logic [ID_W-1:0]        far_rid;
  logic [DATA_W-1:0]      far_rdata;
  logic [1:0]             far_rresp;
  logic                   far_rlast;

  // reset register tree
  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  // The far-memory stage stands at the east edge, about 350 um from the
  // top's reset register, so it captures rst_n in a register of its own.
  always_ff @(posedge clk) begin
    far_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{top_rst_n}};
    writeback_rst_n <= top_rst_n;
  end

  // partition initialization
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      partition_done <= '0;
      all_done <= 1'b0;
    end else begin
      partition_done <= {writeback_init_done, slice_init_done};
      all_done <= &partition_done;
    end
  end

  // upstream ports
  dcc_top_upstream #(.CONFIG_PORT(1'b1)) u_port0 (
    .clk,
    .rst_n              (top_rst_n),
    .init_done          (all_done),
    .scan_en,
    .awvalid            (up0_awvalid),
    .awready            (up0_awready),
    .awid               (up0_awid),
    .awaddr             (up0_awaddr),
    .awlen              (up0_awlen),
    .awsize             (up0_awsize),
    .awburst            (up0_awburst),
    .wvalid             (up0_wvalid),
    .wready             (up0_wready),
    .wdata              (up0_wdata),
    .wstrb              (up0_wstrb),
    .bvalid             (up0_bvalid),
    .bready             (up0_bready),
    .bid                (up0_bid),
    .bresp              (up0_bresp),
    .arvalid            (up0_arvalid),
    .arready            (up0_arready),
    .arid               (up0_arid),
    .araddr             (up0_araddr),
    .arlen              (up0_arlen),
    .arsize             (up0_arsize),
    .arburst            (up0_arburst),
    .rvalid             (up0_rvalid),
    .rready             (up0_rready),
    .rid                (up0_rid),
    .rdata              (up0_rdata),
    .rresp              (up0_rresp),
    .rlast              (up0_rlast),
    .read_offer         (read_offer[0]),
    .read_id            (read_id[0]),
    .read_line          (read_line[0]),
    .read_taken         (read_taken[0]),
    .write_offer        (write_offer[0]),
    .write_id           (write_id[0]),
    .write_line         (write_line[0]),
    .write_last         (write_last[0]),
    .write_data         (write_data[0]),
    .write_strb         (write_strb[0]),
    .write_taken        (write_taken[0]),
    .write_full         (write_full[0]),
    .buffer_valid       (buffer_valid[0]),
    .buffer_complete    (buffer_complete[0]),
    .buffer_write       (buffer_write[0]),
    .buffer_last        (buffer_last[0]),
    .buffer_urgent      (buffer_urgent[0]),
    .buffer_answers     (buffer_answers[0]),
    .buffer_id          (buffer_id[0]),
    .buffer_resp        (buffer_resp[0]),
    .buffer_data        (buffer_data[0]),
    .read_pop           (read_pop[0]),
    .write_pop          (write_pop[0]),
    .ring_read_request  (ring_read_request),
    .ring_read_node     (ring_read_node),
    .ring_read_reg      (ring_read_reg),
    .ring_read_accept   (ring_read_accept),
    .ring_read_complete (ring_read_complete),
    .ring_write_request (ring_write_request),
    .ring_write_node    (ring_write_node),
    .ring_write_reg     (ring_write_reg),
    .ring_write_data    (ring_write_data),
    .ring_write_accept  (ring_write_accept),
    .ring_write_complete(ring_write_complete),
    .ring_ok            (ring_complete_ok),
    .ring_data          (ring_complete_data)
  );

  dcc_top_upstream #(.CONFIG_PORT(1'b0)) u_port1 (
    .clk,
    .rst_n              (top_rst_n),
    .init_done          (all_done),
    .scan_en,
    .awvalid            (up1_awvalid),
    .awready            (up1_awready),
    .awid               (up1_awid),
    .awaddr             (up1_awaddr),
    .awlen              (up1_awlen),
    .awsize             (up1_awsize),
    .awburst            (up1_awburst),
    .wvalid             (up1_wvalid),
    .wready             (up1_wready),
    .wdata              (up1_wdata),
    .wstrb              (up1_wstrb),
    .bvalid             (up1_bvalid),
    .bready             (up1_bready),
    .bid                (up1_bid),
    .bresp              (up1_bresp),
    .arvalid            (up1_arvalid),
    .arready            (up1_arready),
    .arid               (up1_arid),
    .araddr             (up1_araddr),
    .arlen              (up1_arlen),
    .arsize             (up1_arsize),
    .arburst            (up1_arburst),
    .rvalid             (up1_rvalid),
    .rready             (up1_rready),
    .rid                (up1_rid),
    .rdata              (up1_rdata),
    .rresp              (up1_rresp),
    .rlast              (up1_rlast),
    .read_offer         (read_offer[1]),
    .read_id            (read_id[1]),
    .read_line          (read_line[1]),
    .read_taken         (read_taken[1]),
    .write_offer        (write_offer[1]),
    .write_id           (write_id[1]),
    .write_line         (write_line[1]),
    .write_last         (write_last[1]),
    .write_data         (write_data[1]),
    .write_strb         (write_strb[1]),
    .write_taken        (write_taken[1]),
    .write_full         (write_full[1]),
    .buffer_valid       (buffer_valid[1]),
    .buffer_complete    (buffer_complete[1]),
    .buffer_write       (buffer_write[1]),
    .buffer_last        (buffer_last[1]),
    .buffer_urgent      (buffer_urgent[1]),
    .buffer_answers     (buffer_answers[1]),
    .buffer_id          (buffer_id[1]),
    .buffer_resp        (buffer_resp[1]),
    .buffer_data        (buffer_data[1]),
    .read_pop           (read_pop[1]),
    .write_pop          (write_pop[1]),
    .ring_read_request  (unused_ring_read_request),
    .ring_read_node     (unused_ring_read_node),
    .ring_read_reg      (unused_ring_read_reg),
    .ring_read_accept   (1'b0),
    .ring_read_complete (1'b0),
    .ring_write_request (unused_ring_write_request),
    .ring_write_node    (unused_ring_write_node),
    .ring_write_reg     (unused_ring_write_reg),
    .ring_write_data    (unused_ring_write_data),
    .ring_write_accept  (1'b0),
    .ring_write_complete(1'b0),
    .ring_ok            (1'b0),
    .ring_data          ('0)
  );

  // request crossbar
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_request
    dcc_top_request_arbiter u_arbiter (
      .clk,
      .rst_n     (top_rst_n),
      .scan_en,
      .offer     ({write_offer[1][3][slice], write_offer[1][2][slice], write_offer[1][1][slice],
                   write_offer[1][0][slice], read_offer[1][1][slice], read_offer[1][0][slice],
                   write_offer[0][3][slice], write_offer[0][2][slice], write_offer[0][1][slice],
                   write_offer[0][0][slice], read_offer[0][1][slice], read_offer[0][0][slice]}),
      .write_full,
      .grant     (grant[slice]),
      .read_id,
      .read_line,
      .write_id,
      .write_line,
      .write_last,
      .write_data,
      .write_strb,
      .req_valid (slice_req_valid[slice]),
      .req_ready (slice_req_ready[slice]),
      .req_last  (slice_req_last[slice]),
      .req_write (slice_req_write[slice]),
      .req_port  (slice_req_port[slice]),
      .req_id    (slice_req_id[slice]),
      .req_line  (slice_req_line[slice]),
      .req_data  (slice_req_data[slice]),
      .req_strb  (slice_req_strb[slice])
    );
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_taken[port] = '0;
      write_taken[port] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        read_taken[port] = read_taken[port] | grant[slice][(2+WRITE_SLOTS)*port +: 2];
        write_taken[port] = write_taken[port] | grant[slice][(2+WRITE_SLOTS)*port + 2 +: WRITE_SLOTS];
      end
    end
  end

  // response crossbar
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_response
    for (genvar port = 0; port < 2; port++) begin : g_port
      dcc_top_response_buffer #(.DEPTH(RESPONSE_DEPTH)) u_buffer (
        .clk,
        .rst_n        (top_rst_n),
        .scan_en,
        .push         (slice_rsp_valid[slice] & slice_rsp_ready[slice] & (slice_rsp_port[slice] == 1'(port))),
        .push_last    (slice_rsp_last[slice]),
        .push_write   (slice_rsp_write[slice]),
        .push_id      (slice_rsp_id[slice]),
        .push_resp    (slice_rsp_resp[slice]),
        .push_data    (slice_rsp_data[slice]),
        .pop          (read_pop[port][slice] | write_pop[port][slice]),
        .head_valid   (buffer_valid[port][slice]),
        .head_complete(buffer_complete[port][slice]),
        .head_last    (buffer_last[port][slice]),
        .head_write   (buffer_write[port][slice]),
        .head_id      (buffer_id[port][slice]),
        .head_resp    (buffer_resp[port][slice]),
        .head_data    (buffer_data[port][slice]),
        .space_next   (buffer_space[port][slice]),
        .crowded      (buffer_crowded[port][slice]),
        .answers      (buffer_answers[port][slice])
      );
    end
  end

  // rsp_ready is registered. While the slice holds a beat, or has sent the
  // first beat of a read, the next beat's port is known and only that
  // port's buffer needs room. Otherwise both buffers must have room.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      slice_rsp_ready <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice_rsp_valid[slice] && (!slice_rsp_ready[slice] || !slice_rsp_last[slice])) begin
          slice_rsp_ready[slice] <= buffer_space[slice_rsp_port[slice]][slice];
        end else begin
          slice_rsp_ready[slice] <= buffer_space[0][slice] & buffer_space[1][slice];
        end
      end
    end
  end

  // A slice held back by a full buffer blocks its answers to the other port
  // too, so that buffer's port serves it first. Buffers that hold more than
  // one answer are served first as well, so that they rarely fill.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      buffer_urgent[0] <= '0;
      buffer_urgent[1] <= '0;
    end else begin
      buffer_urgent[0] <= (slice_rsp_valid & ~slice_rsp_ready & ~slice_rsp_port) | buffer_crowded[0];
      buffer_urgent[1] <= (slice_rsp_valid & ~slice_rsp_ready & slice_rsp_port) | buffer_crowded[1];
    end
  end

  // configuration ring
  dcc_top_ring_master u_ring (
    .clk,
    .rst_n         (top_rst_n),
    .partition_done,
    .read_request  (ring_read_request),
    .read_node     (ring_read_node),
    .read_reg      (ring_read_reg),
    .read_accept   (ring_read_accept),
    .read_complete (ring_read_complete),
    .write_request (ring_write_request),
    .write_node    (ring_write_node),
    .write_reg     (ring_write_reg),
    .write_data    (ring_write_data),
    .write_accept  (ring_write_accept),
    .write_complete(ring_write_complete),
    .complete_ok   (ring_complete_ok),
    .complete_data (ring_complete_data),
    .cfg_out_valid (ring_valid[0]),
    .cfg_out_write (ring_write[0]),
    .cfg_out_done  (ring_done[0]),
    .cfg_out_node  (ring_node[0]),
    .cfg_out_reg   (ring_reg[0]),
    .cfg_out_data  (ring_data[0]),
    .cfg_in_valid  (ring_valid[HOPS-1]),
    .cfg_in_done   (ring_done[HOPS-1]),
    .cfg_in_data   (ring_data[HOPS-1])
  );

  // partitions
  dcc_slice u_slice0 (
    .clk,
    .rst_n        (slice_rst_n[0]),
    .node_id      (3'd0),
    .init_done    (slice_init_done[0]),
    .req_valid    (slice_req_valid[0]),
    .req_ready    (slice_req_ready[0]),
    .req_last     (slice_req_last[0]),
    .req_write    (slice_req_write[0]),
    .req_port     (slice_req_port[0]),
    .req_id       (slice_req_id[0]),
    .req_line     (slice_req_line[0]),
    .req_data     (slice_req_data[0]),
    .req_strb     (slice_req_strb[0]),
    .rsp_valid    (slice_rsp_valid[0]),
    .rsp_ready    (slice_rsp_ready[0]),
    .rsp_last     (slice_rsp_last[0]),
    .rsp_write    (slice_rsp_write[0]),
    .rsp_port     (slice_rsp_port[0]),
    .rsp_id       (slice_rsp_id[0]),
    .rsp_resp     (slice_rsp_resp[0]),
    .rsp_data     (slice_rsp_data[0]),
    .dc_req_valid (dc0_req_valid),
    .dc_req_ready (dc0_req_ready),
    .dc_req_cmd   (dc0_req_cmd),
    .dc_req_set   (dc0_req_set),
    .dc_req_way   (dc0_req_way),
    .dc_req_id    (dc0_req_id),
    .dc_req_data  (dc0_req_data),
    .dc_req_mask  (dc0_req_mask),
    .dc_req_last  (dc0_req_last),
    .dc_rsp_valid (dc0_rsp_valid),
    .dc_rsp_ready (dc0_rsp_ready),
    .dc_rsp_id    (dc0_rsp_id),
    .dc_rsp_data  (dc0_rsp_data),
    .dc_rsp_last  (dc0_rsp_last),
    .wb_req_valid (wb_req_valid[0]),
    .wb_req_ready (wb_req_ready[0]),
    .wb_req_kind  (wb_req_kind[0]),
    .wb_req_line  (wb_req_line[0]),
    .wb_req_mshr  (wb_req_mshr[0]),
    .wb_req_data  (wb_req_data[0]),
    .wb_req_mask  (wb_req_mask[0]),
    .wb_req_last  (wb_req_last[0]),
    .wb_rsp_valid (wb_rsp_valid[0]),
    .wb_rsp_ready (wb_rsp_ready[0]),
    .wb_rsp_kind  (wb_rsp_kind[0]),
    .wb_rsp_line  (wb_rsp_line[0]),
    .wb_rsp_mshr  (wb_rsp_mshr[0]),
    .wb_rsp_data  (wb_rsp_data[0]),
    .wb_rsp_last  (wb_rsp_last[0]),
    .wb_rsp_err   (wb_rsp_err[0]),
    .wb_fm_util   (wb_fm_util[0]),
    .cfg_in_valid (ring_valid[0]),
    .cfg_in_write (ring_write[0]),
    .cfg_in_done  (ring_done[0]),
    .cfg_in_node  (ring_node[0]),
    .cfg_in_reg   (ring_reg[0]),
    .cfg_in_data  (ring_data[0]),
    .cfg_out_valid(ring_valid[1]),
    .cfg_out_write(ring_write[1]),
    .cfg_out_done (ring_done[1]),
    .cfg_out_node (ring_node[1]),
    .cfg_out_reg  (ring_reg[1]),
    .cfg_out_data (ring_data[1]),
    .scan_en,
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  dcc_slice u_slice1 (
    .clk,
    .rst_n        (slice_rst_n[1]),
    .node_id      (3'd1),
    .init_done    (slice_init_done[1]),
    .req_valid    (slice_req_valid[1]),
    .req_ready    (slice_req_ready[1]),
    .req_last     (slice_req_last[1]),
    .req_write    (slice_req_write[1]),
    .req_port     (slice_req_port[1]),
    .req_id       (slice_req_id[1]),
    .req_line     (slice_req_line[1]),
    .req_data     (slice_req_data[1]),
    .req_strb     (slice_req_strb[1]),
    .rsp_valid    (slice_rsp_valid[1]),
    .rsp_ready    (slice_rsp_ready[1]),
    .rsp_last     (slice_rsp_last[1]),
    .rsp_write    (slice_rsp_write[1]),
    .rsp_port     (slice_rsp_port[1]),
    .rsp_id       (slice_rsp_id[1]),
    .rsp_resp     (slice_rsp_resp[1]),
    .rsp_data     (slice_rsp_data[1]),
    .dc_req_valid (dc1_req_valid),
    .dc_req_ready (dc1_req_ready),
    .dc_req_cmd   (dc1_req_cmd),
    .dc_req_set   (dc1_req_set),
    .dc_req_way   (dc1_req_way),
    .dc_req_id    (dc1_req_id),
    .dc_req_data  (dc1_req_data),
    .dc_req_mask  (dc1_req_mask),
    .dc_req_last  (dc1_req_last),
    .dc_rsp_valid (dc1_rsp_valid),
    .dc_rsp_ready (dc1_rsp_ready),
    .dc_rsp_id    (dc1_rsp_id),
    .dc_rsp_data  (dc1_rsp_data),
    .dc_rsp_last  (dc1_rsp_last),
    .wb_req_valid (wb_req_valid[1]),
    .wb_req_ready (wb_req_ready[1]),
    .wb_req_kind  (wb_req_kind[1]),
    .wb_req_line  (wb_req_line[1]),
    .wb_req_mshr  (wb_req_mshr[1]),
    .wb_req_data  (wb_req_data[1]),
    .wb_req_mask  (wb_req_mask[1]),
    .wb_req_last  (wb_req_last[1]),
    .wb_rsp_valid (wb_rsp_valid[1]),
    .wb_rsp_ready (wb_rsp_ready[1]),
    .wb_rsp_kind  (wb_rsp_kind[1]),
    .wb_rsp_line  (wb_rsp_line[1]),
    .wb_rsp_mshr  (wb_rsp_mshr[1]),
    .wb_rsp_data  (wb_rsp_data[1]),
    .wb_rsp_last  (wb_rsp_last[1]),
    .wb_rsp_err   (wb_rsp_err[1]),
    .wb_fm_util   (wb_fm_util[1]),
    .cfg_in_valid (ring_valid[1]),
    .cfg_in_write (ring_write[1]),
    .cfg_in_done  (ring_done[1]),
    .cfg_in_node  (ring_node[1]),
    .cfg_in_reg   (ring_reg[1]),
    .cfg_in_data  (ring_data[1]),
    .cfg_out_valid(ring_valid[2]),
    .cfg_out_write(ring_write[2]),
    .cfg_out_done (ring_done[2]),
    .cfg_out_node (ring_node[2]),
    .cfg_out_reg  (ring_reg[2]),
    .cfg_out_data (ring_data[2]),
    .scan_en,
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  dcc_slice u_slice2 (
    .clk,
    .rst_n        (slice_rst_n[2]),
    .node_id      (3'd2),
    .init_done    (slice_init_done[2]),
    .req_valid    (slice_req_valid[2]),
    .req_ready    (slice_req_ready[2]),
    .req_last     (slice_req_last[2]),
    .req_write    (slice_req_write[2]),
    .req_port     (slice_req_port[2]),
    .req_id       (slice_req_id[2]),
    .req_line     (slice_req_line[2]),
    .req_data     (slice_req_data[2]),
    .req_strb     (slice_req_strb[2]),
    .rsp_valid    (slice_rsp_valid[2]),
    .rsp_ready    (slice_rsp_ready[2]),
    .rsp_last     (slice_rsp_last[2]),
    .rsp_write    (slice_rsp_write[2]),
    .rsp_port     (slice_rsp_port[2]),
    .rsp_id       (slice_rsp_id[2]),
    .rsp_resp     (slice_rsp_resp[2]),
    .rsp_data     (slice_rsp_data[2]),
    .dc_req_valid (dc2_req_valid),
    .dc_req_ready (dc2_req_ready),
    .dc_req_cmd   (dc2_req_cmd),
    .dc_req_set   (dc2_req_set),
    .dc_req_way   (dc2_req_way),
    .dc_req_id    (dc2_req_id),
    .dc_req_data  (dc2_req_data),
    .dc_req_mask  (dc2_req_mask),
    .dc_req_last  (dc2_req_last),
    .dc_rsp_valid (dc2_rsp_valid),
    .dc_rsp_ready (dc2_rsp_ready),
    .dc_rsp_id    (dc2_rsp_id),
    .dc_rsp_data  (dc2_rsp_data),
    .dc_rsp_last  (dc2_rsp_last),
    .wb_req_valid (wb_req_valid[2]),
    .wb_req_ready (wb_req_ready[2]),
    .wb_req_kind  (wb_req_kind[2]),
    .wb_req_line  (wb_req_line[2]),
    .wb_req_mshr  (wb_req_mshr[2]),
    .wb_req_data  (wb_req_data[2]),
    .wb_req_mask  (wb_req_mask[2]),
    .wb_req_last  (wb_req_last[2]),
    .wb_rsp_valid (wb_rsp_valid[2]),
    .wb_rsp_ready (wb_rsp_ready[2]),
    .wb_rsp_kind  (wb_rsp_kind[2]),
    .wb_rsp_line  (wb_rsp_line[2]),
    .wb_rsp_mshr  (wb_rsp_mshr[2]),
    .wb_rsp_data  (wb_rsp_data[2]),
    .wb_rsp_last  (wb_rsp_last[2]),
    .wb_rsp_err   (wb_rsp_err[2]),
    .wb_fm_util   (wb_fm_util[2]),
    .cfg_in_valid (ring_valid[2]),
    .cfg_in_write (ring_write[2]),
    .cfg_in_done  (ring_done[2]),
    .cfg_in_node  (ring_node[2]),
    .cfg_in_reg   (ring_reg[2]),
    .cfg_in_data  (ring_data[2]),
    .cfg_out_valid(ring_valid[3]),
    .cfg_out_write(ring_write[3]),
    .cfg_out_done (ring_done[3]),
    .cfg_out_node (ring_node[3]),
    .cfg_out_reg  (ring_reg[3]),
    .cfg_out_data (ring_data[3]),
    .scan_en,
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  dcc_slice u_slice3 (
    .clk,
    .rst_n        (slice_rst_n[3]),
    .node_id      (3'd3),
    .init_done    (slice_init_done[3]),
    .req_valid    (slice_req_valid[3]),
    .req_ready    (slice_req_ready[3]),
    .req_last     (slice_req_last[3]),
    .req_write    (slice_req_write[3]),
    .req_port     (slice_req_port[3]),
    .req_id       (slice_req_id[3]),
    .req_line     (slice_req_line[3]),
    .req_data     (slice_req_data[3]),
    .req_strb     (slice_req_strb[3]),
    .rsp_valid    (slice_rsp_valid[3]),
    .rsp_ready    (slice_rsp_ready[3]),
    .rsp_last     (slice_rsp_last[3]),
    .rsp_write    (slice_rsp_write[3]),
    .rsp_port     (slice_rsp_port[3]),
    .rsp_id       (slice_rsp_id[3]),
    .rsp_resp     (slice_rsp_resp[3]),
    .rsp_data     (slice_rsp_data[3]),
    .dc_req_valid (dc3_req_valid),
    .dc_req_ready (dc3_req_ready),
    .dc_req_cmd   (dc3_req_cmd),
    .dc_req_set   (dc3_req_set),
    .dc_req_way   (dc3_req_way),
    .dc_req_id    (dc3_req_id),
    .dc_req_data  (dc3_req_data),
    .dc_req_mask  (dc3_req_mask),
    .dc_req_last  (dc3_req_last),
    .dc_rsp_valid (dc3_rsp_valid),
    .dc_rsp_ready (dc3_rsp_ready),
    .dc_rsp_id    (dc3_rsp_id),
    .dc_rsp_data  (dc3_rsp_data),
    .dc_rsp_last  (dc3_rsp_last),
    .wb_req_valid (wb_req_valid[3]),
    .wb_req_ready (wb_req_ready[3]),
    .wb_req_kind  (wb_req_kind[3]),
    .wb_req_line  (wb_req_line[3]),
    .wb_req_mshr  (wb_req_mshr[3]),
    .wb_req_data  (wb_req_data[3]),
    .wb_req_mask  (wb_req_mask[3]),
    .wb_req_last  (wb_req_last[3]),
    .wb_rsp_valid (wb_rsp_valid[3]),
    .wb_rsp_ready (wb_rsp_ready[3]),
    .wb_rsp_kind  (wb_rsp_kind[3]),
    .wb_rsp_line  (wb_rsp_line[3]),
    .wb_rsp_mshr  (wb_rsp_mshr[3]),
    .wb_rsp_data  (wb_rsp_data[3]),
    .wb_rsp_last  (wb_rsp_last[3]),
    .wb_rsp_err   (wb_rsp_err[3]),
    .wb_fm_util   (wb_fm_util[3]),
    .cfg_in_valid (ring_valid[3]),
    .cfg_in_write (ring_write[3]),
    .cfg_in_done  (ring_done[3]),
    .cfg_in_node  (ring_node[3]),
    .cfg_in_reg   (ring_reg[3]),
    .cfg_in_data  (ring_data[3]),
    .cfg_out_valid(ring_valid[4]),
    .cfg_out_write(ring_write[4]),
    .cfg_out_done (ring_done[4]),
    .cfg_out_node (ring_node[4]),
    .cfg_out_reg  (ring_reg[4]),
    .cfg_out_data (ring_data[4]),
    .scan_en,
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  dcc_writeback u_writeback (
    .clk,
    .rst_n           (writeback_rst_n),
    .node_id         (NODE_WRITEBACK),
    .init_done       (writeback_init_done),
    .slice0_req_valid(wb_req_valid[0]),
    .slice0_req_ready(wb_req_ready[0]),
    .slice0_req_kind (wb_req_kind[0]),
    .slice0_req_line (wb_req_line[0]),
    .slice0_req_mshr (wb_req_mshr[0]),
    .slice0_req_data (wb_req_data[0]),
    .slice0_req_mask (wb_req_mask[0]),
    .slice0_req_last (wb_req_last[0]),
    .slice0_rsp_valid(wb_rsp_valid[0]),
    .slice0_rsp_ready(wb_rsp_ready[0]),
    .slice0_rsp_kind (wb_rsp_kind[0]),
    .slice0_rsp_line (wb_rsp_line[0]),
    .slice0_rsp_mshr (wb_rsp_mshr[0]),
    .slice0_rsp_data (wb_rsp_data[0]),
    .slice0_rsp_last (wb_rsp_last[0]),
    .slice0_rsp_err  (wb_rsp_err[0]),
    .slice0_fm_util  (wb_fm_util[0]),
    .slice1_req_valid(wb_req_valid[1]),
    .slice1_req_ready(wb_req_ready[1]),
    .slice1_req_kind (wb_req_kind[1]),
    .slice1_req_line (wb_req_line[1]),
    .slice1_req_mshr (wb_req_mshr[1]),
    .slice1_req_data (wb_req_data[1]),
    .slice1_req_mask (wb_req_mask[1]),
    .slice1_req_last (wb_req_last[1]),
    .slice1_rsp_valid(wb_rsp_valid[1]),
    .slice1_rsp_ready(wb_rsp_ready[1]),
    .slice1_rsp_kind (wb_rsp_kind[1]),
    .slice1_rsp_line (wb_rsp_line[1]),
    .slice1_rsp_mshr (wb_rsp_mshr[1]),
    .slice1_rsp_data (wb_rsp_data[1]),
    .slice1_rsp_last (wb_rsp_last[1]),
    .slice1_rsp_err  (wb_rsp_err[1]),
    .slice1_fm_util  (wb_fm_util[1]),
    .slice2_req_valid(wb_req_valid[2]),
    .slice2_req_ready(wb_req_ready[2]),
    .slice2_req_kind (wb_req_kind[2]),
    .slice2_req_line (wb_req_line[2]),
    .slice2_req_mshr (wb_req_mshr[2]),
    .slice2_req_data (wb_req_data[2]),
    .slice2_req_mask (wb_req_mask[2]),
    .slice2_req_last (wb_req_last[2]),
    .slice2_rsp_valid(wb_rsp_valid[2]),
    .slice2_rsp_ready(wb_rsp_ready[2]),
    .slice2_rsp_kind (wb_rsp_kind[2]),
    .slice2_rsp_line (wb_rsp_line[2]),
    .slice2_rsp_mshr (wb_rsp_mshr[2]),
    .slice2_rsp_data (wb_rsp_data[2]),
    .slice2_rsp_last (wb_rsp_last[2]),
    .slice2_rsp_err  (wb_rsp_err[2]),
    .slice2_fm_util  (wb_fm_util[2]),
    .slice3_req_valid(wb_req_valid[3]),
    .slice3_req_ready(wb_req_ready[3]),
    .slice3_req_kind (wb_req_kind[3]),
    .slice3_req_line (wb_req_line[3]),
    .slice3_req_mshr (wb_req_mshr[3]),
    .slice3_req_data (wb_req_data[3]),
    .slice3_req_mask (wb_req_mask[3]),
    .slice3_req_last (wb_req_last[3]),
    .slice3_rsp_valid(wb_rsp_valid[3]),
    .slice3_rsp_ready(wb_rsp_ready[3]),
    .slice3_rsp_kind (wb_rsp_kind[3]),
    .slice3_rsp_line (wb_rsp_line[3]),
    .slice3_rsp_mshr (wb_rsp_mshr[3]),
    .slice3_rsp_data (wb_rsp_data[3]),
    .slice3_rsp_last (wb_rsp_last[3]),
    .slice3_rsp_err  (wb_rsp_err[3]),
    .slice3_fm_util  (wb_fm_util[3]),
    .fm_awvalid      (far_awvalid),
    .fm_awready      (far_awready),
    .fm_awid         (far_awid),
    .fm_awaddr       (far_awaddr),
    .fm_awlen        (far_awlen),
    .fm_awsize       (far_awsize),
    .fm_awburst      (far_awburst),
    .fm_wvalid       (far_wvalid),
    .fm_wready       (far_wready),
    .fm_wdata        (far_wdata),
    .fm_wstrb        (far_wstrb),
    .fm_wlast        (far_wlast),
    .fm_bvalid       (far_bvalid),
    .fm_bready       (far_bready),
    .fm_bid          (far_bid),
    .fm_bresp        (far_bresp),
    .fm_arvalid      (far_arvalid),
    .fm_arready      (far_arready),
    .fm_arid         (far_arid),
    .fm_araddr       (far_araddr),
    .fm_arlen        (far_arlen),
    .fm_arsize       (far_arsize),
    .fm_arburst      (far_arburst),
    .fm_rvalid       (far_rvalid),
    .fm_rready       (far_rready),
    .fm_rid          (far_rid),
    .fm_rdata        (far_rdata),
    .fm_rresp        (far_rresp),
    .fm_rlast        (far_rlast),
    .cfg_in_valid    (ring_valid[4]),
    .cfg_in_write    (ring_write[4]),
    .cfg_in_done     (ring_done[4]),
    .cfg_in_node     (ring_node[4]),
    .cfg_in_reg      (ring_reg[4]),
    .cfg_in_data     (ring_data[4]),
    .cfg_out_valid   (ring_valid[5]),
    .cfg_out_write   (ring_write[5]),
    .cfg_out_done    (ring_done[5]),
    .cfg_out_node    (ring_node[5]),
    .cfg_out_reg     (ring_reg[5]),
    .cfg_out_data    (ring_data[5]),
    .scan_en,
    .scan_in         (scan_in[75:64]),
    .scan_out        (scan_out[75:64])
  );

  // far-memory register stage
  dcc_top_far_memory u_far_memory (
    .clk,
    .rst_n      (far_rst_n),
    .wb_awvalid (far_awvalid),
    .wb_awready (far_awready),
    .wb_awid    (far_awid),
    .wb_awaddr  (far_awaddr),
    .wb_awlen   (far_awlen),
    .wb_awsize  (far_awsize),
    .wb_awburst (far_awburst),
    .wb_wvalid  (far_wvalid),
    .wb_wready  (far_wready),
    .wb_wdata   (far_wdata),
    .wb_wstrb   (far_wstrb),
    .wb_wlast   (far_wlast),
    .wb_bvalid  (far_bvalid),
    .wb_bready  (far_bready),
    .wb_bid     (far_bid),
    .wb_bresp   (far_bresp),
    .wb_arvalid (far_arvalid),
    .wb_arready (far_arready),
    .wb_arid    (far_arid),
    .wb_araddr  (far_araddr),
    .wb_arlen   (far_arlen),
    .wb_arsize  (far_arsize),
    .wb_arburst (far_arburst),
    .wb_rvalid  (far_rvalid),
    .wb_rready  (far_rready),
    .wb_rid     (far_rid),
    .wb_rdata   (far_rdata),
    .wb_rresp   (far_rresp),
    .wb_rlast   (far_rlast),
    .fm_awvalid (fm_awvalid),
    .fm_awready (fm_awready),
    .fm_awid    (fm_awid),
    .fm_awaddr  (fm_awaddr),
    .fm_awlen   (fm_awlen),
    .fm_awsize  (fm_awsize),
    .fm_awburst (fm_awburst),
    .fm_wvalid  (fm_wvalid),
    .fm_wready  (fm_wready),
    .fm_wdata   (fm_wdata),
    .fm_wstrb   (fm_wstrb),
    .fm_wlast   (fm_wlast),
    .fm_bvalid  (fm_bvalid),
    .fm_bready  (fm_bready),
    .fm_bid     (fm_bid),
    .fm_bresp   (fm_bresp),
    .fm_arvalid (fm_arvalid),
    .fm_arready (fm_arready),
    .fm_arid    (fm_arid),
    .fm_araddr  (fm_araddr),
    .fm_arlen   (fm_arlen),
    .fm_arsize  (fm_arsize),
    .fm_arburst (fm_arburst),
    .fm_rvalid  (fm_rvalid),
    .fm_rready  (fm_rready),
    .fm_rid     (fm_rid),
    .fm_rdata   (fm_rdata),
    .fm_rresp   (fm_rresp),
    .fm_rlast   (fm_rlast)
  );

  // the top chain is not stitched yet
  assign scan_out[83:76] = '0;

endmodule
