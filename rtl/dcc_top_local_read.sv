module dcc_top_local_read
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  idle,
  input  logic                  load,
  input  logic                  load_config,
  input  logic [ID_W-1:0]       load_id,
  input  logic [7:0]            load_len,
  input  logic [NODE_W-1:0]     load_node,
  input  logic [CFG_REG_W-1:0]  load_reg,

  // configuration ring
  output logic                  ring_request,
  output logic [NODE_W-1:0]     ring_node,
  output logic [CFG_REG_W-1:0]  ring_reg,
  input  logic                  ring_accept,
  input  logic                  ring_complete,
  input  logic                  ring_ok,
  input  logic [CFG_DATA_W-1:0] ring_data,

  // answer beats
  output logic                  beat_valid,
  output logic                  beat_last,
  output logic [ID_W-1:0]       beat_id,
  output logic [1:0]            beat_resp,
  output logic [DATA_W-1:0]     beat_data,
  input  logic                  beat_pop
);

  logic                  busy;
  logic                  waiting;
  logic                  error;
  logic [7:0]            remaining;
  logic [CFG_DATA_W-1:0] value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      ring_request <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      waiting <= load_config;
      ring_request <= load_config;
    end else begin
      if (ring_accept) begin
        ring_request <= 1'b0;
      end
      if (ring_complete) begin
        waiting <= 1'b0;
      end
      if (beat_pop && beat_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_id <= load_id;
      remaining <= load_len;
      ring_node <= load_node;
      ring_reg <= load_reg;
      value <= '0;
      error <= ~load_config;
    end else if (ring_complete) begin
      if (ring_ok) begin
        value <= ring_data;
      end else begin
        error <= 1'b1;
      end
    end else if (beat_pop) begin
      remaining <= remaining - 8'd1;
      value <= '0;
    end
  end

  assign idle = ~busy;
  assign beat_valid = busy & ~waiting;
  assign beat_last = remaining == 8'd0;
  assign beat_resp = error ? AXI_SLVERR : AXI_OKAY;
  assign beat_data = {{(DATA_W - CFG_DATA_W){1'b0}}, value};

endmodule
