module dcc_secded_enc
  import dcc_pkg::*;
(
  input  logic [TAG_DATA_W-1:0]  data,
  output logic [TAG_CHECK_W-1:0] check
);

  // h(j), the j-th integer that is not a power of two
  function automatic logic [6:0] h_code(input int j);
    logic [6:0] code;
    int n;
    code = 7'd0;
    n = 0;
    for (int v = 1; v < 128; v++) begin
      if ((v & (v - 1)) != 0) begin
        if (n == j) begin
          code = v[6:0];
        end
        n++;
      end
    end
    return code;
  endfunction

  // the data bits that check bit i covers
  function automatic logic [TAG_DATA_W-1:0] check_mask(input logic [2:0] i);
    logic [TAG_DATA_W-1:0] mask;
    logic [6:0] code;
    for (int j = 0; j < TAG_DATA_W; j++) begin
      code = h_code(j);
      mask[j] = code[i];
    end
    return mask;
  endfunction

  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [TAG_DATA_W-1:0] MASK = check_mask(3'(i));
    assign check[i] = ^(data & MASK);
  end

  assign check[7] = ^{data, check[6:0]};

endmodule
