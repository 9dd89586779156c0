// Read buffer of one lane, holding its next words and frame records for the packers.
module sgm_read_buffer #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fwd_valid,
  input  logic [63:0]  fwd_word,
  input  logic         row_valid,
  input  logic [255:0] row_data,
  input  logic         rec_valid,
  input  logic [7:0]   rec_mfc,
  input  logic         rec_lost,
  input  logic         take,
  input  logic         flush,
  output logic         head_valid,
  output logic         head_lost,
  output logic         head_first,
  output logic [7:0]   head_mfc,
  output logic [63:0]  head_word,
  output logic         return_take,
  output logic         return_flush
);

  // INPUT REGISTERS

  // Items launched before the lane front sees a flush arrive up to three
  // cycles after it, so they are dropped at capture over that window.
  logic         flush_d1;
  logic         flush_d2;
  logic         input_drop;
  logic         in_fwd_valid;
  logic [63:0]  in_fwd_word;
  logic         in_row_valid;
  logic [255:0] in_row_data;
  logic         in_rec_valid;
  logic [7:0]   in_rec_mfc;
  logic         in_rec_lost;

  assign input_drop = flush | flush_d1 | flush_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_d1 <= 1'b0;
      flush_d2 <= 1'b0;
      in_fwd_valid <= 1'b0;
      in_row_valid <= 1'b0;
      in_rec_valid <= 1'b0;
    end else begin
      flush_d1 <= flush;
      flush_d2 <= flush_d1;
      in_fwd_valid <= fwd_valid & ~input_drop;
      in_row_valid <= row_valid & ~input_drop;
      in_rec_valid <= rec_valid & ~input_drop;
    end
    in_fwd_word <= fwd_word;
    in_row_data <= row_data;
    in_rec_mfc <= rec_mfc;
    in_rec_lost <= rec_lost;
  end

  // WORD STORAGE

  // The ring holds the head word too. Twelve entries cover the refill loop
  // (five cycles to the head, two back to the credit count, four takes), so
  // a lane with a backlog can drain faster than its input rate.
  logic [63:0] ring [0:DEPTH-1];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  read_next;
  logic [3:0]  write_next;
  logic [3:0]  word_count;
  logic [3:0]  in_count;
  logic        in_any;
  logic [63:0] in_first;
  logic [2:0]  fwd_offset;
  logic [4:0]  write_sum;

  // The last row of a backlog and the first forwarded word can arrive in one
  // cycle. The word then goes into the entry after the row.
  assign in_any = in_row_valid | in_fwd_valid;
  assign in_count = {1'b0, in_row_valid, 1'b0, in_fwd_valid};
  assign in_first = in_row_valid ? in_row_data[63:0] : in_fwd_word;
  assign fwd_offset = {in_row_valid, 2'd0};

  assign read_next = (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
  assign write_sum = {1'b0, write_ptr} + {1'b0, in_count};
  assign write_next = (write_sum >= 5'(DEPTH)) ? 4'(write_sum - 5'(DEPTH)) : write_sum[3:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [3:0]  offset;
    logic        entry_write;
    logic [63:0] entry_data;
    logic        entry_clk;
    logic [63:0] entry_word;

    assign offset = (4'(i) >= write_ptr) ? 4'(i) - write_ptr : 4'(i + DEPTH) - write_ptr;
    assign entry_write = (in_row_valid & (offset < 4'd4)) | (in_fwd_valid & (offset == {1'b0, fwd_offset}));
    assign entry_data = (in_row_valid & (offset < 4'd4)) ? in_row_data[offset[1:0] * 64 +: 64] : in_fwd_word;

    sgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= entry_data;
    end

    assign ring[i] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_ptr <= 4'd0;
    end else begin
      write_ptr <= write_next;
    end
  end

  // RECORD QUEUE
  logic [7:0] record_mfc [0:3];
  logic       record_lost [0:3];
  logic [1:0] record_write;
  logic [1:0] record_read;
  logic [2:0] record_count;
  logic       record_push;

  assign record_push = in_rec_valid & ~record_count[2];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      record_write <= 2'd0;
    end else if (record_push) begin
      record_write <= record_write + 2'd1;
    end
    for (int r = 0; r < 4; r++) begin
      if (record_push && record_write == 2'(r)) begin
        record_mfc[r] <= in_rec_mfc;
        record_lost[r] <= in_rec_lost;
      end
    end
  end

  // CANDIDATE ITEMS
  logic [7:0]  word_index;    // frame position of the head or next word
  logic        has_first;
  logic        has_second;
  logic [7:0]  first_mfc;
  logic        first_lost;
  logic [7:0]  second_mfc;
  logic        second_lost;
  logic        front_avail;
  logic [63:0] front_word;
  logic        next_avail;
  logic [63:0] next_word;
  logic        last_word;

  assign has_first = record_count != 3'd0;
  assign has_second = record_count > 3'd1;
  assign first_mfc = record_mfc[record_read];
  assign first_lost = record_lost[record_read];
  assign second_mfc = record_mfc[record_read + 2'd1];
  assign second_lost = record_lost[record_read + 2'd1];
  assign front_avail = (word_count != 4'd0) | in_any;
  // Ring reads by compare, so a pointer value past the last entry reads zero
  // rather than an undefined word.
  logic [63:0] ring_front;
  logic [63:0] ring_next;

  always_comb begin
    ring_front = '0;
    ring_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_ptr == 4'(e)) begin
        ring_front = ring[e];
      end
      if (read_next == 4'(e)) begin
        ring_next = ring[e];
      end
    end
  end

  assign front_word = (word_count != 4'd0) ? ring_front : in_first;
  assign next_avail = (word_count > 4'd1) | in_any;
  assign next_word = (word_count > 4'd1) ? ring_next : in_first;
  assign last_word = word_index == 8'd254;

  // Head without a take: hold it, or load the front item into an empty head
  logic        keep_valid;
  logic        keep_lost;
  logic        keep_first;
  logic [7:0]  keep_mfc;
  logic [63:0] keep_word;

  always_comb begin
    keep_valid = head_valid;
    keep_lost = head_lost;
    keep_first = head_first;
    keep_mfc = head_mfc;
    keep_word = head_word;
    if (~head_valid) begin
      keep_valid = has_first & (first_lost | front_avail);
      keep_lost = has_first & first_lost;
      keep_first = has_first & (first_lost | (word_index == 8'd0));
      keep_mfc = first_mfc;
      keep_word = front_word;
    end
  end

  // Head after a take: the item that follows the current head
  logic        pop_valid;
  logic        pop_lost;
  logic        pop_first;
  logic [7:0]  pop_mfc;
  logic [63:0] pop_word;
  logic        pop_record;
  logic        pop_data;
  logic [7:0]  pop_index;

  always_comb begin
    pop_data = ~head_lost;
    pop_record = head_lost | last_word;
    pop_index = pop_record ? 8'd0 : word_index + 8'd1;
    if (head_lost) begin
      pop_valid = has_second & (second_lost | front_avail);
      pop_lost = has_second & second_lost;
      pop_first = 1'b1;
      pop_mfc = second_mfc;
      pop_word = front_word;
    end else if (last_word) begin
      pop_valid = has_second & (second_lost | next_avail);
      pop_lost = has_second & second_lost;
      pop_first = 1'b1;
      pop_mfc = second_mfc;
      pop_word = next_word;
    end else begin
      pop_valid = next_avail;
      pop_lost = 1'b0;
      pop_first = 1'b0;
      pop_mfc = first_mfc;
      pop_word = next_word;
    end
  end

  // HEAD AND READ SIDE

  // take comes late from the packers' loop, so every register it steers has
  // both next values ready and take only drives the final select.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head_valid <= 1'b0;
      read_ptr <= 4'd0;
      word_count <= 4'd0;
      record_read <= 2'd0;
      record_count <= 3'd0;
      word_index <= 8'd0;
    end else if (take) begin
      head_valid <= pop_valid;
      read_ptr <= pop_data ? read_next : read_ptr;
      word_count <= word_count + in_count - {3'd0, pop_data};
      record_read <= record_read + {1'b0, pop_record};
      record_count <= record_count + {2'd0, record_push} - {2'd0, pop_record};
      word_index <= pop_index;
    end else begin
      head_valid <= keep_valid;
      word_count <= word_count + in_count;
      record_count <= record_count + {2'd0, record_push};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_lost <= 1'b0;
      head_first <= 1'b0;
    end else if (take) begin
      head_lost <= pop_lost;
      head_first <= pop_first;
    end else begin
      head_lost <= keep_lost;
      head_first <= keep_first;
    end
    if (take) begin
      head_mfc <= pop_mfc;
      head_word <= pop_word;
    end else begin
      head_mfc <= keep_mfc;
      head_word <= keep_word;
    end
  end

  // RETURN TO THE LANE FRONT
  always_ff @(posedge clk) begin
    if (rst) begin
      return_take <= 1'b0;
      return_flush <= 1'b0;
    end else begin
      return_take <= take & head_valid & ~head_lost;
      return_flush <= flush;
    end
  end

endmodule
