module dcc_top_request_arbiter
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // sources, six for each port: two read and then four write order
  // registers
  input  logic [2*(2+WRITE_SLOTS)-1:0] offer,
  input  logic [1:0]        write_full,
  output logic [2*(2+WRITE_SLOTS)-1:0] grant,
  input  logic [ID_W-1:0]   read_id [2][2],
  input  logic [LINE_W-1:0] read_line [2][2],
  input  logic [ID_W-1:0]   write_id [2][WRITE_SLOTS],
  input  logic [LINE_W-1:0] write_line [2][WRITE_SLOTS],
  input  logic [WRITE_SLOTS-1:0] write_last [2],
  input  logic [DATA_W-1:0] write_data [2][WRITE_SLOTS],
  input  logic [STRB_W-1:0] write_strb [2][WRITE_SLOTS],

  // crossbar register toward the slice
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_last,
  output logic              req_write,
  output logic              req_port,
  output logic [ID_W-1:0]   req_id,
  output logic [LINE_W-1:0] req_line,
  output logic [DATA_W-1:0] req_data,
  output logic [STRB_W-1:0] req_strb
);

  localparam int PORT_SOURCES = 2 + WRITE_SLOTS;
  localparam int SOURCES = 2 * PORT_SOURCES;
  localparam int BEAT_W = STRB_W + DATA_W;
  localparam int GATE_W = 32;
  localparam int GATES = (BEAT_W + GATE_W - 1) / GATE_W;

  logic               locked;
  logic [SOURCES-1:0] lock_select;
  logic [SOURCES-1:1] after_grant;
  logic [SOURCES-1:0] pressing;
  logic [SOURCES-1:0] fair_select;
  logic [SOURCES-1:0] press_select;
  logic               press;
  logic               jump;
  logic               jumped;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] after_select;
  logic               choice_port;
  logic               choice_write;
  logic [1:0]         choice_slot;
  logic               register_free;
  logic               take;
  logic [BEAT_W-1:0]  write_beat;
  logic [BEAT_W-1:0]  req_beat_n;

  function automatic logic [SOURCES-1:0] round_robin(logic [SOURCES-1:0] request, logic [SOURCES-1:1] after);
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] pick;
    masked = request & {after, 1'b0};
    pick = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (masked != '0 ? masked[source] : request[source]) begin
        pick = '0;
        pick[source] = 1'b1;
      end
    end
    return pick;
  endfunction

  // Writes of a port whose write registers are all full go first, but
  // never twice in a row past the round robin, and such a grant leaves the
  // pointer where it was. That keeps every other source's wait bounded.
  assign pressing = offer & {{WRITE_SLOTS{write_full[1]}}, 2'b00, {WRITE_SLOTS{write_full[0]}}, 2'b00};
  assign press = (pressing != '0) & ~jumped;
  assign fair_select = round_robin(offer, after_grant);
  assign press_select = round_robin(pressing, after_grant);

  // round robin, held on one write between its two beats
  always_comb begin
    if (locked) begin
      select = lock_select & offer;
    end else if (press) begin
      select = press_select;
    end else begin
      select = fair_select;
    end
  end

  assign jump = ~locked & press & (press_select != fair_select);

  always_comb begin
    after_select = '0;
    for (int source = 1; source < SOURCES; source++) begin
      after_select[source] = after_select[source - 1] | select[source - 1];
    end
  end

  // source s of a port is read register s for s below 2, else write
  // register s - 2
  assign choice_port = |select[SOURCES-1:PORT_SOURCES];
  assign choice_write = |{select[SOURCES-1:PORT_SOURCES+2], select[PORT_SOURCES-1:2]};
  assign choice_slot[0] = |{select[PORT_SOURCES+5], select[PORT_SOURCES+3], select[PORT_SOURCES+1],
                            select[5], select[3], select[1]};
  assign choice_slot[1] = |{select[PORT_SOURCES+5:PORT_SOURCES+4], select[5:4]};
  assign register_free = ~req_valid | req_ready;
  assign take = (select != '0) & register_free;
  assign grant = select & {SOURCES{register_free}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_select <= '0;
      after_grant <= '0;
      jumped <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (take) begin
        locked <= choice_write & ~write_last[choice_port][choice_slot];
        lock_select <= select;
        if (!locked) begin
          jumped <= jump;
        end
        if (!locked && !jump) begin
          after_grant <= after_select[SOURCES-1:1];
        end
      end
      if (register_free) begin
        req_valid <= take;
      end
    end
  end

  // crossbar register
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= choice_write;
      req_port <= choice_port;
      if (choice_write) begin
        req_last <= write_last[choice_port][choice_slot];
        req_id <= write_id[choice_port][choice_slot];
        req_line <= write_line[choice_port][choice_slot];
      end else begin
        req_last <= 1'b1;
        req_id <= read_id[choice_port][choice_slot[0]];
        req_line <= read_line[choice_port][choice_slot[0]];
      end
    end
  end

  // write beat of the granted source
  always_comb begin
    write_beat = '0;
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
        write_beat = write_beat | ({write_strb[port][slot], write_data[port][slot]} &
                                   {BEAT_W{select[port * PORT_SOURCES + 2 + slot]}});
      end
    end
  end

  // The data register loads in every cycle that the crossbar register is
  // free, so its clock gates see no grant. It is held inverted, because
  // the kit's flops have only an inverted output and the multiplexer
  // gives the complement for free. Each group of GATE_W bits has its own
  // clock gate, to keep the gated clock trees shallow.
  for (genvar group = 0; group < GATES; group++) begin : g_group
    localparam int LOW = group * GATE_W;
    localparam int WIDTH = (BEAT_W - LOW < GATE_W) ? BEAT_W - LOW : GATE_W;
    logic data_clk;

    dcc_clock_gate u_data_gate (
      .clk,
      .enable     (register_free),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      req_beat_n[LOW +: WIDTH] <= ~write_beat[LOW +: WIDTH];
    end
  end

  assign {req_strb, req_data} = ~req_beat_n;

endmodule
