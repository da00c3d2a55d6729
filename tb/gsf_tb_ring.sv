// Register ring agent
`timescale 1ns/1ps

module gsf_tb_ring (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [15:0] ring_out_data
);
  import gsf_tb_pkg::*;

  typedef struct {
    bit [15:0] beat[3];
    int        id;
  } frame_t;

  typedef struct {
    bit        response;
    bit [15:0] beat[3];
    int        id;
  } expect_t;

  typedef struct {
    bit        done;
    bit        lost;
    bit [1:0]  status;
    bit [31:0] data;
  } answer_t;

  // Settings
  int out_stall_percent;
  int out_stall_max;
  int in_gap_percent;

  frame_t send_queue[$];
  expect_t expected[$];
  answer_t answers[int];
  int next_id;
  int beat_index;
  bit [15:0] received[3];
  int received_count;
  int out_stall;
  longint ring_cycle;
  int frames_out;
  int beats_in;
  bit gap;
  longint first_beat_cycle;
  longint ready_rise_cycle;
  bit ready_before;

  initial begin
    out_stall_percent = 0;
    out_stall_max = 1;
    in_gap_percent = 0;
    send_queue.delete();
    expected.delete();
    answers.delete();
    next_id = 0;
    beat_index = 0;
    received_count = 0;
    out_stall = 0;
    ring_cycle = 0;
    frames_out = 0;
    beats_in = 0;
    gap = 0;
    first_beat_cycle = 0;
    ready_rise_cycle = 0;
    ready_before = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
  end

  function automatic bit [15:0] header(bit [1:0] kind, bit [3:0] hop, bit [1:0] status, bit [7:0] addr);
    return {kind, hop, status, addr};
  endfunction

  // Queue a frame and return its id
  function automatic int send(bit [15:0] first, bit [15:0] second, bit [15:0] third);
    frame_t frame;
    frame.beat[0] = first;
    frame.beat[1] = second;
    frame.beat[2] = third;
    frame.id = next_id;
    next_id++;
    send_queue.push_back(frame);
    return frame.id;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && expected.size() == 0 && beat_index == 0;
  endfunction

  // Forget every frame when the ring is reset
  function automatic void reset_port();
    foreach (send_queue[index]) begin
      if (answers.exists(send_queue[index].id)) begin
        answers[send_queue[index].id].done = 1;
        answers[send_queue[index].id].lost = 1;
      end
    end
    send_queue.delete();
    foreach (expected[index]) begin
      if (expected[index].response) begin
        answers[expected[index].id].done = 1;
        answers[expected[index].id].lost = 1;
      end
    end
    expected.delete();
    beat_index = 0;
    received_count = 0;
  endfunction

  function automatic void frame_sent(frame_t frame);
    expect_t item;
    bit [1:0] kind;
    bit [3:0] hop;
    kind = frame.beat[0][15:14];
    hop = frame.beat[0][13:10];
    item.id = frame.id;
    item.beat = frame.beat;
    item.response = 0;
    if (kind == FRAME_READ || kind == FRAME_WRITE) begin
      if (hop == 0) begin
        item.response = 1;
      end else begin
        item.beat[0][13:10] = hop - 1;
      end
    end
    expected.push_back(item);
  endfunction

  function automatic void frame_received();
    expect_t item;
    if (expected.size() == 0) begin
      report_error($sformatf("ring frame %h %h %h with none expected", received[0], received[1], received[2]));
      return;
    end
    item = expected.pop_front();
    frames_out++;
    if (item.response) begin
      if (received[0][15:14] != FRAME_RESPONSE || received[0][7:0] != item.beat[0][7:0]) begin
        report_error($sformatf("ring response %h %h %h does not answer %h", received[0], received[1], received[2],
                               item.beat[0]));
      end
      answers[item.id].done = 1;
      answers[item.id].lost = 0;
      answers[item.id].status = received[0][9:8];
      answers[item.id].data = {received[1], received[2]};
      if ((item.beat[0][15:14] == FRAME_WRITE || received[0][9:8] != STATUS_OK) &&
          {received[1], received[2]} != {item.beat[1], item.beat[2]}) begin
        report_error($sformatf("ring response %h data %h%h, request data %h%h", received[0], received[1], received[2],
                               item.beat[1], item.beat[2]));
      end
      if (item.beat[0][15:14] == FRAME_READ && received[0][9:8] == STATUS_OK &&
          ({received[1], received[2]} & register_zero_bits(item.beat[0][7:0])) != 0) begin
        report_error($sformatf("register %h reads %h%h, with bits set under the zero mask %h", item.beat[0][7:0],
                               received[1], received[2], register_zero_bits(item.beat[0][7:0])));
      end
    end else if (received[0] != item.beat[0] || received[1] != item.beat[1] || received[2] != item.beat[2]) begin
      report_error($sformatf("ring forwarded %h %h %h, expected %h %h %h", received[0], received[1], received[2],
                             item.beat[0], item.beat[1], item.beat[2]));
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (out_stall > 0) begin
      out_stall--;
    end else if (out_stall_percent > 0 && chance(out_stall_percent)) begin
      out_stall = random_range(1, out_stall_max);
    end
    ring_out_ready = out_stall == 0 && !ring_quiet;
    if (ring_out_valid && ring_out_ready) begin
      received[received_count] = ring_out_data;
      received_count++;
      if (received_count == 3) begin
        frame_received();
        received_count = 0;
      end
    end
    if (ring_in_ready === 1'b1 && !ready_before) begin
      ready_rise_cycle = ring_cycle;
    end
    ready_before = ring_in_ready === 1'b1;
    if (beat_index == 0) begin
      gap = in_gap_percent > 0 && chance(in_gap_percent);
    end
    ring_in_valid = send_queue.size() > 0 && !gap && !ring_quiet;
    ring_in_data = ring_in_valid ? send_queue[0].beat[beat_index] : '0;
    if (ring_in_valid && ring_in_ready) begin
      if (beat_index == 0) begin
        first_beat_cycle = ring_cycle;
      end
      beat_index++;
      beats_in++;
      if (beat_index == 3) begin
        frame_sent(send_queue[0]);
        send_queue.pop_front();
        beat_index = 0;
      end
    end
  end

  // Register access through this node
  task automatic access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [1:0] status,
                        output bit [31:0] rdata, output bit lost);
    int id;
    longint start;
    id = send(header(write ? FRAME_WRITE : FRAME_READ, 4'd0, 2'd0, addr), wdata[31:16], wdata[15:0]);
    if (!write) begin
      send_queue[$].beat[1] = 16'($urandom);
      send_queue[$].beat[2] = 16'($urandom);
    end
    answers[id] = '{done: 0, lost: 0, status: 0, data: 0};
    start = ring_cycle;
    while (!answers[id].done) begin
      @(posedge ring_clk);
      if (ring_cycle > start + 4000) begin
        report_error($sformatf("ring access to %h not answered", addr));
        answers[id].done = 1;
        answers[id].lost = 1;
      end
    end
    status = answers[id].status;
    rdata = answers[id].data;
    lost = answers[id].lost;
    answers.delete(id);
  endtask

  task automatic read_register(input bit [7:0] addr, output bit [31:0] rdata, output bit [1:0] status);
    bit lost;
    access(0, addr, 32'h0, status, rdata, lost);
    if (lost) begin
      status = 2'd3;
    end
  endtask

  task automatic write_register(input bit [7:0] addr, input bit [31:0] wdata, output bit [1:0] status);
    bit [31:0] rdata;
    bit lost;
    access(1, addr, wdata, status, rdata, lost);
    if (lost) begin
      status = 2'd3;
    end
  endtask

endmodule
