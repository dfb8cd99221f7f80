module mpe_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [8:0]  command_address,
  input  logic [31:0] command_write_data,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_read_data,
  output logic        coeff_access_valid,
  output logic        coeff_access_write,
  output logic [7:0]  coeff_access_address,
  output logic [31:0] coeff_access_write_data,
  input  logic        coeff_access_done,
  input  logic [31:0] coeff_access_read_data,
  output logic        broadcast_start,
  output logic        broadcast_layer,
  input  logic        broadcast_busy,
  output logic        port_hold_next,
  input  logic        port_quiescent,
  output logic        clear_valid,
  output logic [7:0]  clear_address,
  output logic        feeder_start,
  output logic        feeder_run,
  output logic        feeder_abort,
  output logic [9:0]  feeder_atom_count,
  output logic [19:0] feeder_edge_count,
  input  logic [19:0] edges_accepted,
  input  logic        feeder_finished,
  input  logic        feeder_count_error,
  input  logic        feeder_aborted,
  input  logic        feeder_range_error,
  input  logic        feeder_order_error,
  input  logic [7:0]  tile_idle,
  input  logic [7:0]  queue_empty,
  input  logic        gather_empty,
  input  logic        scatter_empty,
  output logic        tile_start,
  output logic [4:0]  tile_weight_shift,
  output logic [4:0]  tile_message_shift
);

  localparam logic [8:0] ADDRESS_CONTROL = 9'h010;
  localparam logic [8:0] ADDRESS_STATUS = 9'h011;
  localparam logic [8:0] ADDRESS_ATOM_COUNT = 9'h012;
  localparam logic [8:0] ADDRESS_EDGE_COUNT = 9'h013;
  localparam logic [8:0] ADDRESS_LAYER1_SHIFT = 9'h014;
  localparam logic [8:0] ADDRESS_LAYER2_SHIFT = 9'h015;
  localparam logic [8:0] ADDRESS_EDGES_ACCEPTED = 9'h016;

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    CLEAR,
    LAUNCH,
    RUN
  } state_t;

  state_t      state;
  logic        busy;
  logic        busy_next;
  logic        start_now;
  logic        end_now;
  logic        done;
  logic        error_order;
  logic        error_range;
  logic        layer;

  // programmed configuration
  logic [9:0]  atom_count;
  logic [19:0] edge_count;
  logic [4:0]  layer1_weight_shift;
  logic [4:0]  layer1_message_shift;
  logic [4:0]  layer2_weight_shift;
  logic [4:0]  layer2_message_shift;

  // command decode
  logic        is_coeff;
  logic        is_start;
  logic        is_abort;
  logic        coeff_wait;
  logic [31:0] register_read_data;
  logic        register_error;

  // end of layer
  logic        all_idle;
  logic [2:0]  idle_cycles;
  logic        clear_last;

  assign is_coeff = command_address[8];
  assign is_start = command_write && command_address == ADDRESS_CONTROL && command_write_data[0];
  assign is_abort = command_write && command_address == ADDRESS_CONTROL && command_write_data[1] && !command_write_data[0];
  assign start_now = command_valid && is_start && !busy;
  assign busy = state != IDLE;
  assign end_now = state == RUN && all_idle && idle_cycles == 3'd7;
  assign busy_next = start_now | (busy & ~end_now);
  assign port_hold_next = busy_next;

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      atom_count <= 10'd0;
      edge_count <= 20'd0;
      layer1_weight_shift <= 5'd0;
      layer1_message_shift <= 5'd0;
      layer2_weight_shift <= 5'd0;
      layer2_message_shift <= 5'd0;
    end else if (command_valid && command_write) begin
      case (command_address)
        ADDRESS_ATOM_COUNT: begin
          atom_count <= command_write_data[9:0];
        end
        ADDRESS_EDGE_COUNT: begin
          edge_count <= command_write_data[19:0];
        end
        ADDRESS_LAYER1_SHIFT: begin
          layer1_weight_shift <= command_write_data[4:0];
          layer1_message_shift <= command_write_data[12:8];
        end
        ADDRESS_LAYER2_SHIFT: begin
          layer2_weight_shift <= command_write_data[4:0];
          layer2_message_shift <= command_write_data[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // register reads
  always_comb begin
    register_read_data = 32'd0;
    register_error = 1'b0;
    case (command_address)
      ADDRESS_CONTROL: begin
        register_read_data[4] = layer;
        register_error = is_start && busy;
      end
      ADDRESS_STATUS: begin
        register_read_data[0] = busy;
        register_read_data[1] = done;
        register_read_data[8] = feeder_count_error;
        register_read_data[9] = feeder_aborted;
        register_read_data[10] = error_order;
        register_read_data[11] = error_range;
      end
      ADDRESS_ATOM_COUNT: begin
        register_read_data[9:0] = atom_count;
      end
      ADDRESS_EDGE_COUNT: begin
        register_read_data[19:0] = edge_count;
      end
      ADDRESS_LAYER1_SHIFT: begin
        register_read_data[4:0] = layer1_weight_shift;
        register_read_data[12:8] = layer1_message_shift;
      end
      ADDRESS_LAYER2_SHIFT: begin
        register_read_data[4:0] = layer2_weight_shift;
        register_read_data[12:8] = layer2_message_shift;
      end
      ADDRESS_EDGES_ACCEPTED: begin
        register_read_data[19:0] = edges_accepted;
      end
      default: begin
        register_error = !is_coeff || busy;
      end
    endcase
    if (command_write) begin
      register_read_data = 32'd0;
    end
  end

  // answers; a memory access waits for the coefficient store
  always_ff @(posedge clk) begin
    if (reset) begin
      command_done <= 1'b0;
      command_error <= 1'b0;
      coeff_access_valid <= 1'b0;
      coeff_wait <= 1'b0;
    end else begin
      coeff_access_valid <= command_valid & is_coeff & ~busy;
      if (command_valid && !(is_coeff && !busy)) begin
        command_done <= 1'b1;
        command_error <= register_error;
      end else if (coeff_wait && coeff_access_done) begin
        command_done <= 1'b1;
        command_error <= 1'b0;
      end else begin
        command_done <= 1'b0;
        command_error <= 1'b0;
      end
      if (command_valid && is_coeff && !busy) begin
        coeff_wait <= 1'b1;
      end else if (coeff_access_done) begin
        coeff_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_read_data <= register_read_data;
    end else if (coeff_wait && coeff_access_done) begin
      command_read_data <= command_write ? 32'd0 : coeff_access_read_data;
    end
    coeff_access_write <= command_write;
    coeff_access_address <= command_address[7:0];
    coeff_access_write_data <= command_write_data;
  end

  // layer sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      layer <= 1'b0;
      done <= 1'b0;
      error_order <= 1'b0;
      error_range <= 1'b0;
      feeder_start <= 1'b0;
      feeder_run <= 1'b0;
      feeder_abort <= 1'b0;
      broadcast_start <= 1'b0;
      clear_valid <= 1'b0;
      clear_address <= 8'd0;
      tile_start <= 1'b0;
    end else begin
      feeder_start <= start_now;
      feeder_abort <= command_valid & is_abort & busy;
      broadcast_start <= state == QUIESCE && port_quiescent;
      tile_start <= state == LAUNCH;
      if (feeder_order_error) begin
        error_order <= 1'b1;
      end
      if (feeder_range_error) begin
        error_range <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start_now) begin
            state <= QUIESCE;
            layer <= command_write_data[4];
            done <= 1'b0;
            error_order <= 1'b0;
            error_range <= 1'b0;
          end
        end
        QUIESCE: begin
          if (port_quiescent) begin
            state <= CLEAR;
            clear_valid <= 1'b1;
            clear_address <= 8'd0;
          end
        end
        CLEAR: begin
          if (clear_valid) begin
            clear_valid <= !clear_last;
            clear_address <= clear_address + 8'd1;
          end else if (!broadcast_busy && !broadcast_start) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= RUN;
          feeder_run <= 1'b1;
        end
        RUN: begin
          if (end_now) begin
            state <= IDLE;
            feeder_run <= 1'b0;
            done <= ~feeder_count_error & ~feeder_aborted;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign clear_last = clear_address == 8'hff;

  // configuration of the running layer
  always_ff @(posedge clk) begin
    if (reset) begin
      feeder_atom_count <= 10'd0;
      feeder_edge_count <= 20'd0;
      tile_weight_shift <= 5'd0;
      tile_message_shift <= 5'd0;
      broadcast_layer <= 1'b0;
    end else if (start_now) begin
      feeder_atom_count <= atom_count;
      feeder_edge_count <= edge_count;
      tile_weight_shift <= command_write_data[4] ? layer2_weight_shift : layer1_weight_shift;
      tile_message_shift <= command_write_data[4] ? layer2_message_shift : layer1_message_shift;
      broadcast_layer <= command_write_data[4];
    end
  end

  // the layer ends after eight quiet cycles, which covers the tiles' registered idle flags and
  // the gather's registered empty flag
  always_ff @(posedge clk) begin
    if (reset) begin
      all_idle <= 1'b0;
      idle_cycles <= 3'd0;
    end else begin
      all_idle <= feeder_finished && tile_idle == 8'hff && queue_empty == 8'hff && gather_empty && scatter_empty;
      if (!all_idle || state != RUN) begin
        idle_cycles <= 3'd0;
      end else if (idle_cycles != 3'd7) begin
        idle_cycles <= idle_cycles + 3'd1;
      end
    end
  end

endmodule
