// Bank pipeline

module gsf_bank
  import gsf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               init_busy,
  input  logic [7:0]         init_row,
  input  logic [3:0]         host_enable,

  input  logic               issue_valid,
  input  pass_t              issue,
  output logic               blocked,

  input  region_t [1:0]      region_result,
  output logic               lookup_valid,
  output pass_t              lookup,
  input  verdict_t           verdict,
  input  logic [4:0]         ahead_generation,
  output logic               victim_check,
  output logic [26:0]        victim_sector,
  input  logic               victim_held,
  input  logic [ENTRY_W-1:0] victim_blocker,
  input  logic [4:0]         victim_generation,
  output hold_t              update_hold,

  input  logic               inject,
  output logic               write,
  output action_t            action,

  output logic               res0_valid,
  output logic [95:0]        res0,
  output logic               res1_valid,
  output logic [95:0]        res1,
  output logic [1:0]         no_result,

  output logic               stream_valid,
  output logic [26:0]        stream_sector,
  output logic               stream_complete,
  output logic [1:0]         stream_host,
  output logic               stream_state_e,
  output logic               split_request,
  output logic [26:0]        split_sector,
  output logic               internal_done,
  output logic               taken,

  output logic               ue,
  output logic [1:0]         ue_way,
  output logic [7:0]         ue_set,
  output logic               ue_region,
  output logic               retry
);

  // Pipeline registers
  logic              x_valid;
  pass_t             x_pass;
  logic              r_valid;
  pass_t             r_pass;
  logic              d_valid;
  pass_t             d_pass;
  logic [3:0][31:0]  d_ways;
  logic [3:0]        d_hit;
  logic [3:0]        d_error;
  region_t           d_region;
  logic              d_same_set;
  logic              d_same_tag;
  logic              u_valid;
  pass_t             u_pass;
  logic [3:0][29:0]  u_ways;
  logic              u_changed;
  logic [1:0]        u_way;
  logic              u_new_tag;

  logic [7:0]        r_set;

  // Write buffer
  logic [3:0]        wb_valid;
  logic [3:0][7:0]   wb_set;
  logic [3:0][127:0] wb_word;
  logic [2:0]        wb_count;
  logic              drain;
  logic [1:0]        drain_slot;
  logic              insert;
  logic              insert_match;
  logic [1:0]        insert_slot;
  logic [1:0]        free_slot;

  always_comb begin
    wb_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      wb_count = wb_count + 3'(wb_valid[i]);
    end
  end

  // Keep room for every pass in the pipeline that may need an entry of its own.
  // A pass whose set is buffered or ahead of it coalesces, so a stream to one
  // set is never stopped. The count for the passes behind the issue stage is
  // made a cycle early from the next buffer and pipeline, and registered.
  logic [3:0] wb_keep;
  logic [7:0] x_set;
  logic [7:0] d_set;
  logic [7:0] u_set;
  logic       insert_new;
  logic [2:0] needs_next;
  logic [2:0] entries_next;
  logic [2:0] entries;
  logic       x_needs;

  function automatic logic buffered_next(input logic [7:0] set);
    logic found;
    found = insert & (u_set == set);
    for (int i = 0; i < 4; i++) begin
      found = found | (wb_keep[i] & (wb_set[i] == set));
    end
    return found;
  endfunction

  assign x_set = set_of(x_pass.addr);
  assign d_set = set_of(d_pass.addr);
  assign u_set = set_of(u_pass.addr);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wb_keep[i] = wb_valid[i] & ~(drain & (drain_slot == 2'(i)));
    end
    insert_new    = insert & ~(insert_match & wb_keep[insert_slot]);
    needs_next[0] = d_valid & ~buffered_next(d_set);
    needs_next[1] = r_valid & ~buffered_next(r_set) & ~(d_valid & (d_set == r_set));
    needs_next[2] = x_valid & ~buffered_next(x_set) & ~(r_valid & (r_set == x_set)) & ~(d_valid & (d_set == x_set));
    entries_next  = 3'(wb_keep[0]) + 3'(wb_keep[1]) + 3'(wb_keep[2]) + 3'(wb_keep[3]) + 3'(insert_new)
                    + 3'(needs_next[0]) + 3'(needs_next[1]) + 3'(needs_next[2]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entries <= 3'd0;
    end else begin
      entries <= entries_next;
    end
  end

  // The pass in the issue stage adds its own need
  always_comb begin
    x_needs = x_valid & ~(r_valid & (r_set == x_set)) & ~(d_valid & (d_set == x_set)) & ~(u_valid & (u_set == x_set));
    for (int i = 0; i < 4; i++) begin
      x_needs = x_needs & ~(wb_valid[i] & (wb_set[i] == x_set));
    end
  end

  // Never hold off a new pass while the issue stage is empty, because the
  // buffer drains in that cycle. One cycle of hold is then the most a pass waits.
  assign blocked = x_valid & ((entries >= 3'd4) | ((entries == 3'd3) & x_needs));

  always_comb begin
    drain_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (wb_valid[i]) begin
        drain_slot = 2'(i);
      end
    end
  end

  assign drain = ~init_busy & ~x_valid & (wb_valid != 4'b0000);

  // Macro pair
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] lo_wdata;
  logic [63:0] hi_wdata;
  logic [63:0] lo_rdata;
  logic [63:0] hi_rdata;

  always_comb begin
    macro_ce   = init_busy | x_valid | drain;
    macro_we   = init_busy | ~x_valid;
    macro_addr = set_of(x_pass.addr);
    lo_wdata   = wb_word[drain_slot][63:0];
    hi_wdata   = wb_word[drain_slot][127:64];
    if (init_busy) begin
      macro_addr = init_row;
      lo_wdata   = 64'd0;
      hi_wdata   = 64'd0;
    end else if (~x_valid) begin
      macro_addr = wb_set[drain_slot];
    end
  end

  gsf_sram u_ways_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (lo_wdata),
    .rdata (lo_rdata)
  );

  gsf_sram u_ways_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (hi_wdata),
    .rdata (hi_rdata)
  );

  // Register the issued pass before its wires along the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      x_valid <= issue_valid;
      r_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      x_pass <= issue;
    end
    if (x_valid) begin
      r_pass <= x_pass;
    end
  end

  // Update-stage word with parity
  logic [3:0][31:0] u_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      u_word[i] = {entry_parity(u_ways[i][28:0]), u_ways[i]};
    end
    u_word[0][31:30] = u_word[0][31:30] ^ {2{inject}};
  end

  // Read stage: merge the newest copy of the set
  logic             r_from_update;
  logic             r_from_buffer;
  logic [1:0]       r_buffer_slot;
  logic [3:0][31:0] r_ways;
  logic [3:0]       r_hit;
  logic [3:0]       r_error;

  assign r_set         = set_of(r_pass.addr);
  assign r_from_update = u_valid & u_changed & (set_of(u_pass.addr) == r_set);

  always_comb begin
    r_from_buffer = 1'b0;
    r_buffer_slot = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (wb_valid[i] & (wb_set[i] == r_set)) begin
        r_from_buffer = 1'b1;
        r_buffer_slot = 2'(i);
      end
    end
  end

  always_comb begin
    if (r_from_update) begin
      r_ways = u_word;
    end else if (r_from_buffer) begin
      r_ways = wb_word[r_buffer_slot];
    end else begin
      r_ways = {hi_rdata, lo_rdata};
    end
    for (int i = 0; i < 4; i++) begin
      r_error[i] = entry_parity(r_ways[i][28:0]) != r_ways[i][31:30];
      r_hit[i]   = (r_ways[i][24:17] != 8'd0) & (r_ways[i][16:0] == bank_tag_of(r_pass.addr));
    end
  end

  assign lookup_valid = r_valid;
  assign lookup       = r_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      d_pass   <= r_pass;
      d_ways   <= r_ways;
      d_hit    <= r_hit;
      d_error  <= r_error;
      d_region <= region_result[r_pass.dev];
    end
  end

  // Compare with the pass ahead a cycle early, for the forward in the decide stage
  always_ff @(posedge clk) begin
    if (reset) begin
      d_same_set <= 1'b0;
    end else begin
      d_same_set <= d_valid & (set_of(d_pass.addr) == r_set);
    end
  end

  always_ff @(posedge clk) begin
    d_same_tag <= bank_tag_of(d_pass.addr) == bank_tag_of(r_pass.addr);
  end

  // Decide stage: take the whole set from the pass one ahead
  logic             forward;
  logic [3:0][29:0] ways;
  logic [3:0]       hit;
  logic [3:0]       error;

  // Forward whether or not the pass ahead changed the set, since an unchanged
  // set equals the read stage's view, so that the late changed flag stays
  // off the hit path. Only the written way can differ from that view. The
  // same-set flag already implies a pass in U.
  assign forward = d_same_set;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (forward) begin
        ways[i]  = u_ways[i];
        hit[i]   = d_hit[i];
        error[i] = u_changed ? ((i == 0) & inject) : d_error[i];
        if (u_way == 2'(i)) begin
          hit[i] = (u_ways[i][24:17] != 8'd0) & (u_new_tag ? d_same_tag : d_hit[i]);
        end
      end else begin
        ways[i]  = d_ways[i][29:0];
        hit[i]   = d_hit[i];
        error[i] = d_error[i];
      end
    end
  end

  // Hold made by the pass one ahead
  logic ahead_match;
  logic ahead_retry;

  assign ahead_match = update_hold.valid & (update_hold.sector == sector_of(d_pass.addr)) & (update_hold.entry != d_pass.entry)
                       & (~d_pass.replay | update_hold.recall);
  assign ahead_retry = ahead_match & ~d_pass.dev & update_hold.snooped[d_pass.host];

  // Decision
  logic [1:0]  line;
  logic        release_op;
  logic        opcode_error;
  logic        addr_error;
  logic        host_ok;
  logic        checked;
  logic        hit_any;
  logic [1:0]  hit_way;
  logic [28:0] entry;
  logic [3:0]  sharers;
  logic [3:0]  others;
  logic [1:0]  owner;
  logic [3:0]  self;
  logic        any_e;
  logic        only_e;
  logic [1:0]  line_state;
  logic        error_any;
  logic [1:0]  error_way;
  logic [1:0]  victim_way;
  logic        victim_valid;
  logic [1:0]  region_x;
  logic        region_plain;
  logic        effect_cleared;
  logic        victim_ahead;
  logic        victim_wait;
  logic        entryless;
  logic [3:0]  new_sharers;
  logic [1:0]  new_owner;

  // outcome
  logic        o_result;
  logic [1:0]  o_grant;
  logic        o_ue;
  logic        o_ue_region;
  logic        o_retry;
  logic        o_park;
  logic        o_wait_sequencer;
  logic        o_split;
  logic        o_recall;
  logic        o_request;
  logic [1:0]  o_snoop_op;
  logic [3:0]  o_effect_hosts;
  logic [28:0] o_line;
  logic        o_write;
  logic [1:0]  o_way;
  logic [28:0] o_entry;
  logic        o_taken;
  logic        o_use_victim;
  logic        o_drop;
  logic        o_new_tag;

  // Set the state of one line. Decode the line rather than write a part-select
  // at a variable base, which a netlist written back as Verilog turns into a
  // shift by a negative amount that simulates as no write at all.
  function automatic logic [28:0] with_line(input logic [28:0] value, input logic [1:0] index, input logic [1:0] state);
    logic [28:0] result;
    result = value;
    for (int l = 0; l < 4; l++) begin
      if (index == 2'(l)) begin
        result[17 + 2 * l +: 2] = state;
      end
    end
    return result;
  endfunction

  // hit way, with the effect of the request's own recall applied
  always_comb begin
    hit_any = |hit;
    hit_way = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (hit[i]) begin
        hit_way = 2'(i);
      end
    end
    line  = d_pass.addr[1:0];
    entry = ways[hit_way][28:0];
    if (d_pass.effect & hit_any) begin
      case (d_pass.effect_op)
        SNP_DATA: begin
          if (entry[17 + 2 * line +: 2] == LINE_E) begin
            entry = with_line(entry, line, LINE_S);
          end
        end
        SNP_INV: begin
          entry = with_line(entry, line, LINE_I);
        end
        default: begin
          if ((entry[28:25] & d_pass.effect_hosts) != 4'b0000) begin
            for (int l = 0; l < 4; l++) begin
              if (entry[17 + 2 * l +: 2] == LINE_E) begin
                entry[17 + 2 * l +: 2] = LINE_I;
              end
            end
          end
          entry[28:25] = entry[28:25] & ~d_pass.effect_hosts;
        end
      endcase
      if (entry[24:17] == 8'd0) begin
        entry = 29'd0;
      end
    end
    effect_cleared = d_pass.effect & hit_any & (entry == 29'd0);
    hit_any        = hit_any & ~effect_cleared;
  end

  // entry fields
  always_comb begin
    self       = 4'b0001 << d_pass.host;
    sharers    = entry[28:25];
    others     = sharers & ~self;
    line_state = entry[17 + 2 * line +: 2];
    owner      = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (sharers[h]) begin
        owner = 2'(h);
      end
    end
    any_e  = 1'b0;
    only_e = 1'b1;
    for (int l = 0; l < 4; l++) begin
      any_e = any_e | (entry[17 + 2 * l +: 2] == LINE_E);
      if (l != int'(line)) begin
        only_e = only_e & (entry[17 + 2 * l +: 2] != LINE_E);
      end
    end
  end

  // parity errors, lowest way first
  always_comb begin
    error_any = |error;
    error_way = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (error[i]) begin
        error_way = 2'(i);
      end
    end
  end

  // victim: first invalid way, else first not recently used, else way 0
  always_comb begin
    victim_way   = 2'd0;
    victim_valid = 1'b1;
    for (int i = 3; i >= 0; i--) begin
      if (~ways[i][29]) begin
        victim_way = 2'(i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (ways[i][24:17] == 8'd0) begin
        victim_way   = 2'(i);
        victim_valid = 1'b0;
      end
    end
    if (effect_cleared) begin
      victim_way   = hit_way;
      victim_valid = 1'b0;
    end
    victim_sector = {ways[victim_way][16:0], set_of(d_pass.addr), 2'(BANK) ^ ways[victim_way][1:0] ^ ways[victim_way][9:8]};
  end

  assign victim_check = d_valid & victim_valid;
  assign victim_ahead = update_hold.valid & (update_hold.sector == victim_sector);
  assign victim_wait  = victim_held | victim_ahead;

  always_comb begin
    release_op   = ~d_pass.dev & ((d_pass.opcode == OP_WR_WB) | (d_pass.opcode == OP_EVICT));
    opcode_error = d_pass.dev ? d_pass.opcode[1] : (d_pass.opcode[2] & d_pass.opcode[1]);
    addr_error   = address_error(d_pass.addr);
    host_ok      = d_pass.dev | host_enable[d_pass.host];
    checked      = ~release_op;
    entryless    = ~d_pass.dev & (d_pass.entry == NO_ENTRY);
    region_x     = d_region.state_e ? LINE_E : LINE_S;
    region_plain = 1'b0;

    o_result         = 1'b1;
    o_grant          = GRANT_NONE;
    o_ue             = 1'b0;
    o_ue_region      = 1'b0;
    o_retry          = 1'b0;
    o_park           = 1'b0;
    o_wait_sequencer = 1'b0;
    o_split          = 1'b0;
    o_recall         = 1'b0;
    o_request        = 1'b0;
    o_snoop_op       = SNP_INV_BLK;
    o_effect_hosts   = 4'b0000;
    o_line           = d_pass.addr[28:0];
    o_write          = d_pass.effect & (|hit);
    o_way            = hit_way;
    o_entry          = entry;
    o_taken          = 1'b0;
    o_use_victim     = 1'b0;
    o_drop           = 1'b0;
    o_new_tag        = 1'b0;

    if (d_pass.internal) begin
      o_result = 1'b0;
      if (d_pass.take) begin

        // merge take: drop the sector if it is still complete
        if (hit_any & (sharers == self) & (entry[24:17] == {4{d_pass.state_e ? LINE_E : LINE_S}})) begin
          o_write = 1'b1;
          o_entry = 29'd0;
          o_taken = 1'b1;
        end

      end else begin

        // split fill: the sector gets the region state for its owner, unless
        // its victim is still being recalled, and then the sequencer sends it again
        o_write   = 1'b1;
        o_new_tag = 1'b1;
        o_taken   = 1'b1;
        o_entry = {self, {4{d_pass.state_e ? LINE_E : LINE_S}}, bank_tag_of(d_pass.addr)};
        if (~hit_any) begin
          o_way = victim_way;
          if (victim_valid & victim_wait) begin
            o_write = 1'b0;
            o_taken = 1'b0;
          end else if (victim_valid) begin
            o_recall       = 1'b1;
            o_line         = {victim_sector, 2'b00};
            o_effect_hosts = ways[victim_way][28:25];
          end
        end

      end
    end else if (addr_error | opcode_error) begin

      // nothing else is done

    end else if (~host_ok) begin

      // Retry a disabled host's request, which the memory controller would
      // otherwise perform without the recall that it needs. A replay drops its
      // recall's effect, as the pass changes nothing.
      o_retry = 1'b1;
      o_write = 1'b0;

    end else if (d_region.error) begin

      // A replay drops its recall's effect here, as the pass changes nothing
      o_ue        = 1'b1;
      o_ue_region = 1'b1;
      o_write     = 1'b0;

    end else if (error_any) begin

      // uncorrectable entry: drop it and recall its sector from every host
      o_ue = 1'b1;
      if (checked & ~entryless) begin
        o_drop         = 1'b1;
        o_write        = 1'b1;
        o_way          = error_way;
        o_entry        = 29'd0;
        o_recall       = 1'b1;
        o_line         = {ways[error_way][16:0], set_of(d_pass.addr), 2'(BANK) ^ ways[error_way][1:0] ^ ways[error_way][9:8], 2'b00};
        o_effect_hosts = 4'b1111;
      end

    end else if (checked & (verdict.locked | verdict.park | ahead_match)) begin

      // wait behind a lock or a hold, or retry a read the host must give up
      if (verdict.retry | ahead_retry | entryless) begin
        o_retry = 1'b1;
      end else begin
        o_result         = 1'b0;
        o_park           = 1'b1;
        o_wait_sequencer = verdict.locked & ~verdict.park & ~ahead_match;
      end

    end else if (d_region.covered) begin

      // region sector: serve the owner's reads, split for anything else
      case (d_pass.opcode)
        OP_RD_S: region_plain = d_pass.host == d_region.owner;
        OP_RD_E: region_plain = (d_pass.host == d_region.owner) & d_region.state_e;
        OP_RD_NC: region_plain = d_pass.host == d_region.owner;
        OP_WR_WB: region_plain = 1'b1;
        OP_EVICT: region_plain = 1'b1;
        default: region_plain = 1'b0;
      endcase
      if (d_pass.dev) begin
        region_plain = (d_pass.opcode == OP_DRD) & ~d_region.state_e;
      end
      if (region_plain) begin
        if (~d_pass.dev & (d_pass.opcode == OP_RD_S)) begin
          o_grant = region_x;
        end else if (~d_pass.dev & (d_pass.opcode == OP_RD_E)) begin
          o_grant = GRANT_E;
        end
      end else if (entryless) begin
        o_retry = 1'b1;
      end else begin
        o_result         = 1'b0;
        o_park           = 1'b1;
        o_wait_sequencer = 1'b1;
        o_split          = 1'b1;
      end

    end else if (hit_any) begin

      o_write = 1'b1;
      if (d_pass.dev) begin
        if ((d_pass.opcode == OP_DRD) & (line_state == LINE_E)) begin
          o_recall       = 1'b1;
          o_request      = 1'b1;
          o_snoop_op     = SNP_DATA;
          o_effect_hosts = sharers;
        end else if ((d_pass.opcode == OP_DWR) & (line_state != LINE_I)) begin
          o_recall       = 1'b1;
          o_request      = 1'b1;
          o_snoop_op     = SNP_INV;
          o_effect_hosts = sharers;
        end
      end else begin
        case (d_pass.opcode)
          OP_RD_S: begin
            if (any_e & (owner != d_pass.host)) begin
              o_recall       = 1'b1;
              o_request      = 1'b1;
              o_snoop_op     = ((line_state == LINE_E) & only_e) ? SNP_DATA : SNP_INV_BLK;
              o_effect_hosts = sharers;
            end else if (line_state == LINE_E) begin
              o_grant = GRANT_E;
            end else begin
              o_grant        = GRANT_S;
              o_entry        = with_line(o_entry, line, LINE_S);
              o_entry[28:25] = sharers | self;
            end
          end
          OP_RD_E: begin
            if (others != 4'b0000) begin
              o_recall       = 1'b1;
              o_request      = 1'b1;
              o_effect_hosts = others;
            end else begin
              o_grant        = GRANT_E;
              o_entry        = with_line(o_entry, line, LINE_E);
              o_entry[28:25] = self;
            end
          end
          OP_RD_NC: begin
            if ((line_state == LINE_E) & (owner != d_pass.host)) begin
              o_recall       = 1'b1;
              o_request      = 1'b1;
              o_snoop_op     = SNP_DATA;
              o_effect_hosts = sharers;
            end
          end
          OP_WR_NC: begin
            if ((line_state != LINE_I) & (others != 4'b0000)) begin
              o_recall       = 1'b1;
              o_request      = 1'b1;
              o_snoop_op     = SNP_INV;
              o_effect_hosts = others;
            end else begin
              o_entry = with_line(o_entry, line, LINE_I);
            end
          end
          default: begin
            if ((line_state != LINE_I) & (sharers == self)) begin
              o_entry = with_line(o_entry, line, LINE_I);
            end
          end
        endcase
        if (o_entry[24:17] == 8'd0) begin
          o_entry = 29'd0;
        end
      end
      if (o_recall & entryless) begin
        o_retry   = 1'b1;
        o_grant   = GRANT_NONE;
        o_recall  = 1'b0;
        o_request = 1'b0;
        o_write   = 1'b0;
      end else if (o_recall) begin
        o_result = 1'b0;
        o_write  = d_pass.effect;
        o_entry  = entry;
      end

    end else if (~d_pass.dev & ((d_pass.opcode == OP_RD_S) | (d_pass.opcode == OP_RD_E))) begin

      if (victim_valid & entryless) begin

        // an eviction needs a recall queue entry
        o_retry = 1'b1;

      end else if (victim_valid & victim_wait) begin

        // the victim is still being recalled
        o_result     = 1'b0;
        o_park       = 1'b1;
        o_use_victim = 1'b1;

      end else begin

        // allocate, recalling a valid victim from its hosts
        o_write   = 1'b1;
        o_new_tag = 1'b1;
        o_way   = victim_way;
        o_grant = (d_pass.opcode == OP_RD_E) ? GRANT_E : GRANT_S;
        o_entry = {self, 8'd0, bank_tag_of(d_pass.addr)};
        o_entry = with_line(o_entry, line, (d_pass.opcode == OP_RD_E) ? LINE_E : LINE_S);
        if (victim_valid) begin
          o_recall       = 1'b1;
          o_line         = {victim_sector, 2'b00};
          o_effect_hosts = ways[victim_way][28:25];
        end

      end

    end
  end

  // Owner of the written entry, for the stream detector
  logic one_host;

  always_comb begin
    new_sharers = o_entry[28:25];
    one_host    = (new_sharers == 4'b0001) | (new_sharers == 4'b0010) | (new_sharers == 4'b0100) | (new_sharers == 4'b1000);
    new_owner   = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (new_sharers[h]) begin
        new_owner = 2'(h);
      end
    end
  end

  // The newest parker ahead is the tail of the queue for the sector
  logic               use_ahead;
  logic [ENTRY_W-1:0] blocker;
  logic [4:0]         blocker_generation;

  assign use_ahead = ahead_match & (update_hold.tail | ~verdict.park);

  always_comb begin
    if (o_use_victim) begin
      blocker            = victim_ahead ? update_hold.entry : victim_blocker;
      blocker_generation = victim_ahead ? ahead_generation : victim_generation;
    end else if (use_ahead) begin
      blocker            = update_hold.entry;
      blocker_generation = ahead_generation;
    end else begin
      blocker            = verdict.blocker;
      blocker_generation = verdict.generation;
    end
  end

  // Updated set with the recently used bits
  logic [3:0][29:0] new_ways;
  logic             changed;

  logic [3:0]       used;
  logic [3:0]       used_next;

  // Write the entry whether or not it changed, since an unchanged write
  // stores the same bits, so that the compare only steers the recently
  // used bits. A dropped way keeps its recently used bit.
  always_comb begin
    changed = o_write & ((o_entry != ways[o_way][28:0]) | o_drop);
    for (int i = 0; i < 4; i++) begin
      used[i] = ways[i][29] | (o_way == 2'(i));
    end
    used_next = used;
    if (&used) begin
      for (int i = 0; i < 4; i++) begin
        used_next[i] = o_way == 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      new_ways[i] = ways[i];
      if (o_write & (o_way == 2'(i))) begin
        new_ways[i][28:0] = o_entry;
      end
      if (changed & ~o_drop) begin
        new_ways[i][29] = used_next[i];
      end
    end
  end

  // Update-stage registers
  logic        u_result;
  logic [1:0]  u_grant;
  logic        u_ue;
  logic        u_ue_region;
  logic [1:0]  u_ue_way;
  logic        u_retry;
  logic        u_park;
  logic        u_wait_sequencer;
  logic        u_split;
  logic        u_recall;
  logic        u_request;
  logic [1:0]  u_snoop_op;
  logic [3:0]  u_snoop_hosts;
  logic [3:0]  u_effect_hosts;
  logic [28:0] u_line;
  logic        u_taken;
  logic        u_complete;
  logic [1:0]  u_owner;
  logic        u_state_e;
  logic [ENTRY_W-1:0] u_blocker;
  logic [4:0]  u_generation;
  logic [7:0]  u_region_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      u_pass           <= d_pass;
      u_ways           <= new_ways;
      u_changed        <= changed;
      u_way            <= o_way;
      u_new_tag        <= o_new_tag;
      u_result         <= o_result;
      u_grant          <= o_grant;
      u_ue             <= o_ue;
      u_ue_region      <= o_ue_region;
      u_ue_way         <= error_way;
      u_retry          <= o_retry;
      u_park           <= o_park;
      u_wait_sequencer <= o_wait_sequencer;
      u_split          <= o_split;
      u_recall         <= o_recall;
      u_request        <= o_request;
      u_snoop_op       <= o_snoop_op;
      u_snoop_hosts    <= o_effect_hosts & host_enable;
      u_effect_hosts   <= o_effect_hosts;
      u_line           <= o_line;
      u_taken          <= o_taken;
      u_complete       <= one_host & ((o_entry[24:17] == 8'h55) | (o_entry[24:17] == 8'haa));
      u_owner          <= new_owner;
      u_state_e        <= o_entry[18];
      u_blocker        <= blocker;
      u_generation     <= blocker_generation;
      u_region_index   <= d_region.index;
    end
  end

  // Write buffer insert and drain

  assign insert = u_valid & u_changed;
  assign write  = insert;

  always_comb begin
    insert_match = 1'b0;
    insert_slot  = 2'd0;
    free_slot    = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (~wb_valid[i]) begin
        free_slot = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (wb_valid[i] & (wb_set[i] == set_of(u_pass.addr))) begin
        insert_match = 1'b1;
        insert_slot  = 2'(i);
      end
    end
    if (~insert_match) begin
      insert_slot = free_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        wb_valid[i] <= 1'b0;
      end else if (insert & (insert_slot == 2'(i))) begin
        wb_valid[i] <= 1'b1;
      end else if (drain & (drain_slot == 2'(i))) begin
        wb_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      wb_set[insert_slot]  <= set_of(u_pass.addr);
      wb_word[insert_slot] <= u_word;
    end
  end

  // Results
  logic [95:0] result;

  logic        result_opcode_error;

  assign result_opcode_error = u_pass.dev ? u_pass.opcode[1] : (u_pass.opcode[2] & u_pass.opcode[1]);
  assign result = {u_retry, u_pass.parked, u_pass.recalled | (u_recall & (u_snoop_hosts != 4'b0000)), result_opcode_error,
                   u_ue, address_error(u_pass.addr) & ~result_opcode_error, u_grant, u_pass.meta, u_pass.addr, u_pass.tag, u_pass.host, u_pass.opcode};

  assign res0_valid = u_valid & u_result & ~u_pass.internal & ~u_pass.dev;
  assign res1_valid = u_valid & u_result & ~u_pass.internal & u_pass.dev;
  assign res0       = result;
  assign res1       = result;
  assign no_result[0] = u_valid & ~u_result & ~u_pass.internal & ~u_pass.dev;
  assign no_result[1] = u_valid & ~u_result & ~u_pass.internal & u_pass.dev;

  logic [8:0] unused_pass;

  assign unused_pass = {u_pass.take, u_pass.effect, u_pass.effect_op, u_pass.effect_hosts, u_pass.state_e};

  // Recall queue action
  logic has_entry;

  assign has_entry = (~u_pass.internal & (u_pass.entry != NO_ENTRY)) | u_recall;

  always_comb begin
    action                = '0;
    action.valid          = u_valid & has_entry & (u_pass.dev | (u_pass.opcode != OP_WR_WB) & (u_pass.opcode != OP_EVICT) | u_pass.internal);
    action.entry          = u_pass.entry;
    action.free           = u_result & ~u_recall;
    action.park           = u_park;
    action.wait_sequencer = u_wait_sequencer;
    action.blocker        = u_blocker;
    action.generation     = u_generation;
    action.recall         = u_recall;
    action.request        = u_request | u_park;
    action.snoop_op       = u_snoop_op;
    action.line           = u_line;
    action.hosts          = u_snoop_hosts;
    action.effect_hosts   = u_effect_hosts;
    action.parked         = u_pass.parked | u_park | u_request;
    action.recalled       = u_pass.recalled | (u_request & (u_snoop_hosts != 4'b0000));
  end

  // Hold for the passes behind
  always_comb begin
    update_hold.valid      = action.valid & (u_park | u_recall);
    update_hold.recall     = u_recall;
    update_hold.sector     = u_line[28:2];
    update_hold.snooped    = u_recall ? u_snoop_hosts : 4'b0000;
    update_hold.request    = u_request | u_park;
    update_hold.tail       = (u_request | u_park) & ~u_pass.replay;
    update_hold.entry      = u_pass.entry;
    update_hold.generation  = 5'd0;
    update_hold.ahead_valid = 1'b0;
    update_hold.ahead       = '0;
  end

  // Region and event reports
  assign stream_valid    = u_valid & u_changed & ~u_pass.internal;
  assign stream_sector   = sector_of(u_pass.addr);
  assign stream_complete = u_complete;
  assign stream_host     = u_owner;
  assign stream_state_e  = u_state_e;
  assign split_request   = u_valid & u_split;
  assign split_sector    = sector_of(u_pass.addr);
  assign internal_done   = u_valid & u_pass.internal;
  assign taken           = u_valid & u_taken;

  assign ue        = u_valid & u_ue;
  assign ue_way    = u_ue_way;
  assign ue_set    = u_ue_region ? u_region_index : set_of(u_pass.addr);
  assign ue_region = u_ue_region;
  assign retry     = u_valid & u_retry;

  // Judge nothing before the first reset has acted
  // Registers start at any value until the core reset first acts, 2 to 3
  // cycles after rst_n falls. The flag's start value holds in simulation
  // alone, and synthesis removes the flag, which drives only assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Room in the write buffer for every insert
  no_buffer_overflow: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) !(insert & ~insert_match & (&wb_valid)));

  // Every request pass ends in exactly one of a result, a park or its own recall
  logic [2:0] outcome;

  assign outcome = {u_result, u_park, u_recall & u_request};

  one_outcome: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen)
    ~u_valid | u_pass.internal | (outcome == 3'b001) | (outcome == 3'b010) | (outcome == 3'b100));

endmodule
