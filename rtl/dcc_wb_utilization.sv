module dcc_wb_utilization (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ar_fire,
  input  logic       w_fire,
  output logic [1:0] utilization
);

  logic       busy;
  logic [7:0] cycle;
  logic [8:0] count;
  logic [8:0] count_next;

  assign count_next = count + 9'(busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
      count <= '0;
      utilization <= '0;
    end else begin
      busy <= ar_fire | w_fire;
      cycle <= cycle + 1'b1;
      if (cycle == 8'hff) begin
        count <= '0;
        // a full window of 256 busy cycles gives 4, which is shown as 3
        utilization <= (count_next[8:6] > 3'd3) ? 2'd3 : count_next[7:6];
      end else begin
        count <= count_next;
      end
    end
  end

endmodule
