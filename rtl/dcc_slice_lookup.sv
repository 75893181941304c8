module dcc_slice_lookup
  import dcc_pkg::*;
#(
  parameter int MSHRS = MSHR_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           slice,
  input  logic                 tags_ready,

  // new requests from the input stage
  input  logic                 new_valid,
  input  logic                 new_write,
  input  logic                 new_port,
  input  logic [ID_W-1:0]      new_axid,
  input  logic [LINE_W-1:0]    new_line,
  input  logic [2:0]           new_wdb,
  output logic                 new_take,

  // clean requests from the writeback link
  input  logic                 clean_valid,
  input  logic [LINE_W-1:0]    clean_line,
  output logic                 clean_take,

  // tag words answered on the DRAM-cache link
  input  logic                 tag_valid,
  input  logic [MSHR_ID_W-1:0] tag_id,
  input  logic [111:0]         tag_word,
  output logic                 tag_take,

  // tag array
  output logic                 read_enable,
  output logic                 read_bank,
  output logic [7:0]           read_row,
  input  logic [111:0]         read_word0,
  input  logic [111:0]         read_word1,
  output logic                 write_enable,
  output logic                 write_bank,
  output logic [7:0]           write_row,
  output logic                 write_way,
  output logic [111:0]         write_word,

  // MSHR file
  output logic [LINE_W-1:0]    match_line,
  input  logic                 sum_set_any,
  input  logic [MSHR_ID_W-1:0] sum_set_id,
  input  logic                 sum_line_any,
  input  logic [MSHR_ID_W-1:0] sum_line_id,
  input  logic                 sum_tag_any,
  input  logic [MSHR_ID_W-1:0] sum_tag_id,
  input  logic                 sum_retired,
  input  logic [MSHRS-1:0]     retired,
  input  logic [MSHR_ID_W-1:0] free_low,
  input  logic [MSHR_ID_W-1:0] free_high,
  input  logic                 free_one,
  input  logic                 free_two,
  output logic                 alloc_valid,
  output logic [MSHR_ID_W-1:0] alloc_id,
  output logic [2:0]           alloc_kind,
  output logic [LINE_W-1:0]    alloc_line,
  output logic [1:0]           alloc_way,
  output logic                 alloc_port,
  output logic [ID_W-1:0]      alloc_axid,
  output logic [2:0]           alloc_wdb,
  output logic [4:0]           alloc_origin,
  output logic                 alloc_victim,
  output logic                 victim_valid,
  output logic [MSHR_ID_W-1:0] victim_id,
  output logic [LINE_W-1:0]    victim_line,
  output logic                 merge_valid,
  output logic [MSHR_ID_W-1:0] merge_id,
  output logic                 merge_port,
  output logic [ID_W-1:0]      merge_axid,
  output logic [MSHR_ID_W-1:0] probe_id,
  input  logic                 probe_mergeable,
  output logic [MSHR_ID_W-1:0] tag_probe_id,
  input  logic [LINE_W-1:0]    tag_probe_line,
  input  logic [4:0]           tag_probe_origin,
  input  logic [1:0]           tag_probe_way,
  input  logic                 tag_probe_failed,
  output logic                 tag_retire,
  output logic [MSHR_ID_W-1:0] tag_retire_id,
  input  logic                 undo_valid,
  input  logic [MSHR_ID_W-1:0] undo_id,
  input  logic [LINE_W-1:0]    undo_line,
  input  logic                 undo_write,
  input  logic                 undo_port,
  input  logic [ID_W-1:0]      undo_axid,
  input  logic [2:0]           undo_wdb,
  output logic                 undo_take,
  output logic                 refetch,

  // DRAM-cache commands
  output logic                 cmd_push,
  output logic [2:0]           cmd_code,
  output logic [DC_SET_W-1:0]  cmd_set,
  output logic [1:0]           cmd_way,
  output logic [DC_ID_W-1:0]   cmd_id,
  output logic [2:0]           cmd_wdb,
  output logic                 cmd_port,
  output logic [ID_W-1:0]      cmd_axid,
  output logic [103:0]         cmd_tag,
  output logic                 cmd_victim,
  output logic [MSHR_ID_W-1:0] cmd_victim_id,
  input  logic                 cmd_space,
  output logic                 hit_push,
  output logic                 hit_port,
  output logic [ID_W-1:0]      hit_axid,
  input  logic                 hit_space,

  // single messages to the writeback partition
  output logic                 note_push,
  output logic [2:0]           note_kind,
  output logic [LINE_W-1:0]    note_line,
  input  logic                 note_space,

  // error answers
  output logic                 error_push,
  output logic                 error_write,
  output logic                 error_port,
  output logic [ID_W-1:0]      error_axid,
  input  logic                 error_space,
  output logic                 wdb_release,
  output logic [2:0]           wdb_release_slot,

  // credits
  input  logic                 credit_free,
  input  logic                 credit_arrived,
  output logic                 credit_take,

  // policy and counters
  input  logic [1:0]           policy,
  input  logic                 selector_high,
  output logic                 count_hit,
  output logic                 count_miss,
  output logic [8:0]           miss_set,
  output logic                 count_corrected,
  output logic                 count_uncorrectable
);

  localparam int QUEUE = 16;
  localparam int CLEANS = 4;

  localparam logic [1:0] OP_REQUEST = 2'd0;
  localparam logic [1:0] OP_CLEAN = 2'd1;
  localparam logic [1:0] OP_TAG = 2'd2;
  localparam logic [1:0] OP_UNDO = 2'd3;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PIPE = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_READY = 2'd3;

  localparam logic [2:0] KIND_READ_BYPASS = 3'd0;
  localparam logic [2:0] KIND_READ_FILL = 3'd1;
  localparam logic [2:0] KIND_WRITE_FILL = 3'd2;
  localparam logic [2:0] KIND_BYPASS_WRITE = 3'd3;
  localparam logic [2:0] KIND_TAG_FETCH = 3'd4;
  localparam logic [2:0] KIND_CLEAN = 3'd6;

  localparam logic [1:0] OUT_FREE = 2'd0;
  localparam logic [1:0] OUT_WAIT = 2'd1;
  localparam logic [1:0] OUT_ANY = 2'd2;
  localparam logic [1:0] OUT_READY = 2'd3;

  // every way lost: valid 0 and dirty 1, tree zero
  localparam logic [90:0] LOST_WAYS = {3'b000, {4{1'b1, 1'b0, 20'd0}}};

  // tag word fields
  function automatic logic [19:0] way_tag(input logic [103:0] word, input logic [1:0] index);
    way_tag = word[22 * index +: 20];
  endfunction

  function automatic logic way_valid(input logic [103:0] word, input logic [1:0] index);
    way_valid = word[22 * index + 20];
  endfunction

  function automatic logic way_dirty(input logic [103:0] word, input logic [1:0] index);
    way_dirty = word[22 * index + 21];
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] tree, input logic [1:0] index);
    lru_touch = tree;
    lru_touch[0] = !index[1];
    if (index[1]) begin
      lru_touch[2] = !index[0];
    end else begin
      lru_touch[1] = !index[0];
    end
  endfunction

  function automatic logic [1:0] lru_victim(input logic [2:0] tree);
    lru_victim = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] hits);
    encode4 = {hits[3] | hits[2], hits[3] | hits[1]};
  endfunction

  function automatic logic [1:0] slice_bits(input logic [39:0] upper, input logic [1:0] slice_number);
    slice_bits = slice_number;
    for (int pair = 0; pair < 20; pair++) begin
      slice_bits = slice_bits ^ upper[2 * pair +: 2];
    end
  endfunction

  function automatic logic [3:0] first_of16(input logic [QUEUE-1:0] vector);
    first_of16 = '0;
    for (int index = QUEUE - 1; index >= 0; index--) begin
      if (vector[index]) begin
        first_of16 = 4'(index);
      end
    end
  endfunction

  function automatic logic [1:0] first_of4(input logic [CLEANS-1:0] vector);
    first_of4 = '0;
    for (int index = CLEANS - 1; index >= 0; index--) begin
      if (vector[index]) begin
        first_of4 = 2'(index);
      end
    end
  endfunction

  // request table (replay queue)
  logic [1:0]        queue_state [QUEUE];
  logic [QUEUE-1:0]  queue_any;
  logic [MSHR_ID_W-1:0] queue_wait [QUEUE];
  logic [QUEUE-1:0]  queue_error;
  logic [LINE_W-1:0] queue_line [QUEUE];
  logic [QUEUE-1:0]  queue_write;
  logic [QUEUE-1:0]  queue_port;
  logic [ID_W-1:0]   queue_axid [QUEUE];
  logic [2:0]        queue_wdb [QUEUE];

  // clean queue
  logic [1:0]        clean_state [CLEANS];
  logic [MSHR_ID_W-1:0] clean_wait [CLEANS];
  logic [LINE_W-1:0] clean_store [CLEANS];

  // failed fill taken back through the pipeline
  logic [1:0]           undo_state;
  logic [MSHR_ID_W-1:0] undo_wait;
  logic [MSHR_ID_W-1:0] undo_slot_id;
  logic [LINE_W-1:0]    undo_slot_line;
  logic                 undo_slot_write;
  logic                 undo_slot_port;
  logic [ID_W-1:0]      undo_slot_axid;
  logic [2:0]           undo_slot_wdb;

  // tag answer in flight
  logic                 tag_busy;
  logic                 tag_set_ok;
  logic [DC_SET_W-1:0]  tag_set;

  // tag writes after the decision
  logic         w_valid;
  logic         w_bank;
  logic [7:0]   w_row;
  logic         w_way;
  logic [103:0] w_data;
  logic         e_valid;
  logic         e_bank;
  logic [7:0]   e_row;
  logic         e_way;
  logic [103:0] e_data;
  logic [7:0]   e_check;
  logic         e1_valid;
  logic         e1_way;
  logic [103:0] e1_data;

  // allocation broadcast
  logic                 alloc_seen;
  logic [MSHR_ID_W-1:0] alloc_seen_id;
  logic [LINE_W-1:0]    alloc_seen_line;
  logic [2:0]           alloc_seen_kind;

  // tag-cache replacement, one bit per tag-cache set
  logic [511:0] replace;

  // pipeline registers
  logic                 b_valid;
  logic [1:0]           b_op;
  logic [LINE_W-1:0]    b_line;
  logic [MSHR_ID_W-1:0] b_index;
  logic                 b_write;
  logic                 b_port;
  logic [ID_W-1:0]      b_axid;
  logic [2:0]           b_wdb;
  logic                 b_error;

  logic                 c_valid;
  logic [1:0]           c_op;
  logic [LINE_W-1:0]    c_line;
  logic [MSHR_ID_W-1:0] c_index;
  logic                 c_write;
  logic                 c_port;
  logic [ID_W-1:0]      c_axid;
  logic [2:0]           c_wdb;
  logic                 c_error;
  logic [111:0]         c_raw [2];
  logic                 c_forward_w;
  logic                 c_forward_e;
  logic                 c_forward_e1;
  logic                 c_replace;
  logic                 c_late_set;
  logic                 c_late_line;
  logic                 c_late_tag;
  logic [MSHR_ID_W-1:0] c_late_id;

  logic                 d_valid;
  logic [1:0]           d_op;
  logic [LINE_W-1:0]    d_line;
  logic [MSHR_ID_W-1:0] d_index;
  logic                 d_write;
  logic                 d_port;
  logic [ID_W-1:0]      d_axid;
  logic [2:0]           d_wdb;
  logic                 d_error;
  logic [103:0]         d_word [2];
  logic [1:0]           d_entry_hit;
  logic [3:0]           d_way_hit [2];
  logic [1:0]           d_lost;
  logic [1:0]           d_single;
  logic [1:0]           d_double;
  logic [103:0]         d_tag_data;
  logic                 d_tag_single;
  logic                 d_tag_double;
  logic                 d_set_any;
  logic [MSHR_ID_W-1:0] d_set_id;
  logic                 d_line_any;
  logic [MSHR_ID_W-1:0] d_line_id;
  logic                 d_tag_any;
  logic [MSHR_ID_W-1:0] d_tag_id;
  logic                 d_retired;
  logic                 d_replace;

  logic [2**MSHR_ID_W-1:0] retired_at;

  assign retired_at = (2**MSHR_ID_W)'(retired);

  // stage A: arbitration
  logic [QUEUE-1:0]  queue_ready_vec;
  logic [QUEUE-1:0]  queue_free_vec;
  logic [CLEANS-1:0] clean_ready_vec;
  logic [CLEANS-1:0] clean_free_vec;
  logic [3:0]        replay_slot;
  logic [3:0]        new_slot;
  logic [1:0]        clean_slot;
  logic [1:0]        clean_new_slot;
  logic              grant_tag;
  logic              grant_undo;
  logic              grant_clean;
  logic              grant_replay;
  logic              grant_new;
  logic              a_valid;
  logic [1:0]        a_op;
  logic [LINE_W-1:0] a_line;
  logic [MSHR_ID_W-1:0] a_index;
  logic              a_write;
  logic              a_port;
  logic [ID_W-1:0]   a_axid;
  logic [2:0]        a_wdb;
  logic              a_error;

  always_comb begin
    for (int index = 0; index < QUEUE; index++) begin
      queue_ready_vec[index] = queue_state[index] == STATE_READY;
      queue_free_vec[index] = queue_state[index] == STATE_FREE;
    end
    for (int index = 0; index < CLEANS; index++) begin
      clean_ready_vec[index] = clean_state[index] == STATE_READY;
      clean_free_vec[index] = clean_state[index] == STATE_FREE;
    end
  end

  assign new_slot = first_of16(queue_free_vec);
  assign clean_new_slot = first_of4(clean_free_vec);

  // the replay and clean candidates are picked a cycle ahead with their payload, which holds because a ready
  // entry stays ready until it is granted
  logic              replay_any;
  logic              clean_any_ready;
  logic [QUEUE-1:0]  replay_left;
  logic [CLEANS-1:0] clean_left;
  logic [3:0]        replay_next;
  logic [1:0]        clean_next;
  logic [LINE_W-1:0] replay_line;
  logic              replay_write;
  logic              replay_port;
  logic [ID_W-1:0]   replay_axid;
  logic [2:0]        replay_wdb;
  logic              replay_error;
  logic [LINE_W-1:0] clean_head;
  logic              clean_undo;
  logic [MSHR_ID_W-1:0] clean_index;
  logic              undo_left;
  logic [1:0]        bank_busy;

  always_comb begin
    replay_left = queue_ready_vec;
    if (grant_replay) begin
      replay_left[replay_slot] = 1'b0;
    end
    clean_left = clean_ready_vec;
    if (grant_clean && !clean_undo) begin
      clean_left[clean_slot] = 1'b0;
    end
  end

  // a failed fill goes ahead of the clean queue in the clean candidate, so that it adds no source to the grant
  assign undo_left = undo_state == STATE_READY && !grant_undo;

  assign replay_next = first_of16(replay_left);
  assign clean_next = first_of4(clean_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_any <= 1'b0;
      clean_any_ready <= 1'b0;
      bank_busy <= '0;
    end else begin
      replay_any <= |replay_left;
      clean_any_ready <= |clean_left || undo_left;
      bank_busy[0] <= w_valid && !w_bank;
      bank_busy[1] <= w_valid && w_bank;
    end
    replay_slot <= replay_next;
    replay_line <= queue_line[replay_next];
    replay_write <= queue_write[replay_next];
    replay_port <= queue_port[replay_next];
    replay_axid <= queue_axid[replay_next];
    replay_wdb <= queue_wdb[replay_next];
    replay_error <= queue_error[replay_next];
    clean_slot <= clean_next;
    clean_head <= undo_left ? undo_slot_line : clean_store[clean_next];
    clean_undo <= undo_left;
    clean_index <= undo_left ? undo_slot_id : MSHR_ID_W'(clean_next);
  end

  // a bank whose way SRAM is written this cycle cannot be read
  always_comb begin
    logic tag_ok;
    logic clean_ok;
    logic replay_ok;
    logic new_ok;
    tag_ok = tag_valid && tag_set_ok && !tag_busy && !bank_busy[tag_set[0]];
    clean_ok = clean_any_ready && !bank_busy[clean_head[2]];
    replay_ok = replay_any && !bank_busy[replay_line[2]];
    new_ok = new_valid && |queue_free_vec && !bank_busy[new_line[2]];
    grant_tag = tags_ready && tag_ok;
    grant_clean = tags_ready && !tag_ok && clean_ok;
    grant_replay = tags_ready && !tag_ok && !clean_ok && replay_ok;
    grant_new = tags_ready && !tag_ok && !clean_ok && !replay_ok && new_ok;
  end

  assign grant_undo = grant_clean && clean_undo;

  assign new_take = grant_new;
  assign clean_take = clean_valid && |clean_free_vec;
  assign undo_take = undo_valid && undo_state == STATE_FREE;

  always_comb begin
    a_valid = grant_tag || grant_clean || grant_replay || grant_new;
    a_op = OP_REQUEST;
    a_line = new_line;
    a_index = MSHR_ID_W'(new_slot);
    a_write = new_write;
    a_port = new_port;
    a_axid = new_axid;
    a_wdb = new_wdb;
    a_error = 1'b0;
    if (grant_tag) begin
      a_op = OP_TAG;
      a_line = {20'h00000, tag_set, 2'b00};
      a_index = tag_id;
    end else if (grant_clean) begin
      a_op = clean_undo ? OP_UNDO : OP_CLEAN;
      a_line = clean_head;
      a_index = clean_index;
      a_write = undo_slot_write;
      a_port = undo_slot_port;
      a_axid = undo_slot_axid;
      a_wdb = undo_slot_wdb;
    end else if (grant_replay) begin
      a_line = replay_line;
      a_index = MSHR_ID_W'(replay_slot);
      a_write = replay_write;
      a_port = replay_port;
      a_axid = replay_axid;
      a_wdb = replay_wdb;
      a_error = replay_error;
    end
  end

  assign read_enable = a_valid;
  assign read_bank = a_line[2];
  assign read_row = a_line[10:3];
  assign match_line = a_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_op <= a_op;
    b_line <= a_line;
    b_index <= a_index;
    b_write <= a_write;
    b_port <= a_port;
    b_axid <= a_axid;
    b_wdb <= a_wdb;
    b_error <= a_error;
  end

  // tag answer set, looked up one cycle ahead
  assign tag_probe_id = tag_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_set_ok <= 1'b0;
    end else begin
      tag_set_ok <= tag_valid && !tag_take;
    end
    tag_set <= tag_probe_line[21:2];
  end

  // late allocation match against a lookup
  function automatic logic [2:0] late_match(input logic seen, input logic [LINE_W-1:0] seen_line,
                                            input logic [2:0] seen_kind, input logic [LINE_W-1:0] lookup_line);
    logic set_equal;
    logic tag_equal;
    set_equal = seen && seen_line[21:2] == lookup_line[21:2];
    tag_equal = seen_line[41:22] == lookup_line[41:22];
    late_match[0] = set_equal && (seen_kind == KIND_READ_FILL || seen_kind == KIND_WRITE_FILL
      || seen_kind == KIND_TAG_FETCH || seen_kind == KIND_CLEAN);
    late_match[1] = set_equal && tag_equal && (seen_kind == KIND_READ_BYPASS || seen_kind == KIND_READ_FILL
      || seen_kind == KIND_WRITE_FILL || seen_kind == KIND_BYPASS_WRITE);
    late_match[2] = set_equal && seen_kind == KIND_TAG_FETCH;
  endfunction

  // stage B: SRAM read, forwarding row match, replacement bit
  logic [2:0] b_late;

  assign b_late = late_match(alloc_seen, alloc_seen_line, alloc_seen_kind, b_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_op <= b_op;
    c_line <= b_line;
    c_index <= b_index;
    c_write <= b_write;
    c_port <= b_port;
    c_axid <= b_axid;
    c_wdb <= b_wdb;
    c_error <= b_error;
    c_raw[0] <= read_word0;
    c_raw[1] <= read_word1;
    c_forward_w <= d_valid && d_line[10:2] == b_line[10:2];
    c_forward_e <= w_valid && {w_row, w_bank} == b_line[10:2];
    c_forward_e1 <= e_valid && {e_row, e_bank} == b_line[10:2];
    c_replace <= replace[b_line[10:2]];
    c_late_set <= b_late[0];
    c_late_line <= b_late[1];
    c_late_tag <= b_late[2];
    c_late_id <= alloc_seen_id;
  end

  // stage C: compare on the raw word, SEC-DED check, forwarding
  logic [103:0] forward_word [2];
  logic [1:0]   forwarded;
  logic [103:0] decoded [2];
  logic [1:0]   single;
  logic [1:0]   double;
  logic [1:0]   entry_hit;
  logic [3:0]   way_hit [2];
  logic [1:0]   lost;
  logic [103:0] tag_decoded;
  logic         tag_single;
  logic         tag_double;
  logic [2:0]   c_late;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    logic use_w;
    logic use_e;
    logic use_e1;
    logic [7:0] unused_check;

    assign use_w = c_forward_w && w_valid && w_way == way[0];
    assign use_e = c_forward_e && e_valid && e_way == way[0];
    assign use_e1 = c_forward_e1 && e1_valid && e1_way == way[0];
    assign forwarded[way] = use_w || use_e || use_e1;
    assign forward_word[way] = use_w ? w_data : (use_e ? e_data : (use_e1 ? e1_data : c_raw[way][103:0]));

    dcc_secded_dec u_check (
      .word         (c_raw[way]),
      .data         (decoded[way]),
      .check        (unused_check),
      .single_error (single[way]),
      .double_error (double[way])
    );

    assign entry_hit[way] = forward_word[way][102] && forward_word[way][101:91] == c_line[21:11];
    for (genvar index = 0; index < 4; index++) begin : g_way
      assign way_hit[way][index] = forward_word[way][22 * index + 20]
        && forward_word[way][22 * index +: 20] == c_line[41:22];
    end

    assign lost[way] = |{forward_word[way][87:86] == 2'b10, forward_word[way][65:64] == 2'b10,
                         forward_word[way][43:42] == 2'b10, forward_word[way][21:20] == 2'b10};
  end

  logic [7:0] tag_unused_check;

  dcc_secded_dec u_tag_check (
    .word         (tag_word),
    .data         (tag_decoded),
    .check        (tag_unused_check),
    .single_error (tag_single),
    .double_error (tag_double)
  );

  assign c_late = late_match(alloc_seen, alloc_seen_line, alloc_seen_kind, c_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_op <= c_op;
    d_line <= c_line;
    d_index <= c_index;
    d_write <= c_write;
    d_port <= c_port;
    d_axid <= c_axid;
    d_wdb <= c_wdb;
    d_error <= c_error;
    for (int way = 0; way < 2; way++) begin
      d_word[way] <= forwarded[way] ? forward_word[way] : decoded[way];
      d_way_hit[way] <= way_hit[way];
    end
    d_entry_hit <= entry_hit;
    d_lost <= lost;
    d_single <= single & ~forwarded;
    d_double <= double & ~forwarded;
    d_tag_data <= tag_decoded;
    d_tag_single <= tag_single;
    d_tag_double <= tag_double;
    d_replace <= c_replace;
    d_set_any <= sum_set_any || c_late_set || c_late[0];
    d_set_id <= sum_set_any ? sum_set_id : (c_late_set ? c_late_id : alloc_seen_id);
    d_line_any <= sum_line_any || c_late_line || c_late[1];
    d_line_id <= sum_line_any ? sum_line_id : (c_late_line ? c_late_id : alloc_seen_id);
    d_tag_any <= sum_tag_any || c_late_tag || c_late[2];
    d_tag_id <= sum_tag_any ? sum_tag_id : (c_late_tag ? c_late_id : alloc_seen_id);
    d_retired <= sum_retired || (sum_set_any && retired_at[sum_set_id]) || (sum_line_any && retired_at[sum_line_id])
      || (sum_tag_any && retired_at[sum_tag_id]);
  end

  // stage D: decision
  logic [2:0]   d_late;
  logic         tag_way;
  logic         tag_hit;
  logic         set_lost;
  logic [103:0] word;
  logic [3:0]   hit_vector;
  logic         line_hit_dc;
  logic [1:0]   hit_way;
  logic         squash;
  logic         retired_now;
  logic         set_block;
  logic [MSHR_ID_W-1:0] set_block_id;
  logic         line_block;
  logic [MSHR_ID_W-1:0] line_block_id;
  logic         tag_block;
  logic [MSHR_ID_W-1:0] tag_block_id;
  logic         mergeable;
  logic         fill_policy;
  logic [1:0]   fill_way;
  logic [LINE_W-1:0] victim_full;
  logic         error_way;
  logic [103:0] fixed_word;
  logic         victim_tag_way;
  logic [103:0] victim_entry;
  logic [103:0] installed_word;
  logic         undo_clear;
  logic [1:0]   outcome;
  logic [MSHR_ID_W-1:0] outcome_wait;
  logic         w_next_valid;
  logic         w_next_way;
  logic [103:0] w_next_data;
  logic         mark_error;
  logic [3:0]   mark_error_slot;
  logic         replace_update;
  logic         replace_value;

  assign d_late = late_match(alloc_seen, alloc_seen_line, alloc_seen_kind, d_line);

  always_comb begin
    logic [3:0] invalid;
    logic leader_fill;
    logic leader_bypass;

    tag_way = d_entry_hit[1];
    tag_hit = |d_entry_hit;
    word = tag_way ? d_word[1] : d_word[0];
    hit_vector = tag_way ? d_way_hit[1] : d_way_hit[0];
    line_hit_dc = |hit_vector;
    set_lost = tag_way ? d_lost[1] : d_lost[0];
    hit_way = encode4(hit_vector);

    squash = w_valid && {w_row, w_bank} == d_line[10:2];
    retired_now = d_retired || (d_set_any && retired_at[d_set_id]) || (d_line_any && retired_at[d_line_id])
      || (d_tag_any && retired_at[d_tag_id]);
    set_block = d_set_any || d_late[0];
    set_block_id = d_set_any ? d_set_id : alloc_seen_id;
    line_block = d_line_any || d_late[1];
    line_block_id = d_line_any ? d_line_id : alloc_seen_id;
    tag_block = d_tag_any || d_late[2];
    tag_block_id = d_tag_any ? d_tag_id : alloc_seen_id;
    mergeable = d_line_any ? probe_mergeable
      : (alloc_seen_kind == KIND_READ_BYPASS || alloc_seen_kind == KIND_READ_FILL);

    leader_fill = d_line[5:2] == d_line[10:7];
    leader_bypass = d_line[5:2] == ~d_line[10:7];
    case (policy)
      2'd1: fill_policy = 1'b1;
      2'd2: fill_policy = 1'b0;
      default: fill_policy = leader_fill || (!leader_bypass && !selector_high);
    endcase

    for (int index = 0; index < 4; index++) begin
      invalid[index] = !way_valid(word, 2'(index));
    end
    if (invalid[0]) begin
      fill_way = 2'd0;
    end else if (invalid[1]) begin
      fill_way = 2'd1;
    end else if (invalid[2]) begin
      fill_way = 2'd2;
    end else if (invalid[3]) begin
      fill_way = 2'd3;
    end else begin
      fill_way = lru_victim(word[90:88]);
    end
    victim_full = {way_tag(word, fill_way), d_line[21:2],
                   slice_bits({way_tag(word, fill_way), d_line[21:2]}, slice)};

    error_way = !(d_single[0] || d_double[0]);
    fixed_word = error_way ? d_word[1] : d_word[0];
    if (d_double[error_way]) begin
      fixed_word = {1'b1, fixed_word[102:91], LOST_WAYS};
    end

    victim_tag_way = !d_word[0][102] ? 1'b0 : (!d_word[1][102] ? 1'b1 : d_replace);
    victim_entry = victim_tag_way ? d_word[1] : d_word[0];
    // a word fetched again for a failed fill drops the fill's way while it is still valid
    undo_clear = tag_probe_failed && !d_tag_double && way_valid(d_tag_data, tag_probe_way);
    installed_word = {d_tag_double || undo_clear, 1'b1, d_line[21:11], d_tag_double ? LOST_WAYS : d_tag_data[90:0]};
    for (int way = 0; way < 4; way++) begin
      if (undo_clear && tag_probe_way == 2'(way)) begin
        installed_word[22 * way + 20] = 1'b0;
        installed_word[22 * way + 21] = 1'b0;
      end
    end
  end

  assign probe_id = d_line_id;
  assign miss_set = d_line[10:2];

  logic victim_dirty;

  assign victim_dirty = way_valid(word, fill_way) && way_dirty(word, fill_way);

  always_comb begin
    outcome = OUT_READY;
    outcome_wait = '0;
    w_next_valid = 1'b0;
    w_next_way = tag_way;
    w_next_data = word;
    cmd_push = 1'b0;
    cmd_code = DC_READ_LINE;
    cmd_set = d_line[21:2];
    cmd_way = hit_way;
    cmd_id = {2'b00, d_index};
    cmd_wdb = d_wdb;
    cmd_port = d_port;
    cmd_axid = d_axid;
    cmd_tag = victim_entry;
    cmd_victim = 1'b0;
    cmd_victim_id = free_low;
    hit_push = 1'b0;
    hit_port = d_port;
    hit_axid = d_axid;
    alloc_valid = 1'b0;
    alloc_id = free_low;
    alloc_kind = KIND_READ_BYPASS;
    alloc_line = d_line;
    alloc_way = fill_way;
    alloc_port = d_port;
    alloc_axid = d_axid;
    alloc_wdb = d_wdb;
    alloc_origin = {d_op == OP_CLEAN, d_index[3:0]};
    alloc_victim = 1'b0;
    victim_valid = 1'b0;
    victim_id = free_high;
    victim_line = victim_full;
    merge_valid = 1'b0;
    merge_id = line_block_id;
    merge_port = d_port;
    merge_axid = d_axid;
    note_push = 1'b0;
    note_kind = WB_CLEAN_SKIP;
    note_line = d_line;
    error_push = 1'b0;
    error_write = d_write;
    error_port = d_port;
    error_axid = d_axid;
    wdb_release = 1'b0;
    wdb_release_slot = d_wdb;
    credit_take = 1'b0;
    tag_take = 1'b0;
    tag_retire = 1'b0;
    tag_retire_id = d_index;
    refetch = 1'b0;
    mark_error = 1'b0;
    mark_error_slot = d_index[3:0];
    count_hit = 1'b0;
    count_miss = 1'b0;
    count_corrected = 1'b0;
    count_uncorrectable = 1'b0;
    replace_update = 1'b0;
    replace_value = !tag_way;

    if (!d_valid) begin
      outcome = OUT_READY;
    end else if (squash) begin
      // the lookup one ahead just wrote this tag-cache set, so this one reads it again
      outcome = OUT_READY;
    end else if (|(d_single | d_double)) begin
      w_next_valid = 1'b1;
      w_next_way = error_way;
      w_next_data = fixed_word;
      count_corrected = !d_double[error_way];
      count_uncorrectable = d_double[error_way];
      mark_error = d_op == OP_REQUEST && d_double[error_way];
      outcome = OUT_READY;
    end else if (d_op == OP_TAG) begin
      if (!(victim_entry[102] && victim_entry[103] && !cmd_space)) begin
        w_next_valid = 1'b1;
        w_next_way = victim_tag_way;
        w_next_data = installed_word;
        cmd_push = victim_entry[102] && victim_entry[103];
        cmd_code = DC_WRITE_TAGS;
        cmd_set = {victim_entry[101:91], d_line[10:2]};
        tag_take = 1'b1;
        tag_retire = 1'b1;
        count_corrected = d_tag_single;
        count_uncorrectable = d_tag_double;
        mark_error = d_tag_double && !tag_probe_origin[4] && !tag_probe_failed;
        mark_error_slot = tag_probe_origin[3:0];
        replace_update = 1'b1;
        replace_value = !victim_tag_way;
        outcome = OUT_FREE;
      end
    end else if (d_op == OP_CLEAN) begin
      if (retired_now) begin
        outcome = OUT_READY;
      end else if (line_block) begin
        note_push = note_space;
        outcome = note_space ? OUT_FREE : OUT_READY;
      end else if (tag_block) begin
        outcome = OUT_WAIT;
        outcome_wait = tag_block_id;
      end else if (!tag_hit && free_one) begin
        if (cmd_space) begin
          alloc_valid = 1'b1;
          alloc_kind = KIND_TAG_FETCH;
          cmd_push = 1'b1;
          cmd_code = DC_READ_TAGS;
          cmd_id = {2'b01, free_low};
          outcome = OUT_WAIT;
          outcome_wait = free_low;
        end
      end else if (tag_hit && line_hit_dc && way_dirty(word, hit_way) && credit_free && free_one && cmd_space) begin
        alloc_valid = 1'b1;
        alloc_kind = KIND_CLEAN;
        alloc_way = hit_way;
        cmd_push = 1'b1;
        cmd_code = DC_READ_LINE;
        cmd_id = {2'b10, free_low};
        credit_take = 1'b1;
        w_next_valid = 1'b1;
        w_next_data = word;
        w_next_data[22 * hit_way + 21] = 1'b0;
        w_next_data[103] = 1'b1;
        outcome = OUT_FREE;
      end else begin
        // the line is skipped while no credit or MSHR is free, so that a clean request never waits for a
        // credit or a fill that may be queued behind it on the same link
        note_push = note_space;
        outcome = note_space ? OUT_FREE : OUT_READY;
      end
    end else if (d_op == OP_UNDO) begin
      // The failed fill's own MSHR blocks the set, so only a tag fetch in
      // flight is waited for. A write is answered here and changes nothing.
      if (retired_now) begin
        outcome = OUT_READY;
      end else if (tag_block) begin
        outcome = OUT_WAIT;
        outcome_wait = tag_block_id;
      end else if ((tag_hit || cmd_space) && (!d_write || error_space)) begin
        error_push = d_write;
        wdb_release = d_write;
        if (tag_hit) begin
          w_next_valid = line_hit_dc;
          w_next_data[22 * hit_way + 20] = 1'b0;
          w_next_data[22 * hit_way + 21] = 1'b0;
          w_next_data[103] = 1'b1;
          tag_retire = 1'b1;
        end else begin
          // the entry left the tag cache, so the word is fetched again under the fill's id
          alloc_id = d_index;
          alloc_kind = KIND_TAG_FETCH;
          refetch = 1'b1;
          cmd_push = 1'b1;
          cmd_code = DC_READ_TAGS;
          cmd_id = {2'b01, d_index};
        end
        outcome = OUT_FREE;
      end
    end else if (d_error) begin
      if (error_space) begin
        error_push = 1'b1;
        wdb_release = d_write;
        outcome = OUT_FREE;
      end
    end else if (retired_now) begin
      outcome = OUT_READY;
    end else if (!d_write && line_block && mergeable) begin
      merge_valid = 1'b1;
      count_miss = 1'b1;
      outcome = OUT_FREE;
    end else if (line_block) begin
      outcome = OUT_WAIT;
      outcome_wait = line_block_id;
    end else if (set_block) begin
      outcome = OUT_WAIT;
      outcome_wait = set_block_id;
    end else if (!tag_hit) begin
      if (!free_one) begin
        outcome = OUT_ANY;
      end else if (cmd_space) begin
        alloc_valid = 1'b1;
        alloc_kind = KIND_TAG_FETCH;
        cmd_push = 1'b1;
        cmd_code = DC_READ_TAGS;
        cmd_id = {2'b01, free_low};
        outcome = OUT_WAIT;
        outcome_wait = free_low;
      end
    end else if (set_lost) begin
      // a set whose ways were lost to a tag error answers every request with an error until reset
      if (error_space) begin
        error_push = 1'b1;
        wdb_release = d_write;
        outcome = OUT_FREE;
      end
    end else if (line_hit_dc) begin
      if (cmd_space && (d_write || hit_space)) begin
        cmd_push = 1'b1;
        cmd_code = d_write ? DC_WRITE_LINE : DC_READ_LINE;
        hit_push = !d_write;
        w_next_valid = 1'b1;
        w_next_data[90:88] = lru_touch(word[90:88], hit_way);
        if (lru_touch(word[90:88], hit_way) != word[90:88]) begin
          w_next_data[103] = 1'b1;
        end
        if (d_write && !way_dirty(word, hit_way)) begin
          w_next_data[22 * hit_way + 21] = 1'b1;
          w_next_data[103] = 1'b1;
          note_push = note_space;
          note_kind = WB_DIRTY_NOTICE;
        end
        replace_update = 1'b1;
        count_hit = 1'b1;
        outcome = OUT_FREE;
      end
    end else if (fill_policy) begin
      if (victim_dirty ? !(free_two && credit_free) : !free_one) begin
        outcome = OUT_ANY;
      end else if (!victim_dirty || cmd_space) begin
        alloc_valid = 1'b1;
        alloc_kind = d_write ? KIND_WRITE_FILL : KIND_READ_FILL;
        alloc_victim = victim_dirty;
        victim_valid = victim_dirty;
        credit_take = victim_dirty;
        cmd_push = victim_dirty;
        cmd_code = DC_READ_LINE;
        cmd_way = fill_way;
        cmd_id = {2'b10, free_high};
        cmd_victim = 1'b1;
        w_next_valid = 1'b1;
        // write the way at a constant offset. A variable part-select here
        // is written into the flattened netlist with a negative base, which
        // the Verilator model then reads as all X.
        for (int way = 0; way < 4; way++) begin
          if (fill_way == 2'(way)) begin
            w_next_data[22 * way +: 22] = {d_write, 1'b1, d_line[41:22]};
          end
        end
        w_next_data[90:88] = lru_touch(word[90:88], fill_way);
        w_next_data[103] = 1'b1;
        replace_update = 1'b1;
        count_miss = 1'b1;
        outcome = OUT_FREE;
      end
    end else begin
      if (!free_one || (d_write && !credit_free)) begin
        outcome = OUT_ANY;
      end else begin
        alloc_valid = 1'b1;
        alloc_kind = d_write ? KIND_BYPASS_WRITE : KIND_READ_BYPASS;
        credit_take = d_write;
        count_miss = 1'b1;
        outcome = OUT_FREE;
      end
    end
  end

  // write registers and allocation broadcast
  logic [7:0] w_check;

  dcc_secded_enc u_encode (
    .data  (w_data),
    .check (w_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      e_valid <= 1'b0;
      e1_valid <= 1'b0;
      alloc_seen <= 1'b0;
    end else begin
      w_valid <= w_next_valid;
      e_valid <= w_valid;
      e1_valid <= e_valid;
      alloc_seen <= alloc_valid || refetch;
    end
    w_bank <= d_line[2];
    w_row <= d_line[10:3];
    w_way <= w_next_way;
    w_data <= w_next_data;
    e_bank <= w_bank;
    e_row <= w_row;
    e_way <= w_way;
    e_data <= w_data;
    e_check <= w_check;
    e1_way <= e_way;
    e1_data <= e_data;
    alloc_seen_id <= alloc_id;
    alloc_seen_line <= alloc_line;
    alloc_seen_kind <= alloc_kind;
  end

  assign write_enable = e_valid;
  assign write_bank = e_bank;
  assign write_row = e_row;
  assign write_way = e_way;
  assign write_word = {e_check, e_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= '0;
    end else if (d_valid && replace_update) begin
      replace[d_line[10:2]] <= replace_value;
    end
  end

  // tag answer bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= 1'b0;
    end else if (grant_tag) begin
      tag_busy <= 1'b1;
    end else if (d_valid && d_op == OP_TAG) begin
      tag_busy <= 1'b0;
    end
  end

  // request table update
  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_queue
    logic allocate;
    logic decide;
    logic payload_clk;

    assign allocate = grant_new && new_slot == 4'(slot);
    assign decide = d_valid && d_op == OP_REQUEST && d_index[3:0] == 4'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_state[slot] <= STATE_FREE;
        queue_error[slot] <= 1'b0;
      end else begin
        if (allocate) begin
          queue_state[slot] <= STATE_PIPE;
          queue_error[slot] <= 1'b0;
        end else if (grant_replay && replay_slot == 4'(slot)) begin
          queue_state[slot] <= STATE_PIPE;
        end else if (decide) begin
          case (outcome)
            OUT_FREE: queue_state[slot] <= STATE_FREE;
            OUT_READY: queue_state[slot] <= STATE_READY;
            default: queue_state[slot] <= STATE_WAIT;
          endcase
        end else if (queue_state[slot] == STATE_WAIT
                     && ((queue_any[slot] && (|retired || credit_arrived)) || (!queue_any[slot] && retired_at[queue_wait[slot]]))) begin
          queue_state[slot] <= STATE_READY;
        end
        if (mark_error && mark_error_slot == 4'(slot)) begin
          queue_error[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (decide) begin
        queue_any[slot] <= outcome == OUT_ANY;
        queue_wait[slot] <= outcome_wait;
      end
    end

    dcc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    logic [LINE_W-1:0] line_q;
    logic              write_q;
    logic              port_q;
    logic [ID_W-1:0]   axid_q;
    logic [2:0]        wdb_q;

    always_ff @(posedge payload_clk) begin
      line_q <= new_line;
      write_q <= new_write;
      port_q <= new_port;
      axid_q <= new_axid;
      wdb_q <= new_wdb;
    end

    assign queue_line[slot] = line_q;
    assign queue_write[slot] = write_q;
    assign queue_port[slot] = port_q;
    assign queue_axid[slot] = axid_q;
    assign queue_wdb[slot] = wdb_q;
  end

  // clean queue update
  for (genvar slot = 0; slot < CLEANS; slot++) begin : g_clean
    logic allocate;
    logic decide;

    assign allocate = clean_take && clean_new_slot == 2'(slot);
    assign decide = d_valid && d_op == OP_CLEAN && d_index[1:0] == 2'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clean_state[slot] <= STATE_FREE;
      end else begin
        if (allocate) begin
          clean_state[slot] <= STATE_READY;
        end else if (grant_clean && !clean_undo && clean_slot == 2'(slot)) begin
          clean_state[slot] <= STATE_PIPE;
        end else if (decide) begin
          case (outcome)
            OUT_FREE: clean_state[slot] <= STATE_FREE;
            OUT_READY: clean_state[slot] <= STATE_READY;
            default: clean_state[slot] <= STATE_WAIT;
          endcase
        end else if (clean_state[slot] == STATE_WAIT && retired_at[clean_wait[slot]]) begin
          clean_state[slot] <= STATE_READY;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (decide) begin
        clean_wait[slot] <= outcome_wait;
      end
      if (allocate) begin
        clean_store[slot] <= clean_line;
      end
    end
  end

  // failed fill slot update
  logic undo_decide;

  assign undo_decide = d_valid && d_op == OP_UNDO;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_state <= STATE_FREE;
    end else if (undo_take) begin
      undo_state <= STATE_READY;
    end else if (grant_undo) begin
      undo_state <= STATE_PIPE;
    end else if (undo_decide) begin
      case (outcome)
        OUT_FREE: undo_state <= STATE_FREE;
        OUT_READY: undo_state <= STATE_READY;
        default: undo_state <= STATE_WAIT;
      endcase
    end else if (undo_state == STATE_WAIT && retired_at[undo_wait]) begin
      undo_state <= STATE_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (undo_decide) begin
      undo_wait <= outcome_wait;
    end
    if (undo_take) begin
      undo_slot_id <= undo_id;
      undo_slot_line <= undo_line;
      undo_slot_write <= undo_write;
      undo_slot_port <= undo_port;
      undo_slot_axid <= undo_axid;
      undo_slot_wdb <= undo_wdb;
    end
  end


endmodule
