module dcc_slice
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NODE_W-1:0]     node_id,
  output logic                  init_done,

  // crossbar request, one beat per transfer
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_last,
  input  logic                  req_write,
  input  logic                  req_port,
  input  logic [ID_W-1:0]       req_id,
  input  logic [LINE_W-1:0]     req_line,
  input  logic [DATA_W-1:0]     req_data,
  input  logic [STRB_W-1:0]     req_strb,

  // crossbar response
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic                  rsp_last,
  output logic                  rsp_write,
  output logic                  rsp_port,
  output logic [ID_W-1:0]       rsp_id,
  output logic [1:0]            rsp_resp,
  output logic [DATA_W-1:0]     rsp_data,

  // DRAM-cache link
  output logic                  dc_req_valid,
  input  logic                  dc_req_ready,
  output logic [2:0]            dc_req_cmd,
  output logic [DC_SET_W-1:0]   dc_req_set,
  output logic [1:0]            dc_req_way,
  output logic [DC_ID_W-1:0]    dc_req_id,
  output logic [DATA_W-1:0]     dc_req_data,
  output logic [STRB_W-1:0]     dc_req_mask,
  output logic                  dc_req_last,
  input  logic                  dc_rsp_valid,
  output logic                  dc_rsp_ready,
  input  logic [DC_ID_W-1:0]    dc_rsp_id,
  input  logic [DATA_W-1:0]     dc_rsp_data,
  input  logic                  dc_rsp_last,

  // writeback partition link
  output logic                  wb_req_valid,
  input  logic                  wb_req_ready,
  output logic [2:0]            wb_req_kind,
  output logic [LINE_W-1:0]     wb_req_line,
  output logic [MSHR_ID_W-1:0]  wb_req_mshr,
  output logic [DATA_W-1:0]     wb_req_data,
  output logic [STRB_W-1:0]     wb_req_mask,
  output logic                  wb_req_last,
  input  logic                  wb_rsp_valid,
  output logic                  wb_rsp_ready,
  input  logic [1:0]            wb_rsp_kind,
  input  logic [LINE_W-1:0]     wb_rsp_line,
  input  logic [MSHR_ID_W-1:0]  wb_rsp_mshr,
  input  logic [DATA_W-1:0]     wb_rsp_data,
  input  logic                  wb_rsp_last,
  input  logic                  wb_rsp_err,
  input  logic [1:0]            wb_fm_util,

  // configuration ring
  input  logic                  cfg_in_valid,
  input  logic                  cfg_in_write,
  input  logic                  cfg_in_done,
  input  logic [NODE_W-1:0]     cfg_in_node,
  input  logic [CFG_REG_W-1:0]  cfg_in_reg,
  input  logic [CFG_DATA_W-1:0] cfg_in_data,
  output logic                  cfg_out_valid,
  output logic                  cfg_out_write,
  output logic                  cfg_out_done,
  output logic [NODE_W-1:0]     cfg_out_node,
  output logic [CFG_REG_W-1:0]  cfg_out_reg,
  output logic [CFG_DATA_W-1:0] cfg_out_data,

  // scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // crossbar request input register
  localparam int REQUEST_W = 1 + 1 + 1 + ID_W + LINE_W + DATA_W + STRB_W;

  logic                 request_in_ready;
  logic                 request_valid;
  logic                 request_pop;
  logic [REQUEST_W-1:0] request;
  logic                 request_last;
  logic                 request_write;
  logic                 request_port;
  logic [ID_W-1:0]      request_axid;
  logic [LINE_W-1:0]    request_line;
  logic [DATA_W-1:0]    request_data;
  logic [STRB_W-1:0]    request_strb;
  logic                 init_done_q;

  dcc_skid #(
    .WIDTH (REQUEST_W)
  ) u_request_in (
    .clk       (clk),
    .rst_n     (rst_q_n && init_done_q),
    .in_valid  (req_valid && rst_n),
    .in_ready  (request_in_ready),
    .in_data   ({req_last, req_write, req_port, req_id, req_line, req_data, req_strb}),
    .out_valid (request_valid),
    .out_ready (request_pop),
    .out_data  (request)
  );

  assign req_ready = request_in_ready && rst_n;
  assign {request_last, request_write, request_port, request_axid, request_line, request_data, request_strb} = request;

  // write beats into the write data buffer
  logic       first_stored;
  logic [2:0] first_slot;
  logic       wdb_has_free;
  logic [2:0] wdb_free_slot;
  logic       first_write;
  logic       second_write;
  logic       new_valid;
  logic       new_take;

  assign first_write = request_valid && request_write && !request_last && !first_stored && wdb_has_free;
  assign new_valid = request_valid && (!request_write || (request_last && first_stored));
  assign second_write = new_take && request_write;
  assign request_pop = first_write || new_take;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      first_stored <= 1'b0;
    end else if (first_write) begin
      first_stored <= 1'b1;
    end else if (second_write) begin
      first_stored <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      first_slot <= wdb_free_slot;
    end
  end

  // Port registers toward the DRAM-cache link, the partition and the
  // crossbar, each a two-entry skid buffer. The ready pin arrives late, so
  // it is the last select of the port register, after the hold and reset
  // terms. A clock gate or an output mux was tried and lost more.
  logic         dc_out_valid;
  logic         dc_out_ready;
  logic [333:0] dc_out_data;
  logic         dc_sent;
  logic [333:0] dc_req_q;
  logic         dc_req_valid_q;
  logic [333:0] dc_skid_q;
  logic         dc_skid_valid;
  logic         dc_port_free;
  logic [333:0] dc_next;
  logic [333:0] dc_hold;
  logic [333:0] dc_take;

  assign dc_port_free = !dc_req_valid_q || (dc_req_ready && rst_n);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      dc_req_valid_q <= 1'b0;
      dc_skid_valid <= 1'b0;
      dc_out_ready <= 1'b0;
    end else if (dc_port_free) begin
      dc_req_valid_q <= dc_skid_valid || (dc_out_valid && dc_out_ready);
      dc_skid_valid <= 1'b0;
      dc_out_ready <= 1'b1;
    end else if (dc_out_valid && dc_out_ready) begin
      dc_skid_valid <= 1'b1;
      dc_out_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!dc_skid_valid) begin
      dc_skid_q <= dc_out_data;
    end
  end

  assign dc_next = dc_skid_valid ? dc_skid_q : dc_out_data;
  assign dc_hold = dc_req_valid_q ? dc_req_q : dc_next;
  assign dc_take = rst_n ? dc_next : dc_hold;

  always_ff @(posedge clk) begin
    dc_req_q <= dc_req_ready ? dc_take : dc_hold;
  end

  // Command and last are reset and load only with an entry, so they are
  // never unknown while the port is idle. Ready stays the last select.
  logic       dc_next_valid;
  logic [3:0] dc_control_q;
  logic [3:0] dc_control_next;
  logic [3:0] dc_control_hold;
  logic [3:0] dc_control_take;

  assign dc_next_valid = dc_skid_valid || (dc_out_valid && dc_out_ready);
  assign dc_control_next = {dc_next[333:331], dc_next[12]};
  assign dc_control_hold = !rst_q_n ? '0 : (dc_req_valid_q || !dc_next_valid) ? dc_control_q : dc_control_next;
  assign dc_control_take = (rst_q_n && rst_n && dc_next_valid) ? dc_control_next : dc_control_hold;

  always_ff @(posedge clk) begin
    dc_control_q <= dc_req_ready ? dc_control_take : dc_control_hold;
  end

  assign dc_req_valid = dc_req_valid_q && rst_n;
  assign dc_sent = dc_req_valid_q && dc_req_ready && rst_n;
  assign dc_req_cmd = dc_control_q[3:1];
  assign dc_req_set = dc_req_q[330:311];
  assign dc_req_way = dc_req_q[310:309];
  assign dc_req_id = dc_req_q[308:301];
  assign dc_req_data = dc_req_q[300:45];
  assign dc_req_mask = dc_req_q[44:13];
  assign dc_req_last = dc_control_q[0];

  logic                 dc_in_ready;
  logic                 dc_in_valid;
  logic                 dc_in_pop;
  logic [DC_ID_W-1:0]   dc_in_id;
  logic [DATA_W-1:0]    dc_in_data;
  logic                 dc_in_last;

  dcc_skid #(
    .WIDTH (DC_ID_W + DATA_W + 1)
  ) u_dc_response (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .in_valid  (dc_rsp_valid && rst_n),
    .in_ready  (dc_in_ready),
    .in_data   ({dc_rsp_id, dc_rsp_data, dc_rsp_last}),
    .out_valid (dc_in_valid),
    .out_ready (dc_in_pop),
    .out_data  ({dc_in_id, dc_in_data, dc_in_last})
  );

  assign dc_rsp_ready = dc_in_ready && rst_n;

  logic         wb_out_valid;
  logic         wb_out_ready;
  logic [350:0] wb_out_data;
  logic         wb_sent;
  logic [350:0] wb_req_q;
  logic         wb_req_valid_q;
  logic [350:0] wb_skid_q;
  logic         wb_skid_valid;
  logic         wb_port_free;
  logic [350:0] wb_next;
  logic [350:0] wb_hold;
  logic [350:0] wb_take;

  assign wb_port_free = !wb_req_valid_q || (wb_req_ready && rst_n);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      wb_req_valid_q <= 1'b0;
      wb_skid_valid <= 1'b0;
      wb_out_ready <= 1'b0;
    end else if (wb_port_free) begin
      wb_req_valid_q <= wb_skid_valid || (wb_out_valid && wb_out_ready);
      wb_skid_valid <= 1'b0;
      wb_out_ready <= 1'b1;
    end else if (wb_out_valid && wb_out_ready) begin
      wb_skid_valid <= 1'b1;
      wb_out_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!wb_skid_valid) begin
      wb_skid_q <= wb_out_data;
    end
  end

  assign wb_next = wb_skid_valid ? wb_skid_q : wb_out_data;
  assign wb_hold = wb_req_valid_q ? wb_req_q : wb_next;
  assign wb_take = rst_n ? wb_next : wb_hold;

  always_ff @(posedge clk) begin
    wb_req_q <= wb_req_ready ? wb_take : wb_hold;
  end

  logic       wb_next_valid;
  logic [3:0] wb_control_q;
  logic [3:0] wb_control_next;
  logic [3:0] wb_control_hold;
  logic [3:0] wb_control_take;

  assign wb_next_valid = wb_skid_valid || (wb_out_valid && wb_out_ready);
  assign wb_control_next = {wb_next[350:348], wb_next[11]};
  assign wb_control_hold = !rst_q_n ? '0 : (wb_req_valid_q || !wb_next_valid) ? wb_control_q : wb_control_next;
  assign wb_control_take = (rst_q_n && rst_n && wb_next_valid) ? wb_control_next : wb_control_hold;

  always_ff @(posedge clk) begin
    wb_control_q <= wb_req_ready ? wb_control_take : wb_control_hold;
  end

  assign wb_req_valid = wb_req_valid_q && rst_n;
  assign wb_sent = wb_req_valid_q && wb_req_ready && rst_n;
  assign wb_req_kind = wb_control_q[3:1];
  assign wb_req_line = wb_req_q[347:306];
  assign wb_req_mshr = wb_req_q[305:300];
  assign wb_req_data = wb_req_q[299:44];
  assign wb_req_mask = wb_req_q[43:12];
  assign wb_req_last = wb_control_q[0];

  localparam int WB_IN_W = 2 + LINE_W + MSHR_ID_W + DATA_W + 1 + 1;

  logic                 wb_in_ready;
  logic                 wb_in_valid;
  logic                 wb_in_pop;
  logic [1:0]           wb_in_kind;
  logic [LINE_W-1:0]    wb_in_line;
  logic [MSHR_ID_W-1:0] wb_in_mshr;
  logic [DATA_W-1:0]    wb_in_data;
  logic                 wb_in_last;
  logic                 wb_in_err;

  dcc_skid #(
    .WIDTH (WB_IN_W)
  ) u_wb_response (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .in_valid  (wb_rsp_valid && rst_n),
    .in_ready  (wb_in_ready),
    .in_data   ({wb_rsp_kind, wb_rsp_line, wb_rsp_mshr, wb_rsp_data, wb_rsp_last, wb_rsp_err}),
    .out_valid (wb_in_valid),
    .out_ready (wb_in_pop),
    .out_data  ({wb_in_kind, wb_in_line, wb_in_mshr, wb_in_data, wb_in_last, wb_in_err})
  );

  assign wb_rsp_ready = wb_in_ready && rst_n;

  logic         rsp_out_valid;
  logic         rsp_out_ready;
  logic [268:0] rsp_out_data;
  logic         rsp_valid_q;
  logic [268:0] rsp_q;
  logic [268:0] rsp_skid_q;
  logic         rsp_skid_valid;
  logic         rsp_port_free;
  logic [268:0] rsp_next;
  logic [268:0] rsp_hold;
  logic [268:0] rsp_take;

  assign rsp_port_free = !rsp_valid_q || (rsp_ready && rst_n);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rsp_valid_q <= 1'b0;
      rsp_skid_valid <= 1'b0;
      rsp_out_ready <= 1'b0;
    end else if (rsp_port_free) begin
      rsp_valid_q <= rsp_skid_valid || (rsp_out_valid && rsp_out_ready);
      rsp_skid_valid <= 1'b0;
      rsp_out_ready <= 1'b1;
    end else if (rsp_out_valid && rsp_out_ready) begin
      rsp_skid_valid <= 1'b1;
      rsp_out_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rsp_skid_valid) begin
      rsp_skid_q <= rsp_out_data;
    end
  end

  assign rsp_next = rsp_skid_valid ? rsp_skid_q : rsp_out_data;
  assign rsp_hold = rsp_valid_q ? rsp_q : rsp_next;
  assign rsp_take = rst_n ? rsp_next : rsp_hold;

  always_ff @(posedge clk) begin
    rsp_q <= rsp_ready ? rsp_take : rsp_hold;
  end

  logic       rsp_next_valid;
  logic [4:0] rsp_control_q;
  logic [4:0] rsp_control_next;
  logic [4:0] rsp_control_hold;
  logic [4:0] rsp_control_take;

  assign rsp_next_valid = rsp_skid_valid || (rsp_out_valid && rsp_out_ready);
  assign rsp_control_next = {rsp_next[268:266], rsp_next[257:256]};
  assign rsp_control_hold = !rst_q_n ? '0 : (rsp_valid_q || !rsp_next_valid) ? rsp_control_q : rsp_control_next;
  assign rsp_control_take = (rst_q_n && rst_n && rsp_next_valid) ? rsp_control_next : rsp_control_hold;

  always_ff @(posedge clk) begin
    rsp_control_q <= rsp_ready ? rsp_control_take : rsp_control_hold;
  end

  assign rsp_valid = rsp_valid_q && rst_n;
  assign {rsp_last, rsp_write, rsp_port, rsp_resp} = rsp_control_q;
  assign rsp_id = rsp_q[265:258];
  assign rsp_data = rsp_q[255:0];

  // tag array
  logic         tags_ready;
  logic         tag_read_enable;
  logic         tag_read_bank;
  logic [7:0]   tag_read_row;
  logic [111:0] tag_read_word0;
  logic [111:0] tag_read_word1;
  logic         tag_write_enable;
  logic         tag_write_bank;
  logic [7:0]   tag_write_row;
  logic         tag_write_way;
  logic [111:0] tag_write_word;

  dcc_slice_tag_array u_tags (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .clear_done   (tags_ready),
    .read_enable  (tag_read_enable),
    .read_bank    (tag_read_bank),
    .read_row     (tag_read_row),
    .read_word0   (tag_read_word0),
    .read_word1   (tag_read_word1),
    .write_enable (tag_write_enable),
    .write_bank   (tag_write_bank),
    .write_row    (tag_write_row),
    .write_way    (tag_write_way),
    .write_word   (tag_write_word)
  );

  // lookup pipeline and MSHR file
  logic [LINE_W-1:0]       match_line;
  logic                    sum_set_any;
  logic [MSHR_ID_W-1:0]    sum_set_id;
  logic                    sum_line_any;
  logic [MSHR_ID_W-1:0]    sum_line_id;
  logic                    sum_tag_any;
  logic [MSHR_ID_W-1:0]    sum_tag_id;
  logic                    sum_retired;
  logic [MSHR_ENTRIES-1:0] retired;
  logic [MSHR_ID_W-1:0]    free_low;
  logic [MSHR_ID_W-1:0]    free_high;
  logic                    free_one;
  logic                    free_two;
  logic [5:0]              mshrs_in_use;
  logic                    alloc_valid;
  logic [MSHR_ID_W-1:0]    alloc_id;
  logic [2:0]              alloc_kind;
  logic [LINE_W-1:0]       alloc_line;
  logic [1:0]              alloc_way;
  logic                    alloc_port;
  logic [ID_W-1:0]         alloc_axid;
  logic [2:0]              alloc_wdb;
  logic [4:0]              alloc_origin;
  logic                    alloc_victim;
  logic                    victim_valid;
  logic [MSHR_ID_W-1:0]    victim_id;
  logic [LINE_W-1:0]       victim_line;
  logic                    merge_valid;
  logic [MSHR_ID_W-1:0]    merge_id;
  logic                    merge_port;
  logic [ID_W-1:0]         merge_axid;
  logic [MSHR_ID_W-1:0]    probe_id;
  logic                    probe_mergeable;
  logic [MSHR_ID_W-1:0]    tag_probe_id;
  logic [LINE_W-1:0]       tag_probe_line;
  logic [4:0]              tag_probe_origin;
  logic [1:0]              tag_probe_way;
  logic                    tag_probe_failed;
  logic                    tag_retire;
  logic [MSHR_ID_W-1:0]    tag_retire_id;
  logic                    undo_valid;
  logic [MSHR_ID_W-1:0]    undo_id;
  logic [LINE_W-1:0]       undo_line;
  logic                    undo_write;
  logic                    undo_port;
  logic [ID_W-1:0]         undo_axid;
  logic [2:0]              undo_wdb;
  logic                    undo_take;
  logic                    refetch;

  logic                    cmd_push;
  logic [2:0]              cmd_code;
  logic [DC_SET_W-1:0]     cmd_set;
  logic [1:0]              cmd_way;
  logic [DC_ID_W-1:0]      cmd_id;
  logic [2:0]              cmd_wdb;
  logic                    cmd_port;
  logic [ID_W-1:0]         cmd_axid;
  logic [103:0]            cmd_tag;
  logic                    cmd_victim;
  logic [MSHR_ID_W-1:0]    cmd_victim_id;
  logic                    cmd_space;
  logic                    hit_push;
  logic                    hit_port;
  logic [ID_W-1:0]         hit_axid;
  logic                    hit_space;
  logic                    note_push;
  logic [2:0]              note_kind;
  logic [LINE_W-1:0]       note_line;
  logic                    note_space;
  logic                    error_push;
  logic                    error_write;
  logic                    error_port;
  logic [ID_W-1:0]         error_axid;
  logic                    error_space;
  logic                    error_release;
  logic [2:0]              error_release_slot;
  logic                    credit_free;
  logic                    credit_arrived;
  logic                    credit_take;
  logic [4:0]              credits;
  logic [1:0]              policy;
  logic [9:0]              selector;
  logic                    count_hit;
  logic                    count_miss;
  logic [8:0]              miss_set;
  logic                    count_corrected;
  logic                    count_uncorrectable;

  logic                    clean_valid;
  logic [LINE_W-1:0]       clean_line;
  logic                    clean_take;
  logic                    tag_valid;
  logic [MSHR_ID_W-1:0]    tag_id;
  logic                    tag_take;

  dcc_slice_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_q_n),
    .scan_en             (scan_en),
    .slice               (node_id[1:0]),
    .tags_ready          (tags_ready),
    .new_valid           (new_valid),
    .new_write           (request_write),
    .new_port            (request_port),
    .new_axid            (request_axid),
    .new_line            (request_line),
    .new_wdb             (first_slot),
    .new_take            (new_take),
    .clean_valid         (clean_valid),
    .clean_line          (clean_line),
    .clean_take          (clean_take),
    .tag_valid           (tag_valid),
    .tag_id              (tag_id),
    .tag_word            (dc_in_data[111:0]),
    .tag_take            (tag_take),
    .read_enable         (tag_read_enable),
    .read_bank           (tag_read_bank),
    .read_row            (tag_read_row),
    .read_word0          (tag_read_word0),
    .read_word1          (tag_read_word1),
    .write_enable        (tag_write_enable),
    .write_bank          (tag_write_bank),
    .write_row           (tag_write_row),
    .write_way           (tag_write_way),
    .write_word          (tag_write_word),
    .match_line          (match_line),
    .sum_set_any         (sum_set_any),
    .sum_set_id          (sum_set_id),
    .sum_line_any        (sum_line_any),
    .sum_line_id         (sum_line_id),
    .sum_tag_any         (sum_tag_any),
    .sum_tag_id          (sum_tag_id),
    .sum_retired         (sum_retired),
    .retired             (retired),
    .free_low            (free_low),
    .free_high           (free_high),
    .free_one            (free_one),
    .free_two            (free_two),
    .alloc_valid         (alloc_valid),
    .alloc_id            (alloc_id),
    .alloc_kind          (alloc_kind),
    .alloc_line          (alloc_line),
    .alloc_way           (alloc_way),
    .alloc_port          (alloc_port),
    .alloc_axid          (alloc_axid),
    .alloc_wdb           (alloc_wdb),
    .alloc_origin        (alloc_origin),
    .alloc_victim        (alloc_victim),
    .victim_valid        (victim_valid),
    .victim_id           (victim_id),
    .victim_line         (victim_line),
    .merge_valid         (merge_valid),
    .merge_id            (merge_id),
    .merge_port          (merge_port),
    .merge_axid          (merge_axid),
    .probe_id            (probe_id),
    .probe_mergeable     (probe_mergeable),
    .tag_probe_id        (tag_probe_id),
    .tag_probe_line      (tag_probe_line),
    .tag_probe_origin    (tag_probe_origin),
    .tag_probe_way       (tag_probe_way),
    .tag_probe_failed    (tag_probe_failed),
    .tag_retire          (tag_retire),
    .tag_retire_id       (tag_retire_id),
    .undo_valid          (undo_valid),
    .undo_id             (undo_id),
    .undo_line           (undo_line),
    .undo_write          (undo_write),
    .undo_port           (undo_port),
    .undo_axid           (undo_axid),
    .undo_wdb            (undo_wdb),
    .undo_take           (undo_take),
    .refetch             (refetch),
    .cmd_push            (cmd_push),
    .cmd_code            (cmd_code),
    .cmd_set             (cmd_set),
    .cmd_way             (cmd_way),
    .cmd_id              (cmd_id),
    .cmd_wdb             (cmd_wdb),
    .cmd_port            (cmd_port),
    .cmd_axid            (cmd_axid),
    .cmd_tag             (cmd_tag),
    .cmd_victim          (cmd_victim),
    .cmd_victim_id       (cmd_victim_id),
    .cmd_space           (cmd_space),
    .hit_push            (hit_push),
    .hit_port            (hit_port),
    .hit_axid            (hit_axid),
    .hit_space           (hit_space),
    .note_push           (note_push),
    .note_kind           (note_kind),
    .note_line           (note_line),
    .note_space          (note_space),
    .error_push          (error_push),
    .error_write         (error_write),
    .error_port          (error_port),
    .error_axid          (error_axid),
    .error_space         (error_space),
    .wdb_release         (error_release),
    .wdb_release_slot    (error_release_slot),
    .credit_free         (credit_free),
    .credit_arrived      (credit_arrived),
    .credit_take         (credit_take),
    .policy              (policy),
    .selector_high       (selector[9]),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .miss_set            (miss_set),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  logic                 fill_done;
  logic [MSHR_ID_W-1:0] fill_done_id;
  logic                 fill_done_err;
  logic                 line_done;
  logic [MSHR_ID_W-1:0] line_done_id;
  logic                 victim_clear;
  logic [MSHR_ID_W-1:0] victim_clear_id;
  logic                 link_retire;
  logic [MSHR_ID_W-1:0] link_retire_id;
  logic                 read_job_valid;
  logic [MSHR_ID_W-1:0] read_job_id;
  logic [1:0]           read_job_type;
  logic [LINE_W-1:0]    read_job_line;
  logic [1:0]           read_job_way;
  logic                 read_job_merge;
  logic                 read_job_clean;
  logic [2:0]           read_job_wdb;
  logic                 read_job_port;
  logic [ID_W-1:0]      read_job_axid;
  logic                 read_job_err;
  logic                 read_job_accept;
  logic                 read_done;
  logic [MSHR_ID_W-1:0] read_done_id;
  logic                 install_done;
  logic [MSHR_ID_W-1:0] install_done_id;
  logic                 link_job_valid;
  logic [MSHR_ID_W-1:0] link_job_id;
  logic [1:0]           link_job_type;
  logic [LINE_W-1:0]    link_job_line;
  logic [2:0]           link_job_wdb;
  logic                 link_job_port;
  logic [ID_W-1:0]      link_job_axid;
  logic                 link_job_accept;

  dcc_slice_mshr u_mshr (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .scan_en          (scan_en),
    .match_line       (match_line),
    .sum_set_any      (sum_set_any),
    .sum_set_id       (sum_set_id),
    .sum_line_any     (sum_line_any),
    .sum_line_id      (sum_line_id),
    .sum_tag_any      (sum_tag_any),
    .sum_tag_id       (sum_tag_id),
    .sum_retired      (sum_retired),
    .retired          (retired),
    .free_low         (free_low),
    .free_high        (free_high),
    .free_one         (free_one),
    .free_two         (free_two),
    .in_use           (mshrs_in_use),
    .alloc_valid      (alloc_valid),
    .alloc_id         (alloc_id),
    .alloc_kind       (alloc_kind),
    .alloc_line       (alloc_line),
    .alloc_way        (alloc_way),
    .alloc_port       (alloc_port),
    .alloc_axid       (alloc_axid),
    .alloc_wdb        (alloc_wdb),
    .alloc_origin     (alloc_origin),
    .alloc_victim     (alloc_victim),
    .victim_valid     (victim_valid),
    .victim_id        (victim_id),
    .victim_line      (victim_line),
    .merge_valid      (merge_valid),
    .merge_id         (merge_id),
    .merge_port       (merge_port),
    .merge_axid       (merge_axid),
    .probe_id         (probe_id),
    .probe_mergeable  (probe_mergeable),
    .tag_probe_id     (tag_probe_id),
    .tag_probe_line   (tag_probe_line),
    .tag_probe_origin (tag_probe_origin),
    .tag_probe_way    (tag_probe_way),
    .tag_probe_failed (tag_probe_failed),
    .undo_valid       (undo_valid),
    .undo_id          (undo_id),
    .undo_line        (undo_line),
    .undo_write       (undo_write),
    .undo_port        (undo_port),
    .undo_axid        (undo_axid),
    .undo_wdb         (undo_wdb),
    .undo_take        (undo_take),
    .refetch          (refetch),
    .refetch_id       (alloc_id),
    .fill_done        (fill_done),
    .fill_done_id     (fill_done_id),
    .fill_done_err    (fill_done_err),
    .line_done        (line_done),
    .line_done_id     (line_done_id),
    .victim_clear     (victim_clear),
    .victim_clear_id  (victim_clear_id),
    .tag_retire       (tag_retire),
    .tag_retire_id    (tag_retire_id),
    .link_retire      (link_retire),
    .link_retire_id   (link_retire_id),
    .read_job_valid   (read_job_valid),
    .read_job_id      (read_job_id),
    .read_job_type    (read_job_type),
    .read_job_line    (read_job_line),
    .read_job_way     (read_job_way),
    .read_job_merge   (read_job_merge),
    .read_job_clean   (read_job_clean),
    .read_job_wdb     (read_job_wdb),
    .read_job_port    (read_job_port),
    .read_job_axid    (read_job_axid),
    .read_job_err     (read_job_err),
    .read_job_accept  (read_job_accept),
    .read_done        (read_done),
    .read_done_id     (read_done_id),
    .install_done     (install_done),
    .install_done_id  (install_done_id),
    .link_job_valid   (link_job_valid),
    .link_job_id      (link_job_id),
    .link_job_type    (link_job_type),
    .link_job_line    (link_job_line),
    .link_job_wdb     (link_job_wdb),
    .link_job_port    (link_job_port),
    .link_job_axid    (link_job_axid),
    .link_job_accept  (link_job_accept)
  );

  // write data buffer
  logic              link_release;
  logic [2:0]        link_release_slot;
  logic              writeback_release;
  logic [2:0]        writeback_release_slot;
  logic [2:0]        link_wdb_slot;
  logic              link_wdb_beat;
  logic [DATA_W-1:0] link_wdb_data;
  logic [STRB_W-1:0] link_wdb_strb;
  logic [2:0]        writeback_wdb_slot;
  logic              writeback_wdb_beat;
  logic [DATA_W-1:0] writeback_wdb_data;
  logic [STRB_W-1:0] writeback_wdb_strb;

  dcc_slice_wdata u_wdata (
    .clk                    (clk),
    .rst_n                  (rst_q_n),
    .scan_en                (scan_en),
    .has_free               (wdb_has_free),
    .free_slot              (wdb_free_slot),
    .first_write            (first_write),
    .second_write           (second_write),
    .second_slot            (first_slot),
    .write_data             (request_data),
    .write_strb             (request_strb),
    .release_link           (link_release),
    .release_link_slot      (link_release_slot),
    .release_writeback      (writeback_release),
    .release_writeback_slot (writeback_release_slot),
    .release_error          (error_release),
    .release_error_slot     (error_release_slot),
    .link_slot              (link_wdb_slot),
    .link_beat              (link_wdb_beat),
    .link_data              (link_wdb_data),
    .link_strb              (link_wdb_strb),
    .writeback_slot         (writeback_wdb_slot),
    .writeback_beat         (writeback_wdb_beat),
    .writeback_data         (writeback_wdb_data),
    .writeback_strb         (writeback_wdb_strb)
  );

  // fill data buffer
  logic                 line_valid;
  logic [MSHR_ID_W-1:0] line_row;
  logic                 line_beat;
  logic                 line_grant;
  logic                 fill_valid;
  logic [MSHR_ID_W-1:0] fill_row;
  logic                 fill_beat;
  logic                 fill_grant;
  logic                 stage_valid;
  logic [1:0]           stage_type;
  logic                 stage_beat;
  logic [MSHR_ID_W-1:0] stage_id;
  logic [LINE_W-1:0]    stage_line;
  logic [1:0]           stage_way;
  logic                 stage_merge;
  logic                 stage_clean;
  logic [2:0]           stage_wdb;
  logic                 stage_port;
  logic [ID_W-1:0]      stage_axid;
  logic                 stage_err;
  logic [DATA_W-1:0]    stage_data;
  logic                 stage_pop_link;
  logic                 stage_pop_writeback;
  logic                 stage_pop_response;

  dcc_slice_fill_buffer u_fill (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .link_valid   (line_valid),
    .link_row     (line_row),
    .link_beat    (line_beat),
    .link_data    (dc_in_data),
    .link_grant   (line_grant),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_beat    (fill_beat),
    .fill_data    (wb_in_data),
    .fill_grant   (fill_grant),
    .job_valid    (read_job_valid),
    .job_id       (read_job_id),
    .job_type     (read_job_type),
    .job_line     (read_job_line),
    .job_way      (read_job_way),
    .job_merge    (read_job_merge),
    .job_clean    (read_job_clean),
    .job_wdb      (read_job_wdb),
    .job_port     (read_job_port),
    .job_axid     (read_job_axid),
    .job_err      (read_job_err),
    .job_accept   (read_job_accept),
    .read_done    (read_done),
    .read_done_id (read_done_id),
    .stage_valid  (stage_valid),
    .stage_type   (stage_type),
    .stage_beat   (stage_beat),
    .stage_id     (stage_id),
    .stage_line   (stage_line),
    .stage_way    (stage_way),
    .stage_merge  (stage_merge),
    .stage_clean  (stage_clean),
    .stage_wdb    (stage_wdb),
    .stage_port   (stage_port),
    .stage_axid   (stage_axid),
    .stage_err    (stage_err),
    .stage_data   (stage_data),
    .stage_pop    (stage_pop_link || stage_pop_writeback || stage_pop_response)
  );

  // DRAM-cache link
  logic              init_answered;
  logic              dc_transfer;
  logic              hit_valid;
  logic              hit_last;
  logic              hit_answer_port;
  logic [ID_W-1:0]   hit_answer_axid;
  logic              hit_take;
  logic              link_answer_valid;
  logic              link_answer_port;
  logic [ID_W-1:0]   link_answer_axid;
  logic [1:0]        link_answer_resp;
  logic              link_answer_pop;

  dcc_slice_dc_link u_dc_link (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .init_answered    (init_answered),
    .cmd_push         (cmd_push),
    .cmd_code         (cmd_code),
    .cmd_set          (cmd_set),
    .cmd_way          (cmd_way),
    .cmd_id           (cmd_id),
    .cmd_wdb          (cmd_wdb),
    .cmd_port         (cmd_port),
    .cmd_axid         (cmd_axid),
    .cmd_tag          (cmd_tag),
    .cmd_victim       (cmd_victim),
    .cmd_victim_id    (cmd_victim_id),
    .cmd_space        (cmd_space),
    .hit_push         (hit_push),
    .hit_port         (hit_port),
    .hit_axid         (hit_axid),
    .hit_space        (hit_space),
    .stage_valid      (stage_valid),
    .stage_type       (stage_type),
    .stage_id         (stage_id),
    .stage_set        (stage_line[21:2]),
    .stage_way        (stage_way),
    .stage_merge      (stage_merge),
    .stage_wdb        (stage_wdb),
    .stage_port       (stage_port),
    .stage_axid       (stage_axid),
    .stage_data       (stage_data),
    .stage_pop        (stage_pop_link),
    .wdb_slot         (link_wdb_slot),
    .wdb_beat         (link_wdb_beat),
    .wdb_data         (link_wdb_data),
    .wdb_strb         (link_wdb_strb),
    .wdb_release      (link_release),
    .wdb_release_slot (link_release_slot),
    .out_valid        (dc_out_valid),
    .out_ready        (dc_out_ready),
    .out_data         (dc_out_data),
    .sent_valid       (dc_sent),
    .sent_answer      (dc_req_q[11:0]),
    .transfer         (dc_transfer),
    .in_valid         (dc_in_valid),
    .in_id            (dc_in_id),
    .in_last          (dc_in_last),
    .in_pop           (dc_in_pop),
    .tag_valid        (tag_valid),
    .tag_id           (tag_id),
    .tag_take         (tag_take),
    .line_valid       (line_valid),
    .line_row         (line_row),
    .line_beat        (line_beat),
    .line_grant       (line_grant),
    .line_done        (line_done),
    .line_done_id     (line_done_id),
    .hit_valid        (hit_valid),
    .hit_last         (hit_last),
    .hit_answer_port  (hit_answer_port),
    .hit_answer_axid  (hit_answer_axid),
    .hit_take         (hit_take),
    .victim_clear     (victim_clear),
    .victim_clear_id  (victim_clear_id),
    .install_done     (install_done),
    .install_done_id  (install_done_id),
    .answer_valid     (link_answer_valid),
    .answer_port      (link_answer_port),
    .answer_axid      (link_answer_axid),
    .answer_resp      (link_answer_resp),
    .answer_pop       (link_answer_pop)
  );

  // writeback link
  logic            writeback_answer_valid;
  logic            writeback_answer_port;
  logic [ID_W-1:0] writeback_answer_axid;
  logic [1:0]      writeback_answer_resp;
  logic            writeback_answer_pop;

  dcc_slice_wb_link u_wb_link (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .job_valid        (link_job_valid),
    .job_id           (link_job_id),
    .job_type         (link_job_type),
    .job_line         (link_job_line),
    .job_wdb          (link_job_wdb),
    .job_port         (link_job_port),
    .job_axid         (link_job_axid),
    .job_accept       (link_job_accept),
    .note_push        (note_push),
    .note_kind        (note_kind),
    .note_line        (note_line),
    .note_space       (note_space),
    .stage_valid      (stage_valid),
    .stage_type       (stage_type),
    .stage_id         (stage_id),
    .stage_line       (stage_line),
    .stage_clean      (stage_clean),
    .stage_data       (stage_data),
    .stage_pop        (stage_pop_writeback),
    .wdb_slot         (writeback_wdb_slot),
    .wdb_beat         (writeback_wdb_beat),
    .wdb_data         (writeback_wdb_data),
    .wdb_strb         (writeback_wdb_strb),
    .wdb_release      (writeback_release),
    .wdb_release_slot (writeback_release_slot),
    .out_valid        (wb_out_valid),
    .out_ready        (wb_out_ready),
    .out_data         (wb_out_data),
    .sent_valid       (wb_sent),
    .sent_mshr        (wb_req_q[305:300]),
    .sent_side        (wb_req_q[10:0]),
    .retire           (link_retire),
    .retire_id        (link_retire_id),
    .in_valid         (wb_in_valid),
    .in_kind          (wb_in_kind),
    .in_line          (wb_in_line),
    .in_mshr          (wb_in_mshr),
    .in_last          (wb_in_last),
    .in_err           (wb_in_err),
    .in_pop           (wb_in_pop),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_beat        (fill_beat),
    .fill_grant       (fill_grant),
    .fill_done        (fill_done),
    .fill_done_id     (fill_done_id),
    .fill_done_err    (fill_done_err),
    .clean_valid      (clean_valid),
    .clean_line       (clean_line),
    .clean_take       (clean_take),
    .credit_take      (credit_take),
    .credit_free      (credit_free),
    .credit_arrived   (credit_arrived),
    .credits          (credits),
    .answer_valid     (writeback_answer_valid),
    .answer_port      (writeback_answer_port),
    .answer_axid      (writeback_answer_axid),
    .answer_resp      (writeback_answer_resp),
    .answer_pop       (writeback_answer_pop)
  );

  // crossbar responses
  dcc_slice_response u_response (
    .clk                    (clk),
    .rst_n                  (rst_q_n),
    .hit_valid              (hit_valid),
    .hit_last               (hit_last),
    .hit_port               (hit_answer_port),
    .hit_axid               (hit_answer_axid),
    .hit_data               (dc_in_data),
    .hit_take               (hit_take),
    .stage_valid            (stage_valid),
    .stage_type             (stage_type),
    .stage_beat             (stage_beat),
    .stage_port             (stage_port),
    .stage_axid             (stage_axid),
    .stage_err              (stage_err),
    .stage_data             (stage_data),
    .stage_pop              (stage_pop_response),
    .link_answer_valid      (link_answer_valid),
    .link_answer_port       (link_answer_port),
    .link_answer_axid       (link_answer_axid),
    .link_answer_resp       (link_answer_resp),
    .link_answer_pop        (link_answer_pop),
    .writeback_answer_valid (writeback_answer_valid),
    .writeback_answer_port  (writeback_answer_port),
    .writeback_answer_axid  (writeback_answer_axid),
    .writeback_answer_resp  (writeback_answer_resp),
    .writeback_answer_pop   (writeback_answer_pop),
    .error_push             (error_push),
    .error_write            (error_write),
    .error_port             (error_port),
    .error_axid             (error_axid),
    .error_space            (error_space),
    .out_valid              (rsp_out_valid),
    .out_ready              (rsp_out_ready),
    .out_data               (rsp_out_data)
  );

  // set dueling and registers
  dcc_slice_sampler u_sampler (
    .clk      (clk),
    .rst_n    (rst_q_n),
    .transfer (dc_transfer),
    .fm_util  (wb_fm_util),
    .miss     (count_miss),
    .miss_set (miss_set),
    .selector (selector)
  );

  dcc_slice_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_q_n),
    .node_id             (node_id),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_write        (cfg_in_write),
    .cfg_in_done         (cfg_in_done),
    .cfg_in_node         (cfg_in_node),
    .cfg_in_reg          (cfg_in_reg),
    .cfg_in_data         (cfg_in_data),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_write       (cfg_out_write),
    .cfg_out_done        (cfg_out_done),
    .cfg_out_node        (cfg_out_node),
    .cfg_out_reg         (cfg_out_reg),
    .cfg_out_data        (cfg_out_data),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .selector            (selector),
    .init_done           (init_done_q),
    .mshrs_in_use        (mshrs_in_use),
    .credits             (credits),
    .policy              (policy)
  );

  // initialization
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= tags_ready && init_answered;
    end
  end

  assign init_done = init_done_q;
  assign scan_out = '0;

endmodule
