module mpe_port_monitor (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [511:0] bcast_in,
  input  logic [511:0] bcast_out,
  input  logic         edge_valid,
  input  logic [63:0]  edge_data,
  input  logic         edge_ready,
  input  logic         node_req_valid,
  input  logic         node_req_write,
  input  logic [10:0]  node_req_addr,
  input  logic [127:0] node_req_wdata,
  input  logic         node_req_ready,
  input  logic         node_rsp_valid,
  input  logic [127:0] node_rsp_rdata,
  input  logic         node_rsp_ready,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_out_valid,
  input  logic [31:0]  ring_out_data,
  input  logic         test_mode,
  output logic [2:0]   compute_sync,
  output logic [2:0]   ring_sync,
  output logic         compute_armed,
  output logic         ring_armed,
  output int unsigned  violations,
  output longint       bus_cycles_checked
);

  int unsigned reported = 0;

  task automatic violation(input string message);
    violations++;
    if (reported < 30) begin
      reported++;
      $display("ERROR %0t ns: %s", $realtime, message);
    end
  endtask

  // reference synchronizers: a domain is in reset at an edge when stage 3 is low before it
  int compute_edges = 0;
  int ring_edges = 0;

  initial begin
    compute_sync = 3'b000;
    ring_sync = 3'b000;
    violations = 0;
    bus_cycles_checked = 0;
  end

  always @(posedge clk) begin
    compute_sync <= {compute_sync[1:0], rst_n};
    if (compute_edges < 16)
      compute_edges <= compute_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[1:0], ring_rst_n};
    if (ring_edges < 16)
      ring_edges <= ring_edges + 1;
  end

  // outputs are judged from the fifth edge, once the pin reset has reached the logic
  assign compute_armed = compute_edges >= 4;
  assign ring_armed = ring_edges >= 4;

  // the reference synchronizers do not apply in test mode, where the bench checks the ports itself
  wire compute_in_reset = !compute_sync[2] && !test_mode;
  wire ring_in_reset = !ring_sync[2] && !test_mode;

  // edge stream
  logic        edge_waiting = 1'b0;
  logic [63:0] edge_waiting_data = '0;

  always @(posedge clk) begin
    if (compute_armed) begin
      if (compute_in_reset && edge_ready)
        violation("edge_ready high at an edge in compute reset");
      if (edge_waiting && (!edge_valid || edge_data != edge_waiting_data))
        violation("edge stream source dropped or changed a waiting beat");
    end
    edge_waiting <= edge_valid && !edge_ready;
    edge_waiting_data <= edge_data;
  end

  // node-update requests
  logic         request_waiting = 1'b0;
  logic [139:0] request_waiting_data = '0;

  always @(posedge clk) begin
    if (compute_armed) begin
      if (compute_in_reset && node_req_ready)
        violation("node_req_ready high at an edge in compute reset");
      if (request_waiting && (!node_req_valid || {node_req_write, node_req_addr, node_req_wdata} != request_waiting_data))
        violation("node-update master dropped or changed a waiting request");
    end
    request_waiting <= node_req_valid && !node_req_ready;
    request_waiting_data <= {node_req_write, node_req_addr, node_req_wdata};
  end

  // node-update responses
  logic         response_waiting = 1'b0;
  logic [127:0] response_waiting_data = '0;
  int           reads_outstanding = 0;

  always @(posedge clk) begin
    if (compute_armed) begin
      if (compute_in_reset) begin
        if (node_rsp_valid)
          violation("node_rsp_valid high at an edge in compute reset");
        reads_outstanding <= 0;
      end else begin
        if (response_waiting && !node_rsp_valid)
          violation("node_rsp_valid fell before the response was taken");
        else if (response_waiting && node_rsp_rdata != response_waiting_data)
          violation($sformatf("node_rsp_rdata changed while waiting: %h then %h", response_waiting_data, node_rsp_rdata));
        if (node_rsp_valid && node_rsp_ready && reads_outstanding == 0)
          violation("read response with no read outstanding");
        reads_outstanding <= reads_outstanding
                             + ((node_req_valid && node_req_ready && !node_req_write) ? 1 : 0)
                             - ((node_rsp_valid && node_rsp_ready && reads_outstanding > 0) ? 1 : 0);
      end
    end
    response_waiting <= compute_armed && !compute_in_reset && node_rsp_valid && !node_rsp_ready;
    response_waiting_data <= node_rsp_rdata;
  end

  // ring frames: two beats on consecutive cycles, counted from the ring reset
  logic ring_in_second = 1'b0;
  logic ring_out_second = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_armed && ring_in_reset) begin
      if (ring_out_valid)
        violation("ring_out_valid high at an edge in ring reset");
      ring_in_second <= 1'b0;
      ring_out_second <= 1'b0;
    end else if (ring_armed) begin
      if (ring_in_second && !ring_in_valid)
        violation("ring master sent a frame of one beat");
      if (ring_out_second && !ring_out_valid)
        violation($sformatf("ring output frame of one beat (header %h)", ring_out_data));
      ring_in_second <= ring_in_valid && !ring_in_second;
      ring_out_second <= ring_out_valid && !ring_out_second;
    end
  end

  // position bus: bcast_out is bcast_in of six edges before
  logic [511:0] bus_history [0:5];
  int bus_edges = 0;
  int bus_reported = 0;

  always @(posedge clk) begin
    if (bus_edges >= 8) begin
      bus_cycles_checked <= bus_cycles_checked + 1;
      if (bcast_out != bus_history[5]) begin
        violations++;
        if (bus_reported < 5) begin
          bus_reported++;
          $display("ERROR %0t ns: bcast_out %h, expected bcast_in of six cycles before %h", $realtime,
                   bcast_out[63:0], bus_history[5][63:0]);
        end
      end
    end else begin
      bus_edges <= bus_edges + 1;
    end
    for (int stage = 5; stage > 0; stage--)
      bus_history[stage] <= bus_history[stage - 1];
    bus_history[0] <= bcast_in;
  end

endmodule
