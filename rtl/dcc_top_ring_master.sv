module dcc_top_ring_master
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4:0]            partition_done,

  // reads of port 0
  input  logic                  read_request,
  input  logic [NODE_W-1:0]     read_node,
  input  logic [CFG_REG_W-1:0]  read_reg,
  output logic                  read_accept,
  output logic                  read_complete,

  // writes of port 0
  input  logic                  write_request,
  input  logic [NODE_W-1:0]     write_node,
  input  logic [CFG_REG_W-1:0]  write_reg,
  input  logic [CFG_DATA_W-1:0] write_data,
  output logic                  write_accept,
  output logic                  write_complete,

  // returning packet
  output logic                  complete_ok,
  output logic [CFG_DATA_W-1:0] complete_data,

  // ring
  output logic                  cfg_out_valid,
  output logic                  cfg_out_write,
  output logic                  cfg_out_done,
  output logic [NODE_W-1:0]     cfg_out_node,
  output logic [CFG_REG_W-1:0]  cfg_out_reg,
  output logic [CFG_DATA_W-1:0] cfg_out_data,
  input  logic                  cfg_in_valid,
  input  logic                  cfg_in_done,
  input  logic [CFG_DATA_W-1:0] cfg_in_data
);

  localparam logic [CFG_DATA_W-1:0] TOP_ID = 32'h4443_4301;
  localparam logic [CFG_REG_W-1:0] REG_ID = 3'd0;
  localparam logic [CFG_REG_W-1:0] REG_SCRATCH = 3'd1;
  localparam logic [CFG_REG_W-1:0] REG_STATUS = 3'd5;

  logic                  in_flight;
  logic                  owner_write;
  logic                  read_older;
  logic                  launch;
  logic                  launch_write;
  logic [NODE_W-1:0]     launch_node;
  logic [CFG_REG_W-1:0]  launch_reg;
  logic                  launch_top;
  logic [CFG_DATA_W-1:0] top_value;
  logic [CFG_DATA_W-1:0] scratch;
  logic                  return_valid;
  logic                  return_done;
  logic [CFG_DATA_W-1:0] return_data;
  logic                  finish;

  // one packet on the ring at a time, oldest request first
  assign launch = ~in_flight & (read_request | write_request);
  assign launch_write = write_request & ~(read_request & read_older);
  assign launch_node = launch_write ? write_node : read_node;
  assign launch_reg = launch_write ? write_reg : read_reg;
  assign launch_top = launch_node == NODE_TOP;
  assign read_accept = launch & ~launch_write;
  assign write_accept = launch & launch_write;

  // top registers, taken before the packet leaves
  always_comb begin
    case (launch_reg)
      REG_ID: top_value = TOP_ID;
      REG_SCRATCH: top_value = scratch;
      REG_STATUS: top_value = {{(CFG_DATA_W - 5){1'b0}}, partition_done};
      default: top_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_accept && launch_top && launch_reg == REG_SCRATCH) begin
      scratch <= write_data;
    end
  end

  // ring output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_out_write <= launch_write;
      cfg_out_done <= launch_top;
      cfg_out_node <= launch_node;
      cfg_out_reg <= launch_reg;
      if (launch_write) begin
        cfg_out_data <= write_data;
      end else if (launch_top) begin
        cfg_out_data <= top_value;
      end else begin
        cfg_out_data <= '0;
      end
    end
  end

  // ring input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_done <= cfg_in_done;
    return_data <= cfg_in_data;
  end

  assign finish = in_flight & return_valid;
  assign read_complete = finish & ~owner_write;
  assign write_complete = finish & owner_write;
  assign complete_ok = return_done;
  assign complete_data = return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      owner_write <= 1'b0;
    end else if (launch) begin
      in_flight <= 1'b1;
      owner_write <= launch_write;
    end else if (finish) begin
      in_flight <= 1'b0;
    end
  end

  // A read that waits alone is older than a write that comes later. A read
  // and a write that come in the same cycle send the write first, because a
  // read whose AR follows the write's last W beat by one cycle comes with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_older <= 1'b0;
    end else if (!write_request) begin
      read_older <= read_request;
    end else if (!read_request) begin
      read_older <= 1'b0;
    end
  end

endmodule
