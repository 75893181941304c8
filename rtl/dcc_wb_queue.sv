module dcc_wb_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  parameter int COUNT_W = $clog2(DEPTH + 1),
  parameter logic [WIDTH-1:0] CONTROL = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  // The head is entry 0, so out_data comes straight from a register.
  // The writer checks count before it pushes, because a push into a full
  // queue is lost.
  logic [WIDTH-1:0]   entry [DEPTH];
  logic               pop;
  logic [COUNT_W-1:0] count_next;

  assign pop = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != '0;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic take_on_pop;
    logic take_on_hold;
    logic load;
    logic entry_clk;

    // the gate opens for any load that a pop could bring, and pop picks the
    // load in the data path, so out_ready reaches no clock gate
    if (k < DEPTH - 1) begin : g_shift
      assign take_on_pop = (COUNT_W'(k + 1) < count) | (push & (count == COUNT_W'(k + 1)));
    end else begin : g_last
      assign take_on_pop = push & (count == COUNT_W'(k + 1));
    end
    assign take_on_hold = push & (count == COUNT_W'(k));
    assign load = pop ? take_on_pop : take_on_hold;

    dcc_clock_gate u_gate (
      .clk        (clk),
      .enable     (take_on_pop | take_on_hold | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] stored;

    // an entry with a beat behind it shifts, any other takes the push
    if (k < DEPTH - 1) begin : g_next
      assign next = (COUNT_W'(k + 1) < count) ? entry[k+1] : push_data;
    end else begin : g_tail
      assign next = push_data;
    end

    // The gate is open in reset, which clears the CONTROL bits. The others
    // take whatever is offered, since the entry is empty.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= next & ~CONTROL;
      end else if (load) begin
        stored <= next;
      end
    end

    assign entry[k] = stored;
  end

  assign out_data = entry[0];

endmodule
