--- a/model/tsc_model.py
+++ b/model/tsc_model.py
@@ -240,6 +240,31 @@
     return sum(touches) & 0xFFF
 
 
+# Register file and interrupt
+
+ID_VALUE = 0x54534302
+CTRL_RUN = 1 << 0
+CTRL_INIT = 1 << 1
+CTRL_IRQ_EN = 1 << 8
+CTRL_OVR_IRQ_EN = 1 << 9
+STATUS_INIT_DONE = 1 << 2
+STATUS_OVERRUN = 1 << 3
+STATUS_IRQ = 1 << 4
+STICKY = STATUS_INIT_DONE | STATUS_OVERRUN | STATUS_IRQ
+
+
+def sticky_next(status, events, cleared):
+    """Sticky STATUS bits after one pclk edge: an event that sets a bit wins over a write that clears it."""
+    return ((status & ~cleared) | events) & STICKY
+
+
+def irq_frame(status, ctrl):
+    """Level that the irq_frame register loads from the STATUS bits and CTRL as they stand before an edge."""
+    frame = bool(status & STATUS_IRQ) and bool(ctrl & CTRL_IRQ_EN)
+    overrun = bool(status & STATUS_OVERRUN) and bool(ctrl & CTRL_OVR_IRQ_EN)
+    return int(frame or overrun)
+
+
 # Hand-worked checks
 
 def _check(label, seen, expected):
@@ -330,6 +355,19 @@
     words = frame_words(deltas)
     results.append(_check("stream word order", (words[0], words[1], words[1023]), (0xFFFF0000, 0x00030002, 0x07FF07FE)))
 
+    # Check the interrupt sources and the sticky bits
+    both = STATUS_IRQ | STATUS_OVERRUN
+    levels = [irq_frame(status, ctrl) for status in (0, STATUS_IRQ, STATUS_OVERRUN, both)
+              for ctrl in (0, CTRL_IRQ_EN, CTRL_OVR_IRQ_EN, CTRL_IRQ_EN | CTRL_OVR_IRQ_EN)]
+    results.append(_check("irq_frame over sources and enables", levels,
+                          [0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1]))
+    results.append(_check("irq_frame ignores run, init and busy",
+                          irq_frame(0x7, CTRL_RUN | CTRL_INIT | CTRL_IRQ_EN | CTRL_OVR_IRQ_EN), 0))
+    results.append(_check("set wins over clear", sticky_next(STATUS_OVERRUN, STATUS_OVERRUN, STATUS_OVERRUN),
+                          STATUS_OVERRUN))
+    results.append(_check("clear of one sticky bit", sticky_next(both, 0, STATUS_IRQ), STATUS_OVERRUN))
+    results.append(_check("busy and running are not sticky", sticky_next(0x3, 0, 0), 0))
+
     failed = results.count(False)
     print(f"model self-test: {len(results) - failed} passed, {failed} failed")
     return failed == 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,7 @@
 CTRL, STEP, FREQ1, FREQ2, AMP, FILTER, THRESH, VSTART = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C
 STATUS, FRAMES, TOUCH, ID = 0x020, 0x024, 0x028, 0x02C
 RESET_VALUES = {CTRL: 0, STEP: 6, FREQ1: 0, FREQ2: 0, AMP: 0, FILTER: 0x44, THRESH: 0x320, VSTART: 0x10}
-ID_VALUE = 0x54534301
+ID_VALUE = tm.ID_VALUE
 
 # Bench program operations
 OP_WR, OP_RD, OP_WAITF, OP_WAITC, OP_WAITP = 1, 2, 3, 4, 5
@@ -26,7 +26,7 @@
 OP_IDLE, OP_AFE, OP_PIN, OP_MARK, OP_SWEEP, OP_END = 11, 12, 13, 14, 16, 17
 OP_WAITIRQ, OP_POLLBUSY, OP_STARTED = 19, 20, 21
 OP_SYNCOFF, OP_W1CLOOP, OP_RDLOOP = 22, 23, 24
-OP_POWERUP, OP_EDGE = 25, 26
+OP_POWERUP, OP_EDGE, OP_IRQWR = 25, 26, 27
 
 DMA_RANDOM, DMA_ALWAYS, DMA_HOLD, DMA_SLOW, DMA_AIM = 0, 1, 2, 3, 4
 EVENT_SYNC_OFF, EVENT_SLIP, EVENT_SYNC_ON = 1, 2, 3
@@ -199,6 +199,8 @@
         self.dropped = 0
         self.last_touch = 0
         self.summary = []
+        self.ctrl = 0
+        self.status = 0
 
     # Program helpers
 
@@ -214,6 +216,19 @@
     def read(self, address, expect, mask=0xFFFFFFFF, error=False):
         self.op(OP_RD, address, expect, mask, int(error))
 
+    def irq_write(self, address, value):
+        """Write CTRL or STATUS and check irq_frame in the access phase (old level) and after it (new level)."""
+        before = tm.irq_frame(self.status, self.ctrl)
+        if address == CTRL:
+            self.ctrl = value
+        else:
+            self.status = tm.sticky_next(self.status, 0, value)
+        after = tm.irq_frame(self.status, self.ctrl)
+        self.op(OP_IRQWR, address, value, before, after)
+
+    def event(self, bits):
+        self.status = tm.sticky_next(self.status, bits, 0)
+
     def mark(self, number):
         self.op(OP_MARK, number)
 
@@ -396,11 +411,15 @@
         self.op(OP_PRST, length_ps, delay_ps)
         self.registers = dict(RESET_VALUES)
         self.unknown = True
+        self.ctrl = 0
+        self.status = 0
 
     def both_reset(self, length_ps, delay_ps=0):
         self.op(OP_BRST, length_ps, delay_ps)
         self.registers = dict(RESET_VALUES)
         self.unknown = True
+        self.ctrl = 0
+        self.status = 0
         self.delivered = 0
         self.dropped = 0
         self.last_touch = 0
@@ -952,6 +971,101 @@
     return case
 
 
+def case_irq():
+    case = Case("irq", 22)
+    run = tm.CTRL_RUN
+    frame_en = tm.CTRL_IRQ_EN
+    overrun_en = tm.CTRL_OVR_IRQ_EN
+
+    # Check ID and the read back of both enables
+    case.mark(1)
+    case.read(ID, ID_VALUE)
+    case.read(CTRL, 0)
+    for value in (overrun_en, frame_en | overrun_en, frame_en, 0):
+        case.irq_write(CTRL, value)
+        case.read(CTRL, value, 0x303)
+    case.op(OP_POLLBUSY, 40)
+
+    # Hold the stream so that frames 2 to 5 are dropped, then release it for frame 6
+    case.mark(2)
+    case.afe(16, 8)
+    touches = [(node(0, 6, 2), 150), (node(3, 27, 13), 170)]
+    frames = [(BASE, Afe(seed=1100 + index, white=5, touches=touches if index in (1, 6) else []), False)
+              for index in range(7)]
+    drop = (2, 3, 4, 5)
+    first = len(case.table)
+    timeline = Timeline(case.latency, case.settle)
+    for index, (config, afe, _) in enumerate(frames):
+        case.table_entry(config, afe, index > 0)
+        timeline.add(config, afe)
+    case.model(frames, first, timeline, drop=drop, label="irq")
+    touched = [s["touched"] for s in case.summary]
+    require(touched[1] == 2 and touched[6] == 2, f"known touches in the delivered frames: {touched}")
+    case.op(OP_NEXTF, first)
+    case.op(OP_DMAR, DMA_HOLD)
+    case.stage(BASE)
+    case.irq_write(CTRL, run)
+    case.op(OP_STARTED, first, 600)
+
+    # Frame 0 is complete: irq_en alone raises the pin, and a clear of irq lowers it
+    case.op(OP_WAITF, first + 1, 4, 0)
+    case.event(tm.STATUS_IRQ | tm.STATUS_INIT_DONE)
+    case.read(STATUS, 0x14, 0x1C)
+    case.op(OP_PIN, 0, 0)
+    case.irq_write(CTRL, run | frame_en)
+    case.read(CTRL, run | frame_en, 0x303)
+    case.irq_write(STATUS, tm.STATUS_IRQ)
+
+    # Frame 1 is complete and frame 2 dropped: walk both sources through their enables and sticky bits
+    case.op(OP_WAITF, first + 2, 4, 0)
+    case.event(tm.STATUS_IRQ | tm.STATUS_OVERRUN)
+    case.read(STATUS, 0x18, 0x18)
+    case.op(OP_PIN, 0, 1)
+    for value in (run, run | overrun_en, run, run | frame_en | overrun_en, run | overrun_en,
+                  run | frame_en | overrun_en, run, run | frame_en | overrun_en):
+        case.irq_write(CTRL, value)
+    case.read(CTRL, run | frame_en | overrun_en, 0x303)
+    case.irq_write(STATUS, tm.STATUS_IRQ)
+    case.irq_write(STATUS, tm.STATUS_OVERRUN)
+    case.read(STATUS, 0, 0x18)
+
+    # Frame 3 is dropped with ovr_irq_en alone
+    case.irq_write(CTRL, run | overrun_en)
+    case.op(OP_WAITIRQ, 8000)
+    case.event(tm.STATUS_OVERRUN)
+    case.read(STATUS, 0x08, 0x18)
+    case.irq_write(STATUS, tm.STATUS_OVERRUN)
+
+    # Clear overrun back to back while frames 4 and 5 are dropped
+    case.op(OP_WAITF, first + 3, 24, 0)
+    case.op(OP_W1CLOOP, tm.STATUS_OVERRUN, 10300, 2)
+    case.op(OP_WAITF, first + 5, 16, 0)
+    case.op(OP_DMAR, DMA_RANDOM)
+
+    # Stop after frame 6, which is written and raises irq
+    case.op(OP_WAITF, first + 6, 4, 0)
+    case.irq_write(CTRL, frame_en | overrun_en)
+    case.op(OP_IDLE, 64 * BASE.frame_cycles, len(case.expected))
+    case.op(OP_WAITIRQ, 200)
+    case.event(tm.STATUS_IRQ)
+    case.check_counters()
+    case.read(STATUS, 0x14, 0x1F)
+
+    # Reset pclk alone while irq_frame is 1
+    case.mark(3)
+    case.preset(4 * PCLK_PS, case.random.randint(100, 19000))
+    case.op(OP_PIN, 0, 0)
+    case.read(CTRL, 0, 0x303)
+    case.read(STATUS, 0, 0x1C)
+    case.read(ID, ID_VALUE)
+    case.irq_write(CTRL, frame_en | overrun_en)
+    case.op(OP_WAITP, 64)
+    case.op(OP_PIN, 0, 0)
+    case.read(STATUS, 0, 0x1C)
+    case.op(OP_POLLBUSY, 40)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "apb": case_apb,
@@ -964,6 +1078,7 @@
     "settle": case_settle,
     "resets": case_resets,
     "bank_edge": case_bank_edge,
+    "irq": case_irq,
 }
 
 
