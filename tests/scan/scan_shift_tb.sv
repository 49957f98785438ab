module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTH_LIMIT = 700;
  localparam int SCAN_HALF = 5000;
  localparam int SHOWN = 8;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every other input is left open, because the test multiplexers and clock gates block it in shift
  `SCAN_TOP u_dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SCAN_HALF) scan_clk = ~scan_clk;

  int length [CHAINS];
  int longest;

  // chain lengths from +chains=FILE, one line a chain ("index domain length ..."), as the stitch writes them
  task automatic read_lengths();
    string path;
    string line;
    string domain;
    int file;
    int index;
    int count;
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("CHECK FAIL scan_shift: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK FAIL scan_shift: %s cannot be read", path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      if (line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d", index, domain, count) != 3 || index < 0 || index >= CHAINS || count < 1
          || count > LENGTH_LIMIT || length[index] != 0) begin
        $display("CHECK FAIL scan_shift: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      length[index] = count;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $display("CHECK FAIL scan_shift: chain %0d has no length in %s", chain, path);
        $fatal(1);
      end
    end
  endtask

  // A pseudo-random pattern is shifted in for twice the longest chain and a few cycles more, so that every
  // chain is filled and then emptied through its scan_out. After the edge of cycle n, scan_out shows the bit
  // shifted in at cycle n - length + 1, inverted when the length is odd, because every link leaves from QN.
  initial begin
    int cycles;
    int compared;
    int failing;
    int shown;
    int first_wrong [CHAINS];
    logic [CHAINS-1:0] pattern [$];
    logic expected;

    read_lengths();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      first_wrong[chain] = -1;
    end
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      foreach (bits[chain]) begin
        bits[chain] = $urandom_range(1, 0);
      end
      pattern.push_back(bits);
    end

    // pattern[n] is set at the falling edge before edge n, and the outputs of edge n are read at the next one
    test_mode = 1'b1;
    scan_en = 1'b1;
    compared = 0;
    shown = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      foreach (length[chain]) begin
        if (cycle - 1 < length[chain] - 1) begin
          continue;
        end
        expected = pattern[cycle - length[chain]][chain] ^ length[chain][0];
        compared++;
        if (scan_out[chain] !== expected && first_wrong[chain] < 0) begin
          first_wrong[chain] = cycle - 1;
          if (shown < SHOWN) begin
            $display("chain %0d: edge %0d, scan_out %b where %b belongs", chain, cycle - 1, scan_out[chain], expected);
            shown++;
          end
        end
      end
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
    end

    failing = 0;
    foreach (first_wrong[chain]) begin
      failing += first_wrong[chain] >= 0;
    end
    $display("FIGURE chains %0d", CHAINS);
    $display("FIGURE longest_chain %0d", longest);
    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE bits_compared %0d", compared);
    $display("FIGURE failing_chains %0d", failing);
    if (failing > 0) begin
      foreach (first_wrong[chain]) begin
        if (first_wrong[chain] >= 0) begin
          $display("CHECK FAIL scan_shift: %0d of %0d chains shift wrongly, first chain %0d (length %0d) at edge %0d",
                   failing, CHAINS, chain, length[chain], first_wrong[chain]);
          break;
        end
      end
      $fatal(1);
    end
    $display("CHECK PASS scan_shift");
    $finish;
  end

endmodule
