module mpe_edge_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready,
  output logic [8:0]  occupancy,
  output logic        empty
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  stored_after_read;
  logic [8:0]  stored_next;
  logic        full_next;
  logic        push;
  logic        pop;
  logic        sram_read;
  logic        sram_read_next;
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_read_data;
  logic        in_flight;
  logic        out_valid;
  logic        out_valid_next;
  logic        write_ready_q;
  logic        read_refused;
  logic [8:0]  occupancy_up;
  logic [8:0]  occupancy_down;

  // the read of the next cycle is chosen a cycle ahead, so that the feeder sees a registered ready;
  // reads win the port, and at most one beat is read ahead of the tile
  // the feeder's push arrives late, so it enters these terms last
  assign push = write_valid & write_ready_q;
  assign pop = out_valid & read_ready;
  assign stored_after_read = stored - {8'd0, sram_read};
  assign stored_next = stored_after_read + {8'd0, push};
  assign full_next = push ? stored_after_read == 9'd255 : stored_after_read == 9'd256;
  assign out_valid_next = in_flight | (out_valid & ~read_ready);
  assign sram_read_next = (stored_after_read != 9'd0 || push) && !out_valid_next && !sram_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      sram_read <= 1'b0;
      in_flight <= 1'b0;
      out_valid <= 1'b0;
      write_ready_q <= 1'b0;
      occupancy <= 9'd0;
    end else begin
      write_pointer <= write_pointer + {7'd0, push};
      read_pointer <= read_pointer + {7'd0, sram_read};
      stored <= stored_next;
      sram_read <= sram_read_next;
      in_flight <= sram_read;
      out_valid <= out_valid_next;
      write_ready_q <= !sram_read_next && !full_next;
      if (push && !pop) begin
        occupancy <= occupancy_up;
      end else if (pop && !push) begin
        occupancy <= occupancy_down;
      end
    end
  end

  // The tile's read ready comes late from its pin, so push and pop only select a count
  // computed ahead of them.
  assign occupancy_up = occupancy + 9'd1;
  assign occupancy_down = occupancy - 9'd1;

  assign write_ready = write_ready_q;
  assign sram_enable = sram_read | push;
  assign sram_address = sram_read ? read_pointer : write_pointer;

  mpe_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (push),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_read_data)
  );

  // registered read path to the tile
  always_ff @(posedge clk) begin
    if (in_flight) begin
      read_data <= sram_read_data;
    end
  end

  assign read_valid = out_valid;
  assign empty = stored == 9'd0 && !sram_read && !in_flight && !out_valid;

  // tile reads win the port: a stored beat with nothing ahead of it toward the tile is never left unread at
  // two edges in a row, whatever the feeder writes
  assign read_refused = stored != 9'd0 && !sram_read && !in_flight && !out_valid;

  assert property (@(posedge clk) disable iff (reset) !(read_refused && $past(read_refused)));

endmodule
