module dcc_wb_cleaner
  import dcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // regions to clean, from the tracker
  input  logic                    start_valid,
  input  logic [REGION_W-1:0]     start_region,
  input  logic [REGION_LINES-1:0] start_mask,
  output logic                    start_ready,

  // context of a clean answer, by region and then by line
  input  logic [REGION_W-1:0]     lookup_region,
  output logic [3:0]              lookup_match,
  input  logic [3:0]              decide_match,
  input  logic [4:0]              decide_index,
  output logic                    match_found,
  output logic [1:0]              match_index,

  // answers in the decision stage
  input  logic                    answer_valid,
  input  logic [1:0]              answer_context,
  input  logic [4:0]              answer_index,

  // a region whose answers are all in, released once the buffer has queued
  // the lines of the one before
  output logic                    release_valid,
  output logic [1:0]              release_context,
  input  logic                    release_ready,

  // clean requests to the slices
  output logic                    request_valid,
  output logic [1:0]              request_slice,
  output logic [LINE_W-1:0]       request_line,
  input  logic                    request_taken
);

  localparam int CONTEXTS = 4;

  // waiting region and its lines in each slice

  logic                         wait_valid;
  logic                         wait_counted;
  logic [REGION_W-1:0]          wait_region;
  logic [REGION_LINES-1:0]      wait_mask;
  logic [1:0]                   wait_hash;
  logic [SLICES-1:0][3:0]       wait_need;
  logic [SLICES-1:0][3:0]       need;

  assign start_ready = ~wait_valid;

  // Slice of line i of the region: the hash of the region's upper bits,
  // folded with the pairs that the line index touches. The lines are counted
  // by the index pairs alone and the hash then only permutes the four counts.
  // The hash is taken from the register, so that neither the adders nor the
  // tracker's write stage wait for it.
  logic [1:0]             wait_rotate;
  logic [SLICES-1:0][3:0] share;

  assign wait_hash = slice_of({wait_region[REGION_W-1:1], 6'd0});
  assign wait_rotate = wait_hash ^ {wait_region[0], 1'b0};

  always_comb begin
    logic [SLICES-1:0][REGION_LINES-1:0] member;
    logic [4:0] index;
    member = '0;
    for (int i = 0; i < REGION_LINES; i++) begin
      index = 5'(i);
      member[{1'b0, index[4]} ^ index[3:2] ^ index[1:0]][i] = wait_mask[i];
    end
    for (int c = 0; c < SLICES; c++) begin
      share[c] = 4'(count_ones(member[c]));
    end
    for (int s = 0; s < SLICES; s++) begin
      need[s] = share[2'(s) ^ wait_rotate];
    end
  end

  // contexts

  logic [CONTEXTS-1:0]                         context_valid;
  logic [CONTEXTS-1:0][REGION_W-1:0]           context_region;
  logic [CONTEXTS-1:0][REGION_LINES-1:0]       unsent;
  logic [CONTEXTS-1:0][REGION_LINES-1:0]       pending;
  logic [CONTEXTS-1:0][SLICES-1:0][3:0]        context_need;
  logic [CONTEXTS-1:0][1:0]                    context_hash;
  logic [SLICES-1:0][4:0]                      reserved;

  // A region starts only while every slice can still give each of its
  // lines a credit. Lines held for collection then never take the credit
  // that an outstanding clean answer needs, so collection cannot deadlock.
  logic                fits;
  logic                region_active;
  logic                admit;
  logic [1:0]          admit_context;
  logic [CONTEXTS-1:0] free_context;

  always_comb begin
    fits = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (({1'b0, reserved[s]} + 6'(wait_need[s])) > 6'(WB_CREDITS)) begin
        fits = 1'b0;
      end
    end
  end

  always_comb begin
    region_active = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_valid[c] && context_region[c] == wait_region) begin
        region_active = 1'b1;
      end
    end
  end

  assign free_context = ~context_valid;

  always_comb begin
    admit_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free_context[c]) begin
        admit_context = 2'(c);
      end
    end
  end

  // A waiting region is counted in one cycle and checked in the next. The
  // checks are registered, so a region or credits that have just been freed
  // let it in one cycle late.
  logic wait_checked;
  logic wait_blocked;
  logic wait_fits;

  always_ff @(posedge clk) begin
    wait_blocked <= region_active;
    wait_fits <= fits;
  end

  assign admit = wait_valid & wait_checked & (free_context != '0) & ~wait_blocked & wait_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_counted <= 1'b0;
      wait_checked <= 1'b0;
    end else if (start_valid & ~wait_valid) begin
      wait_valid <= 1'b1;
      wait_counted <= 1'b0;
      wait_checked <= 1'b0;
    end else if (admit) begin
      wait_valid <= 1'b0;
    end else if (wait_valid) begin
      wait_counted <= 1'b1;
      wait_checked <= wait_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid & ~wait_valid) begin
      wait_region <= start_region;
      wait_mask <= start_mask;
    end
    if (wait_valid & ~wait_counted) begin
      wait_need <= need;
    end
  end

  // completion

  logic [CONTEXTS-1:0] finished;
  logic                finish;
  logic [1:0]          finish_context;

  // registered, so the release follows the last answer by two cycles or more
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_finished
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finished[c] <= 1'b0;
      end else begin
        finished[c] <= context_valid[c] & (unsent[c] == '0) & (pending[c] == '0) & ~(finish & (finish_context == 2'(c)));
      end
    end
  end

  always_comb begin
    finish_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (finished[c]) begin
        finish_context = 2'(c);
      end
    end
  end

  assign finish = (finished != '0) & release_ready & ~release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_context <= '0;
    end else begin
      release_valid <= finish;
      release_context <= finish_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        reserved[s] <= reserved[s] + (admit ? 5'(wait_need[s]) : 5'd0) - (finish ? 5'(context_need[finish_context][s]) : 5'd0);
      end
    end
  end

  // clean request generator

  logic [CONTEXTS-1:0]      sending;
  logic [CONTEXTS-1:0][4:0] next_line;
  logic [1:0]               send_context;
  logic                     send;
  logic [LINE_W-1:0]        send_line;

  logic [CONTEXTS-1:0][1:0] next_slice;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_sending
    assign sending[c] = context_valid[c] & (unsent[c] != '0);
    assign next_line[c] = first_of_32(unsent[c]);
    assign next_slice[c] = context_hash[c] ^ {context_region[c][0], next_line[c][4]} ^ next_line[c][3:2] ^ next_line[c][1:0];
  end

  always_comb begin
    send_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (sending[c]) begin
        send_context = 2'(c);
      end
    end
  end

  logic [4:0] send_index;
  logic [1:0] send_slice;

  assign send = (sending != '0) & (~request_valid | request_taken);
  assign send_index = next_line[send_context];
  assign send_line = {context_region[send_context], send_index};
  assign send_slice = next_slice[send_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (send) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      request_line <= send_line;
      request_slice <= send_slice;
    end
  end

  // context state

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic admit_here;
    logic region_clk;

    assign admit_here = admit & (admit_context == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_valid[c] <= 1'b0;
      end else if (admit_here) begin
        context_valid[c] <= 1'b1;
      end else if (finish & (finish_context == 2'(c))) begin
        context_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (admit_here) begin
        unsent[c] <= wait_mask;
        pending[c] <= wait_mask;
        context_need[c] <= wait_need;
        context_hash[c] <= wait_hash;
      end else begin
        if (send & (send_context == 2'(c))) begin
          unsent[c][next_line[c]] <= 1'b0;
        end
        if (answer_valid & (answer_context == 2'(c))) begin
          pending[c][answer_index] <= 1'b0;
        end
      end
    end

    dcc_clock_gate u_region_gate (
      .clk        (clk),
      .enable     (admit_here),
      .test_enable(scan_en),
      .gated_clk  (region_clk)
    );

    logic [REGION_W-1:0] region_stored;

    always_ff @(posedge region_clk) begin
      region_stored <= wait_region;
    end

    assign context_region[c] = region_stored;
  end

  // An answer matches the context that asked for its line and has no
  // answer for it yet.

  logic [CONTEXTS-1:0] context_match;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_match
    assign lookup_match[c] = context_valid[c] & (context_region[c] == lookup_region);
    assign context_match[c] = decide_match[c] & pending[c][decide_index] & ~unsent[c][decide_index];
  end

  always_comb begin
    match_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (context_match[c]) begin
        match_index = 2'(c);
      end
    end
  end

  assign match_found = context_match != '0;

  function automatic logic [1:0] slice_of(input logic [LINE_W-1:0] line);
    slice_of = '0;
    for (int k = 0; k < LINE_W / 2; k++) begin
      slice_of = slice_of ^ line[2*k +: 2];
    end
  endfunction

  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    logic [3:0] any;
    logic [2:0] low [4];
    logic [1:0] group;
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      any[g] = bits[8*g +: 8] != '0;
      low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g+i]) begin
          low[g] = 3'(i);
        end
      end
      if (any[g]) begin
        group = 2'(g);
      end
    end
    first_of_32 = {group, low[group]};
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] pair [16];
    logic [2:0] quad [8];
    logic [3:0] octet [4];
    logic [4:0] half [2];
    for (int i = 0; i < 16; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, octet[2*i]} + {1'b0, octet[2*i+1]};
    end
    count_ones = {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

endmodule
