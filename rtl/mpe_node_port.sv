module mpe_node_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_open_next,
  input  logic              node_req_valid,
  input  logic              node_req_write,
  input  logic [10:0]       node_req_addr,
  input  logic [127:0]      node_req_wdata,
  output logic              node_req_ready,
  output logic              node_rsp_valid,
  output logic [127:0]      node_rsp_rdata,
  input  logic              node_rsp_ready,
  input  logic              hold_next,
  output logic              quiescent,
  output logic [7:0]        feature_write,
  output logic [7:0]        feature_address,
  output logic [127:0]      feature_data,
  output logic [7:0]        message_read,
  output logic [7:0]        message_address,
  input  logic [7:0][127:0] message_read_data
);

  localparam int DEPTH = 5;
  localparam int SLOTS = DEPTH - 1;

  logic         transfer;
  logic         request_valid;
  logic         request_write;
  logic [10:0]  request_address;
  logic [127:0] request_data;

  logic         read_pending;
  logic [7:0]   read_select;
  logic [3:0][127:0] column_word;
  logic         word_pending;

  logic [127:0] response_entry [SLOTS];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [127:0] read_word;
  logic [2:0]   waiting;
  logic         head_load;
  logic         head_fill;
  logic         response_pop;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;

  assign transfer = node_req_valid & node_req_ready;

  // request register; the memories are driven straight from it
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= node_req_write;
    request_address <= node_req_addr;
    request_data <= node_req_wdata;
  end

  // a write sets words 2h and 2h + 1 of the atom, in banks {atom[0], h, 0} and {atom[0], h, 1}
  for (genvar b = 0; b < 8; b++) begin : g_feature
    assign feature_write[b] = request_valid & request_write & ~request_address[10] & (request_address[1:0] == 2'(b / 2));
  end

  assign feature_address = request_address[9:2];
  assign feature_data = request_data;

  // a read of word j of the atom goes to bank {atom[0], j}
  for (genvar b = 0; b < 8; b++) begin : g_message
    assign message_read[b] = request_valid & ~request_write & (request_address[2:0] == 3'(b));
  end

  assign message_address = request_address[10:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_valid & ~request_write;
    end
  end

  // The bank is held one-hot, since a binary select fanned out to 1,024 mux inputs and missed setup at
  // the slow corner (sign-off run S11). It is zero in a cycle without a read, so the column words stay at zero.
  always_ff @(posedge clk) begin
    read_select <= {8{request_valid & ~request_write}} & (8'd1 << request_address[2:0]);
  end

  // Column c of the spine holds banks c and c + 4, and each column registers its own word. The banks lie up to
  // 340 um from the port, which left 357 ps of setup at the slow corner with the read in one cycle (run M9).
  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      column_word[c] <= {128{read_select[c]}} & message_read_data[c]
                      | {128{read_select[c + 4]}} & message_read_data[c + 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= read_pending;
    end
  end

  assign read_word = column_word[0] | column_word[1] | column_word[2] | column_word[3];

  // response slots, then the head register on the pins. Every response is written to a slot, and the head
  // copies the oldest one, straight from the column words when no slot is waiting, so the latency is the same
  // as with no head. The head loads whenever it is empty or taken, so node_rsp_ready reaches its enable through
  // one gate.
  assign response_pop = node_rsp_valid & node_rsp_ready;
  assign head_load = ~node_rsp_valid | node_rsp_ready;
  assign head_fill = head_load & (waiting != 3'd0 | word_pending);

  always_ff @(posedge clk) begin
    if (word_pending) begin
      response_entry[write_slot] <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      node_rsp_rdata <= waiting != 3'd0 ? response_entry[read_slot] : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      waiting <= 3'd0;
    end else begin
      if (word_pending) begin
        write_slot <= write_slot == 2'(SLOTS - 1) ? 2'd0 : write_slot + 2'd1;
      end
      if (head_fill) begin
        read_slot <= read_slot == 2'(SLOTS - 1) ? 2'd0 : read_slot + 2'd1;
      end
      waiting <= waiting + {2'd0, word_pending} - {2'd0, head_fill};
    end
  end

  // every read holds a place from its acceptance on, so at most four wait in the slots behind the head
  assign outstanding_next = outstanding + {2'd0, transfer & ~node_req_write} - {2'd0, response_pop};

  // ready and valid take the port state one edge ahead, so they fall with the synchronized reset
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 3'd0;
      node_req_ready <= 1'b0;
      node_rsp_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      node_req_ready <= port_open_next & ~hold_next & (outstanding_next != 3'(DEPTH));
      node_rsp_valid <= port_open_next & (head_load ? waiting != 3'd0 | word_pending : node_rsp_valid);
    end
  end

  assign quiescent = ~request_valid & ~read_pending & ~word_pending;

  // the credit check keeps a response from landing on a slot that still waits
  assert property (@(posedge clk) disable iff (reset) !(word_pending && waiting == 3'(SLOTS)));

endmodule
