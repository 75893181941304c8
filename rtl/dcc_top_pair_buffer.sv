module dcc_top_pair_buffer #(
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

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic             write_select;
  logic             read_select;
  logic             in_fire;
  logic             out_fire;
  logic [WIDTH-1:0] payload [2];
  logic [WIDTH-1:0] control [2];
  logic [WIDTH-1:0] head_payload;
  logic [WIDTH-1:0] head_control;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // entries leave in the order they came, so the head is valid whenever either is
  assign out_valid = |entry_valid;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_valid_next[index] = entry_valid[index];
      if (out_fire && read_select == index[0]) begin
        entry_valid_next[index] = 1'b0;
      end
      if (in_fire && write_select == index[0]) begin
        entry_valid_next[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      in_ready <= ~&entry_valid_next;
      if (in_fire) begin
        write_select <= ~write_select;
      end
      if (out_fire) begin
        read_select <= ~read_select;
      end
    end
  end

  // An empty entry loads every cycle, so the wide enables come from the
  // entry's own valid bit. The output ready reaches only the few state flops.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[index]) begin
        payload[index] <= in_data;
      end
    end

    // The CONTROL bits are reset and load only with an entry, so they are
    // never unknown on an idle port.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control[index] <= '0;
      end else if (in_fire && write_select == index) begin
        control[index] <= in_data;
      end
    end
  end

  assign head_payload = read_select ? payload[1] : payload[0];
  assign head_control = read_select ? control[1] : control[0];
  assign out_data = (head_payload & ~CONTROL) | (head_control & CONTROL);

endmodule
