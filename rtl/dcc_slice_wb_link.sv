module dcc_slice_wb_link
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // jobs from the MSHR file
  input  logic                 job_valid,
  input  logic [MSHR_ID_W-1:0] job_id,
  input  logic [1:0]           job_type,
  input  logic [LINE_W-1:0]    job_line,
  input  logic [2:0]           job_wdb,
  input  logic                 job_port,
  input  logic [ID_W-1:0]      job_axid,
  output logic                 job_accept,

  // skips and notices from the decision stage
  input  logic                 note_push,
  input  logic [2:0]           note_kind,
  input  logic [LINE_W-1:0]    note_line,
  output logic                 note_space,

  // victim and clean data from the fill buffer
  input  logic                 stage_valid,
  input  logic [1:0]           stage_type,
  input  logic [MSHR_ID_W-1:0] stage_id,
  input  logic [LINE_W-1:0]    stage_line,
  input  logic                 stage_clean,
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
  output logic [350:0]         out_data,
  input  logic                 sent_valid,
  input  logic [MSHR_ID_W-1:0] sent_mshr,
  input  logic [10:0]          sent_side,
  output logic                 retire,
  output logic [MSHR_ID_W-1:0] retire_id,

  // messages from the partition
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic [LINE_W-1:0]    in_line,
  input  logic [MSHR_ID_W-1:0] in_mshr,
  input  logic                 in_last,
  input  logic                 in_err,
  output logic                 in_pop,
  output logic                 fill_valid,
  output logic [MSHR_ID_W-1:0] fill_row,
  output logic                 fill_beat,
  input  logic                 fill_grant,
  output logic                 fill_done,
  output logic [MSHR_ID_W-1:0] fill_done_id,
  output logic                 fill_done_err,
  output logic                 clean_valid,
  output logic [LINE_W-1:0]    clean_line,
  input  logic                 clean_take,

  // credits
  input  logic                 credit_take,
  output logic                 credit_free,
  output logic                 credit_arrived,
  output logic [4:0]           credits,

  // write answers after the transfer
  output logic                 answer_valid,
  output logic                 answer_port,
  output logic [ID_W-1:0]      answer_axid,
  output logic [1:0]           answer_resp,
  input  logic                 answer_pop
);

  localparam logic [1:0] JOB_SEND = 2'd2;
  localparam logic [1:0] LINK_FAR_READ = 2'd0;
  localparam logic [1:0] LINK_BYPASS = 2'd1;

  // skips and notices
  logic              note_valid;
  logic [LINE_W+2:0] note_head;
  logic              note_pop;

  dcc_slice_fifo #(
    .WIDTH  (LINE_W + 3),
    .ADDR_W (2)
  ) u_notes (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (note_push),
    .push_data  ({note_kind, note_line}),
    .pop        (note_pop),
    .head_valid (note_valid),
    .head_data  (note_head),
    .has_space  (note_space)
  );

  // arbitration
  logic [1:0]          turn;
  logic [2:0]          answer_budget;
  logic                second_beat;
  logic                second_from_stage;
  logic [MSHR_ID_W-1:0] second_id;
  logic [LINE_W-1:0]   second_line;
  logic [2:0]          second_wdb;
  logic                second_port;
  logic [ID_W-1:0]     second_axid;
  logic [2:0]          second_kind;
  logic                job_ok;
  logic                stage_ok;
  logic                push;
  logic                start_job;
  logic                start_stage;
  logic [2:0]          push_kind;
  logic [LINE_W-1:0]   push_line;
  logic [MSHR_ID_W-1:0] push_mshr;
  logic [DATA_W-1:0]   push_data;
  logic [STRB_W-1:0]   push_mask;
  logic                push_last;
  logic                push_retire;
  logic                push_answer;
  logic                push_port;
  logic [ID_W-1:0]     push_axid;

  assign job_ok = job_valid && (job_type != LINK_BYPASS || answer_budget != '0);
  assign stage_ok = stage_valid && stage_type == JOB_SEND;

  always_comb begin
    logic pick_job;
    logic pick_stage;
    logic pick_note;
    pick_job = 1'b0;
    pick_stage = 1'b0;
    pick_note = 1'b0;
    case (turn)
      2'd0: begin
        pick_job = job_ok;
        pick_stage = !job_ok && stage_ok;
        pick_note = !job_ok && !stage_ok && note_valid;
      end
      2'd1: begin
        pick_stage = stage_ok;
        pick_note = !stage_ok && note_valid;
        pick_job = !stage_ok && !note_valid && job_ok;
      end
      default: begin
        pick_note = note_valid;
        pick_job = !note_valid && job_ok;
        pick_stage = !note_valid && !job_ok && stage_ok;
      end
    endcase

    push = 1'b0;
    start_job = 1'b0;
    start_stage = 1'b0;
    job_accept = 1'b0;
    stage_pop = 1'b0;
    note_pop = 1'b0;
    push_kind = WB_FM_READ;
    push_line = job_line;
    push_mshr = job_id;
    push_data = wdb_data;
    push_mask = '1;
    push_last = 1'b1;
    push_retire = 1'b0;
    push_answer = 1'b0;
    push_port = job_port;
    push_axid = job_axid;
    wdb_slot = job_wdb;
    wdb_beat = 1'b0;
    wdb_release = 1'b0;
    wdb_release_slot = second_wdb;

    if (!out_ready) begin
      push = 1'b0;
    end else if (second_beat && !second_from_stage) begin
      push = 1'b1;
      push_kind = second_kind;
      push_line = second_line;
      push_mshr = second_id;
      wdb_slot = second_wdb;
      wdb_beat = 1'b1;
      push_data = wdb_data;
      push_mask = wdb_strb;
      push_retire = 1'b1;
      push_answer = 1'b1;
      push_port = second_port;
      push_axid = second_axid;
      wdb_release = 1'b1;
    end else if (second_beat) begin
      if (stage_valid) begin
        push = 1'b1;
        push_kind = second_kind;
        push_line = second_line;
        push_mshr = second_id;
        push_data = stage_data;
        push_retire = 1'b1;
        stage_pop = 1'b1;
      end
    end else if (pick_job) begin
      push = 1'b1;
      job_accept = 1'b1;
      if (job_type == LINK_FAR_READ) begin
        push_kind = WB_FM_READ;
      end else if (job_type == LINK_BYPASS) begin
        start_job = 1'b1;
        push_kind = WB_BYPASS_WRITE;
        push_mask = wdb_strb;
        push_last = 1'b0;
      end else begin
        push_kind = WB_DIRTY_NOTICE;
        push_retire = 1'b1;
      end
    end else if (pick_stage) begin
      start_stage = 1'b1;
      push = 1'b1;
      push_kind = stage_clean ? WB_CLEAN_DATA : WB_VICTIM;
      push_line = stage_line;
      push_mshr = stage_id;
      push_data = stage_data;
      push_last = 1'b0;
      stage_pop = 1'b1;
    end else if (pick_note) begin
      push = 1'b1;
      note_pop = 1'b1;
      push_kind = note_head[LINE_W+2:LINE_W];
      push_line = note_head[LINE_W-1:0];
    end
  end

  assign out_valid = push;
  assign out_data = {push_kind, push_line, push_mshr, push_data, push_mask, push_last,
                     push_retire, push_answer, push_port, push_axid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      second_beat <= 1'b0;
      second_from_stage <= 1'b0;
    end else begin
      if (push && !second_beat) begin
        turn <= (turn == 2'd2) ? 2'd0 : turn + 1'b1;
      end
      if (start_job || start_stage) begin
        second_beat <= 1'b1;
        second_from_stage <= start_stage;
      end else if (push && second_beat) begin
        second_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_job || start_stage) begin
      second_kind <= push_kind;
      second_line <= push_line;
      second_id <= push_mshr;
      second_wdb <= job_wdb;
      second_port <= job_port;
      second_axid <= job_axid;
    end
  end

  // retire and write answers follow the transfer
  logic        answer_event;
  logic [10:0] answer_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
      answer_event <= 1'b0;
      answer_budget <= 3'd4;
    end else begin
      retire <= sent_valid && sent_side[10];
      answer_event <= sent_valid && sent_side[9];
      answer_budget <= answer_budget - 3'(push && push_answer) + 3'(answer_pop);
    end
    retire_id <= sent_mshr;
    answer_info <= {sent_side[8:0], AXI_OKAY};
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

  // messages from the partition
  logic [MSHR_ENTRIES-1:0] first_err;

  assign fill_valid = in_valid && in_kind == WB_FILL_DATA;
  assign fill_row = in_mshr;
  // fill beats of different lines may interleave, so the beat comes from
  // last and the first beat's error is kept for each MSHR
  assign fill_beat = in_last;
  assign clean_valid = in_valid && in_kind == WB_CLEAN_REQ;
  assign clean_line = in_line;

  always_comb begin
    case (in_kind)
      WB_FILL_DATA: in_pop = fill_grant;
      WB_CLEAN_REQ: in_pop = clean_take;
      default: in_pop = in_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
      credit_arrived <= 1'b0;
      credits <= 5'd16;
    end else begin
      fill_done <= in_pop && in_kind == WB_FILL_DATA && in_last;
      credit_arrived <= in_pop && in_kind == WB_CREDIT;
      credits <= credits - 5'(credit_take) + 5'(in_pop && in_kind == WB_CREDIT);
    end
    if (in_pop && in_kind == WB_FILL_DATA && !in_last) begin
      first_err[in_mshr] <= in_err;
    end
    fill_done_id <= in_mshr;
    fill_done_err <= in_err || first_err[in_mshr];
  end

  assign credit_free = credits != '0;

endmodule
