module dcc_wb_tracker
  import dcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    notice_valid,
  input  logic                    victim_valid,
  input  logic [LINE_W-1:0]       event_line,
  input  logic [5:0]              threshold,

  output logic                    start_valid,
  output logic [REGION_W-1:0]     start_region,
  output logic [REGION_LINES-1:0] start_mask,
  input  logic                    start_ready,

  output logic                    notice_merged,
  output logic                    notice_dropped,
  output logic                    init_done
);

  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = REGION_W - SET_W;
  localparam int COMBINE = 4;

  // tracker word: mask [31:0], tag [60:32], valid [61]
  localparam int TAG_LSB = REGION_LINES;
  localparam int VALID_BIT = REGION_LINES + TAG_W;

  logic [REGION_W-1:0]     event_region;
  logic [REGION_LINES-1:0] event_bit;

  assign event_region = event_line[LINE_W-1:5];
  assign event_bit = REGION_LINES'(1) << event_line[4:0];

  // clear after reset

  logic             init_active;
  logic [SET_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == SET_W'(SETS - 1)) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // notice combining entries

  logic [COMBINE-1:0]                     combine_valid;
  logic [COMBINE-1:0]                     combine_busy;
  logic [COMBINE-1:0]                     combine_blocked;
  logic [COMBINE-1:0][REGION_W-1:0]       combine_region;
  logic [COMBINE-1:0][REGION_LINES-1:0]   combine_mask;
  logic [COMBINE-1:0]                     combine_match;
  logic [COMBINE-1:0]                     combine_allocate;
  logic [COMBINE-1:0]                     combine_issue;
  logic [COMBINE-1:0]                     combine_free;

  for (genvar j = 0; j < COMBINE; j++) begin : g_match
    assign combine_match[j] = combine_valid[j] & (combine_region[j] == event_region);
  end

  assign combine_free = ~combine_valid;

  always_comb begin
    combine_allocate = '0;
    if (notice_valid && combine_match == '0) begin
      for (int j = COMBINE - 1; j >= 0; j--) begin
        if (combine_free[j]) begin
          combine_allocate = COMBINE'(1) << j;
        end
      end
    end
  end

  assign notice_merged = notice_valid & ((combine_match != '0) | (combine_allocate != '0));
  assign notice_dropped = notice_valid & ~notice_merged;

  // victim trigger, dropped while one waits

  logic                    victim_pending;
  logic                    victim_busy;
  logic                    victim_blocked;
  logic [REGION_W-1:0]     victim_region;
  logic [REGION_LINES-1:0] victim_bit;
  logic                    victim_issue;
  logic                    victim_done;
  logic                    victim_failed;
  logic                    victim_take;

  // A trigger leaves only when its write stage succeeds. One that found the
  // cleaner busy waits, blocked, until the cleaner is free again.
  assign victim_take = victim_valid & (~victim_pending | victim_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pending <= 1'b0;
      victim_busy <= 1'b0;
      victim_blocked <= 1'b0;
    end else if (victim_take) begin
      victim_pending <= 1'b1;
      victim_busy <= 1'b0;
      victim_blocked <= 1'b0;
    end else begin
      if (victim_done) begin
        victim_pending <= 1'b0;
      end
      if (victim_issue) begin
        victim_busy <= 1'b1;
        victim_blocked <= 1'b0;
      end else if (victim_failed) begin
        victim_busy <= 1'b0;
        victim_blocked <= 1'b1;
      end else if (victim_done) begin
        victim_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_take) begin
      victim_region <= event_region;
      victim_bit <= event_bit;
    end
  end

  // lookup pipeline: issue, read, compare, count, write

  logic                    read_valid;
  logic                    read_victim;
  logic [1:0]              read_entry;
  logic [REGION_W-1:0]     read_region;
  logic [REGION_LINES-1:0] read_mask;

  logic                    lookup_valid;
  logic                    lookup_victim;
  logic [1:0]              lookup_entry;
  logic [REGION_W-1:0]     lookup_region;
  logic [REGION_LINES-1:0] lookup_mask;
  logic [2:0]              lookup_tree;
  logic [2:0]              tree [SETS];

  logic                               decide_valid;
  logic                               decide_victim;
  logic [1:0]                         decide_entry;
  logic [REGION_W-1:0]                decide_region;
  logic [REGION_LINES-1:0]            decide_mask;
  logic [WAYS-1:0]                    decide_hits;
  logic [WAYS-1:0]                    decide_valids;
  logic [WAYS-1:0][TAG_W-1:0]         decide_tags;
  logic [WAYS-1:0][REGION_LINES-1:0]  decide_masks;
  logic [REGION_LINES-1:0]            decide_hit_mask;
  logic [2:0]                         decide_tree;

  logic                    write_valid;
  logic                    write_victim;
  logic [1:0]              write_entry;
  logic [REGION_W-1:0]     write_region;
  logic [REGION_LINES-1:0] write_mask;
  logic                    write_hit;
  logic                    write_old_valid;
  logic [1:0]              write_way;
  logic [2:0]              write_tree;
  logic [TAG_W-1:0]        write_old_tag;
  logic [REGION_LINES-1:0] write_old_mask;
  logic [REGION_LINES-1:0] write_merged;
  logic [4:0]              write_count_lower;
  logic [4:0]              write_count_upper;
  logic                    write_reached;
  logic                    write_empty;
  logic [SET_W-1:0]        write_set;

  // issue

  logic               port_free;
  logic [COMBINE-1:0] combine_ready;
  logic               issue;
  logic [1:0]         issue_entry;

  // The SRAMs are read in the cycle after the issue. An operation now in the
  // count stage writes them in that cycle, so nothing issues while one is there.
  assign port_free = init_done & ~decide_valid;

  function automatic logic set_busy(input logic [SET_W-1:0] set,
                                    input logic read_on, input logic [SET_W-1:0] read_set,
                                    input logic lookup_on, input logic [SET_W-1:0] lookup_set,
                                    input logic decide_on, input logic [SET_W-1:0] decide_set,
                                    input logic write_on, input logic [SET_W-1:0] write_at);
    set_busy = (read_on & (read_set == set)) | (lookup_on & (lookup_set == set))
             | (decide_on & (decide_set == set)) | (write_on & (write_at == set));
  endfunction

  for (genvar j = 0; j < COMBINE; j++) begin : g_ready
    assign combine_ready[j] = combine_valid[j] & ~combine_busy[j] & (~combine_blocked[j] | start_ready)
                            & ~set_busy(combine_region[j][SET_W-1:0], read_valid, read_region[SET_W-1:0],
                                        lookup_valid, lookup_region[SET_W-1:0],
                                        decide_valid, decide_region[SET_W-1:0], write_valid, write_set);
  end

  // A waiting victim trigger goes first.
  always_comb begin
    victim_issue = 1'b0;
    combine_issue = '0;
    issue_entry = '0;
    if (port_free) begin
      if (victim_pending & ~victim_busy & (~victim_blocked | start_ready)
          & ~set_busy(victim_region[SET_W-1:0], read_valid, read_region[SET_W-1:0],
                                     lookup_valid, lookup_region[SET_W-1:0],
                                     decide_valid, decide_region[SET_W-1:0], write_valid, write_set)) begin
        victim_issue = 1'b1;
      end else begin
        for (int j = COMBINE - 1; j >= 0; j--) begin
          if (combine_ready[j]) begin
            combine_issue = COMBINE'(1) << j;
            issue_entry = 2'(j);
          end
        end
      end
    end
  end

  assign issue = victim_issue | (combine_issue != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      lookup_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_victim <= victim_issue;
      read_entry <= issue_entry;
      read_region <= victim_issue ? victim_region : combine_region[issue_entry];
      read_mask <= victim_issue ? victim_bit : combine_mask[issue_entry];
    end
    if (read_valid) begin
      lookup_victim <= read_victim;
      lookup_entry <= read_entry;
      lookup_region <= read_region;
      lookup_mask <= read_mask;
      lookup_tree <= tree[read_region[SET_W-1:0]];
    end
  end

  // SRAMs, one way each

  logic [WAYS-1:0][63:0] read_word;
  logic [SET_W-1:0]      sram_addr;
  logic [63:0]           sram_wdata;
  logic                  write_enable;
  logic [63:0]           write_word;

  assign sram_addr = init_active ? init_row : (write_enable ? write_set : read_region[SET_W-1:0]);
  assign sram_wdata = init_active ? '0 : write_word;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_write;

    assign way_write = init_active | (write_enable & (write_way == 2'(w)));

    dcc_sram_256x64 u_way (
      .clk  (clk),
      .ce   (way_write | read_valid),
      .we   (way_write),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(read_word[w])
    );
  end

  // replacement trees, cleared with the SRAMs

  always_ff @(posedge clk) begin
    if (init_active) begin
      tree[init_row] <= '0;
    end else if (write_enable) begin
      tree[write_set] <= write_tree;
    end
  end

  // compare

  logic [WAYS-1:0]         way_hit;
  logic [REGION_LINES-1:0] lookup_hit_mask;

  always_comb begin
    lookup_hit_mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = read_word[w][VALID_BIT] & (read_word[w][TAG_LSB +: TAG_W] == lookup_region[REGION_W-1:SET_W]);
      lookup_hit_mask = lookup_hit_mask | (way_hit[w] ? read_word[w][REGION_LINES-1:0] : '0);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_hit
    always_ff @(posedge clk) begin
      if (lookup_valid) begin
        decide_valids[w] <= read_word[w][VALID_BIT];
        decide_hits[w] <= way_hit[w];
        decide_tags[w] <= read_word[w][TAG_LSB +: TAG_W];
        decide_masks[w] <= read_word[w][REGION_LINES-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      decide_victim <= lookup_victim;
      decide_entry <= lookup_entry;
      decide_region <= lookup_region;
      decide_mask <= lookup_mask;
      decide_tree <= lookup_tree;
      decide_hit_mask <= lookup_hit_mask;
    end
  end

  // way, merged mask and line count

  logic [1:0]              hit_way;
  logic [1:0]              free_way;
  logic [1:0]              tree_way;
  logic [1:0]              chosen_way;
  logic [REGION_LINES-1:0] merged;
  logic [REGION_LINES-1:0] notice_mask;
  logic [2:0]              touched_tree;

  always_comb begin
    hit_way = '0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (decide_hits[w]) begin
        hit_way = 2'(w);
      end
      if (!decide_valids[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign tree_way = decide_tree[0] ? {1'b1, decide_tree[2]} : {1'b0, decide_tree[1]};

  always_comb begin
    chosen_way = tree_way;
    if (decide_hits != '0) begin
      chosen_way = hit_way;
    end else if (decide_valids != '1) begin
      chosen_way = free_way;
    end
  end

  always_comb begin
    touched_tree = decide_tree;
    touched_tree[0] = ~chosen_way[1];
    if (chosen_way[1]) begin
      touched_tree[2] = ~chosen_way[0];
    end else begin
      touched_tree[1] = ~chosen_way[0];
    end
  end

  // a victim takes its own line out of the mask, a notice adds its lines
  assign merged = decide_victim ? (decide_hit_mask & ~decide_mask) : (decide_hit_mask | decide_mask);
  assign notice_mask = decide_hit_mask | decide_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      write_victim <= decide_victim;
      write_entry <= decide_entry;
      write_region <= decide_region;
      write_mask <= decide_mask;
      write_hit <= decide_hits != '0;
      write_old_valid <= decide_valids[chosen_way];
      write_way <= chosen_way;
      write_tree <= touched_tree;
      write_old_tag <= decide_tags[chosen_way];
      write_old_mask <= decide_masks[chosen_way];
      write_merged <= merged;
      write_count_lower <= count_ones(notice_mask[15:0]);
      write_count_upper <= count_ones(notice_mask[31:16]);
      write_empty <= merged == '0;
    end
  end

  assign write_set = write_region[SET_W-1:0];

  // the two halves of the count are added here
  assign write_reached = (threshold != '0) & (({1'b0, write_count_lower} + {1'b0, write_count_upper}) >= threshold);

  // write stage, decided from the registered figures and the cleaner now

  logic write_clear;
  logic write_evict;
  logic write_success;

  always_comb begin
    write_enable = 1'b0;
    write_clear = 1'b0;
    write_evict = 1'b0;
    write_success = 1'b1;
    start_valid = 1'b0;
    if (!write_valid) begin
      write_success = 1'b0;
    end else if (write_victim) begin
      if (write_hit & (write_empty | start_ready)) begin
        write_enable = 1'b1;
        write_clear = 1'b1;
        start_valid = ~write_empty;
      end else if (write_hit) begin
        write_success = 1'b0;
      end
    end else if (write_reached) begin
      // a region at THRESHOLD waits in its combining entry for the cleaner
      write_enable = write_hit & start_ready;
      write_clear = 1'b1;
      start_valid = start_ready;
      write_success = start_ready;
    end else if (write_hit | ~write_old_valid) begin
      write_enable = 1'b1;
    end else if (start_ready) begin
      // evict the region in the chosen way and clean it
      write_enable = 1'b1;
      write_evict = 1'b1;
      start_valid = 1'b1;
    end else begin
      write_success = 1'b0;
    end
  end

  assign victim_done = write_valid & write_victim & write_success;
  assign victim_failed = write_valid & write_victim & ~write_success;

  assign write_word = write_clear ? '0 : {2'b00, 1'b1, write_region[REGION_W-1:SET_W], write_merged};
  assign start_region = write_evict ? {write_old_tag, write_set} : write_region;
  assign start_mask = write_evict ? write_old_mask : write_merged;

  // combining entry update

  for (genvar j = 0; j < COMBINE; j++) begin : g_combine
    logic                    merge_here;
    logic                    done_here;
    logic [REGION_LINES-1:0] mask_next;
    logic                    entry_clk;

    assign merge_here = notice_valid & combine_match[j];
    assign done_here = write_valid & ~write_victim & (write_entry == 2'(j));

    always_comb begin
      mask_next = combine_issue[j] ? '0 : combine_mask[j];
      if (merge_here) begin
        mask_next = mask_next | event_bit;
      end
      if (done_here & ~write_success) begin
        mask_next = mask_next | write_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        combine_valid[j] <= 1'b0;
        combine_busy[j] <= 1'b0;
        combine_blocked[j] <= 1'b0;
      end else if (combine_allocate[j]) begin
        combine_valid[j] <= 1'b1;
        combine_busy[j] <= 1'b0;
        combine_blocked[j] <= 1'b0;
      end else begin
        if (combine_issue[j]) begin
          combine_busy[j] <= 1'b1;
          combine_blocked[j] <= 1'b0;
        end
        if (done_here) begin
          combine_busy[j] <= 1'b0;
          combine_blocked[j] <= ~write_success;
          if (write_success & (combine_mask[j] == '0) & ~merge_here) begin
            combine_valid[j] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (combine_allocate[j]) begin
        combine_mask[j] <= event_bit;
      end else begin
        combine_mask[j] <= mask_next;
      end
    end

    // A free entry takes every event's region, so that the gate's enable is
    // a register and not the end of the region compare.
    dcc_clock_gate u_region_gate (
      .clk        (clk),
      .enable     (~combine_valid[j]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [REGION_W-1:0] region_stored;

    always_ff @(posedge entry_clk) begin
      region_stored <= event_region;
    end

    assign combine_region[j] = region_stored;
  end

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int i = 0; i < 16; i++) begin
      count_ones = count_ones + 5'(bits[i]);
    end
  endfunction

endmodule
