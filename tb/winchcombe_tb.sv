// Self-checking top-level testbench of winchcombe, played from the reference model's cases
module winchcombe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam longint VECTOR_CYCLES_LIMIT = 134;
  localparam longint REPORT_CYCLES_LIMIT = 20000;
  localparam int RING_PERIOD_PS = 4000;
  localparam int RING_OFFSET_PS = 1370;
  localparam int RING_SAMPLE_LEAD_PS = 400;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RING_TIMEOUT_CYCLES = 400;
  localparam int POLL_LIMIT = 200;
  localparam longint STALL_LIMIT = 60000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CFG = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h04;
  localparam logic [15:0] ID_VALUE = 16'h5743;
  localparam logic [15:0] CFG_DEFAULT = 16'h0024;

  localparam int COMMAND_CFG = 0;
  localparam int COMMAND_BEAT = 1;
  localparam int COMMAND_IDLE = 2;
  localparam int COMMAND_WAIT_REPORT = 3;
  localparam int COMMAND_RESET_CORE = 4;
  localparam int COMMAND_RESET_RING = 5;
  localparam int COMMAND_END = 6;
  localparam int COMMAND_RESET_BOTH = 7;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ce_valid = 1'b0;
  logic ce_ready;
  logic [159:0] ce_data = '0;
  logic [8:0] ce_prb = '0;
  logic [1:0] ce_ant = '0;
  logic [1:0] ce_group = '0;
  logic [3:0] ce_exp = '0;
  logic ce_first = 1'b0;
  logic ce_last = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_first;
  logic rpt_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_in_first = 1'b0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_first;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  winchcombe dut (
    .clk(clk),
    .rst_n(rst_n),
    .ce_valid(ce_valid),
    .ce_ready(ce_ready),
    .ce_data(ce_data),
    .ce_prb(ce_prb),
    .ce_ant(ce_ant),
    .ce_group(ce_group),
    .ce_exp(ce_exp),
    .ce_first(ce_first),
    .ce_last(ce_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .rpt_last(rpt_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.943;
  int max_cycles = 300000;
  bit random_traffic = 1'b0;
  bit verbose = 1'b0;

  // clock phases in ps
  int clk_period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int sample_lead_ps;
  int reset_lead_ps;
  int ready_delay_ps;

  // Every port is sampled a little before each rising edge, where nothing changes, so a
  // transfer is judged from the values that the edge will see.
  event clk_sample;
  event ring_sample;
  longint edge_count = 0;
  longint ring_edge_count = 0;

  // error reporting
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, clk edge %0d, ring edge %0d)", message, test_name, edge_count, ring_edge_count);
    $error("%s", message);
    $finish;
  endfunction

  // random traffic, xorshift streams seeded from +seed
  int unsigned ce_random_state;
  int unsigned report_random_state;
  int unsigned ring_random_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // clocks
  task automatic drive_clk();
    forever begin
      #((clk_low_ps - sample_lead_ps) * 1ps);
      edge_count++;
      ->clk_sample;
      #(sample_lead_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  // The ring clock period is not a multiple of clk, so its phase against clk drifts.
  task automatic drive_ring_clk();
    #(RING_OFFSET_PS * 1ps);
    forever begin
      #((RING_PERIOD_PS / 2 - RING_SAMPLE_LEAD_PS) * 1ps);
      ring_edge_count++;
      ->ring_sample;
      #(RING_SAMPLE_LEAD_PS * 1ps);
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
    end
  endtask

  task automatic watchdog();
    repeat (max_cycles) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d clk cycles (test %s)", max_cycles, test_name);
    $fatal(1, "watchdog");
  endtask

  // case files
  typedef struct {
    int kind;
    int line;
    logic first;
    logic last;
    logic [1:0] group;
    logic [1:0] ant;
    logic [8:0] prb;
    logic [3:0] exponent;
    logic [159:0] data;
    longint count;
    int phase_ps;
    logic [15:0] cfg_value;
  } command_t;

  command_t commands[$];
  logic [63:0] expected_data[$];
  logic expected_first[$];
  logic expected_last[$];
  int report_start[$];
  int report_length[$];
  int report_truncated[$];

  string tokens[$];
  string parse_place;

  function automatic void split_line(string line);
    int start = -1;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'd32;
      bit blank = (character == 8'd32) || (character == 8'd9) || (character == 8'd10) || (character == 8'd13);
      if (blank && start >= 0) begin
        tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic longint decimal(int index, longint maximum);
    longint value = 0;
    string word;
    if (index >= tokens.size()) fail($sformatf("%s: missing field %0d", parse_place, index));
    word = tokens[index];
    if (word.len() == 0 || word.len() > 12) fail($sformatf("%s: bad number '%s'", parse_place, word));
    for (int i = 0; i < word.len(); i++) begin
      byte character = word.getc(i);
      if (character < "0" || character > "9") fail($sformatf("%s: bad number '%s'", parse_place, word));
      value = value * 10 + longint'(character) - 48;
    end
    if (value > maximum) fail($sformatf("%s: %0d is out of range", parse_place, value));
    return value;
  endfunction

  function automatic logic [159:0] hexadecimal(int index, int digits);
    logic [159:0] value = '0;
    string word;
    if (index >= tokens.size()) fail($sformatf("%s: missing field %0d", parse_place, index));
    word = tokens[index];
    if (word.len() != digits) fail($sformatf("%s: '%s' should have %0d hex digits", parse_place, word, digits));
    for (int i = 0; i < word.len(); i++) begin
      byte character = word.getc(i);
      logic [3:0] nibble;
      if (character >= "0" && character <= "9") nibble = 4'(character - 8'd48);
      else if (character >= "a" && character <= "f") nibble = 4'(character - 8'd87);
      else if (character >= "A" && character <= "F") nibble = 4'(character - 8'd55);
      else fail($sformatf("%s: bad hex digit in '%s'", parse_place, word));
      value = {value[155:0], nibble};
    end
    return value;
  endfunction

  function automatic void expect_fields(int count);
    if (tokens.size() != count) fail($sformatf("%s: expected %0d fields, found %0d", parse_place, count, tokens.size()));
  endfunction

  function automatic void load_stimulus(string path);
    int file;
    string line;
    int line_number = 0;
    bit ended = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      command_t command;
      line_number++;
      parse_place = $sformatf("%s line %0d", path, line_number);
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens[0].getc(0) == "#") continue;
      if (ended) fail($sformatf("%s: text after end", parse_place));
      command.line = line_number;
      if (tokens[0] == "cfg") begin
        expect_fields(5);
        command.kind = COMMAND_CFG;
        command.cfg_value = '0;
        command.cfg_value[1:0] = 2'(decimal(1, 3));
        command.cfg_value[5:2] = 4'(decimal(2, 15));
        command.cfg_value[7:6] = 2'(decimal(3, 3));
        command.cfg_value[12:8] = 5'(decimal(4, 31));
      end else if (tokens[0] == "beat") begin
        expect_fields(8);
        command.kind = COMMAND_BEAT;
        command.first = 1'(decimal(1, 1));
        command.last = 1'(decimal(2, 1));
        command.group = 2'(decimal(3, 3));
        command.ant = 2'(decimal(4, 3));
        command.prb = 9'(decimal(5, 511));
        command.exponent = 4'(decimal(6, 15));
        command.data = hexadecimal(7, 40);
      end else if (tokens[0] == "idle") begin
        expect_fields(2);
        command.kind = COMMAND_IDLE;
        command.count = decimal(1, 1000000);
      end else if (tokens[0] == "wait_report_beats") begin
        expect_fields(2);
        command.kind = COMMAND_WAIT_REPORT;
        command.count = decimal(1, 1000);
      end else if (tokens[0] == "reset_core") begin
        expect_fields(1);
        command.kind = COMMAND_RESET_CORE;
      end else if (tokens[0] == "reset_ring") begin
        expect_fields(1);
        command.kind = COMMAND_RESET_RING;
      end else if (tokens[0] == "reset_both") begin
        expect_fields(3);
        command.kind = COMMAND_RESET_BOTH;
        command.count = decimal(1, RING_PERIOD_PS);
        command.phase_ps = int'(decimal(2, RING_PERIOD_PS - 1));
        if (command.count < 1) fail($sformatf("%s: the overlap must be at least 1 ps", parse_place));
      end else if (tokens[0] == "end") begin
        expect_fields(1);
        command.kind = COMMAND_END;
        ended = 1'b1;
      end else begin
        fail($sformatf("%s: unknown command '%s'", parse_place, tokens[0]));
      end
      if (commands.size() == 0 && command.kind != COMMAND_CFG) fail($sformatf("%s: the first command must be cfg", parse_place));
      commands.push_back(command);
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no end line", path));
  endfunction

  function automatic void load_expected(string path);
    int file;
    string line;
    int line_number = 0;
    bit ended = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      int last_report;
      line_number++;
      parse_place = $sformatf("%s line %0d", path, line_number);
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens[0].getc(0) == "#") continue;
      if (ended) fail($sformatf("%s: text after end", parse_place));
      last_report = report_length.size() - 1;
      if (tokens[0] == "report") begin
        expect_fields(2);
        if (decimal(1, 100000) != longint'(report_length.size())) fail($sformatf("%s: reports must be numbered in order", parse_place));
        if (last_report >= 0 && report_length[last_report] == 0) fail($sformatf("%s: report %0d has no beats", parse_place, last_report));
        report_start.push_back(expected_data.size());
        report_length.push_back(0);
        report_truncated.push_back(-1);
      end else if (tokens[0] == "rpt") begin
        logic [159:0] value;
        expect_fields(4);
        if (last_report < 0) fail($sformatf("%s: beat before any report line", parse_place));
        if (report_truncated[last_report] >= 0) fail($sformatf("%s: beat after truncated", parse_place));
        expected_first.push_back(1'(decimal(1, 1)));
        expected_last.push_back(1'(decimal(2, 1)));
        value = hexadecimal(3, 16);
        expected_data.push_back(value[63:0]);
        report_length[last_report]++;
      end else if (tokens[0] == "truncated") begin
        expect_fields(2);
        if (last_report < 0) fail($sformatf("%s: truncated before any report", parse_place));
        report_truncated[last_report] = int'(decimal(1, longint'(report_length[last_report])));
      end else if (tokens[0] == "end") begin
        expect_fields(1);
        ended = 1'b1;
      end else begin
        fail($sformatf("%s: unknown line '%s'", parse_place, tokens[0]));
      end
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no end line", path));
    if (report_length.size() > 0 && report_length[report_length.size() - 1] == 0) fail($sformatf("%s: last report has no beats", path));
  endfunction

  // configuration the core works with, as committed over the ring
  logic [15:0] committed_cfg = CFG_DEFAULT;

  function automatic int subband_of(logic [8:0] prb);
    int offset = int'(committed_cfg[12:8]);
    int shift = int'(committed_cfg[7:6]);
    return (int'(prb) + offset) >> (2 + shift);
  endfunction

  function automatic int subband_count();
    int count = int'(committed_cfg[5:2]);
    if (count == 0) return 1;
    if (count > 9) return 9;
    return count;
  endfunction

  // report sink state
  int report_index = 0;
  int report_beat = 0;
  int report_beats_seen = 0;
  int report_limit = -1;
  longint last_activity_edge = 0;

  // occasion tracker, which follows the ingress rules at the ports
  bit checks_enabled = 1'b0;
  bit occasion_open = 1'b0;
  bit occasion_known = 1'b1;
  bit report_pending = 1'b0;
  longint close_edge = 0;
  int assembly_next = 0;
  logic [8:0] assembly_prb;
  logic [1:0] assembly_ant;
  int vector_subband[$];
  longint vector_edge[$];
  bit tracked_busy = 1'b0;
  longint busy_change_edge = 0;
  int closed_tail_vectors = 0;
  longint closed_tail_span = 0;

  // throughput figures of the last reported occasion
  longint figure_vector_cycles = -1;
  longint figure_report_cycles = -1;
  int figure_tail_vectors = 0;

  function automatic void assemble_vector();
    if (ce_group == 2'd0) begin
      assembly_next = 1;
      assembly_prb = ce_prb;
      assembly_ant = ce_ant;
    end else if (assembly_next == int'(ce_group) && ce_prb == assembly_prb && ce_ant == assembly_ant) begin
      if (ce_group == 2'd3) begin
        int subband = subband_of(ce_prb);
        if (subband < subband_count()) begin
          vector_subband.push_back(subband);
          vector_edge.push_back(edge_count);
        end
        assembly_next = 0;
      end else begin
        assembly_next++;
      end
    end else begin
      assembly_next = 0;
    end
  endfunction

  function automatic void close_occasion();
    int count = vector_subband.size();
    occasion_open = 1'b0;
    report_pending = occasion_known;
    close_edge = edge_count;
    closed_tail_vectors = 0;
    closed_tail_span = 0;
    if (count > 0) begin
      closed_tail_vectors = 1;
      while (closed_tail_vectors < count && vector_subband[count - 1 - closed_tail_vectors] == vector_subband[count - 1])
        closed_tail_vectors++;
      closed_tail_span = vector_edge[count - 1] - vector_edge[count - closed_tail_vectors];
    end
  endfunction

  function automatic void take_ce_beat();
    if (verbose)
      $display("clk edge %0d: beat first %b last %b group %0d ant %0d prb %0d exp %0d",
               edge_count, ce_first, ce_last, ce_group, ce_ant, ce_prb, ce_exp);
    last_activity_edge = edge_count;
    if (ce_last) report_beats_seen = 0;
    if (ce_first && ce_group == 2'd0) begin
      occasion_open = 1'b1;
      occasion_known = 1'b1;
      vector_subband.delete();
      vector_edge.delete();
      assembly_next = 0;
      assemble_vector();
      if (ce_last) close_occasion();
    end else if (ce_first) begin
      // A misplaced ce_first discards its beat, so whether its ce_last ends anything is left open.
      if (ce_last) occasion_known = 1'b0;
    end else if (occasion_open) begin
      assemble_vector();
      if (ce_last) close_occasion();
    end
  endfunction

  function automatic void take_report_beat();
    int index;
    if (verbose) $display("clk edge %0d: report beat first %b last %b data %h", edge_count, rpt_first, rpt_last, rpt_data);
    last_activity_edge = edge_count;
    report_beats_seen++;
    if (report_index >= report_length.size())
      fail($sformatf("unexpected report beat %h (first %b last %b) after %0d expected reports",
                     rpt_data, rpt_first, rpt_last, report_length.size()));
    if (report_truncated[report_index] >= 0 && report_beat >= report_truncated[report_index])
      fail($sformatf("report %0d: beat %0d arrived, but only %0d are expected before the core reset",
                     report_index, report_beat, report_truncated[report_index]));
    index = report_start[report_index] + report_beat;
    if (rpt_data != expected_data[index] || rpt_first != expected_first[index] || rpt_last != expected_last[index])
      fail($sformatf("report %0d beat %0d: got first %b last %b data %h, expected first %b last %b data %h",
                     report_index, report_beat, rpt_first, rpt_last, rpt_data,
                     expected_first[index], expected_last[index], expected_data[index]));
    report_beat++;
    if (report_beat == report_length[report_index]) begin
      report_index++;
      report_beat = 0;
    end
    if (rpt_last) begin
      if (report_pending) begin
        figure_report_cycles = edge_count - close_edge;
        figure_tail_vectors = closed_tail_vectors;
        if (closed_tail_vectors >= 2)
          figure_vector_cycles = (closed_tail_span + longint'(closed_tail_vectors - 2)) / longint'(closed_tail_vectors - 1);
        else
          figure_vector_cycles = -1;
      end
      report_pending = 1'b0;
    end
  endfunction

  // A core reset drops the report in progress, which expected.txt marks as truncated.
  function automatic void note_core_reset();
    if (report_index < report_length.size()) begin
      int cut = report_truncated[report_index];
      if (cut >= 0 && report_beat == cut && (cut > 0 || report_pending)) begin
        report_index++;
        report_beat = 0;
      end else if (report_beat > 0) begin
        fail($sformatf("core reset cut report %0d after %0d beats, expected.txt has %0d before the reset",
                       report_index, report_beat, cut >= 0 ? cut : report_length[report_index]));
      end
    end
    report_beats_seen = 0;
    occasion_open = 1'b0;
    occasion_known = 1'b1;
    report_pending = 1'b0;
    assembly_next = 0;
    last_activity_edge = edge_count;
  endfunction

  // core port checks, beat and report transfers
  task automatic watch_core();
    bit report_waiting = 1'b0;
    logic [65:0] report_held = '0;
    forever begin
      @(clk_sample);
      if (checks_enabled) begin
        if (!rst_n && ce_ready) fail("ce_ready is high while rst_n is low");
        if (!rst_n && rpt_valid) fail("rpt_valid is high while rst_n is low");

        // report beat held until rpt_ready
        if (report_waiting && rst_n) begin
          if (!rpt_valid) fail("rpt_valid fell before rpt_ready took the beat");
          if ({rpt_first, rpt_last, rpt_data} != report_held) fail("report beat changed while waiting for rpt_ready");
        end
        report_waiting = rst_n && rpt_valid && !rpt_ready;
        report_held = {rpt_first, rpt_last, rpt_data};

        // no beat between an occasion's last beat and its report's last beat
        if (rst_n && report_pending && ce_ready)
          fail($sformatf("ce_ready is high after the occasion ended at clk edge %0d and before its report ended", close_edge));

        if (rst_n && ce_valid && ce_ready) take_ce_beat();
        if (rst_n && rpt_valid && rpt_ready) take_report_beat();
        if ((occasion_open || report_pending || !occasion_known) != tracked_busy) begin
          tracked_busy = occasion_open || report_pending || !occasion_known;
          busy_change_edge = edge_count;
        end
      end
    end
  endtask

  task automatic drive_report_ready();
    forever begin
      @(negedge clk);
      #(ready_delay_ps * 1ps);
      rpt_ready = (report_limit < 0 || report_beats_seen < report_limit) &&
                  (!random_traffic || next_random(report_random_state) % 8 < 5);
    end
  endtask

  // ring ports
  bit ring_checks_enabled = 1'b0;
  bit ring_out_random = 1'b0;
  logic [15:0] ring_received_data[$];
  logic ring_received_first[$];

  task automatic watch_ring();
    bit ring_waiting = 1'b0;
    logic [16:0] ring_held = '0;
    forever begin
      @(ring_sample);
      if (ring_checks_enabled) begin
        if (!ring_rst_n && ring_in_ready) fail("ring_in_ready is high while ring_rst_n is low");
        if (!ring_rst_n && ring_out_valid) fail("ring_out_valid is high while ring_rst_n is low");
        if (ring_waiting && ring_rst_n) begin
          if (!ring_out_valid) fail("ring_out_valid fell before ring_out_ready took the word");
          if ({ring_out_first, ring_out_data} != ring_held) fail("ring_out word changed while waiting for ring_out_ready");
        end
        ring_waiting = ring_rst_n && ring_out_valid && !ring_out_ready;
        ring_held = {ring_out_first, ring_out_data};
        if (ring_rst_n && ring_out_valid && ring_out_ready) begin
          ring_received_first.push_back(ring_out_first);
          ring_received_data.push_back(ring_out_data);
        end
      end
    end
  endtask

  task automatic drive_ring_ready();
    forever begin
      @(negedge ring_clk);
      ring_out_ready = !ring_out_random || next_random(ring_random_state) % 4 != 0;
    end
  endtask

  // ring master, started just after a falling ring_clk edge
  task automatic ring_send_word(logic first, logic [15:0] word);
    ring_in_first = first;
    ring_in_data = word;
    ring_in_valid = 1'b1;
    forever begin
      @(ring_sample);
      if (ring_in_ready) break;
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
  endtask

  task automatic ring_receive(output logic first, output logic [15:0] word);
    int waited = 0;
    while (ring_received_data.size() == 0) begin
      if (waited == RING_TIMEOUT_CYCLES) fail("no word came back on ring_out");
      @(negedge ring_clk);
      waited++;
    end
    first = ring_received_first.pop_front();
    word = ring_received_data.pop_front();
  endtask

  function automatic logic [15:0] ring_header(logic write, logic done, logic [5:0] hop, logic [7:0] address);
    return {write, done, hop, address};
  endfunction

  task automatic ring_collect(output logic [15:0] header_back, output logic [15:0] word_back);
    logic first_back;
    ring_receive(first_back, header_back);
    if (!first_back) fail($sformatf("ring_out word %h came where a header was due", header_back));
    ring_receive(first_back, word_back);
    if (first_back) fail($sformatf("ring_out header %h came where a data word was due", word_back));
  endtask

  task automatic ring_exchange(logic [15:0] header, logic [15:0] word, output logic [15:0] header_back, output logic [15:0] word_back);
    @(negedge ring_clk);
    if (ring_received_data.size() != 0) fail($sformatf("unexpected word %h on ring_out", ring_received_data[0]));
    ring_send_word(1'b1, header);
    ring_send_word(1'b0, word);
    ring_in_valid = 1'b0;
    ring_collect(header_back, word_back);
  endtask

  function automatic void check_header(logic [15:0] header_back, logic [15:0] header_expected);
    if (header_back != header_expected)
      fail($sformatf("ring header came back as %h, expected %h", header_back, header_expected));
  endfunction

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_back;
    ring_exchange(ring_header(1'b0, 1'b0, 6'd0, address), 16'hC35A ^ {8'h00, address}, header_back, value);
    check_header(header_back, ring_header(1'b0, 1'b1, 6'd0, address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] header_back;
    logic [15:0] value_back;
    ring_exchange(ring_header(1'b1, 1'b0, 6'd0, address), value, header_back, value_back);
    check_header(header_back, ring_header(1'b1, 1'b1, 6'd0, address));
    if (value_back != value) fail($sformatf("write data %h came back as %h", value, value_back));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] mask, logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) != expected)
      fail($sformatf("register %h read %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // STATUS bit 0 is judged only when the core has been steadily busy or idle around the read,
  // since the bit reaches the ring through a synchronizer.
  task automatic check_status_busy();
    logic [15:0] value;
    longint start_edge = edge_count;
    longint change_edge = busy_change_edge;
    bit busy = tracked_busy;
    ring_read(ADDRESS_STATUS, value);
    if (verbose)
      $display("clk edge %0d: STATUS %h, core %s since clk edge %0d, changed during the read %b", edge_count, value,
               busy ? "busy" : "idle", change_edge, busy_change_edge != change_edge);
    if (occasion_known && busy_change_edge == change_edge && start_edge - change_edge > 40 && value[0] != busy)
      fail($sformatf("STATUS busy read %b while the core has been %s since clk edge %0d",
                     value[0], busy ? "busy" : "idle", change_edge));
  endtask

  task automatic wait_core_loaded();
    logic [15:0] value;
    for (int poll = 0; ; poll++) begin
      if (poll == POLL_LIMIT) fail("COMMIT never showed the configuration loaded with no transfer pending");
      ring_read(ADDRESS_COMMIT, value);
      if (value[1:0] == 2'b10) break;
    end
  endtask

  // asserted a quarter period before a rising ring_clk edge, released on a falling one
  task automatic pulse_ring_reset();
    #((RING_PERIOD_PS / 4) * 1ps);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // ce_ source, run just after a falling clk edge
  task automatic send_beat(command_t command);
    if (random_traffic && next_random(ce_random_state) % 4 == 0) begin
      ce_valid = 1'b0;
      repeat (1 + next_random(ce_random_state) % 8) @(negedge clk);
    end
    ce_first = command.first;
    ce_last = command.last;
    ce_group = command.group;
    ce_ant = command.ant;
    ce_prb = command.prb;
    ce_exp = command.exponent;
    ce_data = command.data;
    ce_valid = 1'b1;
    forever begin
      @(clk_sample);
      if (ce_ready) break;
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_stalled(string what);
    if (edge_count - last_activity_edge > STALL_LIMIT)
      fail($sformatf("nothing moved for %0d cycles while waiting for %s", STALL_LIMIT, what));
  endtask

  task automatic configure(logic [15:0] value);
    check_status_busy();
    ring_write(ADDRESS_CFG, value);
    ring_write(ADDRESS_COMMIT, 16'h0001);
    wait_core_loaded();
    committed_cfg = value;
    @(negedge clk);
  endtask

  // The core in reset has lost its configuration, so the ring side must start sending it again
  // and the transfer stays pending until the reset ends.
  task automatic wait_resend_pending();
    logic [15:0] value;
    for (int poll = 0; ; poll++) begin
      if (poll == 8) fail($sformatf("COMMIT read %h during a core reset, expected transfer pending and not loaded", value));
      ring_read(ADDRESS_COMMIT, value);
      if (value[1:0] == 2'b01) break;
    end
  endtask

  // core reset while a beat is offered and a report may be waiting
  int core_reset_count = 0;

  task automatic reset_core_in_traffic();
    logic [15:0] scratch = 16'h3C00 + 16'(core_reset_count);
    core_reset_count++;
    report_limit = -1;

    // A beat without ce_first is offered before, during and right after the reset. The ingress
    // must refuse it in the reset edge and discard it once running, so it never shows in a report.
    ce_first = 1'b0;
    ce_last = 1'b0;
    ce_group = 2'd0;
    ce_ant = 2'd0;
    ce_prb = 9'd0;
    ce_exp = 4'd0;
    ce_data = {8{10'h1A5, 10'h25A}};
    ce_valid = 1'b1;
    #((clk_low_ps - reset_lead_ps) * 1ps);
    rst_n = 1'b0;
    if (verbose) $display("clk edge %0d: core reset asserted", edge_count + 1);
    note_core_reset();

    // the ring keeps working meanwhile
    fork
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      begin
        ring_write(ADDRESS_SCRATCH, scratch);
        ring_expect(ADDRESS_SCRATCH, 16'hFFFF, scratch);
        wait_resend_pending();
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    if (verbose) $display("clk edge %0d: first edge after the core reset", edge_count + 1);

    fork
      begin
        forever begin
          @(clk_sample);
          if (ce_ready) break;
          @(negedge clk);
        end
        @(negedge clk);
        ce_valid = 1'b0;
      end
      wait_core_loaded();
    join
    @(negedge clk);
  endtask

  // ring reset in mid-packet while the core goes on with the occasion
  bit ring_thread_busy = 1'b0;

  task automatic reset_ring_in_traffic();
    logic [15:0] header_back;
    logic [15:0] word_back;
    @(negedge ring_clk);
    if (ring_received_data.size() != 0) fail($sformatf("unexpected word %h on ring_out", ring_received_data[0]));
    ring_send_word(1'b1, ring_header(1'b1, 1'b0, 6'd0, ADDRESS_SCRATCH));
    ring_in_first = 1'b0;
    ring_in_data = 16'h5A5A;
    pulse_ring_reset();

    // first ring cycle after the reset: a new packet, the cut one is gone
    ring_send_word(1'b1, ring_header(1'b0, 1'b0, 6'd0, ADDRESS_CFG));
    ring_send_word(1'b0, 16'h0F0F);
    ring_in_valid = 1'b0;
    ring_collect(header_back, word_back);
    check_header(header_back, ring_header(1'b0, 1'b1, 6'd0, ADDRESS_CFG));
    if (word_back != CFG_DEFAULT) fail($sformatf("CFG read %h after a ring reset, expected %h", word_back, CFG_DEFAULT));
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h0000);
    wait_core_loaded();
    check_status_busy();
    ring_thread_busy = 1'b0;
  endtask

  // Both resets, overlapping by overlap_ps. rst_n stays low until COMMIT shows the ring side sending
  // the configuration again, and after phase_ps more ring_rst_n falls overlap_ps before rst_n rises.
  // ring_rst_n rises 8 ns after rst_n. Nothing may be sent again: COMMIT must read 0 once the ring
  // has had 20 cycles, and the next occasion must use the default configuration (expected.txt).
  task automatic reset_both_overlapping(int overlap_ps, int phase_ps);
    ce_valid = 1'b0;
    report_limit = -1;
    @(negedge clk);
    #((clk_low_ps - reset_lead_ps) * 1ps);
    rst_n = 1'b0;
    if (verbose) $display("clk edge %0d: core reset asserted", edge_count + 1);
    note_core_reset();
    wait_resend_pending();
    #(phase_ps * 1ps);
    ring_rst_n = 1'b0;
    #(overlap_ps * 1ps);
    rst_n = 1'b1;
    if (verbose) $display("clk edge %0d: core reset released %0d ps after the ring reset fell", edge_count + 1, overlap_ps);
    #(8000 * 1ps);
    ring_rst_n = 1'b1;
    committed_cfg = CFG_DEFAULT;
    repeat (20) @(negedge ring_clk);
    ring_expect(ADDRESS_COMMIT, 16'h0003, 16'h0000);
    ring_expect(ADDRESS_CFG, 16'hFFFF, CFG_DEFAULT);
    @(negedge clk);
  endtask

  task automatic wait_ring_thread();
    while (ring_thread_busy) @(negedge clk);
  endtask

  task automatic finish_case();
    wait_ring_thread();
    ce_valid = 1'b0;
    report_limit = -1;
    while (report_index < report_length.size() || (report_pending && occasion_known)) begin
      @(negedge clk);
      if (report_index < report_length.size())
        wait_stalled($sformatf("report %0d beat %0d", report_index, report_beat));
      else if (edge_count - close_edge > STALL_LIMIT)
        fail($sformatf("the occasion that ended at clk edge %0d got no report, and expected.txt has none", close_edge));
    end
    repeat (256) @(negedge clk);
    check_status_busy();
    ring_expect(ADDRESS_COMMIT, 16'h0003, 16'h0002);

    if (test_name == "workload") begin
      if (figure_report_cycles < 0) fail("no reported occasion to measure");
      if (figure_tail_vectors < 2) fail("the workload occasion does not end on same-subband vectors");
      $display("FIGURE vector_cycles %0d", figure_vector_cycles);
      $display("FIGURE report_cycles %0d", figure_report_cycles);
      $display("same-subband tail of %0d vectors", figure_tail_vectors);
      if (figure_vector_cycles > VECTOR_CYCLES_LIMIT)
        fail($sformatf("vector_cycles %0d is above %0d", figure_vector_cycles, VECTOR_CYCLES_LIMIT));
      if (figure_report_cycles > REPORT_CYCLES_LIMIT)
        fail($sformatf("report_cycles %0d is above %0d", figure_report_cycles, REPORT_CYCLES_LIMIT));
    end
  endtask

  task automatic play_case();
    foreach (commands[i]) begin
      command_t command = commands[i];
      if (command.kind != COMMAND_BEAT) ce_valid = 1'b0;
      if (command.kind != COMMAND_WAIT_REPORT && command.kind != COMMAND_RESET_CORE) report_limit = -1;
      case (command.kind)
        COMMAND_CFG: begin
          wait_ring_thread();
          configure(command.cfg_value);
        end
        COMMAND_BEAT: send_beat(command);
        COMMAND_IDLE: repeat (int'(command.count)) @(negedge clk);
        COMMAND_WAIT_REPORT: begin
          report_limit = int'(command.count);
          while (report_beats_seen < report_limit) begin
            @(negedge clk);
            wait_stalled($sformatf("%0d report beats (stimulus line %0d)", report_limit, command.line));
          end
        end
        COMMAND_RESET_CORE: begin
          wait_ring_thread();
          reset_core_in_traffic();
        end
        COMMAND_RESET_BOTH: begin
          wait_ring_thread();
          reset_both_overlapping(int'(command.count), command.phase_ps);
        end
        COMMAND_RESET_RING: begin
          wait_ring_thread();
          ring_thread_busy = 1'b1;
          fork
            reset_ring_in_traffic();
          join_none
        end
        default: finish_case();
      endcase
    end
  endtask

  // register ring on its own
  task automatic run_ring_test();
    logic [15:0] header_back;
    logic [15:0] word_back;
    logic [15:0] value;

    // values after reset
    ring_expect(ADDRESS_ID, 16'hFFFF, ID_VALUE);
    ring_expect(ADDRESS_CFG, 16'hFFFF, CFG_DEFAULT);
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h0000);
    ring_expect(ADDRESS_COMMIT, 16'h0003, 16'h0000);
    ring_expect(ADDRESS_STATUS, 16'h0003, 16'h0000);
    ring_expect(8'h05, 16'hFFFF, 16'h0000);
    ring_expect(8'h80, 16'hFFFF, 16'h0000);
    ring_expect(8'hFF, 16'hFFFF, 16'h0000);

    // SCRATCH holds every bit
    for (int i = 0; i < 16; i++) begin
      ring_write(ADDRESS_SCRATCH, 16'h0001 << i);
      ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h0001 << i);
    end
    ring_write(ADDRESS_SCRATCH, 16'hA55A);
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'hA55A);

    // CFG keeps bits 12:0 and reads 0 above
    ring_write(ADDRESS_CFG, 16'hFFFF);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h1FFF);
    ring_write(ADDRESS_CFG, 16'h1234);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h1234);
    ring_write(ADDRESS_CFG, 16'hE0C1);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h00C1);
    ring_write(ADDRESS_CFG, 16'h0AAA);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h0AAA);
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'hA55A);

    // writes to read-only and unknown addresses are ignored
    ring_write(ADDRESS_ID, 16'h0000);
    ring_expect(ADDRESS_ID, 16'hFFFF, ID_VALUE);
    ring_write(ADDRESS_STATUS, 16'hFFFF);
    ring_expect(ADDRESS_STATUS, 16'h0003, 16'h0000);
    ring_write(8'h7F, 16'h1234);
    ring_expect(8'h7F, 16'hFFFF, 16'h0000);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h0AAA);
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'hA55A);

    // packets for other nodes pass unclaimed
    ring_write(ADDRESS_SCRATCH, 16'h1111);
    ring_exchange(ring_header(1'b0, 1'b0, 6'd1, ADDRESS_SCRATCH), 16'h2222, header_back, word_back);
    check_header(header_back, ring_header(1'b0, 1'b0, 6'd0, ADDRESS_SCRATCH));
    if (word_back != 16'h2222) fail($sformatf("unclaimed read data came back as %h", word_back));
    ring_exchange(ring_header(1'b1, 1'b0, 6'd1, ADDRESS_SCRATCH), 16'h3333, header_back, word_back);
    check_header(header_back, ring_header(1'b1, 1'b0, 6'd0, ADDRESS_SCRATCH));
    if (word_back != 16'h3333) fail($sformatf("unclaimed write data came back as %h", word_back));
    ring_exchange(ring_header(1'b1, 1'b0, 6'd63, ADDRESS_CFG), 16'h4444, header_back, word_back);
    check_header(header_back, ring_header(1'b1, 1'b0, 6'd62, ADDRESS_CFG));
    if (word_back != 16'h4444) fail($sformatf("unclaimed write data came back as %h", word_back));
    ring_exchange(ring_header(1'b1, 1'b1, 6'd0, ADDRESS_SCRATCH), 16'h5555, header_back, word_back);
    check_header(header_back, ring_header(1'b1, 1'b1, 6'd0, ADDRESS_SCRATCH));
    if (word_back != 16'h5555) fail($sformatf("done write data came back as %h", word_back));
    ring_exchange(ring_header(1'b0, 1'b1, 6'd5, ADDRESS_ID), 16'h6666, header_back, word_back);
    check_header(header_back, ring_header(1'b0, 1'b1, 6'd5, ADDRESS_ID));
    if (word_back != 16'h6666) fail($sformatf("done read data came back as %h", word_back));
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h1111);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h0AAA);

    // a second header replaces the one held
    @(negedge ring_clk);
    ring_send_word(1'b1, ring_header(1'b1, 1'b0, 6'd0, ADDRESS_SCRATCH));
    ring_send_word(1'b1, ring_header(1'b0, 1'b0, 6'd0, ADDRESS_ID));
    ring_send_word(1'b0, 16'h7777);
    ring_in_valid = 1'b0;
    ring_collect(header_back, word_back);
    check_header(header_back, ring_header(1'b0, 1'b1, 6'd0, ADDRESS_ID));
    if (word_back != ID_VALUE) fail($sformatf("ID read %h after a replaced header", word_back));
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h1111);

    // transfer to the core
    ring_write(ADDRESS_CFG, 16'h0125);
    ring_write(ADDRESS_COMMIT, 16'h0000);
    wait_core_loaded();
    ring_expect(ADDRESS_STATUS, 16'h0003, 16'h0002);
    ring_expect(ADDRESS_CFG, 16'hFFFF, 16'h0125);

    // ring_out backpressure
    ring_out_random = 1'b1;
    for (int i = 0; i < 12; i++) begin
      value = 16'(next_random(ring_random_state));
      ring_write(ADDRESS_SCRATCH, value);
      ring_expect(ADDRESS_SCRATCH, 16'hFFFF, value);
    end
    ring_out_random = 1'b0;

    // A ring reset cuts a write between its words. The data word, still offered when the
    // reset ends, has no header and must be dropped.
    ring_write(ADDRESS_SCRATCH, 16'hBEEF);
    @(negedge ring_clk);
    ring_send_word(1'b1, ring_header(1'b1, 1'b0, 6'd0, ADDRESS_SCRATCH));
    ring_in_first = 1'b0;
    ring_in_data = 16'h7777;
    pulse_ring_reset();
    ring_send_word(1'b0, 16'h7777);
    ring_in_valid = 1'b0;
    repeat (16) @(negedge ring_clk);
    if (ring_received_data.size() != 0) fail($sformatf("word %h came out for a data word without header", ring_received_data[0]));
    ring_expect(ADDRESS_SCRATCH, 16'hFFFF, 16'h0000);
    ring_expect(ADDRESS_CFG, 16'hFFFF, CFG_DEFAULT);
    ring_expect(ADDRESS_ID, 16'hFFFF, ID_VALUE);
    wait_core_loaded();
    @(negedge clk);
  endtask

  task automatic apply_resets();
    #((clk_period_ps / 4) * 1ps);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_enabled = 1'b1;
    ring_checks_enabled = 1'b1;
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
  endtask

  initial begin : main
    automatic string known_tests[$] = '{"workload", "layout82", "layout161", "exponents", "partners", "gap",
                                        "backpressure", "reset_core", "reset_ring", "ring", "malformed", "empty"};
    automatic bit known = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    foreach (known_tests[i]) if (known_tests[i] == test_name) known = 1'b1;
    if (!known) fail($sformatf("unknown test '%s'", test_name));
    random_traffic = (test_name == "backpressure");
    verbose = $test$plusargs("verbose");

    clk_period_ps = int'(period_ns * 1000.0);
    if (clk_period_ps < 20) fail($sformatf("period_ns %f is too short", period_ns));
    clk_high_ps = (clk_period_ps + 1) / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    sample_lead_ps = clk_period_ps / 10;
    reset_lead_ps = clk_period_ps / 4;
    ready_delay_ps = clk_period_ps / 8;

    ce_random_state = seed * 32'h9E3779B1 + 32'h1;
    report_random_state = seed * 32'h85EBCA77 + 32'h2;
    ring_random_state = seed * 32'hC2B2AE3D + 32'h3;

    if (test_name != "ring") begin
      load_stimulus({"tests/cases/", case_name, "/stimulus.txt"});
      load_expected({"tests/cases/", case_name, "/expected.txt"});
      $display("case %s: %0d commands, %0d reports", case_name, commands.size(), report_length.size());
    end

    fork
      drive_clk();
      drive_ring_clk();
      watch_core();
      watch_ring();
      drive_report_ready();
      drive_ring_ready();
      watchdog();
    join_none

    apply_resets();
    if (test_name == "ring") run_ring_test();
    else play_case();

    $display("test %s done at clk edge %0d", test_name, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
