// Latency of uncontended requests
`timescale 1ns/1ps

module gsf_tb_latency;
  import gsf_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int       port;
    bit       release_queue;
    bit       non_release;
    bit [1:0] bank;
    line_t    sector;
    longint   accepted;
    longint   result;
    bit       parked;
    bit       clean;
    bit       on_time;
  } entry_t;

  entry_t entries[$];
  int all_histogram[64];
  int classified;
  int worst;
  int reasons[8];

  function automatic bit port_bit(longint at, int position);
    if (at < 0 || at >= port_log.size()) begin
      return 0;
    end
    return port_log[at][position];
  endfunction

  // Count an on-time request as issued from t + 2, because a forced write can hold it for one cycle
  function automatic bit known_issued(entry_t other, longint at);
    return other.result <= at + 5 || (other.on_time && other.accepted + 2 <= at);
  endfunction

  function automatic bit in_merge(longint at);
    foreach (merge_from[index]) begin
      if (at >= merge_from[index] && at <= merge_to[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Results by port and cycle
  line_t result_sector[2][longint];

  function automatic void collect();
    entries.delete();
    result_sector[0].delete();
    result_sector[1].delete();
    foreach (finished[index]) begin
      entry_t entry;
      request_t request;
      request = finished[index];
      entry.port = request.port;
      entry.release_queue = request.port == 0 && is_release(request.opcode);
      entry.non_release = !entry.release_queue;
      entry.bank = bank_of(request.addr);
      entry.sector = sector_of(request.addr);
      entry.accepted = request.accept_cycle;
      entry.result = request.result_cycle;
      entry.parked = request.result[94];
      entry.clean = request.result[95:93] == 3'b000;
      entry.on_time = 0;
      entries.push_back(entry);
      result_sector[request.port][request.result_cycle] = entry.sector;
    end
    foreach (host_table[tag]) begin
      entry_t entry;
      entry = '{default: 0};
      entry.port = 0;
      entry.release_queue = is_release(host_table[tag].opcode);
      entry.non_release = !entry.release_queue;
      entry.bank = bank_of(host_table[tag].addr);
      entry.sector = sector_of(host_table[tag].addr);
      entry.accepted = host_table[tag].accept_cycle;
      entry.result = NEVER;
      entries.push_back(entry);
    end
    foreach (device_table[tag]) begin
      entry_t entry;
      entry = '{default: 0};
      entry.port = 1;
      entry.non_release = 1;
      entry.bank = bank_of(device_table[tag].addr);
      entry.sector = sector_of(device_table[tag].addr);
      entry.accepted = device_table[tag].accept_cycle;
      entry.result = NEVER;
      entries.push_back(entry);
    end
    entries.sort() with (item.accepted);
  endfunction

  // Sweep state, advanced in acceptance order
  int next_entry;
  int waiting[$];
  int holding[$];
  int next_recall;
  int recalls[$];

  function automatic void advance(longint accepted);
    while (next_entry < entries.size() && entries[next_entry].accepted < accepted) begin
      waiting.push_back(next_entry);
      holding.push_back(next_entry);
      next_entry++;
    end
    for (int index = waiting.size() - 1; index >= 0; index--) begin
      if (entries[waiting[index]].result <= accepted + 5) begin
        waiting.delete(index);
      end
    end
    for (int index = holding.size() - 1; index >= 0; index--) begin
      if (entries[holding[index]].result <= accepted + 1 || !entries[holding[index]].non_release) begin
        holding.delete(index);
      end
    end
    while (next_recall < recall_log.size() && recall_log[next_recall].first_cycle <= accepted + 1) begin
      recalls.push_back(next_recall);
      next_recall++;
    end
    for (int index = recalls.size() - 1; index >= 0; index--) begin
      if (recall_log[recalls[index]].open == 0 && recall_log[recalls[index]].last_answer <= accepted - 4) begin
        recalls.delete(index);
      end
    end
  endfunction

  // Decide whether a request issued in the cycle after its acceptance
  function automatic bit on_time(int index);
    int reason;
    reason = late_reason(index);
    if (reason > 0) begin
      reasons[reason]++;
    end
    return reason == 0;
  endfunction

  function automatic int late_reason(int index);
    entry_t request;
    request = entries[index];
    advance(request.accepted);
    foreach (waiting[position]) begin
      entry_t other;
      other = entries[waiting[position]];
      if (other.port == request.port && !known_issued(other, request.accepted)) begin
        return 1;
      end
      if (other.port != request.port && other.bank == request.bank && !known_issued(other, request.accepted)) begin
        return 2;
      end
      if (other.parked) begin
        return 3;
      end
    end
    for (int other = index - 1; other >= 0 && entries[other].accepted == request.accepted; other--) begin
      if (entries[other].port != request.port && entries[other].bank == request.bank) begin
        return 2;
      end
      if (entries[other].parked && entries[other].result >= request.accepted + 6) begin
        return 3;
      end
    end
    for (int other = index + 1; other < entries.size() && entries[other].accepted <= request.accepted + 1; other++) begin
      if (entries[other].port != request.port && entries[other].bank == request.bank) begin
        return 2;
      end
      if (entries[other].parked && entries[other].accepted == request.accepted &&
          entries[other].result >= request.accepted + 6) begin
        return 3;
      end
      if (request.port == 0 && entries[other].port == 0 && entries[other].accepted == request.accepted + 1 &&
          entries[other].release_queue != request.release_queue) begin
        return 1;
      end
    end
    if (request.parked && request.result >= request.accepted + 6) begin
      return 3;
    end
    if (merges_possible && (in_merge(request.accepted + 1) || in_merge(request.accepted + 2))) begin
      return 4;
    end
    if (request.non_release &&
        1 + recalls.size() + holding.size() > (request.port == 1 ? RQ_DEPTH - 6 : RQ_DEPTH - 2)) begin
      return 5;
    end
    return 0;
  endfunction

  // Result port conditions
  function automatic bit ports_clear(int index);
    entry_t request;
    longint start;
    request = entries[index];
    start = -1;
    for (longint at = request.accepted; at >= request.accepted - 8; at--) begin
      if (!port_bit(at, request.port * 2)) begin
        start = at;
        break;
      end
    end
    if (start < 0 || request.result >= port_log.size()) begin
      return 0;
    end
    for (longint at = start; at <= request.result; at++) begin
      if (!port_bit(at, 1) || !port_bit(at, 3)) begin
        return 0;
      end
    end
    for (longint at = request.accepted + 1; at <= request.result - 1; at++) begin
      if (at >= request.accepted + 6 && result_sector[request.port].exists(at)) begin
        return 0;
      end
      if (result_sector[1 - request.port].exists(at) && result_sector[1 - request.port][at] == request.sector) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Classify every request of the run and print the histogram
  function automatic void report(bit print_figure);
    int uncontended_histogram[64];
    collect();
    classified = 0;
    worst = 0;
    for (int bin = 0; bin < 64; bin++) begin
      all_histogram[bin] = 0;
      uncontended_histogram[bin] = 0;
    end
    for (int reason = 0; reason < 8; reason++) begin
      reasons[reason] = 0;
    end
    next_entry = 0;
    next_recall = 0;
    waiting.delete();
    holding.delete();
    recalls.delete();
    for (int index = 0; index < entries.size(); index++) begin
      entries[index].on_time = on_time(index);
    end
    for (int index = 0; index < entries.size(); index++) begin
      int latency;
      if (entries[index].result == NEVER) begin
        continue;
      end
      latency = int'(entries[index].result - entries[index].accepted);
      all_histogram[latency > 63 ? 63 : latency]++;
      if (entries[index].on_time && !entries[index].clean) begin
        reasons[6]++;
      end
      if (entries[index].on_time && entries[index].clean && !ports_clear(index)) begin
        reasons[7]++;
      end
      if (entries[index].on_time && entries[index].clean && ports_clear(index)) begin
        classified++;
        uncontended_histogram[latency > 63 ? 63 : latency]++;
        if (latency > worst) begin
          worst = latency;
        end
        if (latency > UNCONTENDED_BOUND) begin
          report_error($sformatf("uncontended request accepted at %0d took %0d cycles", entries[index].accepted,
                                 latency));
        end
      end
    end
    $display("latency histogram (cycles: all requests, uncontended)");
    for (int bin = 0; bin < 64; bin++) begin
      if (all_histogram[bin] > 0) begin
        $display("  %2d%s: %6d %6d", bin, bin == 63 ? "+" : " ", all_histogram[bin], uncontended_histogram[bin]);
      end
    end
    $display("%0d of %0d requests classified uncontended", classified, entries.size());
    $display("contended by: own port %0d, bank %0d, parked %0d, merge %0d, credit %0d, flags %0d, result ports %0d",
             reasons[1], reasons[2], reasons[3], reasons[4], reasons[5], reasons[6], reasons[7]);
    uncontended_count = classified;
    uncontended_worst = worst;
    if (print_figure && classified > 0) begin
      $display("FIGURE uncontended_latency %0d", worst);
    end
  endfunction

endmodule
