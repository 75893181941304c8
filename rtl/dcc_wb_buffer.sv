module dcc_wb_buffer
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lookup stage, the link arbiter's register
  input  logic                  head_valid,
  input  logic [1:0]            head_link,
  input  logic [2:0]            head_kind,
  input  logic [LINE_W-1:0]     head_line,
  input  logic [MSHR_ID_W-1:0]  head_mshr,
  input  logic [DATA_W-1:0]     head_data,
  input  logic [STRB_W-1:0]     head_mask,
  input  logic                  head_first,
  output logic                  stall,
  input  logic [3:0]            context_region,
  output logic [3:0]            decide_context_region,
  input  logic                  context_found,
  input  logic [1:0]            context_index,
  output logic [SLICES-1:0]     read_hold,

  // far-memory reads that miss the buffer
  output logic                  ar_valid,
  input  logic                  ar_ready,
  output logic [ID_W-1:0]       ar_id,
  output logic [LINE_W-1:0]     ar_line,

  // events for the tracker and the cleaner
  output logic                  notice_valid,
  output logic                  victim_valid,
  output logic [LINE_W-1:0]     event_line,
  output logic                  answer_valid,
  output logic [1:0]            answer_context,
  output logic [4:0]            answer_index,
  input  logic                  release_valid,
  input  logic [1:0]            release_context,
  output logic                  release_ready,

  // write responses, an error sends its line again
  input  logic                  response_valid,
  input  logic                  response_error,
  input  logic [5:0]            response_slot,

  // write order and the write engine's reads
  output logic                  order_valid,
  output logic [5:0]            order_slot,
  input  logic                  engine_read0,
  input  logic                  engine_read1,
  input  logic [5:0]            engine_slot,
  input  logic [63:0]           engine_select,
  output logic                  engine_grant0,
  output logic                  engine_grant1,
  output logic [LINE_W-1:0]     engine_line,
  input  logic                  mask_beat,
  output logic [STRB_W-1:0]     mask_value,
  output logic [DATA_W-1:0]     sram_rdata0,
  output logic [DATA_W-1:0]     sram_rdata1,

  // fill data answered from the buffer
  output logic                  hit_valid,
  input  logic                  hit_ready,
  output logic [1:0]            hit_link,
  output logic [MSHR_ID_W-1:0]  hit_mshr,
  output logic [DATA_W-1:0]     hit_data,
  output logic                  hit_last,

  output logic [6:0]            lines_in_use
);

  localparam int LINES = 64;

  // line table
  logic [LINES-1:0]             valid;
  logic [LINES-1:0]             newest;
  logic [LINES-1:0]             complete;
  logic [LINES-1:0]             partial;
  logic [LINES-1:0]             held;
  logic [LINES-1:0]             has_pred;
  logic [LINES-1:0]             queued;
  logic [LINES-1:0]             released;
  logic [LINES-1:0][1:0]        owner;
  logic [LINES-1:0][5:0]        pred;
  logic [LINES-1:0][LINE_W-1:0] line_address;
  logic [LINES-1:0][STRB_W-1:0] first_mask;
  logic [LINES-1:0][STRB_W-1:0] second_mask;
  logic                         free_valid;
  logic [LINES-1:0]             free_vector;

  // decision stage
  logic                         decide_valid;
  logic [1:0]                   decide_link;
  logic [2:0]                   decide_kind;
  logic [LINE_W-1:0]            decide_line;
  logic [MSHR_ID_W-1:0]         decide_mshr;
  logic [DATA_W-1:0]            decide_data0;
  logic [DATA_W-1:0]            decide_data1;
  logic [STRB_W-1:0]            decide_mask;
  logic                         decide_first;
  logic [5:0]                   decide_slot;
  logic [LINES-1:0]             decide_match;
  logic [LINES-1:0]             decide_upper;
  logic [LINES-1:0]             decide_lower;

  // buffer read of a fill
  logic                         copy_valid;
  logic [5:0]                   copy_slot;
  logic [1:0]                   copy_link;
  logic [MSHR_ID_W-1:0]         copy_mshr;
  logic                         copy_second;

  assign free_valid = response_valid & ~response_error;
  assign free_vector = free_valid ? (LINES'(1) << response_slot) : '0;

  // lookup: compare with the newest copy of every line, in two halves that
  // are joined in the decision stage

  localparam int HALF = LINE_W / 2;

  logic [LINES-1:0] lookup_upper;
  logic [LINES-1:0] lookup_lower;
  logic [15:0]      link_free;
  logic [5:0]       lookup_slot;
  logic [5:0]       message_slot;
  logic             advance;

  for (genvar i = 0; i < LINES; i++) begin : g_compare
    assign lookup_upper[i] = valid[i] & newest[i] & (line_address[i][LINE_W-1:HALF] == head_line[LINE_W-1:HALF]);
    assign lookup_lower[i] = line_address[i][HALF-1:0] == head_line[HALF-1:0];
  end

  assign link_free = ~valid[head_link*16 +: 16];
  assign lookup_slot = head_first ? {head_link, first_of_16(link_free)} : message_slot;

  assign advance = ~decide_valid | ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (advance) begin
      decide_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & head_valid) begin
      decide_link <= head_link;
      decide_kind <= head_kind;
      decide_line <= head_line;
      decide_mshr <= head_mshr;
      decide_first <= head_first;
      decide_slot <= lookup_slot;
      decide_upper <= lookup_upper;
      decide_lower <= lookup_lower;
      decide_context_region <= context_region;
    end
    if (advance & head_valid & head_first) begin
      message_slot <= lookup_slot;
    end
  end

  logic decide_clk;
  logic data0_clk;
  logic data1_clk;

  dcc_clock_gate u_decide_gate (
    .clk        (clk),
    .enable     (advance & head_valid),
    .test_enable(scan_en),
    .gated_clk  (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_mask <= head_mask;
  end

  // Beat 0 is written only to u_beat0 and beat 1 only to u_beat1, so each
  // beat has its own data register, which can be placed next to its SRAM.
  dcc_clock_gate u_data0_gate (
    .clk        (clk),
    .enable     (advance & head_valid & head_first),
    .test_enable(scan_en),
    .gated_clk  (data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    decide_data0 <= head_data;
  end

  dcc_clock_gate u_data1_gate (
    .clk        (clk),
    .enable     (advance & head_valid & ~head_first),
    .test_enable(scan_en),
    .gated_clk  (data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    decide_data1 <= head_data;
  end

  // decision

  logic       is_read;
  logic       is_write;
  logic       head_write;
  logic       far_open;
  logic       live;
  logic       live_partial;
  logic       read_buffer;
  logic       read_wait;
  logic       read_far;
  logic       copy_free;
  logic       strobes_full;
  logic       fire;
  logic       allocate;
  logic       second_beat;
  logic       copy_start;
  logic [5:0] match_slot;
  logic [1:0] hit_held;

  assign decide_match = decide_upper & decide_lower;
  assign is_read = decide_kind == WB_FM_READ;
  assign is_write = (decide_kind == WB_VICTIM) | (decide_kind == WB_CLEAN_DATA) | (decide_kind == WB_BYPASS_WRITE);
  assign head_write = (head_kind == WB_VICTIM) | (head_kind == WB_CLEAN_DATA) | (head_kind == WB_BYPASS_WRITE);

  // The match bits were registered in the lookup stage. A copy freed since
  // then has its valid bit low. Its slot cannot be taken again before this
  // message has left, because only this stage allocates.
  assign live = (decide_match & valid) != '0;
  assign live_partial = (decide_match & valid & partial) != '0;
  assign read_buffer = is_read & live & ~live_partial;
  assign read_wait = is_read & live_partial;
  assign read_far = is_read & ~live;
  assign copy_free = (hit_held == '0) & ~copy_valid & ~copy_second;

  assign strobes_full = &decide_mask;

  assign stall = decide_valid & ((read_buffer & ~copy_free) | (read_far & ~far_open));
  assign fire = decide_valid & ~stall;
  assign allocate = fire & is_write & decide_first;
  assign second_beat = fire & is_write & ~decide_first;
  assign copy_start = fire & read_buffer;

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < LINES; i++) begin
      if (decide_match[i]) begin
        match_slot = match_slot | 6'(i);
      end
    end
  end

  // parked reads

  // A read of a line whose newest copy is partial leaves the decision stage
  // for its link's parking register, because the buffer cannot merge the copy
  // with far memory. It is sent after that copy's OKAY response, which frees
  // the slot, so a failed write that is sent again keeps it parked.
  logic                                parking;
  logic                                freed_now;
  logic [SLICES-1:0]                   park_full;
  logic [SLICES-1:0]                   park_ready;
  logic [SLICES-1:0][LINE_W-1:0]       park_line;
  logic [SLICES-1:0][MSHR_ID_W-1:0]    park_mshr;
  logic [SLICES-1:0][3:0]              park_slot;
  logic [SLICES-1:0]                   park_waiting;
  logic                                park_turn;
  logic [1:0]                          park_pointer;
  logic [1:0]                          park_pick;
  logic                                park_send;
  logic                                park_sent;

  assign parking = decide_valid & read_wait;
  assign freed_now = free_valid & (response_slot == match_slot);

  // Copies of a slice's lines are held only in its own 16 slots, so the
  // slot of the blocking copy is stored without its link.
  for (genvar s = 0; s < SLICES; s++) begin : g_park
    logic park_here;
    logic park_clk;

    assign park_here = parking & (decide_link == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_full[s] <= 1'b0;
        park_ready[s] <= 1'b0;
      end else if (park_here) begin
        park_full[s] <= 1'b1;
        park_ready[s] <= freed_now;
      end else begin
        if (park_sent & (park_pick == 2'(s))) begin
          park_full[s] <= 1'b0;
        end
        if (free_valid & (response_slot == {2'(s), park_slot[s]})) begin
          park_ready[s] <= 1'b1;
        end
      end
    end

    dcc_clock_gate u_park_gate (
      .clk        (clk),
      .enable     (park_here),
      .test_enable(scan_en),
      .gated_clk  (park_clk)
    );

    logic [LINE_W-1:0]    line_stored;
    logic [MSHR_ID_W-1:0] mshr_stored;
    logic [3:0]           slot_stored;

    always_ff @(posedge park_clk) begin
      line_stored <= decide_line;
      mshr_stored <= decide_mshr;
      slot_stored <= match_slot[3:0];
    end

    assign park_line[s] = line_stored;
    assign park_mshr[s] = mshr_stored;
    assign park_slot[s] = slot_stored;
  end

  assign park_waiting = park_full & park_ready;

  // round robin from the pointer
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    park_pick = park_pointer;
    found = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      candidate = park_pointer + 2'(k);
      if (park_waiting[candidate] && !found) begin
        park_pick = candidate;
        found = 1'b1;
      end
    end
  end

  // The parked reads and the decision stage take turns at the AR channel:
  // after a parked read is sent, the decision stage has the next cycle.
  assign park_send = park_turn & (park_waiting != '0);
  assign park_sent = park_send & ar_ready;
  assign far_open = ar_ready & ~park_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_turn <= 1'b1;
      park_pointer <= '0;
    end else begin
      park_turn <= ~park_sent;
      if (park_sent) begin
        park_pointer <= park_pick + 1'b1;
      end
    end
  end

  assign ar_valid = park_send | (decide_valid & read_far);
  assign ar_id = park_send ? {park_pick, park_mshr[park_pick]} : {decide_link, decide_mshr};
  assign ar_line = park_send ? park_line[park_pick] : decide_line;

  assign notice_valid = decide_valid & (decide_kind == WB_DIRTY_NOTICE);
  assign victim_valid = allocate & (decide_kind == WB_VICTIM);
  assign event_line = decide_line;
  assign answer_valid = fire & context_found & (((decide_kind == WB_CLEAN_DATA) & decide_first) | (decide_kind == WB_CLEAN_SKIP));
  assign answer_context = context_index;
  assign answer_index = decide_line[4:0];

  // A link's far-memory read is held at the link arbiter while it could
  // reach this stage with the link's parking register full and its own
  // line partial, because it would then stall every link. Until the parked
  // read's copy is freed, that copy is left out of the partial lines,
  // because a slice never sends two reads of one line.
  for (genvar s = 0; s < SLICES; s++) begin : g_hold
    logic        read_ahead;
    logic [15:0] parked_copy;
    logic        partial_other;
    logic        partial_ahead;

    assign read_ahead = (head_valid & (head_kind == WB_FM_READ) & (head_link == 2'(s)))
                      | (decide_valid & is_read & (decide_link == 2'(s)));
    assign parked_copy = (park_full[s] & ~park_ready[s]) ? (16'(1) << park_slot[s]) : '0;
    assign partial_other = (valid[16*s +: 16] & partial[16*s +: 16] & ~parked_copy) != '0;
    assign partial_ahead = (head_valid & head_write & (head_link == 2'(s)) & ~(&head_mask))
                         | (decide_valid & is_write & (decide_link == 2'(s)) & ~strobes_full);
    assign read_hold[s] = (park_full[s] | read_ahead) & (partial_other | partial_ahead);
  end

  // line table update

  logic [LINES-1:0] order_vector;
  logic             held_new;
  logic             pred_new;

  assign held_new = (decide_kind == WB_CLEAN_DATA) & context_found;
  assign pred_new = (decide_match & valid & ~free_vector) != '0;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic allocate_here;
    logic second_here;
    logic release_here;
    logic force_here;
    logic retry_here;
    logic line_clk;
    logic second_clk;

    assign allocate_here = allocate & (decide_slot == 6'(i));
    assign second_here = second_beat & (decide_slot == 6'(i));
    assign release_here = release_valid & (owner[i] == release_context);
    // An older copy still held for its region is released at once, so that
    // the newer copy never waits on a region that is still collecting.
    assign force_here = decide_match[i] & (allocate | (decide_valid & read_wait));
    assign retry_here = response_valid & response_error & (response_slot == 6'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        newest[i] <= 1'b0;
        complete[i] <= 1'b0;
        partial[i] <= 1'b0;
        held[i] <= 1'b0;
        has_pred[i] <= 1'b0;
        queued[i] <= 1'b0;
        released[i] <= 1'b0;
      end else begin
        if (allocate_here) begin
          valid[i] <= 1'b1;
          newest[i] <= 1'b1;
          complete[i] <= 1'b0;
          partial[i] <= ~strobes_full;
          held[i] <= held_new;
          has_pred[i] <= pred_new;
          queued[i] <= 1'b0;
          released[i] <= 1'b0;
        end else begin
          if (free_vector[i]) begin
            valid[i] <= 1'b0;
          end
          if (allocate & decide_match[i]) begin
            newest[i] <= 1'b0;
          end
          if (second_here) begin
            complete[i] <= 1'b1;
          end
          if (second_here & ~strobes_full) begin
            partial[i] <= 1'b1;
          end
          if (force_here | release_here) begin
            held[i] <= 1'b0;
          end
          if (free_valid & (pred[i] == response_slot)) begin
            has_pred[i] <= 1'b0;
          end
          if (order_vector[i]) begin
            queued[i] <= 1'b1;
          end else if (retry_here) begin
            queued[i] <= 1'b0;
          end
          if (release_here & held[i] & ~force_here) begin
            released[i] <= 1'b1;
          end else if (order_vector[i]) begin
            released[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        owner[i] <= context_index;
        pred[i] <= match_slot;
      end
    end

    dcc_clock_gate u_line_gate (
      .clk        (clk),
      .enable     (allocate_here),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    logic [LINE_W-1:0] line_stored;
    logic [STRB_W-1:0] first_stored;

    always_ff @(posedge line_clk) begin
      line_stored <= decide_line;
      first_stored <= decide_mask;
    end

    dcc_clock_gate u_second_gate (
      .clk        (clk),
      .enable     (second_here),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
    );

    logic [STRB_W-1:0] second_stored;

    always_ff @(posedge second_clk) begin
      second_stored <= decide_mask;
    end

    assign line_address[i] = line_stored;
    assign first_mask[i] = first_stored;
    assign second_mask[i] = second_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_in_use <= '0;
    end else if (allocate & ~free_valid) begin
      lines_in_use <= lines_in_use + 1'b1;
    end else if (free_valid & ~allocate) begin
      lines_in_use <= lines_in_use - 1'b1;
    end
  end

  // lines ready for far memory, in write order

  logic [LINES-1:0] eligible;
  logic [LINES-1:0] region_candidate;
  logic [LINES-1:0] other_candidate;
  logic             burst;

  // A released region's lines are picked alone once every one of them can
  // go, so that they leave as one run. Until then the other lines go on,
  // and the next region waits until this one is queued, so neither can hold
  // the other for ever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      burst <= (released != '0) & ((released & ~(complete & ~has_pred)) == '0);
      release_ready <= (released == '0) & ~release_valid;
    end
  end

  // the burst register picks between two encoders, to keep its fanout off them
  assign eligible = valid & complete & ~held & ~has_pred & ~queued;
  assign region_candidate = eligible & released;
  assign other_candidate = eligible & ~released;
  assign order_valid = burst ? (region_candidate != '0) : (other_candidate != '0);
  assign order_slot = burst ? first_of_64(region_candidate) : first_of_64(other_candidate);
  assign order_vector = order_valid ? (LINES'(1) << order_slot) : '0;

  // SRAM ports, the decision stage first and the write engine last

  logic       sram0_ce;
  logic       sram0_we;
  logic [5:0] sram0_addr;
  logic       sram1_ce;
  logic       sram1_we;
  logic [5:0] sram1_addr;

  assign engine_grant0 = engine_read0 & ~allocate & ~copy_start;
  assign engine_grant1 = engine_read1 & ~second_beat & ~copy_valid;

  assign sram0_ce = allocate | copy_start | engine_grant0;
  assign sram0_we = allocate;
  assign sram1_ce = second_beat | copy_valid | engine_grant1;
  assign sram1_we = second_beat;

  always_comb begin
    sram0_addr = engine_slot;
    if (allocate) begin
      sram0_addr = decide_slot;
    end else if (copy_start) begin
      sram0_addr = match_slot;
    end
  end

  always_comb begin
    sram1_addr = engine_slot;
    if (second_beat) begin
      sram1_addr = decide_slot;
    end else if (copy_valid) begin
      sram1_addr = copy_slot;
    end
  end

  dcc_sram_64x256 u_beat0 (
    .clk  (clk),
    .ce   (sram0_ce),
    .we   (sram0_we),
    .addr (sram0_addr),
    .wdata(decide_data0),
    .rdata(sram_rdata0)
  );

  dcc_sram_64x256 u_beat1 (
    .clk  (clk),
    .ce   (sram1_ce),
    .we   (sram1_we),
    .addr (sram1_addr),
    .wdata(decide_data1),
    .rdata(sram_rdata1)
  );

  always_comb begin
    engine_line = '0;
    for (int i = 0; i < LINES; i++) begin
      engine_line = engine_line | (engine_select[i] ? line_address[i] : '0);
    end
  end

  // masks of the line that the write engine reads now, with the beat picked
  // last, because it is one register that would otherwise drive every mask bit
  logic [STRB_W-1:0] engine_first;
  logic [STRB_W-1:0] engine_second;

  always_comb begin
    engine_first = '0;
    engine_second = '0;
    for (int i = 0; i < LINES; i++) begin
      engine_first = engine_first | (engine_select[i] ? first_mask[i] : '0);
      engine_second = engine_second | (engine_select[i] ? second_mask[i] : '0);
    end
  end

  assign mask_value = mask_beat ? engine_second : engine_first;

  // fill copy from the buffer, beat 0 then beat 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_second <= 1'b0;
    end else begin
      copy_valid <= copy_start;
      copy_second <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_slot <= match_slot;
      copy_link <= decide_link;
      copy_mshr <= decide_mshr;
    end
  end

  // A copy starts only after both beats of the last one have left, so each
  // beat gets its own register, loaded straight from its SRAM, and the beat
  // is picked after the registers.
  logic              hit_pop;
  logic [DATA_W-1:0] hit_beat0;
  logic [DATA_W-1:0] hit_beat1;
  logic              beat0_clk;
  logic              beat1_clk;

  assign hit_pop = hit_valid & hit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_held <= '0;
    end else begin
      if (copy_valid) begin
        hit_held[0] <= 1'b1;
      end else if (hit_pop & hit_held[0]) begin
        hit_held[0] <= 1'b0;
      end
      if (copy_second) begin
        hit_held[1] <= 1'b1;
      end else if (hit_pop & ~hit_held[0]) begin
        hit_held[1] <= 1'b0;
      end
    end
  end

  dcc_clock_gate u_beat0_gate (
    .clk        (clk),
    .enable     (copy_valid),
    .test_enable(scan_en),
    .gated_clk  (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    hit_beat0 <= sram_rdata0;
  end

  dcc_clock_gate u_beat1_gate (
    .clk        (clk),
    .enable     (copy_second),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    hit_beat1 <= sram_rdata1;
  end

  assign hit_valid = hit_held != '0;
  assign hit_link = copy_link;
  assign hit_mshr = copy_mshr;
  assign hit_data = hit_held[0] ? hit_beat0 : hit_beat1;
  assign hit_last = ~hit_held[0];

  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    first_of_8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [1:0] group;
    logic [1:0] low [4];
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      low[g] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (bits[4*g+i]) begin
          low[g] = 2'(i);
        end
      end
      if (bits[4*g +: 4] != '0) begin
        group = 2'(g);
      end
    end
    first_of_16 = {group, low[group]};
  endfunction

  function automatic logic [5:0] first_of_64(input logic [63:0] bits);
    logic [7:0] any;
    logic [2:0] low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      any[g] = bits[8*g +: 8] != '0;
      low[g] = first_of_8(bits[8*g +: 8]);
    end
    group = first_of_8(any);
    first_of_64 = {group, low[group]};
  endfunction

endmodule
