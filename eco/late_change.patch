--- a/rtl/ptw_walk.sv
+++ b/rtl/ptw_walk.sv
@@ -144,6 +144,7 @@
     logic [2:0]   state;
     logic         pend;        // a read or walk-cache lookup is out
     logic         killed;
+    logic         restart;     // held killed until its read or lookup returns, then walks again
     logic [7:0]   id;
     logic [15:0]  dom;
     logic [47:12] iova;
@@ -167,6 +168,8 @@
     logic         walking;
     logic         step;
     (* keep *) logic kill_here;  // one net, where an ECO can change which walks a descriptor kills
+    logic         restart_here;
+    logic         guest_2mb;
     logic         fill_wanted;
     logic         host_leaf;
     logic         guest_leaf;
@@ -177,6 +180,7 @@
     logic [2:0]   state_d;
     logic         pend_d;
     logic         killed_d;
+    logic         restart_d;
     logic [51:12] htable_d;
     logic [47:12] gtable_d;
     logic [1:0]   glevel_d;
@@ -214,7 +218,9 @@
     assign gpsc_request[c] = ~killed & ~pend & (state == S_GPSC);
     assign s2wc_request[c] = ~killed & ~pend & (state == S_S2);
     assign fill_wanted = ~killed & (cause == CAUSE_NONE);
-    assign finish_request[c] = (state == S_DONE) & (~fill_wanted | fill_free);
+
+    // A walk restarted at the edge where its last read returns spends a cycle in DONE and must not answer.
+    assign finish_request[c] = (state == S_DONE) & ~restart & (~fill_wanted | fill_free);
 
     // beat decode
     assign host_leaf = (hlevel == 2'd0) | ((hlevel != 2'd3) & beat_large);
@@ -280,6 +286,7 @@
       state_d = state;
       pend_d = pend;
       killed_d = killed;
+      restart_d = restart;
       if (ar_grant[c] | gpsc_grant[c] | s2wc_grant[c]) begin
         pend_d = 1'b1;
       end
@@ -292,8 +299,14 @@
       if (killed & ~pend & walking) begin
         state_d = S_DONE;
       end
+      if (restart & ~pend) begin
+        state_d = S_TABLE;
+        killed_d = 1'b0;
+        restart_d = 1'b0;
+      end
       if (kill_here) begin
         killed_d = 1'b1;
+        restart_d = restart_here;
       end
       if (finish_grant[c]) begin
         state_d = fill_wanted ? S_FILL : S_IDLE;
@@ -313,10 +326,12 @@
         state <= S_IDLE;
         pend <= 1'b0;
         killed <= 1'b0;
+        restart <= 1'b0;
       end else begin
         state <= state_d;
         pend <= pend_d;
         killed <= killed_d;
+        restart <= restart_d;
       end
     end
 
@@ -341,6 +356,7 @@
         if (state == S_TABLE) begin
           gtable_d = beat_addr[47:12];
           glevel_d = 2'd3;
+          final_page_d = 1'b0;       // still set after a restart
         end else if (state == S_HOST) begin
           if (host_leaf) begin
             htable_d = host_frame;
@@ -428,13 +444,19 @@
     assign result_size = (gsize < hsize) ? gsize : hsize;
     assign iova_keep = has_result ? page_keep(result_size) : page_keep(2'd2);
     assign gpa_exposed = has_result | (state == S_S2) | (state == S_HOST) | (state == S_GUEST);
-    assign gpa_wide = has_result;
+    assign guest_2mb = final_page & (gsize == 2'd1) & ((state == S_S2) | (state == S_HOST));
+    assign gpa_wide = has_result | guest_2mb;
     assign gpa_keep = gpa_wide ? page_keep(2'd1) : page_keep(2'd0);
     assign match = (dom == kill_dom)
                    & (kill_domain
                       | (kill_iova & overlap(kill_base, kill_keep, iova, iova_keep))
                       | (kill_gpa & gpa_exposed & overlap(kill_base, kill_keep, gtable, gpa_keep)));
-    assign kill_here = kill_valid & (state != S_IDLE) & (state != S_FILL) & ~killed & match;
+
+    // A guest-physical match on the 2 MB frame restarts the walk instead of killing it. A restarting walk
+    // is matched by domain and IOVA range only, and such a kill turns its restart into a retry.
+    assign kill_here = kill_valid & (state != S_IDLE) & (state != S_FILL)
+                       & (~killed | (restart & ~kill_gpa)) & match;
+    assign restart_here = kill_here & kill_gpa & guest_2mb;
 
     // read index, bits [11:3] of the next read
     always_comb begin
