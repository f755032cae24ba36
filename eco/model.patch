diff -ru a/model/csr.py b/model/csr.py
--- a/model/csr.py
+++ b/model/csr.py
@@ -9,8 +9,10 @@
     map, or not word aligned, completes with an error: a read returns zero and
     a write has no effect. A write to a read-only register is ignored and
     completes without error. Writes honour the byte strobes. IRQ_STATUS bit 0
-    is set by a pose sent and cleared by writing 1 to it with strobe 0; when
-    both happen in one cycle the set wins. irq is IRQ_STATUS & IRQ_ENABLE.
+    is set by every pose sent, and bit 1 by a pose sent whose status has
+    no_hypothesis or too_few set. Each bit is cleared by writing 1 to it with
+    strobe 0, alone; when a set and a clear meet in one cycle the set wins.
+    irq is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1.
     While the core is in reset every access completes with an error.
 
 Run as a script, the module writes a random access script and list contents
@@ -42,14 +44,22 @@
 LIST1 = 0x800
 
 ID_VALUE = 0x52414E53
-VERSION_BASE = 0x000100
+VERSION_BASE = 0x000101
 
 # writable bits and reset values
-WRITE_MASK = {THRESH: 0x0000FFFF, ZMIN: 0x0003FFFF, SEED: 0xFFFFFFFF, IRQ_ENABLE: 0x00000001}
+WRITE_MASK = {THRESH: 0x0000FFFF, ZMIN: 0x0003FFFF, SEED: 0xFFFFFFFF, IRQ_ENABLE: 0x00000003}
 RESET_VALUE = {THRESH: 0x00000029, ZMIN: 0x00000010, SEED: 0x1ACE2023, IRQ_ENABLE: 0}
 
 REGISTERS = [ID, VERSION, THRESH, ZMIN, SEED, STATUS, IRQ_STATUS, IRQ_ENABLE, LIST0_INFO, LIST1_INFO]
 
+# IRQ_STATUS and IRQ_ENABLE bits
+IRQ_SENT = 0x1
+IRQ_FAILED = 0x2
+IRQ_BITS = IRQ_SENT | IRQ_FAILED
+
+# pose status bits no_hypothesis and too_few
+FAILED_STATUS = 0x0006
+
 
 def strobe_mask(strb):
     mask = 0
@@ -96,10 +106,12 @@
 
     @property
     def irq(self):
-        return self.irq_status & self.registers[IRQ_ENABLE] & 1
+        return int((self.irq_status & self.registers[IRQ_ENABLE] & IRQ_BITS) != 0)
 
-    def pose_sent(self):
-        self.irq_status = 1
+    def pose_sent(self, status=0):
+        self.irq_status |= IRQ_SENT
+        if status & FAILED_STATUS:
+            self.irq_status |= IRQ_FAILED
         self.problems_done = (self.problems_done + 1) & 0xFF
 
     def list_info(self, index):
@@ -157,8 +169,7 @@
             return 0
         mask = strobe_mask(strb)
         if where == IRQ_STATUS:
-            if data & mask & 1:
-                self.irq_status = 0
+            self.irq_status &= ~(data & mask & IRQ_BITS)
             return 0
         if where in WRITE_MASK:
             keep = self.registers[where] & ~mask
