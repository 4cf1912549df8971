// ------------------------------------------------------------------
// pxi_interface_tb.sv    Directed checks of the documented port edges
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pxi_interface_tb;

  // ----------------------------------------------------------------
  // Addresses and values
  // ----------------------------------------------------------------

  localparam logic [15:0] ID_ADDRESS           = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS         = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS       = 16'h0008;
  localparam logic [15:0] PHASE_DELAY_ADDRESS  = 16'h000C;
  localparam logic [15:0] WINDOW_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] PIXEL_COUNT_ADDRESS  = 16'h0014;
  localparam logic [15:0] FRAME_LENGTH_ADDRESS = 16'h0018;
  localparam logic [15:0] PERIOD_ADDRESS       = 16'h001C;
  localparam logic [15:0] DROPPED_ADDRESS      = 16'h0020;
  localparam logic [15:0] OFFSET_ADDRESS       = 16'h0030;
  localparam logic [15:0] WINDOW_TABLE         = 16'h4000;
  localparam logic [15:0] MAP_TABLE            = 16'h5000;
  localparam logic [15:0] COEFFICIENTS         = 16'h6000;

  localparam logic [31:0] ID_VALUE       = 32'h50584931;
  localparam logic [31:0] PERIOD_CEILING = 32'h01FFFFFE;
  localparam int          COUNTER_LIMIT  = (1 << 24) - 1;

  // Windows of two samples with a reciprocal of 4096 store the plain sum,
  // (A x 4096 + 2048) >> 12 = A, and a lone tap 0 of 16384 passes it on,
  // (16384 x + 8192) >> 14 = x. Every pixel word is then the pair's
  // sample 0 + sample 1 - 2 x offset, clamped at 0.
  localparam logic [31:0] WINDOW_ENTRY = 32'h1000_0002;
  localparam logic [31:0] SINGLE_TAP   = 32'h0000_4000;

  localparam int SYNC_HIGH     = 16;
  localparam int AXI_TIMEOUT   = 64;
  localparam int LINE_CAPACITY = 512;
  localparam int WORD_CAPACITY = 1 << 18;
  localparam int LINE_WORDS    = 4096;
  localparam int TABLE_WORDS   = 2176;
  localparam int DROP_PERIOD   = 3000;
  localparam int DROP_PERIODS  = 6;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic [11:0] adc_sample0 [4];
  logic [11:0] adc_sample1 [4];
  logic        line_sync = 1'b0;
  logic        line_dir = 1'b0;
  wire  [15:0] pix_data;
  wire         pix_valid;
  wire         pix_sof;
  wire         pix_eol;
  logic        pix_ready = 1'b1;
  wire         s_axi_aclk;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [11:0] scan_out;

  pxi_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .adc0_sample0  (adc_sample0[0]),
    .adc0_sample1  (adc_sample1[0]),
    .adc0_valid    (1'b1),
    .adc1_sample0  (adc_sample0[1]),
    .adc1_sample1  (adc_sample1[1]),
    .adc1_valid    (1'b1),
    .adc2_sample0  (adc_sample0[2]),
    .adc2_sample1  (adc_sample1[2]),
    .adc2_valid    (1'b1),
    .adc3_sample0  (adc_sample0[3]),
    .adc3_sample1  (adc_sample1[3]),
    .adc3_valid    (1'b1),
    .line_sync     (line_sync),
    .line_dir      (line_dir),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_ready     (pix_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Rising edge n of clk is at 10n - 5 ns
  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  string test_name;
  string statement = "setup";
  int    errors = 0;
  int    statement_errors = 0;
  int    statements_passed = 0;
  int    statements_failed = 0;

  task automatic miss(input string text);
    errors++;
    statement_errors++;
    $display("MISS %s: %s (edge %0d)", statement, text, edge_count);
  endtask

  task automatic note(input string text);
    $display("NOTE %s: %s", statement, text);
  endtask

  // Icarus pads a ?: of two string literals to the longer one
  function automatic string choose(input logic flag, input string yes, input string no);
    if (flag) return yes;
    return no;
  endfunction

  task automatic begin_statement(input string name);
    statement = name;
    statement_errors = 0;
  endtask

  task automatic end_statement(input string figures);
    if (statement_errors == 0) begin
      statements_passed++;
      $display("RESULT %s PASS %s", statement, figures);
    end else begin
      statements_failed++;
      $display("RESULT %s FAIL %s, %0d misses", statement, figures, statement_errors);
    end
  endtask

  task automatic finish_test();
    $display("SUMMARY %s: %0d statements passed, %0d failed, %0d misses, %0d edges", test_name,
             statements_passed, statements_failed, errors, edge_count);
    $display("END %s errors %0d", test_name, errors);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Slave outputs ahead of each edge
  // ----------------------------------------------------------------

  logic        sampled_awready;
  logic        sampled_wready;
  logic        sampled_bvalid;
  logic [1:0]  sampled_bresp;
  logic        sampled_arready;
  logic        sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;
  int          bvalid_rise = -1;
  logic        bvalid_before = 1'b0;

  // A value seen at the falling edge after edge e is the one that
  // edge e + 1 takes, and a rise seen there was made by edge e.
  always @(negedge clk) begin
    sampled_awready = s_axi_awready;
    sampled_wready  = s_axi_wready;
    sampled_bvalid  = s_axi_bvalid;
    sampled_bresp   = s_axi_bresp;
    sampled_arready = s_axi_arready;
    sampled_rvalid  = s_axi_rvalid;
    sampled_rdata   = s_axi_rdata;
    sampled_rresp   = s_axi_rresp;
    if (s_axi_bvalid === 1'b1 && !bvalid_before) bvalid_rise = edge_count;
    bvalid_before = s_axi_bvalid === 1'b1;
  end

  function automatic logic [4:0] slave_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  endfunction

  // ----------------------------------------------------------------
  // Forwarded clock
  // ----------------------------------------------------------------

  logic aclk_checks = 1'b0;
  logic clock_log = 1'b0;
  int   last_cfg_edge = -1;
  int   aclk_rise_edge = 0;
  real  aclk_rise_time = 0.0;
  int   aclk_rises [$];

  always @(posedge s_axi_aclk) begin
    aclk_rise_edge = int'(($realtime + 5.0) / 10.0);
    aclk_rise_time = $realtime;
    if (aclk_checks) begin
      if (clk !== 1'b1 || $realtime - (10.0 * aclk_rise_edge - 5.0) > 0.001
          || $realtime - (10.0 * aclk_rise_edge - 5.0) < -0.001) begin
        miss($sformatf("s_axi_aclk rose at %.3f ns, not on a rising edge of clk", $realtime));
      end
    end
    last_cfg_edge = aclk_rise_edge;
    if (clock_log) aclk_rises.push_back(aclk_rise_edge);
  end

  always @(negedge s_axi_aclk) begin
    if (aclk_checks && ($realtime - aclk_rise_time > 5.001 || $realtime - aclk_rise_time < 4.999)) begin
      miss($sformatf("s_axi_aclk high for %.3f ns from edge %0d", $realtime - aclk_rise_time,
                     aclk_rise_edge));
    end
  end

  function automatic logic is_cfg_edge(input int edge_number);
    return last_cfg_edge >= 0 && (((edge_number - last_cfg_edge) % 2) + 2) % 2 == 0;
  endfunction

  // ----------------------------------------------------------------
  // Converters
  // ----------------------------------------------------------------

  // Samples encode the edge t that takes them: channels 0 and 1 carry
  // bits 11 to 0 and 23 to 12 of t, so a line's first word pair names
  // its start edge. Sample 1 lifts every window sum above twice any
  // offset written here, so no sum is clamped at 0.
  logic samples_on = 1'b0;

  function automatic int sample_value(input int pair_edge, input int channel, input logic second);
    logic [31:0] value;
    value = pair_edge;
    case (channel)
      0:       return second ? 1024 : int'(value[11:0]);
      1:       return second ? 1024 : int'(value[23:12]);
      2:       return second ? 2048 : int'(value[10:0]);
      default: return second ? 1024 : 4095 - int'(value[10:0]);
    endcase
  endfunction

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      adc_sample0[channel] = '0;
      adc_sample1[channel] = '0;
    end
  end

  always @(posedge clk) begin
    if (samples_on) begin
      #1;
      for (int channel = 0; channel < 4; channel++) begin
        adc_sample0[channel] = 12'(sample_value(edge_count + 1, channel, 1'b0));
        adc_sample1[channel] = 12'(sample_value(edge_count + 1, channel, 1'b1));
      end
    end
  end

  // ----------------------------------------------------------------
  // Scanner
  // ----------------------------------------------------------------

  // line_sync rises half a cycle before its sync edge, so the first
  // synchronizer stage takes the 1 exactly at the planned edge. line_dir
  // stays 0, so a period's first line is reverse only when inverted.
  int sync_plan [$];
  int sync_release = 0;
  int last_planned = -1000;
  int sync_taken;

  always @(negedge clk) begin
    if (sync_plan.size() > 0 && sync_plan[0] == edge_count + 1) begin
      line_sync = 1'b1;
      sync_release = edge_count + 1 + SYNC_HIGH;
      sync_taken = sync_plan.pop_front();
    end else if (line_sync && edge_count + 1 >= sync_release) begin
      line_sync = 1'b0;
    end
  end

  task automatic plan_sync(input int edge_number);
    if (edge_number < edge_count + 2 || edge_number < last_planned + SYNC_HIGH + 2) begin
      miss($sformatf("sync edge %0d planned too late", edge_number));
    end
    sync_plan.push_back(edge_number);
    last_planned = edge_number;
  endtask

  // ----------------------------------------------------------------
  // Pixel port
  // ----------------------------------------------------------------

  logic        monitor_on = 1'b0;
  logic [15:0] word_store [WORD_CAPACITY];
  logic        sof_store  [WORD_CAPACITY];
  int          line_first [LINE_CAPACITY];
  int          line_last  [LINE_CAPACITY];
  int          line_offset [LINE_CAPACITY];
  int          line_length [LINE_CAPACITY];
  int          lines_closed = 0;
  int          open_count = 0;
  int          word_total = 0;
  logic        held_valid = 1'b0;
  logic [17:0] held_word;

  task automatic take_word(input int taken_edge);
    if (word_total >= WORD_CAPACITY || lines_closed >= LINE_CAPACITY) begin
      miss("pixel word store full");
      return;
    end
    if (open_count == 0) begin
      line_first[lines_closed]  = taken_edge;
      line_offset[lines_closed] = word_total;
    end else if (pix_sof) begin
      miss($sformatf("pix_sof on word %0d of a line", open_count));
    end
    word_store[word_total] = pix_data;
    sof_store[word_total]  = pix_sof;
    word_total++;
    open_count++;
    if (pix_eol) begin
      line_last[lines_closed]   = taken_edge;
      line_length[lines_closed] = open_count;
      lines_closed++;
      open_count = 0;
    end else if (open_count == LINE_WORDS + 1) begin
      miss("line longer than 4,096 words without pix_eol");
    end
  endtask

  always @(negedge clk) begin
    if (monitor_on && rst_n) begin
      if ($isunknown(pix_valid)) miss("pix_valid unknown");
      if (held_valid && (pix_valid !== 1'b1 || {pix_data, pix_sof, pix_eol} !== held_word)) begin
        miss("pixel word changed before it was taken");
      end
      if (pix_valid === 1'b1 && pix_ready === 1'b1) take_word(edge_count + 1);
      held_valid = pix_valid === 1'b1 && pix_ready !== 1'b1;
      held_word  = {pix_data, pix_sof, pix_eol};
    end
  end

  task automatic clear_lines();
    if (open_count != 0) miss($sformatf("line cut after %0d words", open_count));
    lines_closed = 0;
    open_count   = 0;
    word_total   = 0;
  endtask

  // ----------------------------------------------------------------
  // Expected lines
  // ----------------------------------------------------------------

  // Tap 0 of pixel j reads window min(j, N - 1), counted from the end on
  // a reverse line, and window i holds the pair taken at start + i.
  function automatic int expected_word(input int start, input logic reverse, input int windows,
                                       input logic [47:0] offsets, input int index);
    int pixel;
    int channel;
    int source;
    int sum;
    pixel   = index / 4;
    channel = index % 4;
    source  = pixel < windows - 1 ? pixel : windows - 1;
    if (reverse) source = windows - 1 - source;
    sum = sample_value(start + source, channel, 1'b0) + sample_value(start + source, channel, 1'b1)
          - 2 * int'(offsets[12 * channel +: 12]);
    return sum < 0 ? 0 : sum > 65535 ? 65535 : sum;
  endfunction

  // -1 for a match, -2 for a wrong length, -3 for no such line, else
  // the first differing word
  function automatic int line_difference(input int line, input int start, input logic reverse,
                                         input int windows, input int pixels,
                                         input logic [47:0] offsets);
    if (line >= lines_closed) return -3;
    if (line_length[line] != 4 * pixels) return -2;
    for (int index = 0; index < 4 * pixels; index++) begin
      if (word_store[line_offset[line] + index] !== 16'(expected_word(start, reverse, windows, offsets, index))) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic report_difference(input string what, input int line, input int start, input logic reverse,
                                  input int windows, input int pixels, input logic [47:0] offsets);
    int index;
    int expected;
    index = line_difference(line, start, reverse, windows, pixels, offsets);
    if (index == -3) begin
      miss($sformatf("%s: line %0d not delivered", what, line));
    end else if (index == -2) begin
      miss($sformatf("%s: line %0d has %0d words, %0d expected", what, line, line_length[line], 4 * pixels));
    end else if (index >= 0) begin
      expected = expected_word(start, reverse, windows, offsets, index);
      miss($sformatf("%s: line %0d word %0d is %04h, %04h expected (start %0d, reverse %0b, N %0d, M %0d)", what,
                     line, index, word_store[line_offset[line] + index], expected[15:0], start, reverse, windows,
                     pixels));
    end
  endtask

  // Start edge and direction of a line delivered with all offsets 0
  task automatic identify_line(input int line, input int windows, input int pixels,
                               output int start, output logic reverse);
    int decoded;
    decoded = int'(word_store[line_offset[line]]) - 1024
              + 4096 * (int'(word_store[line_offset[line] + 1]) - 1024);
    start   = -1;
    reverse = 1'b0;
    if (line_difference(line, decoded, 1'b0, windows, pixels, 48'd0) == -1) begin
      start = decoded;
    end else if (line_difference(line, decoded - (windows - 1), 1'b1, windows, pixels, 48'd0) == -1) begin
      start   = decoded - (windows - 1);
      reverse = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------

  // Returns 1 ns after the given edge
  task automatic wait_edge(input int target);
    if (target - edge_count > 4) #((target - edge_count - 2) * 10);
    while (edge_count < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_lines(input int count, input int deadline);
    while (lines_closed < count && edge_count < deadline) begin
      @(posedge clk);
      #1;
    end
  endtask

  // ----------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------

  int          aw_taken;
  int          w_taken;
  int          b_taken;
  int          ar_taken;
  int          r_taken;
  int          b_count = 0;
  int          r_count = 0;
  logic [1:0]  b_response;
  logic [1:0]  r_response;
  logic [31:0] r_value;
  int          write_launch;
  int          write_answer;
  int          write_latency = -1;

  // Returns 1 ns after the next rising edge of s_axi_aclk
  task automatic cfg_edge();
    do begin
      @(posedge clk);
      #1;
    end while (s_axi_aclk !== 1'b1);
  endtask

  // One cfg_clk edge: handshakes from the outputs ahead of it
  task automatic bus_step();
    cfg_edge();
    if (s_axi_awvalid && sampled_awready === 1'b1) begin
      s_axi_awvalid = 1'b0;
      aw_taken = edge_count;
    end
    if (s_axi_wvalid && sampled_wready === 1'b1) begin
      s_axi_wvalid = 1'b0;
      w_taken = edge_count;
    end
    if (s_axi_bready && sampled_bvalid === 1'b1) begin
      b_taken    = edge_count;
      b_response = sampled_bresp;
      b_count++;
    end
    if (s_axi_arvalid && sampled_arready === 1'b1) begin
      s_axi_arvalid = 1'b0;
      ar_taken = edge_count;
    end
    if (s_axi_rready && sampled_rvalid === 1'b1) begin
      r_taken    = edge_count;
      r_value    = sampled_rdata;
      r_response = sampled_rresp;
      r_count++;
    end
  endtask

  task automatic idle_bus();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Starts 1 ns after a cfg_clk edge
  task automatic write_here(input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
    int count_before;
    int waited;
    write_launch  = edge_count;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    count_before  = b_count;
    waited = 0;
    while (b_count == count_before && waited < AXI_TIMEOUT) begin
      bus_step();
      waited++;
    end
    s_axi_bready = 1'b0;
    response = b_response;
    if (b_count == count_before) begin
      miss($sformatf("write of %08h to %04h not answered", data, address));
      idle_bus();
      response = 2'bxx;
    end
    write_answer = bvalid_rise;
  endtask

  task automatic read_here(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    int count_before;
    int waited;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    count_before  = r_count;
    waited = 0;
    while (r_count == count_before && waited < AXI_TIMEOUT) begin
      bus_step();
      waited++;
    end
    s_axi_rready = 1'b0;
    data     = r_value;
    response = r_response;
    if (r_count == count_before) begin
      miss($sformatf("read of %04h not answered", address));
      idle_bus();
      data     = 'x;
      response = 2'bxx;
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bus_step();
    write_here(address, data, strobe, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bus_step();
    read_here(address, data, response);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== 2'b00) miss($sformatf("write of %08h to %04h: response %b", data, address, response));
    write_latency = write_answer - write_launch;
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) miss($sformatf("read of %04h: response %b", address, response));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) miss($sformatf("%s reads %08h, %08h expected", what, data, expected));
  endtask

  // Write whose response rises exactly at the target edge, launched back
  // from it by the latency of the last plain write
  task automatic aimed_write(input logic [15:0] address, input logic [31:0] data, input int target);
    logic [1:0] response;
    int         launch;
    launch = target - write_latency;
    if (write_latency < 0 || launch <= edge_count) begin
      miss($sformatf("write aimed at edge %0d cannot start in time", target));
      return;
    end
    wait_edge(launch);
    if (s_axi_aclk !== 1'b1) miss($sformatf("launch edge %0d of a write is no cfg_clk edge", launch));
    write_here(address, data, 4'hF, response);
    if (response !== 2'b00) miss($sformatf("aimed write to %04h: response %b", address, response));
    if (write_answer != target) begin
      miss($sformatf("write to %04h answered at edge %0d, aimed at %0d", address, write_answer, target));
    end
  endtask

  // ----------------------------------------------------------------
  // Resets and setup
  // ----------------------------------------------------------------

  // Both resets start high and fall after 16 cycles, so that registers
  // on gated clocks see a falling reset edge.
  task automatic power_on();
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    aclk_checks   = 1'b1;
    monitor_on    = 1'b1;
    repeat (16) @(posedge clk);
    #1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #1;
  endtask

  // Rows past the line are written too. An unwritten SRAM row reads as
  // unknown, and the RTL's own checks of its gated captures fail on it.
  task automatic load_line_tables(input int windows, input int pixels);
    for (int index = 0; index < windows + 32; index++) write_ok(WINDOW_TABLE + 16'(4 * index), WINDOW_ENTRY);
    for (int index = 0; index < pixels; index++) write_ok(MAP_TABLE + 16'(4 * index), 32'(index));
    write_ok(COEFFICIENTS, SINGLE_TAP);
    write_ok(COEFFICIENTS + 16'd4, 32'd0);
  endtask

  task automatic clear_coefficients();
    for (int index = 0; index < 128; index++) write_ok(COEFFICIENTS + 16'(4 * index), 32'd0);
  endtask

  // ----------------------------------------------------------------
  // S1 forwarded clock
  // ----------------------------------------------------------------

  int clock_restarts = 0;
  int clock_rises_checked = 0;
  int first_offset_low = -1;
  int first_offset_high = -1;
  int pulses_at_assert = 0;

  // rst_n fell 3 ns after edge fallen and rose 3 ns after edge released
  task automatic check_restart(input int fallen, input int released, input int span, input string what);
    int   first_rise;
    int   expected_next;
    logic pulse_at_assert;
    wait_edge(released + span);
    first_rise      = -1;
    expected_next   = released + 4;
    pulse_at_assert = 1'b0;
    foreach (aclk_rises[index]) begin
      if (aclk_rises[index] == fallen + 2) pulse_at_assert = 1'b1;
      if (aclk_rises[index] >= fallen + 3 && aclk_rises[index] <= released + 3) begin
        miss($sformatf("%s: s_axi_aclk rose at edge %0d during the core reset", what, aclk_rises[index]));
      end
      if (aclk_rises[index] > released && aclk_rises[index] <= released + span) begin
        if (first_rise < 0) first_rise = aclk_rises[index];
        if (aclk_rises[index] != expected_next) begin
          miss($sformatf("%s: s_axi_aclk rose at edge %0d, %0d expected", what, aclk_rises[index],
                         expected_next));
          expected_next = aclk_rises[index];
        end
        expected_next += 2;
        clock_rises_checked++;
      end
    end
    if (expected_next < released + span - 1) begin
      miss($sformatf("%s: s_axi_aclk stopped before edge %0d", what, expected_next));
    end
    note($sformatf("%s: rst_n fell after edge %0d, rose after edge %0d, first s_axi_aclk rise at edge %0d (%0d later)%s",
                   what, fallen, released, first_rise, first_rise - released,
                   choose(pulse_at_assert, $sformatf(", a pulse on edge %0d, which asserts the reset", fallen + 2),
                          $sformatf(", no pulse on edge %0d, which asserts the reset", fallen + 2))));
    if (first_rise >= 0) begin
      if (first_offset_low < 0 || first_rise - released < first_offset_low) first_offset_low = first_rise - released;
      if (first_rise - released > first_offset_high) first_offset_high = first_rise - released;
    end
    if (pulse_at_assert) pulses_at_assert++;
    clock_restarts++;
    aclk_rises.delete();
  endtask

  task automatic test_clock();
    int fallen;
    int released;
    begin_statement("S1");

    // power-on reset, both resets together
    wait_edge(16);
    #2;
    fallen        = edge_count;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (4) @(posedge clk);
    aclk_checks = 1'b1;
    clock_log   = 1'b1;
    repeat (4) @(posedge clk);
    #3;
    released = edge_count;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    check_restart(fallen, released, 200, "power-on");

    // core resets alone, asserted on either phase of cfg_clk
    for (int round = 0; round < 4; round++) begin
      wait_edge(edge_count + 20);
      while (is_cfg_edge(edge_count + 2) != (round % 2 == 0)) begin
        @(posedge clk);
        #1;
      end
      #2;
      fallen = edge_count;
      rst_n  = 1'b0;
      repeat (round < 2 ? 4 : 9) @(posedge clk);
      #3;
      released = edge_count;
      rst_n    = 1'b1;
      check_restart(fallen, released, 120, $sformatf("core reset of %0d edges asserted on a%s cfg_clk edge",
                                                      released - fallen, choose(round % 2 == 0, "", " non")));
    end
    end_statement($sformatf("%0d restarts, first rise %0d to %0d edges after rst_n rose, %0d rises 2 edges apart and 5 ns high; %0d of 4 core resets pulse on their asserting edge",
                            clock_restarts, first_offset_low, first_offset_high, clock_rises_checked,
                            pulses_at_assert));
  endtask

  // ----------------------------------------------------------------
  // S2 configuration reset
  // ----------------------------------------------------------------

  int   assertion_cases = 0;
  int   earliest_ready = -1;
  int   watch_from = -1;
  int   watch_until = -1;
  int   watch_seen = -1;
  logic [4:0] watch_value;
  int   ready_from = -1;
  int   ready_rise = -1;

  // First edge after which a slave output is high inside the watch
  // window, and the first ready after ready_from
  always @(negedge clk) begin
    if (watch_from >= 0 && edge_count >= watch_from && edge_count <= watch_until && watch_seen < 0
        && slave_outputs() !== 5'b0) begin
      watch_seen  = edge_count;
      watch_value = slave_outputs();
    end
    if (ready_from >= 0 && edge_count >= ready_from && ready_rise < 0
        && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
      ready_rise = edge_count;
    end
  end

  task automatic config_reset_case(input logic hold_write, input logic fall_before_cfg, input int low_edges,
                                   input logic write_after);
    logic [4:0]  outputs_before;
    logic [4:0]  outputs_after [4];
    int          fallen;
    int          released;
    int          hold_end;
    int          count_before;
    logic [31:0] data;
    logic [1:0]  response;
    string       what;
    what = $sformatf("%s held, fall before a%s cfg_clk edge, %0d edges low, %s after",
                     choose(hold_write, "s_axi_bvalid", "s_axi_rvalid"), choose(fall_before_cfg, "", " non"), low_edges,
                     choose(write_after, "write", "read"));

    // a response left waiting for its ready
    bus_step();
    if (hold_write) begin
      s_axi_awaddr  = PHASE_DELAY_ADDRESS;
      s_axi_wdata   = 32'h0000_1357;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = ID_ADDRESS;
      s_axi_arvalid = 1'b1;
    end
    for (int waited = 0; waited < 16 && (hold_write ? sampled_bvalid : sampled_rvalid) !== 1'b1; waited++) bus_step();
    repeat (3) bus_step();
    if ((hold_write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) miss($sformatf("%s: no response held", what));

    // fall 3 ns after edge fallen, ahead of the wanted phase
    while (is_cfg_edge(edge_count + 1) != fall_before_cfg) begin
      @(posedge clk);
      #1;
    end
    #2;
    fallen = edge_count;
    outputs_before = slave_outputs();
    s_axi_aresetn = 1'b0;
    idle_bus();
    watch_from  = fallen + 3;
    watch_until = fallen + 1000;
    watch_seen  = -1;
    @(negedge clk);
    for (int index = 1; index <= 3; index++) begin
      @(negedge clk);
      outputs_after[index] = slave_outputs();
    end
    if (outputs_after[1] !== outputs_before || outputs_after[2] !== outputs_before || outputs_after[3] !== 5'b0) begin
      miss($sformatf("%s: outputs %05b before the fall, %05b, %05b and %05b after edges 1 to 3; %05b, %05b, 00000 expected",
                     what, outputs_before, outputs_after[1], outputs_after[2], outputs_after[3], outputs_before,
                     outputs_before));
    end
    assertion_cases++;

    // release 3 ns after an edge; low through the synchronizer's two
    // edges and the 4 cfg_clk cycles of the hold
    wait_edge(fallen + low_edges);
    #2;
    released = edge_count;
    hold_end = released + 2 + 8;
    watch_until = hold_end - 1;
    ready_from  = released;
    ready_rise  = -1;
    s_axi_aresetn = 1'b1;

    // a transfer from the first cfg_clk edge on
    cfg_edge();
    if (write_after) begin
      s_axi_awaddr  = OFFSET_ADDRESS + 16'd8;
      s_axi_wdata   = 32'h0000_0A5C;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = ID_ADDRESS;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    count_before = write_after ? b_count : r_count;
    for (int waited = 0; waited < 24 && (write_after ? b_count : r_count) == count_before; waited++) bus_step();
    response = write_after ? b_response : r_response;
    data     = r_value;
    idle_bus();
    watch_from = -1;
    ready_from = -1;

    if (watch_seen >= 0) begin
      miss($sformatf("%s: outputs %05b after edge %0d in the reset (fall after %0d, release after %0d, hold to %0d)",
                     what, watch_value, watch_seen, fallen, released, hold_end));
    end
    if ((write_after ? b_count : r_count) == count_before) begin
      miss($sformatf("%s: transfer after the release not answered", what));
    end else if (response !== 2'b00 || (!write_after && data !== ID_VALUE)) begin
      miss($sformatf("%s: transfer after the release answered %b, data %08h", what, response, data));
    end
    if (write_after) expect_read(OFFSET_ADDRESS + 16'd8, 32'h0000_0A5C, "OFFSET2 written from the first cycle");
    note($sformatf("%s: %05b held after edges %0d and %0d, 00000 after %0d; release after %0d, ready after %0d (%0d later), %s taken at %0d",
                   what, outputs_before, fallen + 1, fallen + 2, fallen + 3, released, ready_rise,
                   ready_rise - released, choose(write_after, "write", "read"), write_after ? aw_taken : ar_taken));
    if (earliest_ready < 0 || ready_rise - released < earliest_ready) earliest_ready = ready_rise - released;
  endtask

  task automatic test_config_reset();
    begin_statement("S2");
    power_on();
    config_reset_case(1'b0, 1'b1, 10, 1'b1);
    config_reset_case(1'b0, 1'b0, 10, 1'b0);
    config_reset_case(1'b1, 1'b1, 4, 1'b0);
    config_reset_case(1'b1, 1'b0, 4, 1'b1);
    config_reset_case(1'b0, 1'b1, 5, 1'b0);
    config_reset_case(1'b1, 1'b0, 5, 1'b1);
    end_statement($sformatf("%0d falls held through 2 edges and low after the 3rd, first ready %0d edges after the release (at least %0d)",
                            assertion_cases, earliest_ready, 2 + 8));
  endtask

  // ----------------------------------------------------------------
  // S3 order of a write and a read
  // ----------------------------------------------------------------

  int order_cases = 0;

  task automatic order_case(input logic [15:0] address, input logic [31:0] old_value,
                            input logic [31:0] new_value, input int kind);
    int    b_before;
    int    r_before;
    int    steps;
    int    busy_read;
    int    read_step;
    string what;
    case (kind)
      0:       what = "write and read together";
      1:       what = "address and read together, data 3 cycles later";
      2:       what = "data and read together, address 3 cycles later";
      3:       what = "read taken first, write in the next cycle";
      default: what = "write and read wait behind a held read response";
    endcase
    what = $sformatf("%04h, %s", address, what);
    write_ok(address, old_value);
    busy_read = -1;

    // a read of ID held, for the busy case
    bus_step();
    if (kind == 4) begin
      s_axi_araddr  = ID_ADDRESS;
      s_axi_arvalid = 1'b1;
      for (int waited = 0; waited < 16 && sampled_rvalid !== 1'b1; waited++) bus_step();
      busy_read = ar_taken;
    end

    // the requests of the case
    b_before = b_count;
    r_before = r_count;
    aw_taken = -1;
    w_taken  = -1;
    ar_taken = -1;
    s_axi_awaddr = address;
    s_axi_wdata  = new_value;
    s_axi_wstrb  = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = kind != 2 && kind != 3;
    s_axi_wvalid  = kind != 1 && kind != 3;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = kind != 3 && kind != 4;
    steps = 0;
    read_step = -1;
    while ((b_count == b_before || r_count < r_before + (kind == 4 ? 2 : 1)) && steps < AXI_TIMEOUT) begin
      bus_step();
      steps++;
      if (kind == 1 && steps == 3) s_axi_wvalid = 1'b1;
      if (kind == 2 && steps == 3) s_axi_awvalid = 1'b1;
      if (kind == 3 && ar_taken == edge_count) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        read_step     = steps;
      end
      if (kind == 3 && read_step >= 0 && steps == read_step + 3) s_axi_rready = 1'b1;
      if (kind == 4 && steps == 4) s_axi_rready = 1'b1;
      if (kind == 4 && r_count == r_before + 1 && busy_read >= 0) begin
        if (r_value !== ID_VALUE) miss($sformatf("%s: held read of ID returned %08h", what, r_value));
        busy_read = -1;
      end
    end
    idle_bus();
    if (b_count == b_before || r_count < r_before + (kind == 4 ? 2 : 1)) begin
      miss($sformatf("%s: transfers not finished in %0d cfg_clk cycles", what, AXI_TIMEOUT));
      return;
    end

    // order and value
    note($sformatf("%s: write address at edge %0d, data at %0d, response at %0d; read address at %0d, data %08h at %0d",
                   what, aw_taken, w_taken, b_taken, ar_taken, r_value, r_taken));
    if (kind == 3) begin
      if (r_value !== old_value) begin
        miss($sformatf("%s: read returned %08h, %08h from before the write expected", what, r_value, old_value));
      end
      if (aw_taken <= r_taken || w_taken <= r_taken) begin
        miss($sformatf("%s: write taken at edges %0d and %0d, before the read response at %0d", what, aw_taken,
                       w_taken, r_taken));
      end
      expect_read(address, new_value, $sformatf("%s: a later read", what));
    end else begin
      if (r_value !== new_value) begin
        miss($sformatf("%s: read returned %08h, %08h written expected", what, r_value, new_value));
      end
      if (ar_taken <= aw_taken || ar_taken <= w_taken || ar_taken <= b_taken) begin
        miss($sformatf("%s: read taken at edge %0d, write at %0d and %0d, its response at %0d", what, ar_taken,
                       aw_taken, w_taken, b_taken));
      end
    end
    if (b_response !== 2'b00 || r_response !== 2'b00) begin
      miss($sformatf("%s: responses %b and %b", what, b_response, r_response));
    end
    order_cases++;
  endtask

  task automatic test_order();
    begin_statement("S3");
    power_on();
    clear_coefficients();
    for (int kind = 0; kind < 5; kind++) begin
      order_case(PHASE_DELAY_ADDRESS, 32'h0000_1111 + 32'(kind), 32'h0000_ABC0 + 32'(kind), kind);
      order_case(WINDOW_TABLE + 16'h0014, 32'h1234_5678 + 32'(kind), 32'hFEDC_BA98 - 32'(kind), kind);
      order_case(COEFFICIENTS + 16'h0104, 32'h0F0F_0F0F, 32'hF0F0_F0F0 ^ 32'(kind), kind);
    end
    end_statement($sformatf("%0d cases, the write done first unless the read was taken earlier", order_cases));
  endtask

  // ----------------------------------------------------------------
  // S4 table read-back
  // ----------------------------------------------------------------

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] result;
    result = value * 32'h9E3779B1 + 32'h7F4A7C15;
    result = result ^ (result >> 15);
    result = result * 32'h2C1B3C6D;
    result = result ^ (result >> 12);
    result = result * 32'h297A2D39;
    return result ^ (result >> 15);
  endfunction

  function automatic logic [31:0] pattern(input int word);
    case (word % 8)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0000_0000;
      2:       return 32'hAAAA_AAAA;
      3:       return 32'h5555_5555;
      default: return mix(32'(word));
    endcase
  endfunction

  function automatic logic [31:0] strobed(input logic [31:0] old_value, input logic [31:0] new_value,
                                          input logic [3:0] strobe);
    logic [31:0] result;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      result[8 * byte_index +: 8] = strobe[byte_index] ? new_value[8 * byte_index +: 8]
                                                       : old_value[8 * byte_index +: 8];
    end
    return result;
  endfunction

  task automatic test_tables();
    logic [31:0] image [TABLE_WORDS];
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] written;
    logic [1:0]  response;
    int          reads;
    int          wrong;
    int          strobe_writes;
    begin_statement("S4");
    power_on();
    expect_read(STATUS_ADDRESS, 32'h0000_0001, "STATUS before the table writes");

    // every word of the three tables, 1,024 + 1,024 + 128
    for (int word = 0; word < TABLE_WORDS; word++) begin
      address = 16'h4000 + 16'(4 * word);
      image[word] = pattern(word);
      write_ok(address, image[word]);
    end

    // partial strobes, every pattern on a word of each table
    strobe_writes = 0;
    for (int table_index = 0; table_index < 3; table_index++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        int word;
        word = table_index * 1024 + (table_index == 2 ? 40 : 500) + strobe;
        address = 16'h4000 + 16'(4 * word);
        written = ~image[word] ^ mix(32'(word + 9000));
        axi_write(address, written, 4'(strobe), response);
        if (response !== 2'b00) miss($sformatf("strobe %h write to %04h: response %b", strobe, address, response));
        image[word] = strobed(image[word], written, 4'(strobe));
        strobe_writes++;
      end
    end

    // read back after all writes, so an alias shows
    reads = 0;
    wrong = 0;
    for (int word = 0; word < TABLE_WORDS; word++) begin
      address = 16'h4000 + 16'(4 * word);
      read_ok(address, data);
      reads++;
      if (data !== image[word]) begin
        wrong++;
        if (wrong <= 10) miss($sformatf("%04h reads %08h, %08h written", address, data, image[word]));
      end
    end
    if (wrong > 10) miss($sformatf("%0d words read back wrong in all", wrong));
    end_statement($sformatf("%0d words read back (window 1,024, map 1,024, coefficients 128), %0d strobe writes, %0d wrong",
                            reads, strobe_writes, wrong));
  endtask

  // ----------------------------------------------------------------
  // S5 period at the counter limit
  // ----------------------------------------------------------------

  // +period_set=0, 1 or 2 runs one long period and a short one, so that
  // the three can run side by side; without it all four run in turn.
  task automatic test_period_limit();
    int          periods [4];
    int          count;
    int          set;
    int          sync_edge;
    logic [31:0] period_value;
    logic [31:0] status_value;
    logic [31:0] expected;
    logic        valid_expected;
    string       figures;
    begin_statement("S5");
    power_on();
    periods[0] = COUNTER_LIMIT - 1;
    periods[1] = COUNTER_LIMIT;
    periods[2] = COUNTER_LIMIT + 4098;
    periods[3] = 1000;
    count = 4;
    if ($value$plusargs("period_set=%d", set)) begin
      periods[0] = periods[set];
      periods[1] = 1000;
      count = 2;
    end
    expect_read(STATUS_ADDRESS, 32'h0000_0001, "STATUS after reset");

    sync_edge = edge_count + 100;
    plan_sync(sync_edge);
    figures = "";
    for (int index = 0; index < count; index++) begin
      sync_edge += periods[index];
      plan_sync(sync_edge);
      wait_edge(sync_edge + 100);
      read_ok(PERIOD_ADDRESS, period_value);
      read_ok(STATUS_ADDRESS, status_value);
      valid_expected = periods[index] < COUNTER_LIMIT;
      expected = valid_expected ? 32'(2 * periods[index]) : PERIOD_CEILING;
      if (period_value !== expected || status_value[1] !== valid_expected) begin
        miss($sformatf("period of %0d cycles: PERIOD %08h, STATUS %08h; %08h and period valid %0b expected",
                       periods[index], period_value, status_value, expected, valid_expected));
      end
      note($sformatf("period of %0d cycles ending at edge %0d: PERIOD %08h, period valid %0b", periods[index],
                     sync_edge, period_value, status_value[1]));
      if (index > 0) figures = {figures, ", "};
      figures = {figures, $sformatf("%0d cycles reads %08h valid %0b", periods[index], period_value, status_value[1])};
    end
    end_statement(figures);
  endtask

  // ----------------------------------------------------------------
  // S6 copy edges
  // ----------------------------------------------------------------

  localparam int COPY_PERIOD  = 400;
  localparam int KIND_PHASE   = 0;
  localparam int KIND_INVERT  = 1;
  localparam int KIND_OFFSET  = 2;
  localparam int KIND_PIXELS  = 3;
  localparam int KIND_WINDOWS = 4;
  localparam int KIND_FRAME   = 5;

  // Register values as last written
  int          phase_delay;
  logic        inverted;
  int          window_count;
  int          pixel_count;
  int          frame_length;
  logic [47:0] offsets;

  int          last_sync;
  int          lines_judged;
  int          copy_cases = 0;
  string       copy_table = "";
  int          last_register = -1;

  function automatic string kind_name(input int kind, input int channel);
    case (kind)
      KIND_PHASE:   return "PHASE_DELAY";
      KIND_INVERT:  return "CTRL inversion";
      KIND_OFFSET:  return $sformatf("OFFSET%0d", channel);
      KIND_PIXELS:  return "PIXEL_COUNT";
      KIND_WINDOWS: return "WINDOW_COUNT";
      default:      return "FRAME_LENGTH";
    endcase
  endfunction

  // The two lines of a period, from T1 = E + Q + 4 and T2 = T1 + P / 2
  function automatic logic period_matches(input int line, input int sync_edge, input int period, input int delay,
                                          input logic invert, input int windows_first, input int pixels_first,
                                          input logic [47:0] offsets_first, input int windows_second,
                                          input int pixels_second, input logic [47:0] offsets_second);
    int first_start;
    first_start = sync_edge + delay + 4;
    return line_difference(line, first_start, invert, windows_first, pixels_first, offsets_first) == -1
           && line_difference(line + 1, first_start + period / 2, !invert, windows_second, pixels_second,
                              offsets_second) == -1;
  endfunction

  // Plain period with the present values; returns the pix_sof of its lines
  task automatic plain_period(output logic [1:0] sofs);
    int sync_edge;
    int period;
    int first_start;
    sync_edge = last_sync + COPY_PERIOD;
    period    = COPY_PERIOD;
    plan_sync(sync_edge);
    wait_lines(lines_judged + 2, sync_edge + COPY_PERIOD - 30);
    first_start = sync_edge + phase_delay + 4;
    if (lines_closed < lines_judged + 2) begin
      miss($sformatf("%0d lines of the period from sync edge %0d delivered, 2 expected", lines_closed - lines_judged,
                     sync_edge));
      lines_judged = lines_closed;
      last_sync = sync_edge;
      sofs = 2'bxx;
      return;
    end
    report_difference($sformatf("first line of the period from sync edge %0d", sync_edge), lines_judged, first_start,
                      inverted, window_count, pixel_count, offsets);
    report_difference($sformatf("second line of the period from sync edge %0d", sync_edge), lines_judged + 1,
                      first_start + period / 2, !inverted, window_count, pixel_count, offsets);
    sofs = {sof_store[line_offset[lines_judged]], sof_store[line_offset[lines_judged + 1]]};
    lines_judged += 2;
    last_sync = sync_edge;
  endtask

  // The write is answered at copy edge + delta; returns the pix_sof of
  // the period's two lines
  task automatic copy_case(input int kind, input int channel, input int delta, output logic [1:0] sofs);
    int          sync_edge;
    int          copy_edge;
    int          target;
    int          period;
    int          new_value;
    logic [15:0] address;
    int          delay [2];
    logic        invert [2];
    int          windows_first [2];
    int          pixels_first [2];
    logic [47:0] offsets_first [2];
    logic [47:0] offsets_new;
    logic        used [2];
    logic        expect_new;
    string       outcome;
    string       label;
    string       copy_name;

    // the value to write
    offsets_new = offsets;
    case (kind)
      KIND_PHASE: begin
        address   = PHASE_DELAY_ADDRESS;
        new_value = phase_delay == 10 ? 13 : 10;
      end
      KIND_INVERT: begin
        address   = CTRL_ADDRESS;
        new_value = inverted ? 1 : 3;
      end
      KIND_OFFSET: begin
        address   = OFFSET_ADDRESS + 16'(4 * channel);
        new_value = offsets[12 * channel +: 12] == 0 ? 100 + 37 * channel : 0;
        offsets_new[12 * channel +: 12] = 12'(new_value);
      end
      KIND_PIXELS: begin
        address   = PIXEL_COUNT_ADDRESS;
        new_value = pixel_count == 8 ? 12 : 8;
      end
      KIND_WINDOWS: begin
        address   = WINDOW_COUNT_ADDRESS;
        new_value = window_count == 8 ? 5 : 8;
      end
      default: begin
        address   = FRAME_LENGTH_ADDRESS;
        new_value = frame_length == 1 ? 2 : 1;
      end
    endcase

    // copy edge of the next period; the sync edge moves by one cycle
    // where copy + delta would not be a cfg_clk edge
    sync_edge = last_sync + COPY_PERIOD;
    copy_edge = sync_edge + (kind <= KIND_INVERT ? 2 : kind == KIND_OFFSET ? phase_delay + 4 : phase_delay + 3);
    if (kind <= KIND_INVERT) copy_name = "E + 2";
    else if (kind == KIND_OFFSET) copy_name = "T";
    else copy_name = "T - 1";
    if (!is_cfg_edge(copy_edge + delta)) begin
      sync_edge++;
      copy_edge++;
    end
    target = copy_edge + delta;
    period = sync_edge - last_sync;
    plan_sync(sync_edge);
    aimed_write(address, 32'(new_value), target);

    // the lines with the new value (0) and with the old one (1)
    for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
      delay[hypothesis]         = kind == KIND_PHASE && hypothesis == 0 ? new_value : phase_delay;
      invert[hypothesis]        = kind == KIND_INVERT && hypothesis == 0 ? new_value[1] : inverted;
      windows_first[hypothesis] = kind == KIND_WINDOWS && hypothesis == 0 ? new_value : window_count;
      pixels_first[hypothesis]  = kind == KIND_PIXELS && hypothesis == 0 ? new_value : pixel_count;
      offsets_first[hypothesis] = kind == KIND_OFFSET && hypothesis == 0 ? offsets_new : offsets;
    end
    wait_lines(lines_judged + 2, sync_edge + COPY_PERIOD - 30);
    if (lines_closed < lines_judged + 2) begin
      miss($sformatf("%0d lines of the period from sync edge %0d delivered, 2 expected", lines_closed - lines_judged,
                     sync_edge));
      lines_judged = lines_closed;
      last_sync = sync_edge;
      sofs = 2'bxx;
      return;
    end
    for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
      used[hypothesis] = period_matches(lines_judged, sync_edge, period, delay[hypothesis], invert[hypothesis],
                                        windows_first[hypothesis], pixels_first[hypothesis], offsets_first[hypothesis],
                                        kind == KIND_WINDOWS ? new_value : window_count,
                                        kind == KIND_PIXELS ? new_value : pixel_count,
                                        kind == KIND_OFFSET ? offsets_new : offsets);
    end
    sofs = {sof_store[line_offset[lines_judged]], sof_store[line_offset[lines_judged + 1]]};

    // W < C takes the new value. FRAME_LENGTH leaves the words alone and
    // is judged on pix_sof by the caller.
    expect_new = delta < 0;
    if (used[0] && used[1]) outcome = "either";
    else if (used[0]) outcome = "new";
    else if (used[1]) outcome = "old";
    else outcome = "neither";
    label = $sformatf("%s, W - C = %0d", kind_name(kind, channel), delta);
    if (kind == KIND_FRAME) begin
      report_difference(label, lines_judged, sync_edge + phase_delay + 4, inverted, window_count, pixel_count, offsets);
    end else if (used[0] == used[1] || used[0] != expect_new) begin
      miss($sformatf("%s: %s value used, %s expected", label, outcome, choose(expect_new, "new", "old")));
      report_difference(label, lines_judged, sync_edge + delay[expect_new ? 0 : 1] + 4, invert[expect_new ? 0 : 1],
                        windows_first[expect_new ? 0 : 1], pixels_first[expect_new ? 0 : 1],
                        offsets_first[expect_new ? 0 : 1]);
    end
    if (kind != KIND_FRAME && frame_length == 1 && sofs !== 2'b11) begin
      miss($sformatf("%s: pix_sof %02b with a frame length of 1, 11 expected", label, sofs));
    end
    if (kind != KIND_FRAME) begin
      note($sformatf("%s: sync edge E %0d, C = %s = %0d, W %0d, %s value used", label, sync_edge, copy_name, copy_edge,
                     write_answer, outcome));
      if (10 * kind + channel != last_register) begin
        if (copy_cases > 0) copy_table = {copy_table, "; "};
        copy_table = {copy_table, $sformatf("%s at %s, W - C:", kind_name(kind, channel), copy_name)};
      end
      copy_table = {copy_table, $sformatf(" %0d %s", delta, outcome)};
      last_register = 10 * kind + channel;
      copy_cases++;
    end

    // the bench's own copy of the registers
    case (kind)
      KIND_PHASE:   phase_delay  = new_value;
      KIND_INVERT:  inverted     = new_value[1];
      KIND_OFFSET:  offsets      = offsets_new;
      KIND_PIXELS:  pixel_count  = new_value;
      KIND_WINDOWS: window_count = new_value;
      default:      frame_length = new_value;
    endcase
    lines_judged += 2;
    last_sync = sync_edge;
  endtask

  // FRAME_LENGTH goes from 1 to 2 at the case and back to 1 away from
  // every copy. The pix_sof of four lines from the case on are returned.
  task automatic frame_case(input int delta, output logic [3:0] sofs);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] unused;
    int         target;
    copy_case(KIND_FRAME, 0, delta, first);
    plain_period(second);
    sofs = {first, second};
    target = last_sync + COPY_PERIOD - 50;
    if (!is_cfg_edge(target)) target++;
    aimed_write(FRAME_LENGTH_ADDRESS, 32'd1, target);
    frame_length = 1;
    plain_period(unused);
    plain_period(unused);
  endtask

  logic [3:0] frame_sofs [4];
  int         frame_deltas [4];

  task automatic test_copies();
    logic [1:0] sofs;
    logic [3:0] frame_result;
    begin_statement("S6");
    power_on();
    samples_on = 1'b1;
    load_line_tables(16, 16);
    phase_delay  = 10;
    inverted     = 1'b0;
    window_count = 8;
    pixel_count  = 8;
    frame_length = 1;
    offsets      = '0;
    write_ok(PHASE_DELAY_ADDRESS, 32'(phase_delay));
    write_ok(WINDOW_COUNT_ADDRESS, 32'(window_count));
    write_ok(PIXEL_COUNT_ADDRESS, 32'(pixel_count));
    write_ok(FRAME_LENGTH_ADDRESS, 32'(frame_length));
    write_ok(CTRL_ADDRESS, 32'd1);
    note($sformatf("write response %0d edges after the launch edge", write_latency));

    // the first sync edge only starts the period
    last_sync = edge_count + 60;
    plan_sync(last_sync);
    lines_judged = 0;
    plain_period(sofs);
    plain_period(sofs);
    if (sofs !== 2'b11) miss($sformatf("pix_sof %02b with a frame length of 1, 11 expected", sofs));

    for (int delta = -2; delta <= 1; delta++) copy_case(KIND_PHASE, 0, delta, sofs);
    for (int delta = -2; delta <= 1; delta++) copy_case(KIND_INVERT, 0, delta, sofs);
    for (int delta = -2; delta <= 1; delta++) copy_case(KIND_OFFSET, 2, delta, sofs);
    for (int channel = 0; channel < 4; channel++) begin
      if (channel != 2) begin
        copy_case(KIND_OFFSET, channel, -1, sofs);
        copy_case(KIND_OFFSET, channel, 0, sofs);
      end
    end
    for (int delta = -2; delta <= 1; delta++) copy_case(KIND_PIXELS, 0, delta, sofs);
    for (int delta = -2; delta <= 1; delta++) copy_case(KIND_WINDOWS, 0, delta, sofs);

    // FRAME_LENGTH, compared with writes far before and far after the copy
    frame_deltas[0] = -40;
    frame_deltas[1] = -1;
    frame_deltas[2] = 0;
    frame_deltas[3] = 20;
    for (int index = 0; index < 4; index++) begin
      frame_case(frame_deltas[index], frame_result);
      frame_sofs[index] = frame_result;
      note($sformatf("FRAME_LENGTH 1 to 2 answered at W - C = %0d: pix_sof of four lines %04b", frame_deltas[index],
                     frame_sofs[index]));
    end
    if (frame_sofs[0] === frame_sofs[3]) begin
      miss($sformatf("FRAME_LENGTH: writes far before and far after the copy both give pix_sof %04b", frame_sofs[0]));
    end
    if (frame_sofs[1] !== frame_sofs[0]) begin
      miss($sformatf("FRAME_LENGTH at W - C = -1: pix_sof %04b, %04b as far before expected", frame_sofs[1],
                     frame_sofs[0]));
    end
    if (frame_sofs[2] !== frame_sofs[3]) begin
      miss($sformatf("FRAME_LENGTH at W - C = 0: pix_sof %04b, %04b as far after expected", frame_sofs[2],
                     frame_sofs[3]));
    end
    end_statement($sformatf("%0d cases; FRAME_LENGTH at T - 1, W - C: -40, -1, 0, 20 give pix_sof %04b, %04b, %04b, %04b; %s",
                            copy_cases, frame_sofs[0], frame_sofs[1], frame_sofs[2], frame_sofs[3], copy_table));
  endtask

  // ----------------------------------------------------------------
  // S7 line-buffer half free
  // ----------------------------------------------------------------

  localparam int LONG_WINDOWS = 4;
  localparam int LONG_PIXELS  = 1024;
  localparam int LONG_DELAY   = 6;

  int          boundary_taken = 0;
  int          boundary_dropped = 0;
  string       sweep_table = "";

  // Three lines: the third start needs the half of the first line. A
  // second period of 0 gives the first two lines alone, to time the
  // first line's readout.
  task automatic half_trial(input int second_period, output int lead);
    int          first_sync;
    int          syncs [3];
    int          starts [4];
    int          start;
    logic        reverse;
    logic        third_taken;
    logic        fourth_taken;
    logic        known;
    int          last_word;
    logic [31:0] dropped_early;
    logic [31:0] dropped_late;
    logic        predicted;
    core_reset(4);
    clear_lines();
    syncs[0] = edge_count + 40;
    syncs[1] = syncs[0] + 600;
    syncs[2] = syncs[1] + second_period;
    for (int index = 0; index < (second_period > 0 ? 3 : 2); index++) plan_sync(syncs[index]);
    starts[0] = syncs[1] + LONG_DELAY + 4;
    starts[1] = starts[0] + 300;
    starts[2] = syncs[2] + LONG_DELAY + 4;
    starts[3] = starts[2] + second_period / 2;

    if (second_period == 0) begin
      wait_lines(2, starts[0] + 12000);
      wait_edge(edge_count + 300);
      if (lines_closed != 2 || line_difference(0, starts[0], 1'b0, LONG_WINDOWS, LONG_PIXELS, 48'd0) != -1
          || line_difference(1, starts[1], 1'b1, LONG_WINDOWS, LONG_PIXELS, 48'd0) != -1) begin
        miss($sformatf("%0d lines delivered after the starts at %0d and %0d, the two of them whole expected",
                       lines_closed, starts[0], starts[1]));
        lead = 0;
      end else begin
        lead = line_last[0] - starts[0];
      end
      return;
    end

    // DROPPED after the third start and before the fourth
    wait_edge(starts[2] + 100);
    read_ok(DROPPED_ADDRESS, dropped_early);

    // three lines leave the port
    wait_lines(3, starts[0] + 16000);
    wait_edge(edge_count + 300);
    read_ok(DROPPED_ADDRESS, dropped_late);
    third_taken  = 1'b0;
    fourth_taken = 1'b0;
    last_word    = -1;
    for (int line = 0; line < lines_closed; line++) begin
      identify_line(line, LONG_WINDOWS, LONG_PIXELS, start, reverse);
      known = 1'b1;
      if (line == 0 && start == starts[0] && !reverse) last_word = line_last[line];
      else if (line == 2 && start == starts[2] && !reverse) third_taken = 1'b1;
      else if (line == 2 && start == starts[3] && reverse) fourth_taken = 1'b1;
      else known = line == 1 && start == starts[1] && reverse;
      if (!known) begin
        miss($sformatf("line %0d (%0d words, first taken at edge %0d) is none of the expected lines", line,
                       line_length[line], line_first[line]));
      end
    end
    if (lines_closed != 3 || open_count != 0) begin
      miss($sformatf("%0d lines delivered and %0d words open, 3 lines expected", lines_closed, open_count));
    end
    if (last_word < 0) begin
      miss("first line not delivered");
      lead = 0;
      return;
    end

    // taken exactly when the first line's last word left by T + 18
    lead = last_word - starts[2];
    predicted = lead <= 18;
    if (third_taken != predicted) begin
      miss($sformatf("period %0d: start at T %0d %s with the first line's last word at L %0d (L - T = %0d), %s expected",
                     second_period, starts[2], choose(third_taken, "taken", "dropped"), last_word, lead,
                     choose(predicted, "taken", "dropped")));
    end
    if (dropped_early !== 32'(!third_taken)) begin
      miss($sformatf("DROPPED reads %0d after the third start, %0d expected", dropped_early, !third_taken));
    end
    if (dropped_late !== 32'd1 || third_taken == fourth_taken) begin
      miss($sformatf("DROPPED reads %0d at the end with the third line %s and the fourth %s; one drop expected",
                     dropped_late, choose(third_taken, "delivered", "dropped"),
                     choose(fourth_taken, "delivered", "dropped")));
    end
    note($sformatf("second period %0d: T1 %0d, last word of line 1 at L %0d, T3 %0d, L - T = %0d, line 3 %s, DROPPED %0d then %0d",
                   second_period, starts[0], last_word, starts[2], lead, choose(third_taken, "taken", "dropped"),
                   dropped_early, dropped_late));
    if (sweep_table != "") sweep_table = {sweep_table, ", "};
    sweep_table = {sweep_table, $sformatf("L - T = %0d %s", lead, choose(third_taken, "taken", "dropped"))};
    if (lead == 18 && third_taken) boundary_taken++;
    if (lead == 19 && !third_taken) boundary_dropped++;
  endtask

  task automatic test_half_free();
    int first;
    int count;
    int lead;
    int span;
    begin_statement("S7");
    if (!$value$plusargs("first=%d", first)) first = -21;
    if (!$value$plusargs("count=%d", count)) count = 6;
    power_on();
    samples_on = 1'b1;
    load_line_tables(LONG_WINDOWS, LONG_PIXELS);
    write_ok(PHASE_DELAY_ADDRESS, LONG_DELAY);
    write_ok(WINDOW_COUNT_ADDRESS, LONG_WINDOWS);
    write_ok(PIXEL_COUNT_ADDRESS, LONG_PIXELS);
    write_ok(CTRL_ADDRESS, 32'd1);

    // first line's readout length
    half_trial(0, span);
    note($sformatf("first line's last word %0d edges after its start", span));

    // periods around the boundary, one cycle apart
    for (int step = 0; step < count; step++) half_trial(span + first + step, lead);
    if (boundary_taken == 0 || boundary_dropped == 0) begin
      miss($sformatf("boundary not reached: L - T = 18 taken %0d times, L - T = 19 dropped %0d times", boundary_taken,
                     boundary_dropped));
    end
    end_statement($sformatf("last word %0d edges after the first start; %s", span, sweep_table));
  endtask

  // ----------------------------------------------------------------
  // S8 drops without back-pressure
  // ----------------------------------------------------------------

  task automatic test_drops();
    int          sync_edge;
    int          starts [2 * DROP_PERIODS];
    logic        delivered [2 * DROP_PERIODS];
    int          start;
    logic        reverse;
    int          found;
    int          delivered_count;
    logic [31:0] dropped;
    string       outcome;
    begin_statement("S8");
    power_on();
    samples_on = 1'b1;
    load_line_tables(LONG_WINDOWS, LONG_PIXELS);
    write_ok(PHASE_DELAY_ADDRESS, LONG_DELAY);
    write_ok(WINDOW_COUNT_ADDRESS, LONG_WINDOWS);
    write_ok(PIXEL_COUNT_ADDRESS, LONG_PIXELS);
    write_ok(CTRL_ADDRESS, 32'd1);
    clear_lines();

    sync_edge = edge_count + 40;
    plan_sync(sync_edge);
    for (int period = 0; period < DROP_PERIODS; period++) begin
      sync_edge += DROP_PERIOD;
      plan_sync(sync_edge);
      starts[2 * period]     = sync_edge + LONG_DELAY + 4;
      starts[2 * period + 1] = sync_edge + LONG_DELAY + 4 + DROP_PERIOD / 2;
    end
    for (int index = 0; index < 2 * DROP_PERIODS; index++) delivered[index] = 1'b0;

    // quiet port for a full line time after the last start
    wait_edge(starts[2 * DROP_PERIODS - 1] + 2 * 4096 + 500);
    read_ok(DROPPED_ADDRESS, dropped);

    // every delivered line whole and one of the starts
    delivered_count = 0;
    for (int line = 0; line < lines_closed; line++) begin
      identify_line(line, LONG_WINDOWS, LONG_PIXELS, start, reverse);
      found = -1;
      for (int index = 0; index < 2 * DROP_PERIODS; index++) begin
        if (starts[index] == start && reverse == index[0]) found = index;
      end
      if (found < 0) begin
        miss($sformatf("line %0d of %0d words, first taken at edge %0d, is no whole line of a start", line,
                       line_length[line], line_first[line]));
      end else if (delivered[found]) begin
        miss($sformatf("line of the start at %0d delivered twice", start));
      end else begin
        delivered[found] = 1'b1;
        delivered_count++;
      end
    end
    if (open_count != 0) miss($sformatf("%0d words of a line without pix_eol", open_count));
    outcome = "";
    for (int index = 0; index < 2 * DROP_PERIODS; index++) begin
      outcome = {outcome, choose(delivered[index], "d", "-")};
    end
    if (dropped !== 32'(2 * DROP_PERIODS - delivered_count) || delivered_count == 2 * DROP_PERIODS) begin
      miss($sformatf("%0d starts, %0d lines delivered, DROPPED reads %0d", 2 * DROP_PERIODS, delivered_count, dropped));
    end
    end_statement($sformatf("period %0d, %0d starts, %0d lines delivered whole (%0d words), DROPPED %0d, starts %s",
                            DROP_PERIOD, 2 * DROP_PERIODS, delivered_count, 4 * LONG_PIXELS, dropped, outcome));
  endtask

  // ----------------------------------------------------------------
  // S9 second start after a long period
  // ----------------------------------------------------------------

  // Half of this period, 300,000 cycles, has bit 18 set, which no
  // period below 524,288 cycles reaches.
  localparam int LONG_PERIOD   = 600001;
  localparam int SHORT_WINDOWS = 4;
  localparam int SHORT_PIXELS  = 8;
  localparam int SHORT_DELAY   = 6;

  task automatic test_long_period();
    int          sync_edge;
    int          starts [2];
    int          found [2];
    int          start;
    logic        reverse;
    logic [31:0] period_value;
    logic [31:0] status_value;
    begin_statement("S9");
    power_on();
    samples_on = 1'b1;
    load_line_tables(SHORT_WINDOWS, SHORT_PIXELS);
    write_ok(PHASE_DELAY_ADDRESS, SHORT_DELAY);
    write_ok(WINDOW_COUNT_ADDRESS, SHORT_WINDOWS);
    write_ok(PIXEL_COUNT_ADDRESS, SHORT_PIXELS);
    write_ok(CTRL_ADDRESS, 32'd1);
    clear_lines();

    sync_edge = edge_count + 40;
    plan_sync(sync_edge);
    sync_edge += LONG_PERIOD;
    plan_sync(sync_edge);
    starts[0] = sync_edge + SHORT_DELAY + 4;
    starts[1] = starts[0] + LONG_PERIOD / 2;
    wait_edge(starts[1] + 1000);
    read_ok(PERIOD_ADDRESS, period_value);
    read_ok(STATUS_ADDRESS, status_value);

    if (period_value !== 32'(2 * LONG_PERIOD) || status_value[1] !== 1'b1) begin
      miss($sformatf("PERIOD %08h, STATUS %08h; %08h and period valid expected", period_value, status_value,
                     2 * LONG_PERIOD));
    end
    if (lines_closed != 2 || open_count != 0) begin
      miss($sformatf("%0d lines and %0d words of an open line, 2 whole lines expected", lines_closed, open_count));
    end
    found[0] = -1;
    found[1] = -1;
    for (int line = 0; line < lines_closed && line < 2; line++) begin
      identify_line(line, SHORT_WINDOWS, SHORT_PIXELS, start, reverse);
      found[line] = start;
      if (start != starts[line] || reverse != line[0]) begin
        miss($sformatf("line %0d starts at edge %0d, reverse %0b; edge %0d, reverse %0b expected", line, start,
                       reverse, starts[line], line[0]));
      end
      note($sformatf("line %0d starts at edge %0d, reverse %0b", line, start, reverse));
    end
    end_statement($sformatf("period %0d, PERIOD %08h valid %0b, %0d lines, starts at E + %0d and %0d edges later",
                            LONG_PERIOD, period_value, status_value[1], lines_closed, found[0] - (starts[0] - SHORT_DELAY - 4),
                            found[1] - found[0]));
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    longint edge_limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("edge_limit=%d", edge_limit)) edge_limit = 400000;
    fork
      begin
        #(edge_limit * 10);
        miss($sformatf("watchdog: test %s still running after %0d edges", test_name, edge_limit));
        finish_test();
      end
    join_none
    if (test_name == "clock") test_clock();
    else if (test_name == "config_reset") test_config_reset();
    else if (test_name == "order") test_order();
    else if (test_name == "tables") test_tables();
    else if (test_name == "period_limit") test_period_limit();
    else if (test_name == "copies") test_copies();
    else if (test_name == "half_free") test_half_free();
    else if (test_name == "drops") test_drops();
    else if (test_name == "long_period") test_long_period();
    else miss($sformatf("unknown test '%s'", test_name));
    finish_test();
  end

endmodule
