module dcc_top_request_arbiter
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // sources, indexed {port, write, order register}
  input  logic [7:0]        offer,
  output logic [7:0]        grant,
  input  logic [ID_W-1:0]   read_id [2][2],
  input  logic [LINE_W-1:0] read_line [2][2],
  input  logic [ID_W-1:0]   write_id [2][2],
  input  logic [LINE_W-1:0] write_line [2][2],
  input  logic [1:0]        write_last [2],
  input  logic [DATA_W-1:0] write_data [2][2],
  input  logic [STRB_W-1:0] write_strb [2][2],

  // crossbar register toward the slice
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_last,
  output logic              req_write,
  output logic              req_port,
  output logic [ID_W-1:0]   req_id,
  output logic [LINE_W-1:0] req_line,
  output logic [DATA_W-1:0] req_data,
  output logic [STRB_W-1:0] req_strb
);

  logic       locked;
  logic [7:0] lock_select;
  logic [7:0] masked;
  logic [7:0] select;
  logic [7:1] after_grant;
  logic [7:0] after_select;
  logic       choice_port;
  logic       choice_write;
  logic       choice_slot;
  logic       register_free;
  logic       take;

  assign masked = offer & {after_grant, 1'b0};

  // round robin, held on one write between its two beats
  always_comb begin
    select = '0;
    if (locked) begin
      select = lock_select & offer;
    end else if (masked != '0) begin
      for (int source = 7; source >= 0; source--) begin
        if (masked[source]) begin
          select = '0;
          select[source] = 1'b1;
        end
      end
    end else begin
      for (int source = 7; source >= 0; source--) begin
        if (offer[source]) begin
          select = '0;
          select[source] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    after_select = '0;
    for (int source = 1; source < 8; source++) begin
      after_select[source] = after_select[source - 1] | select[source - 1];
    end
  end

  assign choice_port = |select[7:4];
  assign choice_write = |{select[7:6], select[3:2]};
  assign choice_slot = |{select[7], select[5], select[3], select[1]};
  assign register_free = ~req_valid | req_ready;
  assign take = (select != '0) & register_free;
  assign grant = select & {8{register_free}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_select <= '0;
      after_grant <= '0;
      req_valid <= 1'b0;
    end else begin
      if (take) begin
        locked <= choice_write & ~write_last[choice_port][choice_slot];
        lock_select <= select;
        after_grant <= after_select[7:1];
      end
      if (register_free) begin
        req_valid <= take;
      end
    end
  end

  // crossbar register
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= choice_write;
      req_port <= choice_port;
      if (choice_write) begin
        req_last <= write_last[choice_port][choice_slot];
        req_id <= write_id[choice_port][choice_slot];
        req_line <= write_line[choice_port][choice_slot];
      end else begin
        req_last <= 1'b1;
        req_id <= read_id[choice_port][choice_slot];
        req_line <= read_line[choice_port][choice_slot];
      end
    end
  end

  // Write data loads only with a write beat. An enable serves here, not a
  // clock gate, because the grant comes late from both ports' offers.
  always_ff @(posedge clk) begin
    if (take && choice_write) begin
      req_data <= write_data[choice_port][choice_slot];
      req_strb <= write_strb[choice_port][choice_slot];
    end
  end

endmodule
