// Slice testbench
`timescale 1ns/1ps

module guwahati_sf_tb;
  import gsf_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic hreq_valid;
  logic hreq_ready;
  logic [87:0] hreq_data;
  logic dreq_valid;
  logic dreq_ready;
  logic [71:0] dreq_data;
  logic birsp_valid;
  logic birsp_ready;
  logic [23:0] birsp_data;
  logic bisnp_valid;
  logic bisnp_ready;
  logic [71:0] bisnp_data;
  logic res0_valid;
  logic res0_ready;
  logic [95:0] res0_data;
  logic res1_valid;
  logic res1_ready;
  logic [95:0] res1_data;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic ring_scan_in;
  logic [15:0] scan_out;
  logic ring_scan_out;

  guwahati_sf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_data      (hreq_data),
    .dreq_valid     (dreq_valid),
    .dreq_ready     (dreq_ready),
    .dreq_data      (dreq_data),
    .birsp_valid    (birsp_valid),
    .birsp_ready    (birsp_ready),
    .birsp_data     (birsp_data),
    .bisnp_valid    (bisnp_valid),
    .bisnp_ready    (bisnp_ready),
    .bisnp_data     (bisnp_data),
    .res0_valid     (res0_valid),
    .res0_ready     (res0_ready),
    .res0_data      (res0_data),
    .res1_valid     (res1_valid),
    .res1_ready     (res1_ready),
    .res1_data      (res1_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .ring_scan_in   (ring_scan_in),
    .scan_out       (scan_out),
    .ring_scan_out  (ring_scan_out)
  );

  gsf_tb_hosts u_hosts (
    .clk         (clk),
    .hreq_valid  (hreq_valid),
    .hreq_ready  (hreq_ready),
    .hreq_data   (hreq_data),
    .bisnp_valid (bisnp_valid),
    .bisnp_ready (bisnp_ready),
    .bisnp_data  (bisnp_data),
    .birsp_valid (birsp_valid),
    .birsp_ready (birsp_ready),
    .birsp_data  (birsp_data)
  );

  gsf_tb_device u_device (
    .clk        (clk),
    .dreq_valid (dreq_valid),
    .dreq_ready (dreq_ready),
    .dreq_data  (dreq_data)
  );

  gsf_tb_memory u_memory (
    .clk        (clk),
    .res0_valid (res0_valid),
    .res0_ready (res0_ready),
    .res0_data  (res0_data),
    .res1_valid (res1_valid),
    .res1_ready (res1_ready),
    .res1_data  (res1_data)
  );

  gsf_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  gsf_tb_latency u_latency ();

  // Clocks
  real period_ns;
  real ring_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    ring_period_ns = 10.0;
    clk = 0;
    ring_clk = 0;
    scan_en = 0;
    scan_in = '0;
    ring_scan_in = 0;
  end

  always #(period_ns / 2.0) clk = ~clk;

  // Start the ring clock off the core clock phase
  initial begin
    #(3.7);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run control
  string test_name;
  bit test_ready = 0;
  longint cycle_limit;
  longint hang_limit;
  int core_reset_edges;
  int core_release_edges;
  bit core_release_counting;
  int ring_reset_edges;
  longint ports_open_cycle;
  longint window_start;
  longint window_end;
  int window_host_start;
  int window_device_start;

  // Count clock edges seen in and after reset
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges = core_reset_edges + 1;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_counting) begin
        core_release_edges = core_release_edges + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges = ring_reset_edges + 1;
    end else begin
      ring_reset_edges = 0;
    end
  end

  // Ports held quiet while the core is in reset or init
  function automatic void check_core_quiet(string when);
    if (hreq_ready !== 1'b0 || dreq_ready !== 1'b0 || birsp_ready !== 1'b0) begin
      report_error($sformatf("request ports ready %b%b%b %s", hreq_ready, dreq_ready, birsp_ready, when));
    end
    if (bisnp_valid !== 1'b0 || res0_valid !== 1'b0 || res1_valid !== 1'b0) begin
      report_error($sformatf("output valid bisnp %b res0 %b res1 %b %s", bisnp_valid, res0_valid, res1_valid, when));
    end
  endfunction

  always @(negedge clk) begin
    if (core_reset_edges >= 3) begin
      check_core_quiet("in core reset");
    end else if (core_release_counting && core_release_edges < INIT_CYCLES + 2) begin
      check_core_quiet("during init");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edges >= 3 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
      report_error($sformatf("ring_in_ready %b ring_out_valid %b in ring reset", ring_in_ready, ring_out_valid));
    end
  end

  // Watchdog and hang check
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      $display("ERROR: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (!port_reset && cycle[7:0] == 0 && oldest_open() + hang_limit < cycle) begin
      report_error($sformatf("no result for %0d cycles with %0d host and %0d device requests open", hang_limit,
                             host_table.size(), device_table.size()));
      show_open();
      finish_run();
    end
  end

  // Result pauses against the bounds of "Recall queue credit"
  // A pause is a stretch of cycles in which requests are open and no result
  // transfers. Quiet cycles are those in which no BISnp is offered or awaits
  // its BIRsp. The bounds assume ready result and BISnp ports and no merge or
  // split, which the run that turns the check on must confirm.
  bit pause_check = 0;
  bit pausing = 0;
  bit pause_reported = 0;
  int pause_results = 0;
  longint pause_start = 0;
  int pause_quiet = 0;
  longint pause_worst = 0;
  longint pause_worst_bound = 0;
  longint pause_worst_delay = 0;
  int pause_quiet_worst = 0;
  int ports_held = 0;

  function automatic int quiet_bound();
    return 2 * RQ_DEPTH + 32;
  endfunction

  function automatic longint pause_bound(longint delay);
    return 2 * delay + 8 * RQ_DEPTH + quiet_bound();
  endfunction

  // Take the longest BIRsp delay as the longest answered one or the age of the oldest open BISnp
  function automatic longint birsp_delay();
    longint delay;
    delay = u_hosts.answer_worst;
    foreach (snoops[index]) begin
      if (!snoops[index].answered && snoops[index].epoch_count == core_reset_count &&
          cycle - snoops[index].cycle > delay) begin
        delay = cycle - snoops[index].cycle;
      end
    end
    return delay;
  endfunction

  function automatic void end_pause();
    longint length;
    longint delay;
    longint bound;
    length = cycle - pause_start;
    delay = u_hosts.answer_worst;
    if (length > pause_bound(delay)) begin
      delay = birsp_delay();
    end
    bound = pause_bound(delay);
    if (length > bound) begin
      report_error($sformatf("results paused for %0d cycles from cycle %0d, bound %0d with BIRsps within %0d cycles",
                             length, pause_start, bound, delay));
    end
    if (length > pause_worst) begin
      pause_worst = length;
      pause_worst_bound = bound;
      pause_worst_delay = delay;
    end
    if (pause_quiet > pause_quiet_worst) begin
      pause_quiet_worst = pause_quiet;
    end
  endfunction

  always @(negedge clk) begin
    if (pause_check && !port_reset && (res0_ready !== 1'b1 || res1_ready !== 1'b1 || bisnp_ready !== 1'b1)) begin
      ports_held++;
    end
    if (!pause_check || port_reset || host_table.size() + device_table.size() == 0 || results_seen != pause_results) begin
      if (pausing) begin
        end_pause();
      end
      pausing = 0;
    end else begin
      if (!pausing) begin
        pausing = 1;
        pause_start = cycle;
        pause_quiet = 0;
        pause_reported = 0;
      end
      if (bisnp_valid !== 1'b1 && u_hosts.snoops_open == 0) begin
        pause_quiet++;
      end
      if (pause_quiet > quiet_bound() && !pause_reported) begin
        report_error($sformatf("results paused from cycle %0d for %0d cycles with no BISnp offered or awaiting a BIRsp, bound %0d",
                               pause_start, pause_quiet, quiet_bound()));
        pause_reported = 1;
      end
    end
    pause_results = results_seen;
  end

  // Check the bounds' conditions and report the longest pause of the run
  task automatic pause_report();
    bit [31:0] merges;
    bit [31:0] splits;
    read_register(REG_MERGE_COUNT, merges);
    read_register(REG_SPLIT_COUNT, splits);
    if (merges != 0 || splits != 0) begin
      report_error($sformatf("%0d merges and %0d splits, so the pause bounds do not apply", merges, splits));
    end
    if (ports_held != 0) begin
      report_error($sformatf("a result or BISnp port was held in %0d cycles, so the pause bounds do not apply",
                             ports_held));
    end
    $display("longest pause %0d cycles (bound %0d with BIRsps within %0d cycles), %0d quiet (bound %0d)",
             pause_worst, pause_worst_bound, pause_worst_delay, pause_quiet_worst, quiet_bound());
    $display("FIGURE result_pause %0d", pause_worst);
    $display("FIGURE pause_quiet_cycles %0d", pause_quiet_worst);
  endtask

  function automatic longint oldest_open();
    longint oldest;
    oldest = cycle;
    foreach (host_table[tag]) begin
      if (host_table[tag].accept_cycle < oldest) begin
        oldest = host_table[tag].accept_cycle;
      end
    end
    foreach (device_table[tag]) begin
      if (device_table[tag].accept_cycle < oldest) begin
        oldest = device_table[tag].accept_cycle;
      end
    end
    return oldest;
  endfunction

  function automatic void show_open();
    int shown;
    shown = 0;
    foreach (host_table[tag]) begin
      if (shown < 8) begin
        $display("  open: %s accepted at %0d", request_text(host_table[tag]), host_table[tag].accept_cycle);
      end
      shown++;
    end
    foreach (device_table[tag]) begin
      if (shown < 16) begin
        $display("  open: %s accepted at %0d", request_text(device_table[tag]), device_table[tag].accept_cycle);
      end
      shown++;
    end
  endfunction

  // Resets
  task automatic bench_core_reset();
    core_reset_count++;
    clear_coherence();
    fills.delete();
    u_hosts.reset_port(1);
    u_device.reset_port();
    u_memory.reset_port();
    retry_results = 0;
    recall_groups = 0;
    stale_responses_sent = 0;
    host_enable = 4'hF;
    epoch_known = 0;
    latency_valid = 0;
    foreach (recall_log[index]) begin
      if (recall_log[index].open > 0) begin
        recall_log[index].open = 0;
        recall_log[index].last_answer = cycle;
      end
    end
  endtask

  // Ready rises on all three request ports together when init ends
  task automatic wait_ports_open();
    int latest;
    latest = INIT_CYCLES + 6 + int'(10.0 * ring_period_ns / period_ns + 1.0);
    while (!rst_n) begin
      @(negedge clk);
    end
    while (hreq_ready !== 1'b1 && dreq_ready !== 1'b1 && birsp_ready !== 1'b1) begin
      @(negedge clk);
      if (core_release_edges > latest) begin
        report_error($sformatf("request ports not ready %0d cycles after rst_n rose", core_release_edges));
        finish_run();
      end
    end
    if (hreq_ready !== 1'b1 || dreq_ready !== 1'b1 || birsp_ready !== 1'b1) begin
      report_error($sformatf("request ports ready %b%b%b do not rise together", hreq_ready, dreq_ready,
                             birsp_ready));
    end
    core_release_counting = 0;
    port_reset = 0;
    core_in_reset = 0;
    ports_open_cycle = cycle + 1;
  endtask

  // Pulse rst_n for a number of core cycles, traffic left as it is
  task automatic core_reset_pulse(int length);
    @(negedge clk);
    port_reset = 1;
    core_in_reset = 1;
    rst_n = 0;
    for (int edge_count = 0; edge_count < length; edge_count++) begin
      @(posedge clk);
      if (edge_count == 2) begin
        bench_core_reset();
      end
    end
    @(negedge clk);
    rst_n = 1;
    core_release_counting = 1;
  endtask

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    ring_in_reset = 1;
    ring_rst_n = 0;
    for (int edge_count = 0; edge_count < length; edge_count++) begin
      @(posedge ring_clk);
      if (edge_count == 2) begin
        u_ring.reset_port();
      end
    end
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_in_reset = 0;
  endtask

  // Both resets low together, counted in ring cycles
  task automatic both_reset_pulse(int length);
    @(negedge ring_clk);
    port_reset = 1;
    core_in_reset = 1;
    ring_in_reset = 1;
    rst_n = 0;
    ring_rst_n = 0;
    for (int edge_count = 0; edge_count < length; edge_count++) begin
      @(posedge ring_clk);
      if (edge_count == 2) begin
        bench_core_reset();
        u_ring.reset_port();
      end
    end
    @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    ring_in_reset = 0;
    core_release_counting = 1;
  endtask

  // Register access helpers
  task automatic read_register(input bit [7:0] addr, output bit [31:0] value);
    bit [1:0] status;
    u_ring.read_register(addr, value, status);
    if (status != STATUS_OK) begin
      report_error($sformatf("register %h read status %0d", addr, status));
    end
  endtask

  task automatic write_register(input bit [7:0] addr, input bit [31:0] value);
    bit [1:0] status;
    u_ring.write_register(addr, value, status);
    if (status != STATUS_OK) begin
      report_error($sformatf("register %h write status %0d", addr, status));
    end
    if (addr == REG_CONTROL && status == STATUS_OK) begin
      host_enable = value[3:0];
    end
  endtask

  task automatic expect_register(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, string what);
    bit [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (value & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  task automatic learn_epoch();
    bit [31:0] data;
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      report_error($sformatf("STATUS %h without init_done", data));
    end
    expected_epoch = data[3:2];
    epoch_known = 1;
  endtask

  // Reset both domains from whatever state the flops hold
  task automatic start_run();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.reset_port();
    ring_rst_n = 1;
    rst_n = 1;
    ring_in_reset = 0;
    ring_quiet = 0;
    core_release_counting = 1;
    wait_ports_open();
    $display("cycle %0d: out of reset, ports ready", cycle);
    learn_epoch();
  endtask

  // Wait for scripted requests
  task automatic wait_host(int id, output request_t request);
    longint start;
    start = cycle;
    while (!script_requests[0].exists(id)) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        report_error($sformatf("host script step %0d gave no result", id));
        show_open();
        finish_run();
      end
    end
    request = script_requests[0][id];
  endtask

  task automatic wait_device(int id, output request_t request);
    longint start;
    start = cycle;
    while (!script_requests[1].exists(id)) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        report_error($sformatf("device script step %0d gave no result", id));
        show_open();
        finish_run();
      end
    end
    request = script_requests[1][id];
  endtask

  task automatic host_step(input int host, input int operation, input line_t addr, output request_t request);
    int id;
    id = u_hosts.post(host, operation, addr);
    wait_host(id, request);
  endtask

  task automatic device_step(input bit [1:0] opcode, input line_t addr, output request_t request);
    int id;
    id = u_device.post(opcode, addr);
    wait_device(id, request);
  endtask

  // Compare the flags of a directed result
  function automatic void expect_flags(request_t request, bit [1:0] grant, bit recalled, bit parked, bit retry,
                                       string what);
    bit [95:0] word;
    word = request.result;
    if (word[89:88] != grant || word[93] != recalled || word[94] != parked || word[95] != retry) begin
      report_error($sformatf("%s: %s result flags %b grant %0d, expected recalled %0d parked %0d retry %0d grant %0d",
                             what, request_text(request), word[95:91], word[89:88], recalled, parked, retry, grant));
    end
  endfunction

  // Snoops since a mark, by host, opcode and address
  function automatic int count_snoops(int mark, int host, bit [1:0] opcode, line_t addr);
    int count;
    count = 0;
    foreach (snoops[index]) begin
      if (index >= mark && (host < 0 || snoops[index].host == host) && snoops[index].opcode == opcode &&
          snoops[index].addr == addr) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void expect_snoop(int mark, int host, bit [1:0] opcode, line_t addr, string what);
    if (count_snoops(mark, host, opcode, addr) != 1) begin
      report_error($sformatf("%s: expected one BISnp %0d to host %0d for %h, saw %0d", what, opcode, host, addr,
                             count_snoops(mark, host, opcode, addr)));
    end
  endfunction

  function automatic void expect_no_snoop(int mark, string what);
    if (snoop_next != mark) begin
      report_error($sformatf("%s: %0d unexpected BISnps", what, snoop_next - mark));
    end
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Stop traffic and wait until nothing is open
  task automatic drain(int limit);
    longint start;
    u_hosts.traffic_on = 0;
    u_device.traffic_on = 0;
    start = cycle;
    while (!(u_hosts.idle() && u_device.idle() && u_hosts.snoops_idle() && host_table.size() == 0 &&
             device_table.size() == 0)) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        report_error($sformatf("traffic did not drain in %0d cycles", limit));
        show_open();
        finish_run();
      end
    end
    idle_cycles(20);
    $display("cycle %0d: drained, %0d results, %0d BISnps, %0d retries", cycle, results_seen, snoops_seen,
             retry_results);
  endtask

  // Counters that the slice keeps against what the ports showed
  task automatic check_counters(bit drops_known);
    bit [31:0] data;
    read_register(REG_RETRY_COUNT, data);
    if (data != 32'(retry_results)) begin
      report_error($sformatf("RETRY_COUNT %0d, %0d retry results seen", data, retry_results));
    end
    read_register(REG_RECALL_COUNT, data);
    if (data != 32'(recall_groups)) begin
      report_error($sformatf("RECALL_COUNT %0d, %0d recalls seen", data, recall_groups));
    end
    if (drops_known) begin
      read_register(REG_DROP_COUNT, data);
      if (data != 32'(stale_responses_sent)) begin
        report_error($sformatf("DROP_COUNT %0d, %0d stale BIRsps sent", data, stale_responses_sent));
      end
    end
  endtask


  // Small directed cases: lines in distinct banks and sets
  function automatic line_t test_line(int bank, int set, int tag, int line);
    return make_line(2'(bank), 8'(set), 17'(tag), 2'(line));
  endfunction

  // Release every line a host holds
  task automatic release_all(int host);
    line_t held[$];
    request_t request;
    foreach (cache[host][addr]) begin
      if (cache[host][addr].state != LINE_I) begin
        held.push_back(addr);
      end
    end
    foreach (held[index]) begin
      host_step(host, u_hosts.OP_RELEASE, held[index], request);
    end
  endtask

  task automatic run_basic();
    request_t request;
    line_t line_a;
    line_t line_b;
    line_t line_c;
    line_t line_d;
    line_t line_e;
    int mark;
    bit [31:0] data;
    bit [1:0] status;

    // Check registers after reset
    $display("cycle %0d: registers after reset", cycle);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h0000_003F, CONTROL_RESET, "CONTROL after reset");
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, "UE_COUNT after reset");
    expect_register(REG_UE_LOG, 32'h8000_0000, 0, "UE_LOG after reset");
    expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 0, "DROP_COUNT after reset");
    expect_register(REG_RECALL_COUNT, 32'hFFFF_FFFF, 0, "RECALL_COUNT after reset");
    expect_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, 0, "MERGE_COUNT after reset");
    expect_register(REG_SPLIT_COUNT, 32'hFFFF_FFFF, 0, "SPLIT_COUNT after reset");
    expect_register(REG_RETRY_COUNT, 32'hFFFF_FFFF, 0, "RETRY_COUNT after reset");
    u_ring.read_register(8'h0B, data, status);
    if (status != STATUS_BAD_ADDRESS) begin
      report_error($sformatf("read of unknown register 0B: status %0d", status));
    end
    u_ring.read_register(8'hFF, data, status);
    if (status != STATUS_BAD_ADDRESS) begin
      report_error($sformatf("read of unknown register FF: status %0d", status));
    end
    u_ring.write_register(REG_ID, 32'h1234_5678, status);
    if (status != STATUS_BAD_ADDRESS) begin
      report_error($sformatf("write of ID: status %0d", status));
    end
    u_ring.write_register(REG_UE_COUNT, 32'h0000_0055, status);
    if (status != STATUS_BAD_ADDRESS) begin
      report_error($sformatf("write of UE_COUNT: status %0d", status));
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, "UE_COUNT after a refused write");
    write_register(REG_CONTROL, 32'h0000_000A);
    expect_register(REG_CONTROL, 32'h0000_003F, 32'h0000_000A, "CONTROL written");
    write_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_CONTROL, 32'h0000_003F, CONTROL_RESET, "CONTROL restored");

    // Read shared from two hosts
    $display("cycle %0d: host opcodes", cycle);
    line_a = test_line(0, 8'h10, 17'h00123, 1);
    mark = snoop_next;
    host_step(0, u_hosts.OP_RD_S, line_a, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "first RD_S");
    host_step(1, u_hosts.OP_RD_S, line_a, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "second RD_S");
    expect_no_snoop(mark, "shared reads");

    // Upgrade by a third host recalls both sharers
    mark = snoop_next;
    host_step(2, u_hosts.OP_RD_E, line_a, request);
    expect_flags(request, GRANT_E, 1, 1, 0, "RD_E over two sharers");
    expect_snoop(mark, 0, BISNP_INV_BLK, sector_of(line_a), "RD_E over two sharers");
    expect_snoop(mark, 1, BISNP_INV_BLK, sector_of(line_a), "RD_E over two sharers");

    // Read shared of a dirty line takes the data back
    host_step(2, u_hosts.OP_STORE, line_a, request);
    mark = snoop_next;
    host_step(3, u_hosts.OP_RD_S, line_a, request);
    expect_flags(request, GRANT_S, 1, 1, 0, "RD_S of a dirty line");
    expect_snoop(mark, 2, BISNP_DATA, line_a, "RD_S of a dirty line");

    // Uncached read of a shared line
    mark = snoop_next;
    host_step(1, u_hosts.OP_RD_NC, line_a, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "RD_NC of a shared line");
    expect_no_snoop(mark, "RD_NC of a shared line");

    // Device read and write of the shared line
    device_step(DRD[1:0], line_a, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "DRD of a shared line");
    mark = snoop_next;
    device_step(DWR[1:0], line_a, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR of a shared line");
    if (count_snoops(mark, 3, BISNP_INV, line_a) != 1) begin
      report_error("DWR of a shared line did not invalidate host 3");
    end

    // Write back, clean drop and uncached write
    line_b = test_line(1, 8'h22, 17'h00456, 2);
    host_step(0, u_hosts.OP_RD_E, line_b, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "RD_E of an untracked line");
    host_step(0, u_hosts.OP_STORE, line_b, request);
    mark = snoop_next;
    host_step(0, u_hosts.OP_RELEASE, line_b, request);
    if (request.opcode != WR_WB) begin
      report_error("dirty release was not a WR_WB");
    end
    expect_flags(request, GRANT_NONE, 0, 0, 0, "WR_WB");
    device_step(DRD[1:0], line_b, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "DRD after WR_WB");
    expect_no_snoop(mark, "release then DRD");
    line_c = test_line(2, 8'h33, 17'h00789, 0);
    host_step(1, u_hosts.OP_RD_S, line_c, request);
    host_step(1, u_hosts.OP_RELEASE, line_c, request);
    if (request.opcode != EVICT) begin
      report_error("clean release was not an EVICT");
    end
    expect_flags(request, GRANT_NONE, 0, 0, 0, "EVICT");
    mark = snoop_next;
    host_step(2, u_hosts.OP_WR_NC, line_c, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "WR_NC of a released line");
    expect_no_snoop(mark, "WR_NC of a released line");

    // Device read of an exclusive line downgrades the owner
    line_d = test_line(3, 8'h44, 17'h00ABC, 3);
    host_step(1, u_hosts.OP_RD_E, line_d, request);
    mark = snoop_next;
    device_step(DRD[1:0], line_d, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD of an exclusive line");
    expect_snoop(mark, 1, BISNP_DATA, line_d, "DRD of an exclusive line");
    mark = snoop_next;
    host_step(0, u_hosts.OP_WR_NC, line_d, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "WR_NC of a line shared by another host");
    expect_snoop(mark, 1, BISNP_INV, line_d, "WR_NC of a line shared by another host");

    // Opcode and address errors on both ports
    $display("cycle %0d: opcode and address errors", cycle);
    mark = snoop_next;
    begin
      int id;
      line_t outside;
      outside = test_line(1, 8'h55, 17'h00001, 0);
      outside[45] = 1'b1;
      id = u_hosts.post_raw(2, 3'd6, test_line(0, 8'h10, 17'h00123, 1));
      wait_host(id, request);
      if (!request.result[92]) begin
        report_error("host opcode 6 without opcode error");
      end
      id = u_hosts.post_raw(3, 3'd7, test_line(0, 8'h10, 17'h00123, 2));
      wait_host(id, request);
      if (!request.result[92]) begin
        report_error("host opcode 7 without opcode error");
      end
      id = u_hosts.post_raw(1, RD_E, outside);
      wait_host(id, request);
      if (!request.result[90]) begin
        report_error("host RD_E above the slice without address error");
      end
      outside[45] = 1'b0;
      outside[29] = 1'b1;
      id = u_hosts.post_raw(0, WR_NC, outside);
      wait_host(id, request);
      if (!request.result[90]) begin
        report_error("host WR_NC at A[35] without address error");
      end
      id = u_device.post(2'd2, test_line(2, 8'h66, 17'h00002, 0));
      wait_device(id, request);
      if (!request.result[92]) begin
        report_error("device opcode 2 without opcode error");
      end
      id = u_device.post(2'd3, test_line(2, 8'h66, 17'h00002, 1));
      wait_device(id, request);
      if (!request.result[92]) begin
        report_error("device opcode 3 without opcode error");
      end
      id = u_device.post(DWR[1:0], outside);
      wait_device(id, request);
      if (!request.result[90]) begin
        report_error("device DWR at A[35] without address error");
      end
    end
    expect_no_snoop(mark, "error requests");

    // A disabled host gets a retry and is never snooped
    $display("cycle %0d: host enable", cycle);
    release_all(3);
    drain(4000);
    write_register(REG_CONTROL, 32'h0000_0017);
    line_e = test_line(1, 8'h77, 17'h00DEF, 1);
    mark = snoop_next;
    host_step(3, u_hosts.OP_RD_E, line_e, request);
    expect_flags(request, GRANT_NONE, 0, 0, 1, "RD_E from a disabled host");
    host_step(3, u_hosts.OP_RD_S, line_e, request);
    expect_flags(request, GRANT_NONE, 0, 0, 1, "RD_S from a disabled host");
    host_step(0, u_hosts.OP_RD_E, line_e, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "RD_E after a disabled host");
    expect_no_snoop(mark, "disabled host");
    write_register(REG_CONTROL, CONTROL_RESET);

    // Light random traffic over a few sets
    $display("cycle %0d: random traffic", cycle);
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 24; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8'h80 + index / 8, 17'h00100 + index % 3, index % 4));
      end
    end
    for (int index = 0; index < 24; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8'h80 + index / 8, 17'h00100 + index % 3, index % 4));
    end
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 20;
    u_device.traffic_on = 1;
    u_device.issue_percent = 15;
    idle_cycles(3000);
    drain(8000);
    check_counters(1);
    u_latency.report(1);
  endtask

  // Post a host and a device request in the same cycle and wait for both
  task automatic post_pair(input int host, input int operation, input line_t host_line, input bit [1:0] device_opcode,
                           input line_t device_line, output request_t host_request,
                           output request_t device_request);
    int host_id;
    int device_id;
    @(posedge clk);
    host_id = u_hosts.post(host, operation, host_line);
    device_id = u_device.post(device_opcode, device_line);
    wait_host(host_id, host_request);
    wait_device(device_id, device_request);
  endtask

  task automatic quiet(int limit);
    drain(limit);
    idle_cycles(40);
  endtask

  // Same-cycle requests of both ports for one sector: the host goes first
  task automatic tie_case(input int host, input int operation, input line_t host_line, input bit [1:0] device_opcode,
                          input line_t device_line, input bit device_recalls, string what);
    request_t host_request;
    request_t device_request;
    quiet(4000);
    post_pair(host, operation, host_line, device_opcode, device_line, host_request, device_request);
    if (host_request.accept_cycle != device_request.accept_cycle) begin
      report_error($sformatf("%s: requests accepted in cycles %0d and %0d, not together", what,
                             host_request.accept_cycle, device_request.accept_cycle));
      return;
    end
    if (host_request.result_cycle >= device_request.result_cycle) begin
      report_error($sformatf("%s: device result at %0d before host result at %0d", what,
                             device_request.result_cycle, host_request.result_cycle));
    end
    if (device_request.result[93] != device_recalls) begin
      report_error($sformatf("%s: device result recalled %0d, expected %0d", what, device_request.result[93],
                             device_recalls));
    end
  endtask

  task automatic run_collide();
    request_t host_request;
    request_t device_request;
    request_t request;
    int last_winner;
    int ids[$];
    longint accepted[$];
    line_t sector_line;

    // Exact outcomes need merges off
    write_register(REG_CONTROL, 32'h0000_000F);
    merges_possible = 0;

    // Same-bank pairs of different sectors take turns
    $display("cycle %0d: bank collisions", cycle);
    last_winner = -1;
    for (int round = 0; round < 12; round++) begin
      int host_latency;
      int device_latency;
      int winner;
      quiet(2000);
      post_pair(round % 4, u_hosts.OP_RD_S, test_line(round % 4, 8'h20 + round, 17'h00010, round % 4), DRD[1:0],
                test_line(round % 4, 8'h60 + round, 17'h00011, round % 4), host_request, device_request);
      if (host_request.accept_cycle != device_request.accept_cycle) begin
        report_error($sformatf("collision %0d: requests not accepted together", round));
        continue;
      end
      host_latency = int'(host_request.result_cycle - host_request.accept_cycle);
      device_latency = int'(device_request.result_cycle - device_request.accept_cycle);
      winner = host_latency < device_latency ? 0 : 1;
      if (host_latency == device_latency) begin
        report_error($sformatf("collision %0d: both requests took %0d cycles in one bank", round, host_latency));
      end
      if (last_winner == winner) begin
        report_error($sformatf("collision %0d: the %s port issued first twice in a row", round,
                               winner == 0 ? "host" : "device"));
      end
      last_winner = winner;
    end

    // A same-set stream of four sectors issues a line in every cycle but those of forced writes
    $display("cycle %0d: same-set and same-sector streams", cycle);
    quiet(2000);
    ids.delete();
    @(posedge clk);
    for (int index = 0; index < 16; index++) begin
      ids.push_back(u_hosts.post(0, u_hosts.OP_RD_E, test_line(2, 8'h91, 17'h00020 + index / 4, index % 4)));
    end
    accepted.delete();
    for (int index = 0; index < 16; index++) begin
      wait_host(ids[index], request);
      accepted.push_back(request.result_cycle);
      if (index > 0 && request.result_cycle > accepted[index - 1] + 2) begin
        report_error($sformatf("same-set stream: result %0d at %0d, %0d after the one before", index,
                               request.result_cycle, request.result_cycle - accepted[index - 1]));
      end
      if (index > 1 && request.result_cycle == accepted[index - 1] + 2 && accepted[index - 1] == accepted[index - 2] + 2) begin
        report_error($sformatf("same-set stream: two forced writes in a row before result %0d", index));
      end
    end

    // Other hosts and the device stream the same lines
    ids.delete();
    for (int index = 0; index < 16; index++) begin
      ids.push_back(u_hosts.post(1 + index % 3, u_hosts.OP_RD_S, test_line(2, 8'h91, 17'h00020 + index / 4, index % 4)));
      void'(u_device.post(index % 2 == 0 ? DRD[1:0] : DWR[1:0], test_line(2, 8'h91, 17'h00020 + index / 4, (index + 1) % 4)));
    end
    quiet(8000);

    // Allocations in twelve sets of one bank fill its write buffer, and each must still be recorded
    $display("cycle %0d: write buffer streams", cycle);
    for (int bank = 0; bank < 4; bank++) begin
      quiet(2000);
      ids.delete();
      @(posedge clk);
      for (int index = 0; index < 12; index++) begin
        ids.push_back(u_hosts.post(0, u_hosts.OP_RD_E, test_line(bank, 8'h40 + index, 17'h00070, index % 4)));
      end
      accepted.delete();
      for (int index = 0; index < 12; index++) begin
        wait_host(ids[index], request);
        accepted.push_back(request.result_cycle);
        expect_flags(request, GRANT_E, 0, 0, 0, $sformatf("write buffer stream in bank %0d", bank));
        if (index > 0 && request.result_cycle > accepted[index - 1] + 2) begin
          report_error($sformatf("write buffer stream in bank %0d: result %0d at %0d, %0d after the one before", bank,
                                 index, request.result_cycle, request.result_cycle - accepted[index - 1]));
        end
      end
      quiet(2000);
      ids.delete();
      for (int index = 0; index < 12; index++) begin
        ids.push_back(u_device.post(DWR[1:0], test_line(bank, 8'h40 + index, 17'h00070, index % 4)));
      end
      foreach (ids[index]) begin
        wait_device(ids[index], request);
        expect_flags(request, GRANT_NONE, 1, 1, 0, $sformatf("DWR after the write buffer stream in bank %0d", bank));
      end
    end
    quiet(2000);

    // All hosts share one sector, then one takes it exclusive
    for (int host = 0; host < 4; host++) begin
      for (int line = 0; line < 4; line++) begin
        void'(u_hosts.post(host, u_hosts.OP_RD_S, test_line(1, 8'hA3, 17'h00030, line)));
      end
    end
    quiet(4000);
    host_step(2, u_hosts.OP_RD_E, test_line(1, 8'hA3, 17'h00030, 1), request);
    expect_flags(request, GRANT_E, 1, 1, 0, "RD_E over three sharers");

    // Same-sector ties
    $display("cycle %0d: same-sector ties", cycle);
    sector_line = test_line(3, 8'hB4, 17'h00040, 0);
    tie_case(0, u_hosts.OP_RD_E, sector_line, DWR[1:0], sector_line, 1, "tie RD_E and DWR");
    tie_case(1, u_hosts.OP_RD_S, sector_line | 1, DRD[1:0], sector_line | 1, 0, "tie RD_S and DRD");
    tie_case(2, u_hosts.OP_WR_NC, sector_line | 2, DWR[1:0], sector_line | 2, 0, "tie WR_NC and DWR");
    tie_case(3, u_hosts.OP_RD_E, sector_line | 3, DRD[1:0], sector_line | 3, 1, "tie RD_E and DRD");
    tie_case(0, u_hosts.OP_RD_E, sector_line | 2, DWR[1:0], sector_line | 1, 1, "tie RD_E and DWR of a shared line");

    // Two ways of one word updated by passes one cycle apart
    $display("cycle %0d: two ways in one word", cycle);
    for (int round = 0; round < 8; round++) begin
      line_t first;
      line_t second;
      int bank;
      int word;
      bank = round / 2;
      word = round % 2;
      quiet(4000);
      if (word == 1) begin
        host_step(3, u_hosts.OP_RD_S, test_line(bank, 8'hC5, 17'h00050, 0), request);
        host_step(3, u_hosts.OP_RD_S, test_line(bank, 8'hC5, 17'h00051, 0), request);
      end
      first = test_line(bank, 8'hC5, 17'h00052 + 2 * word, 0);
      second = test_line(bank, 8'hC5, 17'h00053 + 2 * word, 0);
      host_step(0, u_hosts.OP_RD_S, first, request);
      host_step(1, u_hosts.OP_RD_S, second, request);
      quiet(2000);
      @(posedge clk);
      ids.delete();
      ids.push_back(u_hosts.post(0, u_hosts.OP_RD_E, first | 1));
      ids.push_back(u_hosts.post(1, u_hosts.OP_RD_E, second | 2));
      wait_host(ids[0], host_request);
      wait_host(ids[1], request);
      if (request.accept_cycle != host_request.accept_cycle + 1) begin
        report_error("two ways in one word: updates not one cycle apart");
      end
      expect_flags(host_request, GRANT_E, 0, 0, 0, $sformatf("bank %0d, first of two updates in one word", bank));
      expect_flags(request, GRANT_E, 0, 0, 0, $sformatf("bank %0d, second of two updates in one word", bank));
      device_step(DWR[1:0], first | 1, request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR after the first of two updates in one word");
      device_step(DWR[1:0], second | 2, request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR after the second of two updates in one word");
    end

    // Both ports hammer a few sets of one bank
    $display("cycle %0d: random traffic in one bank", cycle);
    write_register(REG_CONTROL, CONTROL_RESET);
    merges_possible = 1;
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 32; index++) begin
        u_hosts.pool[host].push_back(test_line(1, 8'hD0 + index % 4, 17'h00060 + index / 16, index % 4));
      end
    end
    for (int index = 0; index < 32; index++) begin
      u_device.pool.push_back(test_line(1, 8'hD0 + index % 4, 17'h00060 + index / 16, index % 4));
    end
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 40;
    u_device.traffic_on = 1;
    u_device.issue_percent = 40;
    idle_cycles(4000);
    drain(8000);
    check_counters(1);
    u_latency.report(1);
  endtask

  // Wait for a BISnp to a host for a line, or fail
  task automatic wait_snoop(input int mark, input int host, input bit [1:0] opcode, input line_t addr, string what);
    longint start;
    start = cycle;
    while (count_snoops(mark, host, opcode, addr) == 0) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        report_error($sformatf("%s: no BISnp %0d to host %0d for %h", what, opcode, host, addr));
        return;
      end
    end
  endtask

  // A victim chosen while its sector waits for the replay of its recall (counterexample P2)
  task automatic victim_under_recall(int offset);
    request_t request;
    request_t write_request;
    int mark;
    int write_id;
    int read_id;
    int bank;
    bit [7:0] set;
    line_t held;
    line_t neighbour;
    line_t fresh;

    // Fill the set so that NRU points at way 0
    bank = offset % 4;
    set = 8'hC0 + 8'(offset);
    held = test_line(bank, set, 17'h00180, 0);
    neighbour = test_line(bank, set, 17'h00181, 0);
    fresh = test_line(bank, set, 17'h00184, 0);
    host_step(0, u_hosts.OP_RD_S, held, request);
    host_step(0, u_hosts.OP_RD_S, held | 1, request);
    host_step(1, u_hosts.OP_RD_S, neighbour, request);
    host_step(2, u_hosts.OP_RD_S, test_line(bank, set, 17'h00182, 0), request);
    host_step(3, u_hosts.OP_RD_S, test_line(bank, set, 17'h00183, 0), request);

    // Let the read data arrive first, so that host 0 answers exactly 30 cycles after the BISnp
    while (fills.size() > 0) begin
      @(posedge clk);
    end

    // Recall line 0 of way 0, then allocate around the BIRsp
    u_hosts.snoop_delay_min = 30;
    u_hosts.snoop_delay_max = 30;
    mark = snoop_next;
    write_id = u_device.post(DWR[1:0], held);
    wait_snoop(mark, 0, BISNP_INV, held, "P2 device write");
    idle_cycles(20 + offset);
    read_id = u_hosts.post(0, u_hosts.OP_RD_S, fresh);
    wait_host(read_id, request);
    wait_device(write_id, write_request);
    quiet(2000);
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;

    // The replay wrote way 0, so the victim is way 1 and way 0 is never snooped again
    expect_flags(write_request, GRANT_NONE, 1, 1, 0, $sformatf("P2 offset %0d device write", offset));
    expect_flags(request, GRANT_S, 1, request.result[94], 0, $sformatf("P2 offset %0d allocation", offset));
    expect_snoop(mark, 0, BISNP_INV, held, $sformatf("P2 offset %0d", offset));
    expect_snoop(mark, 1, BISNP_INV_BLK, sector_of(neighbour), $sformatf("P2 offset %0d victim", offset));
    if (count_snoops(mark, 0, BISNP_INV_BLK, sector_of(held)) != 0) begin
      report_error($sformatf("P2 offset %0d: sector %h snooped again while its recall waited for its replay",
                             offset, sector_of(held)));
    end
  endtask

  // Wait until the agents have handed over every scripted request
  task automatic wait_accepted(string what);
    longint start;
    start = cycle;
    while (u_device.script.size() > 0 || u_device.presenting || u_hosts.script.size() > 0 || u_hosts.presenting) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        report_error($sformatf("%s: requests not accepted", what));
        show_open();
        finish_run();
      end
    end
  endtask

  // A full recall queue behind one host's BIRsp, then a read by that host (counterexample M1)
  task automatic full_queue_own_read();
    request_t request;
    request_t write_request;
    int mark;
    int write_id;
    int own_id;
    int device_ids[$];
    int host_ids[$];
    longint start;
    line_t sector;

    // Host 1 holds line 0, and the BISnp of a device write stays at the port
    sector = test_line(2, 8'hE8, 17'h00190, 0);
    host_step(1, u_hosts.OP_RD_S, sector, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "M1 first read");
    u_hosts.hold_bisnp = 1;
    mark = snoop_next;
    write_id = u_device.post(DWR[1:0], sector);
    wait_accepted("M1 device write");
    idle_cycles(4);

    // Park ten more device requests and four host requests behind it, which fills all 15 entries
    for (int index = 0; index < RQ_DEPTH - 6; index++) begin
      device_ids.push_back(u_device.post(index % 2 == 0 ? DRD[1:0] : DWR[1:0], sector | line_t'(1 + index % 3)));
    end
    wait_accepted("M1 device requests");
    idle_cycles(4);
    host_ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, sector | 1));
    host_ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, sector | 2));
    host_ids.push_back(u_hosts.post(2, u_hosts.OP_RD_S, sector | 2));
    host_ids.push_back(u_hosts.post(3, u_hosts.OP_RD_E, sector | 3));
    wait_accepted("M1 host requests");
    idle_cycles(40);

    // The owing host reads the held sector before it sees the BISnp
    own_id = u_hosts.post(1, u_hosts.OP_RD_S, sector | 1);
    wait_accepted("M1 read by the owing host");
    idle_cycles(40);
    u_hosts.hold_bisnp = 0;
    start = cycle;
    while (!u_hosts.script_done(own_id)) begin
      @(posedge clk);
      if (cycle > start + 3000) begin
        report_error("M1: host 1 RD_S to the sector that waits for its own BIRsp got no result, expected a retry");
        show_open();
        finish_run();
      end
    end

    // The read retries, the recall completes, and every request behind it parked
    wait_host(own_id, request);
    expect_flags(request, GRANT_NONE, 0, request.result[94], 1, "M1 read by the owing host");
    wait_device(write_id, write_request);
    expect_flags(write_request, GRANT_NONE, 1, 1, 0, "M1 device write");
    expect_snoop(mark, 1, BISNP_INV, sector, "M1 device write");
    foreach (device_ids[index]) begin
      wait_device(device_ids[index], request);
      if (!request.result[94]) begin
        report_error($sformatf("M1: %s did not park behind the recall", request_text(request)));
      end
    end
    foreach (host_ids[index]) begin
      wait_host(host_ids[index], request);
      if (!request.result[94]) begin
        report_error($sformatf("M1: %s did not park behind the recall", request_text(request)));
      end
    end
    quiet(4000);
  endtask

  // Probes on lines that no one holds, one every gap cycles, each of which must see the uncontended latency of 6.
  // RD_NC and DRD of untracked lines change no set, so no forced write can delay them.
  task automatic probe_latency(input int port, input int count, input int gap, input bit [3:0] banks, input int tag,
                               string what);
    int ids[$];
    int bank;
    int slow;
    request_t request;
    bank = 0;
    for (int index = 0; index < count; index++) begin
      line_t addr;
      while (!banks[bank]) begin
        bank = (bank + 1) % 4;
      end
      addr = test_line(bank, 8'(index), 17'(tag), index % 4);
      if (port == 0) begin
        ids.push_back(u_hosts.post(index % 4, u_hosts.OP_RD_NC, addr));
      end else begin
        ids.push_back(u_device.post(DRD[1:0], addr));
      end
      bank = (bank + 1) % 4;
      idle_cycles(gap);
    end
    slow = 0;
    foreach (ids[index]) begin
      if (port == 0) begin
        wait_host(ids[index], request);
      end else begin
        wait_device(ids[index], request);
      end
      if (request.result_cycle - request.accept_cycle != 6) begin
        slow++;
        report_error($sformatf("%s: %s accepted at %0d took %0d cycles, expected 6", what, request_text(request),
                               request.accept_cycle, request.result_cycle - request.accept_cycle));
      end
    end
    $display("cycle %0d: %s, %0d of %0d probes on time", cycle, what, count - slow, count);
  endtask

  // A device replay in one bank takes no issue slot of the host port in another. The host stream goes every
  // other cycle, because back-to-back passes of one bank can meet a forced write, and the second round shifts
  // it by a cycle so that one of them issues in the cycle of the replay.
  task automatic host_stream_across_replay();
    request_t request;
    int mark;
    int id;
    line_t line;
    u_hosts.snoop_delay_min = 20;
    u_hosts.snoop_delay_max = 20;
    for (int phase = 0; phase < 2; phase++) begin
      line = test_line(1, 8'h6A + 8'(phase), 17'h006F0, 2);
      host_step(2, u_hosts.OP_RD_E, line, request);
      quiet(2000);
      mark = snoop_next;
      id = u_device.post(DRD[1:0], line);
      wait_snoop(mark, 2, BISNP_DATA, line, "DRD before a host stream");
      idle_cycles(phase);
      probe_latency(0, 24, 2, 4'b0001, 17'h006F1 + phase, "host stream in bank 0 across a device replay in bank 1");
      wait_device(id, request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD replayed under a host stream");
      quiet(2000);
    end
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
  endtask

  // The snooped host reads its sector around its own BIRsp. Until the recall's request has replayed the read
  // must retry, and afterwards it is served, so it never parks.
  task automatic read_around_answer(input int offset, inout int retries, inout int served);
    request_t request;
    request_t read_request;
    int mark;
    int write_id;
    int read_id;
    line_t line;
    line = test_line(1, 8'hF0 + 8'(offset), 17'h00720 + 17'(offset), 0);
    host_step(3, u_hosts.OP_RD_E, line, request);

    // Let the read data arrive first, so that host 3 answers a fixed time after the BISnp
    while (fills.size() > 0) begin
      @(posedge clk);
    end
    mark = snoop_next;
    write_id = u_device.post(DRD[1:0], line);
    wait_snoop(mark, 3, BISNP_DATA, line, "DRD before a read by the snooped host");
    idle_cycles(offset);
    read_id = u_hosts.post_raw(3, RD_S, line | 1);
    wait_host(read_id, read_request);
    wait_device(write_id, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, $sformatf("DRD with a read by its snooped host %0d cycles behind",
                                                         offset));
    if (read_request.result[94] && !read_request.result[95]) begin
      report_error($sformatf("read by the snooped host %0d cycles after its BISnp parked (flags %b), expected a retry",
                             offset, read_request.result[95:88]));
    end
    if (snoops.exists(mark)) begin
      $display("cycle %0d: read %0d cycles after BIRsp of entry %0d, flags %b", cycle,
               read_request.accept_cycle - snoops[mark].answer_cycle, snoops[mark].bi_tag[4:0],
               read_request.result[95:88]);
    end
    retries += read_request.result[95];
    served += read_request.result[89:88] == GRANT_S;
    idle_cycles(40);
  endtask

  // Recalls and parked requests on entries across the queue, behind one recall that host 1 answers late
  task automatic entries_behind_slow_recall();
    request_t request;
    int mark;
    int id;
    int ids[$];
    int retries;
    int served;
    line_t held;
    line_t victim;
    line_t fresh;

    // Host 1 owns a line of bank 2 and answers its BISnp long after the steps below
    held = test_line(2, 8'hE4, 17'h00700, 0);
    host_step(1, u_hosts.OP_RD_E, held, request);
    quiet(2000);
    u_hosts.slow_host = 1;
    u_hosts.slow_delay = 3000;
    mark = snoop_next;
    ids.push_back(u_device.post(DRD[1:0], held));
    wait_snoop(mark, 1, BISNP_DATA, held, "slow recall");
    ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, held | 1));
    ids.push_back(u_hosts.post(2, u_hosts.OP_RD_S, held | 2));
    wait_accepted("requests parked behind the slow recall");
    idle_cycles(20);

    // Fill a set of bank 3 so that NRU points at way 0
    victim = test_line(3, 8'hE5, 17'h00710, 0);
    host_step(2, u_hosts.OP_RD_S, victim, request);
    for (int way = 1; way < 4; way++) begin
      host_step(0, u_hosts.OP_RD_S, test_line(3, 8'hE5, 17'h00710 + way, 0), request);
    end
    idle_cycles(20);

    // Recall way 0 for an exclusive read, then allocate into the set while that recall waits
    $display("cycle %0d: allocation behind the recall of its victim", cycle);
    u_hosts.snoop_delay_min = 300;
    u_hosts.snoop_delay_max = 300;
    mark = snoop_next;
    id = u_hosts.post(3, u_hosts.OP_RD_E, victim | 1);
    wait_snoop(mark, 2, BISNP_INV_BLK, victim, "RD_E over the future victim");
    fresh = test_line(3, 8'hE5, 17'h00714, 0);
    ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, fresh));
    wait_accepted("allocation behind its victim's recall");
    idle_cycles(12);
    probe_latency(0, 24, 3, 4'b0111, 17'h00730, "host probes while an allocation waits for its victim");
    probe_latency(1, 24, 3, 4'b0111, 17'h00731, "device probes while an allocation waits for its victim");
    wait_host(id, request);
    expect_flags(request, GRANT_E, 1, 1, 0, "RD_E over the future victim");
    wait_host(ids[$], request);
    expect_flags(request, GRANT_S, request.result[93], 1, 0, "allocation behind its victim's recall");
    if (request.result_cycle <= request.accept_cycle + 200) begin
      report_error("allocation finished before the recall of its victim");
    end
    u_hosts.snoop_delay_min = 30;
    u_hosts.snoop_delay_max = 30;
    idle_cycles(200);

    // Park more requests behind the slow recall, on both ends of the queue, and probe both ports
    $display("cycle %0d: requests parked across the queue", cycle);
    ids.push_back(u_hosts.post(3, u_hosts.OP_RD_S, held | 3));
    ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, held | 2));
    ids.push_back(u_hosts.post(2, u_hosts.OP_RD_S, held | 3));
    for (int index = 0; index < 4; index++) begin
      void'(u_device.post(index % 2 == 0 ? DRD[1:0] : DWR[1:0], held | line_t'(1 + index % 3)));
    end
    wait_accepted("requests parked across the queue");
    idle_cycles(12);
    probe_latency(0, 24, 4, 4'b1011, 17'h00732, "host probes beside parked requests");
    probe_latency(1, 24, 4, 4'b1011, 17'h00733, "device probes beside parked requests");

    // The snooped host reads around its own BIRsp
    $display("cycle %0d: reads by the snooped host around its BIRsp", cycle);
    retries = 0;
    served = 0;
    for (int offset = 20; offset < 36; offset++) begin
      read_around_answer(offset, retries, served);
    end
    $display("cycle %0d: %0d reads retried, %0d served", cycle, retries, served);

    // Let the slow recall finish and everything behind it replay
    u_hosts.slow_host = -1;
    quiet(8000);
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
  endtask

  // A device read parked behind a chain of host requests of a given length, whose head waits for a BISnp held at
  // the port. Nothing in the chain can replay, so probes on both ports must see the uncontended latency.
  task automatic device_behind_host_chain(int length);
    request_t request;
    int head_id;
    int host_ids[$];
    int device_id;
    int hosts[5] = '{3, 0, 3, 0, 3};
    int lines[5] = '{1, 2, 3, 3, 2};
    line_t line;
    string what;

    what = $sformatf("device read behind %0d host requests", length);
    line = test_line(3, 8'hE0 + 8'(length), 17'h00740, 0);
    host_step(1, u_hosts.OP_RD_E, line, request);
    quiet(2000);
    u_hosts.hold_bisnp = 1;
    head_id = u_hosts.post(2, u_hosts.OP_RD_S, line);
    wait_accepted({what, ": head"});
    idle_cycles(4);
    for (int index = 0; index < length - 1; index++) begin
      host_ids.push_back(u_hosts.post(hosts[index], u_hosts.OP_RD_S, line | line_t'(lines[index])));
      wait_accepted({what, ": chain"});
      idle_cycles(2);
    end
    device_id = u_device.post(DRD[1:0], line | 1);
    wait_accepted({what, ": device read"});
    idle_cycles(12);
    probe_latency(1, 24, 3, 4'b0111, 17'h00741 + 2 * length, {what, ", device probes"});
    probe_latency(0, 12, 4, 4'b0111, 17'h00742 + 2 * length, {what, ", host probes"});

    // Let the chain go, in order
    u_hosts.hold_bisnp = 0;
    wait_host(head_id, request);
    expect_flags(request, GRANT_S, 1, 1, 0, {what, ": head"});
    foreach (host_ids[index]) begin
      wait_host(host_ids[index], request);
      expect_flags(request, GRANT_S, 0, 1, 0, {what, ": parked host read"});
    end
    wait_device(device_id, request);
    expect_flags(request, GRANT_NONE, 0, 1, 0, {what, ": device read"});
    foreach (host_ids[index]) begin
      if (script_requests[0][host_ids[index]].result_cycle >= request.result_cycle) begin
        report_error($sformatf("%s: device read left at %0d, before a host request parked ahead of it", what,
                               request.result_cycle));
      end
    end
    quiet(2000);
    for (int host = 0; host < 4; host++) begin
      release_all(host);
    end
    quiet(2000);
  endtask

  // Two device reads parked in a chain keep their order while bursts of new requests meet the replays of recalls
  // in other sectors. The device read in front parks again behind the host's own recall, so the one behind it
  // must wait for it rather than for that recall.
  task automatic order_behind_bursts();
    request_t request;
    request_t front;
    request_t behind;
    int head_id;
    int host_id;
    int front_id;
    int behind_id;
    int mark;
    int ids[$];
    line_t line;
    line_t side;

    line = test_line(3, 8'hEC, 17'h00750, 0);
    host_step(1, u_hosts.OP_RD_E, line, request);
    for (int index = 0; index < 12; index++) begin
      host_step(3, u_hosts.OP_RD_E, test_line(index % 4, 8'hEC + 8'(index), 17'h00751, 0), request);
    end
    quiet(2000);

    // Host 1 answers late, and a host read and two device reads park behind the device read of its line
    u_hosts.slow_host = 1;
    u_hosts.slow_delay = 1100;
    u_hosts.snoop_delay_min = 30;
    u_hosts.snoop_delay_max = 30;
    mark = snoop_next;
    head_id = u_device.post(DRD[1:0], line);
    wait_snoop(mark, 1, BISNP_DATA, line, "chain behind bursts");
    host_id = u_hosts.post(2, u_hosts.OP_RD_E, line | 1);
    wait_accepted("chain behind bursts");
    idle_cycles(2);
    front_id = u_device.post(DRD[1:0], line | 2);
    idle_cycles(2);
    behind_id = u_device.post(DRD[1:0], line | 3);
    wait_accepted("chain behind bursts");
    idle_cycles(10);

    // Recall a line of another sector in each bank, and send a burst to that sector around the replay of its recall
    for (int index = 0; index < 12; index++) begin
      side = test_line(index % 4, 8'hEC + 8'(index), 17'h00751, 0);
      mark = snoop_next;
      ids.delete();
      ids.push_back(u_device.post(DWR[1:0], side));
      wait_snoop(mark, 3, BISNP_INV, side, "burst around a recall's replay");
      idle_cycles(29 + 2 * (index / 4));
      ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, side | 1));
      ids.push_back(u_hosts.post(2, u_hosts.OP_RD_S, side | 2));
      ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, side | 3));
      ids.push_back(u_device.post(DRD[1:0], side | 1));
      wait_device(ids[0], request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR before a burst");
      wait_host(ids[1], request);
      wait_host(ids[2], request);
      wait_host(ids[3], request);
      wait_device(ids[4], request);
      idle_cycles(10);
    end

    // The chain finishes in order
    wait_device(head_id, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "chain behind bursts, head");
    wait_host(host_id, request);
    expect_flags(request, GRANT_E, 1, 1, 0, "chain behind bursts, host RD_E");
    wait_device(front_id, front);
    wait_device(behind_id, behind);
    expect_flags(front, GRANT_NONE, front.result[93], 1, 0, "chain behind bursts, front device read");
    expect_flags(behind, GRANT_NONE, behind.result[93], 1, 0, "chain behind bursts, device read behind");
    if (behind.result_cycle <= front.result_cycle) begin
      report_error($sformatf("chain behind bursts: device read accepted at %0d left at %0d, before the one accepted at %0d (%0d)",
                             behind.accept_cycle, behind.result_cycle, front.accept_cycle, front.result_cycle));
    end
    u_hosts.slow_host = -1;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    quiet(4000);
    for (int host = 0; host < 4; host++) begin
      release_all(host);
    end
    quiet(2000);
  endtask

  task automatic run_recall();
    request_t request;
    request_t read_request;
    request_t write_request;
    int ids[$];
    int id;
    int mark;
    line_t line;

    write_register(REG_CONTROL, 32'h0000_000F);
    merges_possible = 0;

    // Four sectors fill a set, then NRU picks ways 0, 1 and 2 as victims
    $display("cycle %0d: victims by NRU", cycle);
    for (int way = 0; way < 4; way++) begin
      host_step(way, u_hosts.OP_RD_S, test_line(1, 8'h33, 17'h00100 + way, 0), request);
      expect_flags(request, GRANT_S, 0, 0, 0, "allocation into a free way");
    end
    for (int victim = 0; victim < 3; victim++) begin
      mark = snoop_next;
      host_step(0, u_hosts.OP_RD_S, test_line(1, 8'h33, 17'h00104 + victim, 0), request);
      expect_flags(request, GRANT_S, 1, 0, 0, "allocation that evicts");
      quiet(2000);
      expect_snoop(mark, victim, BISNP_INV_BLK, sector_of(test_line(1, 8'h33, 17'h00100 + victim, 0)),
                   "victim chosen by NRU");
    end

    // A recall that finds a grant still on its way to the host (second review, case 1)
    $display("cycle %0d: recall behind an undelivered read grant", cycle);
    quiet(2000);
    line = test_line(2, 8'h44, 17'h00110, 1);
    u_memory.hold_ready[0] = 1;
    id = u_hosts.post(0, u_hosts.OP_RD_E, line);
    idle_cycles(20);
    mark = snoop_next;
    void'(u_device.post(DWR[1:0], line));
    wait_snoop(mark, 0, BISNP_INV, line, "DWR behind an undelivered RD_E");
    idle_cycles(100);
    u_memory.hold_ready[0] = 0;
    wait_host(id, read_request);
    quiet(2000);
    expect_flags(read_request, GRANT_E, 0, 0, 0, "RD_E whose grant waited");
    foreach (finished[index]) begin
      if (finished[index].port == 1 && finished[index].addr == line) begin
        write_request = finished[index];
      end
    end
    if (write_request.result_cycle <= read_request.result_cycle) begin
      report_error("DWR result left before the RD_E it recalled");
    end

    // A device write held at res1 keeps a later host read behind it (second review, case 4)
    $display("cycle %0d: device write held at its result port", cycle);
    line = test_line(3, 8'h55, 17'h00120, 2);
    u_memory.hold_ready[1] = 1;
    id = u_device.post(DWR[1:0], line);
    idle_cycles(20);
    ids.delete();
    ids.push_back(u_hosts.post(1, u_hosts.OP_RD_E, line));
    idle_cycles(100);
    u_memory.hold_ready[1] = 0;
    wait_device(id, write_request);
    wait_host(ids[0], read_request);
    if (read_request.result_cycle <= write_request.result_cycle) begin
      report_error("RD_E result left before the older DWR of its line");
    end
    quiet(2000);

    // A host request on a sector recalled from its own host gets a retry, another host parks
    $display("cycle %0d: retry and park behind a recall", cycle);
    line = test_line(0, 8'h66, 17'h00130, 0);
    host_step(1, u_hosts.OP_RD_E, line, request);
    host_step(1, u_hosts.OP_STORE, line, request);
    u_hosts.snoop_delay_min = 150;
    u_hosts.snoop_delay_max = 150;
    mark = snoop_next;
    id = u_device.post(DRD[1:0], line);
    wait_snoop(mark, 1, BISNP_DATA, line, "DRD of a dirty line");
    ids.delete();
    ids.push_back(u_hosts.post_raw(1, RD_S, line | 1));
    ids.push_back(u_hosts.post(2, u_hosts.OP_RD_S, line | 2));
    wait_host(ids[0], request);
    expect_flags(request, GRANT_NONE, 0, request.result[94], 1, "own host request on a recalled sector");
    wait_host(ids[1], request);
    expect_flags(request, GRANT_S, 0, 1, 0, "other host request on a recalled sector");
    wait_device(id, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD of a dirty line");
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    quiet(2000);

    // Victim recalls of dirty sectors fill the queue while the host writes back (second review, case 2)
    $display("cycle %0d: recall queue full of dirty victims", cycle);
    for (int set = 0; set < 20; set++) begin
      for (int way = 0; way < 4; way++) begin
        void'(u_hosts.post(1, u_hosts.OP_RD_E, test_line(set % 4, 8'h80 + set, 17'h00140 + way, way)));
      end
    end
    for (int set = 0; set < 20; set++) begin
      for (int way = 0; way < 4; way++) begin
        void'(u_hosts.post(1, u_hosts.OP_STORE, test_line(set % 4, 8'h80 + set, 17'h00140 + way, way)));
      end
    end
    quiet(8000);
    u_hosts.snoop_delay_min = 200;
    u_hosts.snoop_delay_max = 400;
    ids.delete();
    for (int set = 0; set < 20; set++) begin
      ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, test_line(set % 4, 8'h80 + set, 17'h00150, set % 4)));
      void'(u_device.post(DRD[1:0], test_line(set % 4, 8'h80 + set, 17'h00141, 1)));
    end
    for (int set = 0; set < 20; set++) begin
      void'(u_hosts.post(2, u_hosts.OP_RD_S, test_line(set % 4, 8'h80 + set, 17'h00142, 2)));
    end
    quiet(20000);
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;

    // Allocations around the BIRsp of a recall of their victim (P2)
    $display("cycle %0d: victim under recall", cycle);
    for (int offset = 0; offset < 16; offset++) begin
      victim_under_recall(offset);
    end

    // Host issue beside a device replay, and requests on entries across the recall queue
    $display("cycle %0d: host stream across a device replay", cycle);
    host_stream_across_replay();
    $display("cycle %0d: entries behind a slow recall", cycle);
    entries_behind_slow_recall();
    $display("cycle %0d: device reads behind chains of host requests", cycle);
    for (int length = 1; length <= 5; length++) begin
      device_behind_host_chain(length);
    end
    $display("cycle %0d: chain order behind bursts of new requests", cycle);
    order_behind_bursts();

    // Random traffic with BISnp back-pressure, late and stale BIRsps
    $display("cycle %0d: random traffic with late and stale BIRsps", cycle);
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 48; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8'hA0 + index % 6, 17'h00160 + index / 12, index % 4));
      end
    end
    for (int index = 0; index < 48; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8'hA0 + index % 6, 17'h00160 + index / 12, (index + 1) % 4));
    end
    u_hosts.bisnp_stall_percent = 3;
    u_hosts.bisnp_stall_max = 80;
    u_hosts.late_percent = 10;
    u_hosts.stale_percent = 25;
    u_hosts.cold_percent = 5;
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 30;
    u_device.traffic_on = 1;
    u_device.issue_percent = 30;
    idle_cycles(6000);
    drain(20000);
    idle_cycles(200);
    $display("cycle %0d: %0d stale BIRsps sent", cycle, stale_responses_sent);
    u_hosts.bisnp_stall_percent = 0;
    u_hosts.late_percent = 0;
    u_hosts.stale_percent = 0;
    u_hosts.cold_percent = 0;
    check_counters(1);

    // Last, because a deadlock here ends the run (M1)
    $display("cycle %0d: full recall queue and a read by the owing host", cycle);
    full_queue_own_read();
    check_counters(1);
  endtask

  // Post all 64 lines of a region for one host
  task automatic stream_region(input int host, input int operation, input line_t base, output int last_id);
    for (int line = 0; line < 64; line++) begin
      last_id = u_hosts.post(host, operation, base | line_t'(line));
    end
  endtask

  function automatic line_t region_base(int tag, int index);
    return make_region_line(15'(tag), 8'(index), 4'd0, 2'd0);
  endfunction

  task automatic expect_count(input bit [7:0] addr, input bit [31:0] value, string what);
    expect_register(addr, 32'hFFFF_FFFF, value, what);
  endtask

  task automatic run_region();
    request_t request;
    int id;
    int mark;
    int merges;
    int splits;
    bit [31:0] split_start;
    line_t base;
    line_t other;
    bit [31:0] data;

    // A host streams a region exclusive and it merges
    $display("cycle %0d: merge of an exclusive region", cycle);
    base = region_base(15'h0040, 8'h21);
    stream_region(0, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    expect_count(REG_MERGE_COUNT, 1, "merge of a streamed region");
    merges = 1;
    splits = 0;

    // Region decisions for the owner
    mark = snoop_next;
    host_step(0, u_hosts.OP_RELEASE, base | 5, request);
    host_step(0, u_hosts.OP_RD_S, base | 5, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "owner RD_S in an exclusive region");
    host_step(0, u_hosts.OP_RELEASE, base | 6, request);
    host_step(0, u_hosts.OP_RD_E, base | 6, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "owner RD_E in an exclusive region");
    host_step(0, u_hosts.OP_RELEASE, base | 7, request);
    host_step(0, u_hosts.OP_RD_NC, base | 7, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "owner RD_NC in an exclusive region");
    expect_no_snoop(mark, "owner requests in its region");

    // Other requesters split sectors out
    $display("cycle %0d: splits", cycle);
    host_step(1, u_hosts.OP_RD_S, base | 9, request);
    expect_flags(request, GRANT_S, 1, 1, 0, "RD_S of another host in an exclusive region");
    expect_snoop(mark, 0, BISNP_INV_BLK, sector_of(base | 9), "split then RD_S");
    device_step(DRD[1:0], base | 17, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD in an exclusive region");
    device_step(DWR[1:0], base | 33, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR in an exclusive region");
    splits += 3;
    expect_count(REG_SPLIT_COUNT, splits, "three splits");

    // A shared region: device reads pass, another host splits
    $display("cycle %0d: merge of a shared region", cycle);
    base = region_base(15'h0041, 8'h22);
    stream_region(2, u_hosts.OP_RD_S, base, id);
    quiet(4000);
    merges++;
    expect_count(REG_MERGE_COUNT, merges, "merge of a shared region");
    mark = snoop_next;
    device_step(DRD[1:0], base | 40, request);
    expect_flags(request, GRANT_NONE, 0, 0, 0, "DRD in a shared region");
    host_step(3, u_hosts.OP_RD_S, base | 41, request);
    expect_flags(request, GRANT_S, 0, 1, 0, "RD_S of another host in a shared region");
    expect_no_snoop(mark, "shared region");
    splits++;
    host_step(2, u_hosts.OP_RD_E, base | 50, request);
    expect_flags(request, GRANT_E, 0, 1, 0, "owner RD_E in a shared region");
    splits++;
    expect_count(REG_SPLIT_COUNT, splits, "splits of a shared region");

    // Requests one to four cycles behind the last line of a merging region (R1)
    $display("cycle %0d: requests racing a merge", cycle);
    for (int offset = 1; offset <= 4; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        quiet(4000);
        base = region_base(15'h0050 + 3 * offset + kind, 8'h30 + 3 * offset + kind);
        stream_region(0, u_hosts.OP_RD_E, base, id);
        for (int filler = 1; filler < offset; filler++) begin
          void'(u_hosts.post(3, u_hosts.OP_RD_NC, test_line(filler, 8'hF0, 17'h00070 + filler, 0)));
        end
        case (kind)
          0: void'(u_hosts.post(2, u_hosts.OP_RD_S, base | line_t'(4 * offset + 1)));
          1: void'(u_hosts.post(1, u_hosts.OP_RD_E, base | line_t'(16 + 4 * offset)));
          default: begin
            wait_host(id, request);
            idle_cycles(offset - 1);
            void'(u_device.post(DWR[1:0], base | line_t'(32 + 4 * offset + 2)));
          end
        endcase
        quiet(4000);
      end
    end

    // Requests racing a split of the same region
    $display("cycle %0d: requests racing a split", cycle);
    base = region_base(15'h0060, 8'h40);
    stream_region(1, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge clk);
      void'(u_device.post(DRD[1:0], base | line_t'(4 * offset)));
      if (offset > 0) begin
        idle_cycles(offset);
      end
      void'(u_hosts.post(3, u_hosts.OP_RD_S, base | line_t'(4 * offset + 1)));
      void'(u_device.post(DWR[1:0], base | line_t'(4 * offset + 2)));
      void'(u_hosts.post(1, u_hosts.OP_RELEASE, base | line_t'(4 * offset + 3)));
      quiet(4000);
    end

    // Two regions on one index complete while the first merges (second review, case 3)
    $display("cycle %0d: two regions on one index", cycle);
    read_register(REG_MERGE_COUNT, data);
    base = region_base(15'h0070, 8'h50);
    other = region_base(15'h0071, 8'h50);
    for (int line = 0; line < 64; line++) begin
      if (line % 4 != 3) begin
        void'(u_hosts.post(0, u_hosts.OP_RD_E, other | line_t'(line)));
      end
    end
    stream_region(0, u_hosts.OP_RD_E, base, id);
    for (int line = 3; line < 64; line += 4) begin
      void'(u_hosts.post(0, u_hosts.OP_RD_E, other | line_t'(line)));
    end
    quiet(6000);
    expect_count(REG_MERGE_COUNT, data + 1, "one merge of two regions on one index");
    for (int line = 0; line < 64; line += 9) begin
      device_step(DWR[1:0], base | line_t'(line), request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR in the first of two regions on one index");
      device_step(DWR[1:0], other | line_t'(line), request);
      expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR in the second of two regions on one index");
    end

    // A split fill whose victim is being recalled waits for that recall
    $display("cycle %0d: split fill behind a victim recall", cycle);
    begin
      request_t write_request;
      request_t split_request;
      int write_id;
      int split_id;
      line_t victim;
      base = region_base(15'h00A0, 8'hA4);
      read_register(REG_MERGE_COUNT, data);
      stream_region(0, u_hosts.OP_RD_S, base, id);
      quiet(4000);
      expect_count(REG_MERGE_COUNT, data + 1, "merge before a split fill");
      for (int way = 0; way < 4; way++) begin
        host_step(1, u_hosts.OP_RD_S, test_line(bank_of(base), set_of(base), 17'h000A8 + way, 0), request);
      end
      victim = test_line(bank_of(base), set_of(base), 17'h000A8, 0);
      u_hosts.snoop_delay_min = 150;
      u_hosts.snoop_delay_max = 150;
      mark = snoop_next;
      write_id = u_device.post(DWR[1:0], victim);
      wait_snoop(mark, 1, BISNP_INV, victim, "device write of the victim");
      split_id = u_hosts.post(2, u_hosts.OP_RD_S, base | 1);
      wait_host(split_id, split_request);
      wait_device(write_id, write_request);
      quiet(4000);
      u_hosts.snoop_delay_min = 2;
      u_hosts.snoop_delay_max = 20;
      expect_flags(split_request, GRANT_S, 0, 1, 0, "RD_S whose split fill met a held victim");
      if (split_request.result_cycle <= write_request.result_cycle) begin
        report_error("split fill took way 0 before the recall of its sector had replayed");
      end
      if (count_snoops(mark, -1, BISNP_INV_BLK, sector_of(victim)) != 0) begin
        report_error("split fill evicted a sector that was being recalled");
      end
    end

    // The owner's RD_E behind a device write that splits its sector (counterexample P1)
    $display("cycle %0d: owner read behind a splitting device write", cycle);
    read_register(REG_SPLIT_COUNT, split_start);
    for (int round = 0; round < 4; round++) begin
      request_t write_request;
      int write_id;
      int read_id;
      int delay;
      delay = 1 + 3 * round;
      base = region_base(15'h0090 + round, 8'h90 + round);
      read_register(REG_MERGE_COUNT, data);
      stream_region(1, u_hosts.OP_RD_S, base, id);
      quiet(4000);
      expect_count(REG_MERGE_COUNT, data + 1, "P1 merge");
      mark = snoop_next;
      write_id = u_device.post(DWR[1:0], base);
      while (u_device.script.size() > 0 || u_device.presenting) begin
        @(posedge clk);
      end
      idle_cycles(delay);
      read_id = u_hosts.post(1, u_hosts.OP_RD_E, base | 1);
      wait_host(read_id, request);
      wait_device(write_id, write_request);
      quiet(4000);

      // The read retries, or is granted once the device write is done
      expect_flags(write_request, GRANT_NONE, 1, 1, 0, $sformatf("P1 device write, read %0d cycles behind", delay));
      expect_snoop(mark, 1, BISNP_INV, base, $sformatf("P1 device write, read %0d cycles behind", delay));
      if (!request.result[95] && !(request.result[89:88] == GRANT_E &&
                                   request.result_cycle > write_request.result_cycle)) begin
        report_error($sformatf("P1: RD_E %0d cycles behind the device write: flags %b at %0d, device write at %0d",
                               delay, request.result[95:88], request.result_cycle, write_request.result_cycle));
      end
    end
    expect_count(REG_SPLIT_COUNT, split_start + 4, "P1 splits");

    // Streams, device splits and host traffic together
    $display("cycle %0d: random traffic with streams", cycle);
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 32; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8 * (index / 4) + 2 * host, 17'h00210 + host, index % 4));
      end
    end
    for (int index = 0; index < 64; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8 * (index / 4) + 2 * (index % 4), 17'h00210 + index % 4,
                                        (index / 4) % 4));
    end
    u_hosts.stream_gap = 60;
    u_device.split_permille = 40;
    u_device.shared_percent = 10;
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 60;
    u_device.traffic_on = 1;
    u_device.issue_percent = 40;
    idle_cycles(6000);
    drain(20000);
    check_counters(1);
  endtask

  task automatic wait_ring_idle(int limit);
    longint start;
    start = cycle;
    while (!u_ring.idle()) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        report_error("ring frames not delivered");
        return;
      end
    end
  endtask

  task automatic expect_status(input bit write, input bit [7:0] addr, input bit [31:0] value, input bit [1:0] status,
                               string what);
    bit [1:0] seen;
    bit [31:0] data;
    bit lost;
    u_ring.access(write, addr, value, seen, data, lost);
    if (lost || seen != status) begin
      report_error($sformatf("%s: register %h %s status %0d%s, expected %0d", what, addr, write ? "write" : "read",
                             seen, lost ? " (lost)" : "", status));
    end
  endtask

  task automatic run_ring();
    bit [31:0] data;
    bit [31:0] resets;
    bit [1:0] status;
    int ids[$];

    // Every register and the status codes
    $display("cycle %0d: registers", cycle);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    for (int addr = 2; addr <= 10; addr++) begin
      read_register(8'(addr), data);
    end
    for (int addr = 11; addr < 256; addr += 37) begin
      expect_status(0, 8'(addr), 32'h0, STATUS_BAD_ADDRESS, "unknown register");
      expect_status(1, 8'(addr), 32'h1234_5678, STATUS_BAD_ADDRESS, "unknown register");
    end
    for (int addr = 0; addr <= 10; addr++) begin
      if (addr != REG_CONTROL) begin
        expect_status(1, 8'(addr), 32'hFFFF_FFFF, STATUS_BAD_ADDRESS, "read-only register");
      end
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    write_register(REG_CONTROL, 32'h0000_0005);
    expect_register(REG_CONTROL, 32'h0000_003F, 32'h0000_0005, "CONTROL written");
    write_register(REG_CONTROL, 32'hFFFF_FFDF);
    expect_register(REG_CONTROL, 32'h0000_003F, 32'h0000_001F, "CONTROL with unused bits written");
    read_register(REG_CORE_RESETS, resets);
    read_register(REG_STATUS, data);
    expect_register(REG_STATUS, 32'h0000_000F, {28'h0, resets[1:0], 2'b01}, "STATUS read twice");

    // Frames for other nodes pass through in order with our own accesses
    $display("cycle %0d: forwarding under back-pressure", cycle);
    u_ring.out_stall_percent = 35;
    u_ring.out_stall_max = 6;
    u_ring.in_gap_percent = 30;
    for (int round = 0; round < 24; round++) begin
      bit [3:0] hop;
      hop = 4'(1 + round % 15);
      void'(u_ring.send(u_ring.header(FRAME_READ, hop, 2'd0, 8'(round)), 16'($urandom), 16'($urandom)));
      void'(u_ring.send(u_ring.header(FRAME_WRITE, hop, 2'd0, REG_CONTROL), 16'h0000, 16'h0000));
      void'(u_ring.send(u_ring.header(FRAME_RESPONSE, 4'(round % 16), 2'(round % 3), 8'($urandom)), 16'($urandom),
                        16'($urandom)));
      void'(u_ring.send(u_ring.header(FRAME_OTHER, 4'(round % 16), 2'(round % 4), 8'($urandom)), 16'($urandom),
                        16'($urandom)));
      void'(u_ring.send(u_ring.header(FRAME_READ, 4'd0, 2'd0, REG_ID), 16'($urandom), 16'($urandom)));
    end
    wait_ring_idle(40000);
    expect_register(REG_CONTROL, 32'h0000_003F, 32'h0000_001F, "CONTROL after forwarded writes");
    u_ring.out_stall_percent = 0;
    u_ring.in_gap_percent = 0;

    // Core traffic while registers are read
    $display("cycle %0d: register reads under core traffic", cycle);
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 16; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8'h70 + index / 4, 17'h00400 + host, index % 4));
      end
    end
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 30;
    for (int round = 0; round < 10; round++) begin
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under traffic");
      read_register(REG_RECALL_COUNT, data);
    end
    drain(8000);
    check_counters(1);

    // Accesses during core reset and init answer with status 1
    $display("cycle %0d: accesses during core reset and init", cycle);
    ids.delete();
    fork
      core_reset_pulse(CORE_RESET_MIN);
    join_none
    idle_cycles(8);
    expect_status(0, REG_ID, 32'h0, STATUS_BUSY, "read during core init");
    expect_status(1, REG_CONTROL, 32'h0000_0003, STATUS_BUSY, "write during core init");
    expect_status(0, 8'h3C, 32'h0, STATUS_BUSY, "unknown register during core init");
    wait_ports_open();
    expect_register(REG_CONTROL, 32'h0000_003F, CONTROL_RESET, "CONTROL after a write refused in init");
    expect_register(REG_CORE_RESETS, 32'h0000_00FF, resets + 1, "CORE_RESETS after a core reset");
    expect_register(REG_STATUS, 32'h0000_000F, {28'h0, 2'(resets + 1), 2'b11}, "STATUS after a core reset");
    expect_register(REG_STATUS, 32'h0000_000F, {28'h0, 2'(resets + 1), 2'b01}, "STATUS read again");
    learn_epoch();
  endtask

  // A parked request whose replay finds a parity error. The head of the chain is a DRD whose own recall is held
  // at the BISnp port, and its replay writes the set, which stores way 0 with bad parity. The first request behind
  // it then finds the error, in its own sector (variant 0) or in the other sector of way 0 (variant 1). Every
  // request behind it must keep its place, and a device write sent around the parity recall goes last.
  task automatic parity_in_park_chain(int variant, int offset);
    request_t head;
    request_t request;
    request_t chain[5];
    request_t late;
    int head_id;
    int ids[5];
    int late_id;
    int late_read_id;
    request_t late_read;
    int mark;
    bit [7:0] set;
    line_t own;
    line_t other;
    line_t bad;
    bit [31:0] count_before;
    string what;

    what = $sformatf("parity in a park chain, variant %0d offset %0d", variant, offset);
    set = 8'h70 + 8'(offset / 4 + variant);
    own = test_line(2, set, 17'h00360, 0);
    other = test_line(2, set, 17'h00361, 0);
    read_register(REG_UE_COUNT, count_before);

    // Put the chain's sector in way 0, or another sector there first
    if (variant == 1) begin
      host_step(0, u_hosts.OP_RD_S, other, request);
      expect_flags(request, GRANT_S, 0, 0, 0, {what, ": sector in way 0"});
    end
    host_step(1, u_hosts.OP_RD_E, own, request);
    expect_flags(request, GRANT_E, 0, 0, 0, {what, ": owner's read"});
    quiet(2000);
    bad = variant == 0 ? sector_of(own) : sector_of(other);

    // Hold the recall's BISnp and park requests of both ports behind it
    u_hosts.hold_bisnp = 1;
    u_hosts.snoop_delay_min = 30;
    u_hosts.snoop_delay_max = 30;
    mark = snoop_next;
    head_id = u_device.post(DRD[1:0], own);
    wait_accepted({what, ": head"});
    idle_cycles(4);
    ids[0] = u_hosts.post(2, u_hosts.OP_RD_S, own | 1);
    idle_cycles(2);
    ids[1] = u_device.post(DWR[1:0], own | 2);
    idle_cycles(2);
    ids[2] = u_hosts.post(3, u_hosts.OP_RD_S, own | 3);
    idle_cycles(2);
    ids[3] = u_device.post(DRD[1:0], own | 1);
    idle_cycles(2);
    ids[4] = u_hosts.post(0, u_hosts.OP_RD_E, own | 2);
    wait_accepted({what, ": chain"});
    idle_cycles(20);

    // Arm the injection, so the head's replay writes way 0 with bad parity
    write_register(REG_CONTROL, 32'h0000_002F);
    $display("cycle %0d: %s, chain parked and injection armed", cycle, what);
    u_hosts.hold_bisnp = 0;
    wait_snoop(mark, 1, BISNP_DATA, own, what);

    // Send a device write and a read by the owner once the error is found, around the BIRsps of the parity recall
    wait_host(ids[0], chain[0]);
    idle_cycles(offset);
    late_id = u_device.post(DWR[1:0], own | 3);
    late_read_id = u_hosts.post(1, u_hosts.OP_RD_NC, own | 2);

    wait_device(head_id, head);
    wait_device(ids[1], chain[1]);
    wait_host(ids[2], chain[2]);
    wait_device(ids[3], chain[3]);
    wait_host(ids[4], chain[4]);
    wait_device(late_id, late);
    wait_host(late_read_id, late_read);
    quiet(4000);
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;

    // The head is served, and the first replay behind it finds the error and recalls the bad sector
    expect_flags(head, GRANT_NONE, 1, 1, 0, {what, ": head DRD"});
    if (head.result[91]) begin
      report_error($sformatf("%s: head DRD reports the error that its own write stored", what));
    end
    if (!chain[0].result[91] || chain[0].result[89:88] != GRANT_NONE || chain[0].result[95] || !chain[0].result[94]) begin
      report_error($sformatf("%s: %s flags %b, expected a parked result with the uncorrectable error", what,
                             request_text(chain[0]), chain[0].result[95:88]));
    end
    for (int host = 0; host < 4; host++) begin
      if (count_snoops(mark, host, BISNP_INV_BLK, bad) != 1) begin
        report_error($sformatf("%s: %0d BISNP_INV_BLK of sector %h to host %0d after the error, expected 1", what,
                               count_snoops(mark, host, BISNP_INV_BLK, bad), bad, host));
      end
    end
    for (int index = 1; index < 5; index++) begin
      if (chain[index].result[91]) begin
        report_error($sformatf("%s: %s also reports the error, which was dropped", what,
                               request_text(chain[index])));
      end
    end
    if (variant == 0) begin

      // The parity recall snoops every host, so host requests behind it retry and device requests wait
      expect_flags(chain[1], GRANT_NONE, chain[1].result[93], 1, 0, {what, ": DWR behind the parity recall"});
      expect_flags(chain[2], GRANT_NONE, 0, chain[2].result[94], 1, {what, ": host 3 read behind the parity recall"});
      expect_flags(chain[3], GRANT_NONE, chain[3].result[93], 1, 0, {what, ": DRD behind the parity recall"});
      expect_flags(chain[4], GRANT_NONE, 0, chain[4].result[94], 1, {what, ": host 0 read behind the parity recall"});
    end else begin

      // The chain's own sector is untouched and is served in order
      expect_flags(chain[1], GRANT_NONE, chain[1].result[93], 1, 0, {what, ": DWR behind the error"});
      expect_flags(chain[2], GRANT_S, chain[2].result[93], 1, 0, {what, ": host 3 read behind the error"});
      expect_flags(chain[3], GRANT_NONE, chain[3].result[93], 1, 0, {what, ": DRD behind the error"});
      expect_flags(chain[4], GRANT_E, 1, 1, 0, {what, ": host 0 RD_E behind the error"});
    end

    // Device results of the sector leave in acceptance order
    if (!(head.result_cycle < chain[1].result_cycle && chain[1].result_cycle < chain[3].result_cycle &&
          chain[3].result_cycle < late.result_cycle)) begin
      report_error($sformatf("%s: device results at %0d, %0d, %0d and %0d, expected in acceptance order", what,
                             head.result_cycle, chain[1].result_cycle, chain[3].result_cycle, late.result_cycle));
    end
    if (chain[0].result_cycle <= head.result_cycle || chain[1].result_cycle <= chain[0].result_cycle) begin
      report_error($sformatf("%s: %s left at %0d, outside the head at %0d and the DWR at %0d", what,
                             request_text(chain[0]), chain[0].result_cycle, head.result_cycle,
                             chain[1].result_cycle));
    end
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, count_before + 1, {what, ": UE_COUNT"});

    // The bad way was dropped, so its sector allocates again without a recall
    write_register(REG_CONTROL, 32'h0000_000F);
    release_all(0);
    release_all(1);
    release_all(3);
    quiet(2000);
    mark = snoop_next;
    host_step(1, u_hosts.OP_RD_S, bad | 1, request);
    expect_flags(request, GRANT_S, 0, 0, 0, {what, ": read of the dropped sector"});
    expect_no_snoop(mark, {what, ": read of the dropped sector"});
    release_all(1);
    quiet(2000);
  endtask

  // First BISnp since a mark, by host, opcode and address
  function automatic int find_snoop(int mark, int host, bit [1:0] opcode, line_t addr);
    foreach (snoops[index]) begin
      if (index >= mark && snoops[index].host == host && snoops[index].opcode == opcode && snoops[index].addr == addr) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A new device write that finds a parity error while a chain is parked on its sector takes the uncorrectable error
  // result at once. The bad write is a release of another sector of the set, so the head's replay is still held.
  task automatic parity_ahead_of_chain();
    request_t request;
    request_t head;
    request_t chain[3];
    request_t late;
    int head_id;
    int ids[3];
    int mark;
    line_t own;
    line_t other;
    bit [31:0] count_before;
    string what;

    what = "new device write over a parity error ahead of a chain";
    $display("cycle %0d: %s", cycle, what);
    own = test_line(2, 8'h7C, 17'h00370, 0);
    other = test_line(2, 8'h7C, 17'h00371, 0);
    read_register(REG_UE_COUNT, count_before);

    // Put the other sector in way 0 and the chain's sector in way 1
    host_step(0, u_hosts.OP_RD_S, other, request);
    host_step(0, u_hosts.OP_RD_S, other | 1, request);
    host_step(1, u_hosts.OP_RD_E, own, request);
    expect_flags(request, GRANT_E, 0, 0, 0, {what, ": owner's read"});
    quiet(2000);

    // Hold the head's BISnp and park requests of both ports behind it
    u_hosts.hold_bisnp = 1;
    mark = snoop_next;
    head_id = u_device.post(DRD[1:0], own);
    wait_accepted({what, ": head"});
    idle_cycles(4);
    ids[0] = u_device.post(DWR[1:0], own | 2);
    idle_cycles(2);
    ids[1] = u_hosts.post(3, u_hosts.OP_RD_S, own | 3);
    idle_cycles(2);
    ids[2] = u_device.post(DRD[1:0], own | 1);
    wait_accepted({what, ": chain"});
    idle_cycles(20);

    // Corrupt way 0 through a release of the other sector, then send the new device write
    write_register(REG_CONTROL, 32'h0000_002F);
    host_step(0, u_hosts.OP_RELEASE, other | 1, request);
    if (request.result[91]) begin
      report_error($sformatf("%s: the release that stored the bad way reports the error", what));
    end
    device_step(DWR[1:0], own | 3, late);
    if (!late.result[91] || late.result[95:94] != 0 || late.result[92] || late.result[90:88] != 0) begin
      report_error($sformatf("%s: %s flags %b, expected the uncorrectable error at once", what, request_text(late),
                             late.result[95:88]));
    end
    if (u_device.idle() && device_table.size() != 3) begin
      report_error($sformatf("%s: %0d device requests open after the new write, expected the 3 parked ones", what,
                             device_table.size()));
    end

    // Let the chain go
    u_hosts.hold_bisnp = 0;
    wait_device(head_id, head);
    wait_device(ids[0], chain[0]);
    wait_host(ids[1], chain[1]);
    wait_device(ids[2], chain[2]);
    quiet(4000);
    expect_flags(head, GRANT_NONE, 1, 1, 0, {what, ": head DRD"});
    expect_flags(chain[0], GRANT_NONE, chain[0].result[93], 1, 0, {what, ": parked DWR"});
    expect_flags(chain[2], GRANT_NONE, chain[2].result[93], 1, 0, {what, ": parked DRD"});
    if (!(late.result_cycle < head.result_cycle && head.result_cycle < chain[0].result_cycle &&
          chain[0].result_cycle < chain[2].result_cycle)) begin
      report_error($sformatf("%s: device results at %0d (new write), %0d, %0d and %0d", what, late.result_cycle,
                             head.result_cycle, chain[0].result_cycle, chain[2].result_cycle));
    end
    for (int host = 0; host < 4; host++) begin
      expect_snoop(mark, host, BISNP_INV_BLK, sector_of(other), {what, ": recall of the bad way"});
    end
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, count_before + 1, {what, ": UE_COUNT"});
    write_register(REG_CONTROL, 32'h0000_000F);
    for (int host = 0; host < 4; host++) begin
      release_all(host);
    end
    quiet(2000);
  endtask

  // A chain V, W, P, Q parked behind a device read. V's replay starts its own recall, so W parks again behind it,
  // and a release of another sector of the set stores the bad way between the replays of W and P. P then keeps its
  // entry for the parity recall, and Q, behind P, must still wait for W. The head's line is released while its
  // BISnp is held, so the head's replay lowers nothing and the injection is left for the release. P is a host 3
  // RD_S, or a device read when device_middle is set, so that W, P and Q share the device queue. Fillers are device
  // reads of a sector in the next bank, parked behind a held recall of their own. They hold recall queue entries
  // while the chain is accepted, so the chain lands on other entries, which the BISnp tags show.
  task automatic parity_behind_reparked(int bank, int fillers, bit device_middle, int offset);
    request_t request;
    request_t head;
    request_t chain[4];
    request_t release_request;
    request_t filler_requests[$];
    request_t device_order[$];
    int head_id;
    int ids[4];
    int filler_ids[$];
    int release_id;
    int mark;
    int head_snoop;
    int parity_snoop;
    int head_entry;
    int parity_entry;
    longint start;
    longint anchor;
    int found;
    int tag;
    line_t own;
    line_t other;
    line_t filler;
    bit [31:0] count_before;
    bit [31:0] count_after;
    string what;
    string finder;

    what = $sformatf("parity behind a chain parked again, bank %0d, %0d fillers%s, offset %0d", bank, fillers,
                     device_middle ? ", device middle" : "", offset);
    tag = 17'h00380;
    if (bank != 2 || fillers != 0 || device_middle) begin
      tag = 17'h003A0 + 32 * fillers + 4 * bank + (device_middle ? 2 : 0);
    end
    own = test_line(bank, 8'h80 + 8'(offset), tag, 0);
    other = test_line(bank, 8'h80 + 8'(offset), tag + 1, 0);
    filler = test_line((bank + 1) % 4, 8'hA0 + 8'(offset), tag, 0);
    read_register(REG_UE_COUNT, count_before);

    // Put the other sector in way 0, and give host 1 line 0 in E and line 2 in S
    host_step(0, u_hosts.OP_RD_S, other, request);
    host_step(0, u_hosts.OP_RD_S, other | 1, request);
    host_step(1, u_hosts.OP_RD_E, own, request);
    host_step(1, u_hosts.OP_RD_S, own | 2, request);
    if (fillers > 0) begin
      host_step(1, u_hosts.OP_RD_E, filler, request);
    end
    quiet(2000);

    // Park the fillers behind a held recall of their own sector
    u_hosts.hold_bisnp = 1;
    u_hosts.snoop_delay_min = 30;
    u_hosts.snoop_delay_max = 30;
    mark = snoop_next;
    for (int index = 0; index < fillers; index++) begin
      filler_ids.push_back(u_device.post(DRD[1:0], filler | line_t'(index % 4)));
      wait_accepted({what, ": filler"});
      idle_cycles(2);
    end

    // Park the chain behind a device read of line 0
    head_id = u_device.post(DRD[1:0], own);
    wait_accepted({what, ": head"});
    idle_cycles(4);
    ids[0] = u_hosts.post(2, u_hosts.OP_RD_E, own | 1);
    idle_cycles(2);
    ids[1] = u_device.post(DRD[1:0], own | 3);
    idle_cycles(2);
    if (device_middle) begin
      ids[2] = u_device.post(DRD[1:0], own | 2);
    end else begin
      ids[2] = u_hosts.post(3, u_hosts.OP_RD_S, own | 3);
    end
    idle_cycles(2);
    ids[3] = u_device.post(DRD[1:0], own | 1);
    wait_accepted({what, ": chain"});
    idle_cycles(20);

    // Release line 0 and the filler line under the held BISnps, then arm the injection
    host_step(1, u_hosts.OP_RELEASE, own, request);
    if (fillers > 0) begin
      host_step(1, u_hosts.OP_RELEASE, filler, request);
    end
    idle_cycles(10);
    write_register(REG_CONTROL, 32'h0000_002F);
    u_hosts.hold_bisnp = 0;

    // Answer V's recall late, and send the release some cycles after the head's BIRsp
    head_snoop = -1;
    start = cycle;
    while (head_snoop < 0 || !snoops[head_snoop].answered) begin
      @(posedge clk);
      head_snoop = find_snoop(mark, 1, BISNP_DATA, own);
      if (cycle > start + 2000) begin
        report_error($sformatf("%s: head's BISnp not answered", what));
        break;
      end
    end
    u_hosts.slow_host = 1;
    u_hosts.slow_delay = 300;
    anchor = head_snoop >= 0 ? snoops[head_snoop].answer_cycle : cycle;
    while (cycle < anchor + offset) begin
      @(posedge clk);
    end
    release_id = u_hosts.post(0, u_hosts.OP_RELEASE, other | 1);

    wait_device(head_id, head);
    wait_host(ids[0], chain[0]);
    wait_device(ids[1], chain[1]);
    if (device_middle) begin
      wait_device(ids[2], chain[2]);
    end else begin
      wait_host(ids[2], chain[2]);
    end
    wait_device(ids[3], chain[3]);
    wait_host(release_id, release_request);
    foreach (filler_ids[index]) begin
      wait_device(filler_ids[index], request);
      filler_requests.push_back(request);
    end
    quiet(4000);
    u_hosts.slow_host = -1;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;

    // Report who found the error and the entry of its recall, and check one recall of the bad way
    found = release_request.result[91] + head.result[91];
    finder = "";
    foreach (chain[index]) begin
      found += chain[index].result[91];
      if (chain[index].result[91]) begin
        finder = {finder, " ", request_text(chain[index])};
        if (chain[index].result[89:88] != GRANT_NONE || chain[index].result[95] || !chain[index].result[94]) begin
          report_error($sformatf("%s: %s flags %b, expected a parked result with the uncorrectable error", what,
                                 request_text(chain[index]), chain[index].result[95:88]));
        end
      end
    end
    foreach (filler_requests[index]) begin
      found += filler_requests[index].result[91];
    end
    parity_snoop = find_snoop(mark, 0, BISNP_INV_BLK, sector_of(other));
    head_entry = head_snoop >= 0 ? int'(snoops[head_snoop].bi_tag[4:0]) : -1;
    parity_entry = parity_snoop >= 0 ? int'(snoops[parity_snoop].bi_tag[4:0]) : -1;
    $display("cycle %0d: %s, error found by%s, head's recall from entry %0d, parity recall from entry %0d", cycle,
             what, finder == "" ? " no chain request" : finder, head_entry, parity_entry);
    read_register(REG_UE_COUNT, count_after);
    if (count_after != count_before + 32'(found) || found != 1 || finder == "") begin
      report_error($sformatf("%s: UE_COUNT went from %0d to %0d with %0d error results, expected one in the chain",
                             what, count_before, count_after, found));
    end
    for (int host = 0; host < 4; host++) begin
      if (count_snoops(mark, host, BISNP_INV_BLK, sector_of(other)) != 1) begin
        report_error($sformatf("%s: %0d recalls of the bad way to host %0d, expected 1", what,
                               count_snoops(mark, host, BISNP_INV_BLK, sector_of(other)), host));
      end
    end

    // Device results of the sector leave in acceptance order. Only a result with the error may pass older ones,
    // and each one it passes shows parked.
    device_order = '{head, chain[1]};
    if (device_middle) begin
      device_order.push_back(chain[2]);
    end
    device_order.push_back(chain[3]);
    for (int later = 1; later < device_order.size(); later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (device_order[later].result_cycle < device_order[earlier].result_cycle &&
            !(device_order[later].result[91] && device_order[earlier].result[94])) begin
          report_error($sformatf("%s: %s left at %0d, ahead of the older %s at %0d", what,
                                 request_text(device_order[later]), device_order[later].result_cycle,
                                 request_text(device_order[earlier]), device_order[earlier].result_cycle));
        end
      end
    end
    write_register(REG_CONTROL, 32'h0000_000F);
    for (int host = 0; host < 4; host++) begin
      release_all(host);
    end
    quiet(2000);
  endtask

  // Print one check of the region entry parity step, or fail it
  function automatic void region_check(bit ok, string what, string seen);
    if (ok) begin
      $display("cycle %0d: region entry parity, %s: ok", cycle, what);
    end else begin
      report_error($sformatf("region entry parity, %s: %s", what, seen));
    end
  endfunction

  task automatic region_register(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, string what);
    bit [31:0] data;
    read_register(addr, data);
    region_check((data & mask) == (value & mask), what,
                 $sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  // Result flags [95:88] without retry, opcode error or address error
  function automatic bit [7:0] flag_word(bit parked, bit recalled, bit error, bit [1:0] grant);
    return {1'b0, parked, recalled, 1'b0, error, 1'b0, grant};
  endfunction

  function automatic void region_flags(request_t request, bit [7:0] flags, string what);
    region_check(request.result[95:88] == flags, what,
                 $sformatf("%s flags %b, expected %b", request_text(request), request.result[95:88], flags));
  endfunction

  // Compare UE_COUNT with its last reading plus the passes since, and keep the new reading
  task automatic region_ue_count(input int passes, inout bit [31:0] count, input string what);
    bit [31:0] data;
    read_register(REG_UE_COUNT, data);
    region_check(data == count + 32'(passes), what, $sformatf("UE_COUNT went from %0d to %0d, expected %0d more",
                                                              count, data, passes));
    count = data;
  endtask

  // A request on the bad index gets the uncorrectable error alone, and UE_COUNT counts its one pass
  task automatic region_error_result(input request_t request, inout bit [31:0] count, input string what);
    region_flags(request, flag_word(0, 0, 1, GRANT_NONE), {what, ", uncorrectable error and grant 0"});
    region_ue_count(1, count, {"UE_COUNT one more after ", what});
  endtask

  // The owner's release and RD_S of one line, which see only the region table when the entry is good
  task automatic region_owner_read(input int owner, input line_t line, string what);
    request_t request;
    host_step(owner, u_hosts.OP_RELEASE, line, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), {what, ", owner's release"});
    host_step(owner, u_hosts.OP_RD_S, line, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_E), {what, ", owner's RD_S granted E"});
  endtask

  // Wait long enough after the last request that no merge or split can be in flight
  task automatic region_settle();
    quiet(4000);
    idle_cycles(128);
  endtask

  // After a core reset nothing is injected: two passes over one set of an index, then a merge and its region
  // decisions, and UE_COUNT stays 0
  task automatic region_after_init(input line_t index_base, input line_t region, input string what);
    request_t request;
    int id;
    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, {"CONTROL after ", what});
    region_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, {"UE_COUNT after ", what});
    region_register(REG_UE_LOG, 32'h8000_0000, 0, {"UE_LOG not valid after ", what});
    host_step(1, u_hosts.OP_RD_S, index_base | 13, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_S), $sformatf("host 1 RD_S on index %h served after %s",
                                                                 region_index_of(index_base), what));
    device_step(DRD[1:0], index_base | 30, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), $sformatf("device DRD on index %h served after %s",
                                                                    region_index_of(index_base), what));
    host_step(2, u_hosts.OP_RD_S, index_base | 13, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_S), {"host 2 RD_S over the set that host 1 wrote after ", what});
    stream_region(0, u_hosts.OP_RD_E, region, id);
    quiet(4000);
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, 1, {"MERGE_COUNT after the first merge since ", what});
    region_owner_read(0, region | 6, $sformatf("index %h after %s", region_index_of(region), what));
    device_step(DRD[1:0], region | 26, request);
    region_flags(request, flag_word(1, 1, 0, GRANT_NONE), $sformatf("device DRD on index %h splits and recalls",
                                                                    region_index_of(region)));
    quiet(2000);
    region_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, {"UE_COUNT still 0 after ", what});
  endtask

  // A parity error injected into a region entry with CONTROL.inject_region_parity. The step starts right after a core
  // reset, so that UE_COUNT and UE_LOG are clear and the log takes the region error as the first one.
  task automatic region_entry_parity();
    request_t request;
    int id;
    int mark;
    bit [31:0] count;
    int merges;
    line_t bad;
    line_t base;
    line_t line;
    bit [31:0] log_value;
    bit [31:0] data;
    bit [1:0] status;
    bit lost;

    // Arm with no region complete and no request for 128 cycles, so the next merge takes the error
    $display("cycle %0d: region entry parity, armed after a core reset", cycle);
    region_settle();
    write_register(REG_CONTROL, 32'h0000_005F);
    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6] reads as 0 when armed");

    // A host streams region index 61 and the merge writes its entry with bad parity
    bad = region_base(15'h0120, 8'h61);
    stream_region(0, u_hosts.OP_RD_E, bad, id);
    quiet(4000);
    merges = 1;
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the armed merge");

    // Every request on index 61 finds the error on either port, whatever its sector, region tag or opcode
    $display("cycle %0d: region entry parity, requests on the bad index", cycle);
    count = 0;
    mark = snoop_next;
    host_step(1, u_hosts.OP_RD_S, bad | 13, request);
    region_error_result(request, count, "host 1 RD_S in sector 3");
    log_value = 32'h8000_1000 | 32'h61;
    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG valid, region bit, index 61, bank and way 0");
    device_step(DRD[1:0], bad | 30, request);
    region_error_result(request, count, "device DRD in sector 7");
    host_step(0, u_hosts.OP_RELEASE, bad | 44, request);
    region_error_result(request, count, "owner's release in sector 11");
    host_step(2, u_hosts.OP_RD_S, region_base(15'h0121, 8'h61) | 23, request);
    region_error_result(request, count, "host 2 RD_S with another region tag");
    device_step(DWR[1:0], region_base(15'h0122, 8'h61) | 37, request);
    region_error_result(request, count, "device DWR with another region tag");
    quiet(2000);
    region_check(snoop_next == mark, "no BISnp from the passes that found the error",
                 $sformatf("%0d BISnps", snoop_next - mark));

    // The next index down is served normally
    host_step(1, u_hosts.OP_RD_S, region_base(15'h0120, 8'h60) | 13, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_S), "host 1 RD_S on index 60 served");
    device_step(DRD[1:0], region_base(15'h0120, 8'h60) | 30, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), "device DRD on index 60 served");
    region_ue_count(0, count, "UE_COUNT unchanged by index 60");

    // Arm twice: the merge of index 62 takes the only error and the merge of index 63 is good
    $display("cycle %0d: region entry parity, armed twice", cycle);
    region_settle();
    write_register(REG_CONTROL, 32'h0000_005F);
    write_register(REG_CONTROL, 32'h0000_005F);
    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6] reads as 0 when armed twice");
    base = region_base(15'h0123, 8'h62);
    stream_region(2, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    merges++;
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 62");
    mark = snoop_next;
    host_step(3, u_hosts.OP_RD_S, base | 21, request);
    region_error_result(request, count, "host 3 RD_S on index 62 after arming twice");
    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG keeps index 61 after the error on index 62");
    base = region_base(15'h0124, 8'h63);
    stream_region(3, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    merges++;
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 63");
    region_owner_read(3, base | 6, "index 63 after arming twice");
    device_step(DRD[1:0], base | 26, request);
    region_flags(request, flag_word(1, 1, 0, GRANT_NONE), "device DRD on index 63 splits and recalls");
    quiet(2000);
    region_check(count_snoops(mark, -1, BISNP_DATA, base | 26) == 1, "one BISNP_DATA for the split sector of index 63",
                 $sformatf("%0d BISNP_DATA for %h", count_snoops(mark, -1, BISNP_DATA, base | 26), base | 26));
    region_ue_count(0, count, "UE_COUNT unchanged by index 63");

    // One write arms both fields: the allocation takes the bank error and the merge of index 64 the region error
    $display("cycle %0d: region entry parity, both fields in one write", cycle);
    region_settle();
    write_register(REG_CONTROL, 32'h0000_007F);
    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6:5] read as 0 when both are armed");
    line = test_line(1, 8'hA0, 17'h00390, 1);
    host_step(0, u_hosts.OP_RD_S, line, request);
    region_flags(request, flag_word(0, 0, 0, GRANT_S), "allocation that stores the bank error");
    quiet(2000);
    base = region_base(15'h0125, 8'h64);
    stream_region(1, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    merges++;
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 64");
    mark = snoop_next;
    host_step(2, u_hosts.OP_RD_S, line, request);
    region_check(request.result[91] && request.result[89:88] == GRANT_NONE && !request.result[95],
                 "host 2 RD_S finds the bank error", $sformatf("flags %b", request.result[95:88]));
    quiet(2000);
    for (int host = 0; host < 4; host++) begin
      region_check(count_snoops(mark, host, BISNP_INV_BLK, sector_of(line)) == 1,
                   $sformatf("BISNP_INV_BLK to host %0d after the bank error", host),
                   $sformatf("%0d seen", count_snoops(mark, host, BISNP_INV_BLK, sector_of(line))));
    end
    region_ue_count(1, count, "UE_COUNT one more after the bank error");
    mark = snoop_next;
    device_step(DRD[1:0], base | 50, request);
    region_error_result(request, count, "device DRD on index 64 after arming both");
    quiet(2000);
    region_check(snoop_next == mark, "no BISnp from the pass over index 64",
                 $sformatf("%0d BISnps", snoop_next - mark));
    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG keeps index 61 after the bank and region errors");

    // The entry of index 61 stays bad until a core reset
    host_step(2, u_hosts.OP_RD_E, bad | 59, request);
    region_error_result(request, count, "host 2 RD_E on index 61 after later merges");

    // A ring reset alone keeps the field armed, so the next merge takes the error
    $display("cycle %0d: region entry parity, ring reset while armed", cycle);
    region_settle();
    write_register(REG_CONTROL, 32'h0000_005F);
    ring_reset_pulse(RING_RESET_MIN);
    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL kept through the ring reset");
    base = region_base(15'h0127, 8'h66);
    stream_region(3, u_hosts.OP_RD_E, base, id);
    quiet(4000);
    merges++;
    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 66");
    mark = snoop_next;
    device_step(DRD[1:0], base | 41, request);
    region_error_result(request, count, "device DRD on index 66 after a ring reset while armed");
    quiet(2000);
    region_check(snoop_next == mark, "no BISnp from the pass over index 66",
                 $sformatf("%0d BISnps", snoop_next - mark));

    // A core reset while both fields are armed injects nothing, and init clears the bad entries
    $display("cycle %0d: region entry parity, core reset while armed", cycle);
    region_settle();
    write_register(REG_CONTROL, 32'h0000_007F);
    core_reset_pulse(CORE_RESET_MIN);
    wait_ports_open();
    learn_epoch();
    region_after_init(bad, region_base(15'h0126, 8'h65), "a core reset while armed");

    // A CONTROL write refused during init arms nothing
    $display("cycle %0d: region entry parity, CONTROL write during core init", cycle);
    region_settle();
    fork
      core_reset_pulse(CORE_RESET_MIN);
    join_none
    idle_cycles(8);
    u_ring.access(1, REG_CONTROL, 32'h0000_007F, status, data, lost);
    region_check(!lost && status == STATUS_BUSY, "CONTROL write during core init gets status 1",
                 $sformatf("status %0d%s", status, lost ? " (lost)" : ""));
    wait_ports_open();
    learn_epoch();
    region_after_init(region_base(15'h0128, 8'h68), region_base(15'h0129, 8'h69), "a CONTROL write during init");
  endtask

  task automatic run_parity();
    request_t request;
    int chain_offset_first;
    int chain_offset_last;
    int reparked_fillers[3] = '{0, 3, 5};
    int reparked_offsets[4] = '{9, 13, 16, 20};
    int mark;
    line_t line;
    line_t other;

    write_register(REG_CONTROL, 32'h0000_000F);
    merges_possible = 0;

    // Inject into way 0 of an empty set and find it on the next pass
    $display("cycle %0d: parity error in way 0", cycle);
    write_register(REG_CONTROL, 32'h0000_002F);
    expect_register(REG_CONTROL, 32'h0000_003F, 32'h0000_000F, "inject_parity reads as 0");
    line = test_line(2, 8'h5A, 17'h00300, 1);
    host_step(1, u_hosts.OP_RD_S, line, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "allocation written with bad parity");
    quiet(2000);
    mark = snoop_next;
    host_step(2, u_hosts.OP_RD_S, line, request);
    if (!request.result[91] || request.result[89:88] != 0 || request.result[95]) begin
      report_error($sformatf("pass over bad parity: flags %b", request.result[95:88]));
    end
    quiet(2000);
    for (int host = 0; host < 4; host++) begin
      expect_snoop(mark, host, BISNP_INV_BLK, sector_of(line), "recall after a parity error");
    end
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 1, "UE_COUNT after one error");
    expect_register(REG_UE_LOG, 32'hFFFF_FFFF, 32'h8000_0000 | (2 << 8) | 8'h5A, "UE_LOG of the first error");
    mark = snoop_next;
    host_step(2, u_hosts.OP_RD_S, line, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "allocation after the bad way was invalidated");
    expect_no_snoop(mark, "allocation after a parity error");

    // A write into way 2 stores way 0 of the set with bad parity
    $display("cycle %0d: parity error injected by a write into way 2", cycle);
    host_step(0, u_hosts.OP_RD_S, test_line(1, 8'h5B, 17'h00310, 0), request);
    host_step(1, u_hosts.OP_RD_S, test_line(1, 8'h5B, 17'h00311, 0), request);
    quiet(2000);
    write_register(REG_CONTROL, 32'h0000_002F);
    other = test_line(1, 8'h5B, 17'h00312, 3);
    host_step(3, u_hosts.OP_RD_E, other, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "allocation into way 2 with bad parity");
    quiet(2000);
    mark = snoop_next;
    device_step(DRD[1:0], test_line(1, 8'h5B, 17'h00310, 0), request);
    if (!request.result[91]) begin
      report_error($sformatf("DRD in a set with bad parity: flags %b", request.result[95:88]));
    end
    quiet(2000);
    line = test_line(1, 8'h5B, 17'h00310, 0);
    for (int host = 0; host < 4; host++) begin
      expect_snoop(mark, host, BISNP_INV_BLK, sector_of(line), "recall of way 0 after a write into way 2");
    end
    if (count_snoops(mark, -1, BISNP_INV_BLK, sector_of(other)) != 0) begin
      report_error("way 2 recalled after a parity error injected into way 0");
    end
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 2, "UE_COUNT after two errors");
    expect_register(REG_UE_LOG, 32'hFFFF_FFFF, 32'h8000_0000 | (2 << 8) | 8'h5A, "UE_LOG keeps the first error");

    // A release reports the error and leaves the way, the next pass recalls it
    $display("cycle %0d: parity error found by a release", cycle);
    write_register(REG_CONTROL, 32'h0000_002F);
    line = test_line(0, 8'h5C, 17'h00320, 2);
    host_step(1, u_hosts.OP_RD_E, line, request);
    host_step(1, u_hosts.OP_STORE, line, request);
    quiet(2000);
    mark = snoop_next;
    host_step(1, u_hosts.OP_RELEASE, line, request);
    if (!request.result[91] || request.result[95:93] != 0) begin
      report_error($sformatf("release over bad parity: flags %b", request.result[95:88]));
    end
    quiet(2000);
    expect_no_snoop(mark, "release over bad parity");
    host_step(2, u_hosts.OP_RD_E, line, request);
    if (!request.result[91]) begin
      report_error($sformatf("RD_E after a release over bad parity: flags %b", request.result[95:88]));
    end
    quiet(2000);
    for (int host = 0; host < 4; host++) begin
      expect_snoop(mark, host, BISNP_INV_BLK, sector_of(line), "recall after a release found bad parity");
    end
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 4, "UE_COUNT after four errors");

    // A disabled host is not snooped after an error
    $display("cycle %0d: parity error with a disabled host", cycle);
    release_all(3);
    quiet(2000);
    write_register(REG_CONTROL, 32'h0000_0027);
    line = test_line(3, 8'h5D, 17'h00330, 0);
    host_step(0, u_hosts.OP_RD_S, line, request);
    quiet(2000);
    mark = snoop_next;
    host_step(1, u_hosts.OP_RD_S, line, request);
    quiet(2000);
    for (int host = 0; host < 3; host++) begin
      expect_snoop(mark, host, BISNP_INV_BLK, sector_of(line), "recall of enabled hosts after a parity error");
    end
    if (count_snoops(mark, 3, BISNP_INV_BLK, sector_of(line)) != 0) begin
      report_error("disabled host snooped after a parity error");
    end
    write_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 5, "UE_COUNT after five errors");

    // A dropped way keeps its NRU bit, so the victim after a refill is way 1
    $display("cycle %0d: NRU after a parity error", cycle);
    quiet(2000);
    begin
      line_t sectors[6];
      for (int way = 0; way < 6; way++) begin
        sectors[way] = test_line(1, 8'h5E, 17'h00340 + way, 0);
      end
      for (int way = 0; way < 4; way++) begin
        host_step(1, u_hosts.OP_RD_S, sectors[way], request);
      end
      host_step(2, u_hosts.OP_RD_S, sectors[1], request);
      quiet(2000);
      write_register(REG_CONTROL, 32'h0000_002F);
      host_step(2, u_hosts.OP_RD_S, sectors[2], request);
      expect_flags(request, GRANT_S, 0, 0, 0, "hit that stores way 0 with bad parity");
      quiet(2000);
      mark = snoop_next;
      host_step(2, u_hosts.OP_RD_S, sectors[3], request);
      if (!request.result[91]) begin
        report_error($sformatf("pass over a bad way 0 in a full set: flags %b", request.result[95:88]));
      end
      quiet(2000);
      expect_snoop(mark, 1, BISNP_INV_BLK, sector_of(sectors[0]), "recall of the bad way 0 of a full set");
      host_step(3, u_hosts.OP_RD_S, sectors[1], request);
      host_step(0, u_hosts.OP_RD_S, sectors[4], request);
      expect_flags(request, GRANT_S, 0, 0, 0, "allocation into the dropped way");
      mark = snoop_next;
      host_step(0, u_hosts.OP_RD_S, sectors[5], request);
      expect_flags(request, GRANT_S, 1, 0, 0, "allocation after the dropped way was refilled");
      quiet(2000);
      for (int host = 1; host < 4; host++) begin
        expect_snoop(mark, host, BISNP_INV_BLK, sector_of(sectors[1]), "victim way 1 after a parity drop");
      end
      if (count_snoops(mark, -1, BISNP_INV_BLK, sector_of(sectors[2])) != 0) begin
        report_error("victim way 2 after a parity drop, so the dropped way's NRU bit changed");
      end
    end

    // One write of inject_parity corrupts exactly one set, even under a stream of writes
    $display("cycle %0d: one injection under traffic", cycle);
    begin
      int ids[$];
      int found;
      bit written;
      bit [31:0] count_before;
      read_register(REG_UE_COUNT, count_before);
      written = 0;
      fork
        begin
          write_register(REG_CONTROL, 32'h0000_002F);
          written = 1;
        end
      join_none
      for (int index = 0; index < 192; index++) begin
        ids.push_back(u_hosts.post(0, u_hosts.OP_RD_S, test_line(index % 4, 8'h10 + 8'(index / 4), 17'h00350, 0)));
      end
      foreach (ids[index]) begin
        wait_host(ids[index], request);
      end
      while (!written) begin
        @(posedge clk);
      end
      quiet(2000);
      ids.delete();
      for (int index = 0; index < 192; index++) begin
        ids.push_back(u_hosts.post(1, u_hosts.OP_RD_S, test_line(index % 4, 8'h10 + 8'(index / 4), 17'h00350, 0)));
      end
      found = 0;
      foreach (ids[index]) begin
        wait_host(ids[index], request);
        found += request.result[91];
      end
      quiet(2000);
      if (found != 1) begin
        report_error($sformatf("one write of inject_parity under traffic left %0d bad sets", found));
      end
      expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, count_before + 1, "UE_COUNT after one injection under traffic");
    end

    // Parity errors found by the replay of a parked request
    for (int offset = 0; offset < 6; offset++) begin
      parity_in_park_chain(0, 8 * offset);
      parity_in_park_chain(1, 8 * offset);
    end
    parity_ahead_of_chain();
    if (!$value$plusargs("chain_first=%d", chain_offset_first)) begin
      chain_offset_first = 0;
    end
    if (!$value$plusargs("chain_last=%d", chain_offset_last)) begin
      chain_offset_last = 24;
    end
    for (int offset = chain_offset_first; offset <= chain_offset_last; offset++) begin
      parity_behind_reparked(2, 0, 0, offset);
    end

    // Repeat it in every bank with a device read as P, and with fillers that move the chain to lower entries. The
    // offsets fall inside the windows in which W, P and Q find the error.
    for (int bank = 0; bank < 4; bank++) begin
      foreach (reparked_fillers[filler_index]) begin
        foreach (reparked_offsets[offset_index]) begin
          parity_behind_reparked(bank, reparked_fillers[filler_index], 1, reparked_offsets[offset_index]);
        end
      end
    end

    // A core reset clears the count and the log
    core_reset_pulse(CORE_RESET_MIN);
    wait_ports_open();
    learn_epoch();
    expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, "UE_COUNT after a core reset");
    expect_register(REG_UE_LOG, 32'h8000_0000, 0, "UE_LOG after a core reset");
    check_counters(1);

    // Inject into a region entry
    region_entry_parity();
    check_counters(1);
  endtask

  task automatic run_backpressure();
    int results_before;

    // Random traffic with long stalls on both result ports and on BISnp
    $display("cycle %0d: result ports stalled in long stretches", cycle);
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 40; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8'h10 + index % 10, 17'h00500 + index / 20, index % 4));
      end
    end
    for (int index = 0; index < 60; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8'h10 + index % 10, 17'h00500 + index / 30, (index + 2) % 4));
    end
    u_memory.stall_percent[0] = 3;
    u_memory.stall_max[0] = 150;
    u_memory.stall_percent[1] = 3;
    u_memory.stall_max[1] = 150;
    u_hosts.bisnp_stall_percent = 2;
    u_hosts.bisnp_stall_max = 40;
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 50;
    u_device.traffic_on = 1;
    u_device.issue_percent = 50;
    idle_cycles(5000);

    // One port held for a long stretch while the other port's own traffic keeps moving
    $display("cycle %0d: res0 held not ready", cycle);
    u_memory.stall_percent[0] = 0;
    u_memory.stall_percent[1] = 0;
    drain(20000);
    u_device.pool.delete();
    for (int index = 0; index < 40; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8'h40 + index % 10, 17'h00510, index % 4));
    end
    u_memory.hold_ready[0] = 1;
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;
    idle_cycles(100);
    results_before = device_results;
    idle_cycles(600);
    if (device_results < results_before + 100) begin
      report_error($sformatf("%0d device results while res0 was held", device_results - results_before));
    end
    u_memory.hold_ready[0] = 0;
    drain(20000);
    $display("cycle %0d: res1 held not ready", cycle);
    u_memory.hold_ready[1] = 1;
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;
    idle_cycles(100);
    results_before = host_results;
    idle_cycles(600);
    if (host_results < results_before + 100) begin
      report_error($sformatf("%0d host results while res1 was held", host_results - results_before));
    end
    u_memory.hold_ready[1] = 0;
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;

    // Both held, then released together
    $display("cycle %0d: both result ports held", cycle);
    u_memory.hold_ready[0] = 1;
    u_memory.hold_ready[1] = 1;
    idle_cycles(400);
    u_memory.hold_ready[0] = 0;
    u_memory.hold_ready[1] = 0;
    u_memory.stall_percent[0] = 20;
    u_memory.stall_max[0] = 4;
    u_memory.stall_percent[1] = 20;
    u_memory.stall_max[1] = 4;
    idle_cycles(2000);
    drain(20000);
    check_counters(1);
  endtask

  // A ring write cut by a reset at a chosen ring cycle of its transfer
  task automatic ring_write_under_reset(input int kind, input int offset, input bit [31:0] value);
    bit [31:0] control_before;
    bit [31:0] control_after;
    bit [1:0] status;
    bit [31:0] data;
    bit lost;
    bit done;
    longint answered;
    longint reset_at;
    bit [31:0] resets_before;
    bit [31:0] resets_after;

    read_register(REG_CONTROL, control_before);
    read_register(REG_CORE_RESETS, resets_before);
    done = 0;
    answered = 0;
    fork
      begin
        u_ring.access(1, REG_CONTROL, value, status, data, lost);
        done = 1;
        answered = cycle;
      end
    join_none
    repeat (offset) @(posedge ring_clk);
    reset_at = cycle;
    case (kind)
      0: core_reset_pulse(CORE_RESET_MIN);
      1: ring_reset_pulse(RING_RESET_MIN);
      default: both_reset_pulse(RING_RESET_MIN);
    endcase
    if (kind != 1) begin
      wait_ports_open();
    end
    while (!done) begin
      @(posedge clk);
    end
    repeat (4) @(posedge ring_clk);
    learn_epoch();
    read_register(REG_CONTROL, control_after);
    read_register(REG_CORE_RESETS, resets_after);
    if (kind == 1) begin
      if (control_after[5:0] != control_before[5:0] && control_after[5:0] != value[5:0]) begin
        report_error($sformatf("ring reset at ring cycle %0d of a write: CONTROL %h, neither %h nor %h", offset,
                               control_after, control_before, value));
      end
      if (resets_after[7:0] != resets_before[7:0]) begin
        report_error($sformatf("ring reset changed CORE_RESETS from %0d to %0d", resets_before[7:0],
                               resets_after[7:0]));
      end
    end else begin
      bit executed_after;
      executed_after = !lost && status == STATUS_OK && answered > reset_at;
      if (control_after[5:0] != CONTROL_RESET[5:0] && !(executed_after && control_after[5:0] == value[5:0])) begin
        report_error($sformatf("%s reset at ring cycle %0d of a write: CONTROL %h, status %0d%s",
                               kind == 0 ? "core" : "both", offset, control_after, status, lost ? " lost" : ""));
      end
      if (!lost && status != STATUS_OK && status != STATUS_BUSY) begin
        report_error($sformatf("write cut by a reset answered with status %0d", status));
      end
      if (kind == 0 && resets_after[7:0] != 8'(resets_before + 1)) begin
        report_error($sformatf("core reset counted from %0d to %0d", resets_before[7:0], resets_after[7:0]));
      end
      if (kind == 2 && resets_after[7:0] != 0) begin
        report_error($sformatf("CORE_RESETS %0d after both resets", resets_after[7:0]));
      end
    end
    write_register(REG_CONTROL, CONTROL_RESET);
  endtask

  // Common setup of the reset runs
  task automatic reset_traffic();
    for (int host = 0; host < 4; host++) begin
      for (int index = 0; index < 40; index++) begin
        u_hosts.pool[host].push_back(test_line(index % 4, 8'h30 + index % 8, 17'h00600 + index / 20, index % 4));
      end
    end
    for (int index = 0; index < 40; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8'h30 + index % 8, 17'h00600 + index / 20, (index + 1) % 4));
    end
    u_hosts.snoop_delay_min = 10;
    u_hosts.snoop_delay_max = 60;
    u_hosts.late_percent = 20;
    u_hosts.late_delay_min = 100;
    u_hosts.late_delay_max = 400;
    u_hosts.cold_percent = 5;
    u_hosts.issue_percent = 40;
    u_device.issue_percent = 40;
  endtask

  // Probes held through a reset go in the first ready cycle
  task automatic check_probes(int host_id, int device_id);
    request_t request;
    wait_host(host_id, request);
    if (request.accept_cycle != ports_open_cycle) begin
      report_error($sformatf("host probe accepted at %0d, ports ready from %0d", request.accept_cycle,
                             ports_open_cycle));
    end
    wait_device(device_id, request);
    if (request.accept_cycle != ports_open_cycle) begin
      report_error($sformatf("device probe accepted at %0d, ports ready from %0d", request.accept_cycle,
                             ports_open_cycle));
    end
  endtask

  task automatic run_reset_core();
    bit [31:0] resets;
    bit [31:0] data;
    int host_id;
    int device_id;

    reset_traffic();
    for (int round = 0; round < 6; round++) begin
      int length;
      bit [1:0] epoch_before;

      // Reset in mid-traffic with BISnps open
      read_register(REG_CORE_RESETS, resets);
      epoch_before = expected_epoch;
      u_hosts.traffic_on = 1;
      u_device.traffic_on = 1;
      idle_cycles(random_range(300, 900));
      for (int wait_count = 0; wait_count < 500 && u_hosts.snoops_idle(); wait_count++) begin
        @(posedge clk);
      end
      length = CORE_RESET_MIN + (round % 3) * random_range(0, 6);
      $display("cycle %0d: core reset of %0d cycles, %0d requests open", cycle, length,
               host_table.size() + device_table.size());
      core_reset_pulse(length);
      host_id = u_hosts.post(round % 4, u_hosts.OP_RD_S, test_line(round % 4, 8'hE0, 17'h00610 + round, 0));
      device_id = u_device.post(DRD[1:0], test_line((round + 1) % 4, 8'hE1, 17'h00610 + round, 1));
      wait_ports_open();
      check_probes(host_id, device_id);

      // What a core reset leaves in the registers
      expect_register(REG_CORE_RESETS, 32'h0000_00FF, resets + 1, "CORE_RESETS after a core reset");
      read_register(REG_STATUS, data);
      if (data[1] != 1'b1 || data[3:2] != 2'(resets + 1) || data[3:2] == epoch_before) begin
        report_error($sformatf("STATUS %h after core reset %0d", data, resets + 1));
      end
      expect_register(REG_STATUS, 32'h0000_0002, 0, "STATUS[1] after it was read");
      expect_register(REG_CONTROL, 32'h0000_003F, CONTROL_RESET, "CONTROL after a core reset");
      expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, "UE_COUNT after a core reset");
      expect_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, 0, "MERGE_COUNT after a core reset");
      expect_register(REG_SPLIT_COUNT, 32'hFFFF_FFFF, 0, "SPLIT_COUNT after a core reset");
      learn_epoch();
    end

    // A core reset in each ring cycle of a register write
    $display("cycle %0d: core reset across a register write", cycle);
    drain(20000);
    for (int offset = 0; offset < 16; offset++) begin
      ring_write_under_reset(0, offset, 32'h0000_0015);
    end

    // Late BIRsps from before the last reset are dropped and counted
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;
    idle_cycles(1500);
    drain(20000);
    idle_cycles(500);
    check_counters(1);
  endtask

  task automatic run_reset_ring();
    int results_before;
    longint released;
    bit [31:0] data;
    bit [31:0] resets;
    bit [1:0] status;

    reset_traffic();
    pause_check = 1;
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;

    // Core traffic goes on through ring resets
    // With late BIRsps every open request can wait on a recall, so a ring reset
    // may pass without a result. The pause check holds every pause to its bound.
    read_register(REG_CORE_RESETS, resets);
    for (int round = 0; round < 4; round++) begin
      idle_cycles(random_range(100, 400));
      results_before = results_seen;
      $display("cycle %0d: ring reset under core traffic", cycle);
      ring_reset_pulse(RING_RESET_MIN + round);
      released = u_ring.ring_cycle;
      if (results_seen == results_before) begin
        $display("cycle %0d: no result during the ring reset, %0d BISnps await their BIRsps", cycle,
                 u_hosts.snoops_open);
      end

      // A frame offered at once goes in the first ready cycle
      void'(u_ring.send(u_ring.header(FRAME_READ, 4'd0, 2'd0, REG_ID), 16'h0, 16'h0));
      repeat (8) @(posedge ring_clk);
      if (u_ring.ready_rise_cycle <= released || u_ring.ready_rise_cycle > released + 4) begin
        report_error($sformatf("ring_in_ready rose %0d ring cycles after the ring reset",
                               u_ring.ready_rise_cycle - released));
      end
      if (u_ring.first_beat_cycle != u_ring.ready_rise_cycle) begin
        report_error($sformatf("first frame after ring reset taken at ring cycle %0d, ready from %0d",
                               u_ring.first_beat_cycle, u_ring.ready_rise_cycle));
      end
      wait_ring_idle(4000);
      expect_register(REG_STATUS, 32'h0000_000E, {28'h0, resets[1:0], 2'b00}, "STATUS after a ring reset");
      expect_register(REG_CORE_RESETS, 32'h0000_00FF, resets, "CORE_RESETS after a ring reset");
    end

    // A ring reset in each ring cycle of a register write
    $display("cycle %0d: ring reset across a register write", cycle);
    for (int offset = 0; offset < 16; offset++) begin
      ring_write_under_reset(1, offset, offset % 2 == 0 ? 32'h0000_000F : 32'h0000_001F);
    end
    drain(20000);
    pause_check = 0;
    pause_report();
    check_counters(1);
  endtask

  task automatic run_reset_both();
    int host_id;
    int device_id;

    reset_traffic();
    for (int round = 0; round < 4; round++) begin
      u_hosts.traffic_on = 1;
      u_device.traffic_on = 1;
      idle_cycles(random_range(300, 800));
      $display("cycle %0d: both resets, %0s released first", cycle, round % 2 == 0 ? "ring" : "core");
      @(negedge ring_clk);
      port_reset = 1;
      core_in_reset = 1;
      ring_in_reset = 1;
      rst_n = 0;
      ring_rst_n = 0;
      repeat (3) @(posedge ring_clk);
      bench_core_reset();
      u_hosts.reset_port(0);
      u_ring.reset_port();
      repeat (RING_RESET_MIN - 3) @(posedge ring_clk);
      @(negedge ring_clk);
      if (round % 2 == 0) begin
        ring_rst_n = 1;
        ring_in_reset = 0;
        repeat (random_range(1, 3)) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_n = 1;
      end else begin
        rst_n = 1;
        repeat (random_range(1, 3)) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
        ring_in_reset = 0;
      end
      core_release_counting = 1;
      host_id = u_hosts.post(round % 4, u_hosts.OP_RD_E, test_line(round % 4, 8'hE2, 17'h00620 + round, 0));
      device_id = u_device.post(DWR[1:0], test_line((round + 2) % 4, 8'hE3, 17'h00620 + round, 1));
      wait_ports_open();
      check_probes(host_id, device_id);
      learn_epoch();
      if (expected_epoch != 0) begin
        report_error($sformatf("epoch %0d after both resets", expected_epoch));
      end
      expect_register(REG_CORE_RESETS, 32'h0000_00FF, 0, "CORE_RESETS after both resets");
    end

    // Both resets in each ring cycle of a register write
    $display("cycle %0d: both resets across a register write", cycle);
    drain(20000);
    for (int offset = 0; offset < 16; offset++) begin
      ring_write_under_reset(2, offset, 32'h0000_0015);
    end
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;
    idle_cycles(1000);
    drain(20000);
    check_counters(1);
  endtask

  // Compare RETRY_COUNT with its last reading plus the retries expected since, and keep the new reading
  task automatic expect_retry_count(input int retries, inout bit [31:0] count, input string what);
    bit [31:0] data;
    read_register(REG_RETRY_COUNT, data);
    if (data != count + 32'(retries)) begin
      report_error($sformatf("%s: RETRY_COUNT went from %0d to %0d, expected %0d more", what, count, data, retries));
    end
    count = data;
  endtask

  // Host 3, disabled, writes a line that host 0 shares. The WR_NC is retried, memory keeps the line and host 0
  // stays in the sharer vector, so a device write later invalidates host 0 and no one else.
  task automatic disabled_write(inout bit [31:0] retries);
    request_t request;
    line_t line;
    int mark;
    int version;

    $display("cycle %0d: WR_NC from a disabled host over a shared line", cycle);
    line = test_line(1, 8'h21, 17'h00910, 1);
    host_step(0, u_hosts.OP_RD_S, line, request);
    expect_flags(request, GRANT_S, 0, 0, 0, "host 0 RD_S of an untracked line");
    quiet(2000);
    write_register(REG_CONTROL, 32'h0000_0007);
    version = current_memory(line);
    mark = snoop_next;
    host_step(3, u_hosts.OP_WR_NC, line, request);
    expect_flags(request, GRANT_NONE, 0, 0, 1, "WR_NC from disabled host 3 over host 0's S copy");
    quiet(2000);
    expect_no_snoop(mark, "WR_NC from a disabled host");
    if (current_memory(line) != version) begin
      report_error($sformatf("WR_NC from a disabled host: memory took the write (version %0d, was %0d)",
                             current_memory(line), version));
    end
    expect_retry_count(1, retries, "WR_NC from a disabled host");

    // Enable host 3 again, so that a sharer vector holding it would show in the BISnps
    write_register(REG_CONTROL, 32'h0000_000F);
    mark = snoop_next;
    device_step(DWR[1:0], line, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DWR of the line after the retried WR_NC");
    expect_snoop(mark, 0, BISNP_INV, line, "DWR of the line after the retried WR_NC");
    if (snoop_next - mark != 1) begin
      report_error($sformatf("DWR of the line after the retried WR_NC: %0d BISnps, expected one to host 0",
                             snoop_next - mark));
    end
    quiet(2000);
  endtask

  // Host 0 owns a line and has written it. Reads of disabled host 3 are retried and memory serves none of them,
  // and a device read still takes host 0's data.
  task automatic disabled_reads(inout bit [31:0] retries);
    request_t request;
    line_t line;
    int mark;
    int written;
    int operations[3];

    $display("cycle %0d: reads from a disabled host of a written line", cycle);
    line = test_line(2, 8'h22, 17'h00911, 2);
    host_step(0, u_hosts.OP_RD_E, line, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "host 0 RD_E of an untracked line");
    host_step(0, u_hosts.OP_STORE, line, request);
    written = cache[0][line].version;
    quiet(2000);
    write_register(REG_CONTROL, 32'h0000_0007);
    operations = '{u_hosts.OP_RD_NC, u_hosts.OP_RD_S, u_hosts.OP_RD_E};
    foreach (operations[index]) begin
      mark = snoop_next;
      host_step(3, operations[index], line, request);
      expect_flags(request, GRANT_NONE, 0, 0, 1, $sformatf("%s from disabled host 3 of host 0's written line",
                                                          host_op_name(request.opcode)));
      quiet(2000);
      expect_no_snoop(mark, $sformatf("%s from a disabled host", host_op_name(request.opcode)));
      if (holds(3, line)) begin
        report_error("disabled host 3 holds the line after a retried read");
      end
    end
    expect_retry_count(3, retries, "three reads from a disabled host");

    // Host 0 still owns the line, so a device read recalls its data
    mark = snoop_next;
    device_step(DRD[1:0], line, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD of host 0's written line");
    expect_snoop(mark, 0, BISNP_DATA, line, "DRD of host 0's written line");
    quiet(2000);
    if (current_memory(line) != written) begin
      report_error($sformatf("DRD of host 0's written line: memory holds version %0d, host 0 wrote %0d",
                             current_memory(line), written));
    end
    write_register(REG_CONTROL, 32'h0000_000F);
  endtask

  // Address and opcode errors come before the host enable check, so they keep their own flags and no retry
  task automatic disabled_errors(inout bit [31:0] retries);
    request_t request;
    line_t outside;
    int id;
    int mark;

    $display("cycle %0d: opcode and address errors from a disabled host", cycle);
    write_register(REG_CONTROL, 32'h0000_0007);
    mark = snoop_next;
    id = u_hosts.post_raw(3, 3'd6, test_line(0, 8'h24, 17'h00913, 0));
    wait_host(id, request);
    if (request.result[95:88] != 8'b0001_0000) begin
      report_error($sformatf("opcode 6 from a disabled host: flags %b, expected the opcode error alone",
                             request.result[95:88]));
    end
    outside = test_line(0, 8'h24, 17'h00913, 1);
    outside[40] = 1'b1;
    id = u_hosts.post_raw(3, RD_E, outside);
    wait_host(id, request);
    if (request.result[95:88] != 8'b0000_0100) begin
      report_error($sformatf("RD_E above the slice from a disabled host: flags %b, expected the address error alone",
                             request.result[95:88]));
    end
    expect_no_snoop(mark, "errors from a disabled host");
    expect_retry_count(0, retries, "errors from a disabled host");
    write_register(REG_CONTROL, 32'h0000_000F);
  endtask

  // Host 3's RD_E parks behind its recall of host 0's line, and host 3 is disabled while host 0's BIRsp is held.
  // The replay is retried with recalled and parked and writes nothing, so the bank entry still gives host 0
  // line 0 in E and a device read of line 0 recalls it from host 0.
  task automatic disabled_replay(inout bit [31:0] retries);
    request_t request;
    line_t line;
    line_t parked_line;
    int mark;
    int id;

    $display("cycle %0d: replay of a request from a host disabled while it was parked", cycle);
    line = test_line(3, 8'h23, 17'h00912, 0);
    parked_line = sector_of(line) | line_t'(2);
    host_step(0, u_hosts.OP_RD_E, line, request);
    expect_flags(request, GRANT_E, 0, 0, 0, "host 0 RD_E of line 0");
    quiet(2000);
    u_hosts.hold_birsp = 1;
    mark = snoop_next;
    id = u_hosts.post(3, u_hosts.OP_RD_E, parked_line);
    wait_snoop(mark, 0, BISNP_INV_BLK, sector_of(line), "host 3 RD_E of line 2");
    write_register(REG_CONTROL, 32'h0000_0007);
    idle_cycles(20);
    if (u_hosts.script_done(id)) begin
      report_error("host 3 RD_E of line 2 left before host 0 answered");
    end
    u_hosts.hold_birsp = 0;
    wait_host(id, request);
    expect_flags(request, GRANT_NONE, 1, 1, 1, "replay of host 3's RD_E after host 3 was disabled");
    quiet(2000);
    expect_retry_count(1, retries, "replay of a disabled host's request");

    // Read line 0 from the device, which must find host 0 still owning it
    mark = snoop_next;
    device_step(DRD[1:0], line, request);
    expect_flags(request, GRANT_NONE, 1, 1, 0, "DRD of line 0 after the replay");
    expect_snoop(mark, 0, BISNP_DATA, line, "DRD of line 0 after the replay");
    quiet(2000);
    write_register(REG_CONTROL, 32'h0000_000F);
  endtask

  task automatic run_disable();
    bit [31:0] retries;

    write_register(REG_CONTROL, 32'h0000_000F);
    merges_possible = 0;
    read_register(REG_RETRY_COUNT, retries);
    disabled_write(retries);
    disabled_reads(retries);
    disabled_errors(retries);
    disabled_replay(retries);
    drain(4000);
    check_counters(1);
  endtask

  // Seven ring cycles from the second beat of a request cover the ring reset that still lets the node take the
  // last beat, and the handshake until the acknowledge falls
  localparam int HANDSHAKE_CLK_CYCLES = 63;

  // Host allocations of fresh sectors, one set each, at the rate the host contract allows. Every result writes
  // way 0 of an empty set, so a bank entry write happens in nearly every cycle.
  task automatic post_allocations(input int tag, input int count, inout int ids[$]);
    for (int index = 0; index < count; index++) begin
      ids.push_back(u_hosts.post(index % 4, u_hosts.OP_RD_E, test_line(index % 4, 8'h40 + 8'(index / 4), tag, 0)));
    end
  endtask

  // Read every set of an allocation stream from the device, with a sector that no host holds, and count the
  // sets that hold an injected error. UE_COUNT, cleared by the core reset before the stream, must agree.
  task automatic count_bad_sets(input int tag, input int count, output int found);
    int ids[$];
    request_t request;
    bit [31:0] ue_count;
    for (int index = 0; index < count; index++) begin
      ids.push_back(u_device.post(DRD[1:0], test_line(index % 4, 8'h40 + 8'(index / 4), tag + 1, 1)));
    end
    found = 0;
    foreach (ids[index]) begin
      wait_device(ids[index], request);
      found += request.result[91];
    end
    quiet(4000);
    read_register(REG_UE_COUNT, ue_count);
    if (ue_count != 32'(found)) begin
      report_error($sformatf("UE_COUNT %0d after %0d uncorrectable error results", ue_count, found));
    end
  endtask

  // Wait for the ring edge at which the node takes the second beat of the next frame sent
  task automatic wait_second_beat(int beats_before);
    while (u_ring.beats_in < beats_before + 2) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
  endtask

  // Drop ring_rst_n at a clk edge, not at a ring edge, for the minimum ring reset
  task automatic ring_reset_at_clk();
    @(negedge clk);
    ring_in_reset = 1;
    ring_rst_n = 0;
    for (int edge_count = 0; edge_count < RING_RESET_MIN; edge_count++) begin
      @(posedge ring_clk);
      if (edge_count == 2) begin
        u_ring.reset_port();
      end
    end
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_in_reset = 0;
  endtask

  // A CONTROL write that arms inject_parity under an allocation stream, with a ring reset (kind 1) or a core
  // reset (kind 0) falling a number of clk cycles after the node took its second beat. A ring reset leaves the
  // stream's sets, and at most one of them may hold the error. A core reset clears the filter and disarms the
  // field, so a second stream after it must find no error.
  task automatic write_under_reset(input int kind, input int offset, input int tag);
    int ids[$];
    request_t request;
    bit [1:0] status;
    bit [31:0] data;
    bit [31:0] control;
    bit lost;
    bit done;
    int beats_before;
    longint answered;
    longint stream_start;
    longint stream_end;
    int found;
    string what;
    string answer;

    what = $sformatf("%s reset %0d clk cycles after the second beat of a CONTROL write", kind == 1 ? "ring" : "core",
                     offset);

    // Start from an empty filter with UE_COUNT clear
    if (kind == 1) begin
      core_reset_pulse(CORE_RESET_MIN);
      wait_ports_open();
      learn_epoch();
    end

    // Stream allocations and send the write into it
    post_allocations(tag, 256, ids);
    idle_cycles(16);
    done = 0;
    answered = 0;
    beats_before = u_ring.beats_in;
    fork
      begin
        u_ring.access(1, REG_CONTROL, 32'h0000_002F, status, data, lost);
        done = 1;
        answered = cycle;
      end
    join_none
    wait_second_beat(beats_before);
    repeat (offset) @(posedge clk);
    if (kind == 1) begin
      ring_reset_at_clk();
    end else begin
      core_reset_pulse(CORE_RESET_MIN);
      wait_ports_open();
    end
    while (!done) begin
      @(posedge clk);
    end
    if (!lost && status != STATUS_OK && !(kind == 0 && status == STATUS_BUSY)) begin
      report_error($sformatf("%s: answered with status %0d", what, status));
    end
    if (kind == 0) begin
      ids.delete();
    end
    foreach (ids[index]) begin
      wait_host(ids[index], request);
    end
    repeat (4) @(posedge ring_clk);
    learn_epoch();
    read_register(REG_CONTROL, control);
    if (kind == 1 && control[5:0] != 6'h1F && control[5:0] != 6'h0F) begin
      report_error($sformatf("%s: CONTROL reads %h, neither 0000001f nor 0000000f", what, control));
    end
    if (kind == 0 && control[5:0] != CONTROL_RESET[5:0]) begin
      report_error($sformatf("%s: CONTROL reads %h after the core reset", what, control));
    end

    // A core reset cleared the stream, so run a second one behind it
    if (kind == 0) begin
      post_allocations(tag, 256, ids);
      foreach (ids[index]) begin
        wait_host(ids[index], request);
      end
    end
    stream_start = ids.size() > 0 ? script_requests[0][ids[0]].accept_cycle : 0;
    stream_end = ids.size() > 0 ? script_requests[0][ids[ids.size() - 1]].accept_cycle : 0;
    quiet(4000);

    // Count the injected errors
    count_bad_sets(tag, 256, found);
    answer = lost ? "response lost" : $sformatf("status %0d", status);
    $display("cycle %0d: %s: %s, %0d sets with an injected error, %0d allocations in %0d cycles", cycle, what,
             answer, found, ids.size(), stream_end - stream_start + 1);
    if (found > 1) begin
      report_error($sformatf("%s: %0d sets with an injected error, at most one allowed", what, found));
    end
    if (kind == 0 && found != 0) begin
      report_error($sformatf("%s: %0d sets with an injected error after the core reset", what, found));
    end
    if (kind == 1 && !lost && status == STATUS_OK && answered < stream_end && found != 1) begin
      report_error($sformatf("%s: write answered with status 0 during the stream, %0d sets with the error", what,
                             found));
    end
  endtask

  // A read of ID with a core reset falling a number of clk cycles after the node took its second beat. The node
  // must return the response that the core acknowledged, or status 1 with the request data, whole.
  task automatic read_under_core_reset(input int offset, inout int completed, inout int cut);
    bit [1:0] status;
    bit [31:0] data;
    bit lost;
    bit done;
    int beats_before;

    done = 0;
    beats_before = u_ring.beats_in;
    fork
      begin
        u_ring.access(0, REG_ID, 32'h0, status, data, lost);
        done = 1;
      end
    join_none
    wait_second_beat(beats_before);
    repeat (offset) @(posedge clk);
    core_reset_pulse(CORE_RESET_MIN);
    wait_ports_open();
    while (!done) begin
      @(posedge clk);
    end
    if (lost) begin
      report_error($sformatf("read of ID with a core reset %0d clk cycles after its second beat: no response",
                             offset));
    end else if (status == STATUS_OK && data != ID_VALUE) begin
      report_error($sformatf("read of ID with a core reset %0d clk cycles after its second beat: status 0 with %h",
                             offset, data));
    end else if (status != STATUS_OK && status != STATUS_BUSY) begin
      report_error($sformatf("read of ID with a core reset %0d clk cycles after its second beat: status %0d",
                             offset, status));
    end
    completed += !lost && status == STATUS_OK;
    cut += !lost && status == STATUS_BUSY;
    learn_epoch();
  endtask

  // Ring resets across a write that arms inject_parity, at each clk cycle of its handshake
  task automatic ring_reset_across_writes();
    $display("cycle %0d: ring reset across a CONTROL write under allocations", cycle);
    for (int offset = 0; offset < HANDSHAKE_CLK_CYCLES; offset++) begin
      write_under_reset(1, offset, 17'h00A00 + 2 * offset);
    end
    drain(4000);
    check_counters(1);
  endtask

  // Core resets across a write that arms inject_parity and across a read of ID
  task automatic core_reset_across_accesses();
    int completed;
    int cut;

    $display("cycle %0d: core reset across a CONTROL write under allocations", cycle);
    for (int offset = 0; offset < HANDSHAKE_CLK_CYCLES; offset++) begin
      write_under_reset(0, offset, 17'h00B00 + 2 * offset);
    end

    // Core reset across a read of ID
    $display("cycle %0d: core reset across a read of ID", cycle);
    completed = 0;
    cut = 0;
    for (int offset = 0; offset < HANDSHAKE_CLK_CYCLES; offset++) begin
      read_under_core_reset(offset, completed, cut);
    end
    $display("cycle %0d: read of ID under a core reset: %0d answered with ID, %0d with status 1", cycle, completed,
             cut);
    drain(4000);
    check_counters(1);
  endtask

  // Reference cases: one step at a time, results and BISnps compared exactly
  bit [95:0] serial_stim[1024];
  bit [511:0] serial_expect[1024];

  function automatic bit [71:0] snoop_word(snoop_t snoop);
    return {10'b0, snoop.addr, 12'b0, snoop.host, snoop.opcode};
  endfunction

  function automatic bit [95:0] host_result(bit [87:0] word, bit [7:0] flags);
    return {flags, word};
  endfunction

  function automatic bit [95:0] device_result(bit [71:0] word, bit [7:0] flags);
    return {flags, 13'b0, word[71:64], word[63:18], word[17:2], 2'b00, 3'(word[1:0])};
  endfunction

  function automatic bit [511:0] serial_entry(bit [95:0] result, int count, bit [71:0] first, bit [71:0] second);
    bit [511:0] entry;
    entry = '0;
    entry[95:0] = result;
    entry[99:96] = 4'(count);
    entry[104 +: 72] = first;
    entry[176 +: 72] = second;
    return entry;
  endfunction

  // Built-in sequence for when no case files are present
  task automatic serial_builtin();
    line_t line_a;
    line_t line_b;
    line_t outside;
    bit [87:0] host_request;
    bit [71:0] device_request;
    for (int index = 0; index < 1024; index++) begin
      serial_stim[index] = '0;
      serial_expect[index] = '0;
    end
    line_a = test_line(2, 8'h31, 17'h00321, 2);
    line_b = test_line(1, 8'h12, 17'h00456, 0);
    outside = line_b;
    outside[40] = 1'b1;
    host_request = host_word(RD_S, 2'd0, 16'h1000, line_a, 21'h0AAAA);
    serial_stim[0] = {4'd1, 4'd0, host_request};
    serial_expect[0] = serial_entry(host_result(host_request, 8'b0000_0001), 0, '0, '0);
    host_request = host_word(RD_E, 2'd1, 16'h1025, line_a, 21'h15555);
    serial_stim[1] = {4'd1, 4'd0, host_request};
    serial_expect[1] = serial_entry(host_result(host_request, 8'b0110_0010), 1,
                                    {10'b0, sector_of(line_a), 12'b0, 2'd0, BISNP_INV_BLK}, '0);
    device_request = device_word(DRD[1:0], 16'h104A, line_a, 8'h5A);
    serial_stim[2] = {4'd2, 20'd0, device_request};
    serial_expect[2] = serial_entry(device_result(device_request, 8'b0110_0000), 1,
                                    {10'b0, line_a, 12'b0, 2'd1, BISNP_DATA}, '0);
    device_request = device_word(DWR[1:0], 16'h106F, line_a, 8'hA5);
    serial_stim[3] = {4'd2, 20'd0, device_request};
    serial_expect[3] = serial_entry(device_result(device_request, 8'b0110_0000), 1,
                                    {10'b0, line_a, 12'b0, 2'd1, BISNP_INV}, '0);
    host_request = host_word(WR_NC, 2'd2, 16'h1094, line_b, 21'h00F0F);
    serial_stim[4] = {4'd1, 4'd0, host_request};
    serial_expect[4] = serial_entry(host_result(host_request, 8'b0000_0000), 0, '0, '0);
    host_request = host_word(RD_S, 2'd3, 16'h10B9, outside, 21'h1F0F0);
    serial_stim[5] = {4'd1, 4'd0, host_request};
    serial_expect[5] = serial_entry(host_result(host_request, 8'b0000_0100), 0, '0, '0);
    device_request = device_word(2'd3, 16'h10DE, line_b, 8'h3C);
    serial_stim[6] = {4'd2, 20'd0, device_request};
    serial_expect[6] = serial_entry(device_result(device_request, 8'b0001_0000), 0, '0, '0);
    serial_stim[7] = {4'd3, 52'd0, 32'h0000_001F, REG_CONTROL};
    serial_expect[7] = '0;
    host_request = host_word(RD_E, 2'd2, 16'h1103, line_b, 21'h01234);
    serial_stim[8] = {4'd1, 4'd0, host_request};
    serial_expect[8] = serial_entry(host_result(host_request, 8'b0000_0010), 0, '0, '0);
  endtask

  task automatic serial_case(string name);
    request_t request;
    bit [95:0] word;
    bit [95:0] result;
    int mark;
    int steps;
    steps = 0;
    for (int step = 0; step < 1024; step++) begin
      word = serial_stim[step];
      if (word[95:92] == 4'd0) begin
        break;
      end
      mark = snoop_next;
      result = '0;
      case (word[95:92])
        4'd1: begin
          wait_host(u_hosts.post_word(word[87:0]), request);
          result = request.result;
        end
        4'd2: begin
          wait_device(u_device.post_word(word[71:0]), request);
          result = request.result;
        end
        4'd3: begin
          write_register(word[7:0], word[39:8]);
        end
        default: begin
          report_error($sformatf("%s step %0d: unknown kind %0d", name, step, word[95:92]));
        end
      endcase
      idle_cycles(64);
      if (word[95:92] != 4'd3 && result != serial_expect[step][95:0]) begin
        report_error($sformatf("%s step %0d: result %h, expected %h", name, step, result, serial_expect[step][95:0]));
      end
      if (snoop_next - mark != int'(serial_expect[step][99:96])) begin
        report_error($sformatf("%s step %0d: %0d BISnps, expected %0d", name, step, snoop_next - mark,
                               serial_expect[step][99:96]));
      end else begin
        for (int index = 0; index < snoop_next - mark; index++) begin
          if (snoop_word(snoops[mark + index]) != serial_expect[step][104 + 72 * index +: 72]) begin
            report_error($sformatf("%s step %0d: BISnp %0d %h, expected %h", name, step, index,
                                   snoop_word(snoops[mark + index]), serial_expect[step][104 + 72 * index +: 72]));
          end
        end
      end
      steps++;
    end
    $display("cycle %0d: case %s, %0d steps", cycle, name, steps);
  endtask

  // Case files written by the reference model
  task automatic run_serial();
    string names[$];
    int found;
    serial_mode = 1;
    u_hosts.fixed_answers = 1;
    u_hosts.fixed_delay = 8;
    names = '{"basic", "eviction", "region", "region_slot", "parity", "random"};
    found = 0;
    foreach (names[index]) begin
      int handle;
      string stim_path;
      string expect_path;
      stim_path = {"tests/cases/", names[index], ".stim"};
      expect_path = {"tests/cases/", names[index], ".expect"};
      handle = $fopen(stim_path, "r");
      if (handle == 0) begin
        continue;
      end
      $fclose(handle);
      for (int step = 0; step < 1024; step++) begin
        serial_stim[step] = '0;
        serial_expect[step] = '0;
      end
      $readmemh(stim_path, serial_stim);
      $readmemh(expect_path, serial_expect);
      if (found > 0) begin
        core_reset_pulse(CORE_RESET_MIN);
        wait_ports_open();
      end
      serial_case(names[index]);
      found++;
    end
    if (found == 0) begin
      $display("cycle %0d: no case files, running the built-in sequence", cycle);
      serial_builtin();
      serial_case("built-in");
    end
  endtask

  // Sustained workload at the rates of the specification's throughput budget
  localparam int STRETCH_CYCLES = 4000;

  task automatic run_workload();
    longint start_cycle;
    int host_start;
    int device_start;
    int finished_start;
    int offered_host;
    int offered_device;
    int limited_host;
    int recalled_own;
    int recalled_victim;
    int parked;
    int retries;
    int lookups;
    bit [31:0] merges_start;
    bit [31:0] splits_start;
    bit [31:0] merges;
    bit [31:0] splits;
    int stretch_start;
    int stretch_snoops;
    real cycles;
    real rate;
    int seed;

    // Reseed the random traffic when the run names a seed
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("cycle %0d: seed %0d", cycle, seed);
    end

    // Working sets, device lines and the answer delay
    for (int host = 0; host < 4; host++) begin
      for (int sector = 0; sector < 64; sector++) begin
        for (int line = 0; line < 4; line++) begin
          line_t addr;
          addr = test_line(sector % 4, 8 * (sector / 4) + 2 * host, 17'h00200 + host, line);
          u_hosts.pool[host].push_back(addr);
          u_device.shared_pool.push_back(addr);
        end
      end
    end
    for (int index = 0; index < 256; index++) begin
      u_device.pool.push_back(test_line(index % 4, 8 * ((index / 4) % 32) + 5, 17'h00300 + index / 128, index % 4));
    end
    u_hosts.snoop_delay_min = 20;
    u_hosts.snoop_delay_max = 20;
    u_hosts.answer_from_arrival = 1;
    u_hosts.other_percent = 4;
    u_hosts.cold_percent = 8;
    u_hosts.stream_gap = 320;
    u_hosts.weight_store = 30;
    u_device.shared_percent = 5;
    u_device.split_permille = 3;
    u_device.write_percent = 50;

    // Offer a request on both ports in every cycle
    $display("cycle %0d: sustained traffic", cycle);
    u_hosts.traffic_on = 1;
    u_hosts.issue_percent = 100;
    u_device.traffic_on = 1;
    u_device.issue_percent = 100;
    u_device.open_limit = 64;
    idle_cycles(1500);
    read_register(REG_MERGE_COUNT, merges_start);
    read_register(REG_SPLIT_COUNT, splits_start);
    start_cycle = cycle;
    host_start = u_hosts.accepted_count;
    device_start = u_device.accepted_count;
    finished_start = finished.size();
    offered_host = u_hosts.offered_cycles;
    offered_device = u_device.offered_cycles;
    limited_host = u_hosts.limited_cycles;
    for (int block = 0; block < 10; block++) begin
      idle_cycles(1000);
      $display("cycle %0d: %0d host and %0d device requests accepted", cycle, u_hosts.accepted_count - host_start,
               u_device.accepted_count - device_start);
    end
    cycles = real'(cycle - start_cycle);
    lookups = u_hosts.accepted_count - host_start + u_device.accepted_count - device_start;
    rate = real'(lookups) / cycles;
    offered_host = u_hosts.offered_cycles - offered_host;
    offered_device = u_device.offered_cycles - offered_device;
    limited_host = u_hosts.limited_cycles - limited_host;
    read_register(REG_MERGE_COUNT, merges);
    read_register(REG_SPLIT_COUNT, splits);

    $display("offers: host port %0.1f%% of cycles (%0.1f%% held back by the contract), device port %0.1f%%",
             100.0 * offered_host / cycles, 100.0 * limited_host / cycles, 100.0 * offered_device / cycles);

    // Measured event rates against the budget
    recalled_own = 0;
    recalled_victim = 0;
    parked = 0;
    retries = 0;
    for (int index = finished_start; index < finished.size(); index++) begin
      bit [95:0] word;
      word = finished[index].result;
      recalled_own += word[93] && word[94];
      recalled_victim += word[93] && !word[94];
      parked += word[94];
      retries += word[95];
    end
    $display("rates: own recalls %0.2f%%, victim recalls %0.2f%%, parked %0.2f%%, retries %0.2f%% of lookups",
             100.0 * recalled_own / lookups, 100.0 * recalled_victim / lookups, 100.0 * parked / lookups,
             100.0 * retries / lookups);
    $display("rates: %0.2f merges and %0.2f splits per 400 cycles", 400.0 * (merges - merges_start) / cycles,
             400.0 * (splits - splits_start) / cycles);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 1.6) begin
      report_error($sformatf("sustained rate %0.3f lookups per cycle is below 1.6", rate));
    end

    // Follow the measured window with recall-free traffic at about one lookup per cycle
    $display("cycle %0d: recall-free stretch of %0d cycles", cycle, STRETCH_CYCLES);
    u_hosts.other_percent = 0;
    u_hosts.cold_percent = 0;
    u_hosts.stream_gap = 0;
    u_hosts.unshared_only = 1;
    u_hosts.issue_percent = 10;
    u_device.shared_percent = 0;
    u_device.split_permille = 0;
    u_device.issue_percent = 50;
    stretch_start = finished.size();
    stretch_snoops = snoops_seen;
    offered_host = u_hosts.offered_cycles;
    offered_device = u_device.offered_cycles;
    idle_cycles(STRETCH_CYCLES);
    $display("cycle %0d: stretch done, %0d results, %0d BISnps, offers on %0.1f%% (host) and %0.1f%% (device) of cycles",
             cycle, finished.size() - stretch_start, snoops_seen - stretch_snoops,
             100.0 * (u_hosts.offered_cycles - offered_host) / STRETCH_CYCLES,
             100.0 * (u_device.offered_cycles - offered_device) / STRETCH_CYCLES);
    drain(20000);
    check_counters(1);
    u_latency.report(1);
  endtask

  // Results of one sector leave in acceptance order within each queue. Scans the requests finished since a mark,
  // and skips retries, uncorrectable errors, address and opcode errors and hosts disabled at the time of the check.
  function automatic int queue_of(request_t request);
    if (request.port == 1) begin
      return 2;
    end
    return is_release(request.opcode) ? 1 : 0;
  endfunction

  function automatic bit order_exempt(request_t request);
    return request.result[95] || request.result[92:90] != 0 || (request.port == 0 && !host_enable[request.host]);
  endfunction

  task automatic queue_order_check(input line_t sector, input int first, input string what, output int checked);
    string names[3] = '{"host request", "host release", "device"};
    int sizes[3];
    int pairs;
    int faults;
    checked = 0;
    pairs = 0;
    faults = 0;
    for (int queue = 0; queue < 3; queue++) begin
      request_t picked[$];
      picked.delete();
      for (int index = first; index < finished.size(); index++) begin
        if (sector_of(finished[index].addr) == sector && queue_of(finished[index]) == queue &&
            !order_exempt(finished[index])) begin
          picked.push_back(finished[index]);
        end
      end
      picked.sort() with (item.accept_cycle);
      for (int older = 0; older < picked.size(); older++) begin
        for (int younger = older + 1; younger < picked.size(); younger++) begin
          pairs++;
          if (picked[younger].result_cycle < picked[older].result_cycle) begin
            faults++;
            report_error($sformatf("%s: %s queue, %s accepted %0d left at %0d, before %s accepted %0d at %0d", what,
                                   names[queue], request_text(picked[younger]), picked[younger].accept_cycle,
                                   picked[younger].result_cycle, request_text(picked[older]),
                                   picked[older].accept_cycle, picked[older].result_cycle));
          end
        end
      end
      sizes[queue] = picked.size();
      checked += picked.size();
    end
    $display("cycle %0d: %s, sector %h: %0d host requests, %0d releases, %0d device requests, %0d pairs, %0d out of order",
             cycle, what, sector, sizes[0], sizes[1], sizes[2], pairs, faults);
  endtask

  // Wait for the BIRsp of a BISnp seen earlier
  task automatic wait_answer(input int index, string what);
    longint start;
    start = cycle;
    while (index < 0 || !snoops.exists(index) || !snoops[index].answered) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        report_error($sformatf("%s: BISnp %0d not answered", what, index));
        return;
      end
    end
  endtask

  // A chain H, P, M, T behind host 0's RD_E, whose BISnp host 3 answers late. P's replay recalls host 0, so M, a
  // host 0 read, retries on its replay and leaves the middle of the chain. B is sent at an offset after host 3's
  // BIRsp on one port, so that its tail search falls in the cycles around M's departure. B must park behind T,
  // the newest request of its queue, and leave after it.
  task automatic stale_tail(input int port, input int offset, inout int reached, inout int late);
    request_t request;
    request_t middle;
    request_t tail;
    request_t newest;
    int mark;
    int answer;
    int head_id;
    int front_id;
    int middle_id;
    int tail_id;
    int device_tail_id;
    int newest_id;
    line_t line;
    string what;

    what = $sformatf("stale tail, %s, offset %0d", port == 0 ? "host" : "device", offset);
    line = test_line(1, 8'h40 + 8'(32 * port + offset), 17'h00900, 0);

    // Hosts 0 and 3 share the sector
    host_step(0, u_hosts.OP_RD_S, line, request);
    host_step(3, u_hosts.OP_RD_S, line | 1, request);
    while (fills.size() > 0) begin
      @(posedge clk);
    end

    // Host 0 takes line 0 in E over host 3, which answers late
    u_hosts.slow_host = 3;
    u_hosts.slow_delay = 100;
    mark = snoop_next;
    head_id = u_hosts.post(0, u_hosts.OP_RD_E, line);
    wait_snoop(mark, 3, BISNP_INV_BLK, line, what);
    answer = find_snoop(mark, 3, BISNP_INV_BLK, line);

    // Park P, M and T, and a device read behind them
    front_id = u_hosts.post(1, u_hosts.OP_RD_S, line | 1);
    wait_accepted(what);
    idle_cycles(2);
    middle_id = u_hosts.post(0, u_hosts.OP_RD_S, line | 2);
    wait_accepted(what);
    idle_cycles(2);
    tail_id = u_hosts.post(2, u_hosts.OP_RD_S, line | 3);
    wait_accepted(what);
    idle_cycles(2);
    device_tail_id = u_device.post(DRD[1:0], line | 3);
    wait_accepted(what);

    // Send B at the offset after host 3's BIRsp
    wait_answer(answer, what);
    idle_cycles(offset);
    if (port == 0) begin
      newest_id = u_hosts.post(1, u_hosts.OP_RD_S, line | 3);
    end else begin
      newest_id = u_device.post(DRD[1:0], line | 2);
    end

    // M retries, and B leaves after the newest older request of its queue
    wait_host(head_id, request);
    expect_flags(request, GRANT_E, 1, 1, 0, {what, ", H"});
    wait_host(front_id, request);
    expect_flags(request, GRANT_S, 1, 1, 0, {what, ", P"});
    wait_host(middle_id, middle);
    expect_flags(middle, GRANT_NONE, 0, middle.result[94], 1, {what, ", M"});
    if (port == 0) begin
      wait_host(tail_id, tail);
      wait_host(newest_id, newest);
    end else begin
      wait_device(device_tail_id, tail);
      wait_device(newest_id, newest);
    end
    if (newest.result_cycle < tail.result_cycle) begin
      late++;
      report_error($sformatf("%s: B %s accepted %0d left at %0d, before T %s accepted %0d at %0d", what,
                             request_text(newest), newest.accept_cycle, newest.result_cycle, request_text(tail),
                             tail.accept_cycle, tail.result_cycle));
    end

    // Count B when its tracker check can fall next to M's departure
    if (middle.result[95] && newest.accept_cycle >= middle.result_cycle - 5 && newest.accept_cycle <= middle.result_cycle - 1) begin
      reached++;
      $display("cycle %0d: %s, B accepted %0d cycles from M's retry", cycle, what,
               newest.accept_cycle - middle.result_cycle);
    end
    u_hosts.slow_host = -1;
    quiet(3000);
  endtask

  // A chain G, H, X, O, A, M, B, D on one sector. H's replay recalls host 1, and the replays behind it park
  // again. When H has replayed, X recalls host 0, so M and B, host 0 reads, retry, and D takes A as its entry
  // ahead. A, a host 0 read too, retries in the next round. Host 1 answers after a swept delay, so that in one
  // point A leaves in the cycle before D's replay looks up its entry ahead. D, a DWR of line 1, must still leave
  // after O, the older DRD of line 2.
  task automatic stale_replay(input int delay, inout int reached, inout int inverted);
    request_t request;
    request_t front;
    request_t behind;
    request_t older;
    request_t younger;
    int mark;
    int head_id;
    int older_id;
    int front_id;
    int middle_id;
    int behind_id;
    int younger_id;
    int first;
    int count;
    line_t line;
    string what;

    what = $sformatf("stale replay, delay %0d", delay);
    line = test_line(1, 8'h90 + 8'(delay), 17'h00B00, 0);
    first = finished.size();

    // Host 2 takes line 0
    host_step(2, u_hosts.OP_RD_S, line, request);
    while (fills.size() > 0) begin
      @(posedge clk);
    end

    // Host 1 takes line 0 in E over host 2, which answers late
    u_hosts.slow_host = 2;
    u_hosts.slow_delay = 100;
    u_hosts.answer_from_arrival = 1;
    u_hosts.snoop_delay_min = delay;
    u_hosts.snoop_delay_max = delay;
    u_memory.data_delay_min = 4;
    u_memory.data_delay_max = 4;
    mark = snoop_next;
    head_id = u_hosts.post(1, u_hosts.OP_RD_E, line);
    wait_snoop(mark, 2, BISNP_INV_BLK, line, what);

    // Park H, X, O, A, M, B and D behind it
    void'(u_hosts.post(0, u_hosts.OP_RD_S, line | 1));
    wait_accepted(what);
    idle_cycles(2);
    void'(u_hosts.post(3, u_hosts.OP_RD_E, line | 2));
    wait_accepted(what);
    idle_cycles(2);
    older_id = u_device.post(DRD[1:0], line | 2);
    wait_accepted(what);
    idle_cycles(2);
    front_id = u_hosts.post(0, u_hosts.OP_RD_S, line);
    wait_accepted(what);
    idle_cycles(2);
    middle_id = u_hosts.post(0, u_hosts.OP_RD_S, line | 2);
    wait_accepted(what);
    idle_cycles(2);
    behind_id = u_hosts.post(0, u_hosts.OP_RD_S, line | 3);
    wait_accepted(what);
    idle_cycles(2);
    younger_id = u_device.post(DWR[1:0], line | 1);
    wait_accepted(what);

    // D leaves after O
    wait_host(head_id, request);
    wait_host(front_id, front);
    wait_host(behind_id, behind);
    wait_device(older_id, older);
    wait_device(younger_id, younger);
    if (younger.result_cycle < older.result_cycle) begin
      inverted++;
      report_error($sformatf("%s: memory took D %s accepted %0d at %0d, before O %s accepted %0d at %0d", what,
                             request_text(younger), younger.accept_cycle, younger.result_cycle, request_text(older),
                             older.accept_cycle, older.result_cycle));
    end

    // Count A when it retries in the cycles after B, with D and O still parked
    if (front.result[95] && behind.result[95] && front.result_cycle >= behind.result_cycle + 1 &&
        front.result_cycle <= behind.result_cycle + 5 && older.result_cycle > front.result_cycle &&
        younger.result_cycle > front.result_cycle) begin
      reached++;
      $display("cycle %0d: %s, A retried %0d cycles after B", cycle, what, front.result_cycle - behind.result_cycle);
    end

    u_hosts.slow_host = -1;
    u_hosts.answer_from_arrival = 0;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    u_memory.data_delay_min = 4;
    u_memory.data_delay_max = 40;
    quiet(3000);
    queue_order_check(sector_of(line), first, what, count);
  endtask

  // J, a host read of an untracked sector S, parks behind the recall of its victim sector. When that recall
  // has replayed, J replays, allocates and evicts another valid sector, whose holder answers late. N, a new
  // read of S, is sent at an offset so that its tracker check falls in the cycle in which J's request leaves
  // while J's entry stays for the victim recall. N must then replay at once and leave before that BIRsp.
  task automatic victim_tail(input int offset, inout int reached, inout int late);
    request_t request;
    request_t parked;
    request_t newest;
    int mark;
    int answer;
    int victim;
    int parked_id;
    int newest_id;
    int first;
    int count;
    line_t sector;
    line_t evicted;
    string what;

    what = $sformatf("victim tail, offset %0d", offset);
    sector = test_line(2, 8'hE0 + 8'(offset), 17'h00C00, 0);
    evicted = test_line(2, 8'hE0 + 8'(offset), 17'h00C02, 0);
    first = finished.size();

    // Fill the set: host 1 holds way 0 in E, host 3 the other three ways
    host_step(1, u_hosts.OP_RD_E, test_line(2, 8'hE0 + 8'(offset), 17'h00C01, 0), request);
    for (int way = 1; way < 4; way++) begin
      host_step(3, u_hosts.OP_RD_S, test_line(2, 8'hE0 + 8'(offset), 17'h00C01 + way, 0), request);
    end
    while (fills.size() > 0) begin
      @(posedge clk);
    end

    // Hold way 0 by a recall of host 1, and park J behind it
    u_hosts.slow_host = 3;
    u_hosts.slow_delay = 200;
    u_hosts.snoop_delay_min = 10;
    u_hosts.snoop_delay_max = 10;
    mark = snoop_next;
    void'(u_hosts.post(2, u_hosts.OP_RD_E, test_line(2, 8'hE0 + 8'(offset), 17'h00C01, 0)));
    wait_snoop(mark, 1, BISNP_INV_BLK, test_line(2, 8'hE0 + 8'(offset), 17'h00C01, 0), what);
    answer = find_snoop(mark, 1, BISNP_INV_BLK, test_line(2, 8'hE0 + 8'(offset), 17'h00C01, 0));
    parked_id = u_hosts.post(0, u_hosts.OP_RD_S, sector);
    wait_accepted(what);

    // Send N at the offset after host 1's BIRsp
    wait_answer(answer, what);
    idle_cycles(offset);
    newest_id = u_hosts.post(1, u_hosts.OP_RD_S, sector | 1);
    wait_host(parked_id, parked);
    wait_host(newest_id, newest);
    expect_flags(parked, GRANT_S, 1, 1, 0, {what, ", J"});

    // N leaves before the BIRsp of J's victim
    victim = find_snoop(mark, 3, BISNP_INV_BLK, evicted);
    if (victim < 0) begin
      report_error($sformatf("%s: no BISnp to host 3 for victim sector %h", what, evicted));
    end else begin
      wait_answer(victim, what);
      if (newest.result_cycle >= snoops[victim].answer_cycle) begin
        late++;
        report_error($sformatf("%s: N %s accepted %0d left at %0d, after the BIRsp of J's victim %h at %0d", what,
                               request_text(newest), newest.accept_cycle, newest.result_cycle, evicted,
                               snoops[victim].answer_cycle));
      end
    end

    // Count N when it was accepted in the last cycles before J's result
    if (parked.result[94:93] == 2'b11 && newest.accept_cycle >= parked.result_cycle - 8 &&
        newest.accept_cycle <= parked.result_cycle - 2) begin
      reached++;
      $display("cycle %0d: %s, N accepted %0d cycles before J's result", cycle, what,
               parked.result_cycle - newest.accept_cycle);
    end

    u_hosts.slow_host = -1;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    quiet(3000);
    queue_order_check(sector, first, what, count);
  endtask

  // The victim tail case in bank 1 with J in entry 8. Host 0's RD_E of a sector X in bank 0 recalls host 3, which
  // answers late, and five host reads parked behind it hold entries 2 to 6, so that the recall of way 0 takes
  // entry 7 and J takes entry 8. The BISnp of J's victim carries J's entry in its BI tag.
  task automatic victim_tail_entry(input int offset, inout int reached, inout int late);
    request_t request;
    request_t parked;
    request_t newest;
    int mark;
    int answer;
    int victim;
    int parked_id;
    int newest_id;
    int first;
    int count;
    int entry;
    bit [7:0] set;
    line_t sector;
    line_t evicted;
    line_t way_zero;
    line_t held;
    string what;

    what = $sformatf("victim tail in entry 8, offset %0d", offset);
    set = 8'hB0 + 8'(offset);
    sector = test_line(1, set, 17'h00E00, 0);
    way_zero = test_line(1, set, 17'h00E01, 0);
    evicted = test_line(1, set, 17'h00E02, 0);
    held = test_line(0, set, 17'h00E10, 0);
    first = finished.size();

    // Fill the set as in the victim tail case, and give host 3 line 0 of X in E
    host_step(1, u_hosts.OP_RD_E, way_zero, request);
    for (int way = 1; way < 4; way++) begin
      host_step(3, u_hosts.OP_RD_S, test_line(1, set, 17'h00E01 + way, 0), request);
    end
    host_step(3, u_hosts.OP_RD_E, held, request);
    while (fills.size() > 0) begin
      @(posedge clk);
    end

    // Hold entries 1 to 6 on X behind host 3's late BIRsp
    u_hosts.slow_host = 3;
    u_hosts.slow_delay = 200;
    u_hosts.snoop_delay_min = 10;
    u_hosts.snoop_delay_max = 10;
    mark = snoop_next;
    void'(u_hosts.post(0, u_hosts.OP_RD_E, held));
    wait_snoop(mark, 3, BISNP_INV_BLK, held, what);
    void'(u_hosts.post(0, u_hosts.OP_RD_S, held | 1));
    wait_accepted(what);
    for (int host = 1; host < 3; host++) begin
      for (int line = 0; line < 2; line++) begin
        void'(u_hosts.post(host, u_hosts.OP_RD_S, held | line_t'(line)));
        wait_accepted(what);
      end
    end

    // Recall way 0 from host 1 in entry 7, and park J in entry 8 behind it
    mark = snoop_next;
    void'(u_hosts.post(2, u_hosts.OP_RD_E, way_zero));
    wait_snoop(mark, 1, BISNP_INV_BLK, way_zero, what);
    answer = find_snoop(mark, 1, BISNP_INV_BLK, way_zero);
    parked_id = u_hosts.post(0, u_hosts.OP_RD_S, sector);
    wait_accepted(what);

    // Send N at the offset after host 1's BIRsp
    wait_answer(answer, what);
    idle_cycles(offset);
    newest_id = u_hosts.post(1, u_hosts.OP_RD_S, sector | 1);
    wait_host(parked_id, parked);
    wait_host(newest_id, newest);
    expect_flags(parked, GRANT_S, 1, 1, 0, {what, ", J"});

    // N leaves before the BIRsp of J's victim
    entry = -1;
    victim = find_snoop(mark, 3, BISNP_INV_BLK, evicted);
    if (victim < 0) begin
      report_error($sformatf("%s: no BISnp to host 3 for victim sector %h", what, evicted));
    end else begin
      entry = int'(snoops[victim].bi_tag[4:0]);
      if (entry != 8) begin
        report_error($sformatf("%s: J's victim recalled from entry %0d, expected 8", what, entry));
      end
      wait_answer(victim, what);
      if (newest.result_cycle >= snoops[victim].answer_cycle) begin
        late++;
        report_error($sformatf("%s: N %s accepted %0d left at %0d, after the BIRsp of J's victim %h at %0d", what,
                               request_text(newest), newest.accept_cycle, newest.result_cycle, evicted,
                               snoops[victim].answer_cycle));
      end
    end

    // Count N when its tracker check falls in J's update cycle or the one before
    if (entry == 8 && parked.result[94:93] == 2'b11 && newest.accept_cycle >= parked.result_cycle - 6 &&
        newest.accept_cycle <= parked.result_cycle - 4) begin
      reached++;
      $display("cycle %0d: %s, N accepted %0d cycles before J's result", cycle, what,
               parked.result_cycle - newest.accept_cycle);
    end

    u_hosts.slow_host = -1;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    quiet(3000);
    queue_order_check(sector, first, what, count);
    queue_order_check(sector_of(held), first, what, count);
  endtask

  // Random host and device requests on the four lines of one sector, with every BIRsp 25 cycles after its BISnp.
  // Neighbours are other sectors of the same set, which hosts read now and then so that allocations evict.
  task automatic hammer_sector(input int bank, input int set, input int tag, input int neighbours, input int stall,
                               input int length, inout int checked);
    line_t sector;
    int first;
    int count;
    string what;

    sector = test_line(bank, set, tag, 0);
    what = $sformatf("hammer, bank %0d set %0d, %0d neighbours, res1 stalls %0d%%", bank, set, neighbours, stall);
    $display("cycle %0d: %s, %0d cycles", cycle, what, length);
    for (int host = 0; host < 4; host++) begin
      u_hosts.pool[host].delete();
      for (int line = 0; line < 4; line++) begin
        u_hosts.pool[host].push_back(sector | line_t'(line));
        u_hosts.pool[host].push_back(sector | line_t'(line));
      end
      for (int other = 1; other <= neighbours; other++) begin
        u_hosts.pool[host].push_back(test_line(bank, set, tag + other, host));
      end
    end
    u_device.pool.delete();
    for (int line = 0; line < 4; line++) begin
      u_device.pool.push_back(sector | line_t'(line));
    end
    u_memory.stall_percent[1] = stall;
    u_memory.stall_max[1] = 12;
    first = finished.size();
    u_hosts.traffic_on = 1;
    u_device.traffic_on = 1;
    idle_cycles(length);
    drain(20000);
    u_memory.stall_percent[1] = 0;
    queue_order_check(sector, first, what, count);
    checked += count;
  endtask

  task automatic run_order();
    int late;
    int reached;
    int checked;
    int retries;

    write_register(REG_CONTROL, 32'h0000_000F);
    merges_possible = 0;

    // Form 1: a new request's tail search around an entry that leaves by a retry
    $display("cycle %0d: stale tail around a request retried out of a chain", cycle);
    late = 0;
    reached = 0;
    for (int port = 0; port < 2; port++) begin
      for (int offset = 0; offset < 32; offset++) begin
        stale_tail(port, offset, reached, late);
      end
    end
    $display("cycle %0d: stale tail, %0d of 64 points reached the race, %0d newest requests left before the older tail",
             cycle, reached, late);
    if (reached == 0) begin
      report_error("stale tail: no point reached the race");
    end

    // Form 2: a replay's search for its entry ahead, the cycle after that entry has left
    $display("cycle %0d: stale entry ahead of a replay", cycle);
    late = 0;
    reached = 0;
    for (int delay = 1; delay <= 16; delay++) begin
      stale_replay(delay, reached, late);
    end
    $display("cycle %0d: stale replay, %0d of 16 points reached the race, %0d DWRs left before the older DRD", cycle,
             reached, late);
    if (reached == 0) begin
      report_error("stale replay: no point reached the race");
    end

    // Form 3: a new request's tail search in the cycle in which the tail's request leaves for a victim recall
    $display("cycle %0d: tail whose request leaves while its entry stays for a victim recall", cycle);
    late = 0;
    reached = 0;
    for (int offset = 0; offset < 25; offset++) begin
      victim_tail(offset, reached, late);
    end
    $display("cycle %0d: victim tail, %0d of 25 points reached the race, %0d new requests waited for the victim",
             cycle, reached, late);
    if (reached == 0) begin
      report_error("victim tail: no point reached the race");
    end

    // Form 3 again, with the leaving request in entry 8 of bank 1
    $display("cycle %0d: tail whose request leaves from entry 8 while the entry stays for a victim recall", cycle);
    late = 0;
    reached = 0;
    for (int offset = 0; offset < 16; offset++) begin
      victim_tail_entry(offset, reached, late);
    end
    $display("cycle %0d: victim tail in entry 8, %0d of 16 points reached the race, %0d new requests waited for the victim",
             cycle, reached, late);
    if (reached == 0) begin
      report_error("victim tail in entry 8: no point reached the race");
    end

    // Same-queue order on one sector under late BIRsps
    $display("cycle %0d: random traffic on one sector with BIRsps 25 cycles after the BISnp", cycle);
    u_hosts.snoop_delay_min = 25;
    u_hosts.snoop_delay_max = 25;
    u_hosts.answer_from_arrival = 1;
    u_hosts.issue_percent = 50;
    u_hosts.weight_read_shared = 20;
    u_hosts.weight_read_exclusive = 40;
    u_hosts.weight_read_uncached = 10;
    u_hosts.weight_write_uncached = 5;
    u_hosts.weight_store = 30;
    u_device.issue_percent = 50;
    u_device.write_percent = 50;
    checked = 0;
    retries = retry_results;
    hammer_sector(1, 77, 17'h00A00, 0, 0, 3000, checked);
    hammer_sector(2, 78, 17'h00A10, 0, 20, 3000, checked);
    hammer_sector(0, 79, 17'h00A20, 4, 0, 3000, checked);
    hammer_sector(3, 80, 17'h00A30, 4, 20, 3000, checked);
    $display("cycle %0d: hammer, %0d results checked in queue order, %0d retries skipped", cycle, checked,
             retry_results - retries);
    u_hosts.answer_from_arrival = 0;
    u_hosts.snoop_delay_min = 2;
    u_hosts.snoop_delay_max = 20;
    check_counters(1);
  endtask

  initial begin
    clear_state();
    core_reset_edges = 0;
    core_release_edges = 0;
    core_release_counting = 0;
    ring_reset_edges = 0;
    rst_n = 0;
    ring_rst_n = 0;
    cycle_limit = 400000;
    hang_limit = 5000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"basic", "serial", "collide", "recall", "region", "ring", "parity", "backpressure",
                            "reset_core", "reset_ring", "reset_both", "workload"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    start_run();
    test_ready = 1;
  end

  // Tests, one block each
  // The simulator compiles an initial block as one function, with every task
  // that it calls inlined. One block that held all twelve tests took 20 to 40
  // minutes to compile, and one block a test takes about five.
  initial begin
    wait (test_ready);
    if (test_name == "basic") begin
      run_basic();
      run_disable();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "serial") begin
      run_serial();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "collide") begin
      run_collide();
      run_order();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "recall") begin
      run_recall();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "region") begin
      run_region();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "ring") begin
      run_ring();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "parity") begin
      run_parity();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      core_reset_across_accesses();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      ring_reset_across_writes();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  task automatic finish_run();
    u_memory.step_retries(1);
    $display("summary: %0d cycles, %0d host and %0d device results, %0d BISnps, %0d retries, %0d parked",
             cycle, host_results, device_results, snoops_seen, retry_results, parked_results);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
