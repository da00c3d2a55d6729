// Core register file

module gsf_regfile (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  input  logic        reset_seen,
  input  logic [7:0]  core_resets,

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
  output logic        inject_region_parity
);

  localparam logic [31:0] ID_VALUE = 32'h4753_4601;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  logic        request_sync;
  logic        start;
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic [1:0]  status;
  logic        write_control;
  logic [31:0] ue_count;
  logic [12:0] ue_log;
  logic        ue_log_valid;
  logic [31:0] drop_count;
  logic [31:0] recall_count;
  logic [31:0] merge_count;
  logic [31:0] split_count;
  logic [31:0] retry_count;

  // Synchronize the request
  gsf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Start each request once, never while either reset holds the core side.
  // No reset clears the acknowledge, because a request still high would then
  // start again and rewrite the response that the ring node may be taking.
  // The acknowledge falls after the request, which either reset brings down.
  assign start = request_sync && !acknowledge && !core_reset && !ring_reset_core;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || start);
  end

  // Decode the address
  always_comb begin
    read_value = 32'd0;
    known = 1'b1;
    writable = 1'b0;
    case (request_address)
      8'h00: read_value = ID_VALUE;
      8'h01: begin
        read_value = {27'd0, merge_enable, host_enable};
        writable = 1'b1;
      end
      8'h02: read_value = {28'd0, core_resets[1:0], reset_seen, init_done};
      8'h03: read_value = ue_count;
      8'h04: read_value = {ue_log_valid, 18'd0, ue_log};
      8'h05: read_value = drop_count;
      8'h06: read_value = recall_count;
      8'h07: read_value = merge_count;
      8'h08: read_value = split_count;
      8'h09: read_value = retry_count;
      8'h0A: read_value = {24'd0, core_resets};
      default: known = 1'b0;
    endcase
  end

  always_comb begin
    if (!init_done)
      status = STATUS_CORE_ERROR;
    else if (!known || (request_write && !writable))
      status = STATUS_BAD_ADDRESS;
    else
      status = STATUS_OK;
  end

  // Answer with the read data, or with the request data for a write or an error
  always_ff @(posedge clk) begin
    if (start) begin
      response_status <= status;
      response_data <= (status == STATUS_OK && !request_write) ? read_value : request_data;
    end
  end

  // Control register
  assign write_control = start && request_write && status == STATUS_OK;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_enable <= 4'hF;
      merge_enable <= 1'b1;
      inject_parity <= 1'b0;
      inject_region_parity <= 1'b0;
    end else begin
      if (write_control) begin
        host_enable <= request_data[3:0];
        merge_enable <= request_data[4];
      end
      inject_parity <= write_control && request_data[5];
      inject_region_parity <= write_control && request_data[6];
    end
  end

  // Keep the first uncorrectable error, with no bank or way for a region entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ue_log_valid <= 1'b0;
      ue_log <= 13'd0;
    end else if (ue_event && !ue_log_valid) begin
      ue_log_valid <= 1'b1;
      ue_log <= {ue_region, ue_region ? 4'd0 : {ue_way, ue_bank}, ue_set};
    end
  end

  // Add both errors of a cycle, stopping at the top
  logic [32:0] ue_sum;

  assign ue_sum = {1'b0, ue_count} + 33'(ue_event) + 33'(ue_second);

  // Event counters, the error counters saturating
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ue_count <= 32'd0;
      drop_count <= 32'd0;
      recall_count <= 32'd0;
      merge_count <= 32'd0;
      split_count <= 32'd0;
      retry_count <= 32'd0;
    end else begin
      ue_count <= ue_sum[32] ? 32'hFFFF_FFFF : ue_sum[31:0];
      drop_count <= drop_count + 32'(drop_event && !(&drop_count));
      recall_count <= recall_count + 32'(recall_event);
      merge_count <= merge_count + 32'(merge_event);
      split_count <= split_count + 32'(split_event);
      retry_count <= retry_count + 32'(retry_event);
    end
  end

endmodule
