diff --git a/model/ppc_model.py b/model/ppc_model.py
index 17211fa..3998119 100644
--- a/model/ppc_model.py
+++ b/model/ppc_model.py
@@ -117,15 +117,15 @@ def base_call(x, missing):
             best = channel
     brightest = x[best]
     second = max(x[channel] for channel in range(4) if channel != best)
+    intensity = 0 if brightest <= 0 else min(255, brightest >> 4)
     if missing:
         quality = 0
-    elif brightest <= 0:
+    elif intensity == 0:
         quality = 0
     elif second <= 0:
         quality = 63
     else:
         quality = min(63, (16 * (brightest - second)) // second)
-    intensity = 0 if brightest <= 0 else min(255, brightest >> 4)
     return best, quality, intensity
 
 
diff --git a/tb/nazca_ppc_tb.sv b/tb/nazca_ppc_tb.sv
index ea98a00..3dedd6e 100644
--- a/tb/nazca_ppc_tb.sv
+++ b/tb/nazca_ppc_tb.sv
@@ -16,6 +16,7 @@ module nazca_ppc_tb;
   localparam real REG_PHASE_NS = 5.3;      // keeps reg_clk edges off the core_clk grid
   localparam real CORE_PHASE_NS = 2.0;
   localparam real RESET_MIN_NS = 100.0;
+  localparam string CASE_DIR = "build/eco/src/tests/cases/";  // the patched copy's cases, from the project root
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_CLUSTER = 8'h01;
@@ -1107,7 +1108,7 @@ module nazca_ppc_tb;
     reg_rst_n = 1'b0;
 
     if (case_name != "") begin
-      folder = {"tests/cases/", case_name, "/"};
+      folder = {CASE_DIR, case_name, "/"};
 
       // an entry no file line can hold shows a file that was not read
       script_mem[0] = {8'hFF, 136'h0};
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b645bf5..b63e688 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,9 +29,10 @@ All cases but the W smoke cases run with the default W of 4.
 ============= ======== ==================================================================
 case          clusters what it covers
 ============= ======== ==================================================================
-smoke         1,056    bring-up: loaded records with random history, missing flags and
+smoke         1,200    bring-up: loaded records with random history, missing flags and
                        stray reserved bits, a coefficient set applied before streaming,
-                       one batch drained
+                       one batch drained; then, after a core reset, the low intensity
+                       calls described below
 workload      12,288   four batches a cycle at full rate over three chemistry cycles and
                        a closing pass (two cycle boundaries in the stream), records from
                        a phasing simulation with crosstalk and noise, estimator enabled
@@ -56,19 +57,40 @@ reset_core    2,700    core reset in mid-stream, register reads right after it,
                        segment with its own DRAM image
 reset_reg     2,101    register-port reset in mid-stream while streaming goes on, core
                        registers kept, CYCLE_BATCHES changed inside a cycle
-w5_smoke      1,056    the smoke case for an RTL built with W = 5
-w6_smoke      1,056    the smoke case for an RTL built with W = 6
+w5_smoke      1,200    the smoke case for an RTL built with W = 5
+w6_smoke      1,200    the smoke case for an RTL built with W = 6
 ============= ======== ==================================================================
 
 The model is untimed. Each script therefore leaves the block time for its
 background work: a WAIT of 64 cycles after an apply, so the broadcast ends
 before the next cluster, 1,000 cycles after the first cluster of a
 chemistry cycle before the estimator result of the previous cycle is read,
-and 4,000 cycles after a gap before SKIP_COUNT is read. No case uses QUIESCE,
-because the testbench waits there for every expectation of the segment.
-STATUS reads mask ``solve_busy`` and ``closing``.
+and 4,000 cycles after a gap before SKIP_COUNT is read. Only the smoke case
+uses QUIESCE, before its core reset, so that the reset drops none of the first
+segment's calls and drained records. STATUS reads mask ``solve_busy`` and
+``closing``.
 
 A saturated chemistry cycle of 64 batches would need 65,536 CLUSTER lines,
 beyond the 40,000 lines that the testbench reads, and about 70,000 core
 cycles. It is covered in the model's self-test instead, where 2^16 samples at
 full scale reach 2^38 in the x_lead^2 sum without setting the overflow flag.
+
+Low intensity calls
+-------------------
+
+A call whose brightest corrected channel ``x1`` is below 16 has intensity 0
+and must have quality 0. The second segment of the smoke case holds 144
+directed calls, made with the identity matrix, no lead and a row of 64 on the
+three newest calls:
+
+* ``x1`` from 1 to 15 with ``x2`` of 0, with a negative ``x2`` (the three other
+  channels lowered by the lag correction) and with every ``x2`` from 1 to
+  ``x1 - 1``;
+* ``x1`` of 16, the first value with intensity 1, with ``x2`` of 0, -3, 1, 2, 4,
+  8 and 15;
+* two missing records, one with ``x1`` of 9 and ``x2`` of 0 and one with
+  ``x1`` of 200 and ``x2`` of 100.
+
+The brightest channel varies from call to call. The generator recomputes each
+cluster's ``x`` from the model's coefficients and stops if a pair is missed or
+a call below 16 has a quality other than 0.
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 4d6ed5e..3464040 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -8,8 +8,8 @@ ROOT = os.path.dirname(os.path.dirname(HERE))
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
 from ppc_model import (  # noqa: E402
-    BATCH, OP_CLUSTER, OP_CORE_RESET, OP_CSR_CHECK, OP_CSR_WRITE, OP_END, OP_REG_RESET,
-    OP_SEGMENT, OP_WAIT, OP_WAIT_STATUS, COMMAND_APPLY, COMMAND_CLEAR_STATUS, COMMAND_CLOSE,
+    BATCH, IDENTITY, OP_CLUSTER, OP_CORE_RESET, OP_CSR_CHECK, OP_CSR_WRITE, OP_END, OP_QUIESCE,
+    OP_REG_RESET, OP_SEGMENT, OP_WAIT, OP_WAIT_STATUS, COMMAND_APPLY, COMMAND_CLEAR_STATUS, COMMAND_CLOSE,
     COMMAND_FLUSH, REG_CONTROL, REG_COMMAND, REG_CYCLE_BATCHES, REG_CYCLE_COUNT, REG_DET_THRESHOLD,
     REG_DROP_COUNT, REG_EST_RESULT, REG_ID, REG_LEAD, REG_RATE_MAX, REG_ROW, REG_SKIP_COUNT,
     REG_STATUS, REG_XTALK, STATUS_CLOSING, STATUS_DRAINED, STATUS_SOLVE_BUSY, Accumulators, ModelError,
@@ -72,6 +72,9 @@ class Case:
     def wait(self, cycles):
         self.op(OP_WAIT, cycles)
 
+    def quiesce(self, cycles):
+        self.op(OP_QUIESCE, cycles)
+
     def core_reset(self, nanoseconds=RESET_NS):
         self.model.reset_core()
         self.op(OP_CORE_RESET, nanoseconds)
@@ -271,9 +274,85 @@ def smoke(width=4, name="smoke"):
         case.cluster(index, one_hot(generator, generator.randrange(4), generator.randrange(500, 4000)))
     case.csr_check(REG_STATUS, STATUS_MASK)
     case.csr_check(REG_CYCLE_COUNT)
+
+    # Every expectation of the first segment is met before the core reset, which would
+    # otherwise drop the drained batch.
+    case.quiesce(DRAIN_TIMEOUT)
+    case.core_reset()
+    low_intensity_calls(case)
     return case
 
 
+# LOW INTENSITY CALLS
+# Pairs (x1, x2) after the correction, and pairs whose record is missing. A call with
+# x1 below 16 has intensity 0 and must have quality 0.
+def low_intensity_pairs():
+    pairs = []
+    for brightest in range(1, 16):
+        pairs.append((brightest, 0))
+        pairs.append((brightest, -1 - brightest % 7))
+        pairs.extend((brightest, second) for second in range(1, brightest))
+    pairs.extend((16, second) for second in (0, -3, 1, 2, 4, 8, 15))
+    return pairs
+
+
+LOW_MISSING_PAIRS = ((9, 0), (200, 100))
+LOW_ROW = (64, 64, 64, 0, 0, 0)
+
+
+def low_intensity_record(generator, brightest, second, missing, width):
+    # Identity matrix and no lead, so x is raw_prev less the lag correction. A negative
+    # second brightest comes from the newest three calls, each of which takes its own
+    # intensity off its channel at a row coefficient of 64.
+    base = generator.randrange(4)
+    others = [channel for channel in range(4) if channel != base]
+    generator.shuffle(others)
+    raw = [0, 0, 0, 0]
+    raw[base] = brightest
+    calls = [(base, 0)] * width
+    if second > 0:
+        raw[others[0]] = second
+        for channel in others[1:]:
+            raw[channel] = generator.randrange(second + 1)
+    elif second < 0:
+        calls = [(channel, -second + position) for position, channel in enumerate(others)]
+        calls += [(base, 0)] * (width - 3)
+    return base, pack_record(raw, calls, missing, 1, width)
+
+
+def low_intensity_calls(case):
+    width = case.width
+    generator = random.Random(17)
+    pairs = [(pair, 0) for pair in low_intensity_pairs()] + [(pair, 1) for pair in LOW_MISSING_PAIRS]
+    bases = []
+    image = [0] * (2 * BATCH)
+    for index, ((brightest, second), missing) in enumerate(pairs):
+        base, image[index] = low_intensity_record(generator, brightest, second, missing, width)
+        bases.append(base)
+    case.segment(image)
+    case.write_coefficients(row=LOW_ROW, lead=0)
+
+    intensities = [one_hot(generator, generator.randrange(4), generator.randrange(500, 4000)) for _ in pairs]
+    for index, raw in enumerate(intensities):
+        case.cluster(index, raw)
+
+    # the pairs as the model saw them after the correction
+    coefficients = case.model.working
+    if coefficients != (IDENTITY, LOW_ROW[:width], 0):
+        raise ModelError("%s: low intensity calls need the identity matrix, the row and no lead" % case.name)
+    calls = case.model.segment.calls
+    for index, ((brightest, second), missing) in enumerate(pairs):
+        result = process_slot(image[index], index, intensities[index], False, coefficients, width)
+        x = result.x
+        base = max(range(4), key=lambda channel: (x[channel], -channel))
+        seen = (x[base], max(x[channel] for channel in range(4) if channel != base))
+        if base != bases[index] or seen != (brightest, second):
+            raise ModelError("%s: cluster %d has (x1, x2) = %s, not %s" % (case.name, index, seen, (brightest, second)))
+        quality = (calls[index] >> 8) & 0x3F
+        if (brightest < 16 or missing) and quality:
+            raise ModelError("%s: cluster %d with x1 = %d is called with quality %d" % (case.name, index, brightest, quality))
+
+
 def workload(width=4):
     case = Case("workload", width)
     batches = 4
diff --git a/tests/test_model.py b/tests/test_model.py
index bedff03..36818a1 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -123,6 +123,19 @@ def call_caps():
     return model.base_call([5000, 100, 0, 0], 0)
 
 
+# Below 16 the intensity is 0, and so is the quality
+def call_dim_second_dark():
+    return model.base_call([-2, 15, 0, -7], 0)
+
+
+def call_dim_ratio():
+    return model.base_call([7, 0, 15, 3], 0)
+
+
+def call_dim_edge():
+    return model.base_call([16, 3, 0, 8], 0)
+
+
 def record_pack():
     return model.pack_record([1, 2, 3, 4], [(3, 255)] + [(0, 0)] * 4, 1, 1, 5)
 
@@ -266,6 +279,9 @@ CHECKS = [
     ("all channels dark", call_all_dark, (0, 0, 0)),
     ("missing gives quality 0", call_missing, (0, 0, 187)),
     ("quality and intensity caps", call_caps, (0, 63, 255)),
+    ("dim call, second channel dark", call_dim_second_dark, (1, 0, 0)),
+    ("dim call, quality ratio", call_dim_ratio, (2, 0, 0)),
+    ("intensity 1, quality ratio", call_dim_edge, (0, 16, 1)),
     ("record packing", record_pack, 0xC000000000000000_03FF004003002001),
     ("reserved bits cleared", reserved_cleared, 1 << 29),
     ("signed index difference", signed_difference, (-32768, 32767, 4)),
