module dcc_secded_dec
  import dcc_pkg::*;
(
  input  logic [TAG_DATA_W+TAG_CHECK_W-1:0] word,
  output logic [TAG_DATA_W-1:0]             data,
  output logic [TAG_CHECK_W-1:0]            check,
  output logic                              single_error,
  output logic                              double_error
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

  logic [TAG_DATA_W-1:0]  stored_data;
  logic [TAG_CHECK_W-1:0] stored_check;
  logic [TAG_CHECK_W-1:0] recomputed;
  logic [6:0]             syndrome;
  logic                   parity;
  logic [TAG_DATA_W-1:0]  data_flip;
  logic [TAG_CHECK_W-1:0] check_flip;

  assign stored_data = word[TAG_DATA_W-1:0];
  assign stored_check = word[TAG_DATA_W+TAG_CHECK_W-1:TAG_DATA_W];

  dcc_secded_enc u_enc (
    .data (stored_data),
    .check(recomputed)
  );

  assign syndrome = recomputed[6:0] ^ stored_check[6:0];
  // recomputed[7] already folds in the data and c[6:0], so this equals the
  // parity of the whole word.
  assign parity = recomputed[7] ^ stored_check[7] ^ (^syndrome);

  for (genvar j = 0; j < TAG_DATA_W; j++) begin : g_data
    localparam logic [6:0] H = h_code(j);
    assign data_flip[j] = parity & (syndrome == H);
  end

  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [6:0] P = 7'(1 << i);
    assign check_flip[i] = parity & (syndrome == P);
  end

  assign check_flip[7] = parity & (syndrome == 7'd0);

  assign data = stored_data ^ data_flip;
  assign check = stored_check ^ check_flip;
  assign single_error = parity;
  assign double_error = ~parity & (syndrome != 7'd0);

endmodule
