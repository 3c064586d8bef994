diff -ru a/albatross_regs.sv b/albatross_regs.sv
--- a/albatross_regs.sv
+++ b/albatross_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [9:0] WORD_LAST_HI = 10'd8;
   localparam logic [9:0] WORD_PAIR_CYCLES = 10'd9;
 
-  // ID register, 0x464D5201: bits 31:8 fixed, bits 7:0 the metal revision
+  // ID register, 0x464D5202: bits 31:8 fixed, bits 7:0 the metal revision
   localparam logic [23:0] ID_BASE = 24'h464D_52;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -194,8 +194,8 @@
   wire rev_0, rev_1, rev_2, rev_3, rev_4, rev_5, rev_6, rev_7;
   (* keep *) wire [7:0] rev_id;
 
-  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_0 (.HI(rev_0), .LO());
-  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_1 (.HI(), .LO(rev_1));
+  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_0 (.HI(), .LO(rev_0));
+  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_1 (.HI(rev_1), .LO());
   (* keep *) sky130_fd_sc_hd__conb_1 u_rev_2 (.HI(), .LO(rev_2));
   (* keep *) sky130_fd_sc_hd__conb_1 u_rev_3 (.HI(), .LO(rev_3));
   (* keep *) sky130_fd_sc_hd__conb_1 u_rev_4 (.HI(), .LO(rev_4));
diff -ru a/albatross_seq.sv b/albatross_seq.sv
--- a/albatross_seq.sv
+++ b/albatross_seq.sv
@@ -148,14 +148,23 @@
 
   // A pair without its live tile is abandoned when its reference is replaced
   // or dropped, even if a live tile completes before the pass ends, because
-  // that tile belongs to the next reference.
+  // that tile belongs to the next reference. A drop counts here once the tile
+  // writer has cleared REF_VALID, a cycle after the command, so that a live
+  // tile whose last beat is written in the command's own cycle, which the
+  // tile writer keeps, is seen as stored.
   logic restart_set;
   logic restart_pending_q;
   logic restart_pending_next;
 
-  assign restart_set = (ref_begin || cmd_drop_ref) && !live_valid
+  assign restart_set = (ref_begin || !ref_valid) && !live_valid
                     && pass_q != PASS_IDLE && (pass_q <= 4'd4 || waiting_q);
-  assign start_ok = ref_valid && cfg_enable && !ref_begin && !cmd_drop_ref;
+
+  // A stored live tile keeps the reference that was stored when it completed,
+  // so its pair starts even after a DROP_REF, and slot 0 is held for it.
+  logic pair_ref_valid;
+
+  assign pair_ref_valid = ref_valid || live_valid;
+  assign start_ok = pair_ref_valid && cfg_enable && !ref_begin && !cmd_drop_ref;
   assign abandon = restart_pending_q || restart_set;
   assign pass_done = pass_q != PASS_IDLE && !waiting_q && sink_done;
 
@@ -252,7 +261,7 @@
     if (!rst_n) begin
       slot0_free_q <= 1'b1;
     end else begin
-      slot0_free_q <= next_pass != 4'd1 && !(ref_valid && live_valid && !live_owned_next);
+      slot0_free_q <= next_pass != 4'd1 && !(pair_ref_valid && live_valid && !live_owned_next);
     end
   end
 
@@ -285,7 +294,9 @@
       pair_reused_q <= 1'b0;
       record_seq_q <= '0;
     end else begin
-      if (ref_begin || cmd_drop_ref) begin
+      // Only a new reference ends the note. Live tiles already stored keep
+      // the reference they completed on.
+      if (ref_begin) begin
         ref_is_current_q <= 1'b0;
       end else if (pair_start) begin
         ref_is_current_q <= 1'b1;
