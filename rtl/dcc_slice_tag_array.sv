module dcc_slice_tag_array (
  input  logic         clk,
  input  logic         rst_n,
  output logic         clear_done,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [7:0]   read_row,
  output logic [111:0] read_word0,
  output logic [111:0] read_word1,

  input  logic         write_enable,
  input  logic         write_bank,
  input  logic [7:0]   write_row,
  input  logic         write_way,
  input  logic [111:0] write_word
);

  logic [7:0]   clear_row;
  logic         clearing;
  logic [127:0] encoded;
  logic         read_bank_q;
  logic [127:0] rdata [2][2];

  // clear sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clearing <= 1'b1;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  assign encoded = clearing ? '0 : {16'h0000, write_word};

  // way SRAMs of both banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar way = 0; way < 2; way++) begin : g_way
      logic       select_write;
      logic       select_read;
      logic       ce;
      logic       we;
      logic [7:0] addr;

      assign select_write = write_enable && write_bank == bank[0] && write_way == way[0];
      assign select_read = read_enable && read_bank == bank[0];
      assign ce = clearing || select_write || select_read;
      assign we = clearing || select_write;
      assign addr = clearing ? clear_row : (select_write ? write_row : read_row);

      dcc_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (encoded),
        .rdata (rdata[bank][way])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_word0 = read_bank_q ? rdata[1][0][111:0] : rdata[0][0][111:0];
  assign read_word1 = read_bank_q ? rdata[1][1][111:0] : rdata[0][1][111:0];

endmodule
