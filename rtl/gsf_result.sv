// Result queues and output registers

module gsf_result (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       bank_res0_valid,
  input  logic [3:0][95:0] bank_res0,
  input  logic [3:0]       bank_res1_valid,
  input  logic [3:0][95:0] bank_res1,

  output logic             res0_valid,
  input  logic             res0_ready,
  output logic [95:0]      res0_data,
  output logic             res1_valid,
  input  logic             res1_ready,
  output logic [95:0]      res1_data,

  output logic [1:0]       transfer
);

  logic [1:0]            insert;
  logic [1:0][95:0]      incoming;
  logic [1:0]            out_valid;
  logic [1:0][95:0]      out_data;
  logic [1:0]            ready;
  logic [1:0][7:0]       slot_valid;
  logic [95:0]           slot_data [2][8];
  logic [7:0]            slot_wait [2][8];
  logic [1:0][2:0]       head;
  logic [1:0][2:0]       tail;
  logic [1:0][3:0]       count;

  // One result a port each cycle
  always_comb begin
    insert   = {|bank_res1_valid, |bank_res0_valid};
    incoming = '0;
    for (int k = 0; k < 4; k++) begin
      incoming[0] = incoming[0] | ({96{bank_res0_valid[k]}} & bank_res0[k]);
      incoming[1] = incoming[1] | ({96{bank_res1_valid[k]}} & bank_res1[k]);
    end
  end

  assign ready      = {res1_ready, res0_ready};
  assign transfer   = out_valid & ready & ~{2{reset}};
  assign res0_valid = out_valid[0] & ~reset;
  assign res0_data  = out_data[0];
  assign res1_valid = out_valid[1] & ~reset;
  assign res1_data  = out_data[1];

  // Queue, head copy in the output register
  for (genvar p = 0; p < 2; p++) begin : g_port

    localparam int Q = 1 - p;

    logic [2:0]  next_head;
    logic        head_free;
    logic        next_free;
    logic [7:0]  older;
    logic        bypass;

    assign next_head = head[p] + 3'd1;
    assign head_free = (count[p] != 4'd0) & (slot_wait[p][head[p]] == 8'd0);
    assign next_free = (count[p] > 4'd1) & (slot_wait[p][next_head] == 8'd0);

    // an older result for the same sector on the other port goes first
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        older[j] = slot_valid[Q][j] & (slot_data[Q][j][49:23] == incoming[p][49:23]) & ~(transfer[Q] & (head[Q] == 3'(j)));
      end
    end

    // A result that finds its queue empty goes straight to the output register
    assign bypass = insert[p] & (older == 8'd0) & ((count[p] == 4'd0) | ((count[p] == 4'd1) & transfer[p]));

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[p]  <= 1'b0;
        head[p]       <= 3'd0;
        tail[p]       <= 3'd0;
        count[p]      <= 4'd0;
        slot_valid[p] <= 8'd0;
      end else begin
        if (transfer[p]) begin
          out_valid[p] <= next_free | bypass;
        end else begin
          out_valid[p] <= out_valid[p] | head_free | bypass;
        end
        if (transfer[p]) begin
          head[p]                <= next_head;
          slot_valid[p][head[p]] <= 1'b0;
        end
        if (insert[p]) begin
          tail[p]                <= tail[p] + 3'd1;
          slot_valid[p][tail[p]] <= 1'b1;
        end
        count[p] <= count[p] + 4'(insert[p]) - 4'(transfer[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (bypass) begin
        out_data[p] <= incoming[p];
      end else if (transfer[p]) begin
        out_data[p] <= slot_data[p][next_head];
      end else if (~out_valid[p]) begin
        out_data[p] <= slot_data[p][head[p]];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        if (transfer[Q]) begin
          slot_wait[p][i][head[Q]] <= 1'b0;
        end
        if (insert[p] & (tail[p] == 3'(i))) begin
          slot_data[p][i] <= incoming[p];
          slot_wait[p][i] <= older;
        end
      end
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

  // Credits keep the queues from overflowing
  for (genvar p = 0; p < 2; p++) begin : g_check
    no_queue_overflow: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) !(insert[p] & (count[p] == 4'd8)));
    logic [3:0] offered;

    assign offered = (p == 0) ? bank_res0_valid : bank_res1_valid;

    one_result_per_cycle: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) (offered & (offered - 4'd1)) == 4'd0);
  end

endmodule
