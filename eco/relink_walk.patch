diff -ruN a/rtl/level_updater.v b/rtl/level_updater.v
--- a/rtl/level_updater.v	2026-12-25 03:30:50.535357878 +0000
+++ b/rtl/level_updater.v	2026-12-25 03:30:50.573151634 +0000
@@ -96,6 +96,8 @@
     output [MERGE_ENGINES-1:0]     job_src_parked,
     output [58*MERGE_ENGINES-1:0]  job_dst,
     output [MERGE_ENGINES-1:0]     job_dst_parked,
+    output                         job_walk,
+    output [MERGE_ENGINES-1:0]     job_staged,
 
     input  [MERGE_ENGINES-1:0]     done_valid,
     output [MERGE_ENGINES-1:0]     done_ready,
@@ -124,6 +126,23 @@
     output [11*MERGE_ENGINES-1:0]  push_head,
     input  [MERGE_ENGINES-1:0]     push_done,
 
+    output [4:0]                   walk_slot,
+    input                          lookup_load,
+    input  [7:0]                   lookup_class,
+    output                         lookup_pending,
+    output                         lookup_inflight,
+    output                         lookup_seen,
+    output [5:0]                   lookup_cur,
+    output [5:0]                   lookup_tgt,
+    input                          mark_valid,
+    input  [7:0]                   mark_class,
+    input                          mark_take,
+    input  [5:0]                   mark_list,
+    output                         walk_bus_busy,
+    input  [5:0]                   stage_valid,
+    input  [53:0]                  stage_key,
+    input  [347:0]                 stage_list,
+
     output reg                     beat_valid,
     output reg [255:0]             beat_data,
     input                          delta_space
@@ -135,6 +154,7 @@
     localparam RELINK  = 2'd3;
 
     localparam ENGINE_BITS = MERGE_ENGINES > 4 ? 3 : (MERGE_ENGINES > 2 ? 2 : 1);
+    localparam RECORD_BITS = 38;
 
     // engine helpers
     function [MERGE_ENGINES-1:0] pick_after;
@@ -172,18 +192,18 @@
         end
     endfunction
 
-    // engine record fields: kind[1:0], class[9:2], inst[13:10], src level[14], src id[24:15], dst level[25], dst id[35:26]
+    // engine record fields: kind[1:0], class[9:2], inst[13:10], src level[14], src id[24:15], dst level[25], dst id[35:26], walk[36], staged[37]
     function list_locked;
-        input [9:0]                  list;
-        input [MERGE_ENGINES-1:0]    busy;
-        input [36*MERGE_ENGINES-1:0] records;
+        input [9:0]                           list;
+        input [MERGE_ENGINES-1:0]             busy;
+        input [RECORD_BITS*MERGE_ENGINES-1:0] records;
         integer engine;
         begin
             list_locked = 1'b0;
             for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin
-                if (busy[engine] && records[36*engine+14] && records[36*engine+15 +: 10] == list)
+                if (busy[engine] && records[RECORD_BITS*engine+14] && records[RECORD_BITS*engine+15 +: 10] == list)
                     list_locked = 1'b1;
-                if (busy[engine] && records[36*engine+25] && records[36*engine+26 +: 10] == list)
+                if (busy[engine] && records[RECORD_BITS*engine+25] && records[RECORD_BITS*engine+26 +: 10] == list)
                     list_locked = 1'b1;
             end
         end
@@ -439,6 +459,7 @@
     wire       read_pending;
     wire       read_inflight;
     wire       read_buffered;
+    wire       read_zero;
     wire       inst_busy;
 
     wire       start_valid;
@@ -448,6 +469,10 @@
     wire       create_valid;
     wire [5:0] create_list = {request_in_book, request_in_book ? request_slot : 5'd0};
     wire       finish_now;
+    wire       walk_go;
+    wire       walk_pass_done;
+    wire       walk_release;
+    reg  [9:0] walk_source;
     wire       finish_class_valid;
     wire [7:0] finish_class;
     wire       finish_relink;
@@ -488,6 +513,15 @@
         .retire_zero      (retire_zero),
         .release_valid    (release_valid),
         .release_class    (release_class),
+        .walk_start       (walk_go),
+        .walk_pass_done   (walk_pass_done),
+        .walk_release     (walk_release),
+        .mark_valid       (mark_valid),
+        .mark_class       (mark_class),
+        .mark_take        (mark_take),
+        .mark_inst        (walk_source[9:6]),
+        .mark_side        (walk_source[5]),
+        .mark_list        (mark_list),
         .read_class       (read_class),
         .read_live        (read_live),
         .read_inst        (read_inst),
@@ -497,6 +531,14 @@
         .read_pending     (read_pending),
         .read_inflight    (read_inflight),
         .read_buffered    (read_buffered),
+        .read_zero        (read_zero),
+        .lookup_load      (lookup_load),
+        .lookup_class     (lookup_class),
+        .lookup_pending   (lookup_pending),
+        .lookup_inflight  (lookup_inflight),
+        .lookup_seen      (lookup_seen),
+        .lookup_cur       (lookup_cur),
+        .lookup_tgt       (lookup_tgt),
         .found_valid      (found_valid),
         .found_class      (found_class),
         .busy_inst        (execution_inst),
@@ -534,11 +576,11 @@
     end
 
     // engines and list locks
-    reg  [MERGE_ENGINES-1:0]    engine_busy;
-    wire [36*MERGE_ENGINES-1:0] engine_record;
-    wire [MERGE_ENGINES-1:0]    engine_idle      = ~engine_busy & job_ready;
-    wire                        engine_available = |engine_idle;
-    wire [ENGINE_BITS-1:0]      idle_engine      = lowest_index(engine_idle);
+    reg  [MERGE_ENGINES-1:0]             engine_busy;
+    wire [RECORD_BITS*MERGE_ENGINES-1:0] engine_record;
+    wire [MERGE_ENGINES-1:0]             engine_idle      = ~engine_busy & job_ready;
+    wire                                 engine_available = |engine_idle;
+    wire [ENGINE_BITS-1:0]               idle_engine      = lowest_index(engine_idle);
 
     // free list
     localparam FREE_IDLE = 2'd0;
@@ -579,15 +621,52 @@
     wire relink_ready = snapshot_candidate && read_pending && !read_inflight && !snapshot_stale;
     wire relink_null  = relink_ready && read_tgt == read_cur;
     wire relink_clear = !(read_cur[5] && list_locked(relink_source, engine_busy, engine_record)) && !(read_tgt[5] && list_locked(relink_dest, engine_busy, engine_record));
-    wire relink_go    = relink_ready && !relink_null && relink_clear && (read_cur[5] || !read_buffered) && job_slot && !execution_go;
 
-    wire       dispatch           = request_go || execution_go || relink_go;
+    // walk unit: one walk and its staging lists at a time
+    reg        walk_active;
+    reg  [5:0] staged_sent;
+    reg  [2:0] staged_index;
+    reg        staged_running;
+    integer    list_index;
+    integer    walk_engine;
+
+    wire [5:0] staged_waiting = stage_valid & ~staged_sent;
+    wire       walk_pass      = engine_busy[0] && engine_record[36];
+
+    always @(*) begin
+        staged_index = 3'd0;
+        for (list_index = 5; list_index >= 0; list_index = list_index - 1)
+            if (staged_waiting[list_index])
+                staged_index = list_index[2:0];
+        staged_running = 1'b0;
+        for (walk_engine = 0; walk_engine < MERGE_ENGINES; walk_engine = walk_engine + 1)
+            if (engine_busy[walk_engine] && engine_record[RECORD_BITS*walk_engine+37])
+                staged_running = 1'b1;
+    end
+
+    // a staging list is merged into a level of the walk's side or into the parked list of the class in its key
+    wire [8:0] staged_key   = stage_key[9*staged_index +: 9];
+    wire       staged_level = staged_key[8];
+    wire [9:0] staged_dest  = {walk_source[9:5], staged_key[4:0]};
+    wire       staged_go    = walk_active && !walk_pass && (|staged_waiting) && !(staged_level && list_locked(staged_dest, engine_busy, engine_record)) && job_slot && !request_go && !execution_go;
+    assign     walk_release = walk_active && !walk_pass && !(|staged_waiting) && !staged_running;
+
+    // Classes on the source of the walk in flight wait for the next walk, so that the classes a walk
+    // left behind are not relinked one by one, each reading the whole level again.
+    wire relink_walk = read_cur[5] && !read_zero && !walk_active && engine_idle[0];
+    wire walk_wait   = walk_active && read_cur[5] && relink_source == walk_source;
+    assign walk_go   = relink_ready && !relink_null && relink_walk && !list_locked(relink_source, engine_busy, engine_record) && job_slot && !execution_go && !staged_go;
+    wire relink_go   = relink_ready && !relink_null && !relink_walk && !walk_wait && relink_clear && (read_cur[5] || !read_buffered) && job_slot && !execution_go && !staged_go;
+
+    wire       dispatch           = request_go || execution_go || relink_go || walk_go || staged_go;
     wire [1:0] dispatch_kind      = request_go ? request_kind : (execution_go ? CONSUME : RELINK);
-    wire [3:0] dispatch_inst      = request_go ? request_list_inst : (execution_go ? execution_inst : read_inst);
-    wire       dispatch_src_level = request_go ? request_list[5] : (execution_go || read_cur[5]);
+    wire [3:0] dispatch_inst      = request_go ? request_list_inst : (execution_go ? execution_inst : (staged_go ? walk_source[9:6] : read_inst));
+    wire       dispatch_src_level = request_go ? request_list[5] : (execution_go || (!staged_go && read_cur[5]));
     wire [9:0] dispatch_src_id    = request_go ? request_level : (execution_go ? execution_level : relink_source);
-    wire       dispatch_dst_level = relink_go && read_tgt[5];
+    wire       dispatch_dst_level = (relink_go && read_tgt[5]) || (staged_go && staged_level);
+    wire [9:0] dispatch_dst_id    = staged_go ? staged_dest : relink_dest;
     wire       dispatch_park_read = request_go ? (!request_list[5] && !request_new) : (relink_go && !read_cur[5]);
+    wire [7:0] dispatch_class     = staged_go ? staged_key[7:0] : start_class;
 
     assign start_valid  = request_go || request_reject || relink_go || relink_null;
     assign start_class  = request_active ? request_class : snapshot_class;
@@ -600,8 +679,8 @@
     genvar engine;
     generate
         for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin : engine_slot
-            wire        record_clock;
-            reg  [35:0] record;
+            wire                   record_clock;
+            reg  [RECORD_BITS-1:0] record;
 
             clock_gate u_gate (
                 .clk         (clk),
@@ -612,15 +691,43 @@
 
             always @(posedge record_clock) begin
                 if (!rst_n)
-                    record <= 36'd0;
+                    record <= {RECORD_BITS{1'b0}};
                 else
-                    record <= {relink_dest, dispatch_dst_level, dispatch_src_id, dispatch_src_level, dispatch_inst, start_class, dispatch_kind};
+                    record <= {staged_go, walk_go, dispatch_dst_id, dispatch_dst_level, dispatch_src_id, dispatch_src_level, dispatch_inst, dispatch_class, dispatch_kind};
             end
 
-            assign engine_record[36*engine +: 36] = record;
+            assign engine_record[RECORD_BITS*engine +: RECORD_BITS] = record;
         end
     endgenerate
 
+    wire walk_clock;
+
+    clock_gate u_walk_gate (
+        .clk         (clk),
+        .enable      (walk_go | staged_go | walk_release | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (walk_clock)
+    );
+
+    always @(posedge walk_clock) begin
+        if (!rst_n) begin
+            walk_active <= 1'b0;
+            walk_source <= 10'd0;
+            staged_sent <= 6'd0;
+        end else if (walk_go) begin
+            walk_active <= 1'b1;
+            walk_source <= relink_source;
+            staged_sent <= 6'd0;
+        end else if (staged_go) begin
+            staged_sent <= staged_sent | (6'd1 << staged_index);
+        end else begin
+            walk_active <= 1'b0;
+        end
+    end
+
+    assign walk_slot     = walk_source[4:0];
+    assign walk_bus_busy = create_valid || (finish_class_valid && finish_relink);
+
     // descriptor reads
     reg                    fetch_src_read;
     reg                    fetch_dst_read;
@@ -634,6 +741,9 @@
     reg  [9:0]             fetch_dst_id;
     reg                    fetch_src_parked;
     reg                    fetch_dst_parked;
+    reg                    fetch_walk;
+    reg                    fetch_staged;
+    reg  [2:0]             fetch_stage;
     wire                   dispatch_clock;
 
     clock_gate u_dispatch_gate (
@@ -654,16 +764,22 @@
             fetch_dst_parked <= 1'b0;
             fetch_src_none   <= 1'b0;
             fetch_dst_none   <= 1'b0;
+            fetch_walk       <= 1'b0;
+            fetch_staged     <= 1'b0;
+            fetch_stage      <= 3'd0;
         end else begin
             fetch_kind       <= dispatch_kind;
-            fetch_class      <= start_class;
+            fetch_class      <= dispatch_class;
             fetch_engine     <= idle_engine;
             fetch_src_id     <= dispatch_src_id;
-            fetch_dst_id     <= relink_dest;
+            fetch_dst_id     <= dispatch_dst_id;
             fetch_src_parked <= !dispatch_src_level;
-            fetch_dst_parked <= relink_go && !read_tgt[5];
+            fetch_dst_parked <= (relink_go && !read_tgt[5]) || (staged_go && !staged_level);
             fetch_src_none   <= !dispatch_src_level && !dispatch_park_read;
             fetch_dst_none   <= !dispatch_dst_level;
+            fetch_walk       <= walk_go;
+            fetch_staged     <= staged_go;
+            fetch_stage      <= staged_index;
         end
     end
 
@@ -676,7 +792,7 @@
     reg  [1:0]             completion_state;
     reg  [ENGINE_BITS-1:0] completion_engine;
     reg  [ENGINE_BITS-1:0] done_last;
-    reg  [35:0]            completion_record;
+    reg  [RECORD_BITS-1:0] completion_record;
     reg  [57:0]            completion_src_descriptor;
     reg  [57:0]            completion_dst_descriptor;
     reg                    completion_found;
@@ -690,7 +806,9 @@
     wire [9:0]             completion_src_id    = completion_record[24:15];
     wire                   completion_dst_level = completion_record[25];
     wire [9:0]             completion_dst_id    = completion_record[35:26];
-    wire                   completion_event     = completion_kind != RELINK || !completion_dst_level;
+    wire                   completion_walk      = completion_record[36];
+    wire                   completion_staged    = completion_record[37];
+    wire                   completion_event     = (completion_kind != RELINK || !completion_dst_level) && !completion_walk;
     wire                   write_src_now        = completion_state == COMPLETION_WRITE && completion_src_write;
     wire                   write_dst_now        = completion_state == COMPLETION_WRITE && completion_dst_write && !(completion_src_write && completion_src_id[1:0] == completion_dst_id[1:0]);
     wire                   writes_last          = completion_state == COMPLETION_WRITE && (!completion_dst_write || write_dst_now);
@@ -764,6 +882,8 @@
     reg  [12:0] job_qty_q;
     reg         job_src_parked_q;
     reg         job_dst_parked_q;
+    reg         job_walk_q;
+    reg         job_staged_q;
     reg  [57:0] job_src_q;
     reg  [57:0] job_dst_q;
     wire        job_clock;
@@ -802,6 +922,8 @@
             job_qty_q        <= 13'd0;
             job_src_parked_q <= 1'b0;
             job_dst_parked_q <= 1'b0;
+            job_walk_q       <= 1'b0;
+            job_staged_q     <= 1'b0;
         end else begin
             job_kind_q       <= fetch_kind;
             job_class_q      <= fetch_class;
@@ -810,6 +932,8 @@
             job_qty_q        <= fetch_kind == CONSUME ? execution_qty : request_qty;
             job_src_parked_q <= fetch_src_parked;
             job_dst_parked_q <= fetch_dst_parked;
+            job_walk_q       <= fetch_walk;
+            job_staged_q     <= fetch_staged;
         end
     end
 
@@ -821,6 +945,8 @@
             job_src_q <= parked_descriptor;
         else if (src_captured)
             job_src_q <= src_level_descriptor;
+        else if (fetch_staged)
+            job_src_q <= stage_list[58*fetch_stage +: 58];
         else
             job_src_q <= 58'd0;
     end
@@ -856,6 +982,8 @@
     assign job_src_parked = {MERGE_ENGINES{job_src_parked_q}};
     assign job_dst        = {MERGE_ENGINES{job_dst_q}};
     assign job_dst_parked = {MERGE_ENGINES{job_dst_parked_q}};
+    assign job_walk       = job_walk_q;
+    assign job_staged     = {MERGE_ENGINES{job_staged_q}};
 
     // free list, one pop or push at a time
     wire [MERGE_ENGINES-1:0] push_pick    = pick_after(push_req, push_last);
@@ -914,7 +1042,7 @@
     wire    [MERGE_ENGINES-1:0] done_pick  = pick_after(done_valid, done_last);
     wire                        done_take  = completion_state == COMPLETION_IDLE && (|done_valid);
     wire    [ENGINE_BITS-1:0]   done_index = index_of(done_pick);
-    reg     [35:0]              done_record;
+    reg     [RECORD_BITS-1:0]   done_record;
     reg     [57:0]              done_src_pick;
     reg     [57:0]              done_dst_pick;
     reg                         done_found_pick;
@@ -923,13 +1051,13 @@
 
     // completion fields selected by the one-hot grant
     always @(*) begin
-        done_record     = 36'd0;
+        done_record     = {RECORD_BITS{1'b0}};
         done_src_pick   = 58'd0;
         done_dst_pick   = 58'd0;
         done_found_pick = 1'b0;
         done_qty_pick   = 13'd0;
         for (done_engine = 0; done_engine < MERGE_ENGINES; done_engine = done_engine + 1) begin
-            done_record     = done_record | (engine_record[36*done_engine +: 36] & {36{done_pick[done_engine]}});
+            done_record     = done_record | (engine_record[RECORD_BITS*done_engine +: RECORD_BITS] & {RECORD_BITS{done_pick[done_engine]}});
             done_src_pick   = done_src_pick | (done_src[58*done_engine +: 58] & {58{done_pick[done_engine]}});
             done_dst_pick   = done_dst_pick | (done_dst[58*done_engine +: 58] & {58{done_pick[done_engine]}});
             done_found_pick = done_found_pick | (done_found[done_engine] & done_pick[done_engine]);
@@ -953,7 +1081,7 @@
     always @(posedge completion_clock) begin
         if (!rst_n) begin
             completion_engine         <= {ENGINE_BITS{1'b0}};
-            completion_record         <= 36'd0;
+            completion_record         <= {RECORD_BITS{1'b0}};
             completion_src_descriptor <= 58'd0;
             completion_dst_descriptor <= 58'd0;
             completion_found          <= 1'b0;
@@ -1004,7 +1132,8 @@
     end
 
     assign finish_now         = (writes_last && !completion_event) || (event_apply && event_finish);
-    assign finish_class_valid = finish_now && completion_kind != CONSUME;
+    assign finish_class_valid = finish_now && completion_kind != CONSUME && !completion_walk && !completion_staged;
+    assign walk_pass_done     = finish_now && completion_walk;
     assign finish_class       = completion_class;
     assign finish_relink      = completion_kind == RELINK;
     assign finish_target      = {completion_dst_level, completion_dst_level ? completion_dst_id[4:0] : 5'd0};
diff -ruN a/rtl/merge_engine.v b/rtl/merge_engine.v
--- a/rtl/merge_engine.v	2026-12-25 03:30:50.535467875 +0000
+++ b/rtl/merge_engine.v	2026-12-25 03:30:50.581151634 +0000
@@ -14,6 +14,7 @@
     input         job_src_parked,
     input  [57:0] job_dst,
     input         job_dst_parked,
+    input         job_staged,
 
     output        done_valid,
     input         done_ready,
@@ -139,6 +140,8 @@
 
     // step qualifiers
     wire accept = job_valid & (state == IDLE);
+    // a staging list merged into an empty list becomes that list without a read
+    wire staged_whole = job_staged & (job_dst_parked | (job_dst[33:22] == 12'd0));
     wire in_data = (state == DATA);
     wire source_data = in_data & !read_target;
     wire target_data = in_data & read_target;
@@ -280,7 +283,7 @@
                     if (job_kind == APPEND) begin
                         address_next = job_record;
                         state_next = ISSUE;
-                    end else if ((job_src[33:22] == 12'd0) | ((job_kind == CONSUME) & (job_qty == 13'd0))) begin
+                    end else if ((job_src[33:22] == 12'd0) | ((job_kind == CONSUME) & (job_qty == 13'd0)) | staged_whole) begin
                         state_next = DRAIN;
                     end else begin
                         address_next = job_src[10:0];
@@ -577,10 +580,10 @@
             source_tail <= job_src[21:11];
             source_count <= job_src[33:22];
             source_total <= job_src[57:34];
-            target_head <= job_dst[10:0];
-            target_tail <= job_dst[21:11];
-            target_count <= job_dst_parked ? 12'd0 : job_dst[33:22];
-            target_total <= job_dst_parked ? 24'd0 : job_dst[57:34];
+            target_head <= staged_whole ? job_src[10:0] : job_dst[10:0];
+            target_tail <= staged_whole ? job_src[21:11] : job_dst[21:11];
+            target_count <= staged_whole ? job_src[33:22] : (job_dst_parked ? 12'd0 : job_dst[33:22]);
+            target_total <= staged_whole ? job_src[57:34] : (job_dst_parked ? 24'd0 : job_dst[57:34]);
             moved_count <= 12'd0;
             moved_total <= 24'd0;
             found <= 1'b0;
diff -ruN a/rtl/relink_state.v b/rtl/relink_state.v
--- a/rtl/relink_state.v	2026-12-25 03:30:50.535992809 +0000
+++ b/rtl/relink_state.v	2026-12-25 03:30:50.609151636 +0000
@@ -32,6 +32,16 @@
     input              release_valid,
     input      [7:0]   release_class,
 
+    input              walk_start,
+    input              walk_pass_done,
+    input              walk_release,
+    input              mark_valid,
+    input      [7:0]   mark_class,
+    input              mark_take,
+    input      [3:0]   mark_inst,
+    input              mark_side,
+    input      [5:0]   mark_list,
+
     input      [7:0]   read_class,
     output reg         read_live,
     output reg [3:0]   read_inst,
@@ -41,6 +51,15 @@
     output reg         read_pending,
     output reg         read_inflight,
     output reg         read_buffered,
+    output reg         read_zero,
+
+    input              lookup_load,
+    input      [7:0]   lookup_class,
+    output reg         lookup_pending,
+    output reg         lookup_inflight,
+    output reg         lookup_seen,
+    output reg [5:0]   lookup_cur,
+    output reg [5:0]   lookup_tgt,
 
     output reg         found_valid,
     output reg [7:0]   found_class,
@@ -60,6 +79,9 @@
     wire [255:0] set_hit     = {255'd0, buffer_set_valid} << buffer_set_class;
     wire [255:0] retire_hit  = {255'd0, retire_valid} << retire_class;
     wire [255:0] release_hit = {255'd0, release_valid} << release_class;
+    wire [255:0] mark_hit    = {255'd0, mark_valid} << mark_class;
+    wire         take_valid  = mark_valid & mark_take;
+    wire [255:0] take_hit    = mark_hit & {256{mark_take}};
 
     // status bits
     reg [255:0] live;
@@ -67,6 +89,7 @@
     reg [255:0] inflight;
     reg [255:0] zero;
     reg [255:0] buffered;
+    reg [255:0] seen;
 
     // a move always sets pending, even back to the current list, because the dispatcher clears a pending bit whose target equals its list
     always @(posedge clk) begin
@@ -78,8 +101,8 @@
             buffered <= 256'd0;
         end else begin
             live     <= create_hit | (live & ~release_hit);
-            pending  <= move_hit | (pending & ~(start_hit & {256{start_relink}}) & ~create_hit);
-            inflight <= (start_hit & {256{start_job}}) | (inflight & ~finish_hit);
+            pending  <= move_hit | (pending & ~(start_hit & {256{start_relink}}) & ~create_hit & ~take_hit);
+            inflight <= (start_hit & {256{start_job}}) | take_hit | (inflight & ~finish_hit & ~(seen & {256{walk_release}}));
             zero     <= create_hit | (retire_hit & {256{retire_zero}}) | (zero & ~retire_hit);
             buffered <= set_hit | (buffered & ~retire_hit);
         end
@@ -87,10 +110,31 @@
 
     assign class_idle_empty = live & zero & ~pending & ~inflight & ~buffered;
 
+    // classes met by the walk
+    wire seen_clock;
+
+    clock_gate u_seen_gate (
+        .clk         (clk),
+        .enable      (walk_start | walk_pass_done | walk_release | mark_valid | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (seen_clock)
+    );
+
+    always @(posedge seen_clock) begin
+        if (!rst_n)
+            seen <= 256'd0;
+        else if (walk_start | walk_release)
+            seen <= 256'd0;
+        else if (walk_pass_done)
+            seen <= seen & inflight;
+        else
+            seen <= seen | mark_hit;
+    end
+
     // list fields per class: inst[16:13], side[12], cur[11:6], tgt[5:0]
-    // each class row has its own gate and loads a shared bus, so a class creation must not meet a relink completion in one cycle
-    wire [255:0]      list_write = create_hit | (finish_hit & {256{finish_relink}});
-    wire [10:0]       list_bus   = !rst_n ? 11'd0 : (create_valid ? {create_inst, create_side, create_list} : {finish_inst, finish_side, finish_target});
+    // each class row has its own gate and loads a shared bus, so a class creation, a relink completion and a walk take must not meet in one cycle
+    wire [255:0]      list_write = create_hit | (finish_hit & {256{finish_relink}}) | take_hit;
+    wire [10:0]       list_bus   = !rst_n ? 11'd0 : (create_valid ? {create_inst, create_side, create_list} : (take_valid ? {mark_inst, mark_side, mark_list} : {finish_inst, finish_side, finish_target}));
     wire [5:0]        target_bus = !rst_n ? 6'd0 : move_target;
     wire [17*256-1:0] class_fields;
 
@@ -138,6 +182,35 @@
         read_pending  <= pending[read_class];
         read_inflight <= inflight[read_class];
         read_buffered <= buffered[read_class];
+        read_zero     <= zero[read_class];
+    end
+
+    // walk lookup port, with a move landing at the same edge passed through
+    wire [11:0] lookup_fields = class_fields[17*lookup_class +: 12];
+    wire        lookup_moved  = move_valid && move_class == lookup_class;
+    wire        lookup_clock;
+
+    clock_gate u_lookup_gate (
+        .clk         (clk),
+        .enable      (lookup_load | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (lookup_clock)
+    );
+
+    always @(posedge lookup_clock) begin
+        if (!rst_n) begin
+            lookup_pending  <= 1'b0;
+            lookup_inflight <= 1'b0;
+            lookup_seen     <= 1'b0;
+            lookup_cur      <= 6'd0;
+            lookup_tgt      <= 6'd0;
+        end else begin
+            lookup_pending  <= pending[lookup_class] | lookup_moved;
+            lookup_inflight <= inflight[lookup_class];
+            lookup_seen     <= seen[lookup_class];
+            lookup_cur      <= lookup_fields[11:6];
+            lookup_tgt      <= lookup_moved ? move_target : lookup_fields[5:0];
+        end
     end
 
     // round robin pending scan
diff -ruN a/rtl/relink_walker.v b/rtl/relink_walker.v
--- a/rtl/relink_walker.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/relink_walker.v	2026-12-25 03:30:50.613828243 +0000
@@ -0,0 +1,371 @@
+module relink_walker (
+    input              clk,
+    input              rst_n,
+    input              scan_en,
+
+    input              job_valid,
+    input      [10:0]  job_head,
+    input      [11:0]  job_count,
+    input      [4:0]   source_slot,
+    output             active,
+
+    output             done_valid,
+    input              done_ready,
+    output     [57:0]  done_src,
+
+    output             lookup_load,
+    output     [7:0]   lookup_class,
+    input              lookup_pending,
+    input              lookup_inflight,
+    input              lookup_seen,
+    input      [5:0]   lookup_cur,
+    input      [5:0]   lookup_tgt,
+
+    output             mark_valid,
+    output     [7:0]   mark_class,
+    output             mark_take,
+    output     [5:0]   mark_list,
+    input              bus_busy,
+
+    output     [5:0]   stage_valid,
+    output     [53:0]  stage_key,
+    output     [347:0] stage_list,
+
+    output             ob_req,
+    output             ob_we,
+    output     [10:0]  ob_record,
+    output     [63:0]  ob_wdata,
+    input              ob_gnt,
+    input      [63:0]  ob_rdata
+);
+
+    localparam [2:0] IDLE  = 3'd0;
+    localparam [2:0] ISSUE = 3'd1;
+    localparam [2:0] DATA  = 3'd2;
+    localparam [2:0] DRAIN = 3'd3;
+    localparam [2:0] DONE  = 3'd4;
+
+    // control
+    reg  [2:0]  state;
+    reg  [10:0] read_address;
+    reg  [11:0] read_left;
+    reg  [4:0]  source;
+    reg         capture_valid;
+    reg         classify_valid;
+    reg  [6:0]  last_list;
+    reg         write_valid;
+
+    // held records
+    reg  [10:0] capture_record;
+    reg  [52:0] capture_word;
+    reg  [10:0] classify_record;
+    reg  [52:0] classify_word;
+
+    // pending write
+    reg  [10:0] write_record;
+    reg  [63:0] write_data;
+
+    // step qualifiers
+    wire accept = job_valid & (state == IDLE);
+    wire in_data = (state == DATA);
+    wire write_granted = ob_gnt & write_valid;
+
+    // the lookup of a record follows the decision on the one before it, so it sees its take
+    wire lookup_now = capture_valid & !classify_valid;
+    wire issue_read = (state == ISSUE) & !write_valid & (!capture_valid | lookup_now);
+    wire read_granted = ob_gnt & issue_read;
+
+    // decision on a record
+    wire [7:0]  record_class = classify_word[52:45];
+    wire [12:0] record_quantity = classify_word[44:32];
+    wire        first = !lookup_seen;
+    wire [5:0]  record_list = first ? lookup_tgt : lookup_cur;
+    wire [8:0]  record_key = {record_list[5], record_list[5] ? {3'd0, record_list[4:0]} : record_class};
+    wire        classify_done = classify_valid & !write_valid & !(first & bus_busy);
+
+    reg  [5:0]  key_match;
+    reg  [5:0]  list_free;
+    reg  [2:0]  parked_used;
+    integer     index;
+
+    always @(*) begin
+        parked_used = 3'd0;
+        for (index = 0; index < 6; index = index + 1) begin
+            key_match[index] = stage_valid[index] & (stage_key[9*index +: 9] == record_key);
+            list_free[index] = !stage_valid[index];
+            if (stage_valid[index] & !stage_key[9*index+8])
+                parked_used = parked_used + 3'd1;
+        end
+    end
+
+    // at most 4 parked targets, because each parked merge needs a merging buffer entry
+    wire [5:0] free_pick = list_free & (~list_free + 6'd1);
+    wire       list_fits = (|key_match) | ((|list_free) & (record_key[8] | (parked_used < 3'd4)));
+    wire       take_first = lookup_pending & !lookup_inflight & (lookup_tgt != {1'b1, source}) & list_fits;
+    wire       take = first ? take_first : lookup_inflight;
+    wire [5:0] stage_pick = (|key_match) ? key_match : free_pick;
+    wire [6:0] chosen = take ? {1'b0, stage_pick} : 7'h40;
+    wire [6:0] place = chosen & {7{classify_done}};
+
+    // records of each list, the kept list at index 6
+    wire [6:0]   list_used;
+    wire [76:0]  list_tail;
+    wire [370:0] list_word;
+    reg  [10:0]  tail_record;
+    reg  [52:0]  tail_word;
+    reg          tail_used;
+
+    always @(*) begin
+        tail_record = 11'd0;
+        tail_word = 53'd0;
+        tail_used = 1'b0;
+        for (index = 0; index < 7; index = index + 1) begin
+            tail_record = tail_record | (list_tail[11*index +: 11] & {11{chosen[index]}});
+            tail_word = tail_word | (list_word[53*index +: 53] & {53{chosen[index]}});
+            tail_used = tail_used | (list_used[index] & chosen[index]);
+        end
+    end
+
+    // the source link serves when the record before it went to the same list
+    wire link_write = classify_done & tail_used & !(|(last_list & chosen));
+
+    // next step
+    reg [2:0] state_next;
+
+    always @(*) begin
+        state_next = state;
+        case (state)
+            IDLE: begin
+                if (job_valid) begin
+                    state_next = (job_count == 12'd0) ? DRAIN : ISSUE;
+                end
+            end
+            ISSUE: begin
+                if (read_granted) begin
+                    state_next = DATA;
+                end
+            end
+            DATA: begin
+                state_next = (read_left == 12'd1) ? DRAIN : ISSUE;
+            end
+            DRAIN: begin
+                if (!capture_valid & !classify_valid & !write_valid) begin
+                    state_next = DONE;
+                end
+            end
+            DONE: begin
+                if (done_ready) begin
+                    state_next = IDLE;
+                end
+            end
+            default: begin
+                state_next = IDLE;
+            end
+        endcase
+    end
+
+    // control registers
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            state <= IDLE;
+            capture_valid <= 1'b0;
+            classify_valid <= 1'b0;
+            write_valid <= 1'b0;
+        end else begin
+            state <= state_next;
+            capture_valid <= in_data | (capture_valid & !lookup_now);
+            classify_valid <= lookup_now | (classify_valid & !classify_done);
+            write_valid <= link_write | (write_valid & !write_granted);
+        end
+    end
+
+    // walk registers
+    wire walk_clock;
+
+    clock_gate u_walk_gate (
+        .clk         (clk),
+        .enable      (accept | in_data | classify_done | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (walk_clock)
+    );
+
+    always @(posedge walk_clock) begin
+        if (!rst_n) begin
+            read_address <= 11'd0;
+            read_left <= 12'd0;
+            source <= 5'd0;
+            last_list <= 7'd0;
+        end else if (accept) begin
+            read_address <= job_head;
+            read_left <= job_count;
+            source <= source_slot;
+            last_list <= 7'd0;
+        end else begin
+            if (in_data) begin
+                read_address <= ob_rdata[63:53];
+                read_left <= read_left - 12'd1;
+            end
+            if (classify_done) begin
+                last_list <= chosen;
+            end
+        end
+    end
+
+    // held records
+    wire capture_clock;
+    wire classify_clock;
+
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (in_data | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (capture_clock)
+    );
+
+    always @(posedge capture_clock) begin
+        if (!rst_n) begin
+            capture_record <= 11'd0;
+            capture_word <= 53'd0;
+        end else begin
+            capture_record <= read_address;
+            capture_word <= ob_rdata[52:0];
+        end
+    end
+
+    clock_gate u_classify_gate (
+        .clk         (clk),
+        .enable      (lookup_now | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (classify_clock)
+    );
+
+    always @(posedge classify_clock) begin
+        if (!rst_n) begin
+            classify_record <= 11'd0;
+            classify_word <= 53'd0;
+        end else begin
+            classify_record <= capture_record;
+            classify_word <= capture_word;
+        end
+    end
+
+    // pending write
+    wire write_clock;
+
+    clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (link_write | !rst_n),
+        .test_enable (scan_en),
+        .gclk        (write_clock)
+    );
+
+    always @(posedge write_clock) begin
+        if (!rst_n) begin
+            write_record <= 11'd0;
+            write_data <= 64'd0;
+        end else begin
+            write_record <= tail_record;
+            write_data <= {classify_record, tail_word};
+        end
+    end
+
+    // staging lists 0 to 5 and the kept list
+    wire [76:0]  list_head;
+    wire [83:0]  list_count;
+    wire [167:0] list_total;
+
+    genvar list;
+    generate
+        for (list = 0; list < 7; list = list + 1) begin : g_list
+            wire        list_clock;
+            reg         used;
+            reg  [10:0] head;
+            reg  [10:0] tail;
+            reg  [11:0] count;
+            reg  [23:0] total;
+            reg  [52:0] word;
+
+            clock_gate u_list_gate (
+                .clk         (clk),
+                .enable      (accept | place[list] | !rst_n),
+                .test_enable (scan_en),
+                .gclk        (list_clock)
+            );
+
+            always @(posedge list_clock) begin
+                if (!rst_n) begin
+                    used <= 1'b0;
+                    head <= 11'd0;
+                    tail <= 11'd0;
+                    count <= 12'd0;
+                    total <= 24'd0;
+                    word <= 53'd0;
+                end else if (accept) begin
+                    used <= 1'b0;
+                    count <= 12'd0;
+                    total <= 24'd0;
+                end else begin
+                    used <= 1'b1;
+                    if (!used) begin
+                        head <= classify_record;
+                    end
+                    tail <= classify_record;
+                    count <= count + 12'd1;
+                    total <= total + {11'd0, record_quantity};
+                    word <= classify_word;
+                end
+            end
+
+            assign list_used[list] = used;
+            assign list_head[11*list +: 11] = head;
+            assign list_tail[11*list +: 11] = tail;
+            assign list_count[12*list +: 12] = count;
+            assign list_total[24*list +: 24] = total;
+            assign list_word[53*list +: 53] = word;
+
+            if (list < 6) begin : g_stage
+                wire key_clock;
+                reg  [8:0] key;
+
+                clock_gate u_key_gate (
+                    .clk         (clk),
+                    .enable      ((place[list] & !used) | !rst_n),
+                    .test_enable (scan_en),
+                    .gclk        (key_clock)
+                );
+
+                always @(posedge key_clock) begin
+                    if (!rst_n) begin
+                        key <= 9'd0;
+                    end else begin
+                        key <= record_key;
+                    end
+                end
+
+                assign stage_valid[list] = used;
+                assign stage_key[9*list +: 9] = key;
+                assign stage_list[58*list +: 58] = {list_total[24*list +: 24], list_count[12*list +: 12], list_tail[11*list +: 11], list_head[11*list +: 11]};
+            end
+        end
+    endgenerate
+
+    // ports
+    assign active = (state != IDLE);
+
+    assign lookup_load = lookup_now | (classify_valid & !classify_done);
+    assign lookup_class = classify_valid ? record_class : capture_word[52:45];
+
+    assign mark_valid = classify_done & first;
+    assign mark_class = record_class;
+    assign mark_take = take_first;
+    assign mark_list = lookup_tgt;
+
+    assign ob_req = issue_read | write_valid;
+    assign ob_we = write_valid;
+    assign ob_record = write_valid ? write_record : read_address;
+    assign ob_wdata = write_data;
+
+    assign done_valid = (state == DONE);
+    assign done_src = {list_total[167:144], list_count[83:72], list_tail[76:66], list_head[76:66]};
+
+endmodule
diff -ruN a/rtl/riser_pre.v b/rtl/riser_pre.v
--- a/rtl/riser_pre.v	2026-12-25 03:30:50.536192524 +0000
+++ b/rtl/riser_pre.v	2026-12-25 03:30:50.621151636 +0000
@@ -607,6 +607,8 @@
     wire [N-1:0]    job_src_parked;
     wire [58*N-1:0] job_dst;
     wire [N-1:0]    job_dst_parked;
+    wire            job_walk;
+    wire [N-1:0]    job_staged;
     wire [N-1:0]    done_valid;
     wire [N-1:0]    done_ready;
     wire [58*N-1:0] done_src;
@@ -635,6 +637,13 @@
     wire [64*N-1:0] ob_wdata;
     wire [N-1:0]    ob_gnt;
     wire [64*N-1:0] ob_rdata;
+    wire [N-1:0]    engine_job_valid;
+    wire [N-1:0]    engine_done_valid;
+    wire [58*N-1:0] engine_done_src;
+    wire [N-1:0]    engine_ob_req;
+    wire [N-1:0]    engine_ob_we;
+    wire [11*N-1:0] engine_ob_record;
+    wire [64*N-1:0] engine_ob_wdata;
     wire            beat_valid;
     wire [255:0]    beat_data;
 
@@ -726,6 +735,8 @@
         .job_src_parked   (job_src_parked),
         .job_dst          (job_dst),
         .job_dst_parked   (job_dst_parked),
+        .job_walk         (job_walk),
+        .job_staged       (job_staged),
         .done_valid       (done_valid),
         .done_ready       (done_ready),
         .done_src         (done_src),
@@ -748,6 +759,22 @@
         .push_gnt         (push_gnt),
         .push_head        (push_head),
         .push_done        (push_done),
+        .walk_slot        (walk_slot),
+        .lookup_load      (lookup_load),
+        .lookup_class     (lookup_class),
+        .lookup_pending   (lookup_pending),
+        .lookup_inflight  (lookup_inflight),
+        .lookup_seen      (lookup_seen),
+        .lookup_cur       (lookup_cur),
+        .lookup_tgt       (lookup_tgt),
+        .mark_valid       (mark_valid),
+        .mark_class       (mark_class),
+        .mark_take        (mark_take),
+        .mark_list        (mark_list),
+        .walk_bus_busy    (walk_bus_busy),
+        .stage_valid      (stage_valid),
+        .stage_key        (stage_key),
+        .stage_list       (stage_list),
         .beat_valid       (beat_valid),
         .beat_data        (beat_data),
         .delta_space      (delta_space)
@@ -761,7 +788,7 @@
                 .clk            (clk),
                 .rst_n          (clk_reset_n),
                 .scan_en        (scan_en),
-                .job_valid      (job_valid[engine]),
+                .job_valid      (engine_job_valid[engine]),
                 .job_ready      (job_ready[engine]),
                 .job_kind       (job_kind[2*engine+1:2*engine]),
                 .job_class      (job_class[8*engine+7:8*engine]),
@@ -772,9 +799,10 @@
                 .job_src_parked (job_src_parked[engine]),
                 .job_dst        (job_dst[58*engine+57:58*engine]),
                 .job_dst_parked (job_dst_parked[engine]),
-                .done_valid     (done_valid[engine]),
+                .job_staged     (job_staged[engine]),
+                .done_valid     (engine_done_valid[engine]),
                 .done_ready     (done_ready[engine]),
-                .done_src       (done_src[58*engine+57:58*engine]),
+                .done_src       (engine_done_src[58*engine+57:58*engine]),
                 .done_dst       (done_dst[58*engine+57:58*engine]),
                 .done_found     (done_found[engine]),
                 .done_qty       (done_qty[13*engine+12:13*engine]),
@@ -794,16 +822,84 @@
                 .push_gnt       (push_gnt[engine]),
                 .push_head      (push_head[11*engine+10:11*engine]),
                 .push_done      (push_done[engine]),
-                .ob_req         (ob_req[engine]),
-                .ob_we          (ob_we[engine]),
-                .ob_record      (ob_record[11*engine+10:11*engine]),
-                .ob_wdata       (ob_wdata[64*engine+63:64*engine]),
+                .ob_req         (engine_ob_req[engine]),
+                .ob_we          (engine_ob_we[engine]),
+                .ob_record      (engine_ob_record[11*engine+10:11*engine]),
+                .ob_wdata       (engine_ob_wdata[64*engine+63:64*engine]),
                 .ob_gnt         (ob_gnt[engine]),
                 .ob_rdata       (ob_rdata[64*engine+63:64*engine])
             );
         end
     endgenerate
 
+    // walk unit beside engine 0, on its crossbar port and done interface
+    wire         walk_active;
+    wire [4:0]   walk_slot;
+    wire         walk_done_valid;
+    wire [57:0]  walk_done_src;
+    wire         lookup_load;
+    wire [7:0]   lookup_class;
+    wire         lookup_pending;
+    wire         lookup_inflight;
+    wire         lookup_seen;
+    wire [5:0]   lookup_cur;
+    wire [5:0]   lookup_tgt;
+    wire         mark_valid;
+    wire [7:0]   mark_class;
+    wire         mark_take;
+    wire [5:0]   mark_list;
+    wire         walk_bus_busy;
+    wire [5:0]   stage_valid;
+    wire [53:0]  stage_key;
+    wire [347:0] stage_list;
+    wire         walk_ob_req;
+    wire         walk_ob_we;
+    wire [10:0]  walk_ob_record;
+    wire [63:0]  walk_ob_wdata;
+
+    relink_walker u_relink_walker (
+        .clk             (clk),
+        .rst_n           (clk_rst_n),
+        .scan_en         (scan_en),
+        .job_valid       (job_valid[0] & job_walk),
+        .job_head        (job_src[10:0]),
+        .job_count       (job_src[33:22]),
+        .source_slot     (walk_slot),
+        .active          (walk_active),
+        .done_valid      (walk_done_valid),
+        .done_ready      (done_ready[0]),
+        .done_src        (walk_done_src),
+        .lookup_load     (lookup_load),
+        .lookup_class    (lookup_class),
+        .lookup_pending  (lookup_pending),
+        .lookup_inflight (lookup_inflight),
+        .lookup_seen     (lookup_seen),
+        .lookup_cur      (lookup_cur),
+        .lookup_tgt      (lookup_tgt),
+        .mark_valid      (mark_valid),
+        .mark_class      (mark_class),
+        .mark_take       (mark_take),
+        .mark_list       (mark_list),
+        .bus_busy        (walk_bus_busy),
+        .stage_valid     (stage_valid),
+        .stage_key       (stage_key),
+        .stage_list      (stage_list),
+        .ob_req          (walk_ob_req),
+        .ob_we           (walk_ob_we),
+        .ob_record       (walk_ob_record),
+        .ob_wdata        (walk_ob_wdata),
+        .ob_gnt          (ob_gnt[0]),
+        .ob_rdata        (ob_rdata[63:0])
+    );
+
+    assign engine_job_valid = job_valid & ~{{(N-1){1'b0}}, job_walk};
+    assign done_valid       = engine_done_valid | {{(N-1){1'b0}}, walk_done_valid};
+    assign done_src         = {engine_done_src[58*N-1:58], walk_done_valid ? walk_done_src : engine_done_src[57:0]};
+    assign ob_req           = {engine_ob_req[N-1:1], walk_active ? walk_ob_req : engine_ob_req[0]};
+    assign ob_we            = {engine_ob_we[N-1:1], walk_active ? walk_ob_we : engine_ob_we[0]};
+    assign ob_record        = {engine_ob_record[11*N-1:11], walk_active ? walk_ob_record : engine_ob_record[10:0]};
+    assign ob_wdata         = {engine_ob_wdata[64*N-1:64], walk_active ? walk_ob_wdata : engine_ob_wdata[63:0]};
+
     order_xbar #(
         .MERGE_ENGINES (N)
     ) u_order_xbar (
