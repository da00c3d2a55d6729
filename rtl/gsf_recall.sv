// Recall queue and parked requests

module gsf_recall
  import gsf_pkg::*;
#(
  parameter int RQ_DEPTH = 14
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [1:0]           epoch,

  output logic                 host_entry_valid,
  output logic [ENTRY_W-1:0]   host_entry,
  output logic                 dev_entry_valid,
  output logic [ENTRY_W-1:0]   dev_entry,
  input  logic                 host_alloc,
  input  pass_t                host_alloc_pass,
  input  logic                 dev_alloc,
  input  pass_t                dev_alloc_pass,

  input  action_t [3:0]        action,
  input  logic                 seq_busy,

  output logic                 host_replay_valid,
  output pass_t                host_replay,
  output logic [1:0]           replay_bank,
  input  logic                 host_replay_grant,
  output logic                 dev_replay_valid,
  output pass_t                dev_replay,
  input  logic                 dev_replay_grant,

  output hold_t [RQ_DEPTH-1:0] holds,
  output logic                 entry0_free,

  input  logic                 response_valid,
  input  logic [23:0]          response,

  output logic                 bisnp_valid,
  input  logic                 bisnp_ready,
  output logic [71:0]          bisnp_data,

  output logic                 drop_event,
  output logic                 recall_event
);

  localparam int INDEX_W = $clog2(RQ_DEPTH);

  typedef enum logic [2:0] {
    FREE,
    PASS,
    RECALL,
    PARKED,
    REPLAY
  } entry_state_e;

  entry_state_e       state     [RQ_DEPTH];
  pass_t              request   [RQ_DEPTH];
  logic               has_request [RQ_DEPTH];
  logic               replaying [RQ_DEPTH];
  logic               recall_held [RQ_DEPTH];
  logic               waiter    [RQ_DEPTH];
  logic [4:0]         generation [RQ_DEPTH];
  logic [1:0]         snoop_op  [RQ_DEPTH];
  logic [28:0]        line      [RQ_DEPTH];
  logic [3:0]         snooped   [RQ_DEPTH];
  logic [3:0]         to_send   [RQ_DEPTH];
  logic [3:0]         awaited   [RQ_DEPTH];
  logic               wait_sequencer [RQ_DEPTH];
  logic [RQ_DEPTH-1:0] wait_on  [RQ_DEPTH];
  logic [1:0]         bank      [RQ_DEPTH];
  logic               ahead_valid [RQ_DEPTH];
  logic [ENTRY_W-1:0] ahead     [RQ_DEPTH];
  logic [1:0]         chain_left [RQ_DEPTH];

  // Free entries offered to the ports; entry 0 is kept for the region sequencer
  logic [RQ_DEPTH-1:0] free;
  logic [5:0]          dev_held;

  always_comb begin
    dev_held = '0;
    free[0]  = state[0] == FREE;
    for (int i = 1; i < RQ_DEPTH; i++) begin
      free[i]  = state[i] == FREE;
      dev_held = dev_held + 6'((state[i] != FREE) & request[i].dev);
    end
  end

  always_comb begin
    host_entry_valid = 1'b0;
    host_entry       = '0;
    for (int i = RQ_DEPTH - 1; i >= 1; i--) begin
      if (free[i]) begin
        host_entry_valid = 1'b1;
        host_entry       = ENTRY_W'(i);
      end
    end
  end

  logic dev_found;

  always_comb begin
    dev_found = 1'b0;
    dev_entry = '0;
    for (int i = 1; i < RQ_DEPTH; i++) begin
      if (free[i]) begin
        dev_found = 1'b1;
        dev_entry = ENTRY_W'(i);
      end
    end
  end

  assign dev_entry_valid = dev_found & (dev_entry != host_entry) & (dev_held < 6'(RQ_DEPTH - 5));
  assign entry0_free     = free[0];

  // One replay a cycle, lowest entry first
  logic               replay_valid;
  logic [ENTRY_W-1:0] replay_entry;

  always_comb begin
    replay_valid = 1'b0;
    replay_entry = '0;
    for (int i = RQ_DEPTH - 1; i >= 0; i--) begin
      if (state[i] == REPLAY) begin
        replay_valid = 1'b1;
        replay_entry = ENTRY_W'(i);
      end
    end
  end

  // The bank of each request is kept from its issue, so that the replay's
  // bank comes without decoding the chosen request's address
  assign host_replay       = request[INDEX_W'(replay_entry)];
  assign replay_bank       = bank[INDEX_W'(replay_entry)];
  assign dev_replay        = host_replay;
  assign host_replay_valid = replay_valid & ~host_replay.dev;
  assign dev_replay_valid  = replay_valid & host_replay.dev;

  // An entry with a request behind it is not the tail of its sector. The
  // request stays behind it from parking until its own replay has decided.
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      waiter[i] = 1'b0;
      for (int j = 0; j < RQ_DEPTH; j++) begin
        waiter[i] = waiter[i] | (ahead_valid[j] & (ahead[j] == ENTRY_W'(i))
                                 & ((state[j] == PARKED) | (state[j] == REPLAY) | ((state[j] == PASS) & replaying[j])));
      end
    end
  end

  // Parking on an entry that has left since the tracker saw it waits for nothing
  logic [3:0][RQ_DEPTH-1:0] park_on;
  logic [RQ_DEPTH-1:0]      free_now;
  logic [RQ_DEPTH-1:0]      decided;
  logic [3:0]               blocker_left;
  logic [RQ_DEPTH-1:0]      request_left;
  logic [RQ_DEPTH-1:0]      leaving;
  logic [3:0]               same_sector;

  // A request served or dropped while its entry stays for a victim or parity
  // recall leaves its sector's park chain without freeing the entry
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      free_now[i]     = state[i] == FREE;
      decided[i]      = 1'b0;
      request_left[i] = 1'b0;
      leaving[i]      = free_now[i] | ((state[i] == RECALL) & (to_send[i] == 4'b0000) & (awaited[i] == 4'b0000) & ~has_request[i]);
      for (int k = 0; k < 4; k++) begin
        decided[i]      = decided[i] | (action[k].valid & (action[k].entry == ENTRY_W'(i)));
        request_left[i] = request_left[i] | (action[k].valid & (action[k].entry == ENTRY_W'(i)) & ~action[k].free & ~action[k].request);
        leaving[i]      = leaving[i] | (action[k].valid & (action[k].entry == ENTRY_W'(i)) & (action[k].free | ~action[k].request));
      end
    end

    // The verdict is two cycles old at the update stage, so a blocker whose
    // replay left in either of those cycles counts as gone
    for (int k = 0; k < 4; k++) begin
      blocker_left[k] = free_now[INDEX_W'(action[k].blocker)] | (chain_left[INDEX_W'(action[k].blocker)] != 2'b00)
                        | (generation[INDEX_W'(action[k].blocker)] != action[k].generation);

      // A blocker in the same set with another tag holds the victim of an
      // allocation, so the request waits for it outside the victim's chain
      same_sector[k]  = line[INDEX_W'(action[k].blocker)][28:12] == action[k].line[28:12];
      park_on[k]      = '0;
      if (~action[k].wait_sequencer & ~blocker_left[k]) begin
        park_on[k][INDEX_W'(action[k].blocker)] = 1'b1;
      end
    end
  end

  // Sector holds for the tracker. A recall holds its sector and its snooped
  // hosts until its request's replay has decided.
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      holds[i].valid       = (state[i] == RECALL) | (state[i] == PARKED) | (state[i] == REPLAY)
                             | ((state[i] == PASS) & replaying[i]);
      holds[i].sector      = line[i][28:2];
      holds[i].recall      = (state[i] == RECALL) | recall_held[i];
      holds[i].snooped     = ((state[i] == RECALL) | recall_held[i]) ? snooped[i] : 4'b0000;
      holds[i].request     = has_request[i];
      holds[i].tail        = has_request[i] & ~waiter[i];
      holds[i].entry       = ENTRY_W'(i);
      holds[i].generation  = generation[i];
      holds[i].ahead_valid = ahead_valid[i];
      holds[i].ahead       = ahead[i];
    end
  end

  // Next snoop to send
  logic               snoop_found;
  logic [ENTRY_W-1:0] snoop_entry;
  logic [1:0]         snoop_host;
  logic               snoop_load;

  always_comb begin
    snoop_found = 1'b0;
    snoop_entry = '0;
    for (int i = RQ_DEPTH - 1; i >= 0; i--) begin
      if ((state[i] == RECALL) & (to_send[i] != 4'b0000)) begin
        snoop_found = 1'b1;
        snoop_entry = ENTRY_W'(i);
      end
    end
  end

  always_comb begin
    snoop_host = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (to_send[INDEX_W'(snoop_entry)][h]) begin
        snoop_host = 2'(h);
      end
    end
  end

  logic snoop_valid;

  assign bisnp_valid = snoop_valid & ~reset;
  assign snoop_load  = snoop_found & (~snoop_valid | bisnp_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_valid <= 1'b0;
    end else if (~snoop_valid | bisnp_ready) begin
      snoop_valid <= snoop_found;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_load) begin
      bisnp_data[1:0]   <= snoop_op[INDEX_W'(snoop_entry)];
      bisnp_data[3:2]   <= snoop_host;
      bisnp_data[15:4]  <= {epoch, generation[INDEX_W'(snoop_entry)], snoop_entry};
      bisnp_data[61:16] <= {17'd0, line[INDEX_W'(snoop_entry)][28:2], (snoop_op[INDEX_W'(snoop_entry)] == SNP_INV_BLK) ? 2'b00 : line[INDEX_W'(snoop_entry)][1:0]};
      bisnp_data[71:62] <= 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recall_event <= 1'b0;
    end else begin
      recall_event <= snoop_load & (to_send[INDEX_W'(snoop_entry)] == snooped[INDEX_W'(snoop_entry)]);
    end
  end

  // Response check
  logic [ENTRY_W-1:0] response_entry;
  logic [4:0]         response_generation;
  logic [1:0]         response_epoch;
  logic [1:0]         response_host;
  logic               response_match;
  logic [7:0]         unused_response;

  assign response_entry      = response[8:4];
  assign response_generation = response[13:9];
  assign response_epoch      = response[15:14];
  assign response_host       = response[3:2];
  assign unused_response     = response[23:16];
  assign response_match      = (response[1:0] != 2'd3) & (response_entry < ENTRY_W'(RQ_DEPTH)) & (response_epoch == epoch)
                               & (state[INDEX_W'(response_entry)] == RECALL) & (generation[INDEX_W'(response_entry)] == response_generation)
                               & awaited[INDEX_W'(response_entry)][response_host];

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= response_valid & ~response_match;
    end
  end

  // Entry updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (reset) begin
        state[i]       <= FREE;
        generation[i]  <= 5'd0;
        has_request[i] <= 1'b0;
        replaying[i]   <= 1'b0;
        recall_held[i] <= 1'b0;
        ahead_valid[i] <= 1'b0;
        chain_left[i]  <= 2'b00;

        // Clear the request of entry 0
        // Entry 0 takes no host or device request, so only the outcome
        // fields of its request are ever written. The rest hold zero and
        // leave no register behind.
        if (i == 0) begin
          request[i] <= '0;
        end
      end else begin

        // allocate at issue
        if (host_alloc & (host_entry == ENTRY_W'(i))) begin
          state[i]       <= PASS;
          request[i]     <= host_alloc_pass;
          bank[i]        <= bank_of(host_alloc_pass.addr);
          generation[i]  <= generation[i] + 5'd1;
          has_request[i] <= 1'b0;
          replaying[i]   <= 1'b0;
          recall_held[i] <= 1'b0;
          line[i]        <= host_alloc_pass.addr[28:0];
        end
        if (dev_alloc & (dev_entry == ENTRY_W'(i))) begin
          state[i]       <= PASS;
          request[i]     <= dev_alloc_pass;
          bank[i]        <= bank_of(dev_alloc_pass.addr);
          generation[i]  <= generation[i] + 5'd1;
          has_request[i] <= 1'b0;
          replaying[i]   <= 1'b0;
          recall_held[i] <= 1'b0;
          line[i]        <= dev_alloc_pass.addr[28:0];
        end

        // replay issue
        if ((host_replay_grant | dev_replay_grant) & (replay_entry == ENTRY_W'(i))) begin
          state[i]     <= PASS;
          replaying[i] <= 1'b1;
        end

        // Stop waiting on an entry that has replayed or left. When the entry
        // ahead leaves, take over its own entry ahead in the same cycle, so
        // that the next lookup of the sector finds the chain without it.
        wait_on[i] <= wait_on[i] & ~free_now & ~decided;
        if (leaving[INDEX_W'(ahead[i])]) begin
          ahead[i]       <= ahead[INDEX_W'(ahead[i])];
          ahead_valid[i] <= ahead_valid[i] & ahead_valid[INDEX_W'(ahead[i])];
        end

        // Mark a replay that leaves its chain for a victim or parity recall,
        // and drop its entry ahead once no verdict can still name it
        chain_left[i] <= {chain_left[i][0], request_left[i] & replaying[i]};
        if (chain_left[i][1]) begin
          ahead_valid[i] <= 1'b0;
        end

        // update-stage outcome
        for (int k = 0; k < 4; k++) begin
          if (action[k].valid & (action[k].entry == ENTRY_W'(i))) begin
            request[i].parked   <= action[k].parked;
            request[i].recalled <= action[k].recalled;
            request[i].replay   <= 1'b1;
            line[i]             <= action[k].line;
            recall_held[i]      <= action[k].recall & action[k].request;
            has_request[i]      <= action[k].request;

            // An entry whose request leaves keeps its entry ahead for a
            // request that parks behind it in the same few cycles. A new
            // request that leaves for a victim recall has none, so its stale
            // entry ahead is dropped before a request parks behind the recall.
            if (action[k].request | ~replaying[i]) begin
              ahead_valid[i] <= 1'b0;
            end
            if (action[k].free) begin
              state[i] <= FREE;
            end

            // Park behind the blocker, or replay at once behind the
            // blocker's own entry ahead when the blocker has just left
            if (action[k].park) begin
              state[i]          <= PARKED;
              wait_sequencer[i] <= action[k].wait_sequencer;
              wait_on[i]        <= park_on[k];
              ahead_valid[i]    <= (park_on[k] != '0) & same_sector[k];
              ahead[i]          <= action[k].blocker;
              if (~action[k].wait_sequencer & blocker_left[k]) begin
                ahead_valid[i] <= ahead_valid[INDEX_W'(action[k].blocker)]
                                  & (same_sector[k] | (chain_left[INDEX_W'(action[k].blocker)] != 2'b00)
                                     | (generation[INDEX_W'(action[k].blocker)] != action[k].generation));
                ahead[i]       <= ahead[INDEX_W'(action[k].blocker)];
              end
            end
            if (action[k].recall) begin
              state[i]                <= RECALL;
              snoop_op[i]             <= action[k].snoop_op;
              snooped[i]              <= action[k].hosts;
              to_send[i]              <= action[k].hosts;
              awaited[i]              <= 4'b0000;
              request[i].effect       <= action[k].request;
              request[i].effect_op    <= action[k].snoop_op;
              request[i].effect_hosts <= action[k].effect_hosts;
            end
          end
        end

        // wake a parked request whose wait is over
        if ((state[i] == PARKED) & (wait_sequencer[i] ? ~seq_busy : (wait_on[i] == '0))) begin
          state[i] <= REPLAY;
        end

        // snoops and responses
        if (state[i] == RECALL) begin
          if (snoop_load & (snoop_entry == ENTRY_W'(i))) begin
            to_send[i][snoop_host] <= 1'b0;
            awaited[i][snoop_host] <= 1'b1;
          end
          if (response_valid & response_match & (response_entry == ENTRY_W'(i))) begin
            awaited[i][response_host] <= 1'b0;
          end
          if ((to_send[i] == 4'b0000) & (awaited[i] == 4'b0000)) begin
            state[i] <= has_request[i] ? REPLAY : FREE;
          end
        end

      end
    end
  end

endmodule
