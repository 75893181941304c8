package dcc_pkg;

  // sizing
  localparam int MSHR_ENTRIES = 20;
  localparam int MSHR_ID_W = 6;
  localparam int MSHR_TARGETS = 4;

  // address and data
  localparam int ADDR_W = 48;
  localparam int LINE_W = 42;
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;
  localparam int ID_W = 8;
  localparam int SLICES = 4;
  localparam int WRITE_SLOTS = 4;

  // DRAM-cache geometry (per slice)
  localparam int DC_SET_W = 20;
  localparam int DC_TAG_W = 20;
  localparam int DC_WAYS = 4;
  localparam int DC_ID_W = 8;

  // tag-cache entry
  localparam int TAG_WORD_W = 128;
  localparam int TAG_DATA_W = 104;
  localparam int TAG_CHECK_W = 8;
  localparam int TC_SET_W = 9;
  localparam int TC_ROW_W = 8;
  localparam int TC_ENTRY_TAG_W = 11;

  // dirty-region tracker
  localparam int REGION_W = 37;
  localparam int REGION_LINES = 32;
  localparam int WB_CREDITS = 16;

  // configuration ring
  localparam int NODE_W = 3;
  localparam int CFG_REG_W = 3;
  localparam int CFG_DATA_W = 32;
  localparam logic [NODE_W-1:0] NODE_WRITEBACK = 3'd4;
  localparam logic [NODE_W-1:0] NODE_TOP = 3'd5;

  // DRAM-cache link commands
  localparam logic [2:0] DC_READ_LINE = 3'd0;
  localparam logic [2:0] DC_WRITE_LINE = 3'd1;
  localparam logic [2:0] DC_READ_TAGS = 3'd2;
  localparam logic [2:0] DC_WRITE_TAGS = 3'd3;
  localparam logic [2:0] DC_INIT_TAGS = 3'd4;

  // slice to writeback partition
  localparam logic [2:0] WB_FM_READ = 3'd0;
  localparam logic [2:0] WB_VICTIM = 3'd1;
  localparam logic [2:0] WB_CLEAN_DATA = 3'd2;
  localparam logic [2:0] WB_CLEAN_SKIP = 3'd3;
  localparam logic [2:0] WB_BYPASS_WRITE = 3'd4;
  localparam logic [2:0] WB_DIRTY_NOTICE = 3'd5;

  // writeback partition to slice
  localparam logic [1:0] WB_FILL_DATA = 2'd0;
  localparam logic [1:0] WB_CLEAN_REQ = 2'd1;
  localparam logic [1:0] WB_CREDIT = 2'd2;

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

endpackage
