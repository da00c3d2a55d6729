diff -ruN a/tb/guwahati_sf_tb.sv b/tb/guwahati_sf_tb.sv
--- a/tb/guwahati_sf_tb.sv
+++ b/tb/guwahati_sf_tb.sv
@@ -2510,6 +2510,252 @@
     quiet(2000);
   endtask
 
+  // Print one check of the region entry parity step, or fail it
+  function automatic void region_check(bit ok, string what, string seen);
+    if (ok) begin
+      $display("cycle %0d: region entry parity, %s: ok", cycle, what);
+    end else begin
+      report_error($sformatf("region entry parity, %s: %s", what, seen));
+    end
+  endfunction
+
+  task automatic region_register(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, string what);
+    bit [31:0] data;
+    read_register(addr, data);
+    region_check((data & mask) == (value & mask), what,
+                 $sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
+  endtask
+
+  // Result flags [95:88] without retry, opcode error or address error
+  function automatic bit [7:0] flag_word(bit parked, bit recalled, bit error, bit [1:0] grant);
+    return {1'b0, parked, recalled, 1'b0, error, 1'b0, grant};
+  endfunction
+
+  function automatic void region_flags(request_t request, bit [7:0] flags, string what);
+    region_check(request.result[95:88] == flags, what,
+                 $sformatf("%s flags %b, expected %b", request_text(request), request.result[95:88], flags));
+  endfunction
+
+  // Compare UE_COUNT with its last reading plus the passes since, and keep the new reading
+  task automatic region_ue_count(input int passes, inout bit [31:0] count, input string what);
+    bit [31:0] data;
+    read_register(REG_UE_COUNT, data);
+    region_check(data == count + 32'(passes), what, $sformatf("UE_COUNT went from %0d to %0d, expected %0d more",
+                                                              count, data, passes));
+    count = data;
+  endtask
+
+  // A request on the bad index gets the uncorrectable error alone, and UE_COUNT counts its one pass
+  task automatic region_error_result(input request_t request, inout bit [31:0] count, input string what);
+    region_flags(request, flag_word(0, 0, 1, GRANT_NONE), {what, ", uncorrectable error and grant 0"});
+    region_ue_count(1, count, {"UE_COUNT one more after ", what});
+  endtask
+
+  // The owner's release and RD_S of one line, which see only the region table when the entry is good
+  task automatic region_owner_read(input int owner, input line_t line, string what);
+    request_t request;
+    host_step(owner, u_hosts.OP_RELEASE, line, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), {what, ", owner's release"});
+    host_step(owner, u_hosts.OP_RD_S, line, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_E), {what, ", owner's RD_S granted E"});
+  endtask
+
+  // Wait long enough after the last request that no merge or split can be in flight
+  task automatic region_settle();
+    quiet(4000);
+    idle_cycles(128);
+  endtask
+
+  // After a core reset nothing is injected: two passes over one set of an index, then a merge and its region
+  // decisions, and UE_COUNT stays 0
+  task automatic region_after_init(input line_t index_base, input line_t region, input string what);
+    request_t request;
+    int id;
+    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, {"CONTROL after ", what});
+    region_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, {"UE_COUNT after ", what});
+    region_register(REG_UE_LOG, 32'h8000_0000, 0, {"UE_LOG not valid after ", what});
+    host_step(1, u_hosts.OP_RD_S, index_base | 13, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_S), $sformatf("host 1 RD_S on index %h served after %s",
+                                                                 region_index_of(index_base), what));
+    device_step(DRD[1:0], index_base | 30, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), $sformatf("device DRD on index %h served after %s",
+                                                                    region_index_of(index_base), what));
+    host_step(2, u_hosts.OP_RD_S, index_base | 13, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_S), {"host 2 RD_S over the set that host 1 wrote after ", what});
+    stream_region(0, u_hosts.OP_RD_E, region, id);
+    quiet(4000);
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, 1, {"MERGE_COUNT after the first merge since ", what});
+    region_owner_read(0, region | 6, $sformatf("index %h after %s", region_index_of(region), what));
+    device_step(DRD[1:0], region | 26, request);
+    region_flags(request, flag_word(1, 1, 0, GRANT_NONE), $sformatf("device DRD on index %h splits and recalls",
+                                                                    region_index_of(region)));
+    quiet(2000);
+    region_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, {"UE_COUNT still 0 after ", what});
+  endtask
+
+  // A parity error injected into a region entry with CONTROL.inject_region_parity. The step starts right after a core
+  // reset, so that UE_COUNT and UE_LOG are clear and the log takes the region error as the first one.
+  task automatic region_entry_parity();
+    request_t request;
+    int id;
+    int mark;
+    bit [31:0] count;
+    int merges;
+    line_t bad;
+    line_t base;
+    line_t line;
+    bit [31:0] log_value;
+    bit [31:0] data;
+    bit [1:0] status;
+    bit lost;
+
+    // Arm with no region complete and no request for 128 cycles, so the next merge takes the error
+    $display("cycle %0d: region entry parity, armed after a core reset", cycle);
+    region_settle();
+    write_register(REG_CONTROL, 32'h0000_005F);
+    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6] reads as 0 when armed");
+
+    // A host streams region index 61 and the merge writes its entry with bad parity
+    bad = region_base(15'h0120, 8'h61);
+    stream_region(0, u_hosts.OP_RD_E, bad, id);
+    quiet(4000);
+    merges = 1;
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the armed merge");
+
+    // Every request on index 61 finds the error on either port, whatever its sector, region tag or opcode
+    $display("cycle %0d: region entry parity, requests on the bad index", cycle);
+    count = 0;
+    mark = snoop_next;
+    host_step(1, u_hosts.OP_RD_S, bad | 13, request);
+    region_error_result(request, count, "host 1 RD_S in sector 3");
+    log_value = 32'h8000_1000 | 32'h61;
+    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG valid, region bit, index 61, bank and way 0");
+    device_step(DRD[1:0], bad | 30, request);
+    region_error_result(request, count, "device DRD in sector 7");
+    host_step(0, u_hosts.OP_RELEASE, bad | 44, request);
+    region_error_result(request, count, "owner's release in sector 11");
+    host_step(2, u_hosts.OP_RD_S, region_base(15'h0121, 8'h61) | 23, request);
+    region_error_result(request, count, "host 2 RD_S with another region tag");
+    device_step(DWR[1:0], region_base(15'h0122, 8'h61) | 37, request);
+    region_error_result(request, count, "device DWR with another region tag");
+    quiet(2000);
+    region_check(snoop_next == mark, "no BISnp from the passes that found the error",
+                 $sformatf("%0d BISnps", snoop_next - mark));
+
+    // The next index down is served normally
+    host_step(1, u_hosts.OP_RD_S, region_base(15'h0120, 8'h60) | 13, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_S), "host 1 RD_S on index 60 served");
+    device_step(DRD[1:0], region_base(15'h0120, 8'h60) | 30, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_NONE), "device DRD on index 60 served");
+    region_ue_count(0, count, "UE_COUNT unchanged by index 60");
+
+    // Arm twice: the merge of index 62 takes the only error and the merge of index 63 is good
+    $display("cycle %0d: region entry parity, armed twice", cycle);
+    region_settle();
+    write_register(REG_CONTROL, 32'h0000_005F);
+    write_register(REG_CONTROL, 32'h0000_005F);
+    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6] reads as 0 when armed twice");
+    base = region_base(15'h0123, 8'h62);
+    stream_region(2, u_hosts.OP_RD_E, base, id);
+    quiet(4000);
+    merges++;
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 62");
+    mark = snoop_next;
+    host_step(3, u_hosts.OP_RD_S, base | 21, request);
+    region_error_result(request, count, "host 3 RD_S on index 62 after arming twice");
+    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG keeps index 61 after the error on index 62");
+    base = region_base(15'h0124, 8'h63);
+    stream_region(3, u_hosts.OP_RD_E, base, id);
+    quiet(4000);
+    merges++;
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 63");
+    region_owner_read(3, base | 6, "index 63 after arming twice");
+    device_step(DRD[1:0], base | 26, request);
+    region_flags(request, flag_word(1, 1, 0, GRANT_NONE), "device DRD on index 63 splits and recalls");
+    quiet(2000);
+    region_check(count_snoops(mark, -1, BISNP_DATA, base | 26) == 1, "one BISNP_DATA for the split sector of index 63",
+                 $sformatf("%0d BISNP_DATA for %h", count_snoops(mark, -1, BISNP_DATA, base | 26), base | 26));
+    region_ue_count(0, count, "UE_COUNT unchanged by index 63");
+
+    // One write arms both fields: the allocation takes the bank error and the merge of index 64 the region error
+    $display("cycle %0d: region entry parity, both fields in one write", cycle);
+    region_settle();
+    write_register(REG_CONTROL, 32'h0000_007F);
+    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL[6:5] read as 0 when both are armed");
+    line = test_line(1, 8'hA0, 17'h00390, 1);
+    host_step(0, u_hosts.OP_RD_S, line, request);
+    region_flags(request, flag_word(0, 0, 0, GRANT_S), "allocation that stores the bank error");
+    quiet(2000);
+    base = region_base(15'h0125, 8'h64);
+    stream_region(1, u_hosts.OP_RD_E, base, id);
+    quiet(4000);
+    merges++;
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 64");
+    mark = snoop_next;
+    host_step(2, u_hosts.OP_RD_S, line, request);
+    region_check(request.result[91] && request.result[89:88] == GRANT_NONE && !request.result[95],
+                 "host 2 RD_S finds the bank error", $sformatf("flags %b", request.result[95:88]));
+    quiet(2000);
+    for (int host = 0; host < 4; host++) begin
+      region_check(count_snoops(mark, host, BISNP_INV_BLK, sector_of(line)) == 1,
+                   $sformatf("BISNP_INV_BLK to host %0d after the bank error", host),
+                   $sformatf("%0d seen", count_snoops(mark, host, BISNP_INV_BLK, sector_of(line))));
+    end
+    region_ue_count(1, count, "UE_COUNT one more after the bank error");
+    mark = snoop_next;
+    device_step(DRD[1:0], base | 50, request);
+    region_error_result(request, count, "device DRD on index 64 after arming both");
+    quiet(2000);
+    region_check(snoop_next == mark, "no BISnp from the pass over index 64",
+                 $sformatf("%0d BISnps", snoop_next - mark));
+    region_register(REG_UE_LOG, 32'h8000_1FFF, log_value, "UE_LOG keeps index 61 after the bank and region errors");
+
+    // The entry of index 61 stays bad until a core reset
+    host_step(2, u_hosts.OP_RD_E, bad | 59, request);
+    region_error_result(request, count, "host 2 RD_E on index 61 after later merges");
+
+    // A ring reset alone keeps the field armed, so the next merge takes the error
+    $display("cycle %0d: region entry parity, ring reset while armed", cycle);
+    region_settle();
+    write_register(REG_CONTROL, 32'h0000_005F);
+    ring_reset_pulse(RING_RESET_MIN);
+    region_register(REG_CONTROL, 32'h0000_007F, 32'h0000_001F, "CONTROL kept through the ring reset");
+    base = region_base(15'h0127, 8'h66);
+    stream_region(3, u_hosts.OP_RD_E, base, id);
+    quiet(4000);
+    merges++;
+    region_register(REG_MERGE_COUNT, 32'hFFFF_FFFF, merges, "MERGE_COUNT after the merge of index 66");
+    mark = snoop_next;
+    device_step(DRD[1:0], base | 41, request);
+    region_error_result(request, count, "device DRD on index 66 after a ring reset while armed");
+    quiet(2000);
+    region_check(snoop_next == mark, "no BISnp from the pass over index 66",
+                 $sformatf("%0d BISnps", snoop_next - mark));
+
+    // A core reset while both fields are armed injects nothing, and init clears the bad entries
+    $display("cycle %0d: region entry parity, core reset while armed", cycle);
+    region_settle();
+    write_register(REG_CONTROL, 32'h0000_007F);
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_ports_open();
+    learn_epoch();
+    region_after_init(bad, region_base(15'h0126, 8'h65), "a core reset while armed");
+
+    // A CONTROL write refused during init arms nothing
+    $display("cycle %0d: region entry parity, CONTROL write during core init", cycle);
+    region_settle();
+    fork
+      core_reset_pulse(CORE_RESET_MIN);
+    join_none
+    idle_cycles(8);
+    u_ring.access(1, REG_CONTROL, 32'h0000_007F, status, data, lost);
+    region_check(!lost && status == STATUS_BUSY, "CONTROL write during core init gets status 1",
+                 $sformatf("status %0d%s", status, lost ? " (lost)" : ""));
+    wait_ports_open();
+    learn_epoch();
+    region_after_init(region_base(15'h0128, 8'h68), region_base(15'h0129, 8'h69), "a CONTROL write during init");
+  endtask
+
   task automatic run_parity();
     request_t request;
     int chain_offset_first;
@@ -2730,6 +2976,10 @@
     expect_register(REG_UE_COUNT, 32'hFFFF_FFFF, 0, "UE_COUNT after a core reset");
     expect_register(REG_UE_LOG, 32'h8000_0000, 0, "UE_LOG after a core reset");
     check_counters(1);
+
+    // Inject into a region entry
+    region_entry_parity();
+    check_counters(1);
   endtask
 
   task automatic run_backpressure();
