// In-flight tracker

module gsf_tracker
  import gsf_pkg::*;
#(
  parameter int RQ_DEPTH = 14
) (
  input  logic                 clk,
  input  logic                 reset,

  input  hold_t [RQ_DEPTH-1:0] holds,
  input  logic [3:0]           lookup_valid,
  input  pass_t [3:0]          lookup,
  input  hold_t [3:0]          update_hold,
  input  logic                 lock_valid,
  input  logic [7:0]           lock_index,
  output verdict_t [3:0]       verdict,
  output logic [3:0][4:0]      ahead_generation,
  input  logic [3:0]           victim_check,
  input  logic [3:0][26:0]     victim_sector,
  output logic [3:0]           victim_held,
  output logic [3:0][ENTRY_W-1:0] victim_blocker,
  output logic [3:0][4:0]      victim_generation,

  input  logic                 inject_parity,
  input  logic [3:0]           bank_write,
  output logic [3:0]           inject_now,

  input  logic [3:0]           bank_ue,
  input  logic [3:0][1:0]      bank_ue_way,
  input  logic [3:0][7:0]      bank_ue_set,
  input  logic [3:0]           bank_ue_region,
  input  logic [3:0]           bank_retry,
  output logic                 ue_event,
  output logic                 ue_second,
  output logic [1:0]           ue_bank,
  output logic [7:0]           ue_set,
  output logic [1:0]           ue_way,
  output logic                 ue_region,
  output logic                 retry_event
);

  localparam int INDEX_W = $clog2(RQ_DEPTH);

  // Compare each read-stage pass with every sector hold
  verdict_t [3:0] verdict_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic               checked;
      logic [26:0]        sector;
      logic               seen;
      logic               own_snooped;
      logic               tail_found;
      logic [ENTRY_W-1:0] tail_entry;
      logic [ENTRY_W-1:0] any_entry;
      logic               update_match;
      logic [ENTRY_W-1:0] chosen;
      logic               ahead_valid;
      logic [ENTRY_W-1:0] ahead;
      logic               ahead_seen;

      checked = lookup_valid[k] & ~lookup[k].internal & (lookup[k].dev | ((lookup[k].opcode != OP_WR_WB) & (lookup[k].opcode != OP_EVICT)));
      sector  = sector_of(lookup[k].addr);

      // A replay waits only for recalls and for the entry it parked behind,
      // because the other parked requests are younger
      ahead_valid = lookup[k].replay & holds[INDEX_W'(lookup[k].entry)].ahead_valid;
      ahead       = holds[INDEX_W'(lookup[k].entry)].ahead;
      ahead_seen  = 1'b0;
      seen        = 1'b0;
      own_snooped = 1'b0;
      tail_found  = 1'b0;
      tail_entry  = '0;
      any_entry   = '0;
      for (int j = RQ_DEPTH - 1; j >= 0; j--) begin
        if (holds[j].valid & (holds[j].sector == sector) & (holds[j].entry != lookup[k].entry)
            & (~lookup[k].replay | holds[j].recall | (ahead_valid & (ahead == ENTRY_W'(j))))) begin
          seen        = 1'b1;
          own_snooped = own_snooped | (~lookup[k].dev & holds[j].snooped[lookup[k].host]);
          any_entry   = ENTRY_W'(j);
          ahead_seen  = ahead_seen | (ahead_valid & (ahead == ENTRY_W'(j)));
          if (holds[j].tail) begin
            tail_found = 1'b1;
            tail_entry = ENTRY_W'(j);
          end
        end
      end

      // the same bank's update stage is two passes ahead
      update_match = update_hold[k].valid & (update_hold[k].sector == sector) & (update_hold[k].entry != lookup[k].entry)
                     & (~lookup[k].replay | update_hold[k].recall);
      own_snooped  = own_snooped | (update_match & ~lookup[k].dev & update_hold[k].snooped[lookup[k].host]);

      // a replay goes back behind the entry it parked behind
      if (ahead_seen) begin
        chosen = ahead;
      end else if (update_match & update_hold[k].tail) begin
        chosen = update_hold[k].entry;
      end else if (tail_found) begin
        chosen = tail_entry;
      end else if (update_match) begin
        chosen = update_hold[k].entry;
      end else begin
        chosen = any_entry;
      end

      verdict_next[k].retry      = checked & own_snooped;
      verdict_next[k].park       = checked & (seen | update_match);
      verdict_next[k].locked     = checked & lock_valid & (region_index_of(lookup[k].addr) == lock_index);
      verdict_next[k].blocker    = chosen;
      verdict_next[k].generation = holds[INDEX_W'(chosen)].generation;
    end
  end

  always_ff @(posedge clk) begin
    verdict <= verdict_next;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead_generation[k] = holds[INDEX_W'(update_hold[k].entry)].generation;
    end
  end

  // An allocation waits while its victim sector is held, by a recall or by a
  // parked request, so that no victim recall reaches a host whose read waits there
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      victim_held[k]       = 1'b0;
      victim_blocker[k]    = '0;
      victim_generation[k] = '0;
      for (int j = RQ_DEPTH - 1; j >= 0; j--) begin
        if (victim_check[k] & holds[j].valid & (holds[j].sector == victim_sector[k])) begin
          victim_held[k]       = 1'b1;
          victim_blocker[k]    = ENTRY_W'(j);
          victim_generation[k] = holds[j].generation;
        end
      end
    end
  end

  // Parity injection on the next bank write
  logic inject_pending;

  always_comb begin
    inject_now = 4'b0000;
    if (bank_write[0]) begin
      inject_now[0] = inject_pending;
    end else if (bank_write[1]) begin
      inject_now[1] = inject_pending;
    end else if (bank_write[2]) begin
      inject_now[2] = inject_pending;
    end else begin
      inject_now[3] = inject_pending & bank_write[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= inject_parity | (inject_pending & ~|bank_write);
    end
  end

  // Error events, up to two a cycle, and retry events
  logic [2:0] ue_found;
  logic [1:0] ue_first;

  always_comb begin
    ue_found = 3'd0;
    ue_first = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      ue_found = ue_found + 3'(bank_ue[k]);
      if (bank_ue[k]) begin
        ue_first = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ue_event    <= 1'b0;
      ue_second   <= 1'b0;
      retry_event <= 1'b0;
    end else begin
      ue_event    <= ue_found != 3'd0;
      ue_second   <= ue_found >= 3'd2;
      retry_event <= |bank_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (ue_found != 3'd0) begin
      ue_bank   <= ue_first;
      ue_set    <= bank_ue_set[ue_first];
      ue_way    <= bank_ue_way[ue_first];
      ue_region <= bank_ue_region[ue_first];
    end
  end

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

  // At most two passes a cycle check parity, one from each mirror
  at_most_two_errors: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) ue_found <= 3'd2);

endmodule
