// Memory controller model and result checks
`timescale 1ns/1ps

module gsf_tb_memory (
  input  logic        clk,
  input  logic        res0_valid,
  output logic        res0_ready,
  input  logic [95:0] res0_data,
  input  logic        res1_valid,
  output logic        res1_ready,
  input  logic [95:0] res1_data
);
  import gsf_tb_pkg::*;

  // Back-pressure and data delay settings
  int stall_percent[2];
  int stall_max[2];
  int data_delay_min;
  int data_delay_max;

  int stall[2];
  bit hold_ready[2];

  // Requests waiting to be shown legal
  typedef struct {
    int     host;
    line_t  sector;
    longint accept_cycle;
    longint result_cycle;
    bit [15:0] tag;
    bit        disabled;
  } retry_t;
  retry_t retry_checks[$];
  int retry_window;

  function automatic void set_defaults();
    stall_percent[0] = 0;
    stall_percent[1] = 0;
    stall_max[0] = 1;
    stall_max[1] = 1;
    data_delay_min = 4;
    data_delay_max = 40;
    retry_window = 400;
  endfunction

  initial begin
    set_defaults();
    stall[0] = 0;
    stall[1] = 0;
    hold_ready[0] = 0;
    hold_ready[1] = 0;
    res0_ready = 0;
    res1_ready = 0;
  end

  function automatic void reset_port();
    retry_checks.delete();
  endfunction

  function automatic bit decide_ready(int port);
    if (stall[port] > 0) begin
      stall[port]--;
    end else if (stall_percent[port] > 0 && chance(stall_percent[port])) begin
      stall[port] = random_range(1, stall_max[port]);
    end
    return stall[port] == 0 && !hold_ready[port];
  endfunction

  // A retry is legal for a disabled host, while a recall of the sector that snooped the same host waits for its
  // replay, or when every recall queue entry may have been busy
  function automatic bit retry_explained(retry_t check);
    if (check.disabled) begin
      return 1;
    end
    foreach (snoops[index]) begin
      if (snoops[index].host == check.host && sector_of(snoops[index].addr) == check.sector &&
          snoops[index].epoch_count == core_reset_count &&
          (recall_log[snoops[index].group].open > 0 ||
           recall_log[snoops[index].group].last_answer + 32 >= check.accept_cycle)) begin
        return 1;
      end
    end
    for (longint at = check.accept_cycle - 2; at <= check.result_cycle; at++) begin
      if (at >= 0 && at < busy_log.size() && busy_log[at] >= RQ_DEPTH - 1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void step_retries(bit final_check);
    for (int index = retry_checks.size() - 1; index >= 0; index--) begin
      if (retry_explained(retry_checks[index])) begin
        retry_checks.delete(index);
      end else if (final_check || cycle > retry_checks[index].result_cycle + retry_window) begin
        report_error($sformatf("retry for host %0d tag %h with no recall of sector %h to that host and entries free",
                               retry_checks[index].host, retry_checks[index].tag, retry_checks[index].sector));
        retry_checks.delete(index);
      end
    end
  endfunction

  // Coherence at the moment memory performs an access
  function automatic void check_others(request_t request, bit exclusive_only, string what);
    for (int host = 0; host < 4; host++) begin
      if (request.port == 0 && host == request.host) begin
        continue;
      end
      if (unwritten(host, request.addr)) begin
        report_error($sformatf("%s reads stale data: host %0d has unwritten data (%s)", request_text(request),
                               host, what));
      end else if (exclusive_only ? holds_exclusive(host, request.addr) : holds(host, request.addr)) begin
        report_error($sformatf("%s performed while host %0d holds the line in %s (%s)", request_text(request), host,
                               holds_exclusive(host, request.addr) ? "E" : "S", what));
      end
    end
  endfunction

  function automatic void schedule_fill(request_t request);
    fill_t fill;
    fill.host = request.host;
    fill.addr = request.addr;
    fill.due = cycle + 1 + random_range(data_delay_min, data_delay_max);
    fills.push_back(fill);
    if (cache[request.host].exists(request.addr)) begin
      cache[request.host][request.addr].filling = 1;
      cache[request.host][request.addr].fill_cycle = fill.due;
    end
  endfunction

  // A region may merge once one host has been granted all its lines
  function automatic void note_grant(request_t request);
    line_t base;
    int count;
    granted_until[request.host][request.addr] = 64'h7FFF_FFFF_FFFF_FFFF;
    base = region_of(request.addr);
    count = 0;
    for (int line = 0; line < 64; line++) begin
      line_t addr;
      addr = base | line_t'(line);
      if (granted_until[request.host].exists(addr) && granted_until[request.host][addr] >= cycle + 1) begin
        count++;
      end
    end
    if (count == 64) begin
      merge_from.push_back(request.accept_cycle + 4);
      merge_to.push_back(cycle + 1 + 128);
    end
  endfunction

  function automatic void note_release(request_t request);
    if (granted_until[request.host].exists(request.addr)) begin
      granted_until[request.host][request.addr] = cycle + 1 + 16;
    end
  endfunction

  function automatic void release_line(request_t request);
    if (cache[request.host].exists(request.addr)) begin
      cache[request.host][request.addr].busy = 0;
    end
  endfunction

  // Apply a host result to memory and to the host copy
  function automatic void host_access(request_t request, bit [1:0] grant);
    int host;
    line_t addr;
    host = request.host;
    addr = request.addr;
    case (request.opcode)
      RD_S, RD_E: begin
        if (grant == GRANT_E) begin
          check_others(request, 0, "grant E");
        end else begin
          check_others(request, 1, grant == GRANT_S ? "grant S" : "uncached read");
        end
        if (grant != GRANT_NONE) begin
          note_grant(request);
          if (cache[host][addr].state == LINE_I) begin
            cache[host][addr].version = current_memory(addr);
            cache[host][addr].base_version = current_memory(addr);
            cache[host][addr].dirty = 0;
          end
          cache[host][addr].state = grant == GRANT_E ? LINE_E : LINE_S;
        end
        schedule_fill(request);
      end
      RD_NC: begin
        check_others(request, 1, "RD_NC");
        schedule_fill(request);
      end
      WR_NC: begin
        check_others(request, 0, "WR_NC");
        memory_version[addr] = new_version();
        release_line(request);
      end
      WR_WB: begin
        note_release(request);
        if (writeback_version[host].exists(addr)) begin
          if (current_memory(addr) != writeback_base[host][addr]) begin
            report_error($sformatf("%s: memory changed while the host owned the line (version %0d, read %0d)",
                                   request_text(request), current_memory(addr), writeback_base[host][addr]));
          end
          memory_version[addr] = writeback_version[host][addr];
          writeback_version[host].delete(addr);
          writeback_base[host].delete(addr);
        end
        release_line(request);
      end
      default: begin
        if (request.opcode == EVICT) begin
          note_release(request);
        end
        release_line(request);
      end
    endcase
  endfunction

  function automatic void device_access(request_t request);
    if (request.opcode == DRD) begin
      check_others(request, 1, "DRD");
    end else begin
      check_others(request, 0, "DWR");
      memory_version[request.addr] = new_version();
    end
  endfunction

  // Check the echoed fields and flags of one result
  function automatic void check_fields(request_t request, bit [95:0] word);
    bit [1:0] grant;
    bit address_error;
    bit parity_error;
    bit opcode_error;
    bit recalled;
    bit parked;
    bit retry;
    bit expect_opcode_error;
    bit expect_address_error;
    grant = word[89:88];
    address_error = word[90];
    parity_error = word[91];
    opcode_error = word[92];
    recalled = word[93];
    parked = word[94];
    retry = word[95];
    if (request.port == 0) begin
      if (word[87:0] != host_word(request.opcode, request.host, request.tag, request.addr, request.meta)) begin
        report_error($sformatf("res0 fields %h differ from request %s meta %h", word[87:0], request_text(request),
                               request.meta));
      end
      expect_opcode_error = request.opcode > EVICT;
    end else begin
      if (word[87:0] != {13'b0, request.meta[7:0], request.addr, request.tag, 2'b00, 3'(request.opcode[1:0])}) begin
        report_error($sformatf("res1 fields %h differ from request %s meta %h", word[87:0], request_text(request),
                               request.meta[7:0]));
      end
      expect_opcode_error = request.opcode > DWR;
    end
    expect_address_error = !expect_opcode_error && !address_in_range(request.addr);
    if (opcode_error != expect_opcode_error) begin
      report_error($sformatf("%s: opcode error flag %0d", request_text(request), opcode_error));
    end
    if (address_error != expect_address_error) begin
      report_error($sformatf("%s: address error flag %0d", request_text(request), address_error));
    end
    if ((opcode_error || address_error) && (grant != 0 || recalled || parked || retry || parity_error)) begin
      report_error($sformatf("%s: error result with more flags %h", request_text(request), word[95:88]));
    end
    if (retry && recalled && !(request.port == 0 && !host_enable[request.host])) begin
      report_error($sformatf("%s: retry with recalled set", request_text(request)));
    end
    if ((retry || parity_error) && grant != 0) begin
      report_error($sformatf("%s: grant with retry or parity error %h", request_text(request), word[95:88]));
    end
    if (grant == 2'd3) begin
      report_error($sformatf("%s: reserved grant", request_text(request)));
    end
    if (request.port == 1 || !(request.opcode == RD_S || request.opcode == RD_E)) begin
      if (grant != 0) begin
        report_error($sformatf("%s: grant %0d for an opcode that takes none", request_text(request), grant));
      end
    end
    if (request.port == 1 && retry) begin
      report_error($sformatf("%s: retry on the device port", request_text(request)));
    end
    if (request.port == 0 && is_release(request.opcode) &&
        (recalled || parked || (retry && host_enable[request.host]))) begin
      report_error($sformatf("%s: release that recalled, parked or retried %h", request_text(request),
                             word[95:88]));
    end

    // A disabled host's request is retried, also on a replay, which keeps its recalled and parked flags
    if (request.port == 0 && !expect_opcode_error && !expect_address_error && !host_enable[request.host] &&
        (!retry || parity_error)) begin
      report_error($sformatf("%s: request of disabled host %0d without the retry result %h", request_text(request),
                             request.host, word[95:88]));
    end
    if (request.port == 0 && !expect_opcode_error && !expect_address_error && !retry && !parity_error) begin
      if (request.opcode == RD_E && host_enable[request.host] && grant != GRANT_E) begin
        report_error($sformatf("%s: RD_E got grant %0d", request_text(request), grant));
      end
      if (request.opcode == RD_S && host_enable[request.host] && grant == GRANT_NONE) begin
        report_error($sformatf("%s: RD_S got no grant", request_text(request)));
      end
      if ((request.opcode == RD_S || request.opcode == RD_E) && !host_enable[request.host] && grant != 0) begin
        report_error($sformatf("%s: grant %0d to a disabled host", request_text(request), grant));
      end
    end
  endfunction

  // Requests of one queue for one sector take effect in acceptance order, and a retry may pass a parked one
  function automatic bit same_queue(request_t first, request_t second);
    if (first.port != second.port) begin
      return 0;
    end
    if (first.port == 1) begin
      return 1;
    end
    return is_release(first.opcode) == is_release(second.opcode);
  endfunction

  function automatic void check_passed(int port, request_t request);
    int key;
    key = port * 65536 + int'(request.tag);
    if (!passed_by_error.exists(key)) begin
      return;
    end
    if (!request.result[94]) begin
      report_error($sformatf("%s (accepted %0d, flags %b) was passed by %s but never parked",
                             request_text(request), request.accept_cycle, request.result[95:88],
                             passed_by_error[key]));
    end
    passed_by_error.delete(key);
  endfunction

  // Let a request with the uncorrectable error result pass parked ones, and check at their results that they parked
  function automatic void order_fault(int port, request_t request, request_t earlier);
    if (request.result[91]) begin
      passed_by_error[port * 65536 + int'(earlier.tag)] = $sformatf("%s (accepted %0d, uncorrectable error)",
                                                                    request_text(request), request.accept_cycle);
      return;
    end
    report_error($sformatf("%s (accepted %0d, flags %b) took effect before the earlier %s (accepted %0d)",
                           request_text(request), request.accept_cycle, request.result[95:88],
                           request_text(earlier), earlier.accept_cycle));
  endfunction

  function automatic void check_order(int port, request_t request);
    check_passed(port, request);
    if (request.result[95]) begin
      return;
    end
    if (port == 0) begin
      foreach (host_table[tag]) begin
        if (sector_of(host_table[tag].addr) == sector_of(request.addr) && same_queue(host_table[tag], request) &&
            host_table[tag].accept_cycle < request.accept_cycle) begin
          order_fault(0, request, host_table[tag]);
        end
      end
    end else begin
      foreach (device_table[tag]) begin
        if (sector_of(device_table[tag].addr) == sector_of(request.addr) &&
            device_table[tag].accept_cycle < request.accept_cycle) begin
          order_fault(1, request, device_table[tag]);
        end
      end
    end
  endfunction

  function automatic void take_result(int port, bit [95:0] word);
    request_t request;
    bit [15:0] tag;
    bit error;
    tag = word[20:5];
    if (port == 0) begin
      if (!host_table.exists(tag)) begin
        report_error($sformatf("res0 result for no open request: %h", word));
        return;
      end
      request = host_table[tag];
      host_table.delete(tag);
    end else begin
      if (!device_table.exists(tag)) begin
        report_error($sformatf("res1 result for no open request: %h", word));
        return;
      end
      request = device_table[tag];
      device_table.delete(tag);
    end
    request.result = word;
    request.result_cycle = cycle + 1;
    trace(request.addr, $sformatf("result %s flags %b", request_text(request), word[95:88]));
    request.done = 1;
    results_seen++;
    last_result_cycle = cycle + 1;
    if (port == 0) begin
      host_results++;
      if (!is_release(request.opcode)) begin
        host_requests_open--;
      end
    end else begin
      device_results++;
    end
    retry_results += word[95];
    parked_results += word[94];
    recalled_results += word[93];
    if (word[93] && !word[94]) begin
      victim_results.push_back(cycle + 1);
    end
    if (request.script_id >= 0) begin
      script_requests[port][request.script_id] = request;
    end
    if (serial_mode) begin
      finished.push_back(request);
      return;
    end
    check_fields(request, word);
    check_order(port, request);
    error = word[90] || word[92];
    if (request.raw) begin
      finished.push_back(request);
      return;
    end
    if (port == 0) begin
      if (word[95]) begin
        retry_t check;
        check.host = request.host;
        check.sector = sector_of(request.addr);
        check.accept_cycle = request.accept_cycle;
        check.result_cycle = request.result_cycle;
        check.tag = request.tag;
        check.disabled = !host_enable[request.host];
        retry_checks.push_back(check);
        release_line(request);
      end else if (error || word[91]) begin
        release_line(request);
      end else begin
        host_access(request, word[89:88]);
      end
    end else if (!error && !word[91]) begin
      device_access(request);
    end
    finished.push_back(request);
  endfunction

  always @(negedge clk) begin
    bit take0;
    bit take1;
    res0_ready = decide_ready(0) && !port_reset;
    res1_ready = decide_ready(1) && !port_reset;
    while (port_log.size() < cycle + 1) begin
      port_log.push_back(8'h00);
    end
    port_log.push_back({4'b0, res1_ready, res1_valid === 1'b1, res0_ready, res0_valid === 1'b1});
    while (busy_log.size() < cycle + 1) begin
      busy_log.push_back(0);
    end
    busy_log.push_back(shortint'(busy_entries()));
    take0 = res0_valid && res0_ready;
    take1 = res1_valid && res1_ready;
    if (take0 && take1 && !serial_mode && sector_of(res0_data[66:21]) == sector_of(res1_data[66:21]) &&
        !res0_data[90] && !res1_data[90]) begin
      report_error($sformatf("results for sector %h leave on both ports in one cycle", sector_of(res0_data[66:21])));
    end
    if (take0) begin
      take_result(0, res0_data);
    end
    if (take1) begin
      take_result(1, res1_data);
    end
    if (cycle[3:0] == 0) begin
      step_retries(0);
    end
  end

endmodule
