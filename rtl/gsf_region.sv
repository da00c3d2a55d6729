// Region summary, stream detector and merge and split sequencer

module gsf_region
  import gsf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             init_busy,
  input  logic [7:0]       init_row,
  input  logic             merge_enable,
  input  logic             inject_region_parity,

  input  logic [1:0]       mirror_read,
  input  logic [1:0][26:0] mirror_sector,
  output region_t [1:0]    region_result,

  input  logic [3:0]       stream_valid,
  input  logic [3:0][26:0] stream_sector,
  input  logic [3:0]       stream_complete,
  input  logic [3:0][1:0]  stream_host,
  input  logic [3:0]       stream_state_e,
  input  logic [3:0]       split_request,
  input  logic [3:0][26:0] split_sector,
  input  logic [3:0]       internal_done,
  input  logic [3:0]       taken,
  input  logic             entry0_free,
  input  logic [7:0]       served,

  output logic             seq_pass_valid,
  output pass_t            seq_pass,
  input  logic             seq_pass_grant,
  output logic             seq_read,
  input  logic             seq_read_grant,
  output logic             mirror_claim,
  output logic             seq_busy,
  output logic             lock_valid,
  output logic [7:0]       lock_index,
  output logic             merge_event,
  output logic             split_event
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    LAUNCH,
    CHECK,
    TAKE,
    FILL,
    DRAIN,
    WRITE,
    HOLD
  } seq_state_e;

  seq_state_e  state;
  logic        merging;
  logic [26:0] target;
  logic [1:0]  owner;
  logic        state_e;
  logic [15:0] bitmap;
  logic [3:0]  next_sector;
  logic [4:0]  pending;
  logic        filled;

  // Mirror reads are launched a cycle after the intake grants them
  logic [1:0]       read_ce;
  logic [1:0][26:0] read_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ce <= 2'b00;
    end else begin
      read_ce <= {mirror_read[1], mirror_read[0] | seq_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_request[0] <= seq_read_grant ? target : mirror_sector[0];
    read_request[1] <= mirror_sector[1];
  end

  // Mirror ports
  logic        mirror_write;
  logic [63:0] write_word;
  logic [1:0][7:0] read_addr;
  logic [1:0][63:0] rdata;
  logic [63:0] mirror_wdata;
  logic [7:0]  write_addr;

  // Arm the parity injection until the next entry write
  logic inject_region_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_region_pending <= 1'b0;
    end else begin
      inject_region_pending <= inject_region_parity | (inject_region_pending & ~mirror_write);
    end
  end

  // An emptied entry is written as zero, and an armed error inverts its parity
  always_comb begin
    write_word = '0;
    if (bitmap != 16'd0) begin
      write_word[34:0]  = {state_e, owner, bitmap, target[26:12], 1'b1};
      write_word[36:35] = region_parity(write_word[34:0]);
    end
    write_word[36:35] = write_word[36:35] ^ {2{inject_region_pending}};
  end

  assign read_addr[0] = read_request[0][11:4];
  assign read_addr[1] = read_request[1][11:4];
  assign mirror_wdata = init_busy ? 64'd0 : write_word;
  assign write_addr   = init_busy ? init_row : target[11:4];

  gsf_sram u_mirror0 (
    .clk   (clk),
    .ce    (init_busy | mirror_write | read_ce[0]),
    .we    (init_busy | mirror_write),
    .addr  ((init_busy | mirror_write) ? write_addr : read_addr[0]),
    .wdata (mirror_wdata),
    .rdata (rdata[0])
  );

  gsf_sram u_mirror1 (
    .clk   (clk),
    .ce    (init_busy | mirror_write | read_ce[1]),
    .we    (init_busy | mirror_write),
    .addr  ((init_busy | mirror_write) ? write_addr : read_addr[1]),
    .wdata (mirror_wdata),
    .rdata (rdata[1])
  );

  // Region compare in the read stage
  logic [1:0][26:0] read_sector;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_ce[m]) begin
        read_sector[m] <= read_request[m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      region_result[m].error   = region_parity(rdata[m][34:0]) != rdata[m][36:35];
      region_result[m].covered = rdata[m][0] & (rdata[m][15:1] == read_sector[m][26:12]) & rdata[m][16 + read_sector[m][3:0]];
      region_result[m].owner   = rdata[m][33:32];
      region_result[m].state_e = rdata[m][34];
      region_result[m].index   = read_sector[m][11:4];
    end
  end

  // Stream detector
  logic        candidate_valid;
  logic [22:0] candidate_region;
  logic [1:0]  candidate_host;
  logic        candidate_state_e;
  logic [15:0] candidate_bits;
  logic        merge_start;
  logic        split_start;
  logic [1:0]  split_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      logic        valid;
      logic [22:0] region;
      logic [1:0]  host;
      logic        state_x;
      logic [15:0] bits;
      valid   = candidate_valid & ~merge_start;
      region  = candidate_region;
      host    = candidate_host;
      state_x = candidate_state_e;
      bits    = candidate_bits;
      for (int k = 0; k < 4; k++) begin
        if (stream_valid[k]) begin
          if (stream_complete[k]) begin
            if (valid & (region == stream_sector[k][26:4]) & (host == stream_host[k]) & (state_x == stream_state_e[k])) begin
              bits[stream_sector[k][3:0]] = 1'b1;
            end else begin
              valid   = 1'b1;
              region  = stream_sector[k][26:4];
              host    = stream_host[k];
              state_x = stream_state_e[k];
              bits    = 16'd1 << stream_sector[k][3:0];
            end
          end else if (region == stream_sector[k][26:4]) begin
            bits[stream_sector[k][3:0]] = 1'b0;
          end
        end
      end
      candidate_valid   <= valid;
      candidate_region  <= region;
      candidate_host    <= host;
      candidate_state_e <= state_x;
      candidate_bits    <= bits;
    end
  end

  // Start one merge or split at a time
  always_comb begin
    split_bank = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (split_request[k]) begin
        split_bank = 2'(k);
      end
    end
  end

  assign split_start = (state == IDLE) & (|split_request);
  // Consider a merge only after a request has been served, as a full candidate
  // may have waited while merging was disabled
  logic served_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      served_last <= 1'b0;
    end else begin
      served_last <= |served;
    end
  end

  assign merge_start = (state == IDLE) & ~(|split_request) & candidate_valid & (&candidate_bits) & merge_enable & served_last;

  assign seq_busy     = state != IDLE;
  assign lock_valid   = state != IDLE;
  assign lock_index   = target[11:4];
  assign seq_read     = state == READ;
  assign mirror_write = (state == WRITE) & (merging ? (bitmap != 16'd0) : 1'b1);

  // Keep the ports off the mirrors in the write cycle, granted a cycle ahead
  assign mirror_claim = (state == DRAIN) & (pending == 5'd0) & (merging | filled);

  // Internal passes
  always_comb begin
    seq_pass          = '0;
    seq_pass.internal = 1'b1;
    seq_pass.take     = merging;
    seq_pass.host     = owner;
    seq_pass.state_e  = state_e;
    seq_pass.addr     = {17'd0, merging ? {target[26:4], next_sector} : target, 2'b00};
  end

  assign seq_pass_valid = (state == TAKE) | ((state == FILL) & entry0_free);

  // Sequencer
  logic covered;

  assign covered = rdata[0][0] & (rdata[0][15:1] == target[26:12]) & rdata[0][16 + target[3:0]] & ~region_result[0].error;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      merge_event <= 1'b0;
      split_event <= 1'b0;
      pending     <= 5'd0;
    end else begin
      merge_event <= mirror_write & merging;
      split_event <= mirror_write & ~merging;
      pending     <= pending + 5'(seq_pass_grant) - 5'(|internal_done);
      case (state)
        IDLE: begin
          if (split_start) begin
            state   <= READ;
            merging <= 1'b0;
            target  <= split_sector[split_bank];
          end else if (merge_start) begin
            state   <= READ;
            merging <= 1'b1;
            target  <= {candidate_region, 4'd0};
            owner   <= candidate_host;
            state_e <= candidate_state_e;
          end
        end
        READ: begin
          state <= LAUNCH;
        end
        LAUNCH: begin
          state <= CHECK;
        end
        CHECK: begin
          next_sector <= 4'd0;
          bitmap      <= 16'd0;
          if (merging) begin
            state <= (rdata[0][0] | region_result[0].error) ? HOLD : TAKE;
          end else begin
            state   <= covered ? FILL : HOLD;
            owner   <= rdata[0][33:32];
            state_e <= rdata[0][34];
            bitmap  <= rdata[0][31:16] & ~(16'd1 << target[3:0]);
          end
        end
        TAKE: begin
          if (seq_pass_grant) begin
            next_sector <= next_sector + 4'd1;
            if (next_sector == 4'd15) begin
              state <= DRAIN;
            end
          end
        end
        FILL: begin
          if (seq_pass_grant) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pending == 5'd0) begin
            state <= (merging | filled) ? WRITE : FILL;
          end
        end
        WRITE: begin
          state <= HOLD;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (merging) begin
        for (int k = 0; k < 4; k++) begin
          if (taken[k]) begin
            bitmap[stream_sector[k][3:0]] <= 1'b1;
          end
        end
      end
      if (state == FILL) begin
        filled <= 1'b0;
      end
      if (~merging & (|taken)) begin
        filled <= 1'b1;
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

  // Init never takes an injected error, because a CONTROL write waits for init to end
  no_injection_in_init: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) !(init_busy & inject_region_pending));

endmodule
