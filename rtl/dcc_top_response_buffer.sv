module dcc_top_response_buffer
  import dcc_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int CROWDED = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic              push_last,
  input  logic              push_write,
  input  logic [ID_W-1:0]   push_id,
  input  logic [1:0]        push_resp,
  input  logic [DATA_W-1:0] push_data,

  input  logic              pop,
  output logic              head_valid,
  output logic              head_complete,
  output logic              head_last,
  output logic              head_write,
  output logic [ID_W-1:0]   head_id,
  output logic [1:0]        head_resp,
  output logic [DATA_W-1:0] head_data,

  output logic              space_next,
  output logic              crowded,
  output logic [3:0]        answers
);

  localparam int PAYLOAD_W = ID_W + 2 + DATA_W;
  localparam int ENTRY_W = PAYLOAD_W + 2;
  localparam int GATE_W = 34;
  localparam int GATES = (ENTRY_W + GATE_W - 1) / GATE_W;

  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     read_select_next;
  logic [3:0]           count;
  logic [3:0]           count_next;
  logic [3:0]           last_count;
  logic [3:0]           last_count_next;
  logic [3:0]           read_count;
  logic [DEPTH-1:0]     entry_last;
  logic [DEPTH-1:0]     entry_write;
  logic [PAYLOAD_W-1:0] entry [DEPTH];
  logic [PAYLOAD_W-1:0] head;
  logic                 next_last;
  logic                 next_write;
  logic [ENTRY_W-1:0]   push_entry;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  always_comb begin
    last_count_next = last_count;
    if (push && push_last && !(pop && head_last)) begin
      last_count_next = last_count + 4'd1;
    end else if (pop && head_last && !(push && push_last)) begin
      last_count_next = last_count - 4'd1;
    end
  end

  assign space_next = count_next < 4'(DEPTH);
  assign answers = read_count;

  // the head flags are registered so that the answer arbiters start from flops
  always_comb begin
    read_select_next = read_select;
    if (pop) begin
      read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    next_last = |(entry_last & read_select_next);
    next_write = |(entry_write & read_select_next);
    if (push && count_next == 4'd1) begin
      next_last = push_last;
      next_write = push_write;
    end
    if (count_next == 4'd0) begin
      next_last = 1'b0;
      next_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      last_count <= '0;
      read_count <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      head_valid <= 1'b0;
      crowded <= 1'b0;
      head_complete <= 1'b0;
      head_last <= 1'b0;
      head_write <= 1'b0;
    end else begin
      count <= count_next;
      last_count <= last_count_next;
      read_count <= read_count + 4'(push && push_last && !push_write) - 4'(pop && head_last && !head_write);
      read_select <= read_select_next;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      head_valid <= count_next != 4'd0;
      crowded <= count_next >= 4'(CROWDED);
      head_complete <= last_count_next != 4'd0;
      head_last <= next_last;
      head_write <= next_write;
    end
  end

  assign push_entry = {push_last, push_write, push_id, push_resp, push_data};

  // Each entry is split over several clock gates, one for each group of
  // GATE_W flops. One gate for a whole entry drove a clock subtree four
  // levels deep across the strip, which set the latency of the top's tree.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [ENTRY_W-1:0] stored;

    for (genvar group = 0; group < GATES; group++) begin : g_group
      localparam int LOW = group * GATE_W;
      localparam int WIDTH = (ENTRY_W - LOW < GATE_W) ? ENTRY_W - LOW : GATE_W;
      logic gated_clk;

      dcc_clock_gate u_gate (
        .clk,
        .enable     (push & write_select[index]),
        .test_enable(scan_en),
        .gated_clk
      );

      always_ff @(posedge gated_clk) begin
        stored[LOW +: WIDTH] <= push_entry[LOW +: WIDTH];
      end
    end

    assign entry_last[index] = stored[ENTRY_W-1];
    assign entry_write[index] = stored[ENTRY_W-2];
    assign entry[index] = stored[PAYLOAD_W-1:0];
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {PAYLOAD_W{read_select[index]}});
    end
  end

  assign {head_id, head_resp, head_data} = head;

endmodule
