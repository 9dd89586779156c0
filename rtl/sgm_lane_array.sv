// Lane fronts, deskew ports and read buffers of all lanes, wired by lane pair.
module sgm_lane_array #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [LANES-1:0]  lane_valid,
  input  logic [LANES-1:0]  lane_sof,
  input  logic [64*LANES-1:0] lane_data,
  input  logic [LANES-1:0]  act_enable,
  input  logic [3*LANES-1:0] act_group,
  input  logic [3*LANES-1:0] act_member,
  input  logic [LANES-1:0]  shd_enable,
  input  logic [3*LANES-1:0] shd_group,
  input  logic [3*LANES-1:0] shd_member,
  input  logic              commit_valid,
  input  logic [7:0]        commit_mfc,
  output logic [LANES-1:0]  head_valid,
  output logic [LANES-1:0]  head_lost,
  output logic [LANES-1:0]  head_first,
  output logic [8*LANES-1:0] head_mfc,
  output logic [64*LANES-1:0] head_word,
  input  logic [LANES-1:0]  take,
  input  logic [LANES-1:0]  flush,
  output logic [LANES-1:0]  oh_event,
  output logic [8*LANES-1:0] frame_mfc,
  output logic [8*LANES-1:0] frame_pos,
  output logic [LANES-1:0]  locked,
  output logic [LANES-1:0]  req_valid,
  output logic [8*LANES-1:0] req_mfc,
  output logic [8*LANES-1:0] req_target,
  output logic [3*LANES-1:0] req_group,
  output logic [3*LANES-1:0] req_member,
  output logic [LANES-1:0]  ev_crc,
  output logic [LANES-1:0]  ev_field,
  output logic [LANES-1:0]  ev_lost,
  output logic [LANES-1:0]  ev_overflow,
  output logic [LANES-1:0]  ev_lock_lost
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SLOTS = 2 * PAIRS;
  localparam int BUFFER_WORDS = 12;

  // MAP COPY IN THE WEST CHANNEL
  logic [LANES-1:0]   map_act_enable;
  logic [3*LANES-1:0] map_act_group;
  logic [3*LANES-1:0] map_act_member;
  logic [LANES-1:0]   map_shd_enable;
  logic [3*LANES-1:0] map_shd_group;
  logic [3*LANES-1:0] map_shd_member;
  logic               map_commit_valid;
  logic [7:0]         map_commit_mfc;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_act_enable <= '0;
      map_act_group <= '0;
      map_act_member <= '0;
      map_shd_enable <= '0;
      map_shd_group <= '0;
      map_shd_member <= '0;
      map_commit_valid <= 1'b0;
      map_commit_mfc <= 8'd0;
    end else begin
      map_act_enable <= act_enable;
      map_act_group <= act_group;
      map_act_member <= act_member;
      map_shd_enable <= shd_enable;
      map_shd_group <= shd_group;
      map_shd_member <= shd_member;
      map_commit_valid <= commit_valid;
      map_commit_mfc <= commit_mfc;
    end
  end

  // PER-LANE WIRING, ONE SLOT EACH SIDE OF A PAIR
  logic [SLOTS-1:0]     slot_row_valid;
  logic [256*SLOTS-1:0] slot_row_data;
  logic [SLOTS-1:0]     slot_read_room;
  logic [SLOTS-1:0]     slot_flush;
  logic [SLOTS-1:0]     slot_write_grant;
  logic [SLOTS-1:0]     slot_read_issue;
  logic [SLOTS-1:0]     slot_macro_empty;
  logic [SLOTS-1:0]     slot_last_read;
  logic [SLOTS-1:0]     slot_read_valid;
  logic [256*PAIRS-1:0] pair_read_data;

  // Return path from the read buffers, registered again in the west channel
  logic [LANES-1:0] return_take;
  logic [LANES-1:0] return_flush;
  logic [LANES-1:0] west_take;
  logic [LANES-1:0] west_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_take <= '0;
      west_flush <= '0;
    end else begin
      west_take <= return_take;
      west_flush <= return_flush;
    end
  end

  // Framer outputs before the east register
  logic [LANES-1:0]   front_oh_event;
  logic [8*LANES-1:0] front_frame_mfc;
  logic [8*LANES-1:0] front_frame_pos;
  logic [LANES-1:0]   front_locked;
  logic [LANES-1:0]   front_req_valid;
  logic [8*LANES-1:0] front_req_mfc;
  logic [8*LANES-1:0] front_req_target;
  logic [3*LANES-1:0] front_req_group;
  logic [3*LANES-1:0] front_req_member;
  logic [LANES-1:0]   front_ev_crc;
  logic [LANES-1:0]   front_ev_field;
  logic [LANES-1:0]   front_ev_lost;
  logic [LANES-1:0]   front_ev_overflow;
  logic [LANES-1:0]   front_ev_lock_lost;

  // LANES
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic         fwd_valid;
    logic [63:0]  fwd_word;
    logic         rec_valid;
    logic [7:0]   rec_mfc;
    logic         rec_lost;

    sgm_lane_front #(
      .BUFFER_WORDS (BUFFER_WORDS)
    ) u_front (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid[n]),
      .lane_sof     (lane_sof[n]),
      .lane_data    (lane_data[64*n +: 64]),
      .act_enable   (map_act_enable[n]),
      .act_group    (map_act_group[3*n +: 3]),
      .act_member   (map_act_member[3*n +: 3]),
      .shd_enable   (map_shd_enable[n]),
      .shd_group    (map_shd_group[3*n +: 3]),
      .shd_member   (map_shd_member[3*n +: 3]),
      .commit_valid (map_commit_valid),
      .commit_mfc   (map_commit_mfc),
      .flush        (west_flush[n]),
      .take_word    (west_take[n]),
      .write_grant  (slot_write_grant[n]),
      .read_issue   (slot_read_issue[n]),
      .macro_empty  (slot_macro_empty[n]),
      .last_read    (slot_last_read[n]),
      .row_valid    (slot_row_valid[n]),
      .row_data     (slot_row_data[256*n +: 256]),
      .read_room    (slot_read_room[n]),
      .fwd_valid    (fwd_valid),
      .fwd_word     (fwd_word),
      .rec_valid    (rec_valid),
      .rec_mfc      (rec_mfc),
      .rec_lost     (rec_lost),
      .oh_event     (front_oh_event[n]),
      .frame_mfc    (front_frame_mfc[8*n +: 8]),
      .frame_pos    (front_frame_pos[8*n +: 8]),
      .locked       (front_locked[n]),
      .req_valid    (front_req_valid[n]),
      .req_mfc      (front_req_mfc[8*n +: 8]),
      .req_target   (front_req_target[8*n +: 8]),
      .req_group    (front_req_group[3*n +: 3]),
      .req_member   (front_req_member[3*n +: 3]),
      .ev_crc       (front_ev_crc[n]),
      .ev_field     (front_ev_field[n]),
      .ev_lost      (front_ev_lost[n]),
      .ev_overflow  (front_ev_overflow[n]),
      .ev_lock_lost (front_ev_lock_lost[n])
    );

    assign slot_flush[n] = west_flush[n];

    sgm_read_buffer #(
      .DEPTH (BUFFER_WORDS)
    ) u_buffer (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .fwd_valid    (fwd_valid),
      .fwd_word     (fwd_word),
      .row_valid    (slot_read_valid[n]),
      .row_data     (pair_read_data[256*(n/2) +: 256]),
      .rec_valid    (rec_valid),
      .rec_mfc      (rec_mfc),
      .rec_lost     (rec_lost),
      .take         (take[n]),
      .flush        (flush[n]),
      .head_valid   (head_valid[n]),
      .head_lost    (head_lost[n]),
      .head_first   (head_first[n]),
      .head_mfc     (head_mfc[8*n +: 8]),
      .head_word    (head_word[64*n +: 64]),
      .return_take  (return_take[n]),
      .return_flush (return_flush[n])
    );
  end

  // An odd lane count leaves the second side of the last port idle
  for (genvar n = LANES; n < SLOTS; n++) begin : g_spare
    assign slot_row_valid[n] = 1'b0;
    assign slot_row_data[256*n +: 256] = '0;
    assign slot_read_room[n] = 1'b0;
    assign slot_flush[n] = 1'b0;
  end

  // DESKEW PORTS
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    sgm_deskew_port u_deskew (
      .clk         (clk),
      .rst         (rst),
      .row_valid   (slot_row_valid[2*p +: 2]),
      .row_data    (slot_row_data[512*p +: 512]),
      .read_room   (slot_read_room[2*p +: 2]),
      .flush       (slot_flush[2*p +: 2]),
      .write_grant (slot_write_grant[2*p +: 2]),
      .read_issue  (slot_read_issue[2*p +: 2]),
      .macro_empty (slot_macro_empty[2*p +: 2]),
      .last_read   (slot_last_read[2*p +: 2]),
      .read_valid  (slot_read_valid[2*p +: 2]),
      .read_data   (pair_read_data[256*p +: 256])
    );
  end

  // FRAMER OUTPUTS, REGISTERED AGAIN ON THE EAST SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      oh_event <= '0;
      locked <= '0;
      req_valid <= '0;
      ev_crc <= '0;
      ev_field <= '0;
      ev_lost <= '0;
      ev_overflow <= '0;
      ev_lock_lost <= '0;
      frame_mfc <= '0;
      frame_pos <= '0;
    end else begin
      oh_event <= front_oh_event;
      locked <= front_locked;
      req_valid <= front_req_valid;
      ev_crc <= front_ev_crc;
      ev_field <= front_ev_field;
      ev_lost <= front_ev_lost;
      ev_overflow <= front_ev_overflow;
      ev_lock_lost <= front_ev_lock_lost;
      frame_mfc <= front_frame_mfc;
      frame_pos <= front_frame_pos;
    end
    req_mfc <= front_req_mfc;
    req_target <= front_req_target;
    req_group <= front_req_group;
    req_member <= front_req_member;
  end

endmodule
