module mpe_tb;

  // register map
  localparam logic [11:0] IDENT          = 12'h000;
  localparam logic [11:0] RING_STATUS    = 12'h001;
  localparam logic [11:0] CONTROL        = 12'h010;
  localparam logic [11:0] STATUS         = 12'h011;
  localparam logic [11:0] ATOM_COUNT     = 12'h012;
  localparam logic [11:0] EDGE_COUNT     = 12'h013;
  localparam logic [11:0] LAYER1_SHIFT   = 12'h014;
  localparam logic [11:0] LAYER2_SHIFT   = 12'h015;
  localparam logic [11:0] EDGES_ACCEPTED = 12'h016;
  localparam logic [11:0] COEFF          = 12'h100;
  localparam logic [31:0] IDENT_VALUE    = 32'h4D50_4531;

  localparam real RING_PERIOD  = 5.0;
  localparam int  BEAT_LIMIT   = 20480;
  localparam int  RING_TIMEOUT = 200;
  localparam real DRIVE_DELAY  = 0.2;
  localparam int  NODE_LATENCY = 4;

  // beats on ring_in, as the receiver classifies them
  localparam logic [2:0] RING_NONE        = 3'd0;
  localparam logic [2:0] RING_OWN_HEADER  = 3'd1;
  localparam logic [2:0] RING_OWN_DATA    = 3'd2;
  localparam logic [2:0] RING_PASS_HEADER = 3'd3;
  localparam logic [2:0] RING_PASS_DATA   = 3'd4;

  // clocks
  real  clk_period = 0.938;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0 * 1ns) clk = ~clk;
  end

  // the ring clock starts at an odd offset, so its edges drift across the clk period
  initial begin
    #(1.371 * 1ns);
    forever #(RING_PERIOD / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // design under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] bcast_in = '0;
  logic [511:0] bcast_out;
  logic         edge_valid = 1'b0;
  logic [63:0]  edge_data = '0;
  logic         edge_ready;
  logic         node_req_valid = 1'b0;
  logic         node_req_write = 1'b0;
  logic [10:0]  node_req_addr = '0;
  logic [127:0] node_req_wdata = '0;
  logic         node_req_ready;
  logic         node_rsp_valid;
  logic [127:0] node_rsp_rdata;
  logic         node_rsp_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic [2:0]   ring_in_kind = RING_NONE;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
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

  logic [2:0]  compute_sync;
  logic [2:0]  ring_sync;
  logic        compute_armed;
  logic        ring_armed;
  int unsigned port_violations;
  longint      bus_cycles_checked;

  mpe_port_monitor monitor (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .bcast_in           (bcast_in),
    .bcast_out          (bcast_out),
    .edge_valid         (edge_valid),
    .edge_data          (edge_data),
    .edge_ready         (edge_ready),
    .node_req_valid     (node_req_valid),
    .node_req_write     (node_req_write),
    .node_req_addr      (node_req_addr),
    .node_req_wdata     (node_req_wdata),
    .node_req_ready     (node_req_ready),
    .node_rsp_valid     (node_rsp_valid),
    .node_rsp_rdata     (node_rsp_rdata),
    .node_rsp_ready     (node_rsp_ready),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .test_mode          (test_mode),
    .compute_sync       (compute_sync),
    .ring_sync          (ring_sync),
    .compute_armed      (compute_armed),
    .ring_armed         (ring_armed),
    .violations         (port_violations),
    .bus_cycles_checked (bus_cycles_checked)
  );

  wire compute_in_reset = !compute_sync[2];
  wire ring_in_reset = !ring_sync[2];

  // results
  int unsigned errors = 0;
  int unsigned errors_listed = 0;
  int unsigned errors_reported = 0;
  string       test_name = "workload";
  int          seed = 1;

  // one process prints the errors, which keeps the many call sites small
  string error_messages [$];

  function automatic void fail(input string message);
    errors++;
    if (errors_listed < 40) begin
      error_messages.push_back(message);
      errors_listed++;
    end
  endfunction

  initial begin
    forever begin
      wait (errors_listed != errors_reported);
      $display("ERROR %0t ns: %s", $realtime, error_messages[errors_reported]);
      errors_reported++;
    end
  end

  // one process prints the summary, a quarter period after a clk edge when no checker prints
  bit finish_requested = 1'b0;

  initial begin
    wait (finish_requested);
    @(posedge clk);
    #(clk_period / 4.0 * 1ns);
    $display("summary: %0d ring accesses, %0d forwarded ring beats, %0d edge beats accepted",
             ring_accesses, pass_beats_checked, beats_accepted);
    $display("summary: %0d node requests, %0d message words compared, %0d bus cycles compared",
             node_requests_accepted, node_reads_checked, bus_cycles_checked);
    $display("summary: %0d errors, %0d port protocol violations", errors, port_violations);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && port_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    finish_requested = 1'b1;
    forever @(posedge clk);
  endtask

  task automatic abandon(input string message);
    fail(message);
    finish_run();
  endtask

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0)
      return 1'b0;
    return (random_word() % 100) < percent;
  endfunction

  // position bus pattern: the cycle count times an odd constant, so that every bit toggles
  logic [31:0] bus_count = '0;

  always @(posedge clk) begin
    bus_count <= bus_count + 1;
    for (int lane = 0; lane < 16; lane++)
      bcast_in[32 * lane +: 32] <= (bus_count + 32'(lane)) * 32'h9E37_79B1 ^ {16'(lane), 16'(lane)};
  end

  // test case files
  logic [31:0]  config_word [0:15];
  logic [63:0]  coeff_word [0:127];
  logic [127:0] features_1 [0:1023];
  logic [127:0] features_2 [0:1023];
  logic [63:0]  beats_1 [0:BEAT_LIMIT-1];
  logic [63:0]  beats_2 [0:BEAT_LIMIT-1];
  logic [127:0] messages_1 [0:2047];
  logic [127:0] messages_2 [0:2047];
  string        case_name = "";

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      abandon({"cannot open ", path});
    else
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (config_word[i])
      config_word[i] = '0;
    require_file({folder, "config.hex"});
    $readmemh({folder, "config.hex"}, config_word);
    require_file({folder, "coeff.hex"});
    $readmemh({folder, "coeff.hex"}, coeff_word);
    require_file({folder, "features1.hex"});
    $readmemh({folder, "features1.hex"}, features_1);
    require_file({folder, "edges1.hex"});
    $readmemh({folder, "edges1.hex"}, beats_1);
    require_file({folder, "messages1.hex"});
    $readmemh({folder, "messages1.hex"}, messages_1);
    if (config_word[1] == 2) begin
      require_file({folder, "features2.hex"});
      $readmemh({folder, "features2.hex"}, features_2);
      require_file({folder, "edges2.hex"});
      $readmemh({folder, "edges2.hex"}, beats_2);
      require_file({folder, "messages2.hex"});
      $readmemh({folder, "messages2.hex"}, messages_2);
    end
    if (config_word[0] == 0 || config_word[0] > 512 || config_word[1] < 1 || config_word[1] > 2
        || config_word[4] > BEAT_LIMIT || config_word[9] > BEAT_LIMIT)
      abandon($sformatf("case %s: config.hex does not read as a case", name));
    $display("case %s: %0d atoms, %0d layers, edge counts %0d and %0d", name, config_word[0],
             config_word[1], config_word[2], config_word[1] == 2 ? config_word[7] : 0);
  endtask

  // layer fields: 0 edge count, 1 shift, 2 beats, 3 ending, 4 expected STATUS
  function automatic logic [31:0] layer_config(input int layer, input int field);
    return config_word[(layer == 1 ? 2 : 7) + field];
  endfunction

  // expected message image for node-update reads
  logic [127:0] expected_image [0:2047];
  bit           image_known = 1'b0;
  bit           image_switch_pending = 1'b0;
  int           image_switch_layer = 1;
  int           image_skip_atom = -1;
  int           image_layer = 0;

  function automatic void switch_image();
    for (int i = 0; i < 2048; i++)
      expected_image[i] = image_switch_layer == 1 ? messages_1[i] : image_switch_layer == 2 ? messages_2[i] : '0;
    image_known = 1'b1;
    image_layer = image_switch_layer;
    image_switch_pending = 1'b0;
  endfunction

  // edge stream source
  logic [63:0] stream [$];
  int          stream_hold = 0;
  int          edge_gap_percent = 0;
  longint      beats_accepted = 0;

  bit     layer_open = 1'b0;
  int     layer_number = 0;
  int     layer_count_taken = 0;
  bit     layer_first_seen = 1'b0;
  int     layer_beats = 0;
  int     layer_stream_beats = 0;
  longint layer_first_cycle = 0;
  real    layer_first_time = 0;
  longint layer_start_cycle = 0;

  always @(posedge clk) begin
    if (compute_armed && edge_valid && edge_ready) begin
      beats_accepted++;
      if (stream.size() > 0)
        void'(stream.pop_front());
      if (!layer_open) begin
        fail($sformatf("edge beat %h accepted while no layer was started", edge_data));
      end else begin
        if (layer_beats == 0) begin
          layer_first_cycle = cycle;
          layer_first_time = $realtime / 1ns;
        end
        layer_beats++;
        if (layer_first_seen)
          layer_stream_beats++;
        else if (edge_data[63]) begin
          layer_first_seen = 1'b1;
          layer_stream_beats = 1;
        end
        if (layer_count_taken == 0)
          fail($sformatf("edge beat %h accepted in a layer with an edge count of 0", edge_data));
        else if (layer_stream_beats > 2 * layer_count_taken)
          fail($sformatf("edge beat %h accepted after the edge count of %0d was reached", edge_data,
                         layer_count_taken));
        if (image_switch_pending)
          switch_image();
      end
    end
    if (!edge_valid || edge_ready) begin
      if (stream.size() > stream_hold && !chance(edge_gap_percent)) begin
        edge_valid <= 1'b1;
        edge_data <= stream[0];
      end else begin
        edge_valid <= 1'b0;
      end
    end
  end

  task automatic stream_append(input int layer);
    int count;
    count = layer_config(layer, 2);
    for (int i = 0; i < count; i++)
      stream.push_back(layer == 1 ? beats_1[i] : beats_2[i]);
  endtask

  // node-update master and response scoreboard
  typedef struct packed {
    logic         write;
    logic [10:0]  address;
    logic [127:0] data;
  } node_request_t;

  typedef struct packed {
    logic [10:0]  address;
    logic [127:0] expected;
    logic         known;
    logic [1:0]   layer;
    longint       accepted;
  } node_read_t;

  node_request_t node_queue [$];
  node_read_t    reads_pending [$];
  longint        node_transfers_in_layer [$];
  int            node_gap_percent = 0;
  int            node_stall_percent = 0;
  longint        node_requests_accepted = 0;
  longint        node_reads_checked = 0;
  int            node_mismatches = 0;
  bit            node_release_watch = 1'b0;
  longint        node_release_cycle = 0;
  bit            node_response_shown = 1'b0;
  int            node_early_responses = 0;
  bit            node_timing_log = 1'b0;
  longint        node_accept_log [$];
  longint        node_latency_log [$];

  always @(posedge clk) begin
    if (compute_armed) begin
      if (node_rsp_valid && !node_response_shown && reads_pending.size() > 0) begin
        longint latency;
        latency = cycle - reads_pending[0].accepted;
        if (node_timing_log)
          node_latency_log.push_back(latency);
        if (latency < NODE_LATENCY) begin
          node_early_responses++;
          if (node_early_responses <= 10)
            fail($sformatf("message word %0d read in cycle %0d answered in cycle %0d, %0d cycles later, below %0d",
                           reads_pending[0].address, reads_pending[0].accepted, cycle, latency, NODE_LATENCY));
          else
            errors++;
        end
      end
      if (node_rsp_valid && node_rsp_ready && reads_pending.size() > 0) begin
        node_read_t read;
        read = reads_pending.pop_front();
        node_reads_checked++;
        if (read.known && node_rsp_rdata != read.expected) begin
          node_mismatches++;
          if (node_mismatches <= 10)
            fail($sformatf("message word %0d (atom %0d word %0d) after layer %0d of %s: expected %h, got %h",
                           read.address, read.address[10:2], read.address[1:0], read.layer, case_name,
                           read.expected, node_rsp_rdata));
          else
            errors++;
        end
      end
      if (compute_in_reset)
        reads_pending.delete();
      if (node_req_valid && node_req_ready && node_queue.size() > 0) begin
        node_request_t request;
        request = node_queue.pop_front();
        node_requests_accepted++;
        if (layer_open && layer_beats > 0)
          node_transfers_in_layer.push_back(cycle);
        if (node_release_watch) begin
          node_release_watch = 1'b0;
          node_release_cycle = cycle;
        end
        if (!request.write) begin
          reads_pending.push_back({request.address, expected_image[request.address],
                                   image_known && int'(request.address[10:2]) != image_skip_atom,
                                   2'(image_layer), cycle});
          if (node_timing_log)
            node_accept_log.push_back(cycle);
        end
      end
      node_response_shown = node_rsp_valid && !node_rsp_ready && !compute_in_reset;
    end
    if (!node_req_valid || node_req_ready) begin
      if (node_queue.size() > 0 && !chance(node_gap_percent)) begin
        node_req_valid <= 1'b1;
        node_req_write <= node_queue[0].write;
        node_req_addr <= node_queue[0].address;
        node_req_wdata <= node_queue[0].data;
      end else begin
        node_req_valid <= 1'b0;
      end
    end
    node_rsp_ready <= !chance(node_stall_percent);
  end

  task automatic node_drain(input string what);
    longint limit;
    limit = cycle + 40 * longint'(node_queue.size() + reads_pending.size()) + 2000;
    while ((node_queue.size() > 0 || reads_pending.size() > 0) && cycle < limit)
      @(posedge clk);
    if (node_queue.size() > 0 || reads_pending.size() > 0)
      abandon($sformatf("%s: node-update port stuck with %0d requests and %0d responses left", what,
                        node_queue.size(), reads_pending.size()));
  endtask

  // features of atoms at or above the atom count are never read, so they are not written
  task automatic write_features(input int layer);
    for (int i = 0; i < 2 * config_word[0]; i++)
      node_queue.push_back({1'b1, 11'(i), layer == 1 ? features_1[i] : features_2[i]});
    node_drain("feature writes");
  endtask

  // Without gaps and stalls the reads go out as one burst from an idle port. The port must take one read in every
  // cycle, and answer the first exactly NODE_LATENCY cycles after it was taken.
  task automatic read_messages(input int words);
    bit timed;
    longint span;
    int late;
    timed = node_gap_percent == 0 && node_stall_percent == 0;
    if (timed) begin
      node_drain("requests before the message reads");
      repeat (8) @(posedge clk);
      node_accept_log.delete();
      node_latency_log.delete();
      node_timing_log = 1'b1;
    end
    for (int i = 0; i < words; i++)
      node_queue.push_back({1'b0, 11'(i), 128'd0});
    node_drain("message reads");
    if (!timed)
      return;
    node_timing_log = 1'b0;
    if (node_accept_log.size() != words || node_latency_log.size() != words) begin
      fail($sformatf("burst of %0d message reads: %0d taken and %0d answered", words, node_accept_log.size(),
                     node_latency_log.size()));
      return;
    end

    // one read per cycle
    span = node_accept_log[words - 1] - node_accept_log[0] + 1;
    if (span != words) begin
      late = 1;
      while (late < words - 1 && node_accept_log[late] == node_accept_log[late - 1] + 1)
        late++;
      fail($sformatf("burst of %0d message reads taken in %0d cycles, %0d to %0d; read %0d not taken until %0d",
                     words, span, node_accept_log[0], node_accept_log[words - 1], late, node_accept_log[late]));
    end

    // latency from an idle port
    if (node_latency_log[0] != NODE_LATENCY)
      fail($sformatf("read taken from an idle port in cycle %0d answered in cycle %0d, %0d cycles later, not %0d",
                     node_accept_log[0], node_accept_log[0] + node_latency_log[0], node_latency_log[0],
                     NODE_LATENCY));
    $display("message reads: %0d words taken in cycles %0d to %0d, the first answered %0d cycles after it was taken",
             words, node_accept_log[0], node_accept_log[words - 1], node_latency_log[0]);
  endtask

  // ring master and receiver
  bit          ring_waiting = 1'b0;
  logic [11:0] ring_wait_address = '0;
  bit          ring_wait_write = 1'b0;
  int          ring_answers = 0;
  logic [31:0] ring_answer_header = '0;
  logic [31:0] ring_answer_data = '0;
  longint      ring_answer_cycle = 0;
  longint      ring_request_cycle = 0;
  longint      ring_accesses = 0;
  int          ring_gap_max = 0;
  event        ring_header_sent;
  event        ring_request_sent;

  typedef struct packed {
    longint      due;
    logic [31:0] data;
  } ring_beat_t;

  ring_beat_t  pass_expected [$];
  longint      pass_beats_checked = 0;
  bit          own_second = 1'b0;
  logic [31:0] own_header = '0;

  function automatic logic [31:0] forwarded_header(input logic [31:0] header);
    if (header[31] || header[29:24] == 6'd0)
      return header;
    return {header[31:30], header[29:24] - 6'd1, header[23:0]};
  endfunction

  function automatic void ring_answer_taken(input logic [31:0] header, input logic [31:0] data);
    if (!ring_waiting) begin
      fail($sformatf("ring answer %h %h with no access outstanding", header, data));
      return;
    end
    if (!header[31])
      fail($sformatf("node sent request frame %h %h instead of an answer", header, data));
    if (header[23:12] != 12'd0)
      fail($sformatf("answer header %h has reserved bits set", header));
    if (header[11:0] != ring_wait_address)
      fail($sformatf("answer carries address %h, the access was to %h", header[11:0], ring_wait_address));
    if ((header[30] || ring_wait_write) && data != 32'd0)
      fail($sformatf("answer %h to a write or an error carries data %h", header, data));
    ring_answer_header = header;
    ring_answer_data = data;
    ring_answer_cycle = cycle;
    ring_answers++;
    ring_waiting = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      if (ring_in_reset) begin
        pass_expected.delete();
        own_second = 1'b0;
      end else begin
        if (pass_expected.size() > 0 && pass_expected[0].due == ring_cycle) begin
          ring_beat_t beat;
          beat = pass_expected.pop_front();
          pass_beats_checked++;
          if (own_second)
            fail("answer frame split by a forwarded beat");
          own_second = 1'b0;
          if (!ring_out_valid)
            fail($sformatf("forwarded ring beat %h missing one cycle after it entered", beat.data));
          else if (ring_out_data != beat.data)
            fail($sformatf("forwarded ring beat: expected %h, got %h", beat.data, ring_out_data));
        end else if (ring_out_valid) begin
          if (!own_second) begin
            own_header = ring_out_data;
            own_second = 1'b1;
          end else begin
            own_second = 1'b0;
            ring_answer_taken(own_header, ring_out_data);
          end
        end else begin
          own_second = 1'b0;
        end
        if (ring_in_valid) begin
          case (ring_in_kind)
            RING_PASS_HEADER: pass_expected.push_back({ring_cycle + 1, forwarded_header(ring_in_data)});
            RING_PASS_DATA:   pass_expected.push_back({ring_cycle + 1, ring_in_data});
            RING_OWN_HEADER:  -> ring_header_sent;
            RING_OWN_DATA: begin
              ring_request_cycle = cycle;
              -> ring_request_sent;
            end
            default: ;
          endcase
        end
      end
    end
  end

  // The master drives the ring a little after an edge, because Verilator applies a nonblocking assignment
  // made in a resumed task before the clocked blocks of the same edge run. Every ring task ends at such a point,
  // so that the next one can drive at once.
  realtime ring_drive_time = -1.0;

  task automatic ring_step();
    @(posedge ring_clk);
    #(DRIVE_DELAY * 1ns);
    ring_drive_time = $realtime;
  endtask

  task automatic ring_align();
    if ($realtime != ring_drive_time)
      ring_step();
  endtask

  task automatic ring_send(input logic [31:0] header, input logic [31:0] data, input bit pass);
    ring_align();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_in_kind = pass ? RING_PASS_HEADER : RING_OWN_HEADER;
    ring_step();
    ring_in_data = data;
    ring_in_kind = pass ? RING_PASS_DATA : RING_OWN_DATA;
    ring_step();
  endtask

  task automatic ring_idle();
    ring_align();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_kind = RING_NONE;
  endtask

  task automatic ring_wait_answer(input string what);
    int waited;
    waited = 0;
    while (ring_answers == 0) begin
      ring_step();
      waited++;
      if (waited > RING_TIMEOUT)
        abandon({"no ring answer to ", what});
    end
  endtask

  // one process runs the accesses, which keeps the callers small
  logic [31:0] ring_request_header = '0;
  logic [31:0] ring_request_data = '0;
  int          ring_posted = 0;
  int          ring_served = 0;

  initial begin
    forever begin
      wait (ring_posted != ring_served);
      if (ring_gap_max > 0)
        repeat (random_word() % (ring_gap_max + 1)) ring_step();
      ring_waiting = 1'b1;
      ring_wait_address = ring_request_header[11:0];
      ring_wait_write = ring_request_header[30];
      ring_answers = 0;
      ring_accesses++;
      ring_send(ring_request_header, ring_request_data, 1'b0);
      ring_idle();
      ring_wait_answer($sformatf("%s of register %h", ring_wait_write ? "write" : "read", ring_wait_address));
      ring_served++;
    end
  end

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] read_data);
    ring_request_header = {1'b0, write, 6'd0, 12'd0, address};
    ring_request_data = data;
    ring_posted++;
    wait (ring_served == ring_posted);
    error = ring_answer_header[30];
    read_data = ring_answer_data;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] value;
    ring_access(1'b1, address, data, error, value);
    if (error)
      fail($sformatf("write of %h to register %h answered with an error", data, address));
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ring_access(1'b0, address, 32'd0, error, value);
    if (error)
      fail($sformatf("read of register %h answered with an error", address));
  endtask

  task automatic ring_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic ring_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input string what);
    bit error;
    logic [31:0] value;
    ring_access(write, address, data, error, value);
    if (!error)
      fail({what, " was answered without an error"});
  endtask

  // after a reset, compute registers may answer with errors until the crossing is out of reset
  task automatic ring_read_retry(input logic [11:0] address, output logic [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'd0, error, value);
      if (!error)
        return;
    end
    abandon($sformatf("register %h still answers with errors after 40 reads", address));
  endtask

  // coefficients
  task automatic load_coefficients(input int first, input int last);
    for (int word = first; word <= last; word++) begin
      ring_write(COEFF + 12'(2 * word), coeff_word[word][31:0]);
      ring_write(COEFF + 12'(2 * word + 1), coeff_word[word][63:32]);
    end
  endtask

  task automatic check_coefficients(input int first, input int last);
    for (int word = first; word <= last; word++) begin
      ring_check(COEFF + 12'(2 * word), coeff_word[word][31:0], $sformatf("coefficient word %0d", word));
      ring_check(COEFF + 12'(2 * word + 1), coeff_word[word][63:32], $sformatf("coefficient word %0d", word));
    end
  endtask

  // resets
  task automatic wait_compute_running();
    do
      @(posedge clk);
    while (compute_in_reset);
  endtask

  task automatic wait_ring_running();
    do
      @(posedge ring_clk);
    while (ring_in_reset);
  endtask

  int     shadow_edge_count = 0;
  longint compute_rise_cycle = 0;

  // bookkeeping once the reset has reached the logic: the layer is lost and the registers are cleared
  function automatic void compute_reset_taken();
    if (layer_open || image_switch_pending)
      image_known = 1'b0;
    layer_open = 1'b0;
    image_switch_pending = 1'b0;
    shadow_edge_count = 0;
  endfunction

  task automatic pulse_compute_reset(input int cycles, input real phase);
    @(posedge clk);
    #(phase * clk_period * 1ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(phase * clk_period * 1ns);
    compute_reset_taken();
    rst_n = 1'b1;
    compute_rise_cycle = cycle;
  endtask

  // A port open when rst_n falls must stay open until the synchronized reset is seen, at the fourth clk edge after
  // the fall. The test sets close_mask to the ports it holds still (edge_ready, node_req_ready, node_rsp_valid), and
  // those open at the last edge before the fall are checked at the three edges after it.
  logic [2:0] close_mask = '0;
  logic [2:0] close_before = '0;
  logic [2:0] close_open = '0;
  int         close_checks = 0;
  wire  [2:0] port_open = {edge_ready, node_req_ready, node_rsp_valid};

  always @(posedge clk) begin
    if (compute_armed && !test_mode && close_mask != 3'b000 && !rst_n) begin
      if (compute_sync == 3'b111)
        close_open = close_before & close_mask;
      if ((compute_sync == 3'b111 || compute_sync == 3'b110 || compute_sync == 3'b100)
          && (port_open & close_open) != close_open)
        fail($sformatf("ports %b closed %0d edges after rst_n fell, before the synchronized reset",
                       close_open & ~port_open, compute_sync == 3'b111 ? 1 : compute_sync == 3'b110 ? 2 : 3));
      if (compute_sync == 3'b100 && close_open != 3'b000)
        close_checks++;
    end
    close_before <= port_open;
  end

  task automatic pulse_compute_reset_open(input logic [2:0] ports, input int cycles, input real phase,
                                          input string what);
    int checks;
    checks = close_checks;
    close_mask = ports;
    pulse_compute_reset(cycles, phase);
    close_mask = 3'b000;
    if (close_checks == checks)
      fail($sformatf("%s: port %b not open when rst_n fell, nothing checked", what, ports));
  endtask

  task automatic pulse_ring_reset(input int cycles, input real phase);
    @(posedge ring_clk);
    #(phase * RING_PERIOD * 1ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(phase * RING_PERIOD * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    logic [31:0] value;
    repeat (20) @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(0.3 * RING_PERIOD * 1ns);
    ring_rst_n = 1'b1;
    wait_compute_running();
    wait_ring_running();
    repeat (2) @(posedge ring_clk);
    ring_check(IDENT, IDENT_VALUE, "IDENT after power-up reset");
    ring_check(RING_STATUS, 32'h1, "compute_reset after power-up reset");
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, "RING_STATUS cleared by a write");
    ring_read_retry(STATUS, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads %h after power-up reset, expected 0", value));
  endtask

  // layers
  longint layer_end_cycle = 0;
  real    layer_end_time = 0;
  longint last_busy_poll_cycle = 0;
  longint layer_limit_cycles = 0;

  task automatic program_layer(input int layer);
    ring_write(ATOM_COUNT, config_word[0]);
    ring_write(EDGE_COUNT, layer_config(layer, 0));
    shadow_edge_count = layer_config(layer, 0);
    ring_write(layer == 1 ? LAYER1_SHIFT : LAYER2_SHIFT, layer_config(layer, 1));
  endtask

  // Message reads are kept back to back while the start write crosses, so that some are accepted in the last
  // cycles before the start takes effect. Those must still return the previous layer's messages.
  bit reads_across_start = 1'b0;

  task automatic start_with_reads(input int layer, input logic [31:0] extra_bits, output bit error);
    logic [31:0] value;
    bit answered;
    answered = 1'b0;
    fork
      begin
        ring_access(1'b1, CONTROL, (layer == 2 ? 32'h11 : 32'h01) | extra_bits, error, value);
        answered = 1'b1;
      end
      while (!answered) begin
        if (node_queue.size() < 4)
          node_queue.push_back({1'b0, 11'(random_word() % (4 * config_word[0])), 128'd0});
        @(posedge clk);
      end
    join
  endtask

  task automatic start_layer(input int layer);
    start_layer_with(layer, 32'h0);
  endtask

  task automatic start_layer_with(input int layer, input logic [31:0] extra_bits);
    bit error;
    logic [31:0] value;
    layer_number = layer;
    layer_count_taken = shadow_edge_count;
    layer_beats = 0;
    layer_first_seen = 1'b0;
    layer_stream_beats = 0;
    last_busy_poll_cycle = 0;
    node_transfers_in_layer.delete();
    image_switch_layer = layer;
    image_switch_pending = 1'b1;
    layer_open = 1'b1;
    layer_limit_cycles = 6000 + 8 * longint'(layer_count_taken);
    if (reads_across_start)
      start_with_reads(layer, extra_bits, error);
    else
      ring_access(1'b1, CONTROL, (layer == 2 ? 32'h11 : 32'h01) | extra_bits, error, value);
    if (error)
      fail($sformatf("start of layer %0d answered with an error", layer));
    layer_start_cycle = ring_request_cycle;
    if (layer_count_taken == 0 && image_switch_pending)
      switch_image();
    // The last receivers' words wait behind the layer and are taken as soon as busy falls, word 0 of every receiver
    // first and the last receiver first, since a message written late is most likely one of the last groups.
    if (reads_across_start)
      for (int word = 0; word < 4; word++)
        for (int atom = int'(config_word[0]) - 1; atom >= 0 && atom >= int'(config_word[0]) - 16; atom--)
          node_queue.push_back({1'b0, 11'(4 * atom + word), 128'd0});
  endtask

  // polls STATUS back to back until busy falls
  task automatic wait_idle(output logic [31:0] status);
    bit error;
    logic [31:0] value;
    longint limit;
    limit = cycle + layer_limit_cycles;
    forever begin
      ring_access(1'b0, STATUS, 32'd0, error, value);
      if (error)
        fail("STATUS read answered with an error");
      else if (!value[0]) begin
        status = value;
        layer_end_cycle = ring_answer_cycle;
        layer_end_time = $realtime / 1ns;
        return;
      end else begin
        last_busy_poll_cycle = ring_request_cycle;
      end
      if (cycle > limit)
        abandon($sformatf("layer %0d of %s still busy %0d cycles after its start (%0d beats accepted, %0d left)",
                          layer_number, case_name, layer_limit_cycles, layer_beats, stream.size()));
    end
  endtask

  task automatic wait_beats(input int beats);
    longint limit;
    limit = cycle + layer_limit_cycles;
    while (layer_beats < beats && cycle < limit)
      @(posedge clk);
    if (layer_beats < beats)
      abandon($sformatf("layer %0d of %s took only %0d beats of %0d", layer_number, case_name, layer_beats, beats));
  endtask

  task automatic abort_when_drained();
    longint limit;
    limit = cycle + 4000 + 8 * stream.size();
    while (stream.size() > 0 && cycle < limit)
      @(posedge clk);
    if (stream.size() > 0)
      fail($sformatf("layer %0d of %s: the engine stopped accepting with %0d beats left", layer_number,
                     case_name, stream.size()));
    repeat (19 * 64 + 300) @(posedge clk);
    ring_write(CONTROL, 32'h2);
  endtask

  // polls the layer to its end and checks its status, counts and messages
  task automatic complete_layer(input int layer, input logic [31:0] expected_status, input bit count_reached,
                                input int read_words, output longint active_cycles);
    logic [31:0] status;
    logic [31:0] value;
    int edges_seen;
    wait_idle(status);
    layer_open = 1'b0;
    if (image_switch_pending)
      switch_image();
    if (status != expected_status)
      fail($sformatf("layer %0d of %s ends with STATUS %h, expected %h", layer, case_name, status,
                     expected_status));
    foreach (node_transfers_in_layer[i])
      if (node_transfers_in_layer[i] <= last_busy_poll_cycle) begin
        fail($sformatf("node-update request accepted in cycle %0d while the layer was busy",
                       node_transfers_in_layer[i]));
        break;
      end
    edges_seen = layer_stream_beats / 2;
    ring_read(EDGES_ACCEPTED, value);
    if (value != 32'(edges_seen))
      fail($sformatf("layer %0d of %s: EDGES_ACCEPTED reads %0d, the stream delivered %0d edges", layer,
                     case_name, value, edges_seen));
    if (count_reached && edges_seen != layer_count_taken)
      fail($sformatf("layer %0d of %s took %0d edges, its edge count is %0d", layer, case_name, edges_seen,
                     layer_count_taken));
    if (layer_beats > 0 && layer_first_cycle - layer_start_cycle < 256)
      fail($sformatf("layer %0d of %s accepted its first beat %0d cycles after the start", layer, case_name,
                     layer_first_cycle - layer_start_cycle));
    ring_check(CONTROL, layer == 2 ? 32'h10 : 32'h00, "CONTROL after a layer");
    active_cycles = layer_beats > 0 ? layer_end_cycle - layer_first_cycle : 0;
    $display("layer %0d of %s: STATUS %h, %0d edges, %0d beats, %0d cycles from the first beat", layer,
             case_name, status, edges_seen, layer_beats, active_cycles);
    read_messages(read_words);
    image_skip_atom = -1;
  endtask

  task automatic finish_layer(input int layer, input int read_words, output longint active_cycles);
    if (layer_config(layer, 3) == 1)
      abort_when_drained();
    complete_layer(layer, layer_config(layer, 4), layer_config(layer, 3) == 0, read_words, active_cycles);
  endtask

  // beats of the batch's last group, the trailing edges that share the last edge's receiver
  function automatic int last_group_beats(input int layer);
    int count;
    int beats;
    logic [8:0] receiver;
    count = layer_config(layer, 2);
    receiver = layer == 1 ? beats_1[count - 2][8:0] : beats_2[count - 2][8:0];
    beats = 0;
    for (int i = count - 2; i >= 0; i -= 2) begin
      if ((layer == 1 ? beats_1[i][8:0] : beats_2[i][8:0]) != receiver)
        break;
      beats += 2;
    end
    return beats;
  endfunction

  // The source pauses before the last group until every queue has drained, so that the group goes alone to
  // tile 0, the lowest index on a tie, and its message is the last one written.
  bit pause_before_last_group = 1'b0;

  task automatic run_layer(input int layer, input int read_words, output longint active_cycles);
    write_features(layer);
    program_layer(layer);
    stream_append(layer);
    if (pause_before_last_group)
      stream_hold = last_group_beats(layer);
    start_layer(layer);
    if (pause_before_last_group) begin
      wait_beats(layer_config(layer, 2) - stream_hold);
      repeat ((128 + 3) * 19 + 300) @(posedge clk);
      stream_hold = 0;
    end
    finish_layer(layer, read_words, active_cycles);
  endtask

  // runs every layer of a case; returns edges and cycles of the layers that measure the rate
  task automatic run_case(input string name, input bit all_words, output longint edges, output longint cycles);
    longint active;
    edges = 0;
    cycles = 0;
    load_case(name);
    load_coefficients(0, 32 * config_word[1] - 1);
    for (int layer = 1; layer <= config_word[1]; layer++) begin
      run_layer(layer, all_words || layer_config(layer, 0) == 0 ? 2048 : 4 * config_word[0], active);
      if (config_word[11 + layer] != 0) begin
        edges += longint'(layer_config(layer, 0));
        cycles += active;
      end
    end
  endtask

  function automatic real rate(input longint edges, input longint cycles);
    if (cycles <= 0)
      return 0.0;
    return real'(edges) * 1000.0 / real'(cycles);
  endfunction

  // tests
  task automatic run_workload(input string figure_name, output real first_time);
    longint edges;
    longint cycles;
    real figure;
    edges = 0;
    cycles = 0;
    node_gap_percent = 5;
    node_stall_percent = 5;
    reads_across_start = 1'b1;
    load_case("workload");
    load_coefficients(0, 63);
    for (int layer = 1; layer <= 2; layer++) begin
      longint active;
      run_layer(layer, 2048, active);
      if (layer == 1)
        first_time = layer_first_time;
      edges += longint'(layer_config(layer, 0));
      cycles += active;
    end
    figure = rate(edges, cycles);
    $display("workload: %0d edges in %0d cycles", edges, cycles);
    $display("FIGURE %s %.1f", figure_name, figure);
    if (figure < 400.0)
      fail($sformatf("throughput %.1f edges per thousand cycles is below the goal of 400", figure));
  endtask

  task automatic test_workload();
    real first_time;
    run_workload("edges_per_kcycle", first_time);
    $display("FIGURE stream_start_ns %.1f", first_time);
    $display("FIGURE stream_end_ns %.1f", layer_end_time);
  endtask

  // A failed batch leaves every queue empty, so the workload after it must still meet the goal. A tile that the
  // steering no longer chooses costs an eighth of the rate and no message, so only the rate shows it.
  task automatic test_after_errors();
    longint edges;
    longint cycles;
    real first_time;
    node_gap_percent = 5;
    node_stall_percent = 5;
    reads_across_start = 1'b1;
    run_case("count_minus1", 1'b0, edges, cycles);
    run_workload("after_errors_edges_per_kcycle", first_time);
  endtask

  task automatic test_case(input string name, input string figure_name);
    longint edges;
    longint cycles;
    reads_across_start = 1'b1;
    node_gap_percent = 5;
    node_stall_percent = 5;
    run_case(name, 1'b1, edges, cycles);
    if (figure_name != "")
      $display("FIGURE %s %.1f", figure_name, rate(edges, cycles));
  endtask

  // runs on the short case with its coefficients loaded
  task automatic abort_corners();
    longint active;
    write_features(1);

    // abort while the engine waits for the first-marked beat, after two beats it discarded
    program_layer(1);
    stream.push_back(64'h0000_7FFF_0001_0203);
    stream.push_back(64'h0000_0123_4567_89AB);
    start_layer(1);
    image_switch_layer = 0;
    repeat (600) @(posedge clk);
    ring_write(CONTROL, 32'h2);
    complete_layer(1, 32'h200, 1'b0, 4 * config_word[0], active);
    if (layer_beats != 2)
      fail($sformatf("abort while waiting for the batch: %0d beats accepted, expected 2 discarded", layer_beats));

    // abort while the message words are cleared: the offered batch stays with the source
    stream_append(1);
    start_layer(1);
    image_switch_layer = 0;
    ring_write(CONTROL, 32'h2);
    complete_layer(1, 32'h200, 1'b0, 4 * config_word[0], active);
    if (layer_beats != 0)
      fail($sformatf("abort while clearing: %0d beats accepted", layer_beats));

    // abort between beat 0 and beat 1 of the last edge: the half edge is not counted, its group is closed
    stream_hold = 1;
    start_layer(1);
    while (stream.size() > 1)
      @(posedge clk);
    repeat (19 * 64 + 300) @(posedge clk);
    image_skip_atom = int'(beats_1[layer_config(1, 2) - 2][8:0]);
    ring_write(CONTROL, 32'h2);
    complete_layer(1, 32'h200, 1'b0, 4 * config_word[0], active);
    if (layer_stream_beats != 2 * layer_config(1, 0) - 1)
      fail($sformatf("abort between beats: %0d beats of the batch accepted", layer_stream_beats));
    stream_hold = 0;

    // the held beat 1 is discarded by the next layer
    run_layer(2, 4 * config_word[0], active);
  endtask

  task automatic test_errors();
    string names [5] = '{"count_minus1", "count_plus5", "mid_group", "bad_ids", "zero_edges"};
    longint edges;
    longint cycles;
    node_gap_percent = 5;
    node_stall_percent = 5;
    reads_across_start = 1'b1;
    foreach (names[i])
      run_case(names[i], 1'b0, edges, cycles);
  endtask

  task automatic check_after_compute_reset(input string what, input bit full);
    bit error;
    bit write_refused;
    logic [31:0] value;
    if (full)
      ring_access(1'b1, ATOM_COUNT, 32'h155, write_refused, value);
    else
      repeat (4) @(posedge ring_clk);
    ring_access(1'b0, RING_STATUS, 32'd0, error, value);
    if (error || value != 32'h1)
      fail($sformatf("%s: first read after the reset, of RING_STATUS, answered error %0d data %h, expected 1",
                     what, error, value));
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, what);
    ring_read_retry(STATUS, value);
    if (value != 32'h0)
      fail($sformatf("%s: STATUS reads %h after the reset, expected 0", what, value));
    if (!full)
      return;
    ring_read_retry(CONTROL, value);
    if (value != 32'h0)
      fail($sformatf("%s: CONTROL reads %h after the reset, expected 0", what, value));
    ring_read_retry(EDGE_COUNT, value);
    if (value != 32'h0)
      fail($sformatf("%s: EDGE_COUNT reads %h after the reset, expected 0", what, value));
    ring_read_retry(ATOM_COUNT, value);
    if (value != (write_refused ? 32'h0 : 32'h155))
      fail($sformatf("%s: ATOM_COUNT reads %h after a write answered %s", what, value,
                     write_refused ? "with an error" : "normally"));
    repeat (320) @(posedge clk);
    ring_read_retry(STATUS, value);
    if (value != 32'h0)
      fail($sformatf("%s: STATUS reads %h 320 cycles after the reset, expected 0", what, value));
  endtask

  task automatic test_compute_reset_sweep();
    bit error;
    logic [31:0] value;
    longint active;
    real phases [3] = '{0.1, 0.5, 0.9};
    load_case("short");
    load_coefficients(0, 63);
    write_features(1);
    stream_append(1);

    // reset after a start write
    for (int offset = 0; offset <= 12; offset++) begin
      program_layer(1);
      image_known = 1'b0;
      fork
        ring_access(1'b1, CONTROL, 32'h01, error, value);
        begin
          @(ring_request_sent);
          repeat (offset + 1) @(posedge clk);
          #(0.3 * clk_period * 1ns);
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(0.3 * clk_period * 1ns);
          compute_reset_taken();
          rst_n = 1'b1;
        end
      join
      wait_compute_running();
      $display("reset %0d cycles after a start write: start answered with %s", offset, error ? "an error" : "data");
      check_after_compute_reset($sformatf("reset %0d cycles after a start write", offset), 1'b1);
    end

    // reset after the second half of a coefficient write
    for (int offset = 0; offset <= 12; offset++) begin
      int word;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [31:0] low;
      logic [31:0] high;
      word = 64 + offset;
      old_word = coeff_word[word];
      new_word = ~old_word ^ {32'(offset), 32'(offset)};
      ring_write(COEFF + 12'(2 * word), old_word[31:0]);
      ring_write(COEFF + 12'(2 * word + 1), old_word[63:32]);
      ring_write(COEFF + 12'(2 * word), new_word[31:0]);
      fork
        ring_access(1'b1, COEFF + 12'(2 * word + 1), new_word[63:32], error, value);
        begin
          @(ring_request_sent);
          repeat (offset + 1) @(posedge clk);
          #(0.3 * clk_period * 1ns);
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(0.3 * clk_period * 1ns);
          compute_reset_taken();
          rst_n = 1'b1;
        end
      join
      wait_compute_running();
      repeat (4) @(posedge ring_clk);
      ring_read_retry(COEFF + 12'(2 * word), low);
      ring_read_retry(COEFF + 12'(2 * word + 1), high);
      $display("reset %0d cycles after a coefficient write: answered with %s, word reads %s", offset,
               error ? "an error" : "data", {high, low} == new_word ? "new" : {high, low} == old_word ? "old" : "neither");
      if ({high, low} != new_word && {high, low} != old_word)
        fail($sformatf("coefficient word %0d reads %h after a reset in its write, expected %h or %h", word,
                       {high, low}, old_word, new_word));
      else if (!error && {high, low} != new_word)
        fail($sformatf("coefficient word %0d write answered normally but reads %h", word, {high, low}));
      check_after_compute_reset($sformatf("reset %0d cycles after a coefficient write", offset), 1'b0);
    end

    // an idle request port and a response held by the master stay open until the synchronized reset
    for (int p = 0; p < 3; p++) begin
      for (int held = 0; held < 2; held++) begin
        string what;
        longint limit;
        what = $sformatf("reset at phase %.2f with %s", phases[p], held ? "a response held" : "the request port idle");
        if (held) begin
          node_stall_percent = 100;
          node_queue.push_back({1'b0, 11'(p), 128'd0});
          limit = cycle + 100;
          while (!node_rsp_valid && cycle < limit)
            @(posedge clk);
        end
        pulse_compute_reset_open(held ? 3'b001 : 3'b010, 6, phases[p], what);
        node_stall_percent = 0;
        wait_compute_running();
        check_after_compute_reset(what, 1'b0);
      end
    end
    $display("%0d ports seen open up to the synchronized reset", close_checks);

    // the engine still runs a layer bit-exact
    program_layer(1);
    start_layer(1);
    finish_layer(1, 2048, active);
  endtask

  task automatic test_ring_reset_sweep();
    logic [31:0] value;
    longint active;
    logic [31:0] expected_status;
    load_case("short");
    load_coefficients(0, 63);
    run_layer(1, 2048, active);
    expected_status = layer_config(1, 4);

    // ring reset over every ring cycle of a STATUS read
    for (int offset = 0; offset < 12; offset++) begin
      ring_waiting = 1'b1;
      ring_wait_address = STATUS;
      ring_wait_write = 1'b0;
      ring_answers = 0;
      ring_accesses++;
      fork
        begin
          ring_send({1'b0, 1'b0, 6'd0, 12'd0, STATUS}, 32'd0, 1'b0);
          ring_idle();
        end
        begin
          @(ring_header_sent);
          repeat (offset) @(posedge ring_clk);
          #(0.3 * RING_PERIOD * 1ns);
          ring_rst_n = 1'b0;
          repeat (5) @(posedge ring_clk);
          #(0.3 * RING_PERIOD * 1ns);
          ring_rst_n = 1'b1;
        end
      join
      wait_ring_running();
      repeat (30) @(posedge ring_clk);
      ring_waiting = 1'b0;
      $display("ring reset %0d cycles into a STATUS read: %s", offset, ring_answers != 0 ? "answered" : "lost");
      if (ring_answers != 0 && (ring_answer_header[30] || ring_answer_data != expected_status))
        fail($sformatf("STATUS read cut by a ring reset answered %h %h, expected STATUS %h", ring_answer_header,
                       ring_answer_data, expected_status));
      ring_check(IDENT, IDENT_VALUE, "first read after a ring reset");
      ring_check(RING_STATUS, 32'h0, "RING_STATUS after a ring reset");
      ring_check(STATUS, expected_status, "STATUS after a ring reset");
    end

    // ring reset while a layer completes
    for (int offset = 0; offset < 6; offset++) begin
      stream_append(1);
      start_layer(1);
      while (stream.size() > 0)
        @(posedge clk);
      repeat (5 * offset) @(posedge ring_clk);
      pulse_ring_reset(5, 0.3);
      wait_ring_running();
      ring_check(IDENT, IDENT_VALUE, "first read after a ring reset");
      finish_layer(1, 4 * config_word[0], active);
    end
  endtask

  // ring_in_valid held high with frames for nodes further on. After a ring reset the node starts to count beats
  // at the fifth edge after the pin rises, so the input is idle at the fourth and an IDENT read follows at the
  // fifth, the first cycle after the reset ends.
  task automatic ring_stream_through_reset(input int beats, input bit ident_after_reset);
    bit reset_seen;
    int release_edges;
    reset_seen = 1'b0;
    release_edges = 0;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge ring_clk);
      if (ring_in_reset)
        reset_seen = 1'b1;
      if (reset_seen && ring_sync[1])
        release_edges++;
      if (ident_after_reset && release_edges == 1) begin
        #(DRIVE_DELAY * 1ns);
        ring_in_valid = 1'b0;
        ring_in_kind = RING_NONE;
        continue;
      end
      if (ident_after_reset && release_edges == 2) begin
        ring_waiting = 1'b1;
        ring_wait_address = IDENT;
        ring_wait_write = 1'b0;
        ring_answers = 0;
        ring_accesses++;
        #(DRIVE_DELAY * 1ns);
        ring_drive_time = $realtime;
        ring_send({1'b0, 1'b0, 6'd0, 12'd0, IDENT}, 32'd0, 1'b0);
        ring_idle();
        ring_wait_answer("IDENT read in the first cycle after a ring reset");
        if (ring_answer_header[30] || ring_answer_data != IDENT_VALUE)
          fail($sformatf("IDENT read right after a ring reset answered %h %h", ring_answer_header,
                         ring_answer_data));
        return;
      end
      #(DRIVE_DELAY * 1ns);
      ring_in_valid = 1'b1;
      if (beat % 2 == 0) begin
        ring_in_data = {1'b0, random_word() % 2 == 1, 6'(1 + random_word() % 63), 12'd0, 12'(random_word())};
        ring_in_kind = RING_PASS_HEADER;
      end else begin
        ring_in_data = random_word();
        ring_in_kind = RING_PASS_DATA;
      end
    end
    ring_idle();
    if (ident_after_reset)
      fail("ring reset not seen while the ring input was held busy");
  endtask

  task automatic test_layer_reset();
    bit error;
    bit reset_over;
    longint reset_over_cycle;
    int polls;
    logic [31:0] value;
    longint active;
    int pulse_cycles [5] = '{16, 16, 16, 4, 4};
    real pulse_phase [5] = '{0.15, 0.55, 0.9, 0.3, 0.75};
    load_case("short");
    load_coefficients(0, 63);
    write_features(1);

    // compute reset of 16 cycles in mid-layer, with the source paused halfway, while STATUS is polled
    program_layer(1);
    stream_append(1);
    stream_hold = 2 * (layer_config(1, 0) / 2);
    start_layer(1);
    reset_over = 1'b0;
    polls = 0;
    fork
      forever begin
        ring_access(1'b0, STATUS, 32'd0, error, value);
        polls++;
        if (!error && value[1])
          fail($sformatf("STATUS poll %0d reports done (%h) in a layer lost to a compute reset", polls, value));
        if (reset_over && !error && ring_request_cycle > reset_over_cycle) begin
          if (value != 32'h0)
            fail($sformatf("STATUS reads %h after a compute reset in mid-layer, expected 0", value));
          break;
        end
        if (polls > 400)
          abandon("STATUS polls never answered after a compute reset");
      end
      begin
        while (stream.size() > stream_hold)
          @(posedge clk);
        repeat (600) @(posedge clk);
        pulse_compute_reset_open(3'b100, 16, 0.4, "reset in mid-layer with the edge source paused");
        stream_hold = 0;
        wait_compute_running();
        reset_over_cycle = cycle;
        reset_over = 1'b1;
      end
    join
    $display("compute reset in mid-layer: %0d STATUS polls, none reported done", polls);
    ring_check(RING_STATUS, 32'h1, "compute_reset after a reset in mid-layer");
    ring_write(RING_STATUS, 32'h1);
    ring_check(RING_STATUS, 32'h0, "compute_reset cleared by a write");
    program_layer(1);
    stream_append(1);
    start_layer(1);
    finish_layer(1, 2048, active);

    // compute reset alone with every input held busy
    write_features(2);
    foreach (pulse_cycles[p]) begin
      int address;
      program_layer(2);
      stream_append(2);
      start_layer(2);
      wait_beats(layer_config(2, 2) / 2);
      node_gap_percent = 0;
      node_stall_percent = 0;
      address = random_word() % (2 * config_word[0]);
      node_queue.push_back({1'b1, 11'(address), features_2[address]});
      node_queue.push_back({1'b0, 11'(random_word() % 2048), 128'd0});
      fork
        ring_stream_through_reset(48, 1'b0);
        begin
          repeat (20) @(posedge clk);
          pulse_compute_reset(pulse_cycles[p], pulse_phase[p]);
          node_release_watch = 1'b1;
          wait_compute_running();
        end
      join
      node_drain("requests held through a compute reset");
      if (node_release_watch || node_release_cycle - compute_rise_cycle + 1 > 7)
        fail($sformatf("compute reset of %0d cycles: held node request taken at edge %0d after rst_n rose",
                       pulse_cycles[p], node_release_cycle - compute_rise_cycle + 1));
      else
        $display("compute reset of %0d cycles: held node request taken at edge %0d after rst_n rose",
                 pulse_cycles[p], node_release_cycle - compute_rise_cycle + 1);
      ring_check(IDENT, IDENT_VALUE, "IDENT after a compute reset");
      ring_check(RING_STATUS, 32'h1, "compute_reset after a compute reset");
      ring_write(RING_STATUS, 32'h1);
      ring_read_retry(STATUS, value);
      if (value != 32'h0)
        fail($sformatf("STATUS reads %h after a compute reset of %0d cycles, expected 0", value,
                       pulse_cycles[p]));
      program_layer(2);
      stream_append(2);
      start_layer(2);
      finish_layer(2, 4 * config_word[0], active);
    end

    // ring reset alone with every input held busy; the layer completes
    for (int length = 16; length >= 4; length -= 12) begin
      stream_append(2);
      start_layer(2);
      wait_beats(layer_config(2, 2) / 2);
      node_queue.push_back({1'b0, 11'(random_word() % 2048), 128'd0});
      fork
        ring_stream_through_reset(length + 40, 1'b1);
        begin
          repeat (6) @(posedge ring_clk);
          pulse_ring_reset(length, 0.35);
        end
      join
      ring_check(RING_STATUS, 32'h0, "RING_STATUS after a ring reset");
      finish_layer(2, 4 * config_word[0], active);
    end
  endtask

  task automatic register_checks();
    logic [11:0] unmapped [9] = '{12'h002, 12'h00F, 12'h017, 12'h01F, 12'h0FF, 12'h200, 12'h3FF, 12'h800, 12'hFFF};
    ring_check(IDENT, IDENT_VALUE, "IDENT");
    ring_check(STATUS, 32'h0, "STATUS after reset");
    ring_check(CONTROL, 32'h0, "CONTROL after reset");
    ring_check(EDGES_ACCEPTED, 32'h0, "EDGES_ACCEPTED after reset");
    ring_write(ATOM_COUNT, 32'hFFFF_FFFF);
    ring_write(EDGE_COUNT, 32'hFFFF_FFFF);
    ring_write(LAYER1_SHIFT, 32'hFFFF_FFFF);
    ring_write(LAYER2_SHIFT, 32'hFFFF_FFFF);
    ring_check(ATOM_COUNT, 32'h0000_03FF, "ATOM_COUNT field");
    ring_check(EDGE_COUNT, 32'h000F_FFFF, "EDGE_COUNT field");
    ring_check(LAYER1_SHIFT, 32'h0000_1F1F, "LAYER1_SHIFT fields");
    ring_check(LAYER2_SHIFT, 32'h0000_1F1F, "LAYER2_SHIFT fields");
    ring_write(ATOM_COUNT, 32'h0000_0155);
    ring_write(EDGE_COUNT, 32'h000A_5A5A);
    ring_write(LAYER1_SHIFT, 32'h0000_0A15);
    ring_write(LAYER2_SHIFT, 32'h0000_150A);
    ring_write(CONTROL, 32'h10);
    ring_check(CONTROL, 32'h0, "CONTROL after a write without start");
    ring_write(IDENT, 32'h0);
    ring_write(STATUS, 32'hFFFF_FFFF);
    ring_write(EDGES_ACCEPTED, 32'hFFFF_FFFF);
    ring_check(IDENT, IDENT_VALUE, "IDENT after a write");
    ring_check(STATUS, 32'h0, "STATUS after a write");
    ring_check(EDGES_ACCEPTED, 32'h0, "EDGES_ACCEPTED after a write");
    ring_write(CONTROL, 32'h2);
    ring_check(STATUS, 32'h0, "STATUS after an abort while idle");
    foreach (unmapped[i]) begin
      ring_expect_error(1'b0, unmapped[i], 32'd0, $sformatf("read of unmapped address %h", unmapped[i]));
      ring_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, $sformatf("write of unmapped address %h", unmapped[i]));
    end
    ring_check(ATOM_COUNT, 32'h0000_0155, "ATOM_COUNT after unmapped writes");
    ring_check(EDGE_COUNT, 32'h000A_5A5A, "EDGE_COUNT after unmapped writes");
    ring_check(LAYER1_SHIFT, 32'h0000_0A15, "LAYER1_SHIFT after unmapped writes");
    ring_check(LAYER2_SHIFT, 32'h0000_150A, "LAYER2_SHIFT after unmapped writes");
    ring_check(RING_STATUS, 32'h0, "RING_STATUS after unmapped writes");
    ring_write(RING_STATUS, 32'h0);
    ring_check(IDENT, IDENT_VALUE, "IDENT after writes");
  endtask

  task automatic forwarding_checks();
    logic [31:0] value;
    // requests for nodes further on, and answers passing back, one cycle later
    for (int i = 0; i < 8; i++)
      ring_send({1'b0, random_word() % 2 == 1, 6'(1 + random_word() % 63), 12'd0, 12'(random_word())},
                random_word(), 1'b1);
    for (int i = 0; i < 4; i++)
      ring_send({1'b1, random_word() % 2 == 1, 6'(random_word()), 12'd0, 12'(random_word())}, random_word(), 1'b1);
    ring_idle();
    repeat (4) @(posedge ring_clk);

    // a write for the next node leaves this one alone
    ring_read(ATOM_COUNT, value);
    ring_send({1'b0, 1'b1, 6'd1, 12'd0, ATOM_COUNT}, ~value, 1'b1);
    ring_idle();
    repeat (4) @(posedge ring_clk);
    ring_check(ATOM_COUNT, value, "ATOM_COUNT after a write forwarded to the next node");

    // an own answer waits for a gap in passing answers
    ring_waiting = 1'b1;
    ring_wait_address = IDENT;
    ring_wait_write = 1'b0;
    ring_answers = 0;
    ring_accesses++;
    ring_send({1'b0, 1'b0, 6'd0, 12'd0, IDENT}, 32'd0, 1'b0);
    for (int i = 0; i < 4; i++)
      ring_send({1'b1, 1'b0, 6'd0, 12'd0, 12'(random_word())}, random_word(), 1'b1);
    ring_idle();
    ring_wait_answer("IDENT read behind passing answers");
    if (ring_answer_header[30] || ring_answer_data != IDENT_VALUE)
      fail($sformatf("IDENT read behind passing answers answered %h %h", ring_answer_header, ring_answer_data));
  endtask

  task automatic test_stalls();
    logic [31:0] value;
    longint active;
    longint accepted_before;
    edge_gap_percent = 30;
    node_gap_percent = 20;
    node_stall_percent = 30;
    ring_gap_max = 3;
    load_case("short");
    register_checks();
    forwarding_checks();
    // the layers check words 0 to 63; eight words of the upper half are written after them and read back
    load_coefficients(0, 63);
    for (int word = 64; word < 128; word += 9)
      load_coefficients(word, word);
    for (int word = 64; word < 128; word += 9)
      check_coefficients(word, word);

    // writes with address bit 10 set have no effect, and the last write to a word wins
    write_features(1);
    for (int i = 0; i < 8; i++)
      node_queue.push_back({1'b1, 11'h400 | 11'(i), ~features_1[i]});
    for (int i = 8; i < 16; i++) begin
      node_queue.push_back({1'b1, 11'(i), ~features_1[i]});
      node_queue.push_back({1'b1, 11'(i), features_1[i]});
    end
    node_drain("feature writes");

    // layer 1, held open before its last edge
    program_layer(1);
    stream_hold = 2;
    stream_append(1);
    start_layer_with(1, 32'h2);
    while (stream.size() > stream_hold)
      @(posedge clk);
    ring_read(STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h in a running layer, expected busy and not done", value));
    accepted_before = node_requests_accepted;
    for (int i = 0; i < 2 * config_word[0]; i++)
      node_queue.push_back({1'b1, 11'(i), features_2[i]});
    ring_write(ATOM_COUNT, config_word[0]);
    ring_write(EDGE_COUNT, layer_config(2, 0));
    shadow_edge_count = layer_config(2, 0);
    ring_write(LAYER2_SHIFT, layer_config(2, 1));
    ring_write(LAYER1_SHIFT, ~layer_config(1, 1) & 32'h1F1F);
    ring_check(EDGE_COUNT, layer_config(2, 0), "EDGE_COUNT written while busy");
    ring_check(LAYER2_SHIFT, layer_config(2, 1), "LAYER2_SHIFT written while busy");
    ring_check(LAYER1_SHIFT, ~layer_config(1, 1) & 32'h1F1F, "LAYER1_SHIFT written while busy");
    ring_check(CONTROL, 32'h0, "CONTROL while busy");
    ring_expect_error(1'b0, COEFF + 12'd10, 32'd0, "COEFF read while busy");
    ring_expect_error(1'b0, COEFF + 12'd11, 32'd0, "COEFF read while busy");
    ring_expect_error(1'b1, COEFF + 12'd10, 32'h1234_5678, "COEFF write while busy");
    ring_expect_error(1'b1, COEFF + 12'd11, 32'h9ABC_DEF0, "COEFF write while busy");
    ring_expect_error(1'b1, CONTROL, 32'h11, "start while busy");
    forwarding_checks();
    ring_read(STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h in a held layer, expected busy and not done", value));
    if (node_requests_accepted != accepted_before)
      fail("node-update requests accepted while a layer was busy");
    stream_hold = 0;
    finish_layer(1, 2048, active);
    check_coefficients(5, 5);
    ring_write(CONTROL, 32'h2);
    ring_check(STATUS, layer_config(1, 4), "STATUS after an abort while idle");
    node_drain("feature writes held by a layer");

    // layer 2 with reads in flight at its start; those taken before it see layer 1
    for (int i = 0; i < 300; i++)
      node_queue.push_back({1'b0, 11'(random_word() % 2048), 128'd0});
    stream_append(2);
    start_layer(2);
    while (stream.size() > 0)
      @(posedge clk);
    ring_write(CONTROL, 32'h2);
    finish_layer(2, 2048, active);
    ring_check(CONTROL, 32'h10, "CONTROL after layer 2");
    abort_corners();
    test_mode_reset();
  endtask

  // in scan test mode the reset pins reach the logic directly; the memories keep their contents
  task automatic test_mode_reset();
    logic [31:0] value;
    int open_edges;
    repeat (8) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    repeat (24) begin
      @(posedge clk);
      if (edge_ready || node_req_ready || node_rsp_valid)
        fail("compute port open during a reset in test mode");
    end
    #(0.3 * clk_period * 1ns);
    compute_reset_taken();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    open_edges = 0;
    while (!node_req_ready && open_edges < 8) begin
      @(posedge clk);
      open_edges++;
    end
    if (!node_req_ready)
      fail("node_req_ready still low 8 cycles after a reset in test mode");
    repeat (8) @(posedge ring_clk);
    test_mode = 1'b0;
    ring_check(IDENT, IDENT_VALUE, "IDENT after a reset in test mode");
    ring_check(RING_STATUS, 32'h1, "compute_reset after a reset in test mode");
    ring_write(RING_STATUS, 32'h1);
    ring_read_retry(STATUS, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads %h after a reset in test mode, expected 0", value));
    image_known = 1'b1;
    read_messages(4 * config_word[0]);
  endtask

  // main
  initial begin
    real watchdog_us;
    longint edges;
    longint cycles;
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, clk period %.3f ns, ring_clk period %.3f ns", test_name, seed, clk_period,
             RING_PERIOD);

    case (test_name)
      "workload": watchdog_us = 130.0;
      "after_errors": watchdog_us = 160.0;
      "errors":  watchdog_us = 250.0;
      default:   watchdog_us = 100.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0 * 1ns);
        abandon($sformatf("watchdog: run not finished after %.0f us", watchdog_us));
      end
    join_none

    initial_reset();
    case (test_name)
      "workload":            test_workload();
      "fullscale": begin
        pause_before_last_group = 1'b1;
        test_case("fullscale", "");
      end
      "long511": begin
        test_case("long511", "");
        test_case("singles", "rate1_edges_per_kcycle");
      end
      "groups128":           test_case("groups128", "rate128_edges_per_kcycle");
      "groups64":            test_case("groups64", "rate64_edges_per_kcycle");
      "errors":              test_errors();
      "after_errors":        test_after_errors();
      "compute_reset_sweep": test_compute_reset_sweep();
      "ring_reset_sweep":    test_ring_reset_sweep();
      "layer_reset":         test_layer_reset();
      "stalls":              test_stalls();
      default:               fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
