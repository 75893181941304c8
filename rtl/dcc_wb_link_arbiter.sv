module dcc_wb_link_arbiter
  import dcc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [SLICES-1:0]                  link_valid,
  output logic [SLICES-1:0]                  link_ready,
  input  logic [SLICES-1:0][2:0]             link_kind,
  input  logic [SLICES-1:0][LINE_W-1:0]      link_line,
  input  logic [SLICES-1:0][MSHR_ID_W-1:0]   link_mshr,
  input  logic [SLICES-1:0][DATA_W-1:0]      link_data,
  input  logic [SLICES-1:0][STRB_W-1:0]      link_mask,
  input  logic [SLICES-1:0]                  link_last,
  input  logic [SLICES-1:0]                  read_hold,

  input  logic                               stall,
  output logic                               head_valid,
  output logic [1:0]                         head_link,
  output logic [2:0]                         head_kind,
  output logic [LINE_W-1:0]                  head_line,
  output logic [MSHR_ID_W-1:0]               head_mshr,
  output logic [DATA_W-1:0]                  head_data,
  output logic [STRB_W-1:0]                  head_mask,
  output logic                               head_first,
  output logic [REGION_W-1:0]                head_region
);

  localparam int BEAT_W = 2 + 3 + LINE_W + MSHR_ID_W + DATA_W + STRB_W + 1;
  localparam int REGION_LSB = MSHR_ID_W + DATA_W + STRB_W + 1 + 5;

  logic              take;
  logic              locked;
  logic [1:0]        locked_link;
  logic [1:0]        pointer;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  logic [1:0]        grant_link;
  logic              fire;
  logic [BEAT_W-1:0] beat;

  // The head register holds the lookup stage. A spare register catches the
  // beat that was granted in the cycle the lookup stage stalls, so the link
  // grant depends only on registers and never on the stall.
  logic              spare_valid;
  logic [BEAT_W-1:0] spare;
  logic              head_free;
  logic              head_load;
  logic              spare_load;
  logic              head_clk;
  logic              spare_clk;

  // The two transfers of a message enter back to back, so the link stays
  // granted until the transfer with last.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = link_valid[s] & ~(read_hold[s] & (link_kind[s] == WB_FM_READ));
    end
    if (locked) begin
      request = link_valid & (SLICES'(1) << locked_link);
    end
  end

  // round robin from the pointer
  always_comb begin
    logic [1:0] candidate;
    grant = '0;
    grant_link = '0;
    for (int k = 0; k < SLICES; k++) begin
      candidate = pointer + 2'(k);
      if (request[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
        grant_link = candidate;
      end
    end
  end

  assign fire = take & (request != '0);
  assign link_ready = take ? grant : '0;
  assign beat = {grant_link, link_kind[grant_link], link_line[grant_link], link_mshr[grant_link],
                 link_data[grant_link], link_mask[grant_link], ~locked};

  assign head_free = ~head_valid | ~stall;
  assign head_load = head_free & (spare_valid | fire);
  assign spare_load = ~head_free & fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      locked <= 1'b0;
      locked_link <= '0;
      pointer <= '0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | fire;
        spare_valid <= 1'b0;
        take <= 1'b1;
      end else if (fire) begin
        spare_valid <= 1'b1;
        take <= 1'b0;
      end
      if (fire) begin
        locked <= ~link_last[grant_link];
        locked_link <= grant_link;
        if (link_last[grant_link]) begin
          pointer <= grant_link + 1'b1;
        end
      end
    end
  end

  dcc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_link, head_kind, head_line, head_mshr, head_data, head_mask, head_first} <= spare_valid ? spare : beat;
  end

  dcc_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= beat;
  end

  // The cleaner's region lookup has its own copy of the region, loaded for
  // first transfers only, because only their lookup is used. It then stays
  // off the wide fanout of head_line into the line lookup.
  logic region_load;
  logic region_clk;

  assign region_load = head_load & (spare_valid ? spare[0] : ~locked);

  dcc_clock_gate u_region_gate (
    .clk        (clk),
    .enable     (region_load),
    .test_enable(scan_en),
    .gated_clk  (region_clk)
  );

  always_ff @(posedge region_clk) begin
    head_region <= spare_valid ? spare[REGION_LSB +: REGION_W] : beat[REGION_LSB +: REGION_W];
  end

endmodule
