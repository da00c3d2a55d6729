// Testbench shared state
`timescale 1ns/1ps

package gsf_tb_pkg;

  // Host opcodes
  localparam bit [2:0] RD_S = 3'd0;
  localparam bit [2:0] RD_E = 3'd1;
  localparam bit [2:0] RD_NC = 3'd2;
  localparam bit [2:0] WR_WB = 3'd3;
  localparam bit [2:0] WR_NC = 3'd4;
  localparam bit [2:0] EVICT = 3'd5;

  // Device opcodes
  localparam bit [2:0] DRD = 3'd0;
  localparam bit [2:0] DWR = 3'd1;

  // Snoop and response opcodes
  localparam bit [1:0] BISNP_DATA = 2'd0;
  localparam bit [1:0] BISNP_INV = 2'd1;
  localparam bit [1:0] BISNP_INV_BLK = 2'd2;
  localparam bit [1:0] BIRSP_I = 2'd0;
  localparam bit [1:0] BIRSP_S = 2'd1;
  localparam bit [1:0] BIRSP_I_BLK = 2'd2;

  // Grants and line states
  localparam bit [1:0] GRANT_NONE = 2'd0;
  localparam bit [1:0] GRANT_S = 2'd1;
  localparam bit [1:0] GRANT_E = 2'd2;
  localparam bit [1:0] LINE_I = 2'd0;
  localparam bit [1:0] LINE_S = 2'd1;
  localparam bit [1:0] LINE_E = 2'd2;

  // Registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_UE_COUNT = 8'h03;
  localparam bit [7:0] REG_UE_LOG = 8'h04;
  localparam bit [7:0] REG_DROP_COUNT = 8'h05;
  localparam bit [7:0] REG_RECALL_COUNT = 8'h06;
  localparam bit [7:0] REG_MERGE_COUNT = 8'h07;
  localparam bit [7:0] REG_SPLIT_COUNT = 8'h08;
  localparam bit [7:0] REG_RETRY_COUNT = 8'h09;
  localparam bit [7:0] REG_CORE_RESETS = 8'h0A;
  localparam bit [31:0] ID_VALUE = 32'h4753_4601;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_001F;

  // Bits of each register that always read as 0
  function automatic bit [31:0] register_zero_bits(bit [7:0] addr);
    case (addr)
      REG_CONTROL: return 32'hFFFF_FFE0;
      REG_STATUS: return 32'hFFFF_FFF0;
      REG_UE_LOG: return 32'h7FFF_E000;
      REG_CORE_RESETS: return 32'hFFFF_FF00;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Ring frame kinds and response status
  localparam bit [1:0] FRAME_READ = 2'd0;
  localparam bit [1:0] FRAME_WRITE = 2'd1;
  localparam bit [1:0] FRAME_RESPONSE = 2'd2;
  localparam bit [1:0] FRAME_OTHER = 2'd3;
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_BUSY = 2'd1;
  localparam bit [1:0] STATUS_BAD_ADDRESS = 2'd2;

  // Timing figures from the specification
  localparam int INIT_CYCLES = 256;
  localparam int CORE_RESET_MIN = 4;
  localparam int RING_RESET_MIN = 4;
  localparam int HOST_REQUEST_LIMIT = 8;
  localparam int UNCONTENDED_BOUND = 7;
  localparam int RQ_DEPTH = 14;

  typedef bit [45:0] line_t;

  // One request from acceptance to result
  typedef struct {
    int        port;
    bit [2:0]  opcode;
    bit [1:0]  host;
    bit [15:0] tag;
    line_t     addr;
    bit [20:0] meta;
    longint    present_cycle;
    longint    accept_cycle;
    longint    result_cycle;
    longint    data_cycle;
    bit        accepted;
    bit        done;
    bit        raw;
    bit [95:0] result;
    int        script_id;
  } request_t;

  // Host copy of one line
  typedef struct {
    bit [1:0] state;
    bit       dirty;
    int       version;
    int       base_version;
    longint   fill_cycle;
    longint   present_cycle;
    bit       busy;
    bit       filling;
  } cache_line_t;

  // Snoop seen on the BISnp port
  typedef struct {
    bit [1:0]  opcode;
    bit [1:0]  host;
    bit [11:0] bi_tag;
    line_t     addr;
    longint    cycle;
    longint    answer_cycle;
    bit        answered;
    int        epoch_count;
    int        group;
    longint    idle_mark;
  } snoop_t;

  // One recall queue allocation seen through its BISnps
  typedef struct {
    bit [4:0] entry;
    longint   first_cycle;
    longint   last_answer;
    int       open;
  } recall_t;

  // Run state
  longint cycle;
  int error_count;
  int core_reset_count;
  bit core_in_reset;
  bit ring_in_reset;
  bit port_reset;
  bit ring_quiet;
  bit checks_enabled;
  bit serial_mode;

  // Memory and host copies
  int memory_version[line_t];
  int version_counter;
  cache_line_t cache[4][line_t];
  int writeback_version[4][line_t];
  int writeback_base[4][line_t];

  // Outstanding requests by port and tag
  request_t host_table[bit [15:0]];
  request_t device_table[bit [15:0]];

  // Open requests passed by a new request with the uncorrectable error result, by port and tag
  string passed_by_error[int];

  request_t finished[$];
  request_t script_requests[2][int];
  int host_requests_open;
  int results_seen;
  int host_results;
  int device_results;
  longint last_result_cycle;
  int retry_results;
  int parked_results;
  int recalled_results;

  // Snoops
  snoop_t snoops[int];
  int snoop_next;
  int snoops_seen;
  int stale_responses_sent;
  int recall_groups;
  recall_t recall_log[$];

  // Upper bound of busy recall queue entries by cycle, for retries that lack an entry
  shortint busy_log[$];
  longint victim_results[$];
  int recall_scan;

  // Result port handshakes by cycle, and merge intervals, for the latency rule
  byte port_log[$];
  longint merge_from[$];
  longint merge_to[$];
  longint granted_until[4][line_t];
  bit merges_possible;
  bit latency_valid;

  // Regions streamed whole by one host
  line_t streamed_regions[$];

  // Configuration mirror
  bit [3:0] host_enable;
  bit [1:0] expected_epoch;
  bit epoch_known;

  // Read data on its way back to a host
  typedef struct {
    int     host;
    line_t  addr;
    longint due;
  } fill_t;
  fill_t fills[$];

  // Latency of uncontended requests
  int latency_histogram[64];
  int uncontended_count;
  int uncontended_worst;

  // Optional trace of one sector's traffic
  bit trace_on;
  line_t trace_sector;

  function automatic void trace(line_t addr, string text);
    if (trace_on && sector_of(addr) == trace_sector) begin
      $display("trace %0d: %s", cycle + 1, text);
    end
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'($urandom % 1000) < permille;
  endfunction

  // Address fields of a line address A[51:6]
  function automatic bit [1:0] bank_of(line_t addr);
    return addr[3:2] ^ addr[13:12] ^ addr[21:20];
  endfunction

  function automatic bit [7:0] set_of(line_t addr);
    return addr[11:4];
  endfunction

  function automatic bit [16:0] bank_tag_of(line_t addr);
    return addr[28:12];
  endfunction

  function automatic line_t sector_of(line_t addr);
    return {addr[45:2], 2'b00};
  endfunction

  function automatic bit [7:0] region_index_of(line_t addr);
    return addr[13:6];
  endfunction

  function automatic line_t region_of(line_t addr);
    return {addr[45:6], 6'b0};
  endfunction

  function automatic bit address_in_range(line_t addr);
    return addr[45:29] == 17'b0;
  endfunction

  // Build a line address from bank, set, bank tag and line
  function automatic line_t make_line(bit [1:0] bank, bit [7:0] set, bit [16:0] tag, bit [1:0] line);
    line_t addr;
    addr = '0;
    addr[28:12] = tag;
    addr[11:4] = set;
    addr[1:0] = line;
    addr[3:2] = bank ^ addr[13:12] ^ addr[21:20];
    return addr;
  endfunction

  // Build a line address from region tag, index, sector and line
  function automatic line_t make_region_line(bit [14:0] region_tag, bit [7:0] index, bit [3:0] sector,
                                             bit [1:0] line);
    line_t addr;
    addr = '0;
    addr[28:14] = region_tag;
    addr[13:6] = index;
    addr[5:2] = sector;
    addr[1:0] = line;
    return addr;
  endfunction

  // Request and result words
  function automatic bit [87:0] host_word(bit [2:0] opcode, bit [1:0] host, bit [15:0] tag, line_t addr,
                                          bit [20:0] meta);
    return {meta, addr, tag, host, opcode};
  endfunction

  function automatic bit [71:0] device_word(bit [1:0] opcode, bit [15:0] tag, line_t addr, bit [7:0] meta);
    return {meta, addr, tag, opcode};
  endfunction

  function automatic bit is_release(bit [2:0] opcode);
    return opcode == WR_WB || opcode == EVICT;
  endfunction

  function automatic bit is_host_read(bit [2:0] opcode);
    return opcode == RD_S || opcode == RD_E || opcode == RD_NC;
  endfunction

  function automatic string host_op_name(bit [2:0] opcode);
    case (opcode)
      RD_S: return "RD_S";
      RD_E: return "RD_E";
      RD_NC: return "RD_NC";
      WR_WB: return "WR_WB";
      WR_NC: return "WR_NC";
      EVICT: return "EVICT";
      default: return "RSVD";
    endcase
  endfunction

  function automatic string request_text(request_t request);
    string text;
    if (request.port == 0) begin
      text = $sformatf("host %0d %s tag %h addr %h", request.host, host_op_name(request.opcode),
                       request.tag, request.addr);
    end else begin
      string name;
      name = "RSVD";
      if (request.opcode == DRD) begin
        name = "DRD";
      end else if (request.opcode == DWR) begin
        name = "DWR";
      end
      text = $sformatf("device %s tag %h addr %h", name, request.tag, request.addr);
    end
    return text;
  endfunction

  function automatic bit holds(int host, line_t addr);
    if (!cache[host].exists(addr)) begin
      return 0;
    end
    return cache[host][addr].state != LINE_I;
  endfunction

  function automatic bit holds_exclusive(int host, line_t addr);
    if (!cache[host].exists(addr)) begin
      return 0;
    end
    return cache[host][addr].state == LINE_E;
  endfunction

  // Dirty data that has not reached memory, in a cache or in a write back
  function automatic bit unwritten(int host, line_t addr);
    if (writeback_version[host].exists(addr)) begin
      return 1;
    end
    if (!cache[host].exists(addr)) begin
      return 0;
    end
    return cache[host][addr].state == LINE_E && cache[host][addr].dirty;
  endfunction

  function automatic int current_memory(line_t addr);
    if (!memory_version.exists(addr)) begin
      return 0;
    end
    return memory_version[addr];
  endfunction

  // Forget snoops answered long ago
  function automatic void prune_snoops();
    int old[$];
    foreach (snoops[index]) begin
      if (snoops[index].answered && snoops[index].answer_cycle + 3000 < cycle) begin
        old.push_back(index);
      end else if (snoops[index].epoch_count + 2 < core_reset_count) begin
        old.push_back(index);
      end
    end
    foreach (old[index]) begin
      snoops.delete(old[index]);
    end
  endfunction

  // Entries that may be busy: open recalls until their request replays, open requests, recent victims
  function automatic int busy_entries();
    int count;
    while (recall_scan < recall_log.size() && recall_log[recall_scan].open == 0 &&
           recall_log[recall_scan].last_answer + 32 < cycle) begin
      recall_scan++;
    end
    count = 1 + host_requests_open + device_table.size();
    for (int index = recall_scan; index < recall_log.size(); index++) begin
      if (recall_log[index].open > 0 || recall_log[index].last_answer + 32 >= cycle) begin
        count++;
      end
    end
    while (victim_results.size() > 0 && victim_results[0] + 300 < cycle) begin
      void'(victim_results.pop_front());
    end
    return count + victim_results.size();
  endfunction

  function automatic int new_version();
    version_counter++;
    return version_counter;
  endfunction

  // Drop every host copy, as the system does around a core reset
  function automatic void clear_coherence();
    for (int host = 0; host < 4; host++) begin
      cache[host].delete();
      writeback_version[host].delete();
      writeback_base[host].delete();
    end
    host_table.delete();
    device_table.delete();
    passed_by_error.delete();
    host_requests_open = 0;
  endfunction

  function automatic void clear_state();
    cycle = 0;
    error_count = 0;
    core_reset_count = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    port_reset = 1;
    ring_quiet = 1;
    checks_enabled = 1;
    serial_mode = 0;
    trace_on = $value$plusargs("trace_sector=%h", trace_sector);
    trace_sector = sector_of(trace_sector);
    memory_version.delete();
    version_counter = 0;
    clear_coherence();
    finished.delete();
    script_requests[0].delete();
    script_requests[1].delete();
    results_seen = 0;
    host_results = 0;
    device_results = 0;
    last_result_cycle = 0;
    retry_results = 0;
    parked_results = 0;
    recalled_results = 0;
    snoops.delete();
    snoop_next = 0;
    snoops_seen = 0;
    stale_responses_sent = 0;
    recall_groups = 0;
    recall_log.delete();
    busy_log.delete();
    victim_results.delete();
    recall_scan = 0;
    port_log.delete();
    merge_from.delete();
    merge_to.delete();
    for (int host = 0; host < 4; host++) begin
      granted_until[host].delete();
    end
    merges_possible = 1;
    latency_valid = 1;
    host_enable = 4'hF;
    expected_epoch = 0;
    epoch_known = 0;
    fills.delete();
    streamed_regions.delete();
    for (int index = 0; index < 64; index++) begin
      latency_histogram[index] = 0;
    end
    uncontended_count = 0;
    uncontended_worst = 0;
  endfunction

endpackage
