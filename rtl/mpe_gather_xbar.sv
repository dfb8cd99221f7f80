module mpe_gather_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic [7:0]        request_valid,
  input  logic [7:0][8:0]   request_sender,
  output logic [7:0]        request_ready,
  output logic [7:0][3:0]   response_valid,
  output logic [7:0][255:0] response_data,
  output logic [7:0]        bank_enable,
  output logic [7:0][7:0]   bank_address,
  input  logic [7:0][63:0]  bank_read_data,
  output logic              empty
);

  // tile edge
  logic [7:0][3:0]  pending;
  logic [7:0][8:0]  sender;

  // bank side, indexed [bank][tile]
  logic [7:0][7:0]  bank_request;
  logic [7:0][7:0]  bank_grant;
  logic [7:0][7:0]  grant_q;
  logic [7:0]       bank_valid;
  logic [7:0][2:0]  bank_tile;

  // memory cycle, then read data at the bank, its tile decoded
  logic [7:0]       access_valid;
  logic [7:0][2:0]  access_tile;
  logic [7:0][7:0]  read_hit;
  logic [7:0]       read_valid;
  logic [7:0][63:0] read_data;

  // tile edge: the request stays until each of its four banks has granted it, and a grant masks its
  // tile at the bank until the tile edge has seen it
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [3:0] pending_next;
    logic [3:0] granted;
    logic       ready_q;
    logic [7:0] hit;

    for (genvar j = 0; j < 4; j++) begin : g_word
      assign granted[j] = grant_q[j][t] | grant_q[j + 4][t];
    end

    assign pending_next = request_valid[t] && ready_q ? 4'hf : pending[t] & ~granted;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[t] <= 4'd0;
        ready_q <= 1'b0;
      end else begin
        pending[t] <= pending_next;
        ready_q <= pending_next == 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[t] && ready_q) begin
        sender[t] <= request_sender[t];
      end
    end

    assign request_ready[t] = ready_q;

    // sender s has word j in bank {s[0], j}
    for (genvar b = 0; b < 8; b++) begin : g_request
      assign bank_request[b][t] = pending[t][b % 4] & (sender[t][0] == 1'(b / 4)) & ~grant_q[b][t];
      assign hit[b] = read_hit[b][t];
    end

    // response, registered again at the tile edge; word j comes from bank j or bank j + 4
    for (genvar j = 0; j < 4; j++) begin : g_response
      always_ff @(posedge clk) begin
        if (reset) begin
          response_valid[t][j] <= 1'b0;
        end else begin
          response_valid[t][j] <= hit[j] | hit[j + 4];
        end
      end

      always_ff @(posedge clk) begin
        response_data[t][64 * j +: 64] <= ({64{hit[j]}} & read_data[j]) | ({64{hit[j + 4]}} & read_data[j + 4]);
      end
    end
  end

  // per-bank round robin
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0] priority_mask;
    logic [7:0] masked;
    logic [7:0] masked_first;
    logic [7:0] request_first;
    logic [7:0] address_next;
    logic [2:0] tile_next;

    // the first request at or after the pointer, else the first request; each found with an OR prefix
    assign masked = bank_request[b] & priority_mask;
    assign masked_first[0] = masked[0];
    assign request_first[0] = bank_request[b][0];
    for (genvar t = 1; t < 8; t++) begin : g_first
      assign masked_first[t] = masked[t] & ~|masked[t - 1:0];
      assign request_first[t] = bank_request[b][t] & ~|bank_request[b][t - 1:0];
    end
    assign bank_grant[b] = masked != 8'd0 ? masked_first : request_first;

    assign address_next = (sender[0][8:1] & {8{bank_grant[b][0]}})
                          | (sender[1][8:1] & {8{bank_grant[b][1]}})
                          | (sender[2][8:1] & {8{bank_grant[b][2]}})
                          | (sender[3][8:1] & {8{bank_grant[b][3]}})
                          | (sender[4][8:1] & {8{bank_grant[b][4]}})
                          | (sender[5][8:1] & {8{bank_grant[b][5]}})
                          | (sender[6][8:1] & {8{bank_grant[b][6]}})
                          | (sender[7][8:1] & {8{bank_grant[b][7]}});

    assign tile_next[0] = bank_grant[b][1] | bank_grant[b][3] | bank_grant[b][5] | bank_grant[b][7];
    assign tile_next[1] = bank_grant[b][2] | bank_grant[b][3] | bank_grant[b][6] | bank_grant[b][7];
    assign tile_next[2] = bank_grant[b][4] | bank_grant[b][5] | bank_grant[b][6] | bank_grant[b][7];

    always_ff @(posedge clk) begin
      if (reset) begin
        grant_q[b] <= 8'd0;
        priority_mask <= 8'd0;
        bank_valid[b] <= 1'b0;
      end else begin
        grant_q[b] <= bank_grant[b];
        bank_valid[b] <= bank_request[b] != 8'd0;
        if (bank_request[b] != 8'd0) begin
          priority_mask <= ~(bank_grant[b] | (bank_grant[b] - 8'd1));
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= address_next;
      bank_tile[b] <= tile_next;
    end

    // Read data registered at the bank, the cycle after the memory access. The tile is decoded into
    // one flop per tile, since a single valid bit and a compare drove 512 response selects and missed
    // setup at the slow corner (sign-off run S11).
    always_ff @(posedge clk) begin
      if (reset) begin
        access_valid[b] <= 1'b0;
        read_hit[b] <= 8'd0;
      end else begin
        access_valid[b] <= bank_valid[b];
        read_hit[b] <= {7'd0, access_valid[b]} << access_tile[b];
      end
    end

    assign read_valid[b] = read_hit[b] != 8'd0;

    always_ff @(posedge clk) begin
      access_tile[b] <= bank_tile[b];
      read_data[b] <= bank_read_data[b];
    end
  end

  assign bank_enable = bank_valid;

  // Registered, so that the reduction over the whole crossbar ends inside it: run M11's worst
  // setup path ran from pending[19] through this reduction into the control's all_idle register
  // (-94.8 ps at SS). The control's eight quiet cycles cover the cycle that this adds.
  always_ff @(posedge clk) begin
    if (reset) begin
      empty <= 1'b1;
    end else begin
      empty <= pending == '0 && bank_valid == 8'd0 && access_valid == 8'd0 && read_valid == 8'd0 && response_valid == '0;
    end
  end

endmodule
