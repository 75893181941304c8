module dcc_top_id_table
  import dcc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [ID_W-1:0] check_id,
  output logic            busy,
  input  logic            set,
  input  logic [ID_W-1:0] set_id,
  input  logic            clear,
  input  logic [ID_W-1:0] clear_id
);

  localparam int IDS = 2 ** ID_W;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = IDS / GROUP_SIZE;
  localparam int LANE_W = $clog2(GROUP_SIZE);

  logic [IDS-1:0]  outstanding;
  logic            set_late;
  logic [ID_W-1:0] set_late_id;
  logic            clear_late;
  logic [ID_W-1:0] clear_late_id;

  // sets and clears land one cycle late to keep the order stage and the
  // answer arbiters off the clock gate enables. A late set is forwarded to
  // the check, and a late clear only keeps the ID busy one cycle longer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_late <= 1'b0;
      clear_late <= 1'b0;
    end else begin
      set_late <= set;
      clear_late <= clear;
    end
  end

  always_ff @(posedge clk) begin
    set_late_id <= set_id;
    clear_late_id <= clear_id;
  end

  assign busy = outstanding[check_id] | (set_late & (set_late_id == check_id));

  // Sets and clears are decoded by group and by lane, which synthesis
  // maps to far fewer cells than one decode of every ID.
  logic [GROUPS-1:0]     set_group;
  logic [GROUP_SIZE-1:0] set_lane;
  logic [GROUPS-1:0]     clear_group;
  logic [GROUP_SIZE-1:0] clear_lane;

  always_comb begin
    set_group = '0;
    set_lane = '0;
    clear_group = '0;
    clear_lane = '0;
    set_group[set_late_id[ID_W-1:LANE_W]] = set_late;
    set_lane[set_late_id[LANE_W-1:0]] = 1'b1;
    clear_group[clear_late_id[ID_W-1:LANE_W]] = clear_late;
    clear_lane[clear_late_id[LANE_W-1:0]] = 1'b1;
  end

  // one clock gate for each group of sixteen IDs
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  enable;
    logic                  gated_clk;
    logic [GROUP_SIZE-1:0] bits;

    assign enable = ~rst_n | set_group[group] | clear_group[group];

    dcc_clock_gate u_gate (
      .clk,
      .enable,
      .test_enable(scan_en),
      .gated_clk
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= (bits | (set_lane & {GROUP_SIZE{set_group[group]}})) & ~(clear_lane & {GROUP_SIZE{clear_group[group]}});
      end
    end

    assign outstanding[group * GROUP_SIZE +: GROUP_SIZE] = bits;
  end

endmodule
