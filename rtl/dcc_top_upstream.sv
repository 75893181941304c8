module dcc_top_upstream
  import dcc_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_done,
  input  logic                  scan_en,

  // AXI4 slave
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [ID_W-1:0]       awid,
  input  logic [ADDR_W-1:0]     awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [DATA_W-1:0]     wdata,
  input  logic [STRB_W-1:0]     wstrb,
  output logic                  bvalid,
  input  logic                  bready,
  output logic [ID_W-1:0]       bid,
  output logic [1:0]            bresp,
  input  logic                  arvalid,
  output logic                  arready,
  input  logic [ID_W-1:0]       arid,
  input  logic [ADDR_W-1:0]     araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [ID_W-1:0]       rid,
  output logic [DATA_W-1:0]     rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,

  // order registers toward the request crossbar, two for reads and four
  // for writes
  output logic [SLICES-1:0]     read_offer [2],
  output logic [ID_W-1:0]       read_id [2],
  output logic [LINE_W-1:0]     read_line [2],
  input  logic [1:0]            read_taken,
  output logic [SLICES-1:0]     write_offer [WRITE_SLOTS],
  output logic [ID_W-1:0]       write_id [WRITE_SLOTS],
  output logic [LINE_W-1:0]     write_line [WRITE_SLOTS],
  output logic [WRITE_SLOTS-1:0] write_last,
  output logic [DATA_W-1:0]     write_data [WRITE_SLOTS],
  output logic [STRB_W-1:0]     write_strb [WRITE_SLOTS],
  input  logic [WRITE_SLOTS-1:0] write_taken,
  output logic                  write_full,

  // response buffers of this port
  input  logic [SLICES-1:0]     buffer_valid,
  input  logic [SLICES-1:0]     buffer_complete,
  input  logic [SLICES-1:0]     buffer_write,
  input  logic [SLICES-1:0]     buffer_last,
  input  logic [SLICES-1:0]     buffer_urgent,
  input  logic [3:0]            buffer_answers [SLICES],
  input  logic [ID_W-1:0]       buffer_id [SLICES],
  input  logic [1:0]            buffer_resp [SLICES],
  input  logic [DATA_W-1:0]     buffer_data [SLICES],
  output logic [SLICES-1:0]     read_pop,
  output logic [SLICES-1:0]     write_pop,

  // configuration ring master
  output logic                  ring_read_request,
  output logic [NODE_W-1:0]     ring_read_node,
  output logic [CFG_REG_W-1:0]  ring_read_reg,
  input  logic                  ring_read_accept,
  input  logic                  ring_read_complete,
  output logic                  ring_write_request,
  output logic [NODE_W-1:0]     ring_write_node,
  output logic [CFG_REG_W-1:0]  ring_write_reg,
  output logic [CFG_DATA_W-1:0] ring_write_data,
  input  logic                  ring_write_accept,
  input  logic                  ring_write_complete,
  input  logic                  ring_ok,
  input  logic [CFG_DATA_W-1:0] ring_data
);

  localparam int AX_W = ID_W + ADDR_W + 8 + 3 + 2;
  localparam int W_W = DATA_W + STRB_W;
  localparam int GATE_W = 32;
  localparam int GATES = (W_W + GATE_W - 1) / GATE_W;

  logic                  ar_valid;
  logic                  ar_in_ready;
  logic [ID_W-1:0]       ar_id;
  logic [ADDR_W-1:0]     ar_addr;
  logic [7:0]            ar_len;
  logic [2:0]            ar_size;
  logic [1:0]            ar_burst;
  logic                  ar_local;
  logic                  ar_config;
  logic [SLICES-1:0]     ar_slice;
  logic                  ar_busy;
  logic                  ar_to_order;
  logic                  ar_to_local;
  logic                  ar_pop;

  logic                  aw_valid;
  logic                  aw_in_ready;
  logic [ID_W-1:0]       aw_id;
  logic [ADDR_W-1:0]     aw_addr;
  logic [7:0]            aw_len;
  logic [2:0]            aw_size;
  logic [1:0]            aw_burst;
  logic                  aw_local;
  logic                  aw_config;
  logic [SLICES-1:0]     aw_slice;
  logic                  aw_busy;
  logic                  aw_to_order;
  logic                  aw_to_local;
  logic                  aw_pop;

  logic                  w_valid;
  logic                  w_in_ready;
  logic [DATA_W-1:0]     w_data;
  logic [STRB_W-1:0]     w_strb;
  logic [W_W-1:0]        w_beat;
  logic                  w_pop;

  logic [1:0]            read_valid;
  logic [SLICES-1:0]     read_target [2];
  logic [1:0]            read_load;

  logic [WRITE_SLOTS-1:0] write_valid;
  logic [WRITE_SLOTS-1:0] write_sent;
  logic [WRITE_SLOTS-1:0] write_second;
  logic [SLICES-1:0]     write_target [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] write_free;
  logic [WRITE_SLOTS-1:0] write_load;
  logic [WRITE_SLOTS-1:0] second_waiting;
  logic                  second_pending;
  logic                  write_space;

  logic                  local_read_idle;
  logic                  local_beat_valid;
  logic                  local_beat_last;
  logic [ID_W-1:0]       local_beat_id;
  logic [1:0]            local_beat_resp;
  logic [DATA_W-1:0]     local_beat_data;
  logic                  local_beat_pop;

  logic                  local_write_idle;
  logic                  local_draining;
  logic                  local_w_take;
  logic                  local_b_valid;
  logic [ID_W-1:0]       local_b_id;
  logic [1:0]            local_b_resp;
  logic                  local_b_pop;

  logic                  read_clear;
  logic [ID_W-1:0]       read_clear_id;
  logic                  write_clear;
  logic [ID_W-1:0]       write_clear_id;

  // input registers
  dcc_skid #(.WIDTH(AX_W)) u_ar_input (
    .clk,
    .rst_n,
    .in_valid (arvalid & init_done),
    .in_ready (ar_in_ready),
    .in_data  ({arid, araddr, arlen, arsize, arburst}),
    .out_valid(ar_valid),
    .out_ready(ar_pop),
    .out_data ({ar_id, ar_addr, ar_len, ar_size, ar_burst})
  );

  dcc_skid #(.WIDTH(AX_W)) u_aw_input (
    .clk,
    .rst_n,
    .in_valid (awvalid & init_done),
    .in_ready (aw_in_ready),
    .in_data  ({awid, awaddr, awlen, awsize, awburst}),
    .out_valid(aw_valid),
    .out_ready(aw_pop),
    .out_data ({aw_id, aw_addr, aw_len, aw_size, aw_burst})
  );

  dcc_skid #(.WIDTH(W_W)) u_w_input (
    .clk,
    .rst_n,
    .in_valid (wvalid & init_done),
    .in_ready (w_in_ready),
    .in_data  ({wdata, wstrb}),
    .out_valid(w_valid),
    .out_ready(w_pop),
    .out_data (w_beat)
  );

  assign {w_data, w_strb} = w_beat;

  // Upstream readies stay low until every partition is initialized. The
  // reset register clears them a cycle before the input registers do.
  assign arready = ar_in_ready & init_done & rst_n;
  assign awready = aw_in_ready & init_done & rst_n;
  assign wready = w_in_ready & init_done & rst_n;

  // read decode and ID check
  dcc_top_decode #(.CONFIG_PORT(CONFIG_PORT)) u_ar_decode (
    .addr         (ar_addr),
    .len          (ar_len),
    .size         (ar_size),
    .burst        (ar_burst),
    .local_answer (ar_local),
    .config_access(ar_config),
    .slice        (ar_slice)
  );

  dcc_top_id_table u_read_table (
    .clk,
    .rst_n,
    .scan_en,
    .check_id(ar_id),
    .busy    (ar_busy),
    .set     (ar_pop),
    .set_id  (ar_id),
    .clear   (read_clear),
    .clear_id(read_clear_id)
  );

  // A read waiting for a busy slice holds one order register while the
  // other takes the next read, so one hot slice does not stall the port.
  // Only a register that is already empty takes a read, which keeps the
  // grants out of the AR pop.
  assign ar_to_order = ar_valid & ~ar_local & ~ar_busy & ~&read_valid;
  assign ar_to_local = ar_valid & ar_local & ~ar_busy & local_read_idle;
  assign ar_pop = ar_to_order | ar_to_local;
  assign read_load[0] = ar_to_order & ~read_valid[0];
  assign read_load[1] = ar_to_order & read_valid[0];

  // The slices return both ports' answers in order on one link, so a
  // saturated R channel would fill the links and hold up the other port's
  // answers. The limit on open reads rises at 2 or fewer complete read
  // answers waiting for R and falls at 7 or more. A step shows only a
  // round trip later, so the limit moves at most once in 25 cycles, or in
  // 9 while no answer waits.
  localparam int LIMIT_FLOOR = 16;
  localparam int LIMIT_CEILING = 256;
  localparam int LIMIT_HOLD = 24;
  localparam int LIMIT_HOLD_STARVED = 8;
  localparam int BACKLOG_LOW = 2;
  localparam int BACKLOG_HIGH = 7;

  logic [ID_W:0] reads_open;
  logic [ID_W:0] reads_open_next;
  logic [ID_W:0] read_limit;
  logic [ID_W:0] limit_lowered;
  logic [4:0]    limit_hold;
  logic [5:0]    backlog;
  logic          limit_binding;
  logic          read_room;
  logic          read_done;

  assign read_done = |(read_pop & buffer_last);
  assign reads_open_next = reads_open + (ID_W+1)'(read_taken[0]) + (ID_W+1)'(read_taken[1]) - (ID_W+1)'(read_done);
  assign limit_binding = (reads_open >= read_limit) & |read_valid;

  // answers behind a write answer wait for B, not for R
  always_comb begin
    backlog = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!buffer_write[slice]) begin
        backlog = backlog + 6'(buffer_answers[slice]);
      end
    end
  end

  always_comb begin
    limit_lowered = (reads_open < read_limit) ? reads_open : read_limit;
    if (limit_lowered <= (ID_W+1)'(LIMIT_FLOOR)) begin
      limit_lowered = (ID_W+1)'(LIMIT_FLOOR);
    end else begin
      limit_lowered = limit_lowered - (ID_W+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
      read_room <= 1'b0;
      read_limit <= (ID_W+1)'(LIMIT_FLOOR);
      limit_hold <= '0;
    end else begin
      reads_open <= reads_open_next;
      read_room <= reads_open_next < read_limit;
      if (limit_hold != '0) begin
        limit_hold <= limit_hold - 5'd1;
      end else if (limit_binding && backlog <= 6'(BACKLOG_LOW) && read_limit < (ID_W+1)'(LIMIT_CEILING)) begin
        read_limit <= read_limit + (ID_W+1)'(1);
        limit_hold <= (backlog == '0) ? 5'(LIMIT_HOLD_STARVED) : 5'(LIMIT_HOLD);
      end else if (backlog >= 6'(BACKLOG_HIGH) && read_limit > (ID_W+1)'(LIMIT_FLOOR)) begin
        read_limit <= limit_lowered;
        limit_hold <= 5'(LIMIT_HOLD);
      end
    end
  end

  // read order registers
  for (genvar slot = 0; slot < 2; slot++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[slot] <= 1'b0;
      end else if (read_load[slot]) begin
        read_valid[slot] <= 1'b1;
      end else if (read_taken[slot]) begin
        read_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (read_load[slot]) begin
        read_id[slot] <= ar_id;
        read_line[slot] <= ar_addr[ADDR_W-1:6];
        read_target[slot] <= ar_slice;
      end
    end

    assign read_offer[slot] = read_target[slot] & {SLICES{read_valid[slot] & read_room}};
  end

  // write decode and ID check
  dcc_top_decode #(.CONFIG_PORT(CONFIG_PORT)) u_aw_decode (
    .addr         (aw_addr),
    .len          (aw_len),
    .size         (aw_size),
    .burst        (aw_burst),
    .local_answer (aw_local),
    .config_access(aw_config),
    .slice        (aw_slice)
  );

  dcc_top_id_table u_write_table (
    .clk,
    .rst_n,
    .scan_en,
    .check_id(aw_id),
    .busy    (aw_busy),
    .set     (aw_pop),
    .set_id  (aw_id),
    .clear   (write_clear),
    .clear_id(write_clear_id)
  );

  // W beats are taken in AW order, so the W head goes first to the second
  // beat of a write in an order register, then to a write answered here,
  // and only then to the first beat of the write at the head of AW. Three
  // order registers let two writes wait for busy slices while the next one
  // goes to another, so the W channel keeps flowing.
  // A register is refilled from the cycle after its second beat is taken,
  // so no grant from the crossbars across the strip reaches the AW and W
  // inputs. The fourth register makes up for the cycle.
  assign write_free = ~write_valid;
  assign second_waiting = write_valid & ~write_second;
  assign second_pending = |second_waiting;
  assign write_space = |write_free;
  assign aw_to_order = aw_valid & ~aw_local & ~aw_busy & write_space & w_valid & ~second_pending & ~local_draining;
  assign aw_to_local = aw_valid & aw_local & ~aw_busy & local_write_idle;
  assign aw_pop = aw_to_order | aw_to_local;
  assign w_pop = aw_to_order | (second_pending & w_valid) | local_w_take;
  always_comb begin
    write_load = '0;
    for (int slot = WRITE_SLOTS - 1; slot >= 0; slot--) begin
      if (write_free[slot]) begin
        write_load = '0;
        write_load[slot] = aw_to_order;
      end
    end
  end

  // The crossbars serve the writes of a port first while three of its four
  // registers are full, because a register frees only a cycle after its
  // last beat and the next writes would stall the W channel.
  assign write_full = (write_valid[0] & write_valid[1] & (write_valid[2] | write_valid[3])) |
                      (write_valid[2] & write_valid[3] & (write_valid[0] | write_valid[1]));

  // write order registers, each holding both beats of one write
  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : g_write
    logic              first_enable;
    logic              second_load;
    logic              header_clk;
    logic [ID_W-1:0]   header_id;
    logic [LINE_W-1:0] header_line;
    logic [SLICES-1:0] header_target;
    logic [W_W-1:0]    first_beat_n;
    logic [W_W-1:0]    second_beat_n;

    assign second_load = second_waiting[slot] & w_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[slot] <= 1'b0;
        write_sent[slot] <= 1'b0;
        write_second[slot] <= 1'b0;
      end else if (write_load[slot]) begin
        write_valid[slot] <= 1'b1;
        write_sent[slot] <= 1'b0;
        write_second[slot] <= 1'b0;
      end else if (write_taken[slot] && write_sent[slot]) begin
        write_valid[slot] <= 1'b0;
      end else begin
        if (write_taken[slot]) begin
          write_sent[slot] <= 1'b1;
        end
        if (second_load) begin
          write_second[slot] <= 1'b1;
        end
      end
    end

    // An empty register takes the header and the W head in every cycle
    // that a beat waits, so its clock gates see only registered state and
    // not the late AW decision. The load that makes it valid is one of
    // these cycles.
    assign first_enable = write_free[slot] & w_valid;

    dcc_clock_gate u_header_gate (
      .clk,
      .enable     (first_enable),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_id <= aw_id;
      header_line <= aw_addr[ADDR_W-1:6];
      header_target <= aw_slice;
    end

    assign write_id[slot] = header_id;
    assign write_line[slot] = header_line;
    assign write_target[slot] = header_target;

    // The beats are held inverted. The kit's flops have only an inverted
    // output, and the true data would need an inverter on every bit
    // before the crossbars, while the W input register already gives the
    // complement. Each group of GATE_W bits has its own clock gates, to
    // keep the gated clock trees shallow.
    for (genvar group = 0; group < GATES; group++) begin : g_group
      localparam int LOW = group * GATE_W;
      localparam int WIDTH = (W_W - LOW < GATE_W) ? W_W - LOW : GATE_W;
      logic first_clk;
      logic second_clk;

      dcc_clock_gate u_first_gate (
        .clk,
        .enable     (first_enable),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
      );

      always_ff @(posedge first_clk) begin
        first_beat_n[LOW +: WIDTH] <= ~w_beat[LOW +: WIDTH];
      end

      dcc_clock_gate u_second_gate (
        .clk,
        .enable     (second_load),
        .test_enable(scan_en),
        .gated_clk  (second_clk)
      );

      always_ff @(posedge second_clk) begin
        second_beat_n[LOW +: WIDTH] <= ~w_beat[LOW +: WIDTH];
      end
    end

    // the first beat may cross while the second is still at the W head,
    // because it is loaded into the order register in the same cycle
    assign write_offer[slot] = write_target[slot] & {SLICES{write_valid[slot] & (write_sent[slot] | write_second[slot] | w_valid)}};
    assign write_last[slot] = write_sent[slot];
    assign {write_data[slot], write_strb[slot]} = write_sent[slot] ? ~second_beat_n : ~first_beat_n;
  end

  // answers made in the top
  dcc_top_local_read u_local_read (
    .clk,
    .rst_n,
    .idle         (local_read_idle),
    .load         (ar_to_local),
    .load_config  (ar_config),
    .load_id      (ar_id),
    .load_len     (ar_len),
    .load_node    (ar_addr[11:9]),
    .load_reg     (ar_addr[8:6]),
    .ring_request (ring_read_request),
    .ring_node    (ring_read_node),
    .ring_reg     (ring_read_reg),
    .ring_accept  (ring_read_accept),
    .ring_complete(ring_read_complete),
    .ring_ok,
    .ring_data,
    .beat_valid   (local_beat_valid),
    .beat_last    (local_beat_last),
    .beat_id      (local_beat_id),
    .beat_resp    (local_beat_resp),
    .beat_data    (local_beat_data),
    .beat_pop     (local_beat_pop)
  );

  dcc_top_local_write u_local_write (
    .clk,
    .rst_n,
    .idle         (local_write_idle),
    .load         (aw_to_local),
    .load_config  (aw_config),
    .load_id      (aw_id),
    .load_len     (aw_len),
    .load_node    (aw_addr[11:9]),
    .load_reg     (aw_addr[8:6]),
    .draining     (local_draining),
    .w_valid      (w_valid & ~second_pending),
    .w_data       (w_data[CFG_DATA_W-1:0]),
    .w_take       (local_w_take),
    .ring_request (ring_write_request),
    .ring_node    (ring_write_node),
    .ring_reg     (ring_write_reg),
    .ring_data    (ring_write_data),
    .ring_accept  (ring_write_accept),
    .ring_complete(ring_write_complete),
    .ring_ok,
    .b_valid      (local_b_valid),
    .b_id         (local_b_id),
    .b_resp       (local_b_resp),
    .b_pop        (local_b_pop)
  );

  // response channels
  dcc_top_read_return u_read_return (
    .clk,
    .rst_n,
    .buffer_complete,
    .buffer_write,
    .buffer_last,
    .buffer_urgent,
    .buffer_id,
    .buffer_resp,
    .buffer_data,
    .buffer_pop (read_pop),
    .local_valid(local_beat_valid),
    .local_last (local_beat_last),
    .local_id   (local_beat_id),
    .local_resp (local_beat_resp),
    .local_data (local_beat_data),
    .local_pop  (local_beat_pop),
    .clear      (read_clear),
    .clear_id   (read_clear_id),
    .rvalid,
    .rready,
    .rid,
    .rdata,
    .rresp,
    .rlast
  );

  dcc_top_write_return u_write_return (
    .clk,
    .rst_n,
    .buffer_valid,
    .buffer_write,
    .buffer_id,
    .buffer_resp,
    .buffer_pop (write_pop),
    .local_valid(local_b_valid),
    .local_id   (local_b_id),
    .local_resp (local_b_resp),
    .local_pop  (local_b_pop),
    .clear      (write_clear),
    .clear_id   (write_clear_id),
    .bvalid,
    .bready,
    .bid,
    .bresp
  );

endmodule
