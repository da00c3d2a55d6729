// Assertion gate probe

module assert_gate_tb;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        hreq_ready;
  logic        dreq_ready;
  logic        birsp_ready;
  logic        bisnp_valid;
  logic [71:0] bisnp_data;
  logic        res0_valid;
  logic [95:0] res0_data;
  logic        res1_valid;
  logic [95:0] res1_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;
  logic        ring_scan_out;
  int          break_credits;

  guwahati_sf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hreq_valid     (1'b0),
    .hreq_ready     (hreq_ready),
    .hreq_data      (88'd0),
    .dreq_valid     (1'b0),
    .dreq_ready     (dreq_ready),
    .dreq_data      (72'd0),
    .birsp_valid    (1'b0),
    .birsp_ready    (birsp_ready),
    .birsp_data     (24'd0),
    .bisnp_valid    (bisnp_valid),
    .bisnp_ready    (1'b1),
    .bisnp_data     (bisnp_data),
    .res0_valid     (res0_valid),
    .res0_ready     (1'b1),
    .res0_data      (res0_data),
    .res1_valid     (res1_valid),
    .res1_ready     (1'b1),
    .res1_data      (res1_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .ring_scan_in   (1'b0),
    .ring_scan_out  (ring_scan_out)
  );

  initial begin
    clk = 0;
    ring_clk = 0;
  end

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("break_credits=%d", break_credits)) begin
      break_credits = 0;
    end

    // Hold both resets from the start for four ring cycles
    rst_n = 0;
    ring_rst_n = 0;
    $display("both resets low");
    repeat (4) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;

    // Wait for the request ports to open after init
    for (int cycle = 0; !hreq_ready; cycle++) begin
      if (cycle > 600) begin
        $display("ERROR: request ports not ready 600 cycles after reset");
        $fatal(1);
      end
      @(posedge clk);
    end
    $display("request ports ready");
    repeat (20) @(posedge clk);

    // Put the host credit count out of its range for two cycles
    if (break_credits != 0) begin
      $display("forcing the host credit count to 9");
      force dut.u_intake.host_credits = 4'd9;
      repeat (2) @(posedge clk);
      release dut.u_intake.host_credits;
    end
    repeat (20) @(posedge clk);
    $display("PROBE PASS");
    $finish;
  end

endmodule
