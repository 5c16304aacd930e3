// Four-state check that no control output is unknown once both resets have been released
`timescale 1ns / 1ps
module xprop_tb;

  localparam int CLK_LOW_PS = 472;
  localparam int CLK_HIGH_PS = 471;
  localparam int RING_HALF_PS = 2000;
  localparam int RESET_CYCLES = 6;
  localparam int REPORT_CYCLES = 30000;
  localparam int CHECK_CYCLES = 400;
  localparam int BEATS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ce_valid = 1'b0;
  logic         ce_ready;
  logic [159:0] ce_data = '0;
  logic [8:0]   ce_prb = '0;
  logic [1:0]   ce_ant = '0;
  logic [1:0]   ce_group = '0;
  logic [3:0]   ce_exp = '0;
  logic         ce_first = 1'b0;
  logic         ce_last = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         rpt_first;
  logic         rpt_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  winchcombe dut (.*);

  // clocks
  initial begin
    forever begin
      #(CLK_LOW_PS * 1ps);
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #(310ps);
    forever begin
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
    end
  end

  // monitor
  logic [22:0] control;
  bit          checking = 1'b0;
  int          core_checks = 0;
  int          ring_checks = 0;
  int          unknown = 0;

  assign control = {ce_ready, rpt_valid, rpt_first, rpt_last, ring_in_ready, ring_out_valid, ring_out_first, scan_out};

  task automatic check_control(string clock_name);
    if (checking) begin
      if (clock_name == "clk")
        core_checks++;
      else
        ring_checks++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("%t %s: unknown control output: ce_ready %b rpt_valid %b rpt_first %b rpt_last %b",
                   $realtime, clock_name, ce_ready, rpt_valid, rpt_first, rpt_last,
                   " ring_in_ready %b ring_out_valid %b ring_out_first %b scan_out %b",
                   ring_in_ready, ring_out_valid, ring_out_first, scan_out);
      end
    end
  endtask

  // Outputs change only after rising edges, so both falling edges see them settled.
  always @(negedge clk) check_control("clk");
  always @(negedge ring_clk) check_control("ring_clk");

  // ring master, called just after a falling ring_clk edge
  task automatic ring_send(logic first, logic [15:0] word);
    ring_in_first = first;
    ring_in_data = word;
    ring_in_valid = 1'b1;
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  // ce_ source, called just after a falling clk edge
  task automatic send_beat(int index);
    ce_first = (index == 0);
    ce_last = (index == BEATS - 1);
    ce_group = 2'(index);
    ce_ant = 2'd0;
    ce_prb = 9'(index / 4);
    ce_exp = 4'(index % 3);
    for (int part = 0; part < 5; part++)
      ce_data[32 * part +: 32] = 32'h1357_9bdf * (index + 1) + 32'h0f0f_1234 * part;
    ce_valid = 1'b1;
    while (ce_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ce_valid = 1'b0;
  endtask

  int ring_words_out = 0;
  int report_words = 0;
  int reports = 0;

  always @(posedge ring_clk)
    if (checking && ring_out_valid === 1'b1 && ring_out_ready)
      ring_words_out++;

  always @(posedge clk)
    if (checking && rpt_valid === 1'b1 && rpt_ready) begin
      report_words++;
      if (rpt_last === 1'b1)
        reports++;
    end

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // both resets asserted from time zero with every input defined
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        // configuration write (the default value) and its commit
        @(negedge ring_clk);
        ring_send(1'b1, 16'h8001);
        ring_send(1'b0, 16'h0024);
        repeat (4) @(negedge ring_clk);
        ring_send(1'b1, 16'h8002);
        ring_send(1'b0, 16'h0001);
      end
      begin
        // two vectors of one occasion
        repeat (200) @(negedge clk);
        for (int index = 0; index < BEATS; index++)
          send_beat(index);
      end
    join
    for (int cycle = 0; cycle < REPORT_CYCLES && reports == 0; cycle++)
      @(negedge clk);
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;

    $display("checked %0d clk and %0d ring_clk cycles, ring words out %0d, report words %0d, unknown %0d",
             core_checks, ring_checks, ring_words_out, report_words, unknown);
    if (unknown != 0)
      $fatal(1, "XPROP FAIL: %0d samples with an unknown control output", unknown);
    if (ring_words_out != 4)
      $fatal(1, "XPROP FAIL: the ring write did not come back");
    if (reports != 1)
      $fatal(1, "XPROP FAIL: %0d reports where one was due", reports);
    $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(50us);
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
