# runs: recovery
# Fixes a resize that stays committed when a group drops frame T, a group that waits on the head of a lane that has left it, and MAP_ERRORS losing errors beyond three in one cycle. Adds the recovery phases that show each.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7a5d0f1..ef44015 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -50,6 +50,11 @@ HOLD_OFFSETS = (-3, -1, 0)
 # switch to T one cycle late, and at offset 1 the word reaches the aligner
 # in that cycle, as the design stands.
 TARGET_WORD_SHIFTS = (-2, -1, 0, 1, 2, 3, 4)
+# Completion read after the last overhead of T, before T+1. At eight lanes a
+# group of lanes 0 to 2 was seen finishing its frames about 80 cycles after
+# its lanes, so the read leaves room for that.
+COMPLETION_READ = 200
+DEPARTED_IDLE = 1400                   # about four frames at three words in four
 
 # Map steps on lanes 0 to 5, each APPLY changing some groups and leaving others
 APPLY_SEQUENCE = (
@@ -2209,13 +2214,15 @@ def held_start_case(scenario, cycle, stretch, start, offset):
     return begin + 120
 
 
-def departed_lane_case(scenario, cycle, stretch, start):
+def departed_lane_case(scenario, cycle, stretch, start, idle=False):
     """Lane 0, the last member of group 1, moves to the empty group 2, and group 1 resynchronizes before frame T.
 
     Lane 2 runs 21 words behind lanes 0 and 1 and loses lock at its overhead
     of T-1, so group 1 is resynchronized while lanes 0 and 1 are in mid-frame
     and every member discards the rest of T-1. Group 1 must realign on frame
-    T with lanes 1 and 2 alone.
+    T with lanes 1 and 2 alone. With `idle`, lane 0 stops after its overhead
+    of T and three payload words and stays idle for about four frames, so the
+    resize completes and group 1 delivers while lane 0 sends nothing.
     """
     scenario.mark(cycle)
     old, new, moving, lost = 1, 2, 0, 2
@@ -2243,12 +2250,24 @@ def departed_lane_case(scenario, cycle, stretch, start):
             < overhead_cycle(scenario, moving, target, until) - 200:
         raise model.ScenarioError(f"recovery: loss of lock at {loss} is not early in frame {target - 1:#04x}")
 
+    resume = None
+    if idle:
+        stop = word_cycle(scenario, moving, target, 2, until) + 1
+        resume = stop + DEPARTED_IDLE
+        scenario.pause(stop, resume, [moving])
+        until = max(until, resume + 342 * 6)
+
+    # Read while lane 0 is still idle
     done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)[1:3]) + 60, until=until)
     reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xA5, 0xFF),
              (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, 0), 0xFFFFFFFF),
              (model.REG_ACTIVE_MAP + 4 * 1, map_entry(old, 0), 0xFFFFFFFF)]
     cycle = quiet_reads(scenario, done, reads)
+    if resume is not None and cycle > resume:
+        raise model.ScenarioError(f"recovery: the reads end at {cycle}, after lane {moving} resumes at {resume}")
     cycle, later = counter_reads(scenario, cycle, increases, until)
+    if resume is not None and cycle > resume:
+        raise model.ScenarioError(f"recovery: the counter reads end at {cycle}, after lane {moving} resumes")
     expect_increases(scenario, before, later, increases)
 
     expect_frames(scenario, old, stretch, active[old], [target - 4], [target - 2, target - 1])
@@ -2335,6 +2354,95 @@ def target_word_case(scenario, cycle, stretch, start, shift):
     return max(cycle, max(overheads_of(scenario, target + 2, until)) + 100)
 
 
+def owner_of(layout, lane):
+    return [group for group, members in layout.items() if lane in members][0]
+
+
+def dropped_target_case(scenario, cycle, layout, stretch, moving, new, dropper, flags, pause=0):
+    """Lane `moving` moves to group `new`, and lane `dropper` loses its frame T at the overhead.
+
+    The group that reads the dropper's frame T drops it, and the resize must
+    complete within frame T, before any group starts frame T+1. With `pause`,
+    every lane stops for that many cycles early in frame T, and the resize
+    must complete during the pause.
+    """
+    until = cycle + 342 * 12
+    old = owner_of(layout, moving)
+    shadow = moved(layout, moving, new)
+    member = len(layout[new])
+    dropping = owner_of(shadow, dropper)
+    other = new if dropping == old else old
+
+    arm, after = arm_with_read(scenario, cycle, shadow, until)
+    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 1) & 0xFF
+    scenario.announce(arm, moving, target - 1, target - 1, target, new, member)
+    scenario.header(arm, moving, new, member, from_mfc=target)
+    scenario.corrupt(arm, dropper, target, flags)
+
+    committed = quiet_cycle(scenario, max(overheads_of(scenario, target - 1, until)) + 40, until=until)
+    scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
+    latest = max(overheads_of(scenario, target, until))
+    if pause:
+        scenario.pause(latest + 16, latest + 16 + pause)
+
+    # Completed before any member reaches frame T+1
+    irq = model.IRQ_CRC if flags & model.CORRUPT_CRC else model.IRQ_FIELD
+    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80 | (1 << irq), 0xFF),
+             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, member), 0xFFFFFFFF)]
+    cycle = quiet_reads(scenario, latest + COMPLETION_READ, reads)
+    cycle = scenario.check_irq(cycle)
+    if cycle + 40 > min(overheads_of(scenario, target + 1, until)):
+        raise model.ScenarioError(f"recovery: completion read at {cycle} runs into frame {target + 1:#04x}")
+    cycle = scenario.read(cycle, lane_counter(dropper, "lost"))
+
+    # Still complete once every group has started T+1, and RESIZE_DONE cleared only then
+    cycle = quiet_reads(scenario, max(overheads_of(scenario, target + 2, until)) + 60,
+                        [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80 | (1 << irq), 0xFF)])
+    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
+
+    expect_frames(scenario, dropping, stretch, layout[dropping], [target - 2, target - 1])
+    expect_frames(scenario, dropping, stretch, shadow[dropping], [target + 1, target + 2], [target])
+    expect_frames(scenario, other, stretch, layout[other], [target - 2, target - 1])
+    expect_frames(scenario, other, stretch, shadow[other], [target, target + 1])
+    return max(cycle, max(overheads_of(scenario, target + 3, until)) + 100), shadow
+
+
+def map_error_bursts(scenario, cycle, start):
+    """Resize requests from several lanes in one cycle while nothing is armed.
+
+    Every lane runs in step, so the requests of one frame reach the core
+    together. The first frame after the announcement carries three, the
+    next four and the third one from every lane, and a refused ARM follows
+    on its own.
+    """
+    lanes = scenario.lanes
+    until = cycle + 342 * 8
+    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
+    cycle = scenario.clear_counters(quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until))
+    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
+    base = next_frame(scenario, 0, cycle, until)
+    firsts = {0: 1, 1: 1, 2: 1, 3: 2}
+    for lane in range(lanes):
+        first = (base + firsts.get(lane, 3)) & 0xFF
+        scenario.announce(cycle, lane, first, (base + 3) & 0xFF, (base + 8) & 0xFF, 0, 0)
+    counted = 0
+    for frame, requests in ((1, 3), (2, 4), (3, lanes)):
+        overheads = overheads_of(scenario, base + frame, until)
+        if len(set(overheads)) != 1:
+            raise model.ScenarioError(f"recovery: the overheads of frame {(base + frame) & 0xFF:#04x} differ")
+        counted += requests
+        reads = [(model.REG_MAP_ERRORS, counted, 0xFFFFFFFF), (model.REG_IRQ_STATUS, 0x40, 0x40)]
+        cycle = quiet_reads(scenario, overheads[0] + 40, reads)
+        cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
+
+    # A lone refused action after the bursts
+    cycle = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
+    counted += 1
+    cycle = quiet_reads(scenario, cycle, [(model.REG_MAP_ERRORS, counted, 0xFFFFFFFF),
+                                          (model.REG_STATUS, 0, 0x3)])
+    return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
+
+
 def window_end_case(scenario, cycle):
     """A group with members only in the shadow map reaches frame T+128 of a resize that cannot complete.
 
@@ -2439,6 +2547,26 @@ def run_recovery(lanes):
     cycle = departed_lane_case(scenario, cycle, 2, start)
     for shift in TARGET_WORD_SHIFTS:
         cycle = target_word_case(scenario, cycle, 2, start, shift)
+
+    # Departed lane idle while its old group realigns
+    cycle = departed_lane_case(scenario, cycle, 2, start, idle=True)
+
+    # Frame T dropped by the new group, then by the old group, with RESIZE_DONE on irq
+    layout = step_layout(lanes)
+    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free)), start)
+    cycle = scenario.reconfigure(cycle, layout)
+    scenario.mark(cycle)
+    cycle = scenario.write(cycle + 40, model.REG_IRQ_ENABLE, 0x80)
+    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF) + 342
+    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 4, 2, model.CORRUPT_CRC)
+    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 6, 5, model.CORRUPT_MFC, pause=1200)
+    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 1, 5, model.CORRUPT_NO_SOF)
+    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 4, 6, 3, model.CORRUPT_CRC, pause=1200)
+
+    # Map errors of several lanes in one cycle
+    cycle = map_error_bursts(scenario, cycle, start)
+
+    # The window case leaves the resize committed, so it stays last
     cycle = window_end_case(scenario, cycle)
     scenario.stop_and_finish(cycle)
     return scenario
diff --git a/rtl/sgm_group_align.sv b/rtl/sgm_group_align.sv
index 80ea770..459f9c2 100644
--- a/rtl/sgm_group_align.sv
+++ b/rtl/sgm_group_align.sv
@@ -55,6 +55,7 @@ module sgm_group_align #(
   output logic                   resync_cause,
   output logic [7:0]             group_frame,
   output logic                   group_started,
+  output logic                   group_passed,    // aligning on a frame after the committed target
   output logic                   ev_skew,
   output logic                   ev_resync
 );
@@ -143,17 +144,21 @@ module sgm_group_align #(
   assign discard = (state != IDLE && !settle) ? (head_valid & head_owned & head_earlier) : '0;
 
   // FIRST TARGET
+  logic [LANES-1:0] act_staying;
   logic             act_present;
   logic             act_ready;
   logic [7:0]       first_mfc;
 
-  assign act_present = |act_in_group;
-  assign act_ready   = &(head_valid | ~act_in_group);
+  // A member that leaves in the committed resize is not waited for. From frame T its
+  // heads are its new group's, and the table still holds it for earlier frames.
+  assign act_staying = act_in_group & (shd_in_group | {LANES{!commit_valid}});
+  assign act_present = |act_staying;
+  assign act_ready   = &(head_valid | ~act_staying);
 
   always_comb begin
     first_mfc = 8'd0;
     for (int n = LANES - 1; n >= 0; n--) begin
-      if (act_in_group[n]) begin
+      if (act_staying[n]) begin
         first_mfc = head_mfc[8*n +: 8];
       end
     end
@@ -270,6 +275,10 @@ module sgm_group_align #(
 
   assign group_frame = target;
 
+  // A group that drops frame T moves its target past T without starting it,
+  // and it counts as started for the resize's completion.
+  assign group_passed = state == ALIGN && target_shadow && target != commit_mfc;
+
   // SKEW EVENTS
   logic [LANES-1:0] skew_here;
   logic [3:0]       skew_hits;
diff --git a/rtl/sgm_group_array.sv b/rtl/sgm_group_array.sv
index 41bc75c..55897c9 100644
--- a/rtl/sgm_group_array.sv
+++ b/rtl/sgm_group_array.sv
@@ -145,6 +145,8 @@ module sgm_group_array #(
   logic [7:0]       resync_cause;
   logic [7:0]       resync_chain;
   logic [7:0]       flush_hit;
+  logic [7:0]       frame_started;
+  logic [7:0]       group_passed;
 
   for (genvar g = 0; g < 8; g++) begin : g_group
     logic [LANES-1:0]       head_owned;
@@ -210,7 +212,8 @@ module sgm_group_array #(
       .flush_scope    (group_scope[g]),
       .resync_cause   (resync_cause[g]),
       .group_frame    (group_frame[8*g +: 8]),
-      .group_started  (group_started[g]),
+      .group_started  (frame_started[g]),
+      .group_passed   (group_passed[g]),
       .ev_skew        (ev_skew[g]),
       .ev_resync      (ev_resync[g])
     );
@@ -254,7 +257,7 @@ module sgm_group_array #(
   always_comb begin
     for (int h = 0; h < 8; h++) begin
       for (int g = 0; g < 8; g++) begin
-        chain_step[0][h][g] = (h != g) && group_started[g] && |(group_scope[h] & group_table[g]);
+        chain_step[0][h][g] = (h != g) && frame_started[g] && |(group_scope[h] & group_table[g]);
       end
     end
 
@@ -310,6 +313,9 @@ module sgm_group_array #(
 
   assign take = take_any;
 
+  // The resize coordinator counts a group that has passed frame T as started
+  assign group_started = frame_started | group_passed;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       flush <= '0;
diff --git a/rtl/sgm_regfile.sv b/rtl/sgm_regfile.sv
index 5a32c51..c320209 100644
--- a/rtl/sgm_regfile.sv
+++ b/rtl/sgm_regfile.sv
@@ -48,7 +48,7 @@ module sgm_regfile #(
   input  logic                 resize_armed,
   input  logic                 commit_valid,
   input  logic [7:0]           commit_mfc,
-  input  logic [1:0]           ev_map_error,     // refused actions and resize errors this cycle
+  input  logic [3:0]           ev_map_error,     // refused actions and resize errors this cycle
   input  logic                 ev_resize_done
 );
 
@@ -215,7 +215,7 @@ module sgm_regfile #(
   logic [7:0]       row_event;
   logic [7:0]       skew_event;
   logic [7:0]       resync_event;
-  logic [1:0]       map_error_event;
+  logic [3:0]       map_error_event;
   logic             resize_done_event;
   logic [7:0]       locked_all;
 
@@ -255,7 +255,7 @@ module sgm_regfile #(
   logic [7:0]       row_step;
   logic [3:0]       skew_step;
   logic [3:0]       resync_step;
-  logic [1:0]       map_error_step;
+  logic [3:0]       map_error_step;
   logic             clear_counters;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/sgm_resize_coord.sv b/rtl/sgm_resize_coord.sv
index b83cf88..1c10328 100644
--- a/rtl/sgm_resize_coord.sv
+++ b/rtl/sgm_resize_coord.sv
@@ -16,7 +16,7 @@ module sgm_resize_coord #(
   input  logic                 map_arm,
   input  logic                 map_disarm,
   output logic                 resize_armed,
-  output logic [1:0]           ev_map_error,     // refused actions and resize errors, saturated at 3
+  output logic [3:0]           ev_map_error,     // refused actions and resize errors
   output logic                 ev_resize_done,
 
   // lane array
@@ -418,7 +418,7 @@ module sgm_resize_coord #(
       ev_map_error <= '0;
       ev_resize_done <= 1'b0;
     end else begin
-      ev_map_error <= (error_count > 4'd3) ? 2'd3 : error_count[1:0];
+      ev_map_error <= error_count;
       ev_resize_done <= done_flag;
     end
   end
diff --git a/rtl/zephyr_sgm.sv b/rtl/zephyr_sgm.sv
index 94ce1ee..c44b501 100644
--- a/rtl/zephyr_sgm.sv
+++ b/rtl/zephyr_sgm.sv
@@ -224,7 +224,7 @@ module zephyr_sgm #(
   logic       map_arm;
   logic       map_disarm;
   logic       resize_armed;
-  logic [1:0] ev_map_error;
+  logic [3:0] ev_map_error;
   logic       ev_resize_done;
 
   sgm_resize_coord #(.LANES(LANES)) u_coord (
