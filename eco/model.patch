Functional ECO 1 (release 1.3): the register model reads RESULT_STALL_COUNT at 0x1C and ID 0x4B530202
Applied by make (patch -p1) to a copy of model/ in build/eco1/src
--- a/model/ksip_model.py
+++ b/model/ksip_model.py
@@ -16,7 +16,7 @@
 MAX_DIGITS = 256
 QUEUE_DEPTH = 24
 
-ID_VALUE = (0x4B53 << 16) | (LANES << 8) | 0x01
+ID_VALUE = (0x4B53 << 16) | (LANES << 8) | 0x02
 
 ADDRESS_ID = 0x00
 ADDRESS_GEOMETRY = 0x04
@@ -25,6 +25,7 @@
 ADDRESS_BEAT_COUNT = 0x10
 ADDRESS_RESULT_COUNT = 0x14
 ADDRESS_STALL_COUNT = 0x18
+ADDRESS_RESULT_STALL_COUNT = 0x1C
 ADDRESS_PRIME = 0x40
 
 STATUS_GEOMETRY_REFUSED = 1 << 0
@@ -252,8 +253,8 @@
             return self.beat_count & 0xFFFFFFFF
         if address == ADDRESS_RESULT_COUNT:
             return self.result_count & 0xFFFFFFFF
-        if address == ADDRESS_STALL_COUNT:
-            # stalls depend on cycle timing, which this model leaves to schedule()
+        if address in (ADDRESS_STALL_COUNT, ADDRESS_RESULT_STALL_COUNT):
+            # both stall counts depend on cycle timing and on the neighbours, which this model leaves out
             return 0
         if ADDRESS_PRIME <= address < ADDRESS_PRIME + 4 * TABLE_ENTRIES and address % 4 == 0:
             return self.table.read((address - ADDRESS_PRIME) // 4)
@@ -521,9 +522,12 @@
 
     # register map
     model = Slice()
-    checker.check(model.read_register(ADDRESS_ID) == 0x4B530201, "ID value")
+    checker.check(model.read_register(ADDRESS_ID) == 0x4B530202, "ID value")
     checker.check(model.read_register(ADDRESS_GEOMETRY) == 0x000801FF, "GEOMETRY reset value")
-    checker.check(model.read_register(0x1C) == 0 and model.read_register(0x41) == 0, "unmapped address")
+    model.write_register(ADDRESS_RESULT_STALL_COUNT, 0xFFFFFFFF)
+    checker.check(model.read_register(ADDRESS_RESULT_STALL_COUNT) == 0, "RESULT_STALL_COUNT after a write")
+    checker.check(model.read_register(0x20) == 0 and model.read_register(0x1D) == 0 and model.read_register(0x41) == 0,
+                  "unmapped address")
     model.write_register(ADDRESS_GEOMETRY, Geometry(512, 2, 3, 0).encode())
     checker.check(model.read_register(ADDRESS_STATUS) & STATUS_GEOMETRY_REFUSED, "T*P > 512 accepted")
     model.write_register(ADDRESS_STATUS, STATUS_GEOMETRY_REFUSED)
