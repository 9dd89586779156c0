`timescale 1ns/1ps

module sgm_packer_checks #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             rst,
  input logic             active,
  input logic             round_nonzero,
  input logic [7:0]       round,
  input logic [LANES-1:0] tab_member,
  input logic [LANES-1:0] head_valid,
  input logic [LANES-1:0] head_first,
  input logic [LANES-1:0] behind
);

  // A member not yet taken in this round must hold a word of the frame being
  // packed, so a frame start there means its stored words went missing.
  logic [LANES-1:0] start_ahead;

  assign start_ahead = tab_member & head_valid & head_first & ~behind;

  always_ff @(posedge clk) begin
    if (!rst && active && round_nonzero && start_ahead != '0) begin
      $error("mid-frame check: members %b start a frame in round %0d of %m", start_ahead, round);
    end
  end

endmodule

bind sgm_group_packer sgm_packer_checks #(.LANES(LANES)) u_mid_frame_check (.*);
