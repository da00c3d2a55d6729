// Snoop filter slice top

module guwahati_sf
  import gsf_pkg::*;
#(
  parameter int RQ_DEPTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        hreq_valid,
  output logic        hreq_ready,
  input  logic [87:0] hreq_data,

  input  logic        dreq_valid,
  output logic        dreq_ready,
  input  logic [71:0] dreq_data,

  input  logic        birsp_valid,
  output logic        birsp_ready,
  input  logic [23:0] birsp_data,

  output logic        bisnp_valid,
  input  logic        bisnp_ready,
  output logic [71:0] bisnp_data,

  output logic        res0_valid,
  input  logic        res0_ready,
  output logic [95:0] res0_data,

  output logic        res1_valid,
  input  logic        res1_ready,
  output logic [95:0] res1_data,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        ring_scan_in,
  output logic        ring_scan_out
);

  // Resets
  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;

  gsf_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core)
  );

  // Scan chains are stitched after placement
  logic unused_scan;

  assign scan_out      = 16'h0000;
  assign ring_scan_out = 1'b0;
  assign unused_scan   = ^{scan_en, scan_in, ring_scan_in};

  // Memory clear after reset
  logic       init_busy;
  logic       init_done;
  logic [7:0] init_row;

  gsf_init u_init (
    .clk   (clk),
    .reset (core_reset),
    .busy  (init_busy),
    .row   (init_row),
    .done  (init_done)
  );

  // Register ring
  logic [3:0] host_enable;
  logic       merge_enable;
  logic       inject_parity;
  logic       inject_region_parity;
  logic [1:0] epoch;
  logic       ue_event;
  logic       ue_second;
  logic [1:0] ue_bank;
  logic [7:0] ue_set;
  logic [1:0] ue_way;
  logic       ue_region;
  logic       drop_event;
  logic       recall_event;
  logic       merge_event;
  logic       split_event;
  logic       retry_event;

  gsf_ring u_ring (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .init_done       (init_done),
    .ue_event        (ue_event),
    .ue_second       (ue_second),
    .ue_bank         (ue_bank),
    .ue_set          (ue_set),
    .ue_way          (ue_way),
    .ue_region       (ue_region),
    .drop_event      (drop_event),
    .recall_event    (recall_event),
    .merge_event     (merge_event),
    .split_event     (split_event),
    .retry_event     (retry_event),
    .host_enable     (host_enable),
    .merge_enable    (merge_enable),
    .inject_parity   (inject_parity),
    .inject_region_parity (inject_region_parity),
    .epoch           (epoch)
  );

  // Request ports
  logic        host_first_valid;
  logic [87:0] host_first;
  logic        host_second_valid;
  logic [87:0] host_second;
  logic        host_release_valid;
  logic [87:0] host_release;
  logic        host_pop_first;
  logic        host_pop_second;
  logic        host_pop_release;

  gsf_port_in #(
    .WIDTH         (88),
    .DEPTH         (8),
    .RELEASE_DEPTH (4)
  ) u_host_in (
    .clk           (clk),
    .reset         (core_reset),
    .open          (init_done),
    .in_valid      (hreq_valid),
    .in_ready      (hreq_ready),
    .in_data       (hreq_data),
    .first_valid   (host_first_valid),
    .first_data    (host_first),
    .second_valid  (host_second_valid),
    .second_data   (host_second),
    .release_valid (host_release_valid),
    .release_data  (host_release),
    .pop_first     (host_pop_first),
    .pop_second    (host_pop_second),
    .pop_release   (host_pop_release)
  );

  logic        dev_first_valid;
  logic [71:0] dev_first;
  logic        dev_second_valid;
  logic [71:0] dev_second;
  logic        dev_pop_first;
  logic        dev_pop_second;
  logic        unused_dev_release_valid;
  logic [71:0] unused_dev_release;

  gsf_port_in #(
    .WIDTH         (72),
    .DEPTH         (4),
    .RELEASE_DEPTH (0)
  ) u_dev_in (
    .clk           (clk),
    .reset         (core_reset),
    .open          (init_done),
    .in_valid      (dreq_valid),
    .in_ready      (dreq_ready),
    .in_data       (dreq_data),
    .first_valid   (dev_first_valid),
    .first_data    (dev_first),
    .second_valid  (dev_second_valid),
    .second_data   (dev_second),
    .release_valid (unused_dev_release_valid),
    .release_data  (unused_dev_release),
    .pop_first     (dev_pop_first),
    .pop_second    (dev_pop_second),
    .pop_release   (1'b0)
  );

  logic        response_valid;
  logic [23:0] response;
  logic        unused_response_second_valid;
  logic [23:0] unused_response_second;
  logic        unused_response_release_valid;
  logic [23:0] unused_response_release;

  gsf_port_in #(
    .WIDTH         (24),
    .DEPTH         (0),
    .RELEASE_DEPTH (0)
  ) u_birsp_in (
    .clk           (clk),
    .reset         (core_reset),
    .open          (init_done),
    .in_valid      (birsp_valid),
    .in_ready      (birsp_ready),
    .in_data       (birsp_data),
    .first_valid   (response_valid),
    .first_data    (response),
    .second_valid  (unused_response_second_valid),
    .second_data   (unused_response_second),
    .release_valid (unused_response_release_valid),
    .release_data  (unused_response_release),
    .pop_first     (1'b1),
    .pop_second    (1'b0),
    .pop_release   (1'b0)
  );

  // Intake
  logic                     host_replay_valid;
  pass_t                    host_replay;
  logic [1:0]               replay_bank;
  logic                     host_replay_grant;
  logic                     dev_replay_valid;
  pass_t                    dev_replay;
  logic                     dev_replay_grant;
  logic                     seq_pass_valid;
  pass_t                    seq_pass;
  logic                     seq_pass_grant;
  logic                     seq_read;
  logic                     seq_read_grant;
  logic                     mirror_claim;
  logic [3:0]               bank_blocked;
  logic                     host_entry_valid;
  logic [ENTRY_W-1:0]       host_entry;
  logic                     dev_entry_valid;
  logic [ENTRY_W-1:0]       dev_entry;
  logic                     host_alloc;
  logic                     dev_alloc;
  pass_t                    host_alloc_pass;
  pass_t                    dev_alloc_pass;
  logic [1:0]               result_transfer;
  logic [3:0][1:0]          credit_return;
  logic [3:0]               issue_valid;
  pass_t [3:0]              issue;
  logic [1:0]               mirror_read;
  logic [1:0][26:0]         mirror_sector;

  gsf_intake u_intake (
    .clk                (clk),
    .reset              (core_reset),
    .host_first_valid   (host_first_valid),
    .host_first         (host_first),
    .host_second_valid  (host_second_valid),
    .host_second        (host_second),
    .host_release_valid (host_release_valid),
    .host_release       (host_release),
    .host_pop_first     (host_pop_first),
    .host_pop_second    (host_pop_second),
    .host_pop_release   (host_pop_release),
    .dev_first_valid    (dev_first_valid),
    .dev_first          (dev_first),
    .dev_second_valid   (dev_second_valid),
    .dev_second         (dev_second),
    .dev_pop_first      (dev_pop_first),
    .dev_pop_second     (dev_pop_second),
    .host_replay_valid  (host_replay_valid),
    .host_replay        (host_replay),
    .replay_bank        (replay_bank),
    .host_replay_grant  (host_replay_grant),
    .dev_replay_valid   (dev_replay_valid),
    .dev_replay         (dev_replay),
    .dev_replay_grant   (dev_replay_grant),
    .seq_pass_valid     (seq_pass_valid),
    .seq_pass           (seq_pass),
    .seq_pass_grant     (seq_pass_grant),
    .seq_read           (seq_read),
    .seq_read_grant     (seq_read_grant),
    .mirror_claim       (mirror_claim),
    .bank_blocked       (bank_blocked),
    .host_entry_valid   (host_entry_valid),
    .host_entry         (host_entry),
    .dev_entry_valid    (dev_entry_valid),
    .dev_entry          (dev_entry),
    .host_alloc         (host_alloc),
    .host_alloc_pass    (host_alloc_pass),
    .dev_alloc          (dev_alloc),
    .dev_alloc_pass     (dev_alloc_pass),
    .result_transfer    (result_transfer),
    .credit_return      (credit_return),
    .issue_valid        (issue_valid),
    .issue              (issue),
    .mirror_read        (mirror_read),
    .mirror_sector      (mirror_sector)
  );

  // Tracker
  hold_t [RQ_DEPTH-1:0] holds;
  logic [3:0]           lookup_valid;
  pass_t [3:0]          lookup;
  hold_t [3:0]          update_hold;
  verdict_t [3:0]       verdict;
  logic [3:0][4:0]      ahead_generation;
  logic [3:0]           victim_check;
  logic [3:0][26:0]     victim_sector;
  logic [3:0]           victim_held;
  logic [3:0][ENTRY_W-1:0] victim_blocker;
  logic [3:0][4:0]      victim_generation;
  logic                 lock_valid;
  logic [7:0]           lock_index;
  logic [3:0]           bank_write;
  logic [3:0]           inject_now;
  logic [3:0]           bank_ue;
  logic [3:0][1:0]      bank_ue_way;
  logic [3:0][7:0]      bank_ue_set;
  logic [3:0]           bank_ue_region;
  logic [3:0]           bank_retry;

  gsf_tracker #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_tracker (
    .clk            (clk),
    .reset          (core_reset),
    .holds          (holds),
    .lookup_valid   (lookup_valid),
    .lookup         (lookup),
    .update_hold    (update_hold),
    .lock_valid     (lock_valid),
    .lock_index     (lock_index),
    .verdict        (verdict),
    .ahead_generation (ahead_generation),
    .victim_check   (victim_check),
    .victim_sector  (victim_sector),
    .victim_held    (victim_held),
    .victim_blocker (victim_blocker),
    .victim_generation (victim_generation),
    .inject_parity  (inject_parity),
    .bank_write     (bank_write),
    .inject_now     (inject_now),
    .bank_ue        (bank_ue),
    .bank_ue_way    (bank_ue_way),
    .bank_ue_set    (bank_ue_set),
    .bank_ue_region (bank_ue_region),
    .bank_retry     (bank_retry),
    .ue_event       (ue_event),
    .ue_second      (ue_second),
    .ue_bank        (ue_bank),
    .ue_set         (ue_set),
    .ue_way         (ue_way),
    .ue_region      (ue_region),
    .retry_event    (retry_event)
  );

  // Region summary
  logic [3:0]      bank_res0_valid;
  logic [3:0][95:0] bank_res0;
  logic [3:0]      bank_res1_valid;
  logic [3:0][95:0] bank_res1;
  region_t [1:0]   region_result;
  logic [3:0]      stream_valid;
  logic [3:0][26:0] stream_sector;
  logic [3:0]      stream_complete;
  logic [3:0][1:0] stream_host;
  logic [3:0]      stream_state_e;
  logic [3:0]      split_request;
  logic [3:0][26:0] split_sector;
  logic [3:0]      internal_done;
  logic [3:0]      taken;
  logic            entry0_free;
  logic            seq_busy;

  gsf_region u_region (
    .clk             (clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .merge_enable    (merge_enable),
    .inject_region_parity (inject_region_parity),
    .mirror_read     (mirror_read),
    .mirror_sector   (mirror_sector),
    .region_result   (region_result),
    .stream_valid    (stream_valid),
    .stream_sector   (stream_sector),
    .stream_complete (stream_complete),
    .stream_host     (stream_host),
    .stream_state_e  (stream_state_e),
    .split_request   (split_request),
    .split_sector    (split_sector),
    .internal_done   (internal_done),
    .taken           (taken),
    .entry0_free     (entry0_free),
    .served          ({bank_res1_valid, bank_res0_valid}),
    .seq_pass_valid  (seq_pass_valid),
    .seq_pass        (seq_pass),
    .seq_pass_grant  (seq_pass_grant),
    .seq_read        (seq_read),
    .seq_read_grant  (seq_read_grant),
    .mirror_claim    (mirror_claim),
    .seq_busy        (seq_busy),
    .lock_valid      (lock_valid),
    .lock_index      (lock_index),
    .merge_event     (merge_event),
    .split_event     (split_event)
  );

  // Bank pipelines
  action_t [3:0]   action;

  gsf_bank #(.BANK(0)) u_bank0 (
    .clk             (clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .host_enable     (host_enable),
    .issue_valid     (issue_valid[0]),
    .issue           (issue[0]),
    .blocked         (bank_blocked[0]),
    .region_result   (region_result),
    .lookup_valid    (lookup_valid[0]),
    .lookup          (lookup[0]),
    .verdict         (verdict[0]),
    .ahead_generation (ahead_generation[0]),
    .victim_check    (victim_check[0]),
    .victim_sector   (victim_sector[0]),
    .victim_held     (victim_held[0]),
    .victim_blocker  (victim_blocker[0]),
    .victim_generation (victim_generation[0]),
    .update_hold     (update_hold[0]),
    .inject          (inject_now[0]),
    .write           (bank_write[0]),
    .action          (action[0]),
    .res0_valid      (bank_res0_valid[0]),
    .res0            (bank_res0[0]),
    .res1_valid      (bank_res1_valid[0]),
    .res1            (bank_res1[0]),
    .no_result       (credit_return[0]),
    .stream_valid    (stream_valid[0]),
    .stream_sector   (stream_sector[0]),
    .stream_complete (stream_complete[0]),
    .stream_host     (stream_host[0]),
    .stream_state_e  (stream_state_e[0]),
    .split_request   (split_request[0]),
    .split_sector    (split_sector[0]),
    .internal_done   (internal_done[0]),
    .taken           (taken[0]),
    .ue              (bank_ue[0]),
    .ue_way          (bank_ue_way[0]),
    .ue_set          (bank_ue_set[0]),
    .ue_region       (bank_ue_region[0]),
    .retry           (bank_retry[0])
  );

  gsf_bank #(.BANK(1)) u_bank1 (
    .clk             (clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .host_enable     (host_enable),
    .issue_valid     (issue_valid[1]),
    .issue           (issue[1]),
    .blocked         (bank_blocked[1]),
    .region_result   (region_result),
    .lookup_valid    (lookup_valid[1]),
    .lookup          (lookup[1]),
    .verdict         (verdict[1]),
    .ahead_generation (ahead_generation[1]),
    .victim_check    (victim_check[1]),
    .victim_sector   (victim_sector[1]),
    .victim_held     (victim_held[1]),
    .victim_blocker  (victim_blocker[1]),
    .victim_generation (victim_generation[1]),
    .update_hold     (update_hold[1]),
    .inject          (inject_now[1]),
    .write           (bank_write[1]),
    .action          (action[1]),
    .res0_valid      (bank_res0_valid[1]),
    .res0            (bank_res0[1]),
    .res1_valid      (bank_res1_valid[1]),
    .res1            (bank_res1[1]),
    .no_result       (credit_return[1]),
    .stream_valid    (stream_valid[1]),
    .stream_sector   (stream_sector[1]),
    .stream_complete (stream_complete[1]),
    .stream_host     (stream_host[1]),
    .stream_state_e  (stream_state_e[1]),
    .split_request   (split_request[1]),
    .split_sector    (split_sector[1]),
    .internal_done   (internal_done[1]),
    .taken           (taken[1]),
    .ue              (bank_ue[1]),
    .ue_way          (bank_ue_way[1]),
    .ue_set          (bank_ue_set[1]),
    .ue_region       (bank_ue_region[1]),
    .retry           (bank_retry[1])
  );

  gsf_bank #(.BANK(2)) u_bank2 (
    .clk             (clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .host_enable     (host_enable),
    .issue_valid     (issue_valid[2]),
    .issue           (issue[2]),
    .blocked         (bank_blocked[2]),
    .region_result   (region_result),
    .lookup_valid    (lookup_valid[2]),
    .lookup          (lookup[2]),
    .verdict         (verdict[2]),
    .ahead_generation (ahead_generation[2]),
    .victim_check    (victim_check[2]),
    .victim_sector   (victim_sector[2]),
    .victim_held     (victim_held[2]),
    .victim_blocker  (victim_blocker[2]),
    .victim_generation (victim_generation[2]),
    .update_hold     (update_hold[2]),
    .inject          (inject_now[2]),
    .write           (bank_write[2]),
    .action          (action[2]),
    .res0_valid      (bank_res0_valid[2]),
    .res0            (bank_res0[2]),
    .res1_valid      (bank_res1_valid[2]),
    .res1            (bank_res1[2]),
    .no_result       (credit_return[2]),
    .stream_valid    (stream_valid[2]),
    .stream_sector   (stream_sector[2]),
    .stream_complete (stream_complete[2]),
    .stream_host     (stream_host[2]),
    .stream_state_e  (stream_state_e[2]),
    .split_request   (split_request[2]),
    .split_sector    (split_sector[2]),
    .internal_done   (internal_done[2]),
    .taken           (taken[2]),
    .ue              (bank_ue[2]),
    .ue_way          (bank_ue_way[2]),
    .ue_set          (bank_ue_set[2]),
    .ue_region       (bank_ue_region[2]),
    .retry           (bank_retry[2])
  );

  gsf_bank #(.BANK(3)) u_bank3 (
    .clk             (clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .host_enable     (host_enable),
    .issue_valid     (issue_valid[3]),
    .issue           (issue[3]),
    .blocked         (bank_blocked[3]),
    .region_result   (region_result),
    .lookup_valid    (lookup_valid[3]),
    .lookup          (lookup[3]),
    .verdict         (verdict[3]),
    .ahead_generation (ahead_generation[3]),
    .victim_check    (victim_check[3]),
    .victim_sector   (victim_sector[3]),
    .victim_held     (victim_held[3]),
    .victim_blocker  (victim_blocker[3]),
    .victim_generation (victim_generation[3]),
    .update_hold     (update_hold[3]),
    .inject          (inject_now[3]),
    .write           (bank_write[3]),
    .action          (action[3]),
    .res0_valid      (bank_res0_valid[3]),
    .res0            (bank_res0[3]),
    .res1_valid      (bank_res1_valid[3]),
    .res1            (bank_res1[3]),
    .no_result       (credit_return[3]),
    .stream_valid    (stream_valid[3]),
    .stream_sector   (stream_sector[3]),
    .stream_complete (stream_complete[3]),
    .stream_host     (stream_host[3]),
    .stream_state_e  (stream_state_e[3]),
    .split_request   (split_request[3]),
    .split_sector    (split_sector[3]),
    .internal_done   (internal_done[3]),
    .taken           (taken[3]),
    .ue              (bank_ue[3]),
    .ue_way          (bank_ue_way[3]),
    .ue_set          (bank_ue_set[3]),
    .ue_region       (bank_ue_region[3]),
    .retry           (bank_retry[3])
  );

  // Recall queue
  gsf_recall #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_recall (
    .clk               (clk),
    .reset             (core_reset),
    .epoch             (epoch),
    .host_entry_valid  (host_entry_valid),
    .host_entry        (host_entry),
    .dev_entry_valid   (dev_entry_valid),
    .dev_entry         (dev_entry),
    .host_alloc        (host_alloc),
    .host_alloc_pass   (host_alloc_pass),
    .dev_alloc         (dev_alloc),
    .dev_alloc_pass    (dev_alloc_pass),
    .action            (action),
    .seq_busy          (seq_busy),
    .host_replay_valid (host_replay_valid),
    .host_replay       (host_replay),
    .replay_bank       (replay_bank),
    .host_replay_grant (host_replay_grant),
    .dev_replay_valid  (dev_replay_valid),
    .dev_replay        (dev_replay),
    .dev_replay_grant  (dev_replay_grant),
    .holds             (holds),
    .entry0_free       (entry0_free),
    .response_valid    (response_valid),
    .response          (response),
    .bisnp_valid       (bisnp_valid),
    .bisnp_ready       (bisnp_ready),
    .bisnp_data        (bisnp_data),
    .drop_event        (drop_event),
    .recall_event      (recall_event)
  );

  // Result ports
  gsf_result u_result (
    .clk             (clk),
    .reset           (core_reset),
    .bank_res0_valid (bank_res0_valid),
    .bank_res0       (bank_res0),
    .bank_res1_valid (bank_res1_valid),
    .bank_res1       (bank_res1),
    .res0_valid      (res0_valid),
    .res0_ready      (res0_ready),
    .res0_data       (res0_data),
    .res1_valid      (res1_valid),
    .res1_ready      (res1_ready),
    .res1_data       (res1_data),
    .transfer        (result_transfer)
  );

endmodule
