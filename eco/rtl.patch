--- a/rtl/dcoh_slice_update.sv
+++ b/rtl/dcoh_slice_update.sv
@@ -269,14 +269,15 @@
       endcase
     end
 
-    // A flip request waits for its start. When every slot holds another page, it waits
-    // for the start of slot 0 and asks again, rather than replay at once and take S1
-    // from the flips that would free a slot.
+    // A flip request waits for the start of its slot. When every slot holds another page,
+    // it waits for the next start of any slot (bit 3 of the target) and asks again, so it
+    // replays once for each start rather than at once, which would take S1 from the flips
+    // that free the slots.
     if (flip_needed) begin
       pending_request = !pending_full;
       wait_now = 1'b1;
       wait_kind = SLICE_WAIT_PENDING;
-      wait_target = TARGET_W'(pending_slot);
+      wait_target = TARGET_W'({pending_full, pending_slot});
     end
   end
 
--- a/rtl/dcoh_tracker.sv
+++ b/rtl/dcoh_tracker.sv
@@ -105,7 +105,7 @@
       SLICE_WAIT_ENTRY: result = retiring && target[INDEX_W-1:0] == retiring_index;
       SLICE_WAIT_BIQ: result = queue[target[3:0]];
       SLICE_WAIT_FLIP: result = flips[target[2:0]];
-      default: result = pending[target[2:0]];
+      default: result = target[3] ? |pending : pending[target[2:0]];
     endcase
     return result;
   endfunction
