module mpe_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 0.938;
  localparam real RING_PERIOD = 5.0;
  localparam int  REPORT_LIMIT = 20;

  // outputs under check
  localparam int EDGE_READY     = 0;
  localparam int NODE_REQ_READY = 1;
  localparam int NODE_RSP_VALID = 2;
  localparam int RING_OUT_VALID = 3;
  localparam int SCAN_OUT       = 4;
  localparam int OUTPUTS        = 5;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd offset, so its edges drift across the clk period
  initial begin
    #1.371;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // inputs, all known; the resets are set by the case at time 0
  logic         rst_n;
  logic         ring_rst_n;
  logic [511:0] bcast_in = {16{32'hc3a5_5a3c}};
  logic         edge_valid = 1'b0;
  logic [63:0]  edge_data = 64'h8000_1234_0004_0a05;
  logic         node_req_valid = 1'b0;
  logic         node_req_write = 1'b1;
  logic [10:0]  node_req_addr = 11'h2b6;
  logic [127:0] node_req_wdata = {4{32'h6b1d_e0f2}};
  logic         node_rsp_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = 32'h0000_0011;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 17'h1a5a5;

  logic [511:0] bcast_out;
  logic         edge_ready;
  logic         node_req_ready;
  logic         node_rsp_valid;
  logic [127:0] node_rsp_rdata;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [16:0]  scan_out;

  mpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bcast_in       (bcast_in),
    .bcast_out      (bcast_out),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_ready     (edge_ready),
    .node_req_valid (node_req_valid),
    .node_req_write (node_req_write),
    .node_req_addr  (node_req_addr),
    .node_req_wdata (node_req_wdata),
    .node_req_ready (node_req_ready),
    .node_rsp_valid (node_rsp_valid),
    .node_rsp_rdata (node_rsp_rdata),
    .node_rsp_ready (node_rsp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // results
  string    names [OUTPUTS] = '{"edge_ready", "node_req_ready", "node_rsp_valid", "ring_out_valid", "scan_out"};
  int       known_checks [OUTPUTS];
  int       closed_checks [OUTPUTS];
  int       unknown_samples [OUTPUTS];
  realtime  last_unknown [OUTPUTS];
  int       errors = 0;
  realtime  compute_close_time = -1.0;
  realtime  ring_close_time = -1.0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      known_checks[i] = 0;
      closed_checks[i] = 0;
      unknown_samples[i] = 0;
      last_unknown[i] = -1.0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // the value is the one at the edge, before the edge's own updates
  function automatic void sample(int index, logic value, bit checked, bit closed);
    if ($isunknown(value)) begin
      unknown_samples[index]++;
      last_unknown[index] = $realtime;
    end
    if (checked) begin
      known_checks[index]++;
      if ($isunknown(value)) begin
        fail($sformatf("%s is %b after its domain was reset", names[index], value));
      end
    end
    if (closed) begin
      closed_checks[index]++;
      if (value !== 1'b0) begin
        fail($sformatf("%s is %b while its domain is in reset", names[index], value));
      end
    end
  endfunction

  // Each domain counts the edges at which its pin was low in a row and high since. The ports must be
  // closed from the fourth low edge, three to four cycles after the fall, through the third high edge, while
  // the rise is still in the synchronizer. From the fourth low edge on the outputs must stay known.
  int compute_low = 0;
  int compute_high = 0;
  bit compute_reset_done = 1'b0;
  int ring_low = 0;
  int ring_high = 0;
  bit ring_reset_done = 1'b0;

  always @(posedge clk) begin
    bit closed;

    if (rst_n === 1'b0) begin
      if (compute_high > 0) begin
        compute_low = 0;
        compute_high = 0;
      end
      compute_low++;
    end else begin
      compute_high++;
    end
    closed = compute_low >= 4 && compute_high <= 3;
    if (closed) begin
      compute_reset_done = 1'b1;
    end
    if (closed && compute_low == 4 && compute_high == 0) begin
      compute_close_time = $realtime;
    end

    sample(EDGE_READY, edge_ready, compute_reset_done, closed);
    sample(NODE_REQ_READY, node_req_ready, compute_reset_done, closed);
    sample(NODE_RSP_VALID, node_rsp_valid, compute_reset_done, closed);

    known_checks[SCAN_OUT]++;
    if (scan_out !== 17'd0) begin
      unknown_samples[SCAN_OUT] += $isunknown(scan_out);
      fail($sformatf("scan_out is %b, not tied low", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    bit closed;

    if (ring_rst_n === 1'b0) begin
      if (ring_high > 0) begin
        ring_low = 0;
        ring_high = 0;
      end
      ring_low++;
    end else begin
      ring_high++;
    end
    closed = ring_low >= 4 && ring_high <= 3;
    if (closed) begin
      ring_reset_done = 1'b1;
    end
    if (closed && ring_low == 4 && ring_high == 0) begin
      ring_close_time = $realtime;
    end

    sample(RING_OUT_VALID, ring_out_valid, ring_reset_done, closed);
  end

  // reset pulses start and end off the clock edges
  task automatic compute_pulse(realtime start, realtime length);
    #(start - $realtime);
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n falls", $realtime);
    #length;
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n rises", $realtime);
  endtask

  task automatic ring_pulse(realtime start, realtime length);
    #(start - $realtime);
    ring_rst_n = 1'b0;
    $display("%0.3f ns: ring_rst_n falls", $realtime);
    #length;
    ring_rst_n = 1'b1;
    $display("%0.3f ns: ring_rst_n rises", $realtime);
  endtask

  function automatic string moment(realtime value, string absent);
    string text;

    text = absent;
    if (value >= 0) begin
      text = $sformatf("%0.3f ns", value);
    end
    return text;
  endfunction

  task automatic report(string case_name, bit expect_compute, bit expect_ring);
    bit    expected;
    int    minimum;
    string remark;

    $display("compute ports closed at %s, ring ports closed at %s",
             moment(compute_close_time, "no edge"), moment(ring_close_time, "no edge"));
    for (int i = 0; i < OUTPUTS; i++) begin
      expected = i == RING_OUT_VALID ? expect_ring : i == SCAN_OUT ? 1'b1 : expect_compute;
      minimum = i == RING_OUT_VALID ? 50 : 300;
      remark = expected ? "" : " (domain never reset, not checked)";
      $display("%-15s known checks %0d, closed checks %0d, unknown at %0d edges, last at %s%s",
               names[i], known_checks[i], closed_checks[i], unknown_samples[i],
               moment(last_unknown[i], "none"), remark);

      // a domain that was reset must have been checked, or the case proves nothing
      if (expected && known_checks[i] < minimum) begin
        fail($sformatf("%s was checked at only %0d edges", names[i], known_checks[i]));
      end
      if (expected && i != SCAN_OUT && closed_checks[i] == 0) begin
        fail($sformatf("%s was never checked in reset", names[i]));
      end
    end

    if (errors == 0) begin
      $display("reset_x case %s: passed", case_name);
    end else begin
      $display("reset_x case %s: FAILED with %0d errors", case_name, errors);
    end
    $finish(0);
  endtask

  // cases, each from power-up
  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end

    if (case_name == "both") begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #30.2 rst_n = 1'b1;
      #1.5 ring_rst_n = 1'b1;
      #390;
      report(case_name, 1'b1, 1'b1);

    end else if (case_name == "compute") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b0;
      #30.7 ring_rst_n = 1'b1;
      compute_pulse(150.3, 9.6);
      #380;
      report(case_name, 1'b1, 1'b1);

    end else if (case_name == "ring") begin
      rst_n = 1'b0;
      ring_rst_n = 1'b1;
      #30.2 rst_n = 1'b1;
      ring_pulse(150.9, 30.0);
      #380;
      report(case_name, 1'b1, 1'b1);

    end else if (case_name == "compute_only") begin
      rst_n = 1'b0;
      ring_rst_n = 1'b1;
      #30.2 rst_n = 1'b1;
      #390;
      report(case_name, 1'b1, 1'b0);

    end else if (case_name == "ring_only") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b0;
      #30.7 ring_rst_n = 1'b1;
      #390;
      report(case_name, 1'b0, 1'b1);

    end else begin
      $display("reset_x: unknown case '%s' (both, compute, ring, compute_only, ring_only)", case_name);
      $display("reset_x case %s: FAILED", case_name);
      $finish(0);
    end
  end

endmodule
