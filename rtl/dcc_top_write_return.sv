module dcc_top_write_return
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // response buffers of the slices
  input  logic [SLICES-1:0] buffer_valid,
  input  logic [SLICES-1:0] buffer_write,
  input  logic [ID_W-1:0]   buffer_id [SLICES],
  input  logic [1:0]        buffer_resp [SLICES],
  output logic [SLICES-1:0] buffer_pop,

  // answers made in the top
  input  logic              local_valid,
  input  logic [ID_W-1:0]   local_id,
  input  logic [1:0]        local_resp,
  output logic              local_pop,

  // ID table
  output logic              clear,
  output logic [ID_W-1:0]   clear_id,

  // AXI4 B
  output logic              bvalid,
  input  logic              bready,
  output logic [ID_W-1:0]   bid,
  output logic [1:0]        bresp
);

  localparam int SOURCES = SLICES + 1;
  localparam int ANSWER_W = ID_W + 2;

  logic [SOURCES-1:0]  candidate;
  logic [SOURCES-1:0]  masked;
  logic [SOURCES-1:0]  select;
  logic [SOURCES-1:1]  after_grant;
  logic [SOURCES-1:0]  after_select;
  logic                push;
  logic                push_ready;
  logic                out_valid;
  logic [ANSWER_W-1:0] answer;

  assign candidate[SLICES-1:0] = buffer_valid & buffer_write;
  assign candidate[SLICES] = local_valid;
  assign masked = candidate & {after_grant, 1'b0};

  // round robin
  always_comb begin
    select = '0;
    if (masked != '0) begin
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
    after_select = '0;
    for (int source = 1; source < SOURCES; source++) begin
      after_select[source] = after_select[source - 1] | select[source - 1];
    end
  end

  always_comb begin
    answer = '0;
    for (int source = 0; source < SLICES; source++) begin
      answer = answer | ({buffer_id[source], buffer_resp[source]} & {ANSWER_W{select[source]}});
    end
    answer = answer | ({local_id, local_resp} & {ANSWER_W{select[SLICES]}});
  end

  assign push = (select != '0) & push_ready;
  assign buffer_pop = select[SLICES-1:0] & {SLICES{push}};
  assign local_pop = select[SLICES] & push;
  assign clear = push;
  assign clear_id = answer[ANSWER_W-1 -: ID_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_grant <= '0;
    end else if (push) begin
      after_grant <= after_select[SOURCES-1:1];
    end
  end

  // output register
  dcc_skid #(.WIDTH(ANSWER_W), .CONTROL(ANSWER_W'(2'b11))) u_output (
    .clk,
    .rst_n,
    .in_valid (push),
    .in_ready (push_ready),
    .in_data  (answer),
    .out_valid(out_valid),
    .out_ready(bready),
    .out_data ({bid, bresp})
  );

  assign bvalid = out_valid & rst_n;

endmodule
