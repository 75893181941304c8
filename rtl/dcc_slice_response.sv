module dcc_slice_response
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // read hit beats from the DRAM-cache link
  input  logic              hit_valid,
  input  logic              hit_last,
  input  logic              hit_port,
  input  logic [ID_W-1:0]   hit_axid,
  input  logic [DATA_W-1:0] hit_data,
  output logic              hit_take,

  // miss answers from the fill buffer
  input  logic              stage_valid,
  input  logic [1:0]        stage_type,
  input  logic              stage_beat,
  input  logic              stage_port,
  input  logic [ID_W-1:0]   stage_axid,
  input  logic              stage_err,
  input  logic [DATA_W-1:0] stage_data,
  output logic              stage_pop,

  // write answers
  input  logic              link_answer_valid,
  input  logic              link_answer_port,
  input  logic [ID_W-1:0]   link_answer_axid,
  input  logic [1:0]        link_answer_resp,
  output logic              link_answer_pop,
  input  logic              writeback_answer_valid,
  input  logic              writeback_answer_port,
  input  logic [ID_W-1:0]   writeback_answer_axid,
  input  logic [1:0]        writeback_answer_resp,
  output logic              writeback_answer_pop,

  // error answers from the decision stage
  input  logic              error_push,
  input  logic              error_write,
  input  logic              error_port,
  input  logic [ID_W-1:0]   error_axid,
  output logic              error_space,

  // response register
  output logic              out_valid,
  input  logic              out_ready,
  output logic [268:0]      out_data
);

  localparam logic [1:0] JOB_RESPOND = 2'd1;

  logic            error_valid;
  logic [ID_W+1:0] error_head;
  logic            error_pop;

  dcc_slice_fifo #(
    .WIDTH  (ID_W + 2),
    .ADDR_W (1)
  ) u_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (error_push),
    .push_data  ({error_write, error_port, error_axid}),
    .pop        (error_pop),
    .head_valid (error_valid),
    .head_data  (error_head),
    .has_space  (error_space)
  );

  // one answer at a time, sources taken in turn
  logic [2:0] turn;
  logic [2:0] locked;
  logic       in_answer;
  logic [7:0] request;
  logic [2:0] pick;
  logic       pick_any;
  logic       push_last;
  logic       push_write;
  logic       push_port;
  logic [ID_W-1:0] push_axid;
  logic [1:0] push_resp;
  logic [DATA_W-1:0] push_data;
  logic       push;

  assign request[0] = hit_valid;
  assign request[1] = stage_valid && stage_type == JOB_RESPOND;
  assign request[2] = link_answer_valid;
  assign request[3] = writeback_answer_valid;
  assign request[4] = error_valid;
  assign request[7:5] = '0;

  always_comb begin
    pick = turn;
    pick_any = 1'b0;
    for (int offset = 4; offset >= 0; offset--) begin
      logic [2:0] source;
      source = 3'((32'(turn) + offset) % 5);
      if (request[source]) begin
        pick = source;
        pick_any = 1'b1;
      end
    end
    if (in_answer) begin
      pick = locked;
      pick_any = request[locked];
    end
  end

  logic error_second;

  always_comb begin
    push = out_ready && pick_any;
    hit_take = 1'b0;
    stage_pop = 1'b0;
    link_answer_pop = 1'b0;
    writeback_answer_pop = 1'b0;
    error_pop = 1'b0;
    push_last = 1'b1;
    push_write = 1'b1;
    push_port = link_answer_port;
    push_axid = link_answer_axid;
    push_resp = link_answer_resp;
    push_data = '0;
    case (pick)
      3'd0: begin
        hit_take = push;
        push_last = hit_last;
        push_write = 1'b0;
        push_port = hit_port;
        push_axid = hit_axid;
        push_resp = AXI_OKAY;
        push_data = hit_data;
      end
      3'd1: begin
        stage_pop = push;
        push_last = stage_beat;
        push_write = 1'b0;
        push_port = stage_port;
        push_axid = stage_axid;
        push_resp = stage_err ? AXI_SLVERR : AXI_OKAY;
        push_data = stage_data;
      end
      3'd2: begin
        link_answer_pop = push;
      end
      3'd3: begin
        writeback_answer_pop = push;
        push_port = writeback_answer_port;
        push_axid = writeback_answer_axid;
        push_resp = writeback_answer_resp;
      end
      default: begin
        push_write = error_head[ID_W+1];
        push_last = push_write || error_second;
        error_pop = push && push_last;
        push_port = error_head[ID_W];
        push_axid = error_head[ID_W-1:0];
        push_resp = AXI_SLVERR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
      locked <= 3'd0;
      in_answer <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (push) begin
        in_answer <= !push_last;
        locked <= pick;
        if (push_last) begin
          turn <= (pick == 3'd4) ? 3'd0 : pick + 1'b1;
        end
      end
      if (push && pick == 3'd4) begin
        error_second <= !push_last;
      end
    end
  end

  assign out_valid = push;
  assign out_data = {push_last, push_write, push_port, push_axid, push_resp, push_data};

endmodule
