--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -28,6 +28,7 @@
   input  logic             status_running,
   input  logic             status_clearing,
   input  logic             status_config_error,
+  input  logic             beats_inside,
   input  logic             event_frame_done,
   input  logic             event_error,
   input  logic             event_results_sent,
@@ -51,7 +52,7 @@
   // ------------------------------------------------------------------
 
   // Bits 7:0 are feature bits: base function, residual add, results sent
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C07;
+  localparam logic [31:0] ID_VALUE = 32'h15E0_7C0F;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
@@ -218,7 +219,7 @@
         INDEX_ID:          read_value = ID_VALUE;
         INDEX_CTRL:        read_value = {31'd0, ctrl_enable};
         INDEX_CONFIG:      read_value = {18'd0, cfg_in_channels, 4'd0, cfg_layers_m1};
-        INDEX_STATUS:      read_value = {28'd0, status_config_error, status_clearing, status_running, status_busy};
+        INDEX_STATUS:      read_value = {27'd0, !beats_inside, status_config_error, status_clearing, status_running, status_busy};
         INDEX_IRQ_STATUS:  read_value = {29'd0, irq_status};
         INDEX_IRQ_ENABLE:  read_value = {29'd0, irq_enable_sent, irq_enable};
         INDEX_FRAME_COUNT: read_value = frame_count;
--- a/rtl/iseo_tcn.sv
+++ b/rtl/iseo_tcn.sv
@@ -80,6 +80,8 @@
   logic             status_running;
   logic             status_clearing;
   logic             status_config_error;
+  logic             beats_inside;
+  logic             level_clock;
   logic             event_frame_done;
   logic             event_error;
   logic             event_results_sent;
@@ -327,6 +329,7 @@
     .status_running      (status_running),
     .status_clearing     (status_clearing),
     .status_config_error (status_config_error),
+    .beats_inside        (beats_inside),
     .event_frame_done    (event_frame_done),
     .event_error         (event_error),
     .event_results_sent  (event_results_sent),
@@ -590,7 +593,9 @@
     .res_data            (res_data),
     .event_frame_done    (event_frame_done),
     .event_results_sent  (event_results_sent),
-    .results_active      (results_active)
+    .results_active      (results_active),
+    .level_clk           (level_clock),
+    .beats_inside        (beats_inside)
   );
 
   // ------------------------------------------------------------------
@@ -627,11 +632,13 @@
   // Spare flip-flop clocks
   // ------------------------------------------------------------------
 
-  // The layout hangs its spare flip-flops on these gates, which run only
-  // in scan shift. Each enable is a register that holds 0 rather than a
-  // tie, so that timing analysis still sees a clock through the gate in
-  // every mode. A metal change that uses a spare flip-flop ties the
-  // gate's enable high.
+  // The layout hangs its spare flip-flops on these gates. Each enable is a
+  // register rather than a tie, so that timing analysis still sees a
+  // clock through the gate in every mode. This revision uses a clk spare
+  // flip-flop for the drained level: the clk gate's enable register loads
+  // 1 at the first edge after the core reset and the gate runs from then
+  // on. The aclk gate's enable register holds 0, so its spares run only in
+  // scan shift.
   logic            spare_clock_enable;
   logic            spare_aclk_enable;
   (* keep *) logic spare_clock;
@@ -641,7 +648,7 @@
     if (!rst_core_n) begin
       spare_clock_enable <= 1'b0;
     end else begin
-      spare_clock_enable <= 1'b0;
+      spare_clock_enable <= 1'b1;
     end
   end
 
@@ -660,6 +667,9 @@
     .gated_clk   (spare_clock)
   );
 
+  // The drained level's register runs on the clk spare gate
+  assign level_clock = spare_clock;
+
   iseo_clock_gate u_spare_aclk_gate (
     .clk         (aclk),
     .enable      (spare_aclk_enable),
--- a/rtl/iseo_writeback.sv
+++ b/rtl/iseo_writeback.sv
@@ -45,7 +45,10 @@
 
   output logic            event_frame_done,
   output logic            event_results_sent,
-  output logic            results_active
+  output logic            results_active,
+
+  input  logic            level_clk,
+  output logic            beats_inside
 );
 
   logic        layer_last;
@@ -291,6 +294,24 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Drained level
+  // ------------------------------------------------------------------
+
+  // A beat is inside while the FIFO or the output register holds one.
+  // The level passes through this one register and no other stage: the
+  // last push and BUSY's fall are one edge apart, so a STATUS read with
+  // BUSY = 0 still sees the beat. The register runs on the spare clock
+  // gate's output and resets to 0 (nothing inside, as after the FIFO's
+  // own reset); the register file inverts it into DRAINED.
+  always_ff @(posedge level_clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      beats_inside <= 1'b0;
+    end else begin
+      beats_inside <= res_valid || !fifo_empty;
+    end
+  end
+
   // ------------------------------------------------------------------
   // Engine clock demand
   // ------------------------------------------------------------------
--- a/model/iseo_model.py
+++ b/model/iseo_model.py
@@ -20,13 +20,14 @@
 BANK_SETS = 2
 
 # Revisions and their ID values
-REVISIONS = ("base", "final", "metal")
-IDENTITY = {"base": 0x15E07C01, "final": 0x15E07C07, "metal": 0x15E07C05}
+REVISIONS = ("base", "final", "metal", "fmetal")
+IDENTITY = {"base": 0x15E07C01, "final": 0x15E07C07, "metal": 0x15E07C05, "fmetal": 0x15E07C0F}
 
 # Feature bits, ID bits 7:0
 FEATURE_BASE = 0x01
 FEATURE_RESIDUAL = 0x02
 FEATURE_RESULTS_SENT = 0x04
+FEATURE_DRAINED = 0x08
 FEATURE_MASK = 0xFF
 
 # Register addresses
@@ -47,6 +48,13 @@
 IRQ_ERROR = 0x2
 IRQ_RESULTS_SENT = 0x4
 
+# STATUS bits
+STATUS_BUSY = 0x01
+STATUS_RUNNING = 0x02
+STATUS_CLEARING = 0x04
+STATUS_ERROR = 0x08
+STATUS_DRAINED = 0x10
+
 # Result FIFO entries, not counting the output register
 FIFO_DEPTH = 16
 
@@ -79,6 +87,10 @@
     return bool(features(revision) & FEATURE_RESULTS_SENT)
 
 
+def has_drained(revision):
+    return bool(features(revision) & FEATURE_DRAINED)
+
+
 def irq_bits(revision):
     """IRQ_STATUS and IRQ_ENABLE bits that the revision implements."""
     bits = IRQ_FRAME_DONE | IRQ_ERROR
@@ -426,10 +438,15 @@
     In the final revision the residual add's extra pipeline cycle delays the
     push, and the pending flag and event move with it. The rule is stated at
     the FIFO, so the same steps hold for the final and metal revisions.
+
+    The fmetal revision adds the drained level, a register that loads
+    res_valid or a non-empty FIFO at every edge and resets to 0. STATUS bit 4
+    (DRAINED) reads its inverse, sampled at the same edge as BUSY.
     """
 
     def __init__(self, revision="base"):
         self.sends_event = has_results_sent(revision)
+        self.has_level = has_drained(revision)
         self.reset()
 
     def reset(self):
@@ -438,6 +455,18 @@
         self.res_valid = False
         self.pending = False
         self.event = False
+        self.level = False
+
+    @property
+    def drained(self):
+        """DRAINED as a STATUS read sampled at the next edge returns it."""
+        return self.has_level and not self.level
+
+    def status(self, busy=False, running=False, clearing=False, error=False):
+        """STATUS word of a read sampled at the next edge."""
+        return ((STATUS_BUSY if busy else 0) | (STATUS_RUNNING if running else 0)
+                | (STATUS_CLEARING if clearing else 0) | (STATUS_ERROR if error else 0)
+                | (STATUS_DRAINED if self.drained else 0))
 
     @property
     def inside(self):
@@ -450,6 +479,7 @@
             raise ValueError("last without a push")
         transfer = self.res_valid and res_ready
         drained = transfer and not push and self.fifo == 0
+        self.level = self.has_level and (self.res_valid or self.fifo > 0)
 
         # Event registered like FRAME_DONE
         self.event = self.sends_event and drained and self.pending
--- a/model/check_results_sent.py
+++ b/model/check_results_sent.py
@@ -13,7 +13,7 @@
 import time
 import traceback
 
-from iseo_model import (FEATURE_BASE, FEATURE_RESIDUAL, FEATURE_RESULTS_SENT, FIFO_DEPTH,
+from iseo_model import (FEATURE_BASE, FEATURE_DRAINED, FEATURE_RESIDUAL, FEATURE_RESULTS_SENT, FIFO_DEPTH,
                         IDENTITY, IRQ_ERROR, IRQ_FRAME_DONE, IRQ_RESULTS_SENT, REVISIONS,
                         ConfigError, Engine, InterruptRegisters, Layer, Network, ResultPath,
                         WeightMemory, check_network, features)
@@ -359,7 +359,8 @@
     # The other bits are unchanged, and the base has no bit 2
     implemented = {"base": IRQ_FRAME_DONE | IRQ_ERROR,
                    "final": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT,
-                   "metal": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT}
+                   "metal": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT,
+                   "fmetal": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT}
     for revision in REVISIONS:
         registers = make_registers(revision, fault)
         registers.step(IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT, enable=0x7)
@@ -417,7 +418,8 @@
     section = Section("identity")
     expected = {"base": (0x15E07C01, FEATURE_BASE),
                 "final": (0x15E07C07, FEATURE_BASE | FEATURE_RESIDUAL | FEATURE_RESULTS_SENT),
-                "metal": (0x15E07C05, FEATURE_BASE | FEATURE_RESULTS_SENT)}
+                "metal": (0x15E07C05, FEATURE_BASE | FEATURE_RESULTS_SENT),
+                "fmetal": (0x15E07C0F, FEATURE_BASE | FEATURE_RESIDUAL | FEATURE_RESULTS_SENT | FEATURE_DRAINED)}
     for revision in REVISIONS:
         value = identity(revision, fault)
         error = None
--- a/model/model.mk
+++ b/model/model.mk
@@ -1,6 +1,6 @@
 # ====================================================================
 # model.mk
-# Reference model, history mapping, residual and event checks
+# Reference model, history mapping, residual, event and level checks
 # ====================================================================
 
 MODEL_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
@@ -13,8 +13,10 @@
 RESULTS_FAULTS  := no-push-term pending-every-push no-pending fifo-empty-only late-event \
                    clear-wins id-final-feature final-without-event final-irq-without-bit-2 \
                    final-old-id
+DRAINED_FAULTS  := fifo-only second-stage reset-inside level-stopped id-without-drained busy-early
 
-.PHONY: model-check model-fault residual-check residual-fault results-check results-fault
+.PHONY: model-check model-fault residual-check residual-fault results-check results-fault \
+        drained-check drained-fault
 
 # Each planted fault must end its check with exit code 1 (checks failed).
 # Any other code means the check could not run, which must not count as a
@@ -49,3 +51,9 @@
 
 results-fault:
 	$(call run_faults,results-fault,$(MODEL_DIR)/check_results_sent.py,$(RESULTS_FAULTS))
+
+drained-check:
+	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_drained.py
+
+drained-fault:
+	$(call run_faults,drained-fault,$(MODEL_DIR)/check_drained.py,$(DRAINED_FAULTS))
--- a/model/check_drained.py
+++ b/model/check_drained.py
@@ -0,0 +1,329 @@
+#!/usr/bin/env python3
+# ====================================================================
+# check_drained.py
+# Check of the drained level and STATUS bit 4
+# ====================================================================
+
+import sys
+
+sys.dont_write_bytecode = True
+
+import argparse
+import random
+import time
+import traceback
+
+from iseo_model import (FEATURE_DRAINED, FIFO_DEPTH, IDENTITY, REVISIONS, STATUS_BUSY,
+                        STATUS_DRAINED, ResultPath, features, has_drained)
+
+SHOWN_FAILURES = 5
+EXIT_FAILED = 1
+EXIT_NOT_RUN = 2
+
+RANDOM_RUNS = 200
+RUN_CYCLES = 2000
+
+# Edges from the last issue of the last layer to its push
+PUSH_LATENCY = 11
+
+FAULTS = {
+    "fifo-only": "level from the FIFO alone, without the output register",
+    "second-stage": "level through a second register",
+    "reset-inside": "level resets to 1, DRAINED to 0",
+    "level-stopped": "level register never clocked",
+    "id-without-drained": "fmetal ID without feature bit 3",
+    "busy-early": "BUSY falls one edge after the last push",
+}
+
+
+class Section:
+    def __init__(self, name):
+        self.name = name
+        self.passed = 0
+        self.failed = 0
+        self.failures = []
+        self.note = ""
+
+    def record(self, label, error):
+        if error:
+            self.failed += 1
+            if len(self.failures) < SHOWN_FAILURES:
+                self.failures.append(f"{label}: {error}")
+        else:
+            self.passed += 1
+
+    def report(self, seconds):
+        for line in self.failures:
+            print(f"  FAIL {line}")
+        if self.failed > len(self.failures):
+            print(f"  ... {self.failed - len(self.failures)} more failures")
+        note = f", {self.note}" if self.note else ""
+        print(f"{self.name}: {self.passed} passed, {self.failed} failed ({seconds:.1f} s{note})")
+
+
+# --------------------------------------------------------------------
+# Planted faults
+# --------------------------------------------------------------------
+
+class FaultyResultPath(ResultPath):
+    """The model's result path with one planted fault in the level."""
+
+    def __init__(self, revision, fault):
+        self.fault = fault
+        super().__init__(revision)
+
+    def reset(self):
+        super().reset()
+        self.first_stage = False
+        if self.fault == "reset-inside":
+            self.level = True
+
+    def step(self, push=False, last=False, res_ready=False):
+        level_input = self.res_valid or self.fifo > 0
+        if self.fault == "fifo-only":
+            level_input = self.fifo > 0
+        level = self.level
+        transfer = super().step(push, last, res_ready)
+        if self.fault == "second-stage":
+            self.level, self.first_stage = self.first_stage, level_input
+        elif self.fault == "level-stopped":
+            self.level = level
+        else:
+            self.level = self.has_level and level_input
+        return transfer
+
+
+def make_path(revision, fault):
+    return FaultyResultPath(revision, fault) if fault in FAULTS else ResultPath(revision)
+
+
+def identity(revision, fault):
+    if fault == "id-without-drained" and revision == "fmetal":
+        return IDENTITY[revision] & ~FEATURE_DRAINED
+    return IDENTITY[revision]
+
+
+# --------------------------------------------------------------------
+# Engine timing
+# --------------------------------------------------------------------
+
+class Frames:
+    """Result frames of the last layer. Each frame is (start, beats, spacing):
+    its first issue comes at edge start or once the FIFO has room for all its
+    beats, and its beats are pushed PUSH_LATENCY edges after their issues,
+    spacing edges apart. BUSY, as a read sampled at an edge returns it, is 1
+    from a frame's start to one edge after its last push."""
+
+    def __init__(self, frames, ready, fault=None):
+        self.waiting = sorted(frames)
+        self.ready = ready
+        self.fault = fault
+        self.pushes = []
+        self.issues = 0
+        self.next_issue = 0
+        self.last_push = None
+        self.started = []
+
+    def busy_sample(self, edge):
+        tail = 1 if self.fault == "busy-early" else 2
+        if self.pushes or self.issues:
+            return True
+        return self.last_push is not None and edge < self.last_push + tail
+
+    def inputs(self, path, edge):
+        # Next frame, once the room for it is reserved
+        if not self.issues and self.waiting and self.waiting[0][0] <= edge:
+            start, beats, spacing = self.waiting[0]
+            if FIFO_DEPTH - path.fifo - len(self.pushes) >= beats:
+                self.waiting.pop(0)
+                self.started.append(edge)
+                self.issues, self.spacing, self.next_issue = beats, spacing, edge
+        if self.issues and edge == self.next_issue:
+            self.issues -= 1
+            self.pushes.append((edge + PUSH_LATENCY, self.issues == 0))
+            self.next_issue = edge + self.spacing
+        push = last = False
+        if self.pushes and self.pushes[0][0] == edge:
+            _, last = self.pushes.pop(0)
+            push = True
+            self.last_push = edge
+        return push, last, self.ready(edge)
+
+
+def run(path, frames, cycles):
+    """Steps the path. Returns per edge: res_valid before the edge, push,
+    transfer, BUSY and DRAINED of a read sampled at the edge, beats inside
+    before the edge, and whether a frame started at the edge."""
+    trace = []
+    for edge in range(cycles):
+        busy = frames.busy_sample(edge)
+        status = path.status(busy=busy)
+        valid, inside = path.res_valid, path.inside
+        starts = len(frames.started)
+        push, last, ready = frames.inputs(path, edge)
+        transfer = path.step(push, last, ready)
+        trace.append((edge, valid, push, transfer, bool(status & STATUS_BUSY),
+                      bool(status & STATUS_DRAINED), inside, len(frames.started) != starts))
+    return trace
+
+
+def trace_errors(trace):
+    """DRAINED against the ports, and what BUSY = 0 with DRAINED = 1 promises"""
+    for index, (edge, valid, push, transfer, busy, drained, inside, started) in enumerate(trace):
+        if index == 0:
+            continue
+        held = trace[index - 1][1] or valid
+        if drained == held:
+            return f"edge {edge}: DRAINED {int(drained)} with res_valid {int(trace[index - 1][1])} then {int(valid)}"
+        if not busy and drained:
+            if inside:
+                return f"edge {edge}: BUSY 0 and DRAINED 1 with {inside} beats inside"
+            for later in trace[index:]:
+                if later[7]:
+                    break
+                if later[2]:
+                    return f"edge {edge}: BUSY 0 and DRAINED 1, then a push at edge {later[0]}"
+    return None
+
+
+# --------------------------------------------------------------------
+# Sections
+# --------------------------------------------------------------------
+
+def random_run(number, fault):
+    rng = random.Random(number)
+    mode = number % 3
+    if mode == 0:
+        ready = lambda edge: True
+    elif mode == 1:
+        chance = rng.random()
+        ready = lambda edge, chance=chance: rng.random() < chance
+    else:
+        stall = rng.randrange(10, 150)
+        ready = lambda edge, stall=stall: (edge // stall) % 2 == 1
+    frames, start = [], 5
+    for _ in range(rng.randint(1, 30)):
+        start += rng.randint(0, 80)
+        frames.append((start, rng.randint(1, 8), rng.randint(1, 8)))
+    path = make_path("fmetal", fault)
+    schedule = Frames(frames, ready, fault)
+    trace = run(path, schedule, RUN_CYCLES)
+    return trace, trace_errors(trace)
+
+
+def check_rule(fault):
+    section = Section("level rule")
+    most = 0
+    for number in range(RANDOM_RUNS):
+        trace, error = random_run(number, fault)
+        section.record(f"run {number} receiver mode {number % 3}", error)
+        most = max([most] + [entry[6] for entry in trace])
+    if most != FIFO_DEPTH + 1:
+        section.record("occupancy", f"at most {most} beats inside, {FIFO_DEPTH + 1} expected")
+    section.note = f"{RANDOM_RUNS} runs of {RUN_CYCLES} edges, up to {most} beats inside"
+    return section
+
+
+def check_cases(fault):
+    """The closest cases, each at its own edge"""
+    section = Section("closest cases")
+
+    # Last push at T + 11: BUSY reads 1 at T + 12, 0 at T + 13 with the beat
+    # still seen, then the beat leaves at T + 13 and DRAINED reads 1 at T + 15
+    path = make_path("fmetal", fault)
+    frames = Frames([(10, 1, 1)], lambda edge: True, fault)
+    trace = run(path, frames, 60)
+    push = [entry[0] for entry in trace if entry[2]]
+    seen = [(int(entry[4]), int(entry[5])) for entry in trace[push[0] + 1:push[0] + 5]]
+    expected = [(1, 1), (0, 0), (0, 0), (0, 1)]
+    section.record("BUSY and DRAINED after the last push",
+                   None if seen == expected else f"{seen}, {expected} expected")
+    section.record("last push rule", trace_errors(trace))
+
+    # Beat held in the output register with the FIFO empty
+    path = make_path("fmetal", fault)
+    trace = run(path, Frames([(10, 1, 1)], lambda edge: edge >= 50, fault), 60)
+    section.record("beat held in the output register",
+                   None if [entry[5] for entry in trace[30:50]] == [False] * 20 else "DRAINED 1 while held")
+
+    # 17 beats held, the engine idle
+    path = make_path("fmetal", fault)
+    frames = Frames([(2 + index, 1, 1) for index in range(FIFO_DEPTH + 1)], lambda edge: edge >= 150, fault)
+    trace = run(path, frames, 200)
+    held = trace[140]
+    section.record("17 beats held with the engine idle",
+                   None if (held[6], held[4], held[5]) == (FIFO_DEPTH + 1, False, False)
+                   else f"{held[6]} inside, BUSY {int(held[4])}, DRAINED {int(held[5])}")
+
+    # Push into the empty FIFO at the edge of the last transfer
+    path = make_path("fmetal", fault)
+    seen = []
+    for push, ready in [(True, False), (False, False), (False, False), (True, True),
+                        (False, True), (False, True), (False, True), (False, True)]:
+        path.step(push, push, ready)
+        seen.append(int(path.drained))
+    # The held beat leaves at edge 3 as the next one is pushed. At edge 5
+    # the output register is empty and only the FIFO term holds the level.
+    section.record("push at a transfer", None if seen == [1, 0, 0, 0, 0, 0, 1, 1]
+                   else f"DRAINED {seen}, [1, 0, 0, 0, 0, 0, 1, 1] expected")
+
+    # Core reset with beats inside, and the reset value
+    for beats in (0, 3):
+        path = make_path("fmetal", fault)
+        run(path, Frames([(1, beats, 1)] if beats else [], lambda edge: False, fault), 40)
+        path.reset()
+        section.record(f"core reset with {beats} beats inside",
+                       None if path.drained and path.inside == 0 else "DRAINED 0 after the core reset")
+    return section
+
+
+def check_identity(fault):
+    """ID per revision and STATUS bit 4, which only bit 3 brings"""
+    section = Section("identity")
+    for revision in REVISIONS:
+        value = identity(revision, fault)
+        named = bool(value & FEATURE_DRAINED)
+        expected = revision == "fmetal"
+        section.record(f"{revision} ID bit 3", None if named == expected == has_drained(revision)
+                       and features(revision) == value & 0xFF else f"ID {value:#010x}")
+        path = make_path(revision, fault)
+        path.reset()
+        section.record(f"{revision} STATUS bit 4", None if bool(path.status() & STATUS_DRAINED) == expected
+                       else f"STATUS {path.status():#x} after reset")
+    section.record("fmetal ID", None if identity("fmetal", fault) == 0x15E07C0F
+                   else f"ID {identity('fmetal', fault):#010x}")
+    return section
+
+
+# --------------------------------------------------------------------
+# Main
+# --------------------------------------------------------------------
+
+def main():
+    parser = argparse.ArgumentParser(description="drained level check")
+    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with a planted fault")
+    options = parser.parse_args()
+
+    if options.fault:
+        print(f"fault {options.fault}: {FAULTS[options.fault]}")
+
+    sections = []
+    for check in (check_rule, check_cases, check_identity):
+        start = time.monotonic()
+        section = check(options.fault)
+        section.report(time.monotonic() - start)
+        sections.append(section)
+
+    passed = sum(section.passed for section in sections)
+    failed = sum(section.failed for section in sections)
+    print(f"check_drained: {passed} passed, {failed} failed")
+    return EXIT_FAILED if failed else 0
+
+
+if __name__ == "__main__":
+    try:
+        sys.exit(main())
+    except Exception:
+        traceback.print_exc()
+        print("check_drained: could not run")
+        sys.exit(EXIT_NOT_RUN)
--- a/tb/iseo_tcn_tb.sv
+++ b/tb/iseo_tcn_tb.sv
@@ -118,6 +118,7 @@
 
   function automatic void finish_bench();
     $display("engine start and stop: %0d starts and %0d stops timed", starts_timed, stops_timed);
+    if (HAS_DRAINED) drained_summary();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d errors", test_name, errors);
     $finish;
@@ -403,6 +404,150 @@
   end
 
   // ==================================================================
+  // Drained level
+  // ==================================================================
+
+  // The level register loads res_valid || !fifo_empty at every edge. Where
+  // the output register loads, res_valid at the next edge equals
+  // !fifo_empty, and where it holds, res_valid is 1 at both edges. The
+  // level that a STATUS read samples at edge n is therefore res_valid at
+  // edge n - 1 or at edge n, seen from the ports alone.
+  localparam int HISTORY = 64;
+
+  bit     valid_history[HISTORY];
+  bit     ready_history[HISTORY];
+  bit     feat_history[HISTORY];
+  bit     last_history[HISTORY];
+  int     due_history[HISTORY];
+
+  longint history_cyc       = -1;   // last edge in the history
+  longint drained_claim     = -1;   // sample edge of a read with BUSY = 0 and DRAINED = 1
+  longint drained_sample    = -1;
+  bit     core_reset_inside = 1'b0;
+  bit     axi_reset_inside  = 1'b0;
+  int     drained_reads     = 0;
+  int     drained_ones      = 0;
+  int     after_transfer    = 0;    // sampled one edge after the last transfer
+  int     after_drain       = 0;    // sampled two edges after it
+  int     first_idle        = 0;    // BUSY = 0 at the edge after the last push's pointer
+  int     push_transfer_one = 0;    // push into the empty FIFO at a transfer, one edge later
+  int     push_transfer_two = 0;    // the same, two edges later
+  int     held_stopped      = 0;    // 17 beats held, engine stopped
+  int     reset_reads       = 0;    // first read after a core reset with beats inside
+  int     axi_reset_reads   = 0;    // first read after an AXI reset with beats inside
+  int     variant_waits     = 0;    // interrupt variant, DRAINED = 0 and a wait
+  int     variant_direct    = 0;    // interrupt variant, DRAINED = 1 at once
+  int     variant_landing[3] = '{0, 0, 0};   // event before, with, after the clear
+
+  function automatic bit valid_at(longint n);
+    return valid_history[n % HISTORY];
+  endfunction
+
+  function automatic bit transfer_at(longint n);
+    return valid_history[n % HISTORY] && ready_history[n % HISTORY];
+  endfunction
+
+  // Port history at every edge, and the promise of an earlier read
+  function automatic void drained_track();
+    bit feat_taken = feat_valid === 1'b1 && feat_ready === 1'b1;
+    valid_history[cyc % HISTORY] = res_valid === 1'b1;
+    ready_history[cyc % HISTORY] = res_ready === 1'b1;
+    feat_history[cyc % HISTORY]  = feat_taken;
+    last_history[cyc % HISTORY]  = res_valid === 1'b1 && exp_last.size() > 0 && exp_last[0];
+    due_history[cyc % HISTORY]   = exp_data.size();
+    history_cyc = cyc;
+    if (rst_q1 === 1'b0 && rst_q2 === 1'b1 && (res_valid === 1'b1 || exp_data.size() > 0))
+      core_reset_inside = 1'b1;
+    if (ar_q1 === 1'b0 && ar_q2 === 1'b1 && (res_valid === 1'b1 || exp_data.size() > 0))
+      axi_reset_inside = 1'b1;
+    if (drained_claim >= 0) begin
+      if (feat_taken) drained_claim = -1;
+      else if (res_valid === 1'b1) begin
+        fail($sformatf("result beat at cycle %0d after a STATUS read with BUSY = 0 and DRAINED = 1 at edge %0d, before a new frame",
+                       cyc, drained_claim));
+        drained_claim = -1;
+      end
+    end
+  endfunction
+
+  // STATUS read whose register file sample was taken at edge at
+  function automatic void drained_read(logic [31:0] status, longint at);
+    bit occupied, expected;
+    if (at < 2 || history_cyc - at > HISTORY - 4 || at + 1 > history_cyc) begin
+      fail($sformatf("bench error: STATUS sample edge %0d out of the history at cycle %0d", at, cyc));
+      return;
+    end
+    occupied   = valid_at(at - 1) || valid_at(at);
+    expected = !occupied;
+    drained_sample = at;
+    drained_reads++;
+    if (status[4]) drained_ones++;
+    if (status[4] !== expected) begin
+      if (!occupied)
+        fail($sformatf("STATUS %08h sampled at edge %0d: DRAINED 0, 1 expected with the FIFO and the output register empty",
+                       status, at));
+      else if (valid_at(at - 1))
+        fail($sformatf("STATUS %08h sampled at edge %0d: DRAINED 1, 0 expected with a beat in the output register",
+                       status, at));
+      else
+        fail($sformatf("STATUS %08h sampled at edge %0d: DRAINED 1, 0 expected with a beat in the FIFO",
+                       status, at));
+    end
+
+    // What BUSY = 0 and DRAINED = 1 promise
+    if (status[0] === 1'b0 && status[4] === 1'b1) begin
+      if (due_history[at % HISTORY] != 0)
+        fail($sformatf("STATUS %08h sampled at edge %0d: BUSY = 0 and DRAINED = 1 with %0d result beats not delivered",
+                       status, at, due_history[at % HISTORY]));
+      drained_claim = at;
+      for (longint n = at + 1; n <= history_cyc && drained_claim >= 0; n++) begin
+        if (feat_history[n % HISTORY]) drained_claim = -1;
+        else if (valid_at(n)) begin
+          fail($sformatf("result beat at cycle %0d after a STATUS read with BUSY = 0 and DRAINED = 1 at edge %0d, before a new frame",
+                         n, at));
+          drained_claim = -1;
+        end
+      end
+    end
+
+    // Closest cases
+    if (transfer_at(at - 1) && !valid_at(at) && !valid_at(at + 1)) after_transfer++;
+    if (transfer_at(at - 2) && !valid_at(at - 1) && !valid_at(at)) after_drain++;
+    if (transfer_at(at - 1) && !valid_at(at) && valid_at(at + 1)) push_transfer_one++;
+    if (transfer_at(at - 2) && !valid_at(at - 1) && valid_at(at)) push_transfer_two++;
+    if (status[0] === 1'b0 && !valid_at(at - 1) && valid_at(at) && last_history[at % HISTORY]) first_idle++;
+    if (status[0] === 1'b0 && due_history[at % HISTORY] == FIFO_BEATS + 1 && !ready_history[at % HISTORY] &&
+        !ctrl_m && exp_data.size() == FIFO_BEATS + 1) begin
+      held_stopped++;
+      if (status[4] !== 1'b0)
+        fail($sformatf("STATUS %08h with 17 beats held and the engine stopped: DRAINED 1", status));
+    end
+    if (core_reset_inside) begin
+      reset_reads++;
+      core_reset_inside = 1'b0;
+    end
+    if (axi_reset_inside) begin
+      axi_reset_reads++;
+      axi_reset_inside = 1'b0;
+    end
+  endfunction
+
+  function automatic void drained_summary();
+    $display("drained: %0d STATUS reads checked, %0d with DRAINED = 1", drained_reads, drained_ones);
+    $display("drained case sampled one edge after the last transfer: %0d", after_transfer);
+    $display("drained case sampled two edges after the last transfer: %0d", after_drain);
+    $display("drained case first BUSY = 0 after the last push: %0d", first_idle);
+    $display("drained case push into the empty FIFO at a transfer, one edge later: %0d", push_transfer_one);
+    $display("drained case push into the empty FIFO at a transfer, two edges later: %0d", push_transfer_two);
+    $display("drained case 17 beats held with the engine stopped: %0d", held_stopped);
+    $display("drained case first read after a core reset with beats inside: %0d", reset_reads);
+    $display("drained case first read after an AXI reset with beats inside: %0d", axi_reset_reads);
+    $display("drained case interrupt variant with a wait: %0d, without: %0d", variant_waits, variant_direct);
+    $display("drained case interrupt variant, event before, with and after the clear: %0d, %0d, %0d",
+             variant_landing[0], variant_landing[1], variant_landing[2]);
+  endfunction
+
+  // ==================================================================
   // Stream monitor and scoreboard
   // ==================================================================
 
@@ -551,6 +696,7 @@
   int s0, s1, s2;
 
   always @(posedge clk) begin
+    if (HAS_DRAINED) drained_track();
     taken = (rst_q2 === 1'b0);
     if (taken) begin
       if (feat_ready !== 1'b0) fail("feat_ready is not 0 while the core reset is taken (interface section 5.3)");
@@ -883,6 +1029,10 @@
     end
     if (ar_done) accesses++;
     rd_stage = 0;
+    // The register file samples the read three edges before the first
+    // aclk edge that shows rvalid
+    if (HAS_DRAINED && addr_kind(addr) == K_STATUS && cls == 0 && resp === RESP_OKAY && shown >= 0)
+      drained_read(data, shown - 3);
   endtask
 
   // ==================================================================
@@ -1075,6 +1225,7 @@
     logic [1:0]  resp;
     int          cls;
     axi_read_body(addr, data, resp, cls);
+    if (addr_kind(addr) == K_STATUS) mask &= ~STATUS_DRAINED;
     if (resp !== exp_resp)
       fail($sformatf("read of %04h %s answered %02b, %02b expected", addr, what, resp, exp_resp));
     else if ((data & mask) !== (exp & mask))
@@ -1358,7 +1509,7 @@
       feat_low_until = b + 480;
       // The network check may still run at the first read
       poll_status_body(32'hF & ~STATUS_BUSY, STATUS_CLEARING, 100, "CLEARING", status);
-      if (status !== (STATUS_BUSY | STATUS_CLEARING))
+      if ((status & ~STATUS_DRAINED) !== (STATUS_BUSY | STATUS_CLEARING))
         fail($sformatf("STATUS %08h during the history clear, 00000005 expected", status));
       poll_status_body(STATUS_RUNNING | STATUS_CLEARING | STATUS_ERROR, STATUS_RUNNING, 3000, "RUNNING", status);
       if (cyc - b < 480)
@@ -1367,7 +1518,7 @@
     end else begin
       feat_low_until = 0;
       poll_status_body(STATUS_ERROR, STATUS_ERROR, 600, "CONFIG_ERROR", status);
-      if (status !== STATUS_ERROR) fail($sformatf("STATUS %08h after a failed check, 00000008 expected", status));
+      if ((status & ~STATUS_DRAINED) !== STATUS_ERROR) fail($sformatf("STATUS %08h after a failed check, 00000008 expected", status));
       err_state       = 1;
       irq_quiet_until = cyc + 4;
     end
@@ -1384,7 +1535,7 @@
       stops_timed++;
     end
     poll_status_body(STATUS_BUSY | STATUS_RUNNING | STATUS_CLEARING, 0, timeout, "stop", status);
-    if (status !== 0) fail($sformatf("STATUS %08h after the stop, 00000000 expected", status));
+    if ((status & ~STATUS_DRAINED) !== 0) fail($sformatf("STATUS %08h after the stop, 00000000 expected", status));
     clk_wait(2);
     feat_low_flag  = 1'b1;
     cfg_open       = 1'b1;
@@ -3065,8 +3216,8 @@
     rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
     rd_raw(ADDR_ID, data, resp);
     if (data[31:8] !== 24'h15E07C || data[7:0] !== FEATURES)
-      fail($sformatf("ID %08h: feature bits base, residual, results sent must read %b, %b, %b", data,
-                     FEATURES[0], FEATURES[1], FEATURES[2]));
+      fail($sformatf("ID %08h: feature bits base, residual, results sent, drained must read %b, %b, %b, %b", data,
+                     FEATURES[0], FEATURES[1], FEATURES[2], FEATURES[3]));
 
     slow_network();
     program_network();
@@ -3818,6 +3969,231 @@
   endtask
 
   // ==================================================================
+  // Test: DRAINED
+  // ==================================================================
+
+  int read_latency  = 0;   // edges from a read's start to its sample edge
+  int write_latency = 0;   // the same for a write
+  int push_latency  = 0;   // edges from a one-beat frame's beat to its result's rise
+
+  task automatic status_at(longint start, output logic [31:0] status);
+    while (cyc < start) @(posedge clk);
+    rd_status(status);
+  endtask
+
+  // Returns at the edge at which res_valid rises with a frame's last beat
+  task automatic wait_last_rise(output longint rise, input int timeout = 5000);
+    longint start = cyc;
+    do @(posedge clk);
+    while (!(res_valid === 1'b1 && exp_last.size() > 0 && exp_last[0] && !valid_at(cyc - 1)) &&
+           cyc - start < timeout);
+    if (cyc - start >= timeout) fail("no result beat after a timed frame");
+    rise = cyc;
+  endtask
+
+  task automatic measure_latencies();
+    logic [31:0] status;
+    longint      start, rise;
+    aclk_edge();
+    start = cyc;
+    rd_status(status);
+    read_latency = int'(drained_sample - start);
+    aclk_edge();
+    start = cyc;
+    wr(ADDR_IRQ_STATUS, IRQ_RESULTS_SENT);
+    write_latency = int'(b_first_cyc - 3 - start);
+    clk_wait(IDLE_CYCLES);
+    aclk_edge();
+    start = cyc + 4;
+    first_beat_at(start);
+    wait_last_rise(rise);
+    push_latency = int'(rise - start);
+    wait_results_out();
+    note($sformatf("drained: reads sampled %0d edges after their start, writes taken %0d, results rise %0d edges after the beat",
+                   read_latency, write_latency, push_latency));
+  endtask
+
+  // One-beat frames and a fast receiver. STATUS is sampled from two
+  // edges before the result's rise (its push) to three after it, across
+  // the first BUSY = 0, the last transfer and the first DRAINED = 1.
+  task automatic sweep_last_push();
+    logic [31:0] status;
+    longint      start, at;
+    for (int offset = -2; offset <= 3; offset++) begin
+      clk_wait(IDLE_CYCLES);
+      aclk_edge();
+      start = cyc + 2 * ((push_latency + 8) / 2);
+      at    = start + read_latency - offset - push_latency;
+      fork
+        first_beat_at(at);
+        status_at(start, status);
+      join
+      wait_results_out();
+    end
+  endtask
+
+  // Two-beat frames whose first beat is held until the second one's push,
+  // swept by one edge either way, and STATUS sampled one to four edges
+  // later. Each frame starts on a quiet engine, like the timing frame,
+  // because a running engine clock moves the pushes by one edge.
+  task automatic sweep_push_transfer();
+    logic [31:0] status;
+    longint      start, at, push, rise;
+    int          last_latency;
+    clk_wait(IDLE_CYCLES);
+    aclk_edge();
+    at = cyc + 4;
+    first_beat_at(at);
+    wait_last_rise(rise);
+    last_latency = int'(rise - 2 - at);
+    wait_results_out();
+    for (int free_at = -1; free_at <= 1; free_at++) begin
+      for (int offset = 1; offset <= 4; offset++) begin
+        rx_mode = 3;
+        clk_wait(IDLE_CYCLES);
+        aclk_edge();
+        start = cyc + 2 * ((last_latency + 8) / 2);
+        push  = start + read_latency - offset;
+        at    = push - last_latency;
+        fork
+          first_beat_at(at);
+          status_at(start, status);
+          begin
+            while (cyc < push - 1 + free_at) @(posedge clk);
+            rx_mode = 0;
+          end
+        join
+        wait_results_out();
+      end
+    end
+  endtask
+
+  // Interrupt variant of the stop: ENABLE = 0, BUSY = 0, RESULTS_SENT
+  // cleared, STATUS read after the clear's write response, and a wait for
+  // RESULTS_SENT only if DRAINED reads 0. The held beats are released so
+  // that the event falls from three edges before the clear to past the
+  // STATUS read.
+  task automatic interrupt_stop(int free_at);
+    logic [31:0] status;
+    longint      start, clear_edge, event_edge;
+    int          events = sent_events;
+    fill_held(2);
+    disable_engine();
+    aclk_edge();
+    start = cyc;
+    fork
+      begin
+        while (cyc < start + free_at) @(posedge clk);
+        rx_mode = 0;
+      end
+    join_none
+    wr(ADDR_IRQ_STATUS, IRQ_RESULTS_SENT);
+    clear_edge = b_first_cyc - 3;
+    rd_status(status);
+    if (status[4] === 1'b0) begin
+      variant_waits++;
+      while (irq !== 1'b1 && cyc - start < 2000) @(posedge clk);
+      if (irq !== 1'b1) fail("interrupt stop: DRAINED 0 after the clear, and RESULTS_SENT never came");
+    end else variant_direct++;
+    wait_results_out();
+    if (sent_events == events) fail("interrupt stop: no RESULTS_SENT event from the held beats");
+    if (frames_out != frames_in) fail("interrupt stop: result frames left after the sequence");
+
+    // IRQ_STATUS bit 2 sets one edge after the last transfer
+    event_edge = sent_event_cyc + 1;
+    if (event_edge < clear_edge) variant_landing[0]++;
+    else if (event_edge == clear_edge) variant_landing[1]++;
+    else variant_landing[2]++;
+    clear_irq();
+    enable_engine();
+  endtask
+
+  task automatic require_case(int count, string what);
+    if (count == 0) fail($sformatf("drained: no %s", what));
+  endtask
+
+  task automatic test_drained();
+    logic [31:0] status, data;
+    logic [1:0]  resp;
+    int          cls;
+    bit          fast = axi_fast;
+
+    slow_network();
+    program_network();
+    one_beat_network();
+    program_network();
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    rx_mode = 0;
+    gap_pct = 0;
+    enable_engine();
+    clear_irq();
+    axi_fast = 1'b1;
+    measure_latencies();
+    sweep_last_push();
+    disable_engine();
+    slow_network();
+    program_descriptors();
+    enable_engine();
+    sweep_push_transfer();
+    disable_engine();
+    one_beat_network();
+    program_descriptors();
+    enable_engine();
+
+    // 17 beats held when the engine stops, then the polling stop
+    fill_held(FIFO_BEATS + 1);
+    disable_engine();
+    rd_status(status);
+    rx_mode = 0;
+    poll_status(STATUS_BUSY | STATUS_DRAINED, STATUS_DRAINED, 2000, "BUSY = 0 and DRAINED = 1", status);
+    if (exp_data.size() != 0 || frames_out != frames_in)
+      fail($sformatf("polling stop: %0d result beats due after BUSY = 0 and DRAINED = 1", exp_data.size()));
+    clear_irq();
+    enable_engine();
+
+    // AXI reset with beats inside: the level stays
+    fill_held(2);
+    aclk_edge();
+    axi_reset_pulse();
+    axi_reset_wait_end();
+    axi_read(ADDR_STATUS, data, resp, cls, 0);
+    rx_mode = 0;
+    wait_results_out();
+    poll_status(STATUS_BUSY | STATUS_DRAINED, STATUS_DRAINED, 2000, "DRAINED after the AXI reset", status);
+
+    // Core reset with beats inside: DRAINED reads 1 at once
+    fill_held(2);
+    core_reset();
+    first_cycle_after_core_reset();
+    axi_read(ADDR_STATUS, data, resp, cls, 0);
+    if (resp !== RESP_OKAY || data !== STATUS_DRAINED)
+      fail($sformatf("STATUS read in the first cycle after a core reset with beats inside returned %02b/%08h, OKAY/%08h expected",
+                     resp, data, STATUS_DRAINED));
+    rx_mode = 0;
+    program_descriptors();
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    enable_engine();
+    clear_irq();
+
+    // Interrupt variant, the event swept across the clear
+    for (int free_at = write_latency - 6; free_at <= write_latency + 12; free_at++)
+      interrupt_stop(free_at < 0 ? 0 : free_at);
+    axi_fast = fast;
+    disable_engine();
+
+    require_case(after_transfer, "STATUS sampled one edge after the last transfer");
+    require_case(first_idle, "first BUSY = 0 sampled after the last push");
+    require_case(push_transfer_two, "STATUS sampled two edges after a push at a transfer");
+    require_case(held_stopped, "STATUS with 17 beats held and the engine stopped");
+    require_case(reset_reads, "STATUS read after a core reset with beats inside");
+    require_case(axi_reset_reads, "STATUS read after an AXI reset with beats inside");
+    require_case(variant_waits, "interrupt variant that waited for RESULTS_SENT");
+    require_case(variant_direct, "interrupt variant that found DRAINED = 1");
+    require_case(variant_landing[0] * variant_landing[2], "interrupt variant with the event both before and after the clear");
+    check_idle_registers();
+  endtask
+
+  // ==================================================================
   // Command processes
   // ==================================================================
 
@@ -4054,6 +4430,7 @@
       "results_sent": begin
         test_results_sent();
         test_held_last_beat();
+        if (HAS_DRAINED) test_drained();
       end
       "residual": begin
         test_desc_c();
@@ -4071,6 +4448,7 @@
       "idle_core_reset":   test_idle_core_reset();
       "idle_axi_reset":    test_idle_axi_reset();
       "held_last_beat":    test_held_last_beat();
+      "drained":           test_drained();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (model.unwritten_reads != 0) fail("bench error: the model read weight rows that were never written");
--- a/tb/iseo_tcn_tb_pkg.sv
+++ b/tb/iseo_tcn_tb_pkg.sv
@@ -24,11 +24,14 @@
   localparam int FEATURE_BASE         = 1;
   localparam int FEATURE_RESIDUAL     = 2;
   localparam int FEATURE_RESULTS_SENT = 4;
+  localparam int FEATURE_DRAINED      = 8;
 
   // Revision under test, named by its feature bits
-  localparam logic [7:0] FEATURES         = 8'(FEATURE_BASE | FEATURE_RESIDUAL | FEATURE_RESULTS_SENT);
+  localparam logic [7:0] FEATURES         = 8'(FEATURE_BASE | FEATURE_RESIDUAL | FEATURE_RESULTS_SENT |
+                                               FEATURE_DRAINED);
   localparam bit         HAS_RESIDUAL     = (FEATURES & FEATURE_RESIDUAL) != 0;
   localparam bit         HAS_RESULTS_SENT = (FEATURES & FEATURE_RESULTS_SENT) != 0;
+  localparam bit         HAS_DRAINED      = (FEATURES & FEATURE_DRAINED) != 0;
 
   localparam logic [31:0] ID_VALUE    = {24'h15E0_7C, FEATURES};
   localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
@@ -51,6 +54,7 @@
   localparam int STATUS_RUNNING  = 2;
   localparam int STATUS_CLEARING = 4;
   localparam int STATUS_ERROR    = 8;
+  localparam int STATUS_DRAINED  = 16;
 
   localparam int ROWS       = 512;
   localparam int FIFO_BEATS = 16;
