diff -ru a/model/csr.py b/model/csr.py
--- a/model/csr.py
+++ b/model/csr.py
@@ -9,8 +9,9 @@
     map, or not word aligned, completes with an error: a read returns zero and
     a write has no effect. A write to a read-only register is ignored and
     completes without error. Writes honour the byte strobes. IRQ_STATUS bit 0
-    is set by every pose sent, and bit 1 by a pose sent whose status has
-    no_hypothesis or too_few set. Each bit is cleared by writing 1 to it with
+    is set by every pose sent, bit 1 by a pose sent whose status has
+    no_hypothesis or too_few set, and bit 2 by a pose sent whose status has
+    refine_stopped set. Each bit is cleared by writing 1 to it with
     strobe 0, alone; when a set and a clear meet in one cycle the set wins.
     irq is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1.
     While the core is in reset every access completes with an error.
@@ -44,10 +45,10 @@
 LIST1 = 0x800
 
 ID_VALUE = 0x52414E53
-VERSION_BASE = 0x000101
+VERSION_BASE = 0x000102
 
 # writable bits and reset values
-WRITE_MASK = {THRESH: 0x0000FFFF, ZMIN: 0x0003FFFF, SEED: 0xFFFFFFFF, IRQ_ENABLE: 0x00000003}
+WRITE_MASK = {THRESH: 0x0000FFFF, ZMIN: 0x0003FFFF, SEED: 0xFFFFFFFF, IRQ_ENABLE: 0x00000007}
 RESET_VALUE = {THRESH: 0x00000029, ZMIN: 0x00000010, SEED: 0x1ACE2023, IRQ_ENABLE: 0}
 
 REGISTERS = [ID, VERSION, THRESH, ZMIN, SEED, STATUS, IRQ_STATUS, IRQ_ENABLE, LIST0_INFO, LIST1_INFO]
@@ -55,10 +56,12 @@
 # IRQ_STATUS and IRQ_ENABLE bits
 IRQ_SENT = 0x1
 IRQ_FAILED = 0x2
-IRQ_BITS = IRQ_SENT | IRQ_FAILED
+IRQ_STOPPED = 0x4
+IRQ_BITS = IRQ_SENT | IRQ_FAILED | IRQ_STOPPED
 
-# pose status bits no_hypothesis and too_few
+# pose status bits no_hypothesis and too_few, and refine_stopped
 FAILED_STATUS = 0x0006
+STOPPED_STATUS = 0x0010
 
 
 def strobe_mask(strb):
@@ -112,6 +115,8 @@
         self.irq_status |= IRQ_SENT
         if status & FAILED_STATUS:
             self.irq_status |= IRQ_FAILED
+        if status & STOPPED_STATUS:
+            self.irq_status |= IRQ_STOPPED
         self.problems_done = (self.problems_done + 1) & 0xFF
 
     def list_info(self, index):
