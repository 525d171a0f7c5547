// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS = 16;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  // Hold every functional input low; the flip-flops take only their scan inputs while scan_en is high
  menton_fsc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd0_valid     (1'b0),
    .cmd0_data      (96'd0),
    .cmd0_ready     (),
    .cmd1_valid     (1'b0),
    .cmd1_data      (96'd0),
    .cmd1_ready     (),
    .cmd2_valid     (1'b0),
    .cmd2_data      (96'd0),
    .cmd2_ready     (),
    .cmd3_valid     (1'b0),
    .cmd3_data      (96'd0),
    .cmd3_ready     (),
    .rsp0_valid     (),
    .rsp0_data      (),
    .rsp0_tag       (),
    .rsp0_status    (),
    .rsp1_valid     (),
    .rsp1_data      (),
    .rsp1_tag       (),
    .rsp1_status    (),
    .rsp2_valid     (),
    .rsp2_data      (),
    .rsp2_tag       (),
    .rsp2_status    (),
    .rsp3_valid     (),
    .rsp3_data      (),
    .rsp3_tag       (),
    .rsp3_status    (),
    .mem_req_valid  (),
    .mem_req_write  (),
    .mem_req_last   (),
    .mem_req_id     (),
    .mem_req_addr   (),
    .mem_req_data   (),
    .mem_req_ready  (1'b0),
    .mem_fill_valid (1'b0),
    .mem_fill_id    (5'd0),
    .mem_fill_last  (1'b0),
    .mem_fill_data  (256'd0),
    .mem_fill_ready ()
  );

  // Scan shift clock, 100 MHz
  always #5 clk = ~clk;

  int           length [CHAINS];
  bit           invert [CHAINS];
  int           pattern_bits = 256;
  int           seed = 1;
  int           cycles;
  bit           sent [CHAINS][$];
  int           first_known [CHAINS];
  int           returned [CHAINS];
  int           mismatches [CHAINS];
  string        first_error [CHAINS];
  bit [31:0]    state [CHAINS];
  int           failed = 0;

  // Next bit of a chain's pattern, from a 32-bit Galois LFSR of its own
  function automatic bit next_bit(int chain);
    bit out = state[chain][0];
    state[chain] = {1'b0, state[chain][31:1]} ^ (out ? 32'h80200003 : 32'h0);
    return out;
  endfunction

  initial begin
    // Read the chains
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan flush: no length for chain %0d", chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), value));
      invert[chain] = value[0];
      state[chain] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain * 32'h00010001) ^ 32'h1;
      first_known[chain] = -1;
      if (length[chain] + pattern_bits > cycles) cycles = length[chain] + pattern_bits;
    end
    $display("scan flush: %0d chains, %0d shift cycles, %0d pattern bits after each chain fills", CHAINS, cycles, pattern_bits);

    // Shift: drive each scan_in after the falling edge and sample each scan_out before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (seen !== 1'bx && seen !== 1'bz && first_known[chain] < 0) first_known[chain] = cycle;

        // Before the chain fills, its output must still be unknown, since every flip-flop starts unknown
        if (cycle < length[chain]) begin
          if (seen !== 1'bx && mismatches[chain] == 0) begin
            first_error[chain] = $sformatf("output %b at cycle %0d, before the chain of %0d can fill", seen, cycle, length[chain]);
            mismatches[chain]++;
          end
        end else if (cycle - length[chain] < pattern_bits) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          if (seen === expected) begin
            returned[chain]++;
          end else begin
            if (mismatches[chain] == 0)
              first_error[chain] = $sformatf("output %b at cycle %0d, expected bit %0d of the pattern, %b",
                                             seen, cycle, cycle - length[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      if ((cycle + 1) % 500 == 0) $display("scan flush: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && returned[chain] == pattern_bits) begin
        $display("scan flush: chain %0d PASS, length %0d, %s, first known output at cycle %0d, %0d of %0d bits back",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", first_known[chain],
                 returned[chain], pattern_bits);
      end else begin
        $display("scan flush: chain %0d FAIL, length %0d, %0d of %0d bits back, first known output at cycle %0d, first error: %s",
                 chain, length[chain], returned[chain], pattern_bits, first_known[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end
endmodule
