module mpe_feeder (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_open_next,
  input  logic            edge_valid,
  input  logic [63:0]     edge_data,
  output logic            edge_ready,
  input  logic            layer_start,
  input  logic            run,
  input  logic            abort,
  input  logic [9:0]      atom_count,
  input  logic [19:0]     edge_count,
  output logic [19:0]     edges_accepted,
  output logic            finished,
  output logic            count_error,
  output logic            aborted,
  output logic            range_error,
  output logic            order_error,
  output logic [7:0]      queue_valid,
  output logic [63:0]     queue_data,
  input  logic [7:0]      queue_ready,
  input  logic [7:0][8:0] queue_occupancy
);

  localparam int SKID_DEPTH = 4;

  // intake state
  logic        transfer;
  logic        take;
  logic        hunting;
  logic        beat_phase;
  logic [19:0] remaining;
  logic        final_edge;
  logic        final_now;
  logic        count_edge;
  logic        count_reached;
  logic        count_reached_next;
  logic        aborted_next;
  logic        final_beat;
  logic        reached_if_beat;
  logic        aborted_if_beat;

  // input register, then the skid buffer: final edge flag and data
  logic        in_valid;
  logic        in_final;
  logic [63:0] in_data;
  logic [64:0] skid_entry [SKID_DEPTH];
  logic [2:0]  skid_count;
  logic [2:0]  skid_fill;
  logic [2:0]  skid_count_next;
  logic        skid_pop;
  logic [64:0] head;

  // group checks
  logic [8:0]  receiver;
  logic [8:0]  sender;
  logic        last;
  logic        head_final;
  logic        range_bad;
  logic        order_bad;
  logic        drop;
  logic        close;
  logic        keep;
  logic        kill;
  logic        group_open;
  logic [8:0]  group_receiver;
  logic [2:0]  group_queue;
  logic        closed_any;
  logic [8:0]  closed_receiver;
  logic        second_pending;
  logic        second_emit;
  logic [2:0]  second_target;
  logic        kill_second;

  // processing steps
  logic        step_first;
  logic        step_second;
  logic        step_lone;
  logic        step_kill_first;
  logic        step_kill_second;

  // output buffer to the queues: discard flag, queue, beat
  logic [67:0] out_entry [2];
  logic [1:0]  out_count;
  logic [1:0]  out_fill;
  logic        out_space;
  logic        out_pop;
  logic        out_push;
  logic        push_discard;
  logic [2:0]  push_target;
  logic [63:0] push_data;
  logic        out_discard;
  logic [2:0]  out_target;
  logic [3:0]  out_head_next;

  // steering
  logic [7:0][8:0] occupancy;
  logic [2:0]      best_queue;
  logic [2:0]      best_next;
  logic [3:0][2:0] pair_index_next;
  logic [3:0][8:0] pair_value_next;
  logic [3:0][2:0] pair_index;
  logic [3:0][8:0] pair_value;
  logic [1:0][2:0] quad_index;
  logic [1:0][8:0] quad_value;

  // intake
  // While the intake hunts for a first beat, beat_phase is 0 and the skid buffer is empty: a beat in
  // phase 1 is always taken, so the count and the abort follow the port's handshake alone.
  assign transfer = edge_valid & edge_ready;
  assign take = transfer & (~hunting | edge_data[63]);
  assign final_now = count_edge ? remaining == 20'd2 : final_edge;
  assign final_beat = beat_phase & final_now;
  assign count_reached_next = count_reached | (transfer & final_beat);
  assign aborted_next = aborted | (abort & ~count_reached_next);

  // edge_ready's next value comes from registers alone: while it is high, it is computed as if a beat
  // arrives at this edge, so that no path runs from the port's pins into it. A cycle without a beat can
  // then cost one cycle of edge_ready low, at the layer's last edge or with the skid buffer nearly full.
  assign reached_if_beat = count_reached | (edge_ready & final_beat);
  assign aborted_if_beat = aborted | (abort & ~reached_if_beat);

  // the edge counters follow a cycle after the beat, away from the input pins; edge_ready takes the port
  // state one edge ahead, so it falls with the synchronized reset
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_ready <= 1'b0;
      hunting <= 1'b1;
      beat_phase <= 1'b0;
      count_edge <= 1'b0;
      remaining <= 20'd0;
      final_edge <= 1'b0;
      count_reached <= 1'b1;
      aborted <= 1'b0;
      edges_accepted <= 20'd0;
    end else if (layer_start) begin
      edge_ready <= 1'b0;
      hunting <= 1'b1;
      beat_phase <= 1'b0;
      count_edge <= 1'b0;
      remaining <= edge_count;
      final_edge <= edge_count == 20'd1;
      count_reached <= edge_count == 20'd0;
      aborted <= 1'b0;
      edges_accepted <= 20'd0;
    end else begin
      edge_ready <= port_open_next & run & ~reached_if_beat & ~aborted_if_beat
                    & (skid_count_next + {2'd0, edge_ready} < 3'(SKID_DEPTH));
      count_reached <= count_reached_next;
      aborted <= aborted_next;
      count_edge <= transfer & beat_phase;
      if (take) begin
        hunting <= 1'b0;
        beat_phase <= ~beat_phase;
      end
      if (count_edge) begin
        remaining <= remaining - 20'd1;
        final_edge <= remaining == 20'd2;
        edges_accepted <= edges_accepted + 20'd1;
      end
    end
  end

  // the pins go straight to the input register
  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    in_final <= final_now;
    in_data <= edge_data;
  end

  // skid buffer
  assign skid_fill = skid_count - {2'd0, skid_pop};
  assign skid_count_next = skid_fill + {2'd0, in_valid};
  assign head = skid_entry[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (in_valid && skid_fill == 3'(i)) begin
        skid_entry[i] <= {in_final, in_data};
      end else if (skid_pop && i < SKID_DEPTH - 1) begin
        skid_entry[i] <= skid_entry[(i + 1) % SKID_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      skid_count <= 3'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // edge checks on beat 0
  assign receiver = head[8:0];
  assign sender = head[17:9];
  assign last = head[18];
  assign head_final = head[64];
  assign range_bad = {1'b0, receiver} >= atom_count || {1'b0, sender} >= atom_count;
  assign order_bad = group_open ? receiver != group_receiver : closed_any && receiver <= closed_receiver;
  assign drop = range_bad | order_bad;
  assign close = last | head_final;
  assign keep = ~drop;
  assign kill = drop & close & group_open;

  // beat 0 waits until its beat 1 is buffered, so an edge is never split by an abort
  assign out_space = out_count != 2'd2;
  assign step_first = !second_pending && !kill_second && skid_count >= 3'd2 && out_space;
  assign step_second = second_pending && out_space;
  assign step_lone = aborted && !in_valid && !second_pending && skid_count == 3'd1;
  assign step_kill_first = aborted && !in_valid && !second_pending && !kill_second && skid_count == 3'd0 && group_open && out_space;
  assign step_kill_second = kill_second && out_space;
  assign skid_pop = step_first | step_second | step_lone;

  // a dropped edge still takes a place in the output buffer, so that the checks do not reach the buffer's
  // enables; the output skips it
  always_comb begin
    out_push = 1'b0;
    push_discard = 1'b0;
    push_target = group_queue;
    push_data = head[63:0];
    if (step_first) begin
      out_push = 1'b1;
      push_discard = ~keep & ~kill;
      push_target = group_open ? group_queue : best_queue;
      push_data[18] = close;
      push_data[19] = kill;
      if (kill) begin
        push_data[8:0] = group_receiver;
      end
    end else if (step_second) begin
      out_push = 1'b1;
      push_discard = ~second_emit;
      push_target = second_target;
    end else if (step_kill_first) begin
      out_push = 1'b1;
      push_data = {44'd0, 2'b11, 9'd0, group_receiver};
    end else if (step_kill_second) begin
      out_push = 1'b1;
      push_data = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || layer_start) begin
      group_open <= 1'b0;
      group_receiver <= 9'd0;
      group_queue <= 3'd0;
      closed_any <= 1'b0;
      closed_receiver <= 9'd0;
      second_pending <= 1'b0;
      second_emit <= 1'b0;
      second_target <= 3'd0;
      kill_second <= 1'b0;
      count_error <= 1'b0;
      range_error <= 1'b0;
      order_error <= 1'b0;
    end else begin
      range_error <= step_first & range_bad;
      order_error <= step_first & order_bad;
      if (step_first) begin
        second_pending <= 1'b1;
        second_emit <= keep | kill;
        second_target <= push_target;
        if (head_final && !last) begin
          count_error <= 1'b1;
        end
        if (keep && !group_open) begin
          group_open <= 1'b1;
          group_receiver <= receiver;
          group_queue <= best_queue;
        end
        if (close && (keep || group_open)) begin
          group_open <= 1'b0;
          closed_any <= 1'b1;
          closed_receiver <= group_open ? group_receiver : receiver;
        end
      end
      if (step_second) begin
        second_pending <= 1'b0;
      end
      if (step_kill_first) begin
        kill_second <= 1'b1;
        group_open <= 1'b0;
        closed_any <= 1'b1;
        closed_receiver <= group_receiver;
      end
      if (step_kill_second) begin
        kill_second <= 1'b0;
      end
    end
  end

  // output buffer
  assign queue_data = out_entry[0][63:0];
  assign out_target = out_entry[0][66:64];
  assign out_discard = out_entry[0][67];
  assign out_pop = out_count != 2'd0 && (out_discard || queue_ready[out_target]);
  assign out_fill = out_count - {1'b0, out_pop};

  // The queue strobes leave a register of their own, decoded from the buffer's next head,
  // since the outer queues are half the spine away and add their occupancy after it.
  always_comb begin
    out_head_next = out_entry[0][67:64];
    if (out_push && out_fill == 2'd0) begin
      out_head_next = {push_discard, push_target};
    end else if (out_pop) begin
      out_head_next = out_entry[1][67:64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 8'd0;
    end else if (out_fill == 2'd0 && !out_push || out_head_next[3]) begin
      queue_valid <= 8'd0;
    end else begin
      queue_valid <= 8'd1 << out_head_next[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && out_fill == 2'd0) begin
      out_entry[0] <= {push_discard, push_target, push_data};
    end else if (out_pop) begin
      out_entry[0] <= out_entry[1];
    end
    if (out_push && out_fill == 2'd1) begin
      out_entry[1] <= {push_discard, push_target, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_fill + {1'b0, out_push};
    end
  end

  // steering: the queue with the fewest beats, lowest index on a tie; the choice is three cycles old
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_index_next[p] = occupancy[2 * p + 1] < occupancy[2 * p] ? 3'(2 * p + 1) : 3'(2 * p);
      pair_value_next[p] = occupancy[2 * p + 1] < occupancy[2 * p] ? occupancy[2 * p + 1] : occupancy[2 * p];
    end
    for (int q = 0; q < 2; q++) begin
      quad_index[q] = pair_value[2 * q + 1] < pair_value[2 * q] ? pair_index[2 * q + 1] : pair_index[2 * q];
      quad_value[q] = pair_value[2 * q + 1] < pair_value[2 * q] ? pair_value[2 * q + 1] : pair_value[2 * q];
    end
    best_next = quad_value[1] < quad_value[0] ? quad_index[1] : quad_index[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      best_queue <= 3'd0;
    end else begin
      occupancy <= queue_occupancy;
      best_queue <= best_next;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= pair_index_next;
    pair_value <= pair_value_next;
  end

  assign finished = (count_reached | aborted) && !in_valid && skid_count == 3'd0 && !second_pending && !kill_second
                    && !(aborted && group_open) && out_count == 2'd0;

endmodule
