module dcc_slice_wdata
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              has_free,
  output logic [2:0]        free_slot,
  input  logic              first_write,
  input  logic              second_write,
  input  logic [2:0]        second_slot,
  input  logic [DATA_W-1:0] write_data,
  input  logic [STRB_W-1:0] write_strb,

  input  logic              release_link,
  input  logic [2:0]        release_link_slot,
  input  logic              release_writeback,
  input  logic [2:0]        release_writeback_slot,
  input  logic              release_error,
  input  logic [2:0]        release_error_slot,

  input  logic [2:0]        link_slot,
  input  logic              link_beat,
  output logic [DATA_W-1:0] link_data,
  output logic [STRB_W-1:0] link_strb,
  input  logic [2:0]        writeback_slot,
  input  logic              writeback_beat,
  output logic [DATA_W-1:0] writeback_data,
  output logic [STRB_W-1:0] writeback_strb
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0]  used;
  logic [DATA_W-1:0] data [SLOTS][2];
  logic [STRB_W-1:0] strb [SLOTS][2];

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!used[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  assign has_free = !(&used);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first_write && free_slot == 3'(slot)) begin
          used[slot] <= 1'b1;
        end else if ((release_link && release_link_slot == 3'(slot))
                     || (release_writeback && release_writeback_slot == 3'(slot))
                     || (release_error && release_error_slot == 3'(slot))) begin
          used[slot] <= 1'b0;
        end
      end
    end
  end

  // beat registers, each behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic enable;
      logic beat_clk;

      if (beat == 0) begin : g_first
        assign enable = first_write && free_slot == 3'(slot);
      end else begin : g_second
        assign enable = second_write && second_slot == 3'(slot);
      end

      dcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      logic [DATA_W-1:0] data_q;
      logic [STRB_W-1:0] strb_q;

      always_ff @(posedge beat_clk) begin
        data_q <= write_data;
        strb_q <= write_strb;
      end

      assign data[slot][beat] = data_q;
      assign strb[slot][beat] = strb_q;
    end
  end

  assign link_data = data[link_slot][link_beat];
  assign link_strb = strb[link_slot][link_beat];
  assign writeback_data = data[writeback_slot][writeback_beat];
  assign writeback_strb = strb[writeback_slot][writeback_beat];

endmodule
