// Scan shift and capture through the eight chains of one level's routed netlist
module scan_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 10ns;
  localparam int SHOWN_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // chain table and the netlist under test
  `include "scan_level.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Every bit that went in, in shift order. The output after a given number of shifts
  // is the bit that went in a chain length earlier, unless a capture came after it.
  logic [CHAINS-1:0] history [$];
  int shifts = 0;
  int capture_shifts = 0;
  int checked [CHAINS];
  int errors [CHAINS];
  int captured_bits = 0;
  int captured_changes = 0;
  logic [31:0] lfsr [CHAINS];

  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      logic expected;
      index = shifts - LEVEL_CHAIN_LENGTH[chain];
      if (index < 0) begin
        continue;
      end
      expected = history[index][chain] ^ LEVEL_CHAIN_INVERTED[chain];
      if (index < capture_shifts) begin
        captured_bits++;
        captured_changes += int'(scan_out[chain] !== expected);
      end else begin
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= SHOWN_ERRORS) begin
            $display("SCAN MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d in)",
                     chain, shifts, scan_out[chain], expected, index);
          end
        end
      end
    end
  endtask

  // One shift: check what the last edge left at the outputs, then present the next bits.
  task automatic shift(input logic [CHAINS-1:0] bits);
    check_outputs();
    scan_in = bits;
    scan_en = 1'b1;
    @(posedge clk);
    history.push_back(bits);
    shifts++;
    @(negedge clk);
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
    end
    return bits;
  endfunction

  initial begin
    int total_checked;
    int total_errors;
    logic [CHAINS-1:0] bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1F35_A4C7 * (chain + 1);
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("SCAN %s: chains of %0d flops at most, %0d ns clock", LEVEL_NAME, LEVEL_LONGEST_CHAIN, PERIOD / 1ns);

    // reset in function mode
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // walking one, at a different place in each chain
    for (int step = 0; step < LEVEL_LONGEST_CHAIN + 8 * CHAINS + 16; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (step == 4 + 8 * chain);
      end
      shift(bits);
    end

    // pseudo-random stream, a different one in each chain, long enough to fill and flush
    repeat (2 * LEVEL_LONGEST_CHAIN + 32) begin
      shift(random_bits());
    end

    // one capture edge in function mode, then a shift-out with new bits behind it
    check_outputs();
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    capture_shifts = shifts;
    repeat (LEVEL_LONGEST_CHAIN + 64) begin
      shift(random_bits());
    end
    check_outputs();

    // verdict
    total_checked = 0;
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong",
               chain, LEVEL_CHAIN_LENGTH[chain], LEVEL_CHAIN_INVERTED[chain], checked[chain], errors[chain]);
      total_checked += checked[chain];
      total_errors += errors[chain];
      if (checked[chain] < 2 * LEVEL_CHAIN_LENGTH[chain] + 64) begin
        $display("SCAN chain %0d: too few bits checked", chain);
        total_errors++;
      end
    end
    $display("SCAN capture: %0d of %0d captured bits differ from the shifted ones", captured_changes, captured_bits);
    if (captured_changes == 0) begin
      $display("SCAN capture changed nothing, so scan_en low did not select the functional inputs");
      total_errors++;
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %s: %0d bits checked over %0d shifts", LEVEL_NAME, total_checked, shifts);
    end else begin
      $display("SCAN FAIL %s: %0d errors", LEVEL_NAME, total_errors);
    end
    $finish;
  end

endmodule
