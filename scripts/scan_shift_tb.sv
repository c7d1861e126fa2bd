// Scan shift bench

module scan_shift_tb;

    // Chain lengths, inversions and the design, from the chain trace
    `include "scan_bench.svh"

    localparam int REPORTED = 3;

    int longest;
    int cycles;
    bit sent [CHAINS][$];
    int checked [CHAINS];
    int wrong [CHAINS];
    logic [31:0] pattern [CHAINS];
    int failed_chains;

    // Shift clock at 100 MHz
    initial clock = 1'b0;
    always #5 clock = ~clock;

    initial begin
        longest = 0;
        foreach (LENGTH[chain]) begin
            longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
        end
        cycles = 2 * longest + 16;
        $display("scan: %0d chains, the longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

        // Seed one pseudo-random pattern per chain, so that shorted chains differ
        foreach (pattern[chain]) begin
            pattern[chain] = 32'h1 + chain * 32'h9e37_79b9;
        end
        scan_in = '0;

        // Shift on each rising edge. At each falling edge the bit that left
        // the chain is compared with the one shifted in LENGTH edges before,
        // and then the next bit is driven.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            foreach (LENGTH[chain]) begin
                if (cycle >= LENGTH[chain]) begin
                    logic expected;
                    expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain]++;
                        if (wrong[chain] <= REPORTED) begin
                            $display("scan: chain %0d cycle %0d gives %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                    end
                end
                pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
                scan_in[chain] = pattern[chain][0];
                sent[chain].push_back(pattern[chain][0]);
            end
        end

        // Judge each chain
        failed_chains = 0;
        foreach (LENGTH[chain]) begin
            $display("scan: chain %0d of %0d flops%s: %0d bits checked, %0d wrong", chain, LENGTH[chain],
                     INVERTS[chain] ? ", inverting" : "", checked[chain], wrong[chain]);
            if (wrong[chain] != 0 || checked[chain] < LENGTH[chain]) begin
                failed_chains++;
            end
        end
        if (failed_chains != 0) begin
            $display("SCAN FAIL");
            $error("%0d of %0d chains fail", failed_chains, CHAINS);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
