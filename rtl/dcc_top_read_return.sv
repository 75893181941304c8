module dcc_top_read_return
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // response buffers of the slices
  input  logic [SLICES-1:0] buffer_complete,
  input  logic [SLICES-1:0] buffer_write,
  input  logic [SLICES-1:0] buffer_last,
  input  logic [SLICES-1:0] buffer_urgent,
  input  logic [ID_W-1:0]   buffer_id [SLICES],
  input  logic [1:0]        buffer_resp [SLICES],
  input  logic [DATA_W-1:0] buffer_data [SLICES],
  output logic [SLICES-1:0] buffer_pop,

  // answers made in the top
  input  logic              local_valid,
  input  logic              local_last,
  input  logic [ID_W-1:0]   local_id,
  input  logic [1:0]        local_resp,
  input  logic [DATA_W-1:0] local_data,
  output logic              local_pop,

  // ID table
  output logic              clear,
  output logic [ID_W-1:0]   clear_id,

  // AXI4 R
  output logic              rvalid,
  input  logic              rready,
  output logic [ID_W-1:0]   rid,
  output logic [DATA_W-1:0] rdata,
  output logic [1:0]        rresp,
  output logic              rlast
);

  localparam int SOURCES = SLICES + 1;
  localparam int BEAT_W = 1 + ID_W + 2 + DATA_W;
  localparam logic [BEAT_W-1:0] BEAT_CONTROL = {1'b1, {ID_W{1'b0}}, 2'b11, {DATA_W{1'b0}}};

  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] ready_answer;
  logic [SOURCES-1:0] favoured;
  logic [SOURCES-1:0] overdue;
  logic [1:0]         waited [SOURCES];
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:1] after_grant;
  logic [SOURCES-1:0] after_select;
  logic [SOURCES-1:0] lock_select;
  logic               locked;
  logic               decide;
  logic               push;
  logic               push_ready;
  logic               out_valid;
  logic [BEAT_W-1:0]  beat;

  assign ready_answer[SLICES-1:0] = buffer_complete & ~buffer_write;
  assign ready_answer[SLICES] = local_valid;

  // An answer that has lost three decisions is favoured as well, because
  // under steady load some held-back slice is favoured at every decision.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      overdue[source] = waited[source] == 2'd3;
    end
  end

  assign favoured = ready_answer & ({1'b0, buffer_urgent} | overdue);
  assign candidate = (favoured != '0 && !locked) ? favoured : ready_answer;
  assign masked = candidate & {after_grant, 1'b0};

  // round robin over whole answers, held until the last beat, among the
  // favoured ones if there are any
  always_comb begin
    select = '0;
    if (locked) begin
      select = lock_select & candidate;
    end else if (masked != '0) begin
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (masked[source]) begin
          select = '0;
          select[source] = 1'b1;
        end
      end
    end else begin
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (candidate[source]) begin
          select = '0;
          select[source] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    beat = '0;
    for (int source = 0; source < SLICES; source++) begin
      beat = beat | ({buffer_last[source], buffer_id[source], buffer_resp[source], buffer_data[source]} & {BEAT_W{select[source]}});
    end
    beat = beat | ({local_last, local_id, local_resp, local_data} & {BEAT_W{select[SLICES]}});
  end

  always_comb begin
    after_select = '0;
    for (int source = 1; source < SOURCES; source++) begin
      after_select[source] = after_select[source - 1] | select[source - 1];
    end
  end

  assign push = (select != '0) & push_ready;
  assign decide = push & ~locked;
  assign buffer_pop = select[SLICES-1:0] & {SLICES{push}};
  assign local_pop = select[SLICES] & push;
  assign clear = push & beat[BEAT_W-1];
  assign clear_id = beat[BEAT_W-2 -: ID_W];

  // decisions lost by each ready answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        waited[source] <= '0;
      end
    end else if (decide) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (select[source]) begin
          waited[source] <= '0;
        end else if (ready_answer[source] && !overdue[source]) begin
          waited[source] <= waited[source] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_select <= '0;
      after_grant <= '0;
    end else if (push) begin
      locked <= ~beat[BEAT_W-1];
      lock_select <= select;
      after_grant <= after_select[SOURCES-1:1];
    end
  end

  // output register
  dcc_skid #(.WIDTH(BEAT_W), .CONTROL(BEAT_CONTROL)) u_output (
    .clk,
    .rst_n,
    .in_valid (push),
    .in_ready (push_ready),
    .in_data  (beat),
    .out_valid(out_valid),
    .out_ready(rready),
    .out_data ({rlast, rid, rresp, rdata})
  );

  assign rvalid = out_valid & rst_n;

endmodule
