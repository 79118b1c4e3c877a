// Shifts a random pattern through every scan chain and reads it back at the chain's output.
`timescale 1ns/1ps
module pme_scan_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // The registers start unknown, so a chain's output first turns known after as many shift
  // edges as the chain has flops. Every SDFH flop stores the inverse of its scan input, so
  // the pattern comes back inverted once for each flop.
  string level = "";
  int flops = 0;
  int cycle = 0;
  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int changes [CHAINS];
  logic last_out [CHAINS];
  bit pattern [CHAINS][$];
  logic [31:0] random_state = 32'h1D872B41;

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  task automatic apply_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(random_bit());
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  function automatic logic all_read();
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] == 0 || cycle < 2 * length[chain])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic verdict();
    int total;
    int failed;
    string lengths;
    string faults;
    total = 0;
    failed = 0;
    lengths = "";
    faults = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (length[chain] == 0) begin
        failed++;
        faults = {faults, $sformatf("; chain %0d stays unknown after %0d edges", chain, cycle)};
      end else if (changes[chain] == 0) begin
        failed++;
        faults = {faults, $sformatf("; chain %0d holds its output at %0b", chain, last_out[chain])};
      end else if (mismatches[chain] != 0) begin
        failed++;
        faults = {faults, $sformatf("; chain %0d (%0d flops) reads %0d bits wrong, first at edge %0d",
                                    chain, length[chain], mismatches[chain], first_mismatch[chain])};
      end
    end
    if (failed == 0 && total != flops)
      faults = {faults, $sformatf("; the chains hold %0d flops of the netlist's %0d", total, flops)};
    if (faults == "") begin
      $display("scan-shift %s: PASS, %0d chains of%s flops hold all %0d flops of the netlist, each pattern read back inverted once a flop",
               level, CHAINS, lengths, flops);
      $finish;
    end else begin
      $display("scan-shift %s: FAIL, %0d chains of%s flops%s", level, CHAINS, lengths, faults);
      $fatal(1, "scan shift failed");
    end
  endtask

  initial begin : shift
    logic expected;
    if (!$value$plusargs("level=%s", level) || !$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("scan-shift: FAIL, the bench needs +level and +flops");
      $fatal(1, "scan shift not run");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      changes[chain] = 0;
    end
    apply_bits();
    while (!all_read() && cycle <= 2 * flops + 4) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        if (length[chain] != 0) begin
          if (cycle > length[chain] && scan_out[chain] !== last_out[chain])
            changes[chain]++;
          last_out[chain] = scan_out[chain];
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected && mismatches[chain]++ == 0)
            first_mismatch[chain] = cycle;
        end
      end
      apply_bits();
    end
    verdict();
  end

endmodule
