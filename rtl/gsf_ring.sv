// Configuration ring and registers

module gsf_ring (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_ring,
  input  logic        ring_reset_core,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  input  logic        init_done,
  input  logic        ue_event,
  input  logic        ue_second,
  input  logic [1:0]  ue_bank,
  input  logic [7:0]  ue_set,
  input  logic [1:0]  ue_way,
  input  logic        ue_region,
  input  logic        drop_event,
  input  logic        recall_event,
  input  logic        merge_event,
  input  logic        split_event,
  input  logic        retry_event,
  output logic [3:0]  host_enable,
  output logic        merge_enable,
  output logic        inject_parity,
  output logic        inject_region_parity,
  output logic [1:0]  epoch
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        reset_seen;
  logic [7:0]  core_resets;

  gsf_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .reset_seen      (reset_seen),
    .core_resets     (core_resets)
  );

  gsf_regfile u_regfile (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .reset_seen      (reset_seen),
    .core_resets     (core_resets),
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
    .inject_region_parity (inject_region_parity)
  );

  // The count changes only while the core is held in reset, so the core can
  // take the epoch without a synchronizer.
  assign epoch = core_resets[1:0];

endmodule
