module dcc_wb_write_engine
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lines in write order
  input  logic                  order_valid,
  input  logic [5:0]            order_slot,

  // buffer reads
  output logic                  engine_read0,
  output logic                  engine_read1,
  output logic [5:0]            engine_slot,
  output logic [63:0]           engine_select,
  input  logic                  engine_grant0,
  input  logic                  engine_grant1,
  input  logic [LINE_W-1:0]     engine_line,
  output logic                  mask_beat,
  input  logic [STRB_W-1:0]     mask_value,
  input  logic [DATA_W-1:0]     sram_rdata0,
  input  logic [DATA_W-1:0]     sram_rdata1,

  // write address
  output logic                  aw_valid,
  input  logic                  aw_ready,
  output logic [ID_W-1:0]       aw_id,
  output logic [LINE_W-1:0]     aw_line,

  // write data, straight to the port
  output logic                  w_valid,
  input  logic                  w_ready,
  output logic [DATA_W-1:0]     w_data,
  output logic [STRB_W-1:0]     w_strb,
  output logic                  w_last
);

  localparam int ORDER_DEPTH = 64;
  localparam int DATA_DEPTH = 3;
  localparam int BEAT_W = DATA_W + STRB_W + 1;

  // The order queue holds every line at most once, so it never overflows.
  logic [5:0] order_entry [ORDER_DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (order_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (order_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (order_valid & ~order_pop) begin
        order_count <= order_count + 1'b1;
      end else if (order_pop & ~order_valid) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid) begin
      order_entry[write_pointer] <= order_slot;
    end
  end

  // current line
  logic              current_valid;
  logic [5:0]        current_slot;
  logic              first_read;
  logic              second_read;
  logic              address_sent;
  logic              read_pending;
  logic              read_beat;
  logic [STRB_W-1:0] read_mask;
  logic [1:0]        data_count;
  logic              data_room;
  logic              aw_fire;
  logic              finish;

  // Reads start only while the data queue has room for them, counting the
  // read whose data arrives in this cycle.
  assign data_room = ({1'b0, data_count} + 3'(read_pending)) < 3'(DATA_DEPTH);

  assign engine_slot = current_slot;
  assign engine_read0 = current_valid & ~first_read & data_room;
  assign engine_read1 = current_valid & first_read & ~second_read & data_room;

  // the line address is looked up in the cycle after the slot is taken
  logic              address_ready;
  logic [LINE_W-1:0] current_line;

  assign aw_valid = current_valid & address_ready & ~address_sent;
  assign aw_fire = aw_valid & aw_ready;
  assign aw_id = {current_slot[5:4], current_slot};
  assign aw_line = current_line;

  assign finish = current_valid & (second_read | engine_grant1) & (address_sent | aw_fire);
  assign order_pop = (order_count != '0) & (~current_valid | finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      first_read <= 1'b0;
      second_read <= 1'b0;
      address_ready <= 1'b0;
      address_sent <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= engine_grant0 | engine_grant1;
      address_ready <= current_valid & ~order_pop & ~finish;
      if (order_pop) begin
        current_valid <= 1'b1;
        first_read <= 1'b0;
        second_read <= 1'b0;
        address_sent <= 1'b0;
      end else if (finish) begin
        current_valid <= 1'b0;
      end else begin
        if (engine_grant0) begin
          first_read <= 1'b1;
        end
        if (engine_grant1) begin
          second_read <= 1'b1;
        end
        if (aw_fire) begin
          address_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      current_slot <= order_entry[read_pointer];
      engine_select <= 64'(1) << order_entry[read_pointer];
    end
    current_line <= engine_line;
    if (engine_grant0 | engine_grant1) begin
      read_beat <= engine_grant1;
      read_mask <= mask_value;
    end
  end

  // data queue

  logic [BEAT_W-1:0] beat;

  assign mask_beat = first_read;
  assign beat = {read_beat ? sram_rdata1 : sram_rdata0, read_mask, read_beat};

  dcc_wb_queue #(
    .WIDTH  (BEAT_W),
    .DEPTH  (DATA_DEPTH),
    .CONTROL(BEAT_W'(1))
  ) u_data_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (read_pending),
    .push_data(beat),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data ({w_data, w_strb, w_last}),
    .count    (data_count)
  );

endmodule
