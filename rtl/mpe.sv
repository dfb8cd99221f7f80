module mpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] bcast_in,
  output logic [511:0] bcast_out,
  input  logic         edge_valid,
  input  logic [63:0]  edge_data,
  output logic         edge_ready,
  input  logic         node_req_valid,
  input  logic         node_req_write,
  input  logic [10:0]  node_req_addr,
  input  logic [127:0] node_req_wdata,
  output logic         node_req_ready,
  output logic         node_rsp_valid,
  output logic [127:0] node_rsp_rdata,
  input  logic         node_rsp_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic rst_n_sync;
  logic rst_n_sync_next;
  logic reset;
  logic port_open_next;
  logic ring_rst_n_sync;
  logic ring_rst_n_sync_next;
  logic ring_reset;
  logic ring_port_open_next;

  // position bus
  logic [511:0]      west_bus;
  logic [7:0][255:0] tile_bus_in;
  logic [7:0][255:0] tile_bus_out;

  // edge path
  logic [7:0]        queue_write_valid;
  logic [63:0]       queue_write_data;
  logic [7:0]        queue_write_ready;
  logic [7:0][8:0]   queue_occupancy;
  logic [7:0]        queue_empty;
  logic [7:0]        tile_edge_valid;
  logic [7:0][63:0]  tile_edge_data;
  logic [7:0]        tile_edge_ready;

  // gather
  logic [7:0]        gather_request_valid;
  logic [7:0][8:0]   gather_request_sender;
  logic [7:0]        gather_request_ready;
  logic [7:0][3:0]   gather_response_valid;
  logic [7:0][255:0] gather_response_data;
  logic [7:0]        gather_bank_enable;
  logic [7:0][7:0]   gather_bank_address;
  logic [7:0][63:0]  feature_read_data;
  logic              gather_empty;

  // scatter
  logic [7:0]        scatter_request_valid;
  logic [7:0][10:0]  scatter_request_address;
  logic [7:0][127:0] scatter_request_data;
  logic [7:0]        scatter_request_ready;
  logic [7:0]        scatter_bank_write;
  logic [7:0][7:0]   scatter_bank_address;
  logic [7:0][127:0] scatter_bank_data;
  logic              scatter_empty;

  // node port
  logic              port_hold_next;
  logic              port_quiescent;
  logic [7:0]        port_feature_write;
  logic [7:0]        port_feature_address;
  logic [127:0]      port_feature_data;
  logic [7:0]        port_message_read;
  logic [7:0]        port_message_address;
  logic [7:0][127:0] message_read_data;

  // control
  logic              command_valid;
  logic              command_write;
  logic [8:0]        command_address;
  logic [31:0]       command_write_data;
  logic              command_done;
  logic              command_error;
  logic [31:0]       command_read_data;
  logic              coeff_access_valid;
  logic              coeff_access_write;
  logic [7:0]        coeff_access_address;
  logic [31:0]       coeff_access_write_data;
  logic              coeff_access_done;
  logic [31:0]       coeff_access_read_data;
  logic              broadcast_start;
  logic              broadcast_layer;
  logic              broadcast_busy;
  logic              clear_valid;
  logic [7:0]        clear_address;
  logic              feeder_start;
  logic              feeder_run;
  logic              feeder_abort;
  logic [9:0]        feeder_atom_count;
  logic [19:0]       feeder_edge_count;
  logic [19:0]       edges_accepted;
  logic              feeder_finished;
  logic              feeder_count_error;
  logic              feeder_aborted;
  logic              feeder_range_error;
  logic              feeder_order_error;

  // tile control
  logic              coeff_valid;
  logic [4:0]        coeff_addr;
  logic [47:0]       coeff_data;
  logic              tile_start;
  logic [4:0]        tile_weight_shift;
  logic [4:0]        tile_message_shift;
  logic [7:0]        tile_idle;
  logic [7:0][1:0]   tile_scan_out;

  // resets: synchronized, then registered once more, as inside each tile. The ports close on the
  // synchronizer output already, a cycle before the logic takes the reset, so that no transfer completes
  // at an edge at which the synchronized reset is active. The ready and valid registers at the pins take
  // port_open_next, which is the open state of the ports one edge ahead.
  mpe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_sync),
    .rst_n_next (rst_n_sync_next)
  );

  always_ff @(posedge clk) begin
    reset <= ~rst_n_sync;
  end

  assign port_open_next = rst_n_sync_next & rst_n_sync;

  mpe_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ring_rst_n_sync),
    .rst_n_next (ring_rst_n_sync_next)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n_sync;
  end

  assign ring_port_open_next = ring_rst_n_sync_next & ring_rst_n_sync;

  // position bus: west edge, four tiles of a row, east edge
  mpe_bcast_edge #(.WIDTH(512)) u_bcast_west (
    .clk     (clk),
    .bus_in  (bcast_in),
    .bus_out (west_bus)
  );

  for (genvar t = 0; t < 8; t++) begin : g_bus
    if (t % 4 == 0) begin : g_west
      assign tile_bus_in[t] = west_bus[256 * (t / 4) +: 256];
    end else begin : g_chain
      assign tile_bus_in[t] = tile_bus_out[t - 1];
    end
  end

  mpe_bcast_edge #(.WIDTH(512)) u_bcast_east (
    .clk     (clk),
    .bus_in  ({tile_bus_out[7], tile_bus_out[3]}),
    .bus_out (bcast_out)
  );

  // The coefficient broadcast is registered again at each tile's spine edge, since the store sits at
  // the spine centre, half the die from the outer columns. Each stage is a module of its own, so that
  // synthesis keeps all eight copies.
  logic [7:0]        tile_coeff_valid;
  logic [7:0][4:0]   tile_coeff_addr;
  logic [7:0][47:0]  tile_coeff_data;

  for (genvar t = 0; t < 8; t++) begin : g_coeff
    mpe_coeff_stage u_stage (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (coeff_valid),
      .in_addr   (coeff_addr),
      .in_data   (coeff_data),
      .out_valid (tile_coeff_valid[t]),
      .out_addr  (tile_coeff_addr[t]),
      .out_data  (tile_coeff_data[t])
    );
  end

  // The layer start and the shift counts leave mpe_ctrl at the spine centre and are registered again at
  // each tile's spine edge in the same way.
  logic [7:0]        tile_start_staged;
  logic [7:0][4:0]   tile_weight_shift_staged;
  logic [7:0][4:0]   tile_message_shift_staged;

  for (genvar t = 0; t < 8; t++) begin : g_ctrl
    mpe_ctrl_stage u_stage (
      .clk               (clk),
      .reset             (reset),
      .in_start          (tile_start),
      .in_weight_shift   (tile_weight_shift),
      .in_message_shift  (tile_message_shift),
      .out_start         (tile_start_staged[t]),
      .out_weight_shift  (tile_weight_shift_staged[t]),
      .out_message_shift (tile_message_shift_staged[t])
    );
  end

  // tiles: t % 4 is the column from the west, t / 4 the row from the south
  for (genvar t = 0; t < 8; t++) begin : g_tile
    mpe_tile u_tile (
      .clk                (clk),
      .rst_n              (rst_n_sync),
      .bcast_in           (tile_bus_in[t]),
      .bcast_out          (tile_bus_out[t]),
      .edge_valid         (tile_edge_valid[t]),
      .edge_data          (tile_edge_data[t]),
      .edge_ready         (tile_edge_ready[t]),
      .gather_req_valid   (gather_request_valid[t]),
      .gather_req_sender  (gather_request_sender[t]),
      .gather_req_ready   (gather_request_ready[t]),
      .gather_rsp_valid   (gather_response_valid[t]),
      .gather_rsp_data    (gather_response_data[t]),
      .scatter_req_valid  (scatter_request_valid[t]),
      .scatter_req_addr   (scatter_request_address[t]),
      .scatter_req_data   (scatter_request_data[t]),
      .scatter_req_ready  (scatter_request_ready[t]),
      .coeff_valid        (tile_coeff_valid[t]),
      .coeff_addr         (tile_coeff_addr[t]),
      .coeff_data         (tile_coeff_data[t]),
      .ctrl_start         (tile_start_staged[t]),
      .ctrl_weight_shift  (tile_weight_shift_staged[t]),
      .ctrl_message_shift (tile_message_shift_staged[t]),
      .ctrl_idle          (tile_idle[t]),
      .scan_en            (scan_en),
      .scan_in            (scan_in[2 * t +: 2]),
      .scan_out           (tile_scan_out[t])
    );
  end

  // scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  // edge stream
  mpe_feeder u_feeder (
    .clk             (clk),
    .reset           (reset),
    .port_open_next  (port_open_next),
    .edge_valid      (edge_valid),
    .edge_data       (edge_data),
    .edge_ready      (edge_ready),
    .layer_start     (feeder_start),
    .run             (feeder_run),
    .abort           (feeder_abort),
    .atom_count      (feeder_atom_count),
    .edge_count      (feeder_edge_count),
    .edges_accepted  (edges_accepted),
    .finished        (feeder_finished),
    .count_error     (feeder_count_error),
    .aborted         (feeder_aborted),
    .range_error     (feeder_range_error),
    .order_error     (feeder_order_error),
    .queue_valid     (queue_write_valid),
    .queue_data      (queue_write_data),
    .queue_ready     (queue_write_ready),
    .queue_occupancy (queue_occupancy)
  );

  for (genvar t = 0; t < 8; t++) begin : g_queue
    mpe_edge_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .write_valid (queue_write_valid[t]),
      .write_data  (queue_write_data),
      .write_ready (queue_write_ready[t]),
      .read_valid  (tile_edge_valid[t]),
      .read_data   (tile_edge_data[t]),
      .read_ready  (tile_edge_ready[t]),
      .occupancy   (queue_occupancy[t]),
      .empty       (queue_empty[t])
    );
  end

  // crossbars
  mpe_gather_xbar u_gather (
    .clk            (clk),
    .reset          (reset),
    .request_valid  (gather_request_valid),
    .request_sender (gather_request_sender),
    .request_ready  (gather_request_ready),
    .response_valid (gather_response_valid),
    .response_data  (gather_response_data),
    .bank_enable    (gather_bank_enable),
    .bank_address   (gather_bank_address),
    .bank_read_data (feature_read_data),
    .empty          (gather_empty)
  );

  mpe_scatter_xbar u_scatter (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (scatter_request_valid),
    .request_address (scatter_request_address),
    .request_data    (scatter_request_data),
    .request_ready   (scatter_request_ready),
    .clear_valid     (clear_valid),
    .clear_address   (clear_address),
    .bank_write      (scatter_bank_write),
    .bank_address    (scatter_bank_address),
    .bank_data       (scatter_bank_data),
    .empty           (scatter_empty)
  );

  // feature banks: node port writes while idle, gather reads while busy
  for (genvar b = 0; b < 8; b++) begin : g_feature
    mpe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (gather_bank_enable[b] | port_feature_write[b]),
      .write      (port_feature_write[b]),
      .address    (gather_bank_enable[b] ? gather_bank_address[b] : port_feature_address),
      .write_data (port_feature_data[64 * (b % 2) +: 64]),
      .read_data  (feature_read_data[b])
    );
  end

  // message banks: clear and scatter write while busy, node port reads while idle
  for (genvar b = 0; b < 8; b++) begin : g_message
    mpe_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (scatter_bank_write[b] | port_message_read[b]),
      .write      (scatter_bank_write[b]),
      .address    (scatter_bank_write[b] ? scatter_bank_address[b] : port_message_address),
      .write_data (scatter_bank_data[b]),
      .read_data  (message_read_data[b])
    );
  end

  mpe_node_port u_node_port (
    .clk               (clk),
    .reset             (reset),
    .port_open_next    (port_open_next),
    .node_req_valid    (node_req_valid),
    .node_req_write    (node_req_write),
    .node_req_addr     (node_req_addr),
    .node_req_wdata    (node_req_wdata),
    .node_req_ready    (node_req_ready),
    .node_rsp_valid    (node_rsp_valid),
    .node_rsp_rdata    (node_rsp_rdata),
    .node_rsp_ready    (node_rsp_ready),
    .hold_next         (port_hold_next),
    .quiescent         (port_quiescent),
    .feature_write     (port_feature_write),
    .feature_address   (port_feature_address),
    .feature_data      (port_feature_data),
    .message_read      (port_message_read),
    .message_address   (port_message_address),
    .message_read_data (message_read_data)
  );

  mpe_coeff_store u_coeff_store (
    .clk               (clk),
    .reset             (reset),
    .access_valid      (coeff_access_valid),
    .access_write      (coeff_access_write),
    .access_address    (coeff_access_address),
    .access_write_data (coeff_access_write_data),
    .access_done       (coeff_access_done),
    .access_read_data  (coeff_access_read_data),
    .broadcast_start   (broadcast_start),
    .broadcast_layer   (broadcast_layer),
    .broadcast_busy    (broadcast_busy),
    .coeff_valid       (coeff_valid),
    .coeff_addr        (coeff_addr),
    .coeff_data        (coeff_data)
  );

  mpe_ctrl u_ctrl (
    .clk                     (clk),
    .reset                   (reset),
    .command_valid           (command_valid),
    .command_write           (command_write),
    .command_address         (command_address),
    .command_write_data      (command_write_data),
    .command_done            (command_done),
    .command_error           (command_error),
    .command_read_data       (command_read_data),
    .coeff_access_valid      (coeff_access_valid),
    .coeff_access_write      (coeff_access_write),
    .coeff_access_address    (coeff_access_address),
    .coeff_access_write_data (coeff_access_write_data),
    .coeff_access_done       (coeff_access_done),
    .coeff_access_read_data  (coeff_access_read_data),
    .broadcast_start         (broadcast_start),
    .broadcast_layer         (broadcast_layer),
    .broadcast_busy          (broadcast_busy),
    .port_hold_next          (port_hold_next),
    .port_quiescent          (port_quiescent),
    .clear_valid             (clear_valid),
    .clear_address           (clear_address),
    .feeder_start            (feeder_start),
    .feeder_run              (feeder_run),
    .feeder_abort            (feeder_abort),
    .feeder_atom_count       (feeder_atom_count),
    .feeder_edge_count       (feeder_edge_count),
    .edges_accepted          (edges_accepted),
    .feeder_finished         (feeder_finished),
    .feeder_count_error      (feeder_count_error),
    .feeder_aborted          (feeder_aborted),
    .feeder_range_error      (feeder_range_error),
    .feeder_order_error      (feeder_order_error),
    .tile_idle               (tile_idle),
    .queue_empty             (queue_empty),
    .gather_empty            (gather_empty),
    .scatter_empty           (scatter_empty),
    .tile_start              (tile_start),
    .tile_weight_shift       (tile_weight_shift),
    .tile_message_shift      (tile_message_shift)
  );

  mpe_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_port_open_next (ring_port_open_next),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .clk                 (clk),
    .reset               (reset),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_write_data  (command_write_data),
    .command_done        (command_done),
    .command_error       (command_error),
    .command_read_data   (command_read_data)
  );

endmodule
