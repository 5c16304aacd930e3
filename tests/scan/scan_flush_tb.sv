// Scan shift through all sixteen chains of the gate netlist at once
`timescale 1ns / 1ps
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int EXTRA_BITS = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         ce_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_first;
  logic         rpt_last;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;

  // shift mode with both resets released
  winchcombe dut (
    .clk(clk),
    .rst_n(1'b1),
    .ce_valid(1'b0),
    .ce_ready(ce_ready),
    .ce_data(160'd0),
    .ce_prb(9'd0),
    .ce_ant(2'd0),
    .ce_group(2'd0),
    .ce_exp(4'd0),
    .ce_first(1'b0),
    .ce_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .rpt_last(rpt_last),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(16'd0),
    .ring_in_first(1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int  length [CHAINS];
  bit  pattern [CHAINS][MAX_BITS];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  cycles;
  int  failed;

  // xorshift with a seed of its own for each chain
  function automatic int unsigned next_state(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    int unsigned state;
    int position;
    int value;
    bit expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "no +length%0d given", chain);
      length[chain] = value;
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_BITS)
        $fatal(1, "chain %0d length %0d is out of range", chain, length[chain]);
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int index = 0; index < length[chain] + EXTRA_BITS; index++) begin
        state = next_state(state);
        pattern[chain][index] = state[31];
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      if (2 * length[chain] + EXTRA_BITS > cycles)
        cycles = 2 * length[chain] + EXTRA_BITS;
    end

    fork
      begin
        #((cycles + 100) * 10ns);
        $fatal(1, "watchdog: shift did not finish");
      end
    join_none

    // Each step strobes scan_out before the next edge, as a tester does, so a
    // bit applied at step n is due at step n + length.
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = step - length[chain];
        if (position >= 0 && position < length[chain] + EXTRA_BITS) begin
          // every hop inverts, so an odd length returns the complement
          expected = pattern[chain][position] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = position;
            errors[chain]++;
          end
        end
        scan_in[chain] = (step < length[chain] + EXTRA_BITS) ? pattern[chain][step] : 1'b0;
      end
      #5ns;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5ns;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d length %4d %s PASS", chain, length[chain],
                 length[chain][0] ? "inverted" : "true    ");
      end else begin
        $display("chain %2d length %4d %s FAIL %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                 length[chain][0] ? "inverted" : "true    ", errors[chain], length[chain] + EXTRA_BITS,
                 first_error[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN FLUSH FAIL: %0d chains", failed);
    $display("SCAN FLUSH PASS after %0d shift cycles", cycles);
    $finish;
  end

endmodule
