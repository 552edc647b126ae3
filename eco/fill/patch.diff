diff --git a/designs/txf_top.json b/designs/txf_top.json
index 6faa20c..24ad37a 100644
--- a/designs/txf_top.json
+++ b/designs/txf_top.json
@@ -84,7 +84,8 @@
       "+test=reset_ring",
       "+test=reset_both",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=holds"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index b5a564b..ebc14ea 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -132,17 +132,49 @@ edge.
 Fills
 ~~~~~
 
-In the base revision ``fill_ready`` is a register that is low only during
-and just after a core reset, so a beat is accepted at every edge at which
-``fill_valid`` is high. The L2 holds ``fill_valid`` and the beat until it is
-accepted. An accepted beat is written into slice ``fill_row``, texel i into
-bank i at address ``fill_slot``. It takes the issue cycle after its
-accepting edge, and no pass is issued in that cycle. Beats win over passes,
-so an unbroken stream of beats holds every request back until it ends.
-
-With the fill arbitration change, ``fill_ready`` can also be low for up to
-two cycles outside reset while a split footprint issues its passes back to
-back. An L2 that holds its beat as above sees no other difference.
+``fill_ready`` is a register. The L2 holds ``fill_valid`` and the beat
+until it is accepted, at an edge at which ``fill_ready`` is high. The beat
+then waits in the fill register for its issue cycle, which is the first
+cycle from its accepting edge on in which ``fill_ready`` is high. In that
+cycle no pass is issued, and the beat is written into slice ``fill_row``,
+texel i into bank i at address ``fill_slot``. A pass reads the words of
+every beat whose issue cycle came before its own. Outside held cycles beats
+win over passes, so an unbroken stream of beats holds every request back
+until it ends.
+
+Apart from reset and the first edges after it (see Resets), ``fill_ready``
+is low only to let a split level issue its passes back to back. A level of
+two or four passes is under way from the cycle after its first pass issues
+to the cycle in which its last pass issues. ``fill_ready`` is held low in
+each cycle in which a level is under way, unless it was held low in both of
+the two cycles before, and it is high in every other cycle. It is therefore
+never held low for more than two cycles in a row, and a beat waits at most
+two cycles in the fill register. While mode bit 0 (force every clock gate
+on) is set, ``fill_ready`` is not held.
+
+A held cycle always goes to the level's next pass, so the first three
+passes of a level issue in consecutive cycles with no beat between them,
+and they read the same words. A beat can take the cycle before the last
+pass of a four-pass level. For example, take a request accepted from rest
+at edge n whose level 0 takes four passes and level 1 one, with two beats
+offered from edge n + 3 on:
+
+=========== ============== ============== ================================================
+cycle after ``fill_ready`` issue cycle    fill register
+=========== ============== ============== ================================================
+edge n + 3  high           level 0 pass 1 empty, and the first beat is accepted at n + 4
+edge n + 4  low, count 1   level 0 pass 2 first beat, waiting
+edge n + 5  low, count 2   level 0 pass 3 first beat, waiting
+edge n + 6  high           first beat     first beat, and the second is accepted at n + 7
+edge n + 7  low, count 1   level 0 pass 4 second beat, waiting
+edge n + 8  high           second beat    second beat
+edge n + 9  high           level 1        empty
+=========== ============== ============== ================================================
+
+The count of held cycles is a 2-bit register in the core domain. A core
+reset clears it with ``fill_ready`` and the fill register, and a beat
+waiting there is dropped like any other beat in flight. A ring reset alone
+leaves it and the holds as they are.
 
 Results
 ~~~~~~~
@@ -212,9 +244,17 @@ bank, texel or register.
        pixel
      - Forbidden. A slot is refilled only after the pixel of the last
        request naming it has been accepted on ``res_``, and the filter does
-       not check this. If it happens, which bank words the request reads is
-       not specified and its pixel is undefined. It still returns one pixel,
-       in order, and other requests are not affected.
+       not check this. If it happens, each pass reads the words in the banks
+       at its own issue cycle, so the pixel depends on timing and is
+       undefined, except in the case below. It still returns one pixel, in
+       order, and other requests are not affected.
+   * - A beat for slot s accepted at the edge that ends the issue cycle of
+       the first pass of a split level that reads s (a refill of the kind
+       above)
+     - The beat waits while ``fill_ready`` is held, so the level's passes
+       up to the third read the old words, as its first pass did, and a
+       level of two passes reads no new word. The last pass of a four-pass
+       level may come after the beat and read the new words.
    * - A fill beat and a request accepted at the same edge, on other slots
      - Both are accepted. The beat takes an issue cycle before the
        request's level 0 can issue, so it delays nothing and changes no
@@ -550,8 +590,10 @@ Chip integration provides the following.
   it. The filter checks neither rule. After a core reset the address and
   tag stage should treat every slot as empty, or at least every slot that
   had a beat accepted in the six edges before the reset.
-- Fill port. The L2 holds each beat until ``fill_ready`` takes it. A steady
-  stream of beats holds the filter's requests back for as long as it lasts.
+- Fill port. The L2 holds each beat until ``fill_ready`` takes it.
+  ``fill_ready`` can be low for up to two cycles in a row while a split
+  level issues. A steady stream of beats holds the filter's requests back
+  for as long as it lasts.
 - Result port. The return queue may hold ``res_ready`` low for any time. It
   is sized for the latency limit of 22 cycles.
 - Ring master. It gives no input at the four ``clk_ring`` edges after each
diff --git a/doc/spec.rst b/doc/spec.rst
index 7c47d65..a0cc43f 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -211,7 +211,8 @@ The issue stage decides in one cycle whether a pass goes out. A pass is
 issued when all of these hold:
 
 - the front end has a decoded request with passes left;
-- no fill beat claims the slot (a beat accepted in the previous cycle does);
+- no fill beat claims the slot (a beat in the fill register does when
+  ``fill_ready`` is high);
 - for the first pass of a pixel, a credit is available.
 
 The top holds ``CREDITS`` = 12 credits after reset, takes one at the first
@@ -223,15 +224,30 @@ Fills
 ~~~~~
 
 A fill beat is row r of one line: its four texels are written into slice r,
-texel i into bank i, at the beat's slot. ``fill_ready`` is a register that is
-low only in reset, so a beat is accepted whenever ``fill_valid`` is high. An
-accepted beat claims the issue slot in the next cycle and rides the command
-pipeline to its slice, so it takes that slice's bank cycle and no pass is
-issued in that cycle. A request sees every beat accepted before its own
-accepting edge. A beat accepted later may or may not be seen by it, and the
-address and tag stage must not refill a slot until the pixel of the last
-request naming it has been returned on ``res_``. The filter does not check
-this.
+texel i into bank i, at the beat's slot. An accepted beat waits in the fill
+register and claims the issue slot in the first cycle, from the one that
+follows its accepting edge, in which ``fill_ready`` is high. It rides
+the command pipeline to its slice, so it takes that slice's bank cycle and
+no pass is issued in that cycle. Beats have priority over passes, except
+that the second and third passes of a level go first.
+
+``fill_ready`` is a register, and a 2-bit count beside it holds the number
+of cycles in a row for which it has been held low. While a level of two or
+four passes is under way, from the cycle after its first pass to the cycle
+of its last, ``fill_ready`` is held low in every cycle unless it was held in
+both of the two before. The issue stage asks for the hold one cycle ahead,
+when the pass it issues is not its level's last, or when it issues nothing
+with a level under way. No hold is asked for while mode bit 0 is set,
+because the fill register then loads at every edge and could not keep a
+waiting beat. The first three passes of a level therefore issue back to back
+and read the same words, and a beat waits at most two cycles. A core reset
+clears the count, ``fill_ready`` and the fill register.
+
+A request sees every beat accepted before its own accepting edge, since its
+first pass issues at least three cycles later. A beat accepted later may or
+may not be seen by it, and the address and tag stage must not refill a slot
+until the pixel of the last request naming it has been returned on
+``res_``. The filter does not check this.
 
 Clocks, resets and modes
 ------------------------
diff --git a/rtl/txf_fill_intake.sv b/rtl/txf_fill_intake.sv
index 927d3e7..b0edaa5 100644
--- a/rtl/txf_fill_intake.sv
+++ b/rtl/txf_fill_intake.sv
@@ -1,6 +1,8 @@
 // Fill beats: the port register, then the slot register that takes the issue cycle.
-// A beat accepted at one edge claims the issue stage for the next cycle and leaves at the next edge on
-// the fill_ ports of its slice, in the cycle in which no pass goes out on the cmd_ ports.
+// A beat in the port register claims the issue stage in the first cycle in which the port is ready, and
+// leaves at the next edge on the fill_ ports of its slice, in the cycle in which no pass goes out on the
+// cmd_ ports. While the issue stage has a split level under way, the port is held for up to two cycles,
+// and a beat already taken waits in the port register, so that the level's passes go back to back.
 module txf_fill_intake
   import txf_pkg::*;
 (
@@ -8,6 +10,7 @@ module txf_fill_intake
   input  logic                          rst_n,
   input  logic                          scan_en,
   input  logic                          gates_on,
+  input  logic                          hold_wanted,
 
   // Fill port
   input  logic                          fill_valid,
@@ -26,8 +29,12 @@ module txf_fill_intake
 );
 
   logic                        accept;
+  logic                        hold;
+  logic                        beat_next;
   logic                        ready_q;
-  logic                        beat_valid_q;
+  logic [1:0]                  hold_count_q;
+  logic                        claim_q;
+  logic                        waiting_q;
   logic                        beat_clk;
   logic [SLOT_BITS-1:0]        beat_slot_q;
   logic [1:0]                  beat_row_q;
@@ -35,25 +42,37 @@ module txf_fill_intake
 
   assign ready = ready_q;
   assign accept = fill_valid & ready_q & rst_n;
-  assign claim = beat_valid_q;
+  assign claim = claim_q;
 
-  // Valids and ready
+  // Port held for the next cycle, at most two cycles in a row
+  assign hold = hold_wanted & (hold_count_q != 2'd2);
+
+  // Next cycle the port register holds the beat taken now or the one waiting. It claims then unless the
+  // port is held, and waits otherwise. The claim stays a register of its own, so the issue decision reads
+  // it straight from a flop.
+  assign beat_next = accept | waiting_q;
+
+  // Valids, ready and the hold count
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
-      beat_valid_q <= 1'b0;
+      hold_count_q <= 2'd0;
+      claim_q <= 1'b0;
+      waiting_q <= 1'b0;
       slice_valid <= '0;
     end else begin
-      ready_q <= 1'b1;
-      beat_valid_q <= accept;
+      ready_q <= !hold;
+      hold_count_q <= hold ? hold_count_q + 2'd1 : 2'd0;
+      claim_q <= beat_next & !hold;
+      waiting_q <= beat_next & hold;
       for (int k = 0; k < SLICES; k++) begin
-        slice_valid[k] <= beat_valid_q & (beat_row_q == 2'(k));
+        slice_valid[k] <= claim_q & (beat_row_q == 2'(k));
       end
     end
   end
 
-  // Port register. Like the slot register below, it may load on every edge while the gates are forced
-  // on, since each is read only in the cycle after a beat arrives.
+  // Port register. It and the slot register below may load on every edge while the gates are forced on,
+  // because no beat waits in that mode and the slot register is read only in the cycle after a claim.
   txf_clock_gate u_beat_gate (
     .clk       (clk),
     .enable    (accept | gates_on),
@@ -72,7 +91,7 @@ module txf_fill_intake
 
   txf_clock_gate u_slot_gate (
     .clk       (clk),
-    .enable    (beat_valid_q | gates_on),
+    .enable    (claim_q | gates_on),
     .scan_en   (scan_en),
     .gated_clk (slot_clk)
   );
diff --git a/rtl/txf_issue.sv b/rtl/txf_issue.sv
index 05ea737..368c070 100644
--- a/rtl/txf_issue.sv
+++ b/rtl/txf_issue.sv
@@ -2,7 +2,8 @@
 // The decision needs only registers: a request in the words stage, no fill beat claiming the cycle, and
 // a credit when the pass is the first of a pixel. The command fields themselves are selected by the
 // sub-pass registers, so the decision only enables their registers. A level's passes go (y0, x0),
-// (y0, x1), (y1, x0), (y1, x1), and the words stage then takes the next level.
+// (y0, x1), (y1, x0), (y1, x1), and the words stage then takes the next level. While a split level is
+// under way the fill intake may hold its port, so that the level's next passes follow without a gap.
 module txf_issue
   import txf_pkg::*;
 (
@@ -30,6 +31,7 @@ module txf_issue
 
   // Fill claim, credits and mode
   input  logic                                          fill_claim,
+  output logic                                          fill_hold,
   input  logic                                          credit_return,
   input  logic                                          gates_on,
   input  logic                                          ring_gates_on,
@@ -80,6 +82,14 @@ module txf_issue
   assign count_extra_pass = issue && (y_pass_q || x_pass_q);
   assign count_credit_wait = words_valid && first && !fill_claim && !credit;
 
+  // Hold request for the fill port: the next cycle issues a later pass of a level under way. None is
+  // made while the mode forces the gates on, because the fill port register then loads at every edge
+  // and could not keep a waiting beat.
+  logic under_way;
+
+  assign under_way = y_pass_q || x_pass_q;
+  assign fill_hold = (issue ? !last : under_way) && !ring_gates_on;
+
   // Pass order and credits, each gated with its enable and the reset
   logic pass_clk;
   logic credit_clk;
diff --git a/rtl/txf_top.sv b/rtl/txf_top.sv
index d7078ec..1f56e28 100644
--- a/rtl/txf_top.sv
+++ b/rtl/txf_top.sv
@@ -141,6 +141,7 @@ module txf_top
   // Fill intake
   logic                          fill_port_ready;
   logic                          fill_claim;
+  logic                          fill_hold;
   logic [SLICES-1:0]             slice_fill_valid;
   logic [SLOT_BITS-1:0]          slice_fill_slot;
   logic [BANKS*TEXEL_BITS-1:0]   slice_fill_data;
@@ -150,6 +151,7 @@ module txf_top
     .rst_n       (rst_core_n),
     .scan_en     (scan_en),
     .gates_on    (gates_on),
+    .hold_wanted (fill_hold),
     .fill_valid  (fill_valid),
     .ready       (fill_port_ready),
     .fill_slot   (fill_slot),
@@ -199,6 +201,7 @@ module txf_top
     .words_level        (words_level),
     .words_blend        (words_blend),
     .fill_claim         (fill_claim),
+    .fill_hold          (fill_hold),
     .credit_return      (credit_return),
     .gates_on           (gates_on),
     .ring_gates_on      (ring_gates_on),
diff --git a/tb/txf_tb.sv b/tb/txf_tb.sv
index e6187fc..8520961 100644
--- a/tb/txf_tb.sv
+++ b/tb/txf_tb.sv
@@ -25,6 +25,7 @@ module txf_tb;
   localparam real RING_PERIOD_NS = 5.0;
   localparam real RESET_NS = 20.0;
   localparam int RING_WAIT_EDGES = 4;
+  localparam int HOLD_LIMIT = 2;
 
   // Edges from the accepting edge to the issue of level 0, from rest
   localparam int ISSUE_EDGES = 4;
@@ -208,6 +209,7 @@ module txf_tb;
   int stalled_watch;
   int request_watch;
   int credit_watch;
+  int fill_low_edges;
   bit access_request_due;
   bit access_fill_due;
   int access_request_edge;
@@ -698,7 +700,15 @@ module txf_tb;
       fail_check($sformatf("req_ready is low at edge %0d after the release of rst_n, where it must first be high", edges_since_release));
     end
     if (edges_since_release >= RELEASE_HIGH_EDGE && !sample_fill_ready) begin
-      fail_check($sformatf("fill_ready is low at edge %0d after the release of rst_n", edges_since_release));
+      fill_low_edges++;
+      if (fill_low_edges > HOLD_LIMIT) begin
+        fail_check($sformatf("fill_ready is low at %0d edges in a row, outside reset", fill_low_edges));
+      end
+      if (!split_outstanding()) begin
+        fail_check($sformatf("fill_ready is low at edge %0d after the release of rst_n with no split level outstanding", edges_since_release));
+      end
+    end else begin
+      fill_low_edges = 0;
     end
 
     // Transfers
@@ -2021,6 +2031,485 @@ module txf_tb;
     wait_stream_done(300 * request_count + 40000);
   endtask
 
+  // Fill holds
+
+  // Directed beats of one step, each with the first edge at which it may be taken, counted from the
+  // request's accepting edge
+  localparam int HOLD_WINDOW = 32;
+  localparam int STEP_BEATS = 4;
+  int step_beats;
+  int beat_offset [STEP_BEATS];
+  logic [SLOT_BITS-1:0] beat_slot [STEP_BEATS];
+  logic [1:0] beat_row [STEP_BEATS];
+  logic [BANKS*TEXEL_BITS-1:0] beat_data [STEP_BEATS];
+
+  // fill_ready and the beats taken at the edges after the accepting edge, as the hold rule gives them
+  // and as seen
+  bit model_ready [HOLD_WINDOW];
+  bit model_taken [HOLD_WINDOW];
+  int split_records [$];
+  int free_slots [$];
+  int hold_steps;
+  int hold_edges;
+  int held_beats;
+
+  function automatic bit split_outstanding();
+    foreach (outstanding[index]) begin
+      if (passes[outstanding[index].index] != 8'h11) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic int wrap_coordinate(int tap, int size, logic [1:0] mode);
+    int folded;
+    case (mode)
+      2'd0: begin
+        folded = tap % size;
+        return folded < 0 ? folded + size : folded;
+      end
+      2'd1: begin
+        folded = tap % (2 * size);
+        if (folded < 0) begin
+          folded += 2 * size;
+        end
+        return folded < size ? folded : 2 * size - 1 - folded;
+      end
+      default: return tap < 0 ? 0 : (tap >= size ? size - 1 : tap);
+    endcase
+  endfunction
+
+  // Wrapped coordinate, line entry and deferral of each tap of one axis
+  function automatic void plan_axis(logic [COORD_BITS-1:0] base, logic [SIZE_BITS-1:0] size_less_one, logic [1:0] mode,
+                                    output int coordinate [TAPS], output int entry [TAPS], output bit deferred [TAPS]);
+    int entries;
+    entries = 0;
+    for (int i = 0; i < TAPS; i++) begin
+      coordinate[i] = wrap_coordinate(int'($signed(base)) + i, int'(size_less_one) + 1, mode);
+      entry[i] = -1;
+      deferred[i] = 0;
+      for (int j = 0; j < i; j++) begin
+        if (entry[i] < 0 && (coordinate[j] >> 2) == (coordinate[i] >> 2)) begin
+          entry[i] = entry[j];
+        end
+        if ((coordinate[j] & 3) == (coordinate[i] & 3) && (coordinate[j] >> 2) != (coordinate[i] >> 2)) begin
+          deferred[i] = 1;
+        end
+      end
+      if (entry[i] < 0) begin
+        entry[i] = entries;
+        entries++;
+      end
+    end
+  endfunction
+
+  // Slot and row that the second pass of a split level 0 reads. For a split in x that is the first
+  // deferred x tap on the row of y tap 0, and for a split in y alone x tap 0 on the row of the first
+  // deferred y tap.
+  function automatic void meet_beat(int record, output int slot, output int row);
+    logic [REQUEST_BITS-1:0] bits;
+    int x_coordinate [TAPS];
+    int x_entry [TAPS];
+    bit x_deferred [TAPS];
+    int y_coordinate [TAPS];
+    int y_entry [TAPS];
+    bit y_deferred [TAPS];
+    int entry_x;
+    int entry_y;
+    bits = records[record][REQUEST_BITS-1:0];
+    plan_axis(bits[315:300], bits[283:270], bits[167:166], x_coordinate, x_entry, x_deferred);
+    plan_axis(bits[299:284], bits[269:256], bits[165:164], y_coordinate, y_entry, y_deferred);
+    entry_x = -1;
+    entry_y = 0;
+    row = y_coordinate[0] & 3;
+    for (int i = TAPS - 1; i > 0; i--) begin
+      if (x_deferred[i]) begin
+        entry_x = x_entry[i];
+      end
+    end
+    if (entry_x < 0) begin
+      entry_x = 0;
+      for (int j = TAPS - 1; j > 0; j--) begin
+        if (y_deferred[j]) begin
+          entry_y = y_entry[j];
+          row = y_coordinate[j] & 3;
+        end
+      end
+    end
+    slot = int'(bits[SLOTS0_LSB + SLOT_BITS * (3 * entry_y + entry_x) +: SLOT_BITS]);
+  endfunction
+
+  function automatic bit level1_names(int record, int slot);
+    for (int entry = 0; entry < GRID; entry++) begin
+      if (int'(records[record][SLOTS1_LSB + SLOT_BITS * entry +: SLOT_BITS]) == slot) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // A request record with every grid entry on one slot moved to another
+  function automatic logic [RECORD_BITS-1:0] relocated(logic [RECORD_BITS-1:0] record, int from_slot, int to_slot);
+    logic [RECORD_BITS-1:0] copy;
+    copy = record;
+    for (int entry = 0; entry < GRID; entry++) begin
+      if (int'(copy[SLOTS0_LSB + SLOT_BITS * entry +: SLOT_BITS]) == from_slot) begin
+        copy[SLOTS0_LSB + SLOT_BITS * entry +: SLOT_BITS] = SLOT_BITS'(to_slot);
+      end
+      if (int'(copy[SLOTS1_LSB + SLOT_BITS * entry +: SLOT_BITS]) == from_slot) begin
+        copy[SLOTS1_LSB + SLOT_BITS * entry +: SLOT_BITS] = SLOT_BITS'(to_slot);
+      end
+    end
+    return copy;
+  endfunction
+
+  function automatic logic [RECORD_BITS-1:0] fill_of(int slot, int row, logic [BANKS*TEXEL_BITS-1:0] data);
+    logic [RECORD_BITS-1:0] record;
+    record = '0;
+    record[RECORD_BITS-1 -: 4] = OP_FILL;
+    record[143:136] = SLOT_BITS'(slot);
+    record[129:128] = 2'(row);
+    record[127:0] = data;
+    return record;
+  endfunction
+
+  function automatic void add_beat(int offset, int slot, int row, logic [BANKS*TEXEL_BITS-1:0] data);
+    beat_offset[step_beats] = offset;
+    beat_slot[step_beats] = SLOT_BITS'(slot);
+    beat_row[step_beats] = 2'(row);
+    beat_data[step_beats] = data;
+    step_beats++;
+  endfunction
+
+  // The hold rule of the interface, for one request taken from rest with its levels' passes and the
+  // step's beats, each presented once the one before it has been taken. Level 0 issues ISSUE_EDGES
+  // after the accepting edge and level 1 follows it.
+  function automatic void model_holds(int passes0, int passes1, bit forced);
+    bit ready;
+    bit beat_held;
+    bit claim;
+    bit offering;
+    bit accept;
+    bit under_way;
+    int count;
+    int issued;
+    int taken;
+    int taken_cycle;
+    ready = 1;
+    beat_held = 0;
+    count = 0;
+    issued = 0;
+    taken = 0;
+    taken_cycle = -1;
+    for (int i = 0; i < HOLD_WINDOW; i++) begin
+      offering = taken < step_beats && beat_offset[taken] <= i + 1 && taken_cycle < i;
+      claim = beat_held && ready;
+      if (!claim && issued < passes0 + passes1 && i >= ISSUE_EDGES - 1) begin
+        issued++;
+      end
+      under_way = issued != 0 && issued != passes0 && issued < passes0 + passes1;
+      accept = offering && ready;
+      model_ready[i] = ready;
+      model_taken[i] = accept;
+      beat_held = accept || (beat_held && !ready);
+      if (accept) begin
+        taken++;
+        taken_cycle = i;
+      end
+      if (under_way && count != HOLD_LIMIT && !forced) begin
+        ready = 0;
+        count++;
+      end else begin
+        ready = 1;
+        count = 0;
+      end
+    end
+  endfunction
+
+  task automatic give_beat(int slot, int row, logic [BANKS*TEXEL_BITS-1:0] data);
+    int waited;
+    presenting_fill = 1;
+    presenting_stream_fill = 0;
+    presented_fill_slot = SLOT_BITS'(slot);
+    presented_fill_row = 2'(row);
+    presented_fill_data = data;
+    waited = 0;
+    while (presenting_fill) begin
+      core_wait(1);
+      waited++;
+      if (waited > 4 * HOLD_LIMIT) begin
+        fail_run("a beat presented at rest was not taken");
+      end
+    end
+  endtask
+
+  // One request from rest with the step's beats. fill_ready and the beats taken are compared with the
+  // rule at every edge of the window, and with ring_reset the ring alone is reset during the hold.
+  task automatic hold_step(int record, bit forced, bit ring_reset);
+    longint accept_edge;
+    int request;
+    int next_beat;
+    bit mismatch;
+    request = request_of_record[record];
+    model_holds(int'(passes[request][7:4]), int'(passes[request][3:0]), forced);
+    directed_record = record;
+    directed_edge = cycle + 1;
+    accept_edge = directed_edge;
+    if (ring_reset) begin
+      fork
+        pulse_reset(0, 1, reset_time($realtime + ISSUE_EDGES * period_ns, RESET_NS), RESET_NS);
+      join_none
+    end
+    core_wait(1);
+    if (last_accept_cycle != accept_edge) begin
+      fail_check($sformatf("a request presented from rest was not taken at the next edge (%0d)", accept_edge));
+    end
+    next_beat = 0;
+    mismatch = 0;
+    for (int i = 0; i < HOLD_WINDOW; i++) begin
+      if (next_beat < step_beats && !presenting_fill && beat_offset[next_beat] <= i + 1) begin
+        presenting_fill = 1;
+        presenting_stream_fill = 0;
+        presented_fill_slot = beat_slot[next_beat];
+        presented_fill_row = beat_row[next_beat];
+        presented_fill_data = beat_data[next_beat];
+        next_beat++;
+      end
+      core_wait(1);
+      if (!sample_fill_ready) begin
+        hold_edges++;
+        held_beats += int'(sample_fill_valid);
+      end
+      if (!mismatch && (sample_fill_ready != model_ready[i] || (sample_fill_valid && sample_fill_ready) != model_taken[i])) begin
+        mismatch = 1;
+        fail_check($sformatf("%s request %0d (passes %h) taken at edge %0d: at edge %0d fill_ready is %b and beats taken %0d, where the hold rule gives %b and %0d",
+                             case_name, request, passes[request], accept_edge, accept_edge + i + 1, sample_fill_ready,
+                             sample_fill_valid && sample_fill_ready, model_ready[i], model_taken[i]));
+      end
+    end
+    hold_steps++;
+  endtask
+
+  // Each split level 0 from rest, with a beat presented for the edge of its first pass. The beat either
+  // meets the second pass on its slot and row, which must then read the old words, or moves the level's
+  // line to a free slot. It moves it alone, where a lost beat leaves the wrong words, or behind a beat
+  // with other data for the same row, where beats taken out of order leave that data. A copy of the
+  // request on the moved line checks the move.
+  task automatic hold_walk(bit forced, int stride);
+    int record;
+    int slot;
+    int row;
+    int free_slot;
+    int kind;
+    logic [BANKS*TEXEL_BITS-1:0] line [4];
+    for (int index = 0; index < split_records.size(); index += stride) begin
+      record = split_records[index];
+      meet_beat(record, slot, row);
+      free_slot = free_slots[index % free_slots.size()];
+      for (int beat_row_index = 0; beat_row_index < 4; beat_row_index++) begin
+        line[beat_row_index] = shadow_data[{SLOT_BITS'(slot), 2'(beat_row_index)}];
+      end
+      kind = forced ? 1 + index % 2 : index % 3;
+      go_quiet(1);
+      step_beats = 0;
+      if (kind != 0) begin
+        for (int other = 0; other < 4; other++) begin
+          give_beat(free_slot, other, other == row ? ~line[other] : line[other]);
+        end
+      end
+      case (kind)
+        0: add_beat(ISSUE_EDGES, slot, row, ~line[row]);
+        1: begin
+          add_beat(ISSUE_EDGES, free_slot, row, line[row]);
+          add_beat(ISSUE_EDGES, free_slot, (row + 1) % 4, line[(row + 1) % 4]);
+        end
+        default: begin
+          add_beat(ISSUE_EDGES, free_slot, row, ~line[row] ^ 128'h1);
+          add_beat(ISSUE_EDGES, free_slot, row, line[row]);
+        end
+      endcase
+      hold_step(record, forced, 0);
+      go_quiet(1);
+      if (kind == 0) begin
+        give_beat(slot, row, line[row]);
+      end else begin
+        records[record_count] = relocated(records[record], slot, free_slot);
+        request_of_record[record_count] = request_of_record[record];
+        present_directed(record_count, 0);
+      end
+    end
+    go_quiet(1);
+  endtask
+
+  // A core reset, or both resets, in a cycle of a hold. The next split level then holds for the full
+  // two cycles, because the count starts again from zero.
+  task automatic reset_in_hold(int record, int offset, bit core, bit ring);
+    longint accept_edge;
+    real at_ns;
+    go_quiet(1);
+    accept_edge = cycle + 1;
+    at_ns = reset_point(accept_edge + ISSUE_EDGES + offset, accept_edge + ISSUE_EDGES + offset);
+    while (at_ns < 0.0) begin
+      core_wait(1);
+      accept_edge = cycle + 1;
+      at_ns = reset_point(accept_edge + ISSUE_EDGES + offset, accept_edge + ISSUE_EDGES + offset);
+    end
+    fork
+      plan_access(0, 1);
+    join_none
+    present_directed_now(record, 2);
+    pulse_reset(core, ring, at_ns, RESET_NS);
+    if (ring) begin
+      ring_drive_time = -1.0;
+    end
+    wait_access();
+    go_quiet(1);
+    step_beats = 0;
+    add_beat(ISSUE_EDGES, free_slots[0], 0, '0);
+    add_beat(ISSUE_EDGES, free_slots[0], 1, '0);
+    hold_step(record, 0, 0);
+    go_quiet(1);
+  endtask
+
+  // Mode switches between forced and normal clock gates
+  task automatic gates_switching();
+    while (!stream_done) begin
+      ring_update_mode(chance(50) ? 3'b001 : 3'b000);
+      core_wait(random_range(10, 120));
+    end
+    ring_update_mode(3'b000);
+  endtask
+
+  // A stream of split requests with beats that move their lines to free slots, some rows after a beat
+  // with other data, while the gates are switched between forced and normal. Copies of the requests on
+  // the moved lines follow behind a fence.
+  task automatic relocation_stream(int count);
+    logic [RECORD_BITS-1:0] originals [$];
+    int indices [$];
+    int from_slots [$];
+    int to_slots [$];
+    int slot;
+    int row;
+    int position;
+    logic [BANKS*TEXEL_BITS-1:0] data;
+    for (int k = 0; k < count; k++) begin
+      originals.push_back(records[split_records[k % split_records.size()]]);
+      indices.push_back(request_of_record[split_records[k % split_records.size()]]);
+      meet_beat(split_records[k % split_records.size()], slot, row);
+      from_slots.push_back(slot);
+      to_slots.push_back(free_slots[k % free_slots.size()]);
+    end
+    position = 0;
+    for (int k = 0; k < count; k++) begin
+      for (int beat = 0; beat < 4; beat++) begin
+        data = shadow_data[{SLOT_BITS'(from_slots[k]), 2'(beat)}];
+        if (beat == k % 4) begin
+          records[position] = fill_of(to_slots[k], beat, ~data);
+          position++;
+        end
+        records[position] = fill_of(to_slots[k], beat, data);
+        position++;
+      end
+      records[position] = originals[k];
+      request_of_record[position] = indices[k];
+      position++;
+    end
+    records[position] = {OP_FENCE, {(RECORD_BITS - 4){1'b0}}};
+    position++;
+    for (int k = 0; k < count; k++) begin
+      records[position] = relocated(originals[k], from_slots[k], to_slots[k]);
+      request_of_record[position] = indices[k];
+      position++;
+    end
+    records[position] = {OP_END, {(RECORD_BITS - 4){1'b0}}};
+    record_count = position + 1;
+    first_request_record = 0;
+    while (op_of(first_request_record) != OP_REQUEST) begin
+      first_request_record++;
+    end
+
+    pause_fills = 0;
+    pause_requests = 0;
+    fill_percent = 60;
+    ready_policy = READY_RANDOM;
+    ready_percent = 90;
+    start_stream();
+    fork
+      wait_stream_done(200 * count + 20000);
+      gates_switching();
+    join
+  endtask
+
+  task automatic test_holds();
+    int slot;
+    int row;
+    int four_pass;
+    bit filled;
+    power_on();
+    load_case("conflicts");
+    ready_policy = READY_HIGH;
+    start_stream();
+    wait_stream_done(60 * request_count + 20000);
+
+    // Split levels 0 whose meeting slot holds a whole line and is not named by level 1, and slots the case
+    // leaves empty
+    four_pass = -1;
+    for (int record = first_request_record; record < record_count; record++) begin
+      if (split_level(record)) begin
+        meet_beat(record, slot, row);
+        filled = 1;
+        for (int beat = 0; beat < 4; beat++) begin
+          filled &= shadow_valid[{SLOT_BITS'(slot), 2'(beat)}];
+        end
+        if (filled && !level1_names(record, slot)) begin
+          split_records.push_back(record);
+          if (four_pass < 0 && passes[request_of_record[record]][7:4] == 4'd4) begin
+            four_pass = record;
+          end
+        end
+      end
+    end
+    for (int free_slot = 0; free_slot < 256; free_slot++) begin
+      filled = 0;
+      for (int beat = 0; beat < 4; beat++) begin
+        filled |= shadow_valid[{free_slot[SLOT_BITS-1:0], 2'(beat)}];
+      end
+      if (!filled) begin
+        free_slots.push_back(free_slot);
+      end
+    end
+    if (split_records.size() == 0 || free_slots.size() < 64 || four_pass < 0) begin
+      fail_run($sformatf("holds: %0d split levels and %0d free slots in the case", split_records.size(), free_slots.size()));
+    end
+
+    hold_walk(0, 1);
+    ring_update_mode(3'b001);
+    hold_walk(1, 4);
+    ring_update_mode(3'b000);
+
+    // Resets in a hold
+    for (int offset = 0; offset < 3; offset++) begin
+      reset_in_hold(four_pass, offset, 1, 0);
+    end
+    reset_in_hold(four_pass, 1, 1, 1);
+    step_beats = 0;
+    add_beat(ISSUE_EDGES, free_slots[0], 0, '0);
+    add_beat(ISSUE_EDGES, free_slots[0], 1, '0);
+    go_quiet(1);
+    hold_step(four_pass, 0, 1);
+    wait (rst_ring_n == 1'b1);
+    ring_drive_time = -1.0;
+    ring_idle(RING_WAIT_EDGES + 2);
+    go_quiet(1);
+
+    relocation_stream(48);
+    $display("holds: %0d steps, %0d edges with fill_ready held low, %0d of them with a beat waiting", hold_steps, hold_edges, held_beats);
+    if (held_beats == 0) begin
+      fail_check("no beat waited behind a split level");
+    end
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2033,6 +2522,7 @@ module txf_tb;
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
       "random": test_random();
+      "holds": test_holds();
       default: fail_run($sformatf("unknown test '%s'", test_name));
     endcase
   endtask
