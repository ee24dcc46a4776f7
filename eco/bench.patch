--- a/design.json
+++ b/design.json
@@ -59,16 +59,16 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=planes,arbiter,rready,unknown_id,unknown_error +seed=3",
+      "+test=planes,arbiter,rready,unknown_id,unknown_error,stray_idle +seed=3",
       "+test=vrr,link_drop +seed=5",
       "+test=flip_request,psr_late_flip +seed=7",
       "+test=flip_vblank,inverted_band +seed=11",
       "+test=self_refresh,psr_underflow,psr_reset +seed=13",
-      "+test=underflow,late_frame +seed=17",
+      "+test=underflow,late_frame,stray_abandoned +seed=17",
       "+test=events,late_clear,event_edges,pending_malformed +seed=19",
-      "+test=resets,reset_phase,restart,overlap +seed=23",
-      "+test=tall,ring_race,ring_location,short_burst +seed=29",
-      "+test=narrow +seed=31",
+      "+test=resets,reset_phase,restart,overlap,stray_reset +seed=23",
+      "+test=tall,ring_race,ring_location,short_burst,stray_handshake,stray_stalled +seed=29",
+      "+test=narrow,stray_many +seed=31",
       "+test=rready_turns +seed=37"
     ]
   },
--- a/tb/multihull_dpc_tb.sv
+++ b/tb/multihull_dpc_tb.sv
@@ -215,6 +215,7 @@
     logic [1:0]  beat;
     logic [1:0]  beats;
     logic [63:0] ready;
+    logic [63:0] handshake;
     logic [31:0] slot;
   } burst_t;
 
@@ -248,12 +249,19 @@
     logic [3:0]   id;
     logic [1:0]   resp;
     logic         last;
+    logic         guard;
   } extra_beat_t;
 
   extra_beat_t extra_beats [$];
   bit extra_on_bus;
+  bit extra_guarded;
   longint extra_shown;
+  longint extra_edge;
+  int extra_reset_edge;
+  longint last_handshake [16];
   int extra_accepted;
+  int extra_strays;
+  int strays_in_burst;
   int extra_longest_wait;
 
   // directed read traffic: 0 any ready ID, 1 stay on the last ID, 2 change ID at each burst
@@ -839,6 +847,8 @@
     burst.address = axi_araddr;
     burst.beat = 0;
     burst.slot = 0;
+    burst.handshake = 64'(core_cycle);
+    last_handshake[id] = core_cycle;
     if (record_grants) begin
       grant_id.push_back(id);
       grant_cycle.push_back(core_cycle);
@@ -920,6 +930,13 @@
     return 1;
   endfunction
 
+  // bursts of an ID whose AR handshake came at an earlier edge and whose last beat is still to come
+  function automatic bit id_outstanding(int id);
+    foreach (bursts[id][i])
+      if (longint'(bursts[id][i].handshake) < core_cycle) return 1;
+    return 0;
+  endfunction
+
   function automatic void present_beat();
     int ready_ids [$];
     int plane_ids [$];
@@ -928,14 +945,17 @@
     logic [39:0] address;
     logic [1:0] response;
     extra_on_bus = 0;
-    if (memory_stall || beats_held) begin
+    if (memory_stall) begin
       axi_rvalid <= 0;
       return;
     end
 
-    // injected beats
-    if (extra_beats.size() > 0 && core_cycle >= longint'(extra_beats[0].at)) begin
+    // injected beats; a guarded one waits until its ID has no burst, and the address channel is then held
+    // while it is offered, so that it stays stray
+    if (extra_beats.size() > 0 && core_cycle >= longint'(extra_beats[0].at) &&
+        !(extra_beats[0].guard && bursts[extra_beats[0].id].size() > 0)) begin
       extra_on_bus = 1;
+      extra_guarded = extra_beats[0].guard;
       extra_shown = core_cycle;
       axi_rvalid <= 1;
       axi_rid <= extra_beats[0].id;
@@ -944,6 +964,10 @@
       axi_rlast <= extra_beats[0].last;
       return;
     end
+    if (beats_held) begin
+      axi_rvalid <= 0;
+      return;
+    end
 
     for (int i = 0; i < 16; i++)
       if (burst_ready(i)) begin
@@ -1011,16 +1035,33 @@
     int id;
     burst_t burst;
     id = axi_rid;
-    if (axi_rresp != 2'b00) begin
-      error_edge = core_cycle;
-      event_raise(SOURCE_AXI_ERROR, after_cycles($realtime, EXECUTE_CYCLES + ROUTER_CYCLES));
-    end
+
+    // a stray beat adds one AXI-error occurrence, with or without an error response
     if (extra_on_bus) begin
+      bit stray;
+      stray = !id_outstanding(id);
+      if (axi_rresp != 2'b00 || stray) begin
+        error_edge = core_cycle;
+        event_raise(SOURCE_AXI_ERROR, after_cycles($realtime, EXECUTE_CYCLES + ROUTER_CYCLES));
+      end
+      if (stray) extra_strays++;
+      for (int p = 0; p < PLANES; p++)
+        if (stray && bursts[p].size() > 0 && bursts[p][0].beat != 0) begin
+          strays_in_burst++;
+          break;
+        end
       if (core_cycle - extra_shown > extra_longest_wait) extra_longest_wait = int'(core_cycle - extra_shown);
+      extra_edge = core_cycle;
+      extra_reset_edge = cycles_out_of_reset;
+      extra_on_bus = 0;
       void'(extra_beats.pop_front());
       extra_accepted++;
       return;
     end
+    if (axi_rresp != 2'b00) begin
+      error_edge = core_cycle;
+      event_raise(SOURCE_AXI_ERROR, after_cycles($realtime, EXECUTE_CYCLES + ROUTER_CYCLES));
+    end
     if (pair_stage == 1 && id == RING_ID) pair_ring_edge = core_cycle;
     if (pair_stage == 2 && id < PLANES) begin
       pair_error_edge = core_cycle;
@@ -1085,7 +1126,7 @@
     if (!axi_rvalid || axi_rready === 1'b1) present_beat();
 
     // next ARREADY
-    if (memory_stall || arready_block) axi_arready <= 0;
+    if (memory_stall || arready_block || (extra_on_bus && extra_guarded)) axi_arready <= 0;
     else if (stall_left > 0) begin
       stall_left--;
       axi_arready <= 0;
@@ -3155,6 +3196,7 @@
         beat.id = 4'(ids[random_range(0, 11)]);
         beat.resp = 2'b00;
         beat.last = random_range(0, 1);
+        beat.guard = 0;
         for (int w = 0; w < 8; w++) beat.data[32 * w +: 32] = random_word();
         extra_beats.push_back(beat);
       end
@@ -3165,7 +3207,12 @@
     wait_frame();
     $display("unknown_id: %0d beats on unknown IDs accepted, the longest wait %0d cycles", extra_accepted, extra_longest_wait);
     if (extra_longest_wait > 32) fail($sformatf("unknown_id: a beat on an unknown ID waited %0d cycles", extra_longest_wait));
-    if (evt_host_irq !== 1'b0) fail("unknown_id: the AXI-error event is pending after beats with OKAY responses");
+    if (evt_host_irq !== 1'b1 || evt_host_src !== 4'(SOURCE_AXI_ERROR))
+      fail("unknown_id: the AXI-error event is not pending after beats on unknown IDs");
+    repeat (3) queue_event_clear(16'(1 << SOURCE_AXI_ERROR));
+    wait_ring_idle();
+    wait_core(12);
+    if (evt_host_irq !== 1'b0) fail("unknown_id: the AXI-error event is pending after three clears");
   endtask
 
   // an error response adds its occurrence whatever its ID
@@ -3846,6 +3893,327 @@
     wait_frame();
   endtask
 
+  // stray beats
+  function automatic void inject(int id, logic [1:0] resp, bit last, bit guard, longint at);
+    extra_beat_t beat;
+    for (int w = 0; w < 8; w++) beat.data[32 * w +: 32] = random_word();
+    beat.at = 64'(at);
+    beat.id = 4'(id);
+    beat.resp = resp;
+    beat.last = last;
+    beat.guard = guard;
+    extra_beats.push_back(beat);
+  endfunction
+
+  task automatic wait_injected(int count);
+    longint limit;
+    limit = core_cycle + 20000;
+    while (extra_accepted < count && core_cycle < limit) @(posedge core_clk);
+    if (extra_accepted < count) fail($sformatf("%0d injected beats not accepted in 20000 cycles", count - extra_accepted));
+  endtask
+
+  // one occurrence at the second edge after the beat, shown four edges later, and gone after one clear
+  task automatic expect_one_occurrence(string what);
+    int slot;
+    wait_core(8);
+    expect_outputs(0, extra_edge + 5, shown(0, 0, 0), what);
+    expect_outputs(0, extra_edge + 6, shown(1, 200, SOURCE_AXI_ERROR), what);
+    wait_quiet();
+    slot = ring_push(event_clear_packet(16'(1 << SOURCE_AXI_ERROR)));
+    wait_slot(slot);
+    wait_core(9);
+    expect_outputs(0, slot_edge[slot] + 7, shown(0, 0, 0), {what, ", after one clear"});
+  endtask
+
+  task automatic stray_once(int id, logic [1:0] resp, bit last, string what);
+    int count;
+    count = extra_accepted + 1;
+    inject(id, resp, last, id < PLANES || id == RING_ID, core_cycle);
+    wait_injected(count);
+    if (extra_edge != extra_shown + 1) fail($sformatf("%s: accepted %0d cycles after it was offered", what, extra_edge - extra_shown));
+    expect_one_occurrence(what);
+  endtask
+
+  function automatic int never_issued();
+    int ids [12] = '{3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};
+    return ids[random_range(0, 11)];
+  endfunction
+
+  // each requester with nothing outstanding, IDs never issued, and strays among the beats of live bursts
+  task automatic run_stray_idle();
+    int index;
+    int unused [4] = '{3, 7, 9, 15};
+    latency_min = 20;
+    latency_max = 100;
+    init_run(SMALL_TIMING);
+    queue_event(SOURCE_AXI_ERROR, 200, 0);
+    boot(full_screen_frame(1));
+    index = 1;
+    for (int p = 0; p < PLANES; p++)
+      for (int last = 0; last < 2; last++) begin
+        wait_quiet();
+        stray_once(p, 2'b00, last, $sformatf("stray_idle: fetcher %0d, rlast %0d", p, last));
+      end
+    for (int last = 0; last < 2; last++) begin
+      wait_quiet();
+      stray_once(RING_ID, 2'b00, last, $sformatf("stray_idle: ring reader, rlast %0d", last));
+    end
+    foreach (unused[i]) begin
+      wait_quiet();
+      stray_once(unused[i], 2'b00, 1, $sformatf("stray_idle: ID %0d", unused[i]));
+    end
+
+    // a stray beat with an error response adds one occurrence, not two
+    wait_quiet();
+    stray_once(1, 2'b10, 1, "stray_idle: fetcher 1 with SLVERR");
+    wait_quiet();
+    stray_once(RING_ID, 2'b11, 1, "stray_idle: ring reader with DECERR");
+    wait_quiet();
+    stray_once(12, 2'b11, 0, "stray_idle: ID 12 with DECERR");
+
+    // every requester goes on as before
+    index = queue_frame(with_primary(full_screen_frame(index), index + 1));
+    wait_shown(index);
+
+    // strays of IDs never issued among the beats of a frame's fetch
+    wait_frame();
+    index = queue_frame(with_primary(full_screen_frame(index), index + 1));
+    wait_executed(index);
+    while (!vblank_done) @(posedge core_clk);
+    begin
+      longint at;
+      at = core_cycle;
+      for (int b = 0; b < 150; b++) begin
+        at += random_range(0, 6);
+        inject(never_issued(), 2'b00, random_range(0, 1), 0, at);
+      end
+    end
+    wait_injected(extra_accepted + extra_beats.size());
+    wait_shown(index);
+    $display("stray_idle: %0d stray beats accepted, %0d between the beats of a live burst, the longest wait %0d cycles",
+             extra_strays, strays_in_burst, extra_longest_wait);
+    if (strays_in_burst == 0) fail("stray_idle: no stray beat came between the two beats of a live burst");
+    repeat (3) queue_event_clear(16'(1 << SOURCE_AXI_ERROR));
+    wait_ring_idle();
+    wait_core(12);
+    if (evt_host_irq !== 1'b0) fail("stray_idle: the AXI-error event is pending after three clears");
+    wait_frame();
+  endtask
+
+  // beats for fetchers whose only outstanding bursts belong to an abandoned frame are live and add nothing
+  task automatic run_stray_abandoned();
+    int index;
+    int count;
+    latency_min = 400;
+    latency_max = 500;
+    init_run(LATE_TIMING);
+    queue_event(SOURCE_AXI_ERROR, 200, 0);
+    boot(full_screen_frame(1));
+    index = queue_frame(full_screen_frame(2));
+    wait_shown(index);
+    index = queue_frame(moved_frame(index + 1, 0));
+    wait_executed(index);
+    wait_line(timing.vactive / 2);
+    beats_held = 1;
+    count = extra_accepted;
+    for (int p = 0; p < PLANES; p++)
+      if (bursts[p].size() > 0) begin
+        inject(p, 2'b00, 0, 0, core_cycle + 40);
+        count++;
+      end
+    if (count - extra_accepted < 2) fail($sformatf("stray_abandoned: only %0d fetchers with bursts outstanding", count - extra_accepted));
+    pix_reset_pulse(4);
+    wait_injected(count);
+    beats_held = 0;
+    expect_video("stray_abandoned");
+    wait_shown(index);
+    $display("stray_abandoned: %0d beats for abandoned bursts accepted, %0d counted as stray", count, extra_strays);
+    if (extra_strays != 0) fail("stray_abandoned: the bench counted a beat of an abandoned burst as stray");
+    if (evt_host_irq !== 1'b0) fail("stray_abandoned: AXI-error event pending after beats of abandoned bursts");
+    index = queue_frame(moved_frame(index + 1, 1));
+    wait_shown(index);
+    wait_frame();
+  endtask
+
+  // a stray accepted while the head waits for a full staging, and one offered while axi_rready is low
+  task automatic run_stray_stalled();
+    frame_set_t f;
+    int index;
+    latency_min = 10;
+    latency_max = 10;
+    init_run(SMALL_TIMING);
+    queue_event(SOURCE_AXI_ERROR, 200, 0);
+    f = '0;
+    f.planes[0] = plane(1, plane_base(1, 0), 512, 0, 0, 128, 8, 255);
+    f.planes[1] = plane(1, plane_base(1, 1), 512, 0, 0, 128, 8, 100);
+    boot(f);
+    index = 1;
+    for (int round = 0; round < 2; round++) begin
+      int position;
+      string what;
+      what = (round == 0) ? "stray_stalled: stray behind a stalled head" : "stray_stalled: stray offered while axi_rready is low";
+      wait_frame();
+      index = queue_frame(with_primary(f, index + 1));
+      wait_executed(index);
+      wait_line(timing.vactive - 1);
+      beats_held = 1;
+      while (!vblank_done) @(posedge core_clk);
+      wait_core(400);
+      read_trace.delete();
+      trace_read = 1;
+      beat_policy = 1;
+      last_beat_id = 0;
+
+      // bursts of plane 0 back to back, with the stray as fourth or fifth beat
+      inject(never_issued(), 2'b00, 1, 0, core_cycle + 4 + round);
+      beats_held = 0;
+      wait_injected(extra_accepted + 1);
+      wait_core(8);
+      trace_read = 0;
+      beat_policy = 0;
+      position = -1;
+      foreach (read_trace[i])
+        if (read_trace[i][6] && read_trace[i][5] && read_trace[i][0]) position = i;
+      if (round == 0 && (position < 3 || read_trace[position - 3][5:0] != {1'b1, 4'd0, 1'b0} || read_trace[position + 1][5]))
+        fail($sformatf("%s: the stray was not accepted as fourth beat just before axi_rready fell", what));
+      if (round == 1 && extra_edge - extra_shown < 2) fail($sformatf("%s: axi_rready was not low when the stray was offered", what));
+      expect_outputs(0, extra_edge + 5, shown(0, 0, 0), what);
+      expect_outputs(0, extra_edge + 6, shown(1, 200, SOURCE_AXI_ERROR), what);
+      wait_shown(index);
+      wait_quiet();
+      queue_event_clear(16'(1 << SOURCE_AXI_ERROR));
+      wait_ring_idle();
+      wait_core(12);
+      if (evt_host_irq !== 1'b0) fail($sformatf("%s: more than one occurrence", what));
+    end
+    wait_frame();
+  endtask
+
+  // a beat offered from the first cycle after core_rst_n is released
+  task automatic run_stray_reset();
+    int index;
+    int ids [3] = '{0, RING_ID, 5};
+    latency_min = 20;
+    latency_max = 60;
+    init_run(SMALL_TIMING);
+    queue_event(SOURCE_TIMING, 250, 1);
+    boot(full_screen_frame(1));
+    index = 1;
+    foreach (ids[trial]) begin
+      string what;
+      what = $sformatf("stray_reset: ID %0d offered from the first cycle after core_rst_n rose", ids[trial]);
+      index = queue_frame(full_screen_frame(index + 1));
+      wait_shown(index);
+      wait_line(2);
+      fork
+        core_reset_pulse(30, 0, 0.4, 1);
+        begin
+          while (core_rst_n !== 1'b0) @(posedge core_clk);
+          inject(ids[trial], 2'b00, 1, 0, 0);
+        end
+      join
+      index = refill_index;
+      queue_event(SOURCE_AXI_ERROR, 200, 0);
+      wait_injected(extra_accepted + extra_beats.size());
+      $display("%s: accepted at core edge %0d after the release", what, extra_reset_edge);
+      if (extra_reset_edge != 4) fail($sformatf("%s: accepted at core edge %0d after the release, expected 4", what, extra_reset_edge));
+      while (!slot_time.exists(0)) @(posedge core_clk);
+      wait_core(150);
+      resume_link();
+      expect_event(1, SOURCE_TIMING, 200, what);
+      event_resolve(SOURCE_TIMING, 1);
+      expect_video(what);
+      wait_shown(index);
+      wait_ring_idle();
+      wait_core(12);
+      if (evt_host_irq !== 1'b1 || evt_host_src !== 4'(SOURCE_AXI_ERROR) || evt_host_prio !== 8'd200)
+        fail($sformatf("%s: no AXI-error occurrence", what));
+      wait_quiet();
+      queue_event_clear(16'(1 << SOURCE_AXI_ERROR | 1 << SOURCE_TIMING));
+      wait_ring_idle();
+      wait_core(12);
+      if (evt_host_irq === 1'b1 && evt_host_src === 4'(SOURCE_AXI_ERROR)) fail($sformatf("%s: more than one AXI-error occurrence", what));
+    end
+    wait_frame();
+  endtask
+
+  // a beat accepted while its ID's request waits for ARREADY, or at the edge of that request's handshake
+  task automatic run_stray_handshake();
+    int index;
+    latency_min = 20;
+    latency_max = 60;
+    init_run(SMALL_TIMING);
+    queue_event(SOURCE_AXI_ERROR, 200, 0);
+    boot(full_screen_frame(1));
+    index = 1;
+    for (int round = 0; round < 4; round++) begin
+      int id;
+      longint start;
+      string what;
+      wait_frame();
+      index = queue_frame(with_primary(full_screen_frame(index), index + 1));
+      wait_executed(index);
+      wait_line(timing.vactive - 1);
+      arready_block = 1;
+      while (!vblank_done) @(posedge core_clk);
+      wait_core(20);
+      while (!(axi_arvalid === 1'b1 && !id_outstanding(axi_arid))) @(posedge core_clk);
+      id = axi_arid;
+      start = core_cycle;
+      what = $sformatf("stray_handshake: ID %0d %s", id, (round % 2) ? "at the edge of its request's handshake" :
+                       "while its request waits for ARREADY");
+      if (round % 2 == 0) begin
+        inject(id, 2'b00, round / 2, 0, core_cycle);
+        wait_injected(extra_accepted + 1);
+        if (last_handshake[id] >= start) fail($sformatf("%s: the request was accepted before the beat", what));
+        arready_block = 0;
+      end else begin
+        inject(id, 2'b00, round / 2, 0, core_cycle);
+        arready_block = 0;
+        wait_injected(extra_accepted + 1);
+        if (last_handshake[id] != extra_edge)
+          fail($sformatf("%s: beat at core edge %0d, handshake at %0d", what, extra_edge, last_handshake[id]));
+      end
+      expect_one_occurrence(what);
+      wait_shown(index);
+    end
+    wait_frame();
+  endtask
+
+  // many strays while frames are shown
+  task automatic run_stray_many();
+    int index;
+    latency_min = 20;
+    latency_max = 300;
+    stall_percent = 5;
+    init_run(SMALL_TIMING);
+    queue_event(SOURCE_AXI_ERROR, 200, 0);
+    boot(random_frame(1));
+    index = 1;
+    for (int n = 0; n < 5; n++) begin
+      longint at;
+      at = core_cycle;
+      for (int b = 0; b < 100; b++) begin
+        int id;
+        int kind;
+        kind = random_range(0, 3);
+        id = (kind == 0) ? random_range(0, PLANES - 1) : (kind == 1) ? RING_ID : never_issued();
+        at += random_range(0, 60);
+        inject(id, (random_range(0, 7) == 0) ? 2'b10 : 2'b00, random_range(0, 1), kind < 2, at);
+      end
+      index = queue_frame(with_primary(random_frame(index + 1), index + 1));
+      wait_shown(index);
+    end
+    wait_injected(extra_accepted + extra_beats.size());
+    wait_frame();
+    $display("stray_many: %0d stray beats accepted, the longest wait %0d cycles", extra_strays, extra_longest_wait);
+    if (extra_longest_wait > 32) fail($sformatf("stray_many: a stray beat waited %0d cycles", extra_longest_wait));
+    repeat (3) queue_event_clear(16'(1 << SOURCE_AXI_ERROR));
+    wait_ring_idle();
+    wait_core(12);
+    if (evt_host_irq !== 1'b0) fail("stray_many: the AXI-error event is pending after three clears");
+  endtask
+
   // every piece of bench state back to its value at the start of simulation
   function automatic void bench_defaults();
     clear_image();
@@ -3993,8 +4361,14 @@
     ar_accepted = 0;
     extra_beats.delete();
     extra_on_bus = 0;
+    extra_guarded = 0;
     extra_shown = 0;
+    extra_edge = -1;
+    extra_reset_edge = 0;
+    last_handshake = '{default: -1};
     extra_accepted = 0;
+    extra_strays = 0;
+    strays_in_burst = 0;
     extra_longest_wait = 0;
     beat_policy = 0;
     last_beat_id = 0;
@@ -4077,6 +4451,12 @@
   always @(test_start) if (running_test == "rready") begin run_rready(); -> test_end; end
   always @(test_start) if (running_test == "rready_turns") begin run_rready_turns(); -> test_end; end
   always @(test_start) if (running_test == "short_burst") begin run_short_burst(); -> test_end; end
+  always @(test_start) if (running_test == "stray_idle") begin run_stray_idle(); -> test_end; end
+  always @(test_start) if (running_test == "stray_abandoned") begin run_stray_abandoned(); -> test_end; end
+  always @(test_start) if (running_test == "stray_stalled") begin run_stray_stalled(); -> test_end; end
+  always @(test_start) if (running_test == "stray_reset") begin run_stray_reset(); -> test_end; end
+  always @(test_start) if (running_test == "stray_handshake") begin run_stray_handshake(); -> test_end; end
+  always @(test_start) if (running_test == "stray_many") begin run_stray_many(); -> test_end; end
   always @(test_start) if (running_test == "unknown_id") begin run_unknown_id(); -> test_end; end
   always @(test_start) if (running_test == "event_edges") begin run_event_edges(); -> test_end; end
   always @(test_start) if (running_test == "overlap") begin run_overlap(); -> test_end; end
@@ -4094,7 +4474,8 @@
                         "resets", "tall", "narrow", "reset_phase", "late_clear", "late_frame", "psr_underflow", "restart",
                         "arbiter", "rready", "unknown_id", "event_edges", "overlap", "psr_reset", "link_drop", "psr_late_flip",
                         "inverted_band", "ring_race", "ring_location", "pending_malformed", "unknown_error", "rready_turns",
-                        "short_burst"};
+                        "short_burst", "stray_idle", "stray_abandoned", "stray_stalled", "stray_reset", "stray_handshake",
+                        "stray_many"};
     bit found;
     found = 0;
     foreach (known[i]) if (known[i] == name) found = 1;
