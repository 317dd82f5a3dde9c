// Scan shift bench
module scan_shift_tb #(
  parameter int PATTERN_BITS = 96
);

  `include "scan_shift_dut.svh"

  localparam int EDGES = LONGEST + PATTERN_BITS;

  bit sent [CHAINS][EDGES];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failed_chains;

  initial begin
    shift_clock = 1'b0;
    chain_in = '0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d bits each", CHAINS, LONGEST, PATTERN_BITS);

    // Shift random bits in and compare each chain's output once its first bit is through
    // Outputs are read at the end of the low phase, so that a lockup latch at a chain's end has
    // passed the bit that the last flop took.
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = 1'($urandom);
        chain_in[chain] = sent[chain][edge_index];
      end
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (chain_out[chain] !== (sent[chain][bit_index] ^ INVERT[chain])) begin
            if (wrong[chain] == 0) first_wrong[chain] = bit_index;
            wrong[chain]++;
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("scan_shift: chain %0d: %0d bits out as shifted in after %0d cycles", chain, PATTERN_BITS,
                 LENGTH[chain]);
      end else begin
        $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d", chain, wrong[chain],
                 PATTERN_BITS, first_wrong[chain]);
        failed_chains++;
      end
    end
    if (failed_chains == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    $finish;
  end

endmodule
