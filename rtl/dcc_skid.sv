module dcc_skid #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] CONTROL = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic [WIDTH-1:0] out_next;
  logic [WIDTH-1:0] payload_q;
  logic [WIDTH-1:0] control_q;
  logic             control_load;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  // the data registers load on the control state alone, to keep the wide
  // enables off the incoming valid
  assign out_load = out_free;
  assign skid_load = ~skid_valid;
  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      payload_q <= out_next;
    end
  end

  // The CONTROL bits are reset and load only with an entry, so they are
  // never unknown on an idle port. They are few, so the valid may reach them.
  assign control_load = out_free & (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (control_load) begin
      control_q <= out_next;
    end
  end

  assign out_data = (payload_q & ~CONTROL) | (control_q & CONTROL);

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
