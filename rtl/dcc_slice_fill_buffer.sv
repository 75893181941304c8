module dcc_slice_fill_buffer
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // line beats from the DRAM-cache link
  input  logic                 link_valid,
  input  logic [MSHR_ID_W-1:0] link_row,
  input  logic                 link_beat,
  input  logic [DATA_W-1:0]    link_data,
  output logic                 link_grant,

  // fill beats from the writeback link
  input  logic                 fill_valid,
  input  logic [MSHR_ID_W-1:0] fill_row,
  input  logic                 fill_beat,
  input  logic [DATA_W-1:0]    fill_data,
  output logic                 fill_grant,

  // reader jobs
  input  logic                 job_valid,
  input  logic [MSHR_ID_W-1:0] job_id,
  input  logic [1:0]           job_type,
  input  logic [LINE_W-1:0]    job_line,
  input  logic [1:0]           job_way,
  input  logic                 job_merge,
  input  logic                 job_clean,
  input  logic [2:0]           job_wdb,
  input  logic                 job_port,
  input  logic [ID_W-1:0]      job_axid,
  input  logic                 job_err,
  output logic                 job_accept,
  output logic                 read_done,
  output logic [MSHR_ID_W-1:0] read_done_id,

  // staged beats
  output logic                 stage_valid,
  output logic [1:0]           stage_type,
  output logic                 stage_beat,
  output logic [MSHR_ID_W-1:0] stage_id,
  output logic [LINE_W-1:0]    stage_line,
  output logic [1:0]           stage_way,
  output logic                 stage_merge,
  output logic                 stage_clean,
  output logic [2:0]           stage_wdb,
  output logic                 stage_port,
  output logic [ID_W-1:0]      stage_axid,
  output logic                 stage_err,
  output logic [DATA_W-1:0]    stage_data,
  input  logic                 stage_pop
);

  localparam logic [1:0] JOB_INSTALL = 2'd0;
  localparam int INFO_W = 2 + MSHR_ID_W + LINE_W + 2 + 1 + 1 + 3 + 1 + ID_W + 1;

  // SRAM ports
  logic [1:0]           write_sram;
  logic [MSHR_ID_W-1:0] write_row [2];
  logic [DATA_W-1:0]    write_word [2];
  logic [1:0]           read_sram;
  logic [DATA_W-1:0]    read_word [2];

  always_comb begin
    link_grant = 1'b0;
    fill_grant = 1'b0;
    write_sram = '0;
    for (int beat = 0; beat < 2; beat++) begin
      write_row[beat] = link_row;
      write_word[beat] = link_data;
    end
    if (link_valid) begin
      link_grant = 1'b1;
      write_sram[link_beat] = 1'b1;
      write_row[link_beat] = link_row;
      write_word[link_beat] = link_data;
    end
    if (fill_valid && !(link_valid && link_beat == fill_beat)) begin
      fill_grant = 1'b1;
      write_sram[fill_beat] = 1'b1;
      write_row[fill_beat] = fill_row;
      write_word[fill_beat] = fill_data;
    end
  end

  // reader
  logic                 active;
  logic                 beat;
  logic [INFO_W-1:0]    info;
  logic                 pending;
  logic                 pending_beat;
  logic [INFO_W-1:0]    pending_info;
  logic [1:0]           stage_fill;
  logic                 issue;

  assign job_accept = job_valid && !active;
  assign issue = active && !write_sram[beat] && (2'(stage_fill) + 2'(pending)) < 2'd2;

  always_comb begin
    read_sram = '0;
    read_sram[beat] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= 1'b0;
      pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (job_accept) begin
        active <= 1'b1;
        beat <= 1'b0;
      end else if (issue) begin
        beat <= !beat;
        if (beat) begin
          active <= 1'b0;
        end
      end
      pending <= issue;
      read_done <= issue && beat && info[INFO_W-1 -: 2] != JOB_INSTALL;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      info <= {job_type, job_id, job_line, job_way, job_merge, job_clean, job_wdb, job_port, job_axid, job_err};
    end
    pending_beat <= beat;
    pending_info <= info;
    read_done_id <= info[INFO_W-3 -: MSHR_ID_W];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_sram
    dcc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write_sram[bank] || read_sram[bank]),
      .we    (write_sram[bank]),
      .addr  (write_sram[bank] ? write_row[bank] : info[INFO_W-3 -: MSHR_ID_W]),
      .wdata (write_word[bank]),
      .rdata (read_word[bank])
    );
  end

  // staging, two beats, the head always in its own register
  logic              head_valid;
  logic              tail_valid;
  logic              head_free;
  logic              head_load;
  logic              tail_load;
  logic              head_from_tail;
  logic              head_clk;
  logic              tail_clk;
  logic [DATA_W-1:0] head_data;
  logic [INFO_W-1:0] head_info;
  logic              head_beat;
  logic [DATA_W-1:0] tail_data;
  logic [INFO_W-1:0] tail_info;
  logic              tail_beat;

  assign stage_fill = 2'(head_valid) + 2'(tail_valid);
  assign head_free = stage_pop || !head_valid;
  assign head_from_tail = head_free && tail_valid;
  assign head_load = head_free && (tail_valid || pending);
  assign tail_load = pending && (!head_free || tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_valid || pending;
        tail_valid <= tail_valid && pending;
      end else begin
        tail_valid <= tail_valid || pending;
      end
    end
  end

  dcc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_tail ? tail_data : read_word[pending_beat];
    head_info <= head_from_tail ? tail_info : pending_info;
    head_beat <= head_from_tail ? tail_beat : pending_beat;
  end

  dcc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= read_word[pending_beat];
    tail_info <= pending_info;
    tail_beat <= pending_beat;
  end

  assign stage_valid = head_valid;
  assign stage_data = head_data;
  assign stage_beat = head_beat;
  assign {stage_type, stage_id, stage_line, stage_way, stage_merge, stage_clean, stage_wdb, stage_port, stage_axid, stage_err}
    = head_info;

endmodule
