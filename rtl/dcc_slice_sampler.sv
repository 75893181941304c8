module dcc_slice_sampler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       transfer,
  input  logic [1:0] fm_util,
  input  logic       miss,
  input  logic [8:0] miss_set,
  output logic [9:0] selector
);

  logic [7:0] window;
  logic [8:0] busy_cycles;
  logic [2:0] dc_util;
  logic [1:0] fm_util_q;
  logic       leader_fill;
  logic       leader_bypass;
  logic [10:0] raised;
  logic [10:0] lowered;
  logic [8:0]  window_total;

  // utilization of the DRAM-cache link over windows of 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      busy_cycles <= '0;
      dc_util <= '0;
      fm_util_q <= '0;
    end else begin
      window <= window + 1'b1;
      fm_util_q <= fm_util;
      if (window == 8'hff) begin
        dc_util <= window_total[8:6];
        busy_cycles <= '0;
      end else begin
        busy_cycles <= busy_cycles + 9'(transfer);
      end
    end
  end

  assign window_total = busy_cycles + 9'(transfer);

  // dueling selector
  assign leader_fill = miss_set[3:0] == miss_set[8:5];
  assign leader_bypass = miss_set[3:0] == ~miss_set[8:5];
  assign raised = {1'b0, selector} + 11'd1 + 11'(dc_util);
  assign lowered = {1'b0, selector} - 11'd1 - 11'(fm_util_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selector <= 10'd512;
    end else if (miss && leader_fill) begin
      selector <= raised[10] ? 10'h3ff : raised[9:0];
    end else if (miss && leader_bypass) begin
      selector <= lowered[10] ? 10'h000 : lowered[9:0];
    end
  end

endmodule
