module dcc_slice_regs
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

  input  logic                  count_hit,
  input  logic                  count_miss,
  input  logic                  count_corrected,
  input  logic                  count_uncorrectable,
  input  logic [9:0]            selector,
  input  logic                  init_done,
  input  logic [5:0]            mshrs_in_use,
  input  logic [4:0]            credits,
  output logic [1:0]            policy
);

  logic        reg_write;
  logic [2:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;

  dcc_cfg_node u_node (
    .clk           (clk),
    .rst_n         (rst_n),
    .node_id       (node_id),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_write  (cfg_in_write),
    .cfg_in_done   (cfg_in_done),
    .cfg_in_node   (cfg_in_node),
    .cfg_in_reg    (cfg_in_reg),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_write (cfg_out_write),
    .cfg_out_done  (cfg_out_done),
    .cfg_out_node  (cfg_out_node),
    .cfg_out_reg   (cfg_out_reg),
    .cfg_out_data  (cfg_out_data),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy <= 2'd0;
      hits <= '0;
      misses <= '0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      if (reg_write && reg_index == 3'd0) begin
        policy <= reg_wdata[1:0];
      end
      hits <= hits + 32'(count_hit);
      misses <= misses + 32'(count_miss);
      corrected <= corrected + 16'(count_corrected);
      uncorrectable <= uncorrectable + 16'(count_uncorrectable);
    end
  end

  always_comb begin
    case (reg_index)
      3'd0: reg_rdata = {30'd0, policy};
      3'd1: reg_rdata = {22'd0, selector};
      3'd2: reg_rdata = hits;
      3'd3: reg_rdata = misses;
      3'd4: reg_rdata = {uncorrectable, corrected};
      3'd5: reg_rdata = {11'd0, credits, 2'd0, mshrs_in_use, 7'd0, init_done};
      default: reg_rdata = '0;
    endcase
  end

endmodule
