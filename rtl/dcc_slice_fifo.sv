module dcc_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 2,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             has_space
);

  localparam int DEPTH = 2 ** ADDR_W;

  logic [WIDTH-1:0]  store [DEPTH];
  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W:0]   fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  assign head_valid = fill != '0;
  assign has_space = fill != (ADDR_W + 1)'(DEPTH);

  if (HEAD_REGISTER) begin : g_head_register
    // Hold a copy of store[read_ptr] in a register of its own, taking the
    // write of the same cycle into account, to keep the read mux off the
    // head's consumers.
    logic [WIDTH-1:0]  head_q;
    logic [ADDR_W-1:0] next_ptr;
    logic [WIDTH-1:0]  stay_data;
    logic [WIDTH-1:0]  next_data;

    assign next_ptr = read_ptr + 1'b1;
    assign stay_data = push && write_ptr == read_ptr ? push_data : head_q;
    assign next_data = push && write_ptr == next_ptr ? push_data : store[next_ptr];

    always_ff @(posedge clk) begin
      head_q <= pop ? next_data : stay_data;
    end

    assign head_data = head_q;
  end else begin : g_head_read
    assign head_data = store[read_ptr];
  end

endmodule
