`timescale 1ns/1ps

module scan_shift #(
  parameter int    CHAINS = 16,
  parameter string LEVEL  = "dcc_slice"
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 5.0;

  int length [CHAINS];
  bit invert [CHAINS];
  bit listed [CHAINS];
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  bit [31:0] state [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int window = 512;
  int seed = 1;
  int cycles, longest, failed;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // the chain table, one line a chain (port, length, inversion)
  task automatic read_table();
    string path;
    int file, port, flops, inversion, count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL %s no +chains= table", LEVEL);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL %s cannot read %s", LEVEL, path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", port, flops, inversion);
      if (count != 3) break;
      if (port < 0 || port >= CHAINS || listed[port] || flops < 1)
        $fatal(1, "SCAN FAIL %s bad table line: %0d %0d %0d", LEVEL, port, flops, inversion);
      listed[port] = 1'b1;
      length[port] = flops;
      invert[port] = inversion[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!listed[chain]) $fatal(1, "SCAN FAIL %s chain %0d is not in the table", LEVEL, chain);
  endtask

  // whether a chain's output repeats one input at a given delay
  function automatic bit match_delay(int chain, int source, int delay, bit inversion);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ inversion)) return 0;
    return 1;
  endfunction

  task automatic explain(int chain);
    int ones = 0, zeros = 0, unknown = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++)
      if ($isunknown(seen[chain][cycle])) unknown++;
      else if (seen[chain][cycle]) ones++;
      else zeros++;
    if (unknown > 0) begin
      $display("SCAN FAIL %s chain %0d: scan_out[%0d] unknown in %0d of %0d cycles", LEVEL, chain, chain,
               unknown, cycles - length[chain]);
      return;
    end
    if (ones == 0 || zeros == 0) begin
      $display("SCAN FAIL %s chain %0d: scan_out[%0d] stuck at %0d", LEVEL, chain, chain, ones > 0);
      return;
    end
    for (int delay = 1; delay < cycles - window / 2; delay++)
      for (int inversion = 0; inversion < 2; inversion++)
        if (match_delay(chain, chain, delay, inversion)) begin
          $display("SCAN FAIL %s chain %0d: %0d flops with inversion %0d, expected %0d with inversion %0d",
                   LEVEL, chain, delay, inversion, length[chain], invert[chain]);
          return;
        end
    for (int source = 0; source < CHAINS; source++)
      for (int inversion = 0; inversion < 2; inversion++)
        if (source != chain && match_delay(chain, source, length[source], inversion)) begin
          $display("SCAN FAIL %s chain %0d: scan_out[%0d] returns the pattern of scan_in[%0d]",
                   LEVEL, chain, chain, source);
          return;
        end
    $display("SCAN FAIL %s chain %0d: %0d of %0d bits wrong from cycle %0d", LEVEL, chain, errors[chain],
             cycles - length[chain], first_error[chain]);
  endtask

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    read_table();
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));

    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + window;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // shift, sampling scan_out before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain] &&
            scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] > 0) begin
        failed++;
        explain(chain);
      end
    if (failed > 0) $fatal(1, "SCAN FAIL %s %0d of %0d chains", LEVEL, failed, CHAINS);
    $display("SCAN PASS %s %0d chains, %0d shift cycles, longest chain %0d", LEVEL, CHAINS, cycles, longest);
    $finish;
  end

endmodule

// Every input but the clock and the scan pins is left open, so it is X,
// and no chain can depend on functional state.
module scan_dcc_slice;
  logic clk, scan_en;
  logic [15:0] scan_in, scan_out;

  scan_shift #(.CHAINS(16), .LEVEL("dcc_slice")) u_shift (.*);

  dcc_slice dut (.clk, .scan_en, .scan_in, .scan_out);
endmodule

module scan_dcc_writeback;
  logic clk, scan_en;
  logic [11:0] scan_in, scan_out;

  scan_shift #(.CHAINS(12), .LEVEL("dcc_writeback")) u_shift (.*);

  dcc_writeback dut (.clk, .scan_en, .scan_in, .scan_out);
endmodule

module scan_kelson_dcc;
  logic clk, scan_en;
  logic [83:0] scan_in, scan_out;

  scan_shift #(.CHAINS(84), .LEVEL("kelson_dcc")) u_shift (.*);

  kelson_dcc dut (.clk, .scan_en, .scan_in, .scan_out);
endmodule
