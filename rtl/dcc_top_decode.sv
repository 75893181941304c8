module dcc_top_decode
  import dcc_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic [ADDR_W-1:0] addr,
  input  logic [7:0]        len,
  input  logic [2:0]        size,
  input  logic [1:0]        burst,
  output logic              local_answer,
  output logic              config_access,
  output logic [SLICES-1:0] slice
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_32_BYTES = 3'd5;

  logic       line_form;
  logic       window;
  logic [1:0] pairs;

  // request form and window
  assign line_form = (len == 8'd1) & (size == SIZE_32_BYTES) & (burst == BURST_INCR) & (addr[5:0] == 6'd0);
  assign window = &addr[ADDR_W-1:16];
  assign config_access = CONFIG_PORT & window & line_form & (addr[11:9] <= NODE_TOP);
  assign local_answer = window | ~line_form;

  // slice hash
  always_comb begin
    pairs = '0;
    for (int pair = 0; pair < LINE_W / 2; pair++) begin
      pairs = pairs ^ addr[6 + 2 * pair +: 2];
    end
  end

  always_comb begin
    slice = '0;
    slice[pairs] = 1'b1;
  end

endmodule
