// Distribution store of client rows in two SRAM banks, with a bypass for empty clients.
module sgm_dist_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [7:0]        row_valid,
  input  logic [8*512-1:0]  row_data,
  output logic [7:0]        row_ready,

  output logic [7:0]        serve_request,   // client can take the next output pick
  input  logic [7:0]        serve_grant,     // one-hot pick, zero when idle
  output logic              send_valid,      // row for the output register at this edge
  output logic [2:0]        send_client,
  output logic [511:0]      send_data
);

  // CLIENT STATE
  logic [7:0][3:0] write_index;      // next row slot to fill
  logic [7:0][3:0] read_index;       // next row slot to send
  logic [7:0][4:0] held_count;       // rows taken and not yet picked
  logic [7:0][4:0] stored_count;     // rows stored or to be written, not yet picked
  logic [7:0]      client_full;
  logic [7:0]      stored_any;
  logic [7:0][7:0] pair_bank;        // bank of the even row of each pair
  logic [7:0]      odd_bank;         // bank of the next odd row to fill
  logic [7:0]      next_bank;        // bank of the next row to send

  // INTAKE SLOTS
  // Each bank takes rows into two slots. The older row, the head, is
  // written or bypassed. It waits while its bank's macro inputs take a read
  // or while it is open, and the other slot can take the next row meanwhile.
  // The slot that a row leaves from also drives the macro's write data and
  // the bypass row in the next cycle, so a bank with both slots full takes no
  // row.
  logic [1:0][1:0]         slot_valid;
  logic [1:0][1:0]         slot_open;        // neither stored nor bypassed yet
  logic [1:0][1:0][7:0]    slot_owner;       // one-hot client
  logic [1:0][1:0][2:0]    slot_client;
  logic [1:0][1:0][5:0]    slot_address;
  logic [1:0][1:0][511:0]  slot_data;
  logic [1:0]              intake_head;      // slot of the head row
  logic [1:0]              intake_valid;
  logic [1:0][7:0]         intake_owner;
  logic [1:0][2:0]         intake_client;
  logic [1:0][5:0]         intake_address;

  // MACRO INPUT REGISTERS
  logic [1:0]              macro_enable;
  logic [1:0]              macro_write;
  logic [1:0][5:0]         macro_address;
  logic [1:0][511:0]       macro_data;
  logic [1:0]              macro_bypass;     // holds a bypass row, macro idle
  logic [1:0]              macro_slot;       // slot that the write or bypass row left
  logic [1:0][2:0]         macro_client;

  // READ PIPELINE
  logic [7:0]              request_owner;    // read picked, macro inputs next
  logic                    request_bank;
  logic [5:0]              request_address;
  logic [7:0]              issue_owner;      // read at the macro inputs
  logic [7:0]              access_owner;     // macro read in progress
  logic [7:0]              return_owner;     // read data registered
  logic                    issue_bank;
  logic                    access_bank;
  logic [2:0]              return_client;
  logic [511:0]            read_data;
  logic [1:0][511:0]       macro_read_data;
  logic                    access_valid;
  logic                    return_valid;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      client_full[c] = held_count[c][4];
      stored_any[c] = |stored_count[c];
    end
  end

  assign access_valid = |access_owner;
  assign return_valid = |return_owner;

  // BANK ORDER
  // A picked read takes its bank's macro inputs at the next edge, and the
  // head row waits.
  logic [1:0] bank_read;
  logic [1:0] intake_wait;
  logic [1:0] intake_full;
  logic [1:0] load_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      intake_valid[b] = slot_valid[b][intake_head[b]];
      intake_owner[b] = slot_owner[b][intake_head[b]];
      intake_client[b] = slot_client[b][intake_head[b]];
      intake_address[b] = slot_address[b][intake_head[b]];
      intake_full[b] = &slot_valid[b];
      load_slot[b] = intake_head[b] ^ intake_valid[b];
      bank_read[b] = (|request_owner) & (request_bank == b[0]);
      intake_wait[b] = intake_valid[b] & bank_read[b];
    end
  end

  // WRITE ARBITRATION
  // The rows of a client go in pairs to both banks at one address, and the
  // even row of a pair may take either bank, so rows of clients that run in
  // step spread over both. One pointer serves both banks: the preferred bank
  // takes the first request after the pointer and the other bank the last
  // one, which keeps the two picks apart without a second arbiter in series.
  logic [1:0][7:0] bank_request;
  logic [1:0][7:0] first_pick;
  logic [1:0][7:0] last_pick;
  logic [1:0][7:0] bank_grant;
  logic [7:1]      grant_mask;       // clients after the last first pick
  logic [1:0]      bank_take;
  logic            prefer_bank;      // bank with fewer rows held

  function automatic logic [7:0] lowest_one(input logic [7:0] vector);
    logic [7:0] result;
    logic       seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
    return result;
  endfunction

  function automatic logic [7:0] highest_one(input logic [7:0] vector);
    logic [7:0] result;
    logic       seen;
    result = '0;
    seen = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      result[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
    return result;
  endfunction

  function automatic logic [7:1] above_mask(input logic [7:0] onehot);
    logic [7:1] result;
    logic       seen;
    result = '0;
    seen = onehot[0];
    for (int i = 1; i < 8; i++) begin
      result[i] = seen;
      seen = seen | onehot[i];
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 8; g++) begin
        bank_request[b][g] = row_valid[g] & ~client_full[g] & ~intake_full[b]
                           & (~write_index[g][0] | (odd_bank[g] == b[0]));
      end
      if (|(bank_request[b] & {grant_mask, 1'b0})) begin
        first_pick[b] = lowest_one(bank_request[b] & {grant_mask, 1'b0});
      end else begin
        first_pick[b] = lowest_one(bank_request[b]);
      end
      if (|(bank_request[b] & ~{grant_mask, 1'b0})) begin
        last_pick[b] = highest_one(bank_request[b] & ~{grant_mask, 1'b0});
      end else begin
        last_pick[b] = highest_one(bank_request[b]);
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (prefer_bank == b[0] || ~|first_pick[~b[0]]) begin
        bank_grant[b] = first_pick[b];
      end else begin
        bank_grant[b] = last_pick[b] & ~first_pick[~b[0]];
      end
      bank_take[b] = |bank_grant[b];
    end
  end

  assign row_ready = bank_grant[0] | bank_grant[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_mask <= '0;
    end else if (|row_ready) begin
      grant_mask <= above_mask(bank_take[prefer_bank] ? bank_grant[prefer_bank] : bank_grant[~prefer_bank]);
    end
  end

  // INTAKE SELECT
  logic [1:0][511:0] select_data;
  logic [1:0][2:0]   select_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      select_data[b] = '0;
      select_slot[b] = '0;
      for (int g = 0; g < 8; g++) begin
        select_data[b] = select_data[b] | ({512{bank_grant[b][g]}} & row_data[512*g +: 512]);
        select_slot[b] = select_slot[b] | ({3{bank_grant[b][g]}} & write_index[g][3:1]);
      end
    end
  end

  // The head row leaves when it is written or bypassed.
  logic [1:0] intake_leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_open <= '0;
      slot_owner <= '0;
      intake_head <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < 2; n++) begin
          slot_open[b][n] <= (bank_take[b] & (load_slot[b] == n[0]))
                           | (slot_open[b][n] & |(slot_owner[b][n] & keep_open)
                              & ~(intake_leave[b] & (intake_head[b] == n[0])));
          if (bank_take[b] && load_slot[b] == n[0]) begin
            slot_valid[b][n] <= 1'b1;
            slot_owner[b][n] <= bank_grant[b];
          end else if (intake_leave[b] && intake_head[b] == n[0]) begin
            slot_valid[b][n] <= 1'b0;
            slot_owner[b][n] <= '0;
          end
        end
        intake_head[b] <= intake_head[b] ^ intake_leave[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 2; n++) begin
        if (bank_take[b] && load_slot[b] == n[0]) begin
          slot_client[b][n] <= encode(bank_grant[b]);
          slot_address[b][n] <= {encode(bank_grant[b]), select_slot[b]};
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_intake
    for (genvar n = 0; n < 2; n++) begin : g_slot
      logic slot_clock;

      sgm_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((bank_take[b] & (load_slot[b] == n[0])) | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      logic [511:0] data_held;

      always_ff @(posedge slot_clock) begin
        data_held <= select_data[b];
      end

      assign slot_data[b][n] = data_held;
    end
  end

  // OUTPUT REQUESTS
  // A bypass row lands in the output register one cycle after its pick, so it
  // must not meet a read picked three cycles earlier, which is now in the
  // macro, nor pass a read of its own client that has not reached the read
  // register. A client's next row can be read once it is in its bank or
  // leaves the head slot for it in this cycle, so only a row that waits in a
  // head slot or stands behind one holds its client back.
  logic [7:0] next_at_head;
  logic [7:0] reading;
  logic [7:0] head_waits;
  logic [7:0] read_ready;
  logic [7:0] bypass_ready;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      next_at_head[c] = intake_owner[next_bank[c]][c];
    end
  end

  assign reading = request_owner | issue_owner | access_owner;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_waits[c] = 1'b0;
      for (int n = 0; n < 2; n++) begin
        if (slot_owner[next_bank[c]][n][c]
            && slot_address[next_bank[c]][n][2:0] == read_index[c][3:1]
            && (intake_head[next_bank[c]] != n[0] || bank_read[next_bank[c]])) begin
          head_waits[c] = 1'b1;
        end
      end
      read_ready[c] = stored_any[c] & ~head_waits[c];
      bypass_ready[c] = next_at_head[c] & ~stored_any[c] & ~reading[c] & ~access_valid;
    end
  end

  assign serve_request = read_ready | bypass_ready;

  // PICK DECODE
  // An open row is stored in the cycle it is not picked, with two exceptions
  // for a client with nothing stored. Its rows stay open while a bypass row
  // of the client leaves, and while its last read is still ahead of the read
  // register and no other client has a row in the store or at its input.
  // Storing a row behind its own client's read would put the next row behind
  // this row's read, and so on, which kept a client on the bank path for as
  // long as its rows kept coming. With other clients about, the open rows
  // would take the slots that those clients need.
  logic [7:0] read_pick;
  logic [7:0] bypass_pick;
  logic [7:0] keep_open;
  logic [7:0] busy;
  logic [7:0] alone;
  logic [7:0][2:0] store_count;
  logic       read_bank;
  logic [2:0] read_client;
  logic [2:0] read_slot;
  logic [1:0] bank_bypass;
  logic [1:0] head_open;
  logic [1:0] intake_write;

  assign read_pick = serve_grant & stored_any;
  assign bypass_pick = serve_grant & ~stored_any;
  assign keep_open = ~stored_any & ((reading & alone) | bypass_ready);
  assign read_client = encode(read_pick);

  always_comb begin
    busy = row_valid | stored_any | reading;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 2; n++) begin
        busy = busy | slot_owner[b][n];
      end
    end
    for (int c = 0; c < 8; c++) begin
      alone[c] = ~|(busy & ~(8'd1 << c));
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      store_count[c] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < 2; n++) begin
          if (slot_open[b][n] && slot_owner[b][n][c] && !keep_open[c]) begin
            store_count[c] = store_count[c] + 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    read_slot = '0;
    read_bank = 1'b0;
    for (int c = 0; c < 8; c++) begin
      read_slot = read_slot | ({3{read_pick[c]}} & read_index[c][3:1]);
      read_bank = read_bank | (read_pick[c] & next_bank[c]);
    end
    for (int b = 0; b < 2; b++) begin
      bank_bypass[b] = |(intake_owner[b] & bypass_pick & (b[0] ? next_bank : ~next_bank));
      head_open[b] = |(intake_owner[b] & keep_open);
      intake_write[b] = intake_valid[b] & ~bank_bypass[b] & ~head_open[b];
      intake_leave[b] = (intake_write[b] & ~bank_read[b]) | bank_bypass[b];
    end
  end

  // CLIENT COUNTERS
  logic [7:0][3:0] read_index_next;
  logic [7:0]      next_bank_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      read_index_next[c] = read_index[c] + 4'(serve_grant[c]);
      if (row_ready[c] && write_index[c] == read_index_next[c]) begin
        next_bank_next[c] = bank_grant[1][c];
      end else begin
        next_bank_next[c] = pair_bank[c][read_index_next[c][3:1]] ^ read_index_next[c][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      held_count <= '0;
      stored_count <= '0;
      next_bank <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        read_index[c] <= read_index_next[c];
        next_bank[c] <= next_bank_next[c];
        if (row_ready[c]) begin
          write_index[c] <= write_index[c] + 4'd1;
        end
        if (row_ready[c] && !serve_grant[c]) begin
          held_count[c] <= held_count[c] + 5'd1;
        end else if (!row_ready[c] && serve_grant[c]) begin
          held_count[c] <= held_count[c] - 5'd1;
        end
        stored_count[c] <= stored_count[c] + 5'(store_count[c]) - 5'(read_pick[c]);
      end
    end
  end

  // PAIR BANKS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (row_ready[c] && !write_index[c][0]) begin
        pair_bank[c][write_index[c][3:1]] <= bank_grant[1][c];
        odd_bank[c] <= bank_grant[0][c];
      end
    end
  end

  // BANK PREFERENCE
  // The next lone row goes to the bank that holds fewer rows, and on a tie
  // to the bank that did not take the last one.
  logic [1:0][6:0] bank_load;
  logic [1:0][6:0] bank_load_next;
  logic [1:0]      bank_leave;

  always_comb begin
    bank_leave[0] = |(serve_grant & ~next_bank);
    bank_leave[1] = |(serve_grant & next_bank);
    for (int b = 0; b < 2; b++) begin
      bank_load_next[b] = bank_load[b] + 7'(bank_take[b]) - 7'(bank_leave[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_load <= '0;
      prefer_bank <= 1'b0;
    end else begin
      bank_load <= bank_load_next;
      if (bank_load_next[0] < bank_load_next[1]) begin
        prefer_bank <= 1'b0;
      end else if (bank_load_next[1] < bank_load_next[0]) begin
        prefer_bank <= 1'b1;
      end else if (bank_take != 2'b00) begin
        prefer_bank <= ~prefer_bank;
      end
    end
  end

  // MACRO INPUT CONTROL
  // The read of the request stage takes the macro inputs; otherwise the
  // head row is written, unless the pick takes it as a bypass row or it
  // stays open. A bypass row does not use the macro, so it can leave beside a
  // read.
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_bypass <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        macro_enable[b] <= bank_read[b] | intake_write[b];
        macro_write[b] <= ~bank_read[b] & intake_write[b];
        macro_bypass[b] <= bank_bypass[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      macro_address[b] <= bank_read[b] ? request_address : intake_address[b];
      macro_slot[b] <= intake_head[b];
      if (intake_valid[b]) begin
        macro_client[b] <= intake_client[b];
      end
    end
  end

  // READ PIPELINE STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      request_owner <= '0;
      issue_owner <= '0;
      access_owner <= '0;
      return_owner <= '0;
    end else begin
      request_owner <= read_pick;
      issue_owner <= request_owner;
      access_owner <= issue_owner;
      return_owner <= access_owner;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= read_bank;
    request_address <= {read_client, read_slot};
    issue_bank <= request_bank;
    access_bank <= issue_bank;
    return_client <= encode(access_owner);
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign macro_data[b] = slot_data[b][macro_slot[b]];

    sgm_sram_64x256 u_low (
      .clk        (clk),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (macro_address[b]),
      .write_data (macro_data[b][255:0]),
      .read_data  (macro_read_data[b][255:0])
    );

    sgm_sram_64x256 u_high (
      .clk        (clk),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (macro_address[b]),
      .write_data (macro_data[b][511:256]),
      .read_data  (macro_read_data[b][511:256])
    );
  end

  // READ REGISTER
  // One read returns in a cycle, so both banks share the register.
  logic read_clock;

  sgm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_read_data[access_bank];
  end

  // OUTPUT SELECT
  // Reads and bypass rows never meet at one edge, so the selects come
  // straight from flops.
  always_comb begin
    send_valid = return_valid | macro_bypass[0] | macro_bypass[1];
    if (return_valid) begin
      send_client = return_client;
      send_data = read_data;
    end else if (macro_bypass[0]) begin
      send_client = macro_client[0];
      send_data = macro_data[0];
    end else begin
      send_client = macro_client[1];
      send_data = macro_data[1];
    end
  end

endmodule
