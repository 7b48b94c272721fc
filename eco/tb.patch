diff --git a/tb/dcoh_test_pkg.sv b/tb/dcoh_test_pkg.sv
index 6a29d2e..73574ed 100644
--- a/tb/dcoh_test_pkg.sv
+++ b/tb/dcoh_test_pkg.sv
@@ -381,6 +381,7 @@ package dcoh_test_pkg;
       slice_rate_beside_flip();
       flips_behind_waiting_slots();
       latency_beside_waiting_reads();
+      read_beside_full_slots();
     endtask
 
     // R1: a stream of host requests to new pages, with device reads of pages the host holds
@@ -1372,6 +1373,140 @@ package dcoh_test_pkg;
       host.modify_percent = 70;
     endtask
 
+    // Q1: slice 5 holds eight flip requests, slot 0 behind a flip of its own bias set with a
+    // slow BIRsp, and a host read of a device-bias page in an idle set arrives behind them.
+    // A device read of each idle slot page, younger than the host read, reaches memory only if
+    // that page's flip had not started, so it shows that the slot was still held.
+    task read_beside_full_slots();
+      page_t busy_page;
+      page_t slot_pages[8];
+      page_t read_page;
+      line_t held;
+      ref_copy held_copy;
+      ref_request slot_reads[$];
+      ref_request probes[$];
+      ref_request read;
+      longint host_previous;
+      longint dev_previous;
+      longint first_grant;
+      longint last_grant;
+      longint first_probe;
+      longint last_probe;
+      int waited;
+      bit granted;
+      busy_page = page_in_bias_set(8'h80, 17'h0C00);
+      for (int slot = 0; slot < 8; slot++)
+        slot_pages[slot] = page_in_bias_set(8'h80 + slot, 17'h0C01);
+      read_page = page_in_bias_set(8'h88, 17'h0C01);
+      held = line_of_page_in_slice(busy_page, 6, 0);
+
+      // host copy in the busy page
+      host.modify_percent = 0;
+      host.send(HOP_RD_SHARED, held);
+      drain("eight held slots: host page");
+      held_copy = engine.line(held).copy;
+      if (held_copy == null) begin
+        fail("eight held slots: the host holds no copy of the line of the busy page");
+        host.modify_percent = 70;
+        return;
+      end
+
+      // flip of slot 0's set, held by one slow BIRsp
+      host.slow_line = held;
+      host.slow_latency = 200;
+      device.send(DOP_RD, line_of_page_in_slice(busy_page, 6, 1));
+      waited = 0;
+      while (engine.line(held).state != HOST_I && waited < 200) begin
+        @(state.cycle_done);
+        waited++;
+      end
+      if (engine.line(held).state != HOST_I) begin
+        fail("eight held slots: the device read sent no BISnp for the host line of its page");
+        drain("eight held slots");
+        host.slow_latency = 0;
+        host.modify_percent = 70;
+        return;
+      end
+
+      // The host port takes one request per cycle, so the host read is taken nine cycles
+      // after the first slot read, in the cycle of the first device read, and goes first.
+      foreach (slot_pages[slot])
+        host.send(HOP_RD_SHARED, line_of_page_in_slice(slot_pages[slot], 5, 0));
+      host.send(HOP_RD_SHARED, line_of_page_in_slice(read_page, 5, 0));
+      for (int slot = 1; slot < 8; slot++)
+        device.send(DOP_RD, line_of_page_in_slice(slot_pages[slot], 5, 1), 9);
+      host_previous = state.host_transfers;
+      dev_previous = state.dev_transfers;
+      while (read == null || probes.size() < 7) begin
+        @(state.cycle_done);
+        if (state.host_transfers != host_previous && slot_reads.size() < 8)
+          slot_reads.push_back(host.last_accepted);
+        else if (state.host_transfers != host_previous)
+          read = host.last_accepted;
+        if (state.dev_transfers != dev_previous)
+          probes.push_back(device.last_accepted);
+        host_previous = state.host_transfers;
+        dev_previous = state.dev_transfers;
+      end
+
+      waited = 0;
+      granted = 1'b0;
+      while (!granted && waited < 400) begin
+        @(state.cycle_done);
+        waited++;
+        granted = read.rsp_seen;
+        foreach (slot_reads[slot])
+          granted &= slot_reads[slot].rsp_seen;
+        foreach (probes[index])
+          granted &= probes[index].ord_seen;
+      end
+      if (granted) begin
+        first_grant = slot_reads[1].rsp_cycle;
+        last_grant = slot_reads[1].rsp_cycle;
+        for (int slot = 2; slot < 8; slot++) begin
+          if (slot_reads[slot].rsp_cycle < first_grant)
+            first_grant = slot_reads[slot].rsp_cycle;
+          if (slot_reads[slot].rsp_cycle > last_grant)
+            last_grant = slot_reads[slot].rsp_cycle;
+        end
+        first_probe = probes[0].ord_cycle;
+        last_probe = probes[0].ord_cycle;
+        foreach (probes[index]) begin
+          if (probes[index].ord_cycle < first_probe)
+            first_probe = probes[index].ord_cycle;
+          if (probes[index].ord_cycle > last_probe)
+            last_probe = probes[index].ord_cycle;
+        end
+        $display("eight held slots: after the host read was taken, it was granted in %0d cycles, slots 1 to 7 in %0d to %0d, slot 0 in %0d, device reads of slot pages at memory in %0d to %0d",
+          read.rsp_cycle - read.cycle, first_grant - read.cycle, last_grant - read.cycle, slot_reads[0].rsp_cycle - read.cycle,
+          first_probe - read.cycle, last_probe - read.cycle);
+      end
+
+      // all eight slots held when the host read was looked up
+      if (probes[0].cycle < read.cycle)
+        fail($sformatf("eight held slots: the first device read was taken in cycle %0d, before the host read in cycle %0d", probes[0].cycle, read.cycle));
+      if (!slot_reads[0].rsp_seen || !held_copy.invalidated || slot_reads[0].rsp_cycle <= held_copy.birsp_cycle)
+        fail($sformatf("eight held slots: the read of slot 0's page was granted in cycle %0d, not after the BIRsp in cycle %0d that lets its flip start",
+          slot_reads[0].rsp_cycle, held_copy.birsp_cycle));
+      for (int slot = 1; slot < 8; slot++) begin
+        if (!probes[slot - 1].ord_seen || !slot_reads[slot].rsp_seen || probes[slot - 1].ord_cycle >= slot_reads[slot].rsp_cycle)
+          fail($sformatf("eight held slots: the device read of slot %0d's page reached memory in cycle %0d, not before the grant of its host read in cycle %0d, so the slot may have been free",
+            slot, probes[slot - 1].ord_cycle, slot_reads[slot].rsp_cycle));
+      end
+      if (granted && read.rsp_cycle <= first_grant)
+        fail($sformatf("eight held slots: the host read was granted in cycle %0d, before every slot read, so it needed no flip request slot",
+          read.rsp_cycle));
+
+      if (!read.rsp_seen)
+        fail("eight held slots: a host read of a device-bias page in an idle bias set was not granted within 400 cycles while slice 5 held eight flip requests, limit 100");
+      else if (read.rsp_cycle - read.cycle > 100)
+        fail($sformatf("eight held slots: a host read of a device-bias page in an idle bias set waited %0d cycles for its grant while slice 5 held eight flip requests, limit 100",
+          read.rsp_cycle - read.cycle));
+      drain("eight held slots");
+      host.slow_latency = 0;
+      host.modify_percent = 70;
+    endtask
+
     task test_slice_rate();
       power_on(50.0);
       all_ready();
