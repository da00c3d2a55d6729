// Request intake and bank issue

module gsf_intake
  import gsf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                host_first_valid,
  input  logic [87:0]         host_first,
  input  logic                host_second_valid,
  input  logic [87:0]         host_second,
  input  logic                host_release_valid,
  input  logic [87:0]         host_release,
  output logic                host_pop_first,
  output logic                host_pop_second,
  output logic                host_pop_release,

  input  logic                dev_first_valid,
  input  logic [71:0]         dev_first,
  input  logic                dev_second_valid,
  input  logic [71:0]         dev_second,
  output logic                dev_pop_first,
  output logic                dev_pop_second,

  input  logic                host_replay_valid,
  input  pass_t               host_replay,
  input  logic [1:0]          replay_bank,
  output logic                host_replay_grant,
  input  logic                dev_replay_valid,
  input  pass_t               dev_replay,
  output logic                dev_replay_grant,

  input  logic                seq_pass_valid,
  input  pass_t               seq_pass,
  output logic                seq_pass_grant,
  input  logic                seq_read,
  output logic                seq_read_grant,
  input  logic                mirror_claim,

  input  logic [3:0]          bank_blocked,

  input  logic                host_entry_valid,
  input  logic [ENTRY_W-1:0]  host_entry,
  input  logic                dev_entry_valid,
  input  logic [ENTRY_W-1:0]  dev_entry,
  output logic                host_alloc,
  output pass_t               host_alloc_pass,
  output logic                dev_alloc,
  output pass_t               dev_alloc_pass,

  input  logic [1:0]          result_transfer,
  input  logic [3:0][1:0]     credit_return,

  output logic [3:0]          issue_valid,
  output pass_t [3:0]         issue,
  output logic [1:0]          mirror_read,
  output logic [1:0][26:0]    mirror_sector
);

  // Decode the port windows
  function automatic pass_t host_pass(input logic [87:0] data, input logic [ENTRY_W-1:0] entry);
    pass_t pass;
    pass        = '0;
    pass.opcode = data[2:0];
    pass.host   = data[4:3];
    pass.tag    = data[20:5];
    pass.addr   = data[66:21];
    pass.meta   = data[87:67];
    pass.entry  = entry;
    return pass;
  endfunction

  function automatic pass_t dev_pass(input logic [71:0] data, input logic [ENTRY_W-1:0] entry);
    pass_t pass;
    pass        = '0;
    pass.dev    = 1'b1;
    pass.opcode = {1'b0, data[1:0]};
    pass.tag    = data[17:2];
    pass.addr   = data[63:18];
    pass.meta   = {13'd0, data[71:64]};
    pass.entry  = entry;
    return pass;
  endfunction

  pass_t host_first_pass;
  pass_t host_second_pass;
  pass_t host_release_pass;
  pass_t dev_first_pass;
  pass_t dev_second_pass;

  // A host request with no free recall queue entry issues without one
  logic [ENTRY_W-1:0] host_slot;

  assign host_slot         = host_entry_valid ? host_entry : NO_ENTRY;
  assign host_first_pass   = host_pass(host_first, host_slot);
  assign host_second_pass  = host_pass(host_second, host_slot);
  assign host_release_pass = host_pass(host_release, '0);
  assign dev_first_pass    = dev_pass(dev_first, dev_entry);
  assign dev_second_pass   = dev_pass(dev_second, dev_entry);

  // Result credits
  logic [3:0] host_credits;
  logic [3:0] dev_credits;
  logic       host_credit;
  logic       dev_credit;
  logic       host_take;
  logic       dev_take;
  logic [2:0] host_return;
  logic [2:0] dev_return;

  assign host_credit = host_credits != 4'd0;
  assign dev_credit  = dev_credits != 4'd0;

  always_comb begin
    host_return = {2'b00, result_transfer[0]};
    dev_return  = {2'b00, result_transfer[1]};
    for (int k = 0; k < 4; k++) begin
      host_return = host_return + {2'b00, credit_return[k][0]};
      dev_return  = dev_return + {2'b00, credit_return[k][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_credits <= 4'd8;
      dev_credits  <= 4'd8;
    end else begin
      host_credits <= host_credits - {3'b000, host_take} + {1'b0, host_return};
      dev_credits  <= dev_credits - {3'b000, dev_take} + {1'b0, dev_return};
    end
  end

  // Mirrors and internal passes
  logic       mirror0_free;
  logic       mirror1_free;
  logic [3:0] bank_free_replay;
  logic [3:0] bank_free_dev_replay;
  logic [3:0] bank_free_seq;
  logic [3:0] bank_free;
  logic [1:0] host_replay_bank;
  logic [1:0] dev_replay_bank;
  logic [1:0] seq_bank;

  assign seq_read_grant = seq_read;
  assign mirror0_free   = ~mirror_claim & ~seq_read;
  assign mirror1_free   = ~mirror_claim;

  assign host_replay_bank = replay_bank;
  assign dev_replay_bank  = replay_bank;
  assign seq_bank         = bank_of(seq_pass.addr);

  assign bank_free_replay  = ~bank_blocked;
  assign host_replay_grant = host_replay_valid & mirror0_free & host_credit & bank_free_replay[host_replay_bank];

  always_comb begin
    bank_free_dev_replay = bank_free_replay;
    if (host_replay_grant) begin
      bank_free_dev_replay[host_replay_bank] = 1'b0;
    end
  end

  assign dev_replay_grant = dev_replay_valid & mirror1_free & dev_credit & bank_free_dev_replay[dev_replay_bank];

  always_comb begin
    bank_free_seq = bank_free_dev_replay;
    if (dev_replay_grant) begin
      bank_free_seq[dev_replay_bank] = 1'b0;
    end
  end

  assign seq_pass_grant = seq_pass_valid & bank_free_seq[seq_bank];

  always_comb begin
    bank_free = bank_free_seq;
    if (seq_pass_grant) begin
      bank_free[seq_bank] = 1'b0;
    end
  end

  // Choices from the port windows for a set of free banks
  logic       host_open;
  logic       dev_open;
  logic       release_turn;
  logic [1:0] host_first_bank;
  logic [1:0] host_second_bank;
  logic [1:0] host_release_bank;
  logic [1:0] dev_first_bank;
  logic [1:0] dev_second_bank;

  assign host_open         = mirror0_free & ~host_replay_grant & host_credit;
  assign dev_open          = mirror1_free & ~dev_replay_grant & dev_credit & dev_entry_valid;
  assign host_first_bank   = bank_of(host_first_pass.addr);
  assign host_second_bank  = bank_of(host_second_pass.addr);
  assign host_release_bank = bank_of(host_release_pass.addr);
  assign dev_first_bank    = bank_of(dev_first_pass.addr);
  assign dev_second_bank   = bank_of(dev_second_pass.addr);

  // host: {want, release, first}
  function automatic logic [2:0] host_choice(input logic [3:0] free);
    logic first_ok;
    logic second_ok;
    logic release_ok;
    logic pick_release;
    first_ok     = host_open & host_first_valid & free[host_first_bank];
    second_ok    = host_open & host_second_valid & free[host_second_bank] & (host_second_bank != host_first_bank);
    release_ok   = host_open & host_release_valid & free[host_release_bank];
    pick_release = release_ok & (release_turn | ~(first_ok | second_ok));
    return {first_ok | second_ok | release_ok, pick_release, ~pick_release & first_ok};
  endfunction

  // device: {want, first}
  function automatic logic [1:0] dev_choice(input logic [3:0] free);
    logic first_ok;
    logic second_ok;
    first_ok  = dev_open & dev_first_valid & free[dev_first_bank];
    second_ok = dev_open & dev_second_valid & free[dev_second_bank] & (dev_second_bank != dev_first_bank);
    return {first_ok | second_ok, first_ok};
  endfunction

  function automatic logic [1:0] host_bank_of(input logic [1:0] choice);
    return choice[1] ? host_release_bank : (choice[0] ? host_first_bank : host_second_bank);
  endfunction

  function automatic logic [1:0] dev_bank_of(input logic first);
    return first ? dev_first_bank : dev_second_bank;
  endfunction

  // Resolve a bank wanted by both ports; the loser tries its other window entries
  logic [2:0]  host_primary;
  logic [1:0]  dev_primary;
  logic        clash;
  logic        same_sector;
  logic        dev_turn;
  logic        dev_wins;
  logic [2:0]  host_pick;
  logic [1:0]  dev_pick;
  logic        host_go;
  logic        dev_go;
  logic        host_pick_release;
  logic        host_both;
  pass_t       host_new;
  pass_t       dev_new;

  // Compare the window sectors and try every lost bank in parallel, to keep
  // the issue choice shallow
  logic [2:0][1:0] sector_match;
  logic [3:0][2:0] host_other;
  logic [3:0][1:0] dev_other;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      sector_match[0][d] = sector_of(host_second_pass.addr) == sector_of(d == 1 ? dev_first_pass.addr : dev_second_pass.addr);
      sector_match[1][d] = sector_of(host_first_pass.addr) == sector_of(d == 1 ? dev_first_pass.addr : dev_second_pass.addr);
      sector_match[2][d] = sector_of(host_release_pass.addr) == sector_of(d == 1 ? dev_first_pass.addr : dev_second_pass.addr);
    end
    for (int b = 0; b < 4; b++) begin
      host_other[b] = host_choice(bank_free & ~(4'b0001 << b));
      dev_other[b]  = dev_choice(bank_free & ~(4'b0001 << b));
    end
  end

  assign host_primary = host_choice(bank_free);
  assign dev_primary  = dev_choice(bank_free);
  assign clash        = host_primary[2] & dev_primary[1] & (host_bank_of(host_primary[1:0]) == dev_bank_of(dev_primary[0]));
  assign same_sector  = sector_match[host_primary[1] ? 2 : (host_primary[0] ? 1 : 0)][dev_primary[0]];
  assign dev_wins     = dev_turn & ~same_sector;

  always_comb begin
    host_pick = host_primary;
    dev_pick  = dev_primary;
    if (clash & dev_wins) begin
      host_pick = host_other[dev_bank_of(dev_primary[0])];
    end
    if (clash & ~dev_wins) begin
      dev_pick = dev_other[host_bank_of(host_primary[1:0])];
    end
  end

  assign host_go           = host_pick[2];
  assign dev_go            = dev_pick[1];
  assign host_pick_release = host_pick[1];
  assign host_both         = host_release_valid & (host_first_valid | host_second_valid);
  assign host_new          = host_pick[1] ? host_release_pass : (host_pick[0] ? host_first_pass : host_second_pass);
  assign dev_new           = dev_pick[0] ? dev_first_pass : dev_second_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      dev_turn     <= 1'b0;
      release_turn <= 1'b0;
    end else begin
      if (clash) begin
        dev_turn <= ~dev_turn;
      end
      if (host_go & host_both) begin
        release_turn <= ~host_pick_release;
      end
    end
  end

  // Pops, credits and entries
  assign host_pop_release = host_go & host_pick_release;
  assign host_pop_first   = host_go & ~host_pick_release & host_pick[0];
  assign host_pop_second  = host_go & ~host_pick_release & ~host_pick[0];
  assign dev_pop_first    = dev_go & dev_pick[0];
  assign dev_pop_second   = dev_go & ~dev_pick[0];

  assign host_alloc      = host_go & ~host_pick_release & host_entry_valid;
  assign host_alloc_pass = host_new;
  assign dev_alloc       = dev_go;
  assign dev_alloc_pass  = dev_new;

  assign host_take = host_go | host_replay_grant;
  assign dev_take  = dev_go | dev_replay_grant;

  // Bank issue
  always_comb begin
    issue_valid = 4'b0000;
    issue       = '0;
    for (int k = 0; k < 4; k++) begin
      if (host_replay_grant & (host_replay_bank == 2'(k))) begin
        issue_valid[k] = 1'b1;
        issue[k]       = host_replay;
      end else if (dev_replay_grant & (dev_replay_bank == 2'(k))) begin
        issue_valid[k] = 1'b1;
        issue[k]       = dev_replay;
      end else if (seq_pass_grant & (seq_bank == 2'(k))) begin
        issue_valid[k] = 1'b1;
        issue[k]       = seq_pass;
      end else if (host_go & (bank_of(host_new.addr) == 2'(k))) begin
        issue_valid[k] = 1'b1;
        issue[k]       = host_new;
      end else if (dev_go & (bank_of(dev_new.addr) == 2'(k))) begin
        issue_valid[k] = 1'b1;
        issue[k]       = dev_new;
      end
    end
  end

  // Mirror reads
  assign mirror_read[0]   = host_replay_grant | host_go;
  assign mirror_read[1]   = dev_replay_grant | dev_go;
  assign mirror_sector[0] = host_replay_grant ? sector_of(host_replay.addr) : sector_of(host_new.addr);
  assign mirror_sector[1] = dev_replay_grant ? sector_of(dev_replay.addr) : sector_of(dev_new.addr);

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

  // One pass a bank, never into a bank that must drain
  for (genvar k = 0; k < 4; k++) begin : g_check
    logic [4:0] claims;

    assign claims = {host_replay_grant & (host_replay_bank == 2'(k)), dev_replay_grant & (dev_replay_bank == 2'(k)),
                     seq_pass_grant & (seq_bank == 2'(k)), host_go & (bank_of(host_new.addr) == 2'(k)),
                     dev_go & (bank_of(dev_new.addr) == 2'(k))};

    one_pass_per_bank: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) (claims & (claims - 5'd1)) == 5'd0);
    no_pass_when_blocked: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) !(issue_valid[k] & bank_blocked[k]));
  end

  // One read a mirror, none while the mirrors are written
  one_read_per_mirror: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen)
    !(seq_read_grant & mirror_read[0]) & !(mirror_claim & (|mirror_read)));

  credits_in_range: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) (host_credits <= 4'd8) & (dev_credits <= 4'd8));

endmodule
