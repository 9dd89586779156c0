// Framer, frame records, write gearbox and forwarding of one lane.
module sgm_lane_front #(
  parameter int BUFFER_WORDS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane_valid,
  input  logic         lane_sof,
  input  logic [63:0]  lane_data,
  input  logic         act_enable,
  input  logic [2:0]   act_group,
  input  logic [2:0]   act_member,
  input  logic         shd_enable,
  input  logic [2:0]   shd_group,
  input  logic [2:0]   shd_member,
  input  logic         commit_valid,
  input  logic [7:0]   commit_mfc,
  input  logic         flush,
  input  logic         take_word,
  input  logic         write_grant,
  input  logic         read_issue,
  input  logic         macro_empty,
  input  logic         last_read,
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic         read_room,
  output logic         fwd_valid,
  output logic [63:0]  fwd_word,
  output logic         rec_valid,
  output logic [7:0]   rec_mfc,
  output logic         rec_lost,
  output logic         oh_event,
  output logic [7:0]   frame_mfc,
  output logic [7:0]   frame_pos,
  output logic         locked,
  output logic         req_valid,
  output logic [7:0]   req_mfc,
  output logic [7:0]   req_target,
  output logic [2:0]   req_group,
  output logic [2:0]   req_member,
  output logic         ev_crc,
  output logic         ev_field,
  output logic         ev_lost,
  output logic         ev_overflow,
  output logic         ev_lock_lost
);

  // INPUT STAGES
  // Three stages, one for each stage of the core reset pipeline. The valid
  // and sof stages are not reset, because the word sampled while the
  // delayed reset is still high must reach the framer.
  logic        s0_valid;
  logic        s0_sof;
  logic [63:0] s0_data;
  logic        s1_valid;
  logic        s1_sof;
  logic [63:0] s1_data;
  logic        s2_valid;
  logic        s2_sof;
  logic [63:0] s2_data;
  logic        s0_clk;
  logic        s1_clk;
  logic        s2_clk;

  always_ff @(posedge clk) begin
    s0_valid <= lane_valid;
    s0_sof <= lane_sof;
    s1_valid <= s0_valid;
    s1_sof <= s0_sof;
    s2_valid <= s1_valid;
    s2_sof <= s1_sof;
  end

  sgm_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (lane_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  sgm_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  sgm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data <= lane_data;
  end

  always_ff @(posedge s1_clk) begin
    s1_data <= s0_data;
  end

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
  end

  // OVERHEAD FIELDS
  logic [2:0] rx_group;
  logic [2:0] rx_member;
  logic [7:0] rx_mfc;
  logic       rx_rsz_req;
  logic [7:0] rx_rsz_target;
  logic [2:0] rx_rsz_group;
  logic [2:0] rx_rsz_member;

  assign rx_group = s2_data[63:61];
  assign rx_member = s2_data[60:58];
  assign rx_mfc = s2_data[57:50];
  assign rx_rsz_req = s2_data[49];
  assign rx_rsz_target = s2_data[48:41];
  assign rx_rsz_group = s2_data[40:38];
  assign rx_rsz_member = s2_data[37:35];

  // CRC-8
  // The check runs on s1_data and is registered beside s2_data, because the
  // XOR tree and the compare would otherwise sit in front of the framer
  // decision in one cycle.
  logic [7:0] crc_calc;
  logic       s1_crc_ok;
  logic       crc_ok;

  always_comb begin
    crc_calc = 8'h00;
    for (int i = 63; i >= 8; i--) begin
      crc_calc = {crc_calc[6:0], 1'b0} ^ ((crc_calc[7] ^ s1_data[i]) ? 8'h07 : 8'h00);
    end
  end

  assign s1_crc_ok = crc_calc == s1_data[7:0];

  always_ff @(posedge s2_clk) begin
    crc_ok <= s1_crc_ok;
  end

  // MAP OF THE NEXT FRAME

  // The map for the expected MFC is prepared a cycle ahead, so the overhead
  // check in lock compares against flops.
  logic [7:0] next_mfc;
  logic [7:0] next_offset;
  logic       next_shadow;
  logic       expect_enable;
  logic [2:0] expect_group;
  logic [2:0] expect_member;

  assign next_mfc = frame_mfc + 8'd1;
  assign next_offset = next_mfc - commit_mfc;
  assign next_shadow = commit_valid & (next_offset < 8'd128);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_enable <= 1'b0;
    end else begin
      expect_enable <= next_shadow ? shd_enable : act_enable;
    end
    expect_group <= next_shadow ? shd_group : act_group;
    expect_member <= next_shadow ? shd_member : act_member;
  end

  // MAP OF THE LOCKING FRAME
  logic [7:0] hunt_offset;
  logic       hunt_shadow;
  logic       hunt_enable;
  logic [2:0] hunt_group;
  logic [2:0] hunt_member;

  assign hunt_offset = rx_mfc - commit_mfc;
  assign hunt_shadow = commit_valid & (hunt_offset < 8'd128);
  assign hunt_enable = hunt_shadow ? shd_enable : act_enable;
  assign hunt_group = hunt_shadow ? shd_group : act_group;
  assign hunt_member = hunt_shadow ? shd_member : act_member;

  // FRAMER DECISION
  logic prev_lost;     // last frame was lost
  logic frame_push;    // current frame is good and mapped
  logic discard;       // drop words up to the next overhead position

  logic is_payload;
  logic lock_start;
  logic oh_position;
  logic oh_accept;
  logic oh_mapped;
  logic oh_good;
  logic oh_crc_error;
  logic oh_field_error;
  logic [7:0] oh_mfc;
  logic hunt_crc_error;

  assign is_payload = s2_valid & locked & (frame_pos != 8'd255);
  assign lock_start = s2_valid & ~locked & s2_sof & crc_ok;
  assign hunt_crc_error = s2_valid & ~locked & s2_sof & ~crc_ok;
  assign oh_position = s2_valid & locked & (frame_pos == 8'd255);
  assign oh_accept = lock_start | oh_position;

  always_comb begin
    if (locked) begin
      oh_mfc = next_mfc;
      oh_mapped = expect_enable;
      oh_crc_error = s2_sof & ~crc_ok;
      oh_field_error = ~s2_sof
                     | (crc_ok & (rx_mfc != next_mfc))
                     | (crc_ok & expect_enable & ((rx_group != expect_group) | (rx_member != expect_member)));
    end else begin
      oh_mfc = rx_mfc;
      oh_mapped = hunt_enable;
      oh_crc_error = 1'b0;
      oh_field_error = hunt_enable & ((rx_group != hunt_group) | (rx_member != hunt_member));
    end
  end

  assign oh_good = ~oh_crc_error & ~oh_field_error;

  // OCCUPANCY AND PUSH

  // Takes reach this count two cycles late, so it can only overstate the
  // stored words and an overflow can come at most two words early.
  logic [7:0] occupancy;
  logic       payload_push;
  logic       storage_full;
  logic       overflow;
  logic       word_in;

  assign payload_push = is_payload & frame_push & ~discard & ~flush;
  assign storage_full = occupancy[7] & ~take_word;
  assign overflow = payload_push & storage_full;
  assign word_in = payload_push & ~storage_full;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      occupancy <= 8'd0;
    end else begin
      occupancy <= occupancy - {7'd0, take_word} + {7'd0, word_in};
    end
  end

  // FRAMER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      frame_pos <= 8'd0;
      frame_mfc <= 8'd0;
      prev_lost <= 1'b0;
      frame_push <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (oh_accept) begin
        locked <= ~(oh_position & ~oh_good & prev_lost);
        frame_pos <= 8'd0;
        frame_mfc <= oh_mfc;
        prev_lost <= ~oh_good;
        frame_push <= oh_good & oh_mapped;
        discard <= 1'b0;
      end else begin
        if (is_payload) begin
          frame_pos <= frame_pos + 8'd1;
        end
        if (flush | overflow) begin
          discard <= 1'b1;
        end
      end
    end
  end

  // EVENTS AND RECORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      oh_event <= 1'b0;
      ev_crc <= 1'b0;
      ev_field <= 1'b0;
      ev_lost <= 1'b0;
      ev_lock_lost <= 1'b0;
      ev_overflow <= 1'b0;
      req_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      oh_event <= oh_accept;
      ev_crc <= hunt_crc_error | (oh_accept & oh_crc_error);
      ev_field <= oh_accept & oh_field_error;
      ev_lost <= oh_accept & ~oh_good;
      ev_lock_lost <= oh_position & ~oh_good & prev_lost;
      ev_overflow <= overflow;
      req_valid <= oh_accept & oh_good & rx_rsz_req;
      rec_valid <= oh_accept & oh_mapped;
    end
    req_mfc <= oh_mfc;
    req_target <= rx_rsz_target;
    req_group <= rx_rsz_group;
    req_member <= rx_rsz_member;
    rec_mfc <= oh_mfc;
    rec_lost <= ~oh_good;
  end

  // READ BUFFER CREDITS
  logic [3:0] buffer_free;
  logic [3:0] free_now;
  logic       forward_ok;
  logic       forward_go;

  assign free_now = buffer_free + {3'd0, take_word};
  assign read_room = free_now >= 4'd4;
  assign forward_ok = ~row_valid & macro_empty & (free_now != 4'd0) & ~flush;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      buffer_free <= 4'(BUFFER_WORDS);
    end else begin
      buffer_free <= free_now - {3'd0, forward_go} - {read_issue, 2'd0};
    end
  end

  // GEARBOX
  logic [63:0] gear_word [0:3];
  logic [2:0]  gear_count;
  logic [63:0] gear_next [0:4];
  logic [255:0] row_next;
  logic [2:0]  gear_next_count;
  logic        gear_shift;
  logic        row_free;
  logic        row_hold;
  logic        row_go;
  logic        gear_load;
  logic        gear_clk;
  logic        row_clk;
  logic        fwd_clk;

  assign row_free = ~row_valid | write_grant;

  // No row is formed while the last stored row's read is at the macro inputs.
  // The gearbox has room for that one cycle and forwarding opens in the next.
  // A macro round trip lasts about as long as four words take to arrive, so
  // a new row here would keep a lane that has no backlog on the macro path.
  assign row_hold = last_read & ~row_valid;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      gear_next[i] = (i < 4) ? gear_word[i & 3] : s2_data;
    end
    gear_next_count = gear_count;
    row_next = {gear_word[3], gear_word[2], gear_word[1], gear_word[0]};
    gear_shift = 1'b0;
    forward_go = 1'b0;
    row_go = 1'b0;

    // oldest word out to the read buffer
    if (forward_ok & (gear_count != 3'd0)) begin
      forward_go = 1'b1;
      gear_shift = 1'b1;
      for (int i = 0; i < 3; i++) begin
        gear_next[i] = gear_word[i + 1];
      end
      gear_next_count = gear_count - 3'd1;
    end else if (forward_ok & word_in) begin
      forward_go = 1'b1;
    end

    // new word into the gearbox
    if (word_in & ~(forward_ok & (gear_count == 3'd0))) begin
      for (int i = 0; i < 5; i++) begin
        if (gear_next_count == 3'(i)) begin
          gear_next[i] = s2_data;
        end
      end
      gear_next_count = gear_next_count + 3'd1;
    end

    // complete row to the held row
    if (~forward_ok & row_free & ~row_hold & (gear_next_count >= 3'd4)) begin
      row_go = 1'b1;
      row_next = {gear_next[3], gear_next[2], gear_next[1], gear_next[0]};
      gear_next[0] = gear_next[4];
      gear_next_count = gear_next_count - 3'd4;
    end
  end

  assign gear_load = word_in | gear_shift | row_go;

  sgm_clock_gate u_gear_gate (
    .clk         (clk),
    .enable      (gear_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gear_clk)
  );

  sgm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_go | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  sgm_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (forward_go | rst),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge gear_clk) begin
    for (int i = 0; i < 4; i++) begin
      gear_word[i] <= gear_next[i];
    end
  end

  always_ff @(posedge row_clk) begin
    row_data <= row_next;
  end

  always_ff @(posedge fwd_clk) begin
    fwd_word <= (gear_count != 3'd0) ? gear_word[0] : s2_data;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      gear_count <= 3'd0;
      row_valid <= 1'b0;
      fwd_valid <= 1'b0;
    end else begin
      gear_count <= gear_next_count;
      row_valid <= row_go | (row_valid & ~write_grant);
      fwd_valid <= forward_go;
    end
  end

endmodule
