module dcc_slice_dc_link
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 init_answered,

  // commands from the decision stage
  input  logic                 cmd_push,
  input  logic [2:0]           cmd_code,
  input  logic [DC_SET_W-1:0]  cmd_set,
  input  logic [1:0]           cmd_way,
  input  logic [DC_ID_W-1:0]   cmd_id,
  input  logic [2:0]           cmd_wdb,
  input  logic                 cmd_port,
  input  logic [ID_W-1:0]      cmd_axid,
  input  logic [103:0]         cmd_tag,
  input  logic                 cmd_victim,
  input  logic [MSHR_ID_W-1:0] cmd_victim_id,
  output logic                 cmd_space,
  input  logic                 hit_push,
  input  logic                 hit_port,
  input  logic [ID_W-1:0]      hit_axid,
  output logic                 hit_space,

  // install beats from the fill buffer
  input  logic                 stage_valid,
  input  logic [1:0]           stage_type,
  input  logic [MSHR_ID_W-1:0] stage_id,
  input  logic [DC_SET_W-1:0]  stage_set,
  input  logic [1:0]           stage_way,
  input  logic                 stage_merge,
  input  logic [2:0]           stage_wdb,
  input  logic                 stage_port,
  input  logic [ID_W-1:0]      stage_axid,
  input  logic [DATA_W-1:0]    stage_data,
  output logic                 stage_pop,

  // write data buffer
  output logic [2:0]           wdb_slot,
  output logic                 wdb_beat,
  input  logic [DATA_W-1:0]    wdb_data,
  input  logic [STRB_W-1:0]    wdb_strb,
  output logic                 wdb_release,
  output logic [2:0]           wdb_release_slot,

  // request register
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [333:0]         out_data,
  input  logic                 sent_valid,
  input  logic [11:0]          sent_answer,
  output logic                 transfer,

  // answers
  input  logic                 in_valid,
  input  logic [DC_ID_W-1:0]   in_id,
  input  logic                 in_last,
  output logic                 in_pop,
  output logic                 tag_valid,
  output logic [MSHR_ID_W-1:0] tag_id,
  input  logic                 tag_take,
  output logic                 line_valid,
  output logic [MSHR_ID_W-1:0] line_row,
  output logic                 line_beat,
  input  logic                 line_grant,
  output logic                 line_done,
  output logic [MSHR_ID_W-1:0] line_done_id,
  output logic                 hit_valid,
  output logic                 hit_last,
  output logic                 hit_answer_port,
  output logic [ID_W-1:0]      hit_answer_axid,
  input  logic                 hit_take,

  // MSHR events
  output logic                 victim_clear,
  output logic [MSHR_ID_W-1:0] victim_clear_id,
  output logic                 install_done,
  output logic [MSHR_ID_W-1:0] install_done_id,

  // write answers after the transfer
  output logic                 answer_valid,
  output logic                 answer_port,
  output logic [ID_W-1:0]      answer_axid,
  output logic [1:0]           answer_resp,
  input  logic                 answer_pop
);

  localparam logic [1:0] JOB_INSTALL = 2'd0;
  localparam int CMD_W = 3 + DC_SET_W + 2 + DC_ID_W + 3 + 1 + ID_W + 104 + 8 + 1 + MSHR_ID_W;

  // Tag word check bits for write tags, ahead of the queue. Every check
  // bit has its own XOR tree over the data, check[7] included, because the
  // encoder's fold of check[6:0] into check[7] is built as a long chain.
  function automatic logic [TAG_DATA_W-1:0] check_mask(input int index);
    logic [TAG_DATA_W-1:0] mask;
    int j;
    j = 0;
    for (int code = 1; code < 128; code++) begin
      if ((code & (code - 1)) != 0 && j < TAG_DATA_W) begin
        mask[j] = index < 7 ? code[index] : ~^code[6:0];
        j++;
      end
    end
    return mask;
  endfunction

  logic [7:0] cmd_check;

  for (genvar index = 0; index < 8; index++) begin : g_check
    localparam logic [TAG_DATA_W-1:0] MASK = check_mask(index);
    assign cmd_check[index] = ^(cmd_tag & MASK);
  end

  // command queue
  logic             head_valid;
  logic [CMD_W-1:0] head;
  logic             head_pop;
  logic [2:0]       head_code;
  logic [DC_SET_W-1:0] head_set;
  logic [1:0]       head_way;
  logic [DC_ID_W-1:0] head_id;
  logic [2:0]       head_wdb;
  logic             head_port;
  logic [ID_W-1:0]  head_axid;
  logic [103:0]     head_tag;
  logic [7:0]       tag_check;
  logic             head_victim;
  logic [MSHR_ID_W-1:0] head_victim_id;

  dcc_slice_fifo #(
    .WIDTH         (CMD_W),
    .ADDR_W        (2),
    .HEAD_REGISTER (1'b1)
  ) u_commands (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (cmd_push),
    .push_data  ({cmd_code, cmd_set, cmd_way, cmd_id, cmd_wdb, cmd_port, cmd_axid, cmd_tag, cmd_check, cmd_victim,
                  cmd_victim_id}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head),
    .has_space  (cmd_space)
  );

  assign {head_code, head_set, head_way, head_id, head_wdb, head_port, head_axid, head_tag, tag_check, head_victim,
          head_victim_id} = head;

  // read hits waiting for their answer, in command order
  logic            context_valid;
  logic [ID_W:0]   hit_context;

  dcc_slice_fifo #(
    .WIDTH  (ID_W + 1),
    .ADDR_W (5)
  ) u_contexts (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (hit_push),
    .push_data  ({hit_port, hit_axid}),
    .pop        (hit_take && hit_last),
    .head_valid (context_valid),
    .head_data  (hit_context),
    .has_space  (hit_space)
  );

  // arbitration
  logic       init_pending;
  logic       second_beat;
  logic       second_from_stage;
  logic       prefer_stage;
  logic [2:0] answer_budget;
  logic       start_command;
  logic       start_stage;
  logic       command_write;
  logic       command_ok;
  logic       stage_ok;
  logic       push;
  logic       push_answer;
  logic [2:0]          push_code;
  logic [DC_SET_W-1:0] push_set;
  logic [1:0]          push_way;
  logic [DC_ID_W-1:0]  push_id;
  logic [DATA_W-1:0]   push_data;
  logic [STRB_W-1:0]   push_mask;
  logic                push_last;
  logic                push_port;
  logic [ID_W-1:0]     push_axid;
  logic [1:0]          push_resp;
  logic [DATA_W-1:0]   merged;
  logic                install_now;

  assign command_write = head_code == DC_WRITE_LINE;
  assign command_ok = head_valid && (!command_write || answer_budget != '0);
  assign stage_ok = stage_valid && stage_type == JOB_INSTALL && (!stage_merge || answer_budget != '0);

  always_comb begin
    for (int byte_index = 0; byte_index < STRB_W; byte_index++) begin
      merged[8 * byte_index +: 8] = wdb_strb[byte_index] ? wdb_data[8 * byte_index +: 8]
        : stage_data[8 * byte_index +: 8];
    end
  end

  // Data, mask and buffer read address are chosen from registers alone,
  // apart from the priority below. They differ from it only in cycles
  // without a push, whose data is never marked valid.
  logic command_data;
  logic tag_data;
  logic buffer_data;

  assign command_data = prefer_stage ? !stage_ok : command_ok;
  assign tag_data = init_pending || (!second_beat && command_data && !command_write);
  assign buffer_data = !init_pending && (second_beat ? !second_from_stage : command_data && command_write);

  always_comb begin
    if (second_beat) begin
      wdb_slot = second_from_stage ? stage_wdb : head_wdb;
    end else if (prefer_stage) begin
      wdb_slot = stage_valid && stage_type == JOB_INSTALL && stage_merge ? stage_wdb : head_wdb;
    end else begin
      wdb_slot = head_valid && command_write ? head_wdb : stage_wdb;
    end
  end

  assign wdb_beat = second_beat;
  assign push_mask = buffer_data ? wdb_strb : '1;

  always_comb begin
    if (tag_data) begin
      push_data = {128'd0, 16'h0000, tag_check, head_tag};
    end else if (buffer_data) begin
      push_data = wdb_data;
    end else if (stage_merge) begin
      push_data = merged;
    end else begin
      push_data = stage_data;
    end
  end

  always_comb begin
    start_command = 1'b0;
    start_stage = 1'b0;
    push = 1'b0;
    push_answer = 1'b0;
    head_pop = 1'b0;
    stage_pop = 1'b0;
    push_code = head_code;
    push_set = head_set;
    push_way = head_way;
    push_id = head_id;
    push_last = 1'b1;
    push_port = head_port;
    push_axid = head_axid;
    push_resp = AXI_OKAY;
    wdb_release = 1'b0;
    wdb_release_slot = head_wdb;
    victim_clear = 1'b0;
    victim_clear_id = head_victim_id;
    install_now = 1'b0;

    if (!out_ready) begin
      push = 1'b0;
    end else if (init_pending) begin
      push = 1'b1;
      push_code = DC_INIT_TAGS;
      push_id = 8'hc0;
    end else if (second_beat && !second_from_stage) begin
      push = 1'b1;
      push_answer = 1'b1;
      head_pop = 1'b1;
      wdb_release = 1'b1;
    end else if (second_beat) begin
      if (stage_valid) begin
        push = 1'b1;
        push_code = DC_WRITE_LINE;
        push_set = stage_set;
        push_way = stage_way;
        push_id = {2'b00, stage_id};
        push_answer = stage_merge;
        push_port = stage_port;
        push_axid = stage_axid;
        stage_pop = 1'b1;
        wdb_release = stage_merge;
        wdb_release_slot = stage_wdb;
        install_now = 1'b1;
      end
    end else if (command_ok && (!stage_ok || !prefer_stage)) begin
      start_command = 1'b1;
      push = 1'b1;
      if (command_write) begin
        push_last = 1'b0;
      end else begin
        head_pop = 1'b1;
        victim_clear = head_victim;
      end
    end else if (stage_ok) begin
      start_stage = 1'b1;
      push = 1'b1;
      push_code = DC_WRITE_LINE;
      push_set = stage_set;
      push_way = stage_way;
      push_id = {2'b00, stage_id};
      push_last = 1'b0;
      stage_pop = 1'b1;
    end
  end

  assign out_valid = push;
  assign out_data = {push_code, push_set, push_way, push_id, push_data, push_mask, push_last,
                     push_answer, push_port, push_axid, push_resp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      second_beat <= 1'b0;
      second_from_stage <= 1'b0;
      prefer_stage <= 1'b0;
    end else begin
      if (push && init_pending) begin
        init_pending <= 1'b0;
      end
      if (start_command && command_write) begin
        second_beat <= 1'b1;
        second_from_stage <= 1'b0;
      end else if (start_stage) begin
        second_beat <= 1'b1;
        second_from_stage <= 1'b1;
      end else if (push && second_beat) begin
        second_beat <= 1'b0;
      end
      if (start_command) begin
        prefer_stage <= 1'b1;
      end else if (start_stage) begin
        prefer_stage <= 1'b0;
      end
    end
  end

  // a fill retires once both beats of its install are in the request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_done <= 1'b0;
    end else begin
      install_done <= install_now;
    end
    install_done_id <= stage_id;
  end

  // write answers follow the transfer of the last beat
  logic       answer_event;
  logic [10:0] answer_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_event <= 1'b0;
      transfer <= 1'b0;
      answer_budget <= 3'd4;
    end else begin
      answer_event <= sent_valid && sent_answer[11];
      transfer <= sent_valid;
      answer_budget <= answer_budget - 3'(push && push_answer) + 3'(answer_pop);
    end
    answer_info <= sent_answer[10:0];
  end

  logic [10:0] answer_head;

  dcc_slice_fifo #(
    .WIDTH  (11),
    .ADDR_W (2)
  ) u_answers (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (answer_event),
    .push_data  (answer_info),
    .pop        (answer_pop),
    .head_valid (answer_valid),
    .head_data  (answer_head),
    .has_space  ()
  );

  assign {answer_port, answer_axid, answer_resp} = answer_head;

  // answers from the channel controller
  logic [1:0] in_kind;
  logic       in_second;

  assign in_kind = in_id[7:6];
  assign tag_valid = in_valid && in_kind == 2'd1;
  assign tag_id = in_id[MSHR_ID_W-1:0];
  assign line_valid = in_valid && in_kind == 2'd2;
  assign line_row = in_id[MSHR_ID_W-1:0];
  assign line_beat = in_second;
  assign hit_valid = in_valid && in_kind == 2'd0 && context_valid;
  assign hit_last = in_last;
  assign {hit_answer_port, hit_answer_axid} = hit_context;

  always_comb begin
    case (in_kind)
      2'd0: in_pop = hit_take;
      2'd1: in_pop = tag_take;
      2'd2: in_pop = line_grant;
      default: in_pop = in_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_second <= 1'b0;
      init_answered <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (in_pop) begin
        in_second <= !in_last;
      end
      if (in_pop && in_kind == 2'd3) begin
        init_answered <= 1'b1;
      end
      line_done <= in_pop && in_kind == 2'd2 && in_last;
    end
    line_done_id <= in_id[MSHR_ID_W-1:0];
  end

endmodule
