module dcc_wb_response_arbiter
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // fill data from far memory
  input  logic                  far_valid,
  output logic                  far_take,
  input  logic [MSHR_ID_W-1:0]  far_mshr,
  input  logic [DATA_W-1:0]     far_data,
  input  logic                  far_last,
  input  logic                  far_err,

  // fill data from the buffer
  input  logic                  copy_valid,
  output logic                  copy_take,
  input  logic [MSHR_ID_W-1:0]  copy_mshr,
  input  logic [DATA_W-1:0]     copy_data,
  input  logic                  copy_last,

  input  logic                  credit_valid,
  output logic                  credit_take,

  input  logic                  clean_valid,
  output logic                  clean_take,
  input  logic [LINE_W-1:0]     clean_line,

  // link output register
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [1:0]            out_kind,
  output logic [MSHR_ID_W-1:0]  out_mshr,
  output logic [DATA_W-1:0]     out_data,
  output logic                  out_last,
  output logic                  out_err
);

  // Once a fill's first beat is out, its source keeps the link until the
  // beat with last, so a clean request or credit never splits a fill.
  logic far_locked;
  logic copy_locked;

  always_comb begin
    far_take = 1'b0;
    copy_take = 1'b0;
    credit_take = 1'b0;
    clean_take = 1'b0;
    if (out_ready) begin
      if (far_locked) begin
        far_take = far_valid;
      end else if (copy_locked) begin
        copy_take = copy_valid;
      end else if (far_valid) begin
        far_take = 1'b1;
      end else if (copy_valid) begin
        copy_take = 1'b1;
      end else if (credit_valid) begin
        credit_take = 1'b1;
      end else if (clean_valid) begin
        clean_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_locked <= 1'b0;
      copy_locked <= 1'b0;
    end else begin
      if (far_take) begin
        far_locked <= ~far_last;
      end
      if (copy_take) begin
        copy_locked <= ~copy_last;
      end
    end
  end

  assign out_valid = far_take | copy_take | credit_take | clean_take;

  // A clean request carries its line in the low data bits, which the
  // partition drives onto both rsp_line and rsp_data.
  always_comb begin
    out_kind = WB_FILL_DATA;
    out_mshr = '0;
    out_data = '0;
    out_last = 1'b1;
    out_err = 1'b0;
    if (far_take) begin
      out_mshr = far_mshr;
      out_data = far_data;
      out_last = far_last;
      out_err = far_err;
    end else if (copy_take) begin
      out_mshr = copy_mshr;
      out_data = copy_data;
      out_last = copy_last;
    end else if (credit_take) begin
      out_kind = WB_CREDIT;
    end else if (clean_take) begin
      out_kind = WB_CLEAN_REQ;
      out_data = DATA_W'(clean_line);
    end
  end

endmodule
