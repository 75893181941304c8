module dcc_slice_mshr
  import dcc_pkg::*;
#(
  parameter int ENTRIES = MSHR_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // per-entry match, stage A
  input  logic [LINE_W-1:0]    match_line,

  // match summary, registered at the end of stage B
  output logic                 sum_set_any,
  output logic [MSHR_ID_W-1:0] sum_set_id,
  output logic                 sum_line_any,
  output logic [MSHR_ID_W-1:0] sum_line_id,
  output logic                 sum_tag_any,
  output logic [MSHR_ID_W-1:0] sum_tag_id,
  output logic                 sum_retired,
  output logic [ENTRIES-1:0]   retired,

  // free entries
  output logic [MSHR_ID_W-1:0] free_low,
  output logic [MSHR_ID_W-1:0] free_high,
  output logic                 free_one,
  output logic                 free_two,
  output logic [5:0]           in_use,

  // allocation, merge and probes from the decision stage
  input  logic                 alloc_valid,
  input  logic [MSHR_ID_W-1:0] alloc_id,
  input  logic [2:0]           alloc_kind,
  input  logic [LINE_W-1:0]    alloc_line,
  input  logic [1:0]           alloc_way,
  input  logic                 alloc_port,
  input  logic [ID_W-1:0]      alloc_axid,
  input  logic [2:0]           alloc_wdb,
  input  logic [4:0]           alloc_origin,
  input  logic                 alloc_victim,
  input  logic                 victim_valid,
  input  logic [MSHR_ID_W-1:0] victim_id,
  input  logic [LINE_W-1:0]    victim_line,
  input  logic                 merge_valid,
  input  logic [MSHR_ID_W-1:0] merge_id,
  input  logic                 merge_port,
  input  logic [ID_W-1:0]      merge_axid,
  input  logic [MSHR_ID_W-1:0] probe_id,
  output logic                 probe_mergeable,
  input  logic [MSHR_ID_W-1:0] tag_probe_id,
  output logic [LINE_W-1:0]    tag_probe_line,
  output logic [4:0]           tag_probe_origin,
  output logic [1:0]           tag_probe_way,
  output logic                 tag_probe_failed,

  // failed fills, one at a time to the lookup
  output logic                 undo_valid,
  output logic [MSHR_ID_W-1:0] undo_id,
  output logic [LINE_W-1:0]    undo_line,
  output logic                 undo_write,
  output logic                 undo_port,
  output logic [ID_W-1:0]      undo_axid,
  output logic [2:0]           undo_wdb,
  input  logic                 undo_take,
  input  logic                 refetch,
  input  logic [MSHR_ID_W-1:0] refetch_id,

  // events
  input  logic                 fill_done,
  input  logic [MSHR_ID_W-1:0] fill_done_id,
  input  logic                 fill_done_err,
  input  logic                 line_done,
  input  logic [MSHR_ID_W-1:0] line_done_id,
  input  logic                 victim_clear,
  input  logic [MSHR_ID_W-1:0] victim_clear_id,
  input  logic                 tag_retire,
  input  logic [MSHR_ID_W-1:0] tag_retire_id,
  input  logic                 link_retire,
  input  logic [MSHR_ID_W-1:0] link_retire_id,

  // fill buffer reader jobs
  output logic                 read_job_valid,
  output logic [MSHR_ID_W-1:0] read_job_id,
  output logic [1:0]           read_job_type,
  output logic [LINE_W-1:0]    read_job_line,
  output logic [1:0]           read_job_way,
  output logic                 read_job_merge,
  output logic                 read_job_clean,
  output logic [2:0]           read_job_wdb,
  output logic                 read_job_port,
  output logic [ID_W-1:0]      read_job_axid,
  output logic                 read_job_err,
  input  logic                 read_job_accept,
  input  logic                 read_done,
  input  logic [MSHR_ID_W-1:0] read_done_id,
  input  logic                 install_done,
  input  logic [MSHR_ID_W-1:0] install_done_id,

  // writeback link jobs
  output logic                 link_job_valid,
  output logic [MSHR_ID_W-1:0] link_job_id,
  output logic [1:0]           link_job_type,
  output logic [LINE_W-1:0]    link_job_line,
  output logic [2:0]           link_job_wdb,
  output logic                 link_job_port,
  output logic [ID_W-1:0]      link_job_axid,
  input  logic                 link_job_accept
);

  localparam logic [2:0] KIND_READ_BYPASS = 3'd0;
  localparam logic [2:0] KIND_READ_FILL = 3'd1;
  localparam logic [2:0] KIND_WRITE_FILL = 3'd2;
  localparam logic [2:0] KIND_BYPASS_WRITE = 3'd3;
  localparam logic [2:0] KIND_TAG_FETCH = 3'd4;
  localparam logic [2:0] KIND_VICTIM = 3'd5;
  localparam logic [2:0] KIND_CLEAN = 3'd6;

  localparam logic [1:0] JOB_INSTALL = 2'd0;
  localparam logic [1:0] JOB_RESPOND = 2'd1;
  localparam logic [1:0] JOB_SEND = 2'd2;

  localparam logic [1:0] LINK_FAR_READ = 2'd0;
  localparam logic [1:0] LINK_BYPASS = 2'd1;
  localparam logic [1:0] LINK_NOTICE = 2'd2;

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [2:0]         kind [ENTRIES];
  logic [LINE_W-1:0]  line [ENTRIES];
  logic [1:0]         way [ENTRIES];
  logic [2:0]         wdb [ENTRIES];
  logic [4:0]         origin [ENTRIES];
  logic [3:0]         target_port [ENTRIES];
  logic [ID_W-1:0]    target_axid [ENTRIES][4];
  logic [2:0]         target_count [ENTRIES];
  logic [2:0]         served [ENTRIES];
  logic [ENTRIES-1:0] far_read_pending;
  logic [ENTRIES-1:0] data_ok;
  logic [ENTRIES-1:0] error;
  logic [ENTRIES-1:0] victim_wait;
  logic [ENTRIES-1:0] installed;
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0] notice_pending;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] install_work;
  logic [ENTRIES-1:0] respond_work;
  logic [ENTRIES-1:0] send_work;
  logic [ENTRIES-1:0] bypass_work;
  logic [ENTRIES-1:0] undo_work;
  logic [ENTRIES-1:0] undo_taken;

  logic [ENTRIES-1:0] retire_now;
  logic [ENTRIES-1:0] read_done_retire;
  logic               respond_retire;
  logic               install_retire;
  logic [ENTRIES-1:0] write_done_notice;
  logic [6:0]         free_count;

  // lowest and highest set bit, as a tree of eight groups of eight
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest8 = 3'(index);
      end
    end
  endfunction

  function automatic logic [2:0] highest8(input logic [7:0] bits);
    highest8 = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (bits[index]) begin
        highest8 = 3'(index);
      end
    end
  endfunction

  function automatic logic [MSHR_ID_W-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic [63:0] padded;
    logic [7:0]  group_any;
    logic [2:0]  offset [8];
    logic [2:0]  group;
    padded = 64'(vector);
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |padded[8 * index +: 8];
      offset[index] = lowest8(padded[8 * index +: 8]);
    end
    group = lowest8(group_any);
    first_one = {group, offset[group]};
  endfunction

  function automatic logic [MSHR_ID_W-1:0] last_one(input logic [ENTRIES-1:0] vector);
    logic [63:0] padded;
    logic [7:0]  group_any;
    logic [2:0]  offset [8];
    logic [2:0]  group;
    padded = 64'(vector);
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |padded[8 * index +: 8];
      offset[index] = highest8(padded[8 * index +: 8]);
    end
    group = highest8(group_any);
    last_one = {group, offset[group]};
  endfunction

  // copies padded to every id, for reads by id
  localparam int SPAN = 2 ** MSHR_ID_W;

  logic [SPAN-1:0]   valid_at;
  logic [SPAN-1:0]   data_ok_at;
  logic [SPAN-1:0]   error_at;
  logic [SPAN-1:0]   installed_at;
  logic [SPAN-1:0]   far_read_at;
  logic [SPAN-1:0]   install_at;
  logic [SPAN-1:0]   respond_at;
  logic [SPAN-1:0]   bypass_at;
  logic [2:0]        kind_at [SPAN];
  logic [LINE_W-1:0] line_at [SPAN];
  logic [1:0]        way_at [SPAN];
  logic [2:0]        wdb_at [SPAN];
  logic [4:0]        origin_at [SPAN];
  logic [3:0]        port_at [SPAN];
  logic [ID_W-1:0]   axid_at [SPAN][4];
  logic [2:0]        count_at [SPAN];
  logic [2:0]        served_at [SPAN];

  assign valid_at = SPAN'(valid);
  assign data_ok_at = SPAN'(data_ok);
  assign error_at = SPAN'(error);
  assign installed_at = SPAN'(installed);
  assign far_read_at = SPAN'(far_read_pending);
  assign install_at = SPAN'(install_work);
  assign respond_at = SPAN'(respond_work);
  assign bypass_at = SPAN'(bypass_work);

  for (genvar entry = 0; entry < SPAN; entry++) begin : g_span
    if (entry < ENTRIES) begin : g_used
      assign kind_at[entry] = kind[entry];
      assign line_at[entry] = line[entry];
      assign way_at[entry] = way[entry];
      assign wdb_at[entry] = wdb[entry];
      assign origin_at[entry] = origin[entry];
      assign port_at[entry] = target_port[entry];
      assign axid_at[entry] = target_axid[entry];
      assign count_at[entry] = target_count[entry];
      assign served_at[entry] = served[entry];
    end else begin : g_unused
      assign kind_at[entry] = '0;
      assign line_at[entry] = '0;
      assign way_at[entry] = '0;
      assign wdb_at[entry] = '0;
      assign origin_at[entry] = '0;
      assign port_at[entry] = '0;
      assign axid_at[entry] = '{default: '0};
      assign count_at[entry] = '0;
      assign served_at[entry] = '0;
    end
  end

  // per-entry match bits
  logic [ENTRIES-1:0] match_set;
  logic [ENTRIES-1:0] match_line_bits;
  logic [ENTRIES-1:0] match_tag;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic set_equal;
      logic tag_equal;
      logic blocks;
      logic line_kind;
      set_equal = line[entry][21:2] == match_line[21:2];
      tag_equal = line[entry][41:22] == match_line[41:22];
      blocks = kind[entry] == KIND_READ_FILL || kind[entry] == KIND_WRITE_FILL || kind[entry] == KIND_TAG_FETCH
        || kind[entry] == KIND_VICTIM || kind[entry] == KIND_CLEAN;
      line_kind = kind[entry] == KIND_READ_BYPASS || kind[entry] == KIND_READ_FILL
        || kind[entry] == KIND_WRITE_FILL || kind[entry] == KIND_BYPASS_WRITE;
      match_set[entry] <= valid[entry] && blocks && set_equal;
      match_line_bits[entry] <= valid[entry] && line_kind && set_equal && tag_equal;
      match_tag[entry] <= valid[entry] && kind[entry] == KIND_TAG_FETCH && set_equal;
    end
  end

  // match summary
  always_ff @(posedge clk) begin
    logic [ENTRIES-1:0] set_live;
    logic [ENTRIES-1:0] line_live;
    logic [ENTRIES-1:0] tag_live;
    set_live = match_set & ~retired;
    line_live = match_line_bits & ~retired;
    tag_live = match_tag & ~retired;
    sum_set_any <= |set_live;
    sum_set_id <= first_one(set_live);
    sum_line_any <= |line_live;
    sum_line_id <= first_one(line_live);
    sum_tag_any <= |tag_live;
    sum_tag_id <= first_one(tag_live);
    sum_retired <= |((match_set | match_line_bits) & retired);
  end

  // retire events
  always_comb begin
    retire_now = '0;
    retire_now = retire_now | read_done_retire;
    if (tag_retire) begin
      retire_now[tag_retire_id] = 1'b1;
    end
    if (link_retire) begin
      retire_now[link_retire_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      retired <= retire_now;
    end
  end

  // free entries
  assign free_low = first_one(~valid);
  assign free_high = last_one(~valid);
  assign free_one = free_count >= 7'd1;
  assign free_two = free_count >= 7'd2;
  assign in_use = 6'(7'(ENTRIES) - free_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(ENTRIES);
    end else begin
      free_count <= free_count - 7'(alloc_valid) - 7'(victim_valid) + 7'(respond_retire) + 7'(install_retire) + 7'(tag_retire)
        + 7'(link_retire);
    end
  end

  // probes
  assign probe_mergeable = valid_at[probe_id] && (kind_at[probe_id] == KIND_READ_BYPASS || kind_at[probe_id] == KIND_READ_FILL)
    && !data_ok_at[probe_id] && count_at[probe_id] != 3'd4;
  assign tag_probe_line = line_at[tag_probe_id];
  assign tag_probe_origin = origin_at[tag_probe_id];
  assign tag_probe_way = way_at[tag_probe_id];
  assign tag_probe_failed = error_at[tag_probe_id];

  // reader job selection
  logic [ENTRIES-1:0] read_work;
  logic               read_pick;
  logic [MSHR_ID_W-1:0] read_pick_id;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic fill_kind;
      fill_kind = kind[entry] == KIND_READ_FILL || kind[entry] == KIND_WRITE_FILL;
      install_work[entry] = valid[entry] && data_ok[entry] && !error[entry] && fill_kind && !installed[entry]
        && !victim_wait[entry] && !busy[entry];
      respond_work[entry] = valid[entry] && data_ok[entry]
        && (kind[entry] == KIND_READ_BYPASS || kind[entry] == KIND_READ_FILL)
        && served[entry] != target_count[entry] && !busy[entry];
      send_work[entry] = valid[entry] && data_ok[entry] && (kind[entry] == KIND_VICTIM || kind[entry] == KIND_CLEAN)
        && !sent[entry] && !busy[entry];
    end
    read_work = install_work | respond_work | send_work;
  end

  assign read_pick = |read_work;
  assign read_pick_id = first_one(read_work);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_job_valid <= 1'b0;
    end else if (!read_job_valid) begin
      read_job_valid <= read_pick;
    end else if (read_job_accept) begin
      read_job_valid <= 1'b0;
    end
  end

  // the job register reloads only when empty, so an accepted entry is never picked twice
  always_ff @(posedge clk) begin
    if (!read_job_valid) begin
      read_job_id <= read_pick_id;
      if (install_at[read_pick_id]) begin
        read_job_type <= JOB_INSTALL;
      end else if (respond_at[read_pick_id]) begin
        read_job_type <= JOB_RESPOND;
      end else begin
        read_job_type <= JOB_SEND;
      end
    end
  end

  // job fields are read from the entry in the cycle after the pick
  assign read_job_line = line_at[read_job_id];
  assign read_job_way = way_at[read_job_id];
  assign read_job_merge = kind_at[read_job_id] == KIND_WRITE_FILL;
  assign read_job_clean = kind_at[read_job_id] == KIND_CLEAN;
  assign read_job_wdb = wdb_at[read_job_id];
  assign read_job_err = error_at[read_job_id];
  assign read_job_port = read_job_type == JOB_INSTALL ? port_at[read_job_id][0]
    : port_at[read_job_id][served_at[read_job_id][1:0]];
  assign read_job_axid = read_job_type == JOB_INSTALL ? axid_at[read_job_id][0]
    : axid_at[read_job_id][served_at[read_job_id][1:0]];

  // writeback link job selection
  logic [ENTRIES-1:0] link_work;
  logic               link_pick;
  logic [MSHR_ID_W-1:0] link_pick_id;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bypass_work[entry] = valid[entry] && kind[entry] == KIND_BYPASS_WRITE && !started[entry];
    end
    link_work = far_read_pending | bypass_work | notice_pending;
  end

  assign link_pick = |link_work;
  assign link_pick_id = first_one(link_work);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_job_valid <= 1'b0;
    end else if (!link_job_valid) begin
      link_job_valid <= link_pick;
    end else if (link_job_accept) begin
      link_job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_job_valid) begin
      link_job_id <= link_pick_id;
      if (far_read_at[link_pick_id]) begin
        link_job_type <= LINK_FAR_READ;
      end else if (bypass_at[link_pick_id]) begin
        link_job_type <= LINK_BYPASS;
      end else begin
        link_job_type <= LINK_NOTICE;
      end
    end
  end

  // A failed fill is offered once its reads are answered and its victim
  // command has left, because retiring earlier would let a new owner of the
  // id take that command's clear or the fill buffer row.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      undo_work[entry] = valid[entry] && error[entry] && !undo_taken[entry] && !victim_wait[entry] && !busy[entry]
        && (kind[entry] == KIND_WRITE_FILL || (kind[entry] == KIND_READ_FILL && served[entry] == target_count[entry]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_valid <= 1'b0;
    end else if (!undo_valid) begin
      undo_valid <= |undo_work;
    end else if (undo_take) begin
      undo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!undo_valid) begin
      undo_id <= first_one(undo_work);
    end
  end

  assign undo_line = line_at[undo_id];
  assign undo_write = kind_at[undo_id] == KIND_WRITE_FILL;
  assign undo_port = port_at[undo_id][0];
  assign undo_axid = axid_at[undo_id][0];
  assign undo_wdb = wdb_at[undo_id];

  assign link_job_line = line_at[link_job_id];
  assign link_job_wdb = wdb_at[link_job_id];
  assign link_job_port = port_at[link_job_id][0];
  assign link_job_axid = axid_at[link_job_id][0];

  // completion of reader jobs
  always_comb begin
    read_done_retire = '0;
    write_done_notice = '0;
    respond_retire = 1'b0;
    install_retire = 1'b0;
    if (read_done && served_at[read_done_id] == count_at[read_done_id]
        && (kind_at[read_done_id] == KIND_READ_BYPASS || installed_at[read_done_id])) begin
      respond_retire = 1'b1;
      read_done_retire[read_done_id] = 1'b1;
    end
    if (install_done && kind_at[install_done_id] == KIND_READ_FILL
        && served_at[install_done_id] == count_at[install_done_id]) begin
      install_retire = 1'b1;
      read_done_retire[install_done_id] = 1'b1;
    end
    if (install_done && kind_at[install_done_id] == KIND_WRITE_FILL) begin
      write_done_notice[install_done_id] = 1'b1;
    end
  end

  // entry control
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic alloc_here;
    logic victim_here;
    logic merge_here;
    logic payload_clk;
    logic target_clk;

    assign alloc_here = alloc_valid && alloc_id == MSHR_ID_W'(entry);
    assign victim_here = victim_valid && victim_id == MSHR_ID_W'(entry);
    assign merge_here = merge_valid && merge_id == MSHR_ID_W'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        far_read_pending[entry] <= 1'b0;
        notice_pending[entry] <= 1'b0;
        busy[entry] <= 1'b0;
      end else begin
        if (alloc_here || victim_here) begin
          valid[entry] <= 1'b1;
        end else if (retire_now[entry]) begin
          valid[entry] <= 1'b0;
        end

        if (alloc_here) begin
          far_read_pending[entry] <= alloc_kind == KIND_READ_BYPASS || alloc_kind == KIND_READ_FILL
            || alloc_kind == KIND_WRITE_FILL;
        end else if (link_job_valid && link_job_accept && link_job_id == MSHR_ID_W'(entry)
                     && link_job_type == LINK_FAR_READ) begin
          far_read_pending[entry] <= 1'b0;
        end

        if (alloc_here || victim_here) begin
          notice_pending[entry] <= 1'b0;
        end else if (write_done_notice[entry]) begin
          notice_pending[entry] <= 1'b1;
        end else if (link_job_valid && link_job_accept && link_job_id == MSHR_ID_W'(entry)
                     && link_job_type == LINK_NOTICE) begin
          notice_pending[entry] <= 1'b0;
        end

        if (alloc_here || victim_here) begin
          busy[entry] <= 1'b0;
        end else if (read_job_valid && read_job_accept && read_job_id == MSHR_ID_W'(entry)) begin
          busy[entry] <= 1'b1;
        end else if ((read_done && read_done_id == MSHR_ID_W'(entry))
                     || (install_done && install_done_id == MSHR_ID_W'(entry))) begin
          busy[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        kind[entry] <= alloc_kind;
        data_ok[entry] <= 1'b0;
        error[entry] <= 1'b0;
        victim_wait[entry] <= alloc_victim;
        installed[entry] <= 1'b0;
        sent[entry] <= 1'b0;
        started[entry] <= 1'b0;
        served[entry] <= '0;
        undo_taken[entry] <= 1'b0;
      end else if (victim_here) begin
        kind[entry] <= KIND_VICTIM;
        data_ok[entry] <= 1'b0;
        error[entry] <= 1'b0;
        victim_wait[entry] <= 1'b0;
        installed[entry] <= 1'b0;
        sent[entry] <= 1'b0;
        started[entry] <= 1'b0;
        served[entry] <= '0;
        undo_taken[entry] <= 1'b0;
      end else begin
        // the tag word is fetched again under the same id, which keeps the set blocked
        if (refetch && refetch_id == MSHR_ID_W'(entry)) begin
          kind[entry] <= KIND_TAG_FETCH;
        end
        if (undo_valid && undo_take && undo_id == MSHR_ID_W'(entry)) begin
          undo_taken[entry] <= 1'b1;
        end
        if ((fill_done && fill_done_id == MSHR_ID_W'(entry)) || (line_done && line_done_id == MSHR_ID_W'(entry))) begin
          data_ok[entry] <= 1'b1;
        end
        if (fill_done && fill_done_id == MSHR_ID_W'(entry)) begin
          error[entry] <= fill_done_err;
        end
        if (victim_clear && victim_clear_id == MSHR_ID_W'(entry)) begin
          victim_wait[entry] <= 1'b0;
        end
        if (read_job_valid && read_job_accept && read_job_id == MSHR_ID_W'(entry)) begin
          if (read_job_type == JOB_INSTALL) begin
            installed[entry] <= 1'b1;
          end
          if (read_job_type == JOB_RESPOND) begin
            served[entry] <= served[entry] + 1'b1;
          end
          if (read_job_type == JOB_SEND) begin
            sent[entry] <= 1'b1;
          end
        end
        if (link_job_valid && link_job_accept && link_job_id == MSHR_ID_W'(entry) && link_job_type == LINK_BYPASS) begin
          started[entry] <= 1'b1;
        end
      end
    end

    // payload registers
    dcc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (alloc_here || victim_here),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    logic [LINE_W-1:0] line_q;
    logic [1:0]        way_q;
    logic [2:0]        wdb_q;
    logic [4:0]        origin_q;

    always_ff @(posedge payload_clk) begin
      line_q <= victim_here ? victim_line : alloc_line;
      way_q <= alloc_way;
      wdb_q <= alloc_wdb;
      origin_q <= alloc_origin;
    end

    assign line[entry] = line_q;
    assign way[entry] = way_q;
    assign wdb[entry] = wdb_q;
    assign origin[entry] = origin_q;

    dcc_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (alloc_here || merge_here),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    logic [3:0]      port_q;
    logic [ID_W-1:0] axid_q [4];
    logic [2:0]      count_q;

    always_ff @(posedge target_clk) begin
      if (alloc_here) begin
        port_q[0] <= alloc_port;
        axid_q[0] <= alloc_axid;
        count_q <= 3'd1;
      end else begin
        for (int slot = 1; slot < 4; slot++) begin
          if (count_q == 3'(slot)) begin
            port_q[slot] <= merge_port;
            axid_q[slot] <= merge_axid;
          end
        end
        count_q <= count_q + 1'b1;
      end
    end

    assign target_port[entry] = port_q;
    assign target_axid[entry] = axid_q;
    assign target_count[entry] = count_q;
  end

endmodule
