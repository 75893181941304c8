module dcc_cfg_node
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NODE_W-1:0]     node_id,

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

  output logic                  reg_write,
  output logic [CFG_REG_W-1:0]  reg_index,
  output logic [CFG_DATA_W-1:0] reg_wdata,
  input  logic [CFG_DATA_W-1:0] reg_rdata
);

  // input register
  logic                  in_valid;
  logic                  in_write;
  logic                  in_done;
  logic [NODE_W-1:0]     in_node;
  logic [CFG_REG_W-1:0]  in_reg;
  logic [CFG_DATA_W-1:0] in_data;
  logic                  take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= cfg_in_write;
    in_done <= cfg_in_done;
    in_node <= cfg_in_node;
    in_reg <= cfg_in_reg;
    in_data <= cfg_in_data;
  end

  assign take = in_valid & ~in_done & (in_node == node_id);

  assign reg_write = take & in_write;
  assign reg_index = in_reg;
  assign reg_wdata = in_data;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_write <= in_write;
    cfg_out_done <= in_done | take;
    cfg_out_node <= in_node;
    cfg_out_reg <= in_reg;
    if (take & ~in_write) begin
      cfg_out_data <= reg_rdata;
    end else begin
      cfg_out_data <= in_data;
    end
  end

endmodule
