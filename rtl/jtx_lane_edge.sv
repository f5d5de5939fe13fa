// Choice of the wclk edge that starts the lane FIFO readers, from a phase detector and held copies.
module jtx_lane_edge (
  input  logic       lclk,
  input  logic       lclk_reset,
  input  logic       dclk,
  input  logic       dclk_reset,
  input  logic       aclk,
  input  logic       aclk_reset,
  input  logic       wclk,
  input  logic       wclk_reset,
  input  logic [1:0] lane_edge,          // CONTROL.lane_edge in force, lclk
  input  logic       decide,             // lclk, one cycle for each commit that asks for a new decision
  output logic       edge_ready,         // lclk, the lane FIFOs may start
  output logic       edge_falling,       // wclk, the readers start from the falling-edge synchronizer
  output logic [1:0] edge_status         // aclk, STATUS.lane_edge
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] RISING = 2'd1;
  localparam logic [1:0] FALLING = 2'd2;
  localparam logic [3:0] SETTLED = 4'd15;
  localparam logic [2:0] WAITED = 3'd7;

  function automatic logic held(input logic [1:0] choice);
    return choice == RISING || choice == FALLING;
  endfunction

  // FRAME ON DCLK
  // An lclk toggle seen on dclk changes exactly at the dclk edges that meet an lclk edge. The
  // frame flop is therefore high from 0.75 to 2.25 lclk periods after each common edge, a
  // reference a quarter period away from every lclk edge.
  logic lclk_toggle;
  logic toggle_seen;
  logic toggle_last;
  logic frame;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      lclk_toggle <= 1'b0;
    end else begin
      lclk_toggle <= ~lclk_toggle;
    end
  end

  always_ff @(posedge dclk) begin
    toggle_seen <= lclk_toggle;
    toggle_last <= toggle_seen;
  end

  always_ff @(negedge dclk) begin
    if (dclk_reset) begin
      frame <= 1'b0;
    end else begin
      frame <= toggle_seen ^ toggle_last;
    end
  end

  // DETECTOR ON WCLK
  // Two of three wclk edges in a row see the frame high when the wclk edge lies within a quarter
  // period of the lclk edge, and one sees it otherwise. None or three means that lclk or dclk is
  // stopped. The result counts only after sixteen valid windows in a row, so that the frame's
  // first cycles after a restart cannot decide. A window also counts only when the last five
  // samples repeat with the frame's period of three, because a frame that stops leaves one window
  // that looks valid but reads as the rising edge.
  logic       frame_seen;
  logic [3:0] frame_history;
  logic [1:0] ones;
  logic       window_valid;
  logic       periodic;
  logic [3:0] settle;
  logic       detect_valid;
  logic       detect_falling;

  jtx_sync frame_crossing (
    .clk   (wclk),
    .reset (1'b0),
    .d     (frame),
    .q     (frame_seen)
  );

  always_ff @(posedge wclk) begin
    frame_history <= {frame_history[2:0], frame_seen};
  end

  assign ones = 2'(frame_seen) + 2'(frame_history[0]) + 2'(frame_history[1]);
  assign window_valid = ones == 2'd1 || ones == 2'd2;
  assign periodic = frame_seen == frame_history[2] && frame_history[0] == frame_history[3];

  always_ff @(posedge wclk) begin
    if (wclk_reset || !window_valid) begin
      settle <= '0;
    end else if (settle != SETTLED) begin
      settle <= settle + 4'd1;
    end
  end

  always_ff @(posedge wclk) begin
    if (wclk_reset) begin
      detect_valid <= 1'b0;
      detect_falling <= 1'b0;
    end else begin
      detect_valid <= window_valid && periodic && settle == SETTLED;
      detect_falling <= ones == 2'd2;
    end
  end

  // DECISION ON LCLK
  // Valid must be seen in two cycles, so the result bit has passed its own synchronizer too. After
  // an lclk reset a result counts only once valid has been seen low. The reset stops the frame, so
  // valid always falls, and a result still on its way from before the reset is never taken.
  logic valid_seen;
  logic falling_seen;
  logic valid_last;
  logic detect_armed;
  logic decision_ready;
  logic [1:0] detected;

  jtx_sync #(
    .WIDTH (2)
  ) decision_crossing (
    .clk   (lclk),
    .reset (1'b0),
    .d     ({detect_valid, detect_falling}),
    .q     ({valid_seen, falling_seen})
  );

  always_ff @(posedge lclk) begin
    valid_last <= valid_seen;
  end

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      detect_armed <= 1'b0;
    end else if (!valid_seen) begin
      detect_armed <= 1'b1;
    end
  end

  assign decision_ready = detect_armed & valid_seen & valid_last;
  assign detected = falling_seen ? FALLING : RISING;

  // HELD CHOICE
  // Copies on lclk, dclk and aclk reach each other over timed paths. Each is cleared by its own
  // reset only, and a cleared copy reloads from whichever other copy holds a choice. The dclk and
  // aclk copies follow the lclk copy while it holds one. The lclk copy takes the detector's
  // decision only when no copy holds a choice or when software asks for a new one.
  logic [1:0] choice;
  logic [1:0] dclk_choice;
  logic [1:0] aclk_choice;
  logic [1:0] dclk_choice_seen;
  logic [1:0] aclk_choice_seen;
  logic [1:0] choice_seen_dclk;
  logic [1:0] choice_seen_aclk;
  logic [1:0] aclk_choice_seen_dclk;
  logic [1:0] dclk_choice_seen_aclk;
  logic       decide_waiting;

  always_ff @(posedge lclk) begin
    dclk_choice_seen <= dclk_choice;
    aclk_choice_seen <= aclk_choice;
  end

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      decide_waiting <= 1'b0;
    end else if (decide) begin
      decide_waiting <= 1'b1;
    end else if (decision_ready) begin
      decide_waiting <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      choice <= NONE;
    end else if (held(lane_edge)) begin
      choice <= lane_edge;
    end else if (decide_waiting) begin
      if (decision_ready) begin
        choice <= detected;
      end
    end else if (held(choice)) begin
      choice <= choice;
    end else if (held(dclk_choice_seen)) begin
      choice <= dclk_choice_seen;
    end else if (held(aclk_choice_seen)) begin
      choice <= aclk_choice_seen;
    end else if (decision_ready) begin
      choice <= detected;
    end
  end

  always_ff @(posedge dclk) begin
    choice_seen_dclk <= choice;
    aclk_choice_seen_dclk <= aclk_choice;
  end

  always_ff @(posedge dclk) begin
    if (dclk_reset) begin
      dclk_choice <= NONE;
    end else if (held(choice_seen_dclk)) begin
      dclk_choice <= choice_seen_dclk;
    end else if (!held(dclk_choice) && held(aclk_choice_seen_dclk)) begin
      dclk_choice <= aclk_choice_seen_dclk;
    end
  end

  always_ff @(posedge aclk) begin
    choice_seen_aclk <= choice;
    dclk_choice_seen_aclk <= dclk_choice;
  end

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      aclk_choice <= NONE;
    end else if (held(choice_seen_aclk)) begin
      aclk_choice <= choice_seen_aclk;
    end else if (!held(aclk_choice) && held(dclk_choice_seen_aclk)) begin
      aclk_choice <= dclk_choice_seen_aclk;
    end
  end

  assign edge_status = aclk_choice;

  // LANE START
  // A new choice reaches the wclk select only after the lanes have been stopped for eight cycles,
  // and the lanes start eight cycles after it, so the select never moves while a start flag is on
  // its way through either synchronizer.
  logic [1:0] edge_used;
  logic       match;
  logic       match_last;
  logic [2:0] wait_count;

  assign match = held(choice) && choice == edge_used;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      edge_used <= NONE;
      match_last <= 1'b0;
      wait_count <= '0;
    end else begin
      match_last <= match;
      if (match != match_last) begin
        wait_count <= '0;
      end else if (wait_count != WAITED) begin
        wait_count <= wait_count + 3'd1;
      end else if (!match) begin
        edge_used <= choice;
      end
    end
  end

  assign edge_ready = match && match_last && wait_count == WAITED;

  jtx_sync select_crossing (
    .clk   (wclk),
    .reset (1'b0),
    .d     (edge_used[1]),
    .q     (edge_falling)
  );

  // CHECKS
  // A held lclk copy changes only by a forced edge, a requested decision or its own reset, and
  // a held dclk or aclk copy only to the lclk copy's value or by its own reset.
  assert property (@(posedge lclk) held($past(choice)) && choice != $past(choice) && !$past(lclk_reset)
                   |-> held($past(lane_edge)) || $past(decide_waiting));
  assert property (@(posedge dclk) held($past(dclk_choice)) && dclk_choice != $past(dclk_choice)
                   |-> $past(dclk_reset) || dclk_choice == $past(choice_seen_dclk));
  assert property (@(posedge aclk) held($past(aclk_choice)) && aclk_choice != $past(aclk_choice)
                   |-> $past(aclk_reset) || aclk_choice == $past(choice_seen_aclk));

endmodule
