module dcc_top_local_write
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

  // W beats of this write
  output logic                  draining,
  input  logic                  w_valid,
  input  logic [CFG_DATA_W-1:0] w_data,
  output logic                  w_take,

  // configuration ring
  output logic                  ring_request,
  output logic [NODE_W-1:0]     ring_node,
  output logic [CFG_REG_W-1:0]  ring_reg,
  output logic [CFG_DATA_W-1:0] ring_data,
  input  logic                  ring_accept,
  input  logic                  ring_complete,
  input  logic                  ring_ok,

  // B answer
  output logic                  b_valid,
  output logic [ID_W-1:0]       b_id,
  output logic [1:0]            b_resp,
  input  logic                  b_pop
);

  logic       busy;
  logic       error;
  logic       config_access;
  logic       first;
  logic [7:0] remaining;
  logic       final_beat;

  assign w_take = draining & w_valid;
  assign final_beat = w_take & (remaining == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      draining <= 1'b0;
      ring_request <= 1'b0;
      b_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      draining <= 1'b1;
    end else begin
      if (final_beat) begin
        draining <= 1'b0;
        ring_request <= config_access;
        b_valid <= ~config_access;
      end
      if (ring_accept) begin
        ring_request <= 1'b0;
      end
      if (ring_complete) begin
        b_valid <= 1'b1;
      end
      if (b_pop) begin
        busy <= 1'b0;
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remaining <= load_len;
      config_access <= load_config;
      first <= 1'b1;
      b_id <= load_id;
      ring_node <= load_node;
      ring_reg <= load_reg;
      error <= ~load_config;
    end else begin
      if (w_take) begin
        remaining <= remaining - 8'd1;
        first <= 1'b0;
      end
      if (w_take && first) begin
        ring_data <= w_data;
      end
      if (ring_complete && !ring_ok) begin
        error <= 1'b1;
      end
    end
  end

  assign idle = ~busy;
  assign b_resp = error ? AXI_SLVERR : AXI_OKAY;

endmodule
