diff -ruN a/model/ptr_model.sv b/model/ptr_model.sv
--- a/model/ptr_model.sv	2026-12-25 17:34:23.977865499 +0000
+++ b/model/ptr_model.sv	2026-12-25 17:34:28.361742838 +0000
@@ -552,22 +552,27 @@
 
       accepted = 0;
       sequence_number = sequence_number + 1;
+
+      // Every decoded order stores its refilled bucket, less one when accepted
+      if (beat[7:0] == TYPE_ORDER && !reject[REASON_MALFORMED] && !reject[REASON_RANGE]) begin
+        session = beat[31:16];
+        refill = bucket(session, epoch);
+        tokens[session] = reject == 0 ? refill[15:0] - 16'd1 : refill[15:0];
+        last_epoch[session] = epoch;
+      end
       if (reject != 0)
         return 0;
+
       index = beat[31:16];
       case (beat[7:0])
         TYPE_ORDER: begin
           slot = beat[79:64];
           account = beat[47:32];
-          session = beat[31:16];
           if (beat[8])
             short_room[slot] = short_room[slot] - beat[159:128];
           else
             long_room[slot] = long_room[slot] - beat[159:128];
           credit[account] = credit[account] - {32'd0, beat[127:96]} * {32'd0, beat[159:128]};
-          refill = bucket(session, epoch);
-          tokens[session] = refill[15:0] - 16'd1;
-          last_epoch[session] = epoch;
           accepted = 1;
         end
         TYPE_HALT: config_halt[index] = beat[64];
