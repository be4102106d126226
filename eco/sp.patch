--- a/rtl/iseo_hist_bank.sv
+++ b/rtl/iseo_hist_bank.sv
@@ -1,6 +1,6 @@
 // ====================================================================
 // iseo_hist_bank.sv
-// History bank, two-port 512 x 32 SRAM
+// History bank, single-port 512 x 32 SRAM
 // ====================================================================
 
 module iseo_hist_bank (
@@ -15,21 +15,34 @@
 );
 
   logic [31:0] bit_mask;
+  logic [8:0]  address;
+  logic        read_only;
 
   // Byte mask to bit mask
   assign bit_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};
 
-  // Port A writes, port B reads
+  // The bank schedule never reads and writes one bank at an edge. Read
+  // enable is held low on a write all the same, because with both enables
+  // high the macro drives the written word onto its output.
+  assign address   = write_enable ? write_address : read_address;
+  assign read_only = read_enable & ~write_enable;
+
+  // Unknown enables before the reset are left to the four-state checks
+  always_ff @(posedge clk) begin
+    assert (!(write_enable === 1'b1 && read_enable === 1'b1))
+      else $error("history bank: read and write at one edge, read %0d write %0d", read_address, write_address);
+  end
+
   /* verilator lint_off PINCONNECTEMPTY */
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
+  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (write_enable),
+    .A_MEN       (write_enable | read_enable),
     .A_WEN       (write_enable),
-    .A_REN       (1'b0),
-    .A_ADDR      (write_address),
+    .A_REN       (read_only),
+    .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (),
+    .A_DOUT      (read_data),
     .A_BM        (bit_mask),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
@@ -38,24 +51,7 @@
     .A_BIST_REN  (1'b0),
     .A_BIST_ADDR (9'd0),
     .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (read_enable),
-    .B_WEN       (1'b0),
-    .B_REN       (read_enable),
-    .B_ADDR      (read_address),
-    .B_DIN       (32'd0),
-    .B_DLY       (1'b1),
-    .B_DOUT      (read_data),
-    .B_BM        (32'd0),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
+    .A_BIST_BM   (32'd0)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -50,8 +50,9 @@
   // Register map
   // ------------------------------------------------------------------
 
-  // Bits 7:0 are feature bits: base function, residual add, results sent
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C07;
+  // Bits 7:0 are feature bits: base function, residual add, results sent.
+  // Bits 23:16 read E1 in the derivative with single-port history banks.
+  localparam logic [31:0] ID_VALUE = 32'h15E1_7C07;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
--- a/tb/iseo_tcn_tb.sv
+++ b/tb/iseo_tcn_tb.sv
@@ -3064,7 +3064,9 @@
     // ID and its feature bits
     rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
     rd_raw(ADDR_ID, data, resp);
-    if (data[31:8] !== 24'h15E07C || data[7:0] !== FEATURES)
+    if (data[31:8] !== 24'h15E17C)
+      fail($sformatf("ID %08h: bits 31:8 must read 15E17C, the single-port derivative", data));
+    if (data[7:0] !== FEATURES)
       fail($sformatf("ID %08h: feature bits base, residual, results sent must read %b, %b, %b", data,
                      FEATURES[0], FEATURES[1], FEATURES[2]));
 
--- a/tb/iseo_tcn_tb_pkg.sv
+++ b/tb/iseo_tcn_tb_pkg.sv
@@ -30,7 +30,8 @@
   localparam bit         HAS_RESIDUAL     = (FEATURES & FEATURE_RESIDUAL) != 0;
   localparam bit         HAS_RESULTS_SENT = (FEATURES & FEATURE_RESULTS_SENT) != 0;
 
-  localparam logic [31:0] ID_VALUE    = {24'h15E0_7C, FEATURES};
+  // Bits 23:16 name the history memory, E1 for single-port banks
+  localparam logic [31:0] ID_VALUE    = {24'h15E1_7C, FEATURES};
   localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
   localparam logic [31:0] DESC_A_MASK = 32'h9F7F_073F;
   localparam logic [31:0] DESC_B_MASK = 32'h01FF_01FF;
--- a/tests/bank_collision_bad.py
+++ b/tests/bank_collision_bad.py
@@ -0,0 +1,152 @@
+#!/usr/bin/env python3
+# ====================================================================
+# bank_collision_bad.py
+# Broken bank schedule copies of the derivative's RTL
+# ====================================================================
+
+# usage: bank_collision_bad.py SOURCES DESIGN_LIST FOLDER [wrapper|guard|monitor]
+#
+# Each case is written to FOLDER/NAME with its own design list, and printed
+# as NAME|MESSAGE|RUN. Most copies make one history bank read and write at
+# the same edge. The wrapper set keeps the history wrapper's assertion.
+# The guard set drops it and lists the model shell of the macro in place
+# of the kit's model, as the netlist runs do. The monitor set drops it and
+# runs under the collision monitor, with two more copies that add a read
+# or a write of no known source.
+#
+# Note that the wrapper holds the macro's read enable low on a write, so
+# a meeting never shows at the macro pins. With the wrapper as built, the
+# guard's own check stays silent and the lost read is caught by the
+# bench's result check. Only with the wrapper's read mask removed as well
+# does the guard's check fire.
+
+import json
+import re
+import shutil
+import sys
+from pathlib import Path
+
+GUARD_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
+
+# First read of a layer one edge early, onto the last write-back
+READ_EARLY = ("iseo_sequencer.sv", [
+    ("  localparam logic [3:0] GAP_ISSUE = 4'd10;\n", "  localparam logic [3:0] GAP_ISSUE = 4'd9;\n"),
+])
+
+# The write-back's own latency assertions would fire first on a write
+# that moves, so such copies drop them
+WRITEBACK_ASSERTIONS = [
+    (re.compile(r"^  assert property \(history_write_latency\)\n    else \$error\(.*\);\n", re.M), ""),
+    (re.compile(r"^  assert property \(history_write_source\)\n    else \$error\(.*\);\n", re.M), ""),
+]
+
+# Write-back one edge late, onto the next layer's first read
+WRITEBACK_LATE = ("iseo_writeback.sv", [
+    ("  logic        history_write;\n",
+     "  logic        history_write;\n  logic        valid_late;\n  logic [4:0]  channel_late;\n"
+     "  logic [7:0]  result_late;\n"),
+    ("  assign history_write = result_valid && !layer_last;\n",
+     "  always_ff @(posedge clk) begin\n    valid_late   <= result_valid;\n    channel_late <= result_channel;\n"
+     "    result_late  <= result;\n  end\n\n  assign history_write = valid_late && !layer_last;\n"),
+    ("      write_address = target_row_base + {6'd0, result_channel[4:2]};\n"
+     "      write_data    = {4{result}};\n"
+     "      write_mask    = 4'b0001 << result_channel[1:0];\n",
+     "      write_address = target_row_base + {6'd0, channel_late[4:2]};\n"
+     "      write_data    = {4{result_late}};\n"
+     "      write_mask    = 4'b0001 << channel_late[1:0];\n"),
+] + WRITEBACK_ASSERTIONS)
+
+# A write-back at each channel's last tap read as well, a write that none
+# of the three writers asked for
+WRITE_UNASKED = ("iseo_writeback.sv", [
+    ("                        || (history_write && (3'(bank) == target_bank));\n",
+     "                        || ((history_write || (last_read && !layer_last)) && (3'(bank) == target_bank));\n"),
+] + WRITEBACK_ASSERTIONS)
+
+# A read of the layer's banks at its setup, with no tap issue
+READ_AT_SETUP = ("iseo_tap_agu.sv", [
+    ("      hist_read_enable[bank] <= rst_core_n && issue && bank_mask[bank];\n",
+     "      hist_read_enable[bank] <= rst_core_n && (issue || setup) && bank_mask[bank];\n"),
+])
+
+# The wrapper without its read enable mask, so that the meeting reaches
+# the macro pins
+READ_UNMASKED = ("iseo_hist_bank.sv", [
+    ("  assign read_only = read_enable & ~write_enable;\n", "  assign read_only = read_enable;\n"),
+])
+
+WRAPPER_ASSERTION = ("iseo_hist_bank.sv", [
+    (re.compile(r"^  always_ff @\(posedge clk\) begin\n    assert \(.*\n      else \$error\(.*\n  end\n\n", re.M), ""),
+])
+
+ASSERTION_MESSAGE = "Assertion failed.*history bank: read and write at one edge"
+RESULT_MESSAGE = "result frame [0-9]* beat [0-9]*: expected"
+GUARD_MESSAGE = "history macro: read and write enables both high"
+MONITOR_MESSAGE = "bank collision: bank [0-7] read and written at edge"
+UNISSUED_MESSAGE = "bank collision: history read at edge [0-9]* with no tap issue"
+UNASKED_MESSAGE = "bank collision: history write at edge [0-9]* with no writer"
+
+# name, edit groups, expected failure, run
+CASES = {
+    "wrapper": [
+        ("read_early", [READ_EARLY], ASSERTION_MESSAGE, "workload"),
+        ("writeback_late", [WRITEBACK_LATE], ASSERTION_MESSAGE, "workload"),
+    ],
+    "guard": [
+        ("read_early", [READ_EARLY, WRAPPER_ASSERTION], RESULT_MESSAGE, "workload"),
+        ("read_early_unmasked", [READ_EARLY, WRAPPER_ASSERTION, READ_UNMASKED], GUARD_MESSAGE, "workload"),
+    ],
+    "monitor": [
+        ("read_early", [READ_EARLY, WRAPPER_ASSERTION], MONITOR_MESSAGE, "workload"),
+        ("writeback_late", [WRITEBACK_LATE, WRAPPER_ASSERTION], MONITOR_MESSAGE, "workload"),
+        ("read_at_setup", [READ_AT_SETUP, WRAPPER_ASSERTION], UNISSUED_MESSAGE, "workload"),
+        ("write_unasked", [WRITE_UNASKED, WRAPPER_ASSERTION], UNASKED_MESSAGE, "workload"),
+    ],
+}
+
+
+def main():
+    if len(sys.argv) not in (4, 5):
+        sys.exit("usage: bank_collision_bad.py SOURCES DESIGN_LIST FOLDER [wrapper|guard|monitor]")
+    sources, design_list, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
+    group = sys.argv[4] if len(sys.argv) == 5 else "wrapper"
+    if group not in CASES:
+        sys.exit(f"bank_collision_bad: no case group {group}")
+    design = json.loads(design_list.read_text())
+    rtl = str(sources / "rtl")
+    if not any(f.startswith(rtl) for f in design["files"]):
+        sys.exit(f"bank_collision_bad: {design_list} lists no file under {rtl}")
+
+    for name, edit_groups, message, run in CASES[group]:
+        case = folder / name
+        shutil.rmtree(case, ignore_errors=True)
+        shutil.copytree(sources / "rtl", case / "rtl")
+
+        # Every edit must match once, or the case would test something else
+        for file, edits in edit_groups:
+            target = case / "rtl" / file
+            text = target.read_text()
+            for old, new in edits:
+                if isinstance(old, str):
+                    count = text.count(old)
+                    text = text.replace(old, new)
+                else:
+                    text, count = old.subn(new, text)
+                if count != 1:
+                    sys.exit(f"bank_collision_bad: case {name} does not match {file}")
+            target.write_text(text)
+
+        broken = dict(design)
+        broken["files"] = [str(case / "rtl" / Path(f).name) if f.startswith(rtl) else f for f in design["files"]]
+        if group == "guard":
+            guard = sources / "tests" / "history_sram_guard.v"
+            if GUARD_MACRO not in broken["macros"] or not guard.is_file():
+                sys.exit(f"bank_collision_bad: no {GUARD_MACRO} model to replace")
+            broken["macros"] = [m for m in broken["macros"] if m != GUARD_MACRO]
+            broken["files"] = broken["files"] + [str(guard)]
+        (case / "design.json").write_text(json.dumps(broken, indent=2))
+        print(f"{name}|{message}|{run}")
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/bank_collision_monitor.sv
+++ b/tests/bank_collision_monitor.sv
@@ -0,0 +1,249 @@
+// ====================================================================
+// bank_collision_monitor.sv
+// Derivative bench with a history bank collision monitor
+// ====================================================================
+
+`timescale 1ns/1ps
+
+// The sign-off bench may not reach inside the design, so this top wraps
+// it and reads the history pin registers and the sequencer by name. It
+// runs on the derivative's RTL only.
+module iseo_collision_monitor_tb;
+
+  iseo_tcn_tb bench ();
+
+  // ==================================================================
+  // Design signals
+  // ==================================================================
+
+  localparam logic [2:0] STOPPED = 3'd0;
+
+  wire         clk            = bench.clk;
+  wire         core_n         = bench.dut.rst_core_n;
+  wire         engine_on      = bench.dut.engine_clock_on;
+  wire [7:0]   write_pins     = bench.dut.hist_write_enable;
+  wire [7:0]   read_pins      = bench.dut.hist_read_enable;
+  wire [31:0]  write_masks    = bench.dut.hist_write_mask;
+  wire [255:0] write_words    = bench.dut.hist_write_data;
+
+  wire [2:0]   state          = bench.dut.u_sequencer.state;
+  wire         ctrl_enable    = bench.dut.ctrl_enable;
+  wire         stop_pending   = bench.dut.u_sequencer.stop_pending;
+  wire         in_pass        = bench.dut.u_sequencer.in_pass;
+  wire         copying        = bench.dut.u_sequencer.copying;
+  wire         frame_complete = bench.dut.u_sequencer.frame_complete;
+  wire         issue          = bench.dut.u_sequencer.issue;
+  wire [3:0]   layer          = bench.dut.u_sequencer.layer;
+  wire         last_layer     = bench.dut.u_sequencer.last_layer;
+  wire         clear_write    = bench.dut.u_sequencer.clear_write;
+  wire         copy_write     = bench.dut.u_sequencer.copy_write;
+  wire         byte_write     = bench.dut.u_writeback.history_write;
+  wire         event_error    = bench.dut.event_error;
+
+  // ==================================================================
+  // Access kinds, events and cases
+  // ==================================================================
+
+  typedef enum int {W_NONE, W_CLEAR, W_COPY, W_BYTE} writer_t;
+
+  string writer_name[4] = '{"none", "history clear", "frame copy", "write-back"};
+
+  // Events that may fall between two accesses of a bank
+  typedef enum int {E_STOPPING, E_ERROR, E_GATE, E_RESET, EVENTS} event_t;
+
+  typedef enum int {
+    K_LAYER, K_COPY, K_DRAIN, K_STOPPING, K_ERROR, K_GATE,
+    K_RESET, K_STOPPING_OTHER, K_CLEAR_READ, K_READ_CLEAR, K_READ_BYTE, K_WRAP, K_READ_COPY, KINDS
+  } kind_t;
+
+  string kind_name[KINDS] = '{
+    "a layer change, write-back then first read",
+    "b frame copy then layer 0 first read",
+    "c last layer read then waiting frame copy",
+    "d ENABLE while stopping, read then clear",
+    "e CONFIG_ERROR in between",
+    "f engine gate closed in between",
+    "core reset in a pass",
+    "ENABLE while stopping, other accesses",
+    "history clear then first read",
+    "read then history clear",
+    "read then a later write-back",
+    "write-back then next frame layer 0",
+    "read then frame copy, other"};
+
+  int     case_count[KINDS];
+  longint case_least[KINDS];
+  longint write_total[8];
+  longint read_total[8];
+
+  function automatic void error(string msg);
+    bench.fail({"bank collision: ", msg});
+  endfunction
+
+  function automatic void record(kind_t kind, longint distance);
+    case_count[kind]++;
+    if (case_least[kind] < 0 || distance < case_least[kind]) case_least[kind] = distance;
+  endfunction
+
+  // Events between the two accesses of a transition
+  function automatic void record_events(logic [EVENTS-1:0] span, bit read_then_clear, longint distance);
+    if (span[E_STOPPING]) record(read_then_clear ? K_STOPPING : K_STOPPING_OTHER, distance);
+    if (span[E_ERROR]) record(K_ERROR, distance);
+    if (span[E_GATE]) record(K_GATE, distance);
+    if (span[E_RESET]) record(K_RESET, distance);
+  endfunction
+
+  // ==================================================================
+  // Monitor
+  // ==================================================================
+
+  // Sampled at the falling edge: the pin registers hold what the banks
+  // take at the next rising edge, and the engine clock has that edge only
+  // if the gate's enable is set now. The writer and reader of the pins
+  // are the sequencer's terms of the half cycle before their load.
+  longint            edge_count = 0;
+  writer_t           writer = W_NONE;
+  bit                reader = 1'b0;
+  logic [3:0]        reader_layer = '0;
+  bit                reader_last = 1'b0;
+  bit                copy_waited = 1'b0;
+  bit                writer_waited = 1'b0;
+  bit                waiting = 1'b0;
+  bit                pass_prev = 1'b0;
+
+  longint            last_write [8];
+  longint            last_read [8];
+  writer_t           last_writer [8];
+  bit                last_read_last [8];
+  logic [EVENTS-1:0] since_write [8];
+  logic [EVENTS-1:0] since_read [8];
+
+  initial begin
+    for (int k = 0; k < KINDS; k++) case_least[k] = -1;
+    for (int b = 0; b < 8; b++) begin
+      last_write[b]  = -1;
+      last_read[b]   = -1;
+      last_writer[b] = W_NONE;
+      since_write[b] = '0;
+      since_read[b]  = '0;
+    end
+  end
+
+  always @(posedge clk) edge_count <= edge_count + 1;
+
+  logic [EVENTS-1:0] events;
+  longint            at;
+  bit                write_now;
+  bit                read_now;
+  writer_t           writer_next;
+
+  always @(negedge clk) begin
+    at = edge_count + 1;
+
+    // Events of this cycle
+    events             = '0;
+    events[E_STOPPING] = core_n && ctrl_enable && stop_pending && state != STOPPED;
+    events[E_ERROR]    = core_n && event_error;
+    events[E_GATE]     = core_n && !engine_on;
+    events[E_RESET]    = !core_n && pass_prev;
+    pass_prev          = core_n ? in_pass : pass_prev && !events[E_RESET];
+    for (int b = 0; b < 8; b++) begin
+      since_write[b] |= events;
+      since_read[b]  |= events;
+    end
+
+    // A frame that waits for the pass ahead of its copy
+    if (core_n && frame_complete && in_pass && !copying) waiting = 1'b1;
+    if (!core_n) waiting = 1'b0;
+
+    // Pins against the terms that loaded them
+    if (engine_on) begin
+      if (write_pins != 8'd0) begin
+        case (writer)
+          W_CLEAR: if (write_pins != 8'hFF || write_masks != 32'hFFFF_FFFF || write_words != '0 || in_pass)
+                     error($sformatf("history clear at edge %0d writes banks %08b, pass %b", at, write_pins, in_pass));
+          W_COPY:  if (!$onehot(write_pins))
+                     error($sformatf("frame copy at edge %0d writes banks %08b", at, write_pins));
+          W_BYTE:  if (!$onehot(write_pins))
+                     error($sformatf("write-back at edge %0d writes banks %08b", at, write_pins));
+          default: error($sformatf("history write at edge %0d with no writer, banks %08b", at, write_pins));
+        endcase
+      end
+      if (read_pins != 8'd0 && !reader)
+        error($sformatf("history read at edge %0d with no tap issue, banks %08b", at, read_pins));
+    end
+
+    // Transitions between reads and writes of each bank
+    for (int b = 0; b < 8; b++) begin
+      write_now = engine_on && write_pins[b];
+      read_now  = engine_on && read_pins[b];
+
+      if (write_now && read_now)
+        error($sformatf("bank %0d read and written at edge %0d, %s", b, at, writer_name[writer]));
+
+      if (write_now) begin
+        write_total[b]++;
+        if (last_read[b] >= 0 && last_read[b] >= last_write[b]) begin
+          record_events(since_read[b], writer == W_CLEAR, at - last_read[b]);
+          case (writer)
+            W_CLEAR: record(K_READ_CLEAR, at - last_read[b]);
+            W_BYTE:  record(K_READ_BYTE, at - last_read[b]);
+            W_COPY:  record(last_read_last[b] && writer_waited ? K_DRAIN : K_READ_COPY, at - last_read[b]);
+            default: ;
+          endcase
+        end
+        last_write[b]  = at;
+        last_writer[b] = writer;
+        since_write[b] = '0;
+      end
+
+      if (read_now) begin
+        read_total[b]++;
+        if (last_write[b] >= 0 && last_write[b] >= last_read[b]) begin
+          record_events(since_write[b], 1'b0, at - last_write[b]);
+          case (last_writer[b])
+            W_CLEAR: record(K_CLEAR_READ, at - last_write[b]);
+            W_COPY:  record(K_COPY, at - last_write[b]);
+            W_BYTE:  record(reader_layer == 4'd0 ? K_WRAP : K_LAYER, at - last_write[b]);
+            default: ;
+          endcase
+        end
+        last_read[b]      = at;
+        last_read_last[b] = reader_last;
+        since_read[b]     = '0;
+      end
+
+      if (write_now && read_now) since_write[b] = '0;
+    end
+
+    // Terms that load the pins at the coming edge
+    writer_next = clear_write ? W_CLEAR : copy_write ? W_COPY : byte_write ? W_BYTE : W_NONE;
+    if (engine_on) begin
+      if (copy_write && writer != W_COPY) begin
+        copy_waited = waiting;
+        waiting     = 1'b0;
+      end
+      writer        = writer_next;
+      writer_waited = copy_waited;
+      reader        = issue;
+      reader_layer  = layer;
+      reader_last   = last_layer;
+    end else begin
+      writer = W_NONE;
+      reader = 1'b0;
+    end
+  end
+
+  // ==================================================================
+  // Summary
+  // ==================================================================
+
+  final begin
+    for (int b = 0; b < 8; b++)
+      $display("bank collision bank %0d: %0d writes, %0d reads", b, write_total[b], read_total[b]);
+    for (int k = 0; k < KINDS; k++)
+      if (case_count[k] == 0) $display("bank collision case %s: 0 times, least distance none", kind_name[k]);
+      else $display("bank collision case %s: %0d times, least distance %0d", kind_name[k], case_count[k], case_least[k]);
+  end
+
+endmodule
--- a/tests/bank_collision_summary.py
+++ b/tests/bank_collision_summary.py
@@ -0,0 +1,83 @@
+#!/usr/bin/env python3
+# ====================================================================
+# bank_collision_summary.py
+# History bank collision cases over the monitor's runs
+# ====================================================================
+
+# usage: bank_collision_summary.py FOLDER DESIGN_LIST [RUN ...]
+#
+# Totals the collision monitor's cases over every run of the design list,
+# or over the runs named.
+# Fails when a run has no log or no summary, when a lettered case or a
+# bank was never reached, or when any case has a least distance of 0.
+
+import json
+import re
+import sys
+from pathlib import Path
+
+CASE = re.compile(r"^bank collision case (.+): (\d+) times, least distance (\d+|none)\s*$")
+BANK = re.compile(r"^bank collision bank (\d): (\d+) writes, (\d+) reads\s*$")
+REQUIRED = re.compile(r"^[a-f] ")
+
+
+def log_name(run):
+    run = run.replace("+test=", "", 1)
+    return re.sub(r"[ +=]", "_", run) + ".log"
+
+
+def main():
+    if len(sys.argv) < 3:
+        sys.exit("usage: bank_collision_summary.py FOLDER DESIGN_LIST [RUN ...]")
+    folder = Path(sys.argv[1])
+    runs = json.loads(Path(sys.argv[2]).read_text())["bench"]["plusargs"]
+    if len(sys.argv) > 3:
+        runs = [run for run in runs if run.replace("+test=", "", 1) in sys.argv[3:]]
+    if not runs:
+        sys.exit(f"bank_collision_summary: {sys.argv[2]} lists no run")
+
+    cases, banks, failures = {}, {}, []
+    for run in runs:
+        log = folder / log_name(run)
+        if not log.is_file():
+            sys.exit(f"bank_collision_summary: no log {log}")
+        name = log.stem
+        found = 0
+        for line in log.read_text().splitlines():
+            if match := CASE.match(line):
+                least = None if match[3] == "none" else int(match[3])
+                cases.setdefault(match[1], {})[name] = (int(match[2]), least)
+                found += 1
+            elif match := BANK.match(line):
+                writes, reads = banks.get(int(match[1]), (0, 0))
+                banks[int(match[1])] = (writes + int(match[2]), reads + int(match[3]))
+        if not found:
+            sys.exit(f"bank_collision_summary: {log} has no collision summary")
+
+    print(f"Collision cases over {len(runs)} runs: times, least distance in clk edges, runs")
+    for case, by_run in cases.items():
+        times = sum(count for count, _ in by_run.values())
+        leasts = [least for _, least in by_run.values() if least is not None]
+        least = min(leasts) if leasts else None
+        seen = [run for run, (count, _) in by_run.items() if count]
+        shown = "none" if least is None else str(least)
+        print(f"  {case:<46} {times:7d} {shown:>5}  {' '.join(seen) if seen else 'never'}")
+        if REQUIRED.match(case) and times == 0:
+            failures.append(f"case {case} never reached")
+        if least == 0:
+            failures.append(f"case {case} has a read and a write of one bank at one edge")
+
+    print("Bank accesses over all runs")
+    for bank in range(8):
+        writes, reads = banks.get(bank, (0, 0))
+        print(f"  bank {bank}  {writes:9d} writes {reads:9d} reads")
+        if writes == 0 or reads == 0:
+            failures.append(f"bank {bank} not both written and read")
+
+    for failure in failures:
+        print(f"bank_collision_summary: {failure}")
+    sys.exit(1 if failures else 0)
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/history_sram_guard.v
+++ b/tests/history_sram_guard.v
@@ -0,0 +1,61 @@
+// ====================================================================
+// history_sram_guard.v
+// History macro model with the bank collision check
+// ====================================================================
+
+// The kit's single-port core behind the macro's own pins. Synthesis
+// removes the history wrapper's assertion, so the netlist runs check the
+// macro pins here: read and write enables both high at an edge, which
+// would write through to the output, fail the run. The wrapper holds read
+// enable low on a write, so a read and a write that meet at its inputs
+// reach these pins as the write alone, and the bench's result checks see
+// the lost read. The BIST pins are tied off in the design.
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [8:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [8:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM
+);
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (32),
+    .P_ADDR_WIDTH (9)
+  ) u_core (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (A_ADDR),
+    .A_DLY       (A_DLY),
+    .A_DIN       (A_DIN),
+    .A_DOUT      (A_DOUT),
+    .A_BM        (A_BM),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM)
+  );
+
+  always @(posedge A_CLK) begin
+    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1)
+      $error("history macro: read and write enables both high, address %0d", A_ADDR);
+  end
+
+endmodule
--- a/tests/results_sent_bad.py
+++ b/tests/results_sent_bad.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 # ====================================================================
 # results_sent_bad.py
-# Broken RESULTS_SENT copies of the final or metal RTL
+# Broken RESULTS_SENT and ID copies of the single-port derivative's RTL
 # ====================================================================
 
 # usage: results_sent_bad.py SOURCES DESIGN_LIST FOLDER
@@ -19,7 +19,7 @@
 EVENT = "res_valid && res_ready && !push && fifo_empty"
 
 # The ID with feature bit 2 cleared, for the revision whose RTL is read
-ID_PATTERN = re.compile(r"32'h15E0_7C([0-9A-Fa-f]{2})")
+ID_PATTERN = re.compile(r"32'h15E1_7C([0-9A-Fa-f]{2})")
 
 
 def id_without_results_sent(text):
@@ -29,7 +29,7 @@
     value = int(found[0], 16)
     if not value & 0x04:
         return None
-    return (f"32'h15E0_7C{found[0]}", f"32'h15E0_7C{value & ~0x04:02X}")
+    return (f"32'h15E1_7C{found[0]}", f"32'h15E1_7C{value & ~0x04:02X}")
 
 
 # name, file, (text, replacement, times found) edits, expected failure
@@ -65,6 +65,9 @@
      [("{irq_enable_sent_next, irq_enable_next}", "{1'b1, irq_enable_next}")],
      "irq is 1 with no enabled event"),
     ("id_wrong", "iseo_regs.sv", id_without_results_sent, "feature bits"),
+    ("id_final", "iseo_regs.sv",
+     [("32'h15E1_7C07", "32'h15E0_7C07")],
+     "bits 31:8 must read 15E17C"),
 ]
 
 
