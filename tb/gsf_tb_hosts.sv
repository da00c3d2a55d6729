// Host agents
`timescale 1ns/1ps

module gsf_tb_hosts (
  input  logic        clk,
  output logic        hreq_valid,
  input  logic        hreq_ready,
  output logic [87:0] hreq_data,
  input  logic        bisnp_valid,
  output logic        bisnp_ready,
  input  logic [71:0] bisnp_data,
  output logic        birsp_valid,
  input  logic        birsp_ready,
  output logic [23:0] birsp_data
);
  import gsf_tb_pkg::*;

  // Operations a test can ask of a host
  localparam int OP_RD_S = 0;
  localparam int OP_RD_E = 1;
  localparam int OP_RD_NC = 2;
  localparam int OP_WR_NC = 3;
  localparam int OP_RELEASE = 4;
  localparam int OP_STORE = 5;
  localparam int OP_RAW = 6;

  typedef struct {
    int        host;
    int        operation;
    line_t     addr;
    bit [2:0]  raw_opcode;
    bit [20:0] meta;
    bit        tag_given;
    bit [15:0] tag;
    int        id;
  } script_t;

  typedef struct {
    snoop_t snoop;
    int     snoop_index;
    int     phase;
    longint due;
    bit [1:0] response;
    int     writebacks;
  } handler_t;

  typedef struct {
    bit [23:0] word;
    longint    due;
    bit        stale;
    int        snoop_index;
    int        epoch_count;
  } response_t;

  // Traffic settings
  bit traffic_on;
  int issue_percent;
  int weight_read_shared;
  int weight_read_exclusive;
  int weight_read_uncached;
  int weight_write_uncached;
  int weight_release;
  int weight_store;
  line_t pool[4][$];
  int request_limit;
  int other_percent;
  int cold_percent;
  int stream_gap;
  bit unshared_only;

  // Region streams and cold sectors of the sustained run
  int stream_host;
  int stream_count;
  int stream_next;
  int stream_wait;
  line_t stream_base;
  int cold_tag;
  bit answer_from_arrival;

  // Snoop answer settings
  bit fixed_answers;
  int fixed_delay;
  int snoop_delay_min;
  int snoop_delay_max;
  int late_percent;
  int late_delay_min;
  int late_delay_max;
  int stale_percent;
  int bisnp_stall_percent;
  int bisnp_stall_max;
  bit hold_bisnp;
  bit hold_birsp;
  int slow_host;
  int slow_delay;

  // Scripted requests and their results
  script_t script[$];
  script_t writebacks[$];
  int script_count;

  // Port state
  bit presenting;
  request_t current;
  bit current_tag_given;
  int current_script;
  bit [15:0] next_tag;
  int next_host;
  handler_t handlers[$];
  response_t responses[$];
  bit response_presenting;
  response_t response_current;
  int bisnp_stall;
  longint bisnp_idle;
  int accepted_count;
  int snoop_answers;
  int snoops_open;
  longint answer_worst;
  int offered_cycles;
  int limited_cycles;

  // Record a scripted step that needs no request
  function automatic void script_finished(int id);
    request_t request;
    request = '{default: 0};
    request.script_id = id;
    request.done = 1;
    request.result_cycle = cycle;
    script_requests[0][id] = request;
  endfunction

  function automatic void set_defaults();
    traffic_on = 0;
    issue_percent = 30;
    weight_read_shared = 30;
    weight_read_exclusive = 25;
    weight_read_uncached = 8;
    weight_write_uncached = 7;
    weight_release = 20;
    weight_store = 10;
    for (int host = 0; host < 4; host++) begin
      pool[host].delete();
    end
    request_limit = HOST_REQUEST_LIMIT;
    other_percent = 0;
    cold_percent = 0;
    stream_gap = 0;
    unshared_only = 0;
    stream_host = 0;
    stream_count = 0;
    stream_next = 64;
    stream_wait = 0;
    stream_base = '0;
    cold_tag = 17'h01000;
    answer_from_arrival = 0;
    fixed_answers = 0;
    fixed_delay = 8;
    snoop_delay_min = 2;
    snoop_delay_max = 20;
    late_percent = 0;
    late_delay_min = 200;
    late_delay_max = 600;
    stale_percent = 0;
    bisnp_stall_percent = 0;
    bisnp_stall_max = 1;
    hold_bisnp = 0;
    hold_birsp = 0;
    slow_host = -1;
    slow_delay = 0;
    script.delete();
    writebacks.delete();
  endfunction

  // Drop what was in flight when the core was reset, keeping answers to send late
  function automatic void reset_port(bit keep_responses);
    presenting = 0;
    current_script = -1;
    writebacks.delete();
    script.delete();
    if (!keep_responses) begin
      responses.delete();
    end
    for (int index = 0; index < responses.size(); index++) begin
      responses[index].stale = 1;
    end
    if (keep_responses) begin
      foreach (handlers[index]) begin
        response_t response;
        response.word = {8'h00, handlers[index].snoop.bi_tag, handlers[index].snoop.host, BIRSP_I};
        response.due = cycle + random_range(1, 40);
        response.stale = 1;
        response.snoop_index = handlers[index].snoop_index;
        response.epoch_count = core_reset_count;
        responses.push_back(response);
      end
    end
    handlers.delete();
    response_presenting = 0;
    bisnp_stall = 0;
    snoops_open = 0;
  endfunction

  initial begin
    set_defaults();
    presenting = 0;
    current_script = -1;
    current_tag_given = 0;
    script_count = 0;
    next_tag = 0;
    next_host = 0;
    handlers.delete();
    responses.delete();
    response_presenting = 0;
    bisnp_stall = 0;
    bisnp_idle = 0;
    accepted_count = 0;
    snoop_answers = 0;
    snoops_open = 0;
    answer_worst = 0;
    offered_cycles = 0;
    limited_cycles = 0;
    hreq_valid = 0;
    hreq_data = '0;
    bisnp_ready = 0;
    birsp_valid = 0;
    birsp_data = '0;
  end

  // Queue a request for a host and return its script id
  function automatic int post(int host, int operation, line_t addr);
    script_t item;
    item.host = host;
    item.operation = operation;
    item.addr = addr;
    item.raw_opcode = 0;
    item.meta = 21'($urandom);
    item.tag_given = 0;
    item.tag = 0;
    item.id = script_count;
    script_count++;
    script.push_back(item);
    return item.id;
  endfunction

  function automatic int post_raw(int host, bit [2:0] opcode, line_t addr);
    script_t item;
    item.host = host;
    item.operation = OP_RAW;
    item.addr = addr;
    item.raw_opcode = opcode;
    item.meta = 21'($urandom);
    item.tag_given = 0;
    item.tag = 0;
    item.id = script_count;
    script_count++;
    script.push_back(item);
    return item.id;
  endfunction

  // Present a request word exactly as given
  function automatic int post_word(bit [87:0] word);
    script_t item;
    item.host = word[4:3];
    item.operation = OP_RAW;
    item.addr = word[66:21];
    item.raw_opcode = word[2:0];
    item.meta = word[87:67];
    item.tag_given = 1;
    item.tag = word[20:5];
    item.id = script_count;
    script_count++;
    script.push_back(item);
    return item.id;
  endfunction

  function automatic bit script_done(int id);
    return script_requests[0].exists(id);
  endfunction

  function automatic bit idle();
    return !presenting && script.size() == 0 && writebacks.size() == 0 && handlers.size() == 0 &&
           !response_presenting && host_table.size() == 0 && fills.size() == 0;
  endfunction

  function automatic bit snoops_idle();
    return handlers.size() == 0 && !response_presenting && responses.size() == 0;
  endfunction

  function automatic bit line_busy(int host, line_t addr);
    if (!cache[host].exists(addr)) begin
      return 0;
    end
    return cache[host][addr].busy;
  endfunction

  function automatic bit sector_snooped(int host, line_t addr);
    foreach (handlers[index]) begin
      if (handlers[index].snoop.host == host && sector_of(handlers[index].snoop.addr) == sector_of(addr)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit shared_elsewhere(int host, line_t addr);
    for (int other = 0; other < 4; other++) begin
      for (int line = 0; line < 4; line++) begin
        line_t sibling;
        sibling = sector_of(addr) | line_t'(line);
        if (other != host && cache[other].exists(sibling) &&
            (cache[other][sibling].state != LINE_I || cache[other][sibling].busy)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit [15:0] free_tag();
    while (host_table.exists(next_tag)) begin
      next_tag++;
    end
    return next_tag;
  endfunction

  // Turn an operation into a request, or return 0 when it cannot go now
  function automatic bit make_request(int host, int operation, line_t addr, bit [2:0] raw_opcode,
                                      bit [20:0] meta, bit for_snoop, output request_t request);
    cache_line_t line;
    request.port = 0;
    request.host = 2'(host);
    request.addr = addr;
    request.meta = meta;
    request.present_cycle = cycle;
    request.accept_cycle = 0;
    request.result_cycle = 0;
    request.data_cycle = 0;
    request.accepted = 0;
    request.done = 0;
    request.result = '0;
    request.script_id = -1;
    request.tag = 0;
    request.raw = operation == OP_RAW;
    if (operation == OP_RAW) begin
      request.opcode = raw_opcode;
      if (!is_release(raw_opcode) && host_requests_open >= request_limit) begin
        return 0;
      end
      return 1;
    end
    if (line_busy(host, addr) || (sector_snooped(host, addr) && !for_snoop)) begin
      return 0;
    end
    line = '{default: 0};
    if (cache[host].exists(addr)) begin
      line = cache[host][addr];
    end
    case (operation)
      OP_RD_S: request.opcode = RD_S;
      OP_RD_E: request.opcode = RD_E;
      OP_RD_NC: request.opcode = RD_NC;
      OP_WR_NC: request.opcode = WR_NC;
      OP_RELEASE: request.opcode = line.dirty ? WR_WB : EVICT;
      default: request.opcode = RD_S;
    endcase
    if (!is_release(request.opcode) && host_requests_open >= request_limit) begin
      return 0;
    end
    if (operation == OP_RELEASE && line.state == LINE_I) begin
      return 0;
    end
    if ((operation == OP_RD_S || operation == OP_RD_NC || operation == OP_WR_NC) && line.state != LINE_I) begin
      return 0;
    end
    if (operation == OP_RD_E && line.state == LINE_E) begin
      return 0;
    end
    return 1;
  endfunction

  // Pick a random operation for a host
  function automatic bit random_request(int host, output request_t request);
    line_t addr;
    cache_line_t line;
    int total;
    int pick;
    int operation;
    if (pool[host].size() == 0) begin
      return 0;
    end

    // Leave a disabled host out, because each of its requests only gets a retry
    if (!host_enable[host]) begin
      return 0;
    end

    addr = pool[host][$urandom % pool[host].size()];
    if (cold_percent > 0 && chance(cold_percent)) begin
      cold_tag++;
      return make_request(host, OP_RD_S, make_line(2'($urandom), 8'(8 * ($urandom % 8) + 1), 17'(cold_tag), 2'($urandom)),
                          0, 21'($urandom), 0, request);
    end
    if (other_percent > 0 && chance(other_percent)) begin
      int other;
      other = (host + 1 + int'($urandom % 3)) % 4;
      if (pool[other].size() > 0) begin
        addr = pool[other][$urandom % pool[other].size()];
      end
    end
    if (line_busy(host, addr) || sector_snooped(host, addr)) begin
      return 0;
    end

    // Leave sectors that another host may hold, so that no read recalls them
    if (unshared_only && shared_elsewhere(host, addr)) begin
      return 0;
    end

    line = '{default: 0};
    if (cache[host].exists(addr)) begin
      line = cache[host][addr];
    end
    if (line.state == LINE_E) begin
      if (chance(weight_store)) begin
        cache[host][addr].dirty = 1;
        cache[host][addr].version = new_version();
        return 0;
      end
      operation = OP_RELEASE;
    end else if (line.state == LINE_S) begin
      operation = chance(50) ? OP_RD_E : OP_RELEASE;
    end else begin
      total = weight_read_shared + weight_read_exclusive + weight_read_uncached + weight_write_uncached;
      pick = int'($urandom % total);
      if (pick < weight_read_shared) begin
        operation = OP_RD_S;
      end else if (pick < weight_read_shared + weight_read_exclusive) begin
        operation = OP_RD_E;
      end else if (pick < weight_read_shared + weight_read_exclusive + weight_read_uncached) begin
        operation = OP_RD_NC;
      end else begin
        operation = OP_WR_NC;
      end
    end
    if (operation == OP_RELEASE && !chance(weight_release * 3)) begin
      return 0;
    end
    return make_request(host, operation, addr, 0, 21'($urandom), 0, request);
  endfunction

  // Stream every line of a fresh region with RD_E in one burst, one host to a region
  function automatic bit stream_request(output request_t request);
    if (stream_next >= 64) begin
      stream_wait = 0;
      stream_host = (stream_host + 1) % 4;
      stream_base = make_region_line(15'(16'h0100 + stream_count), {2'(stream_count % 4), 6'(32 + (stream_count / 4) % 32)},
                                     4'd0, 2'd0);
      stream_count++;
      stream_next = 0;
    end
    if (!make_request(stream_host, OP_RD_E, stream_base | line_t'(stream_next), 0, 21'($urandom), 0, request)) begin
      return 0;
    end
    stream_next++;
    if (stream_next == 64) begin
      streamed_regions.push_back(stream_base);
    end
    return 1;
  endfunction

  // Choose the next request for the port
  function automatic void choose_request();
    request_t request;
    script_t item;
    if (writebacks.size() > 0) begin
      item = writebacks[0];
      if (make_request(item.host, OP_RELEASE, item.addr, 0, item.meta, 1, request)) begin
        writebacks.pop_front();
        current = request;
        current_script = -1;
        current_tag_given = 0;
        presenting = 1;
        return;
      end
    end
    for (int index = 0; index < script.size(); index++) begin
      bit earlier;
      item = script[index];
      earlier = 0;
      for (int other = 0; other < index; other++) begin
        if (script[other].host == item.host) begin
          earlier = 1;
        end
      end
      if (earlier) begin
        continue;
      end
      if (item.operation == OP_STORE) begin
        if (!line_busy(item.host, item.addr) && holds_exclusive(item.host, item.addr)) begin
          cache[item.host][item.addr].dirty = 1;
          cache[item.host][item.addr].version = new_version();
          script.delete(index);
          script_finished(item.id);
          return;
        end
        continue;
      end
      if (make_request(item.host, item.operation, item.addr, item.raw_opcode, item.meta, 0, request)) begin
        script.delete(index);
        current = request;
        current.script_id = item.id;
        current_tag_given = item.tag_given;
        current.tag = item.tag;
        presenting = 1;
        return;
      end
    end
    if (!traffic_on || port_reset) begin
      return;
    end
    if (stream_gap > 0 && (stream_next < 64 || stream_wait >= stream_gap)) begin
      if (stream_request(request)) begin
        current = request;
        current_tag_given = 0;
        presenting = 1;
      end
      return;
    end
    for (int count = 0; count < 8; count++) begin
      int host;
      host = (next_host + count) % 4;
      if (chance(issue_percent) && random_request(host, request)) begin
        current = request;
        current_tag_given = 0;
        presenting = 1;
        next_host = (host + 1) % 4;
        return;
      end
    end
  endfunction

  // Present and hand over host requests
  task automatic step_requests();
    if (!presenting) begin
      choose_request();
      if (presenting) begin
        if (!current_tag_given) begin
          current.tag = free_tag();
        end
        current.present_cycle = cycle;
        if (!current.raw) begin
          if (!cache[current.host].exists(current.addr)) begin
            cache[current.host][current.addr] = '{default: 0};
          end
          cache[current.host][current.addr].busy = 1;
          cache[current.host][current.addr].present_cycle = cycle;
        end
        if (!is_release(current.opcode)) begin
          host_requests_open++;
        end
      end
    end
    hreq_valid = presenting;
    offered_cycles += presenting;
    limited_cycles += !presenting && host_requests_open >= request_limit;
    hreq_data = presenting ? host_word(current.opcode, current.host, current.tag, current.addr, current.meta) : '0;
    if (presenting && hreq_ready) begin
      current.accepted = 1;
      current.accept_cycle = cycle + 1;
      host_table[current.tag] = current;
      trace(current.addr, $sformatf("accept %s", request_text(current)));
      accepted_count++;
      stream_wait++;
      if (!current.raw && current.opcode == WR_WB && holds(current.host, current.addr)) begin
        writeback_version[current.host][current.addr] = cache[current.host][current.addr].version;
        writeback_base[current.host][current.addr] = cache[current.host][current.addr].base_version;
      end
      if (!current.raw && is_release(current.opcode) && cache[current.host].exists(current.addr)) begin
        cache[current.host][current.addr].state = LINE_I;
        cache[current.host][current.addr].dirty = 0;
      end
      presenting = 0;
    end
  endtask

  // Finish reads whose data has arrived
  function automatic void step_fills();
    for (int index = fills.size() - 1; index >= 0; index--) begin
      if (fills[index].due <= cycle) begin
        if (cache[fills[index].host].exists(fills[index].addr)) begin
          cache[fills[index].host][fills[index].addr].busy = 0;
          cache[fills[index].host][fills[index].addr].filling = 0;
        end
        fills.delete(index);
      end
    end
  endfunction

  // A recall sends one BISnp per host in ascending host order, all with one BI tag, and the
  // port never stands ready and idle between its first BISnp and its last, however long
  // back-pressure or other recalls hold them. A replay can start another recall from the same
  // entry with the same tag, so a BISnp after an idle cycle of the port starts a new recall.
  // One sent with no idle cycle between, to a higher host, would be counted with the first.
  function automatic int recall_group(snoop_t snoop);
    int group;
    group = -1;
    foreach (snoops[index]) begin
      if (snoops[index].bi_tag == snoop.bi_tag && snoops[index].epoch_count == snoop.epoch_count) begin
        if (snoops[index].host < snoop.host && snoops[index].idle_mark == snoop.idle_mark) begin
          group = snoops[index].group;
        end else begin
          group = -1;
        end
      end
    end
    return group;
  endfunction

  // Take snoops and check their fields
  function automatic void take_snoop(bit [71:0] word);
    snoop_t snoop;
    handler_t handler;
    snoop.opcode = word[1:0];
    snoop.host = word[3:2];
    snoop.bi_tag = word[15:4];
    snoop.addr = word[61:16];
    snoop.cycle = cycle + 1;
    snoop.answer_cycle = 0;
    snoop.answered = 0;
    snoop.epoch_count = core_reset_count;
    snoop.idle_mark = bisnp_idle;
    snoops_seen++;
    trace(snoop.addr, $sformatf("BISnp %0d to host %0d tag %h addr %h", snoop.opcode, snoop.host, snoop.bi_tag,
                                snoop.addr));
    snoop.group = recall_group(snoop);
    if (snoop.group < 0) begin
      recall_t recall;
      recall.entry = snoop.bi_tag[4:0];
      recall.first_cycle = snoop.cycle;
      recall.last_answer = 0;
      recall.open = 0;
      recall_log.push_back(recall);
      snoop.group = recall_log.size() - 1;
      recall_groups++;
    end
    recall_log[snoop.group].open++;
    if (!serial_mode) begin
      if (word[71:62] != 0) begin
        report_error($sformatf("BISnp with nonzero bits [71:62]: %h", word));
      end
      if (snoop.opcode == 2'd3) begin
        report_error($sformatf("BISnp with reserved opcode: %h", word));
      end
      if (snoop.opcode == BISNP_INV_BLK && snoop.addr[1:0] != 0) begin
        report_error($sformatf("BISNP_INV_BLK address not at a sector start: %h", word));
      end
      if (!address_in_range(snoop.addr)) begin
        report_error($sformatf("BISnp outside the slice: %h", word));
      end
      if (!host_enable[snoop.host]) begin
        report_error($sformatf("BISnp to disabled host %0d: %h", snoop.host, word));
      end
      if (epoch_known && snoop.bi_tag[11:10] != expected_epoch) begin
        report_error($sformatf("BISnp epoch %0d, expected %0d: %h", snoop.bi_tag[11:10], expected_epoch, word));
      end
      foreach (snoops[index]) begin
        if (!snoops[index].answered && snoops[index].epoch_count == core_reset_count) begin
          if (snoops[index].bi_tag[4:0] == snoop.bi_tag[4:0] && snoops[index].bi_tag != snoop.bi_tag) begin
            report_error($sformatf("BI entry %0d reused while host %0d has not answered: %h", snoop.bi_tag[4:0],
                                   snoops[index].host, word));
          end
          if (sector_of(snoops[index].addr) == sector_of(snoop.addr) && snoops[index].bi_tag != snoop.bi_tag) begin
            report_error($sformatf("second recall of sector %h while the first is open: %h", sector_of(snoop.addr),
                                   word));
          end
          if (snoops[index].bi_tag == snoop.bi_tag && snoops[index].host == snoop.host) begin
            report_error($sformatf("second BISnp to host %0d for one recall: %h", snoop.host, word));
          end
          if (snoops[index].bi_tag == snoop.bi_tag && snoops[index].host > snoop.host &&
              snoops[index].cycle + 300 > snoop.cycle) begin
            report_error($sformatf("BISnps of one recall out of host order: %h", word));
          end
        end
      end
    end
    snoops[snoop_next] = snoop;
    snoops_open++;
    handler.snoop = snoop;
    handler.snoop_index = snoop_next;
    snoop_next++;
    handler.phase = 0;
    handler.due = 0;
    handler.response = BIRSP_I;
    handler.writebacks = 0;
    handlers.push_back(handler);
  endfunction

  task automatic step_bisnp();
    if (bisnp_stall > 0) begin
      bisnp_stall--;
    end else if (bisnp_stall_percent > 0 && chance(bisnp_stall_percent)) begin
      bisnp_stall = random_range(1, bisnp_stall_max);
    end
    bisnp_ready = bisnp_stall == 0 && !port_reset && !hold_bisnp;
    if (bisnp_ready && bisnp_valid !== 1'b1) begin
      bisnp_idle++;
    end
    if (bisnp_valid && bisnp_ready) begin
      take_snoop(bisnp_data);
    end
  endtask

  function automatic int answer_delay(int host);
    if (host == slow_host) begin
      return slow_delay;
    end
    if (late_percent > 0 && chance(late_percent)) begin
      return random_range(late_delay_min, late_delay_max);
    end
    return random_range(snoop_delay_min, snoop_delay_max);
  endfunction

  // Lines of a snooped host that a snoop touches
  function automatic void snoop_lines(snoop_t snoop, output line_t lines[4], output int count);
    if (snoop.opcode == BISNP_INV_BLK) begin
      for (int line = 0; line < 4; line++) begin
        lines[line] = sector_of(snoop.addr) | line_t'(line);
      end
      count = 4;
    end else begin
      lines[0] = snoop.addr;
      lines[1] = snoop.addr;
      lines[2] = snoop.addr;
      lines[3] = snoop.addr;
      count = 1;
    end
  endfunction

  // Earlier requests to the sector must finish before the host answers
  function automatic bit earlier_open(handler_t handler);
    int host;
    line_t sector;
    host = handler.snoop.host;
    sector = sector_of(handler.snoop.addr);
    for (int line = 0; line < 4; line++) begin
      line_t addr;
      addr = sector | line_t'(line);
      if (cache[host].exists(addr) && cache[host][addr].busy &&
          cache[host][addr].present_cycle < handler.snoop.cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void apply_snoop(int slot);
    line_t lines[4];
    int count;
    int host;
    bit shared;
    snoop_t snoop;
    snoop = handlers[slot].snoop;
    host = snoop.host;
    snoop_lines(snoop, lines, count);
    shared = 0;
    for (int index = 0; index < count; index++) begin
      line_t addr;
      addr = lines[index];
      if (!cache[host].exists(addr)) begin
        continue;
      end
      if (cache[host][addr].state == LINE_E && cache[host][addr].dirty) begin
        script_t item;
        item.host = host;
        item.operation = OP_RELEASE;
        item.addr = addr;
        item.raw_opcode = 0;
        item.meta = 21'($urandom);
        item.tag_given = 0;
        item.tag = 0;
        item.id = -1;
        writebacks.push_back(item);
        handlers[slot].writebacks++;
        continue;
      end
      if (snoop.opcode == BISNP_DATA && cache[host][addr].state != LINE_I) begin
        cache[host][addr].state = LINE_S;
        shared = 1;
      end else begin
        cache[host][addr].state = LINE_I;
      end
    end
    case (snoop.opcode)
      BISNP_DATA: handlers[slot].response = shared ? BIRSP_S : BIRSP_I;
      BISNP_INV: handlers[slot].response = BIRSP_I;
      default: handlers[slot].response = BIRSP_I_BLK;
    endcase
  endfunction

  function automatic bit writebacks_open(handler_t handler);
    line_t lines[4];
    int count;
    int host;
    host = handler.snoop.host;
    snoop_lines(handler.snoop, lines, count);
    foreach (writebacks[index]) begin
      if (writebacks[index].host == host && sector_of(writebacks[index].addr) == sector_of(handler.snoop.addr)) begin
        return 1;
      end
    end
    for (int index = 0; index < count; index++) begin
      if (line_busy(host, lines[index])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void queue_response(handler_t handler, bit [1:0] opcode);
    response_t response;
    response.word = {8'h00, handler.snoop.bi_tag, handler.snoop.host, opcode};
    response.due = cycle;
    response.stale = 0;
    response.snoop_index = handler.snoop_index;
    response.epoch_count = core_reset_count;
    responses.push_back(response);
  endfunction

  // Work each open snoop through wait, write back, delay and answer
  function automatic void step_handlers();
    for (int index = 0; index < handlers.size(); index++) begin
      if (fixed_answers) begin
        if (handlers[index].phase == 0) begin
          handlers[index].due = cycle + fixed_delay;
          handlers[index].phase = 3;
        end
        if (handlers[index].phase == 3 && cycle >= handlers[index].due) begin
          case (handlers[index].snoop.opcode)
            BISNP_DATA: queue_response(handlers[index], BIRSP_S);
            BISNP_INV: queue_response(handlers[index], BIRSP_I);
            default: queue_response(handlers[index], BIRSP_I_BLK);
          endcase
          handlers[index].phase = 4;
        end
        continue;
      end
      if (handlers[index].phase == 0 && !earlier_open(handlers[index])) begin
        apply_snoop(index);
        handlers[index].phase = 1;
      end
      if (handlers[index].phase == 1 && !writebacks_open(handlers[index])) begin
        if (answer_from_arrival) begin
          handlers[index].due = handlers[index].snoop.cycle + answer_delay(handlers[index].snoop.host);
        end else begin
          handlers[index].due = cycle + answer_delay(handlers[index].snoop.host);
        end
        handlers[index].phase = 2;
      end
      if (handlers[index].phase == 2 && cycle >= handlers[index].due) begin
        queue_response(handlers[index], handlers[index].response);
        handlers[index].phase = 4;
      end
    end
    for (int index = handlers.size() - 1; index >= 0; index--) begin
      if (handlers[index].phase == 4) begin
        handlers.delete(index);
      end
    end
  endfunction

  // Present BIRsps in the order they fall due
  task automatic step_birsp();
    if (!response_presenting && !hold_birsp) begin
      int best;
      best = -1;
      foreach (responses[index]) begin
        if (responses[index].due <= cycle && (best < 0 || responses[index].due < responses[best].due)) begin
          best = index;
        end
      end
      if (best >= 0) begin
        response_current = responses[best];
        responses.delete(best);
        response_presenting = 1;
      end
    end
    birsp_valid = response_presenting;
    birsp_data = response_presenting ? response_current.word : '0;
    if (response_presenting && birsp_ready) begin
      response_presenting = 0;
      if (snoops.exists(response_current.snoop_index)) begin
        trace(snoops[response_current.snoop_index].addr, $sformatf("BIRsp %h%s", response_current.word,
                                                                   response_current.stale ? " stale" : ""));
      end
      if (response_current.stale || response_current.epoch_count != core_reset_count) begin
        stale_responses_sent++;
      end else if (snoops.exists(response_current.snoop_index)) begin
        snoops[response_current.snoop_index].answered = 1;
        snoops[response_current.snoop_index].answer_cycle = cycle + 1;
        recall_log[snoops[response_current.snoop_index].group].open--;
        recall_log[snoops[response_current.snoop_index].group].last_answer = cycle + 1;
        snoop_answers++;
        snoops_open--;
        if (snoops[response_current.snoop_index].answer_cycle - snoops[response_current.snoop_index].cycle > answer_worst) begin
          answer_worst = snoops[response_current.snoop_index].answer_cycle - snoops[response_current.snoop_index].cycle;
        end
        if (stale_percent > 0 && chance(stale_percent)) begin
          response_t copy;
          copy = response_current;
          copy.stale = 1;
          copy.due = cycle + random_range(1, 64);
          if (chance(30)) begin
            copy.word[1:0] = 2'd3;
          end
          responses.push_back(copy);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle[9:0] == 0) begin
      prune_snoops();
    end
    step_fills();
    step_bisnp();
    step_handlers();
    step_birsp();
    step_requests();
  end

endmodule
