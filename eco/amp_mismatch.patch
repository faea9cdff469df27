diff --git a/model/gen_cases.py b/model/gen_cases.py
index afddd0f..033aa1f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,9 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 import grs_model  # noqa: E402
 import scenario  # noqa: E402
 from grs_model.config import from_words  # noqa: E402
+from grs_model.decoder import amp_mismatch  # noqa: E402
+from grs_model.detect import envelope  # noqa: E402
+from grs_model.fixed import rne_shift, saturate_unsigned  # noqa: E402
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 DEFAULT_CONFIG = [0x0100000, 0xE666, 0x8000, 0x040, 0x1]
@@ -63,6 +66,34 @@ class Case:
         """One pulse with no fractional onset and a carrier phase in degrees."""
         self.scene.add_pulse(start, amplitude, scenario.steering(sine), math.radians(degrees), width=width)
 
+    def level_for_amp(self, start, target, sine, degrees):
+        """Signal level at which a pulse starting at `start` gets the amp field `target`, with the
+        noise and the other pulses of the scene; the middle of the range of such levels."""
+        vector = scenario.steering(sine)
+        carrier = cmath.exp(1j * math.radians(degrees))
+        row = self.scene.field[start + 2]
+
+        def amp(level):
+            sample = self.scene.sample(start + 2, [value + level * carrier * weight
+                                                   for value, weight in zip(row, vector)])
+            return saturate_unsigned(rne_shift(envelope(sample), 17), 11)
+
+        # coarse steps up to the first level that reaches the target, then fine steps across it
+        estimate = math.sqrt(max(target, 0.25) * (1 << 17) / scenario.CHANNELS)
+        coarse = estimate / 500
+        level = 0.8 * estimate
+        while amp(level) < target and level < 1.25 * estimate:
+            level += coarse
+        hits = []
+        for k in range(-100, 2000):
+            fine = level + k * coarse / 100
+            if amp(fine) == target:
+                hits.append(fine)
+            elif hits:
+                break
+        assert hits, f"{self.name}: no level gives amp {target} at sample {start}"
+        return hits[len(hits) // 2]
+
     def train(self, start, count, sines, amplitude, replace=None):
         """Pulses at the blanking limit, one leading edge every six samples; each pulse's carrier
         is set against the previous one so that the envelope at least doubles at every edge.
@@ -352,6 +383,75 @@ def case_all_slots():
     return case
 
 
+PHANTOM_BEARINGS = (0.625, -0.75)
+PAIR_DIRECTIONS = (0.0, -0.375, 0.375)
+# amp fields of F1 and F2 of each framing pair, three pairs a round on the directions above; the
+# first direction holds the full-scale pulses, whose amp of 1024 only saturation reaches
+PAIR_ROUNDS = (
+    ((1024, 512), (82, 41), (41, 83)),
+    ((511, 1024), (83, 41), (41, 82)),
+    ((512, 1024), (120, 60), (60, 121)),
+    ((1024, 511), (121, 60), (60, 120)),
+    ((0, 0), (0, 1), (1, 0)),
+    ((1023, 511), (2, 4), (5, 2)),
+)
+PAIR_SPACING = 10
+ROUND_SPACING = 520
+
+
+def case_amp_check():
+    case = Case("amp_check", 4560, 25, config=[0x0004000, 0xE666, 0x8000, 0x040, 0x1])
+    # Phantom brackets: a lone F1 and two code pulses of one aircraft, and a reply of a second
+    # aircraft on nearly the same bearing that starts 406 samples later, about 3:1 apart in amp.
+    # The second reply loses its own bracket to the record of the phantom.
+    start = LEAD
+    phantoms = []
+    for offset, bearing, first, second in ((0, PHANTOM_BEARINGS[0], 1000, 577),
+                                           (14, PHANTOM_BEARINGS[1], 577, 1000)):
+        f1 = start + offset
+        phase = case.rng.uniform(0, 360)
+        for position in (0, 1, 3):
+            case.pulse(f1 + scenario.CODE_SPACING * position, first, bearing, phase)
+        case.reply(f1 + scenario.F2_OFFSET, "2000", second, bearing + 0.01, delay=0.0, check=False)
+        phantoms.append((f1, f1 + scenario.F2_OFFSET, None, None))
+
+    # framing pairs whose amp fields lie exactly at 2:1 or one step beyond it
+    start += 2 * scenario.F2_OFFSET + 50
+    pairs = []
+    for pair_round in PAIR_ROUNDS:
+        for index, (a1, a2) in enumerate(pair_round):
+            f1 = start + PAIR_SPACING * index
+            sine = PAIR_DIRECTIONS[index]
+            for ts, target in ((f1, a1), (f1 + scenario.F2_OFFSET, a2)):
+                if target >= 1023:
+                    # every component at -2048 for 1024, at +2047 for 1023
+                    case.pulse(ts, 4000, sine, 225 if target == 1024 else 45)
+                else:
+                    degrees = case.rng.uniform(0, 360)
+                    case.pulse(ts, case.level_for_amp(ts, target, sine, degrees), sine, degrees)
+            pairs.append((f1, f1 + scenario.F2_OFFSET, a1, a2))
+        start += ROUND_SPACING
+
+    def flags_follow_the_amp_fields(result):
+        amps = {entry.ts: entry.amp for entry in result.entries}
+        words = {word & 0xFFFFFF: word for word in result.replies}
+        for f1, f2, a1, a2 in phantoms + pairs:
+            assert f1 in words, f"amp_check: no reply with F1 at {f1}"
+            assert a1 is None or (amps[f1], amps[f2]) == (a1, a2), \
+                f"amp_check: F1 {f1} amp {amps[f1]}, F2 amp {amps[f2]}, intended {a1} and {a2}"
+            assert words[f1] >> 46 & 0x7FF == amps[f1]
+            assert words[f1] >> 57 == amp_mismatch(amps[f1], amps[f2]), f"amp_check: flag of F1 {f1}"
+        for f1, f2, _, _ in phantoms:
+            assert 2.5 < max(amps[f1], amps[f2]) / min(amps[f1], amps[f2]) < 3.5
+        assert len(result.replies) == len(phantoms + pairs)
+
+    case.checks.append(flags_follow_the_amp_fields)
+    case.summary = ("phantom brackets of two aircraft on one bearing at about 3:1, both orders; framing pairs "
+                    "at exactly 2:1 and one step over in both orders, at 41, 60, 511 to 1024, zero and 1 to 5; "
+                    "DET_THRESHOLD 0x4000")
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "codes": case_codes,
@@ -366,6 +466,7 @@ CASES = {
     "ranking": case_ranking,
     "ring_gap": case_ring_gap,
     "all_slots": case_all_slots,
+    "amp_check": case_amp_check,
 }
 
 
@@ -400,7 +501,8 @@ def measurement_window(result):
 
 def decoded(word):
     return (word & 0xFFFFFF, format((word >> 24) & 0xFFF, "04o"), (word >> 36) & 1, (word >> 37) & 1,
-            (word >> 38) & 31, (word >> 43) & 1, (word >> 44) & 1, (word >> 45) & 1)
+            (word >> 38) & 31, (word >> 43) & 1, (word >> 44) & 1, (word >> 45) & 1, (word >> 46) & 0x7FF,
+            (word >> 57) & 1)
 
 
 def compare_intended(case, result):
diff --git a/model/grs_model/decoder.py b/model/grs_model/decoder.py
index 637496c..e16c9ea 100644
--- a/model/grs_model/decoder.py
+++ b/model/grs_model/decoder.py
@@ -14,6 +14,10 @@ CODE_ORDER = ("A4", "A2", "A1", "B4", "B2", "B1", "C4", "C2", "C1", "D4", "D2",
 CODE_BIT = {name: 35 - index for index, name in enumerate(CODE_ORDER)}
 
 
+def amp_mismatch(a1, a2):
+    return int(a1 > 2 * a2 or a2 > 2 * a1)
+
+
 class Bracket:
     __slots__ = ("cluster", "t1", "f1", "f2", "positions", "frame_ovl", "code_ovl",
                  "incomplete", "spi", "settled")
@@ -21,7 +25,7 @@ class Bracket:
     def word(self):
         value = self.t1 | self.spi << 36 | self.cluster << 38
         value |= self.frame_ovl << 43 | self.code_ovl << 44 | self.incomplete << 45
-        value |= self.f1.amp << 46
+        value |= self.f1.amp << 46 | amp_mismatch(self.f1.amp, self.f2.amp) << 57
         for index, name in enumerate(POSITIONS):
             if self.positions[index]:
                 value |= 1 << (37 if name == "X" else CODE_BIT[name])
diff --git a/model/scenario.py b/model/scenario.py
index cf05b4f..235be16 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -44,6 +44,7 @@ class Scene:
         self.length = length
         self.rng = random.Random(seed)
         self.noise = noise
+        self.drawn = None
         self.field = [[0j] * CHANNELS for _ in range(length)]
         self.pulses = []
 
@@ -73,18 +74,27 @@ class Scene:
                 row[channel] += sign * carrier * vector[channel]
         self.pulses.append((start, "alternating"))
 
+    def noise_rows(self):
+        """Receiver noise of every sample, drawn once in sample and channel order."""
+        if self.drawn is None:
+            gauss = self.rng.gauss
+            sigma = self.noise
+            self.drawn = [[(gauss(0.0, sigma), gauss(0.0, sigma)) for _ in range(CHANNELS)]
+                          for _ in range(self.length)]
+        return self.drawn
+
+    def sample(self, index, row=None):
+        row = self.field[index] if row is None else row
+        return [quantize(value, noise) for value, noise in zip(row, self.noise_rows()[index])]
+
     def samples(self):
-        gauss = self.rng.gauss
-        sigma = self.noise
-        quantized = []
-        for row in self.field:
-            sample = []
-            for value in row:
-                i = round(value.real + gauss(0.0, sigma))
-                q = round(value.imag + gauss(0.0, sigma))
-                sample.append((max(-2048, min(FULL_SCALE, i)), max(-2048, min(FULL_SCALE, q))))
-            quantized.append(sample)
-        return quantized
+        return [self.sample(index) for index in range(self.length)]
+
+
+def quantize(value, noise):
+    i = round(value.real + noise[0])
+    q = round(value.imag + noise[1])
+    return max(-2048, min(FULL_SCALE, i)), max(-2048, min(FULL_SCALE, q))
 
 
 def pack_beat(valid, first, data):
diff --git a/model/tests/stimulus.py b/model/tests/stimulus.py
index 3dc9dc3..e1f2277 100644
--- a/model/tests/stimulus.py
+++ b/model/tests/stimulus.py
@@ -21,4 +21,6 @@ def fields(word):
         "code_ovl": word >> 44 & 1,
         "incomplete": word >> 45 & 1,
         "f1_amp": word >> 46 & 0x7FF,
+        "amp_mismatch": word >> 57 & 1,
+        "zero": word >> 58,
     }
diff --git a/model/tests/test_decoder.py b/model/tests/test_decoder.py
index 87865b6..7ce83a5 100644
--- a/model/tests/test_decoder.py
+++ b/model/tests/test_decoder.py
@@ -1,8 +1,11 @@
+import math
+
 import pytest
 
 import grs_model
 import scenario
 from grs_model.core import Core
+from grs_model.decoder import Bracket, amp_mismatch
 from stimulus import fields, replies
 
 A = scenario.steering(0.2)
@@ -16,7 +19,7 @@ def test_code_and_flags():
     assert reply["f1_ts"] == 100 and reply["code"] == "7531" and reply["spi"] == 1 and reply["x"] == 1
     assert reply["cluster"] == 0 and reply["incomplete"] == 0 and reply["frame_ovl"] == 0
     assert reply["f1_amp"] == round(16 * 700 ** 2 / 2 ** 17)
-    assert result.replies[0] >> 57 == 0
+    assert reply["amp_mismatch"] == 0 and reply["zero"] == 0
 
 
 @pytest.mark.parametrize("spi", [True, False])
@@ -99,3 +102,85 @@ def test_small_ring_drops_and_flags_gap():
     assert result.peak == 6
     assert any(entry.gap for entry in result.entries)
     assert all(fields(word)["incomplete"] for word in result.replies)
+
+
+@pytest.mark.parametrize("smaller, larger, flag", [
+    (0, 0, 0), (0, 1, 1), (1, 1, 0), (1, 2, 0), (1, 3, 1), (2, 4, 0), (2, 5, 1), (3, 9, 1),
+    (100, 300, 1), (511, 1022, 0), (511, 1023, 1), (512, 1024, 0), (1023, 1024, 0), (1023, 2047, 1),
+    (1023, 2046, 0), (1024, 2047, 0), (2047, 2047, 0), (0, 2047, 1),
+])
+def test_amp_mismatch_rule(smaller, larger, flag):
+    # the rule is symmetric, so every pair is checked in both orders
+    assert amp_mismatch(smaller, larger) == flag
+    assert amp_mismatch(larger, smaller) == flag
+
+
+class Entry:
+    def __init__(self, amp):
+        self.amp = amp
+
+
+@pytest.mark.parametrize("a1, a2", [(2047, 1023), (2047, 1024), (1023, 2047), (0, 2047), (2047, 0), (0, 0)])
+def test_amp_mismatch_bit_of_the_reply_word(a1, a2):
+    bracket = Bracket()
+    bracket.cluster = 31
+    bracket.t1 = 0xFFFFFF
+    bracket.f1 = Entry(a1)
+    bracket.f2 = Entry(a2)
+    bracket.positions = [True] * 13
+    bracket.frame_ovl = bracket.code_ovl = bracket.incomplete = bracket.spi = 1
+    word_value = bracket.word()
+    word = fields(word_value)
+    assert word["amp_mismatch"] == amp_mismatch(a1, a2)
+    assert word["zero"] == 0
+    assert word["f1_amp"] == a1 and word["f1_ts"] == 0xFFFFFF and word["cluster"] == 31
+    assert word["code"] == "7777" and word["x"] == 1 and word["spi"] == 1
+
+    # only bit 57 depends on the amplitude of F2
+    bracket.f2 = Entry(a1)
+    assert bracket.word() ^ word_value == amp_mismatch(a1, a2) << 57
+
+
+def amps(result):
+    return {entry.ts: entry.amp for entry in result.entries}
+
+
+@pytest.mark.parametrize("first, second", [(1000, 577), (577, 1000)])
+def test_phantom_bracket_of_two_aircraft(first, second):
+    # F1 of one aircraft and a pulse of another on the same bearing 406 samples later
+    def build(scene):
+        scene.add_pulse(100, first, A, 0.5)
+        scene.add_pulse(158, first, A, 0.5)
+        scene.add_pulse(506, second, A, 2.0)
+
+    result, _ = replies(build, 1200)
+    assert len(result.replies) == 1
+    reply = fields(result.replies[0])
+    a1, a2 = amps(result)[100], amps(result)[506]
+    assert 2.8 < max(a1, a2) / min(a1, a2) < 3.2
+    assert reply["f1_ts"] == 100 and reply["code"] == "1000" and reply["f1_amp"] == a1
+    assert reply["amp_mismatch"] == 1 and reply["zero"] == 0
+
+
+@pytest.mark.parametrize("first, second, flag", [(45, 45, 0), (45, 100, 1), (100, 45, 1)])
+def test_zero_amplitude_at_a_low_threshold(first, second, flag):
+    def build(scene):
+        scene.add_pulse(100, first, A, 0.5)
+        scene.add_pulse(506, second, A, 2.0)
+
+    result, _ = replies(build, 1200, registers=grs_model.RESET._replace(det_threshold=0x100))
+    a1, a2 = amps(result)[100], amps(result)[506]
+    assert min(a1, a2) == 0 and (max(a1, a2) > 0) == bool(flag)
+    assert [fields(word)["amp_mismatch"] for word in result.replies] == [flag]
+
+
+def test_largest_amplitude_of_a_detected_pulse():
+    # every channel at -2048 gives E = 2^27, so no detected pulse has an amp above 1024;
+    # F2 at +2047 on I alone lands exactly at half of it
+    def build(scene):
+        scene.add_pulse(100, 4000, [1] * scenario.CHANNELS, 1.25 * math.pi)
+        scene.add_pulse(506, 2048, [1] * scenario.CHANNELS, 0.0)
+
+    result, _ = replies(build, 1200)
+    assert amps(result)[100] == 1024 and amps(result)[506] == 512
+    assert fields(result.replies[0])["amp_mismatch"] == 0
diff --git a/rtl/bracket_decoder.sv b/rtl/bracket_decoder.sv
index 6b4d377..ffaa01f 100644
--- a/rtl/bracket_decoder.sv
+++ b/rtl/bracket_decoder.sv
@@ -60,6 +60,7 @@ module bracket_decoder #(
   logic          pulse_overlap_q;
   logic          pulse_gap_q;
   logic [4:0]    pulse_cluster_q [2];
+  logic [10:0]   pulse_amplitude_q;
 
   // framing search
   ts_t           window_low_q;
@@ -99,6 +100,7 @@ module bracket_decoder #(
   logic          build_code_overlap_q;
   logic [13:1]   build_position_q;
   logic          build_incomplete_q;
+  logic          build_mismatch_q;
   logic [8:0]    scan_pointer_q;
   logic [7:0]    scan_outstanding_q;
   logic          scan_data_valid_q;
@@ -124,6 +126,7 @@ module bracket_decoder #(
   logic [12:0]   slot_position_q [4];
   logic          slot_spi_q [4];
   logic          slot_incomplete_q [4];
+  logic          slot_mismatch_q [4];
   logic [1:0]    slot_head_q;
   logic [1:0]    slot_tail_q;
   logic [2:0]    slot_count_q;
@@ -165,6 +168,7 @@ module bracket_decoder #(
   logic          sweep_expired;
   logic          record_update;
   logic [CLUSTER_BITS-1:0] record_index;
+  logic          amplitude_mismatch;
 
   // attribute word fields
   assign data_ts = read_data[TS_WIDTH-1:0];
@@ -356,6 +360,7 @@ module bracket_decoder #(
       pulse_gap_q <= data_gap;
       pulse_cluster_q[0] <= data_cluster0;
       pulse_cluster_q[1] <= data_cluster1;
+      pulse_amplitude_q <= data_amplitude;
     end
   end
 
@@ -481,6 +486,16 @@ module bracket_decoder #(
     end
   end
 
+  // amplitudes of F1 and F2 more than 2:1 apart
+  // Both amplitudes hold from the opening cycle to the slot write, and a scan cycle always lies
+  // between them, so the flag is registered a cycle early to give the comparison a whole cycle.
+  assign amplitude_mismatch = ({1'b0, build_amplitude_q} > {pulse_amplitude_q, 1'b0})
+                            | ({1'b0, pulse_amplitude_q} > {build_amplitude_q, 1'b0});
+
+  always_ff @(posedge clk) begin
+    build_mismatch_q <= amplitude_mismatch;
+  end
+
   // held brackets
   assign slot_write = (state_q == FINALIZE);
   assign reply_take = reply_valid & reply_ready;
@@ -545,6 +560,7 @@ module bracket_decoder #(
         slot_position_q[b] <= build_position_q;
         slot_spi_q[b] <= 1'b0;
         slot_incomplete_q[b] <= build_incomplete_q;
+        slot_mismatch_q[b] <= build_mismatch_q;
       end else if (state_q == CHECK_APPLY && slot_valid_q[b] && check_offset_q[b][TS_WIDTH-1:10] == '0) begin
         // entries after F2: SPI and the incomplete flag
         if (check_offset_q[b][9:0] != 10'd0
@@ -620,6 +636,7 @@ module bracket_decoder #(
     reply_data[44] = slot_code_overlap_q[slot_head_q];
     reply_data[45] = slot_incomplete_q[slot_head_q];
     reply_data[56:46] = slot_amplitude_q[slot_head_q];
+    reply_data[57] = slot_mismatch_q[slot_head_q];
   end
 
   assign reply_valid = slot_valid_q[slot_head_q] & slot_settled_q[slot_head_q];
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 9d28730..7f42561 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Builds the top-level testbench in Verilator, runs every test and one test
+# Builds the top-level testbench in Verilator, runs every test and two tests
 # in the four-state simulator. Usage: tb/run_bench.sh [--two-state-only] [TEST...]
 set -u
 
@@ -10,7 +10,7 @@ build=${BENCH_BUILD:-build/tb}
 mkdir -p "$build"
 jobs=${BENCH_JOBS:-8}
 period_ns=6.25
-four_state_test=reset_both
+four_state_tests=(reset_both amp_check)
 run_four_state=1
 
 tests=()
@@ -22,7 +22,7 @@ for argument in "$@"; do
 done
 if [ ${#tests[@]} -eq 0 ]; then
   tests=(workload reset_core reset_apb reset_both backpressure ring_full aging overlap stream_errors
-         config_change codes corner_values)
+         config_change codes corner_values amp_check)
 fi
 
 # plusargs beyond +test for some runs
@@ -90,19 +90,21 @@ for test in "${tests[@]}"; do
 done
 printf 'all Verilator runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
 
-# four-state run
+# four-state runs
 if [ "$run_four_state" = 1 ]; then
-  log=$build/four_state_$four_state_test.log
-  start=$(date +%s.%N)
-  if tools/four_state_sim.sh "$file_list" tb_garble_resolver 1 +test=$four_state_test +period_ns=$period_ns \
-      > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
-    passed=$((passed + 1))
-    printf '%-15s pass %6.2f s (four-state)\n' "$four_state_test" "$(echo "$(date +%s.%N) - $start" | bc)"
-  else
-    failed=$((failed + 1))
-    printf '%-15s FAIL (four-state, %s)\n' "$four_state_test" "$log"
-    grep -i 'fail\|error' "$log" | head -5 | sed 's/^/    /'
-  fi
+  for four_state_test in "${four_state_tests[@]}"; do
+    log=$build/four_state_$four_state_test.log
+    start=$(date +%s.%N)
+    if tools/four_state_sim.sh "$file_list" tb_garble_resolver 1 +test=$four_state_test +period_ns=$period_ns \
+        > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
+      passed=$((passed + 1))
+      printf '%-15s pass %6.2f s (four-state)\n' "$four_state_test" "$(echo "$(date +%s.%N) - $start" | bc)"
+    else
+      failed=$((failed + 1))
+      printf '%-15s FAIL (four-state, %s)\n' "$four_state_test" "$log"
+      grep -i 'fail\|error' "$log" | head -5 | sed 's/^/    /'
+    fi
+  done
 fi
 
 echo "$passed passed, $failed failed"
diff --git a/tb/tb_garble_resolver.sv b/tb/tb_garble_resolver.sv
index d20e771..891cd07 100644
--- a/tb/tb_garble_resolver.sv
+++ b/tb/tb_garble_resolver.sv
@@ -209,8 +209,8 @@ module tb_garble_resolver;
     else fail("reply_tvalid high during core reset or the first cycle after its release");
 
   reply_zero_bits : assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen)
-      reply_tvalid |-> reply_tdata[63:57] == 7'd0)
-    else fail("reply word bits 63:57 not zero");
+      reply_tvalid |-> reply_tdata[63:58] == 6'd0)
+    else fail("reply word bits 63:58 not zero");
 
   apb_error_data : assert property (@(posedge pclk) disable iff (!presetn || !apb_reset_seen)
       apb_psel && apb_penable && apb_pready && apb_pslverr && !apb_pwrite |-> apb_prdata == 32'd0)
@@ -531,6 +531,16 @@ module tb_garble_resolver;
   int reply_position = 0;
   int replies_received = 0;
   int reply_mismatches = 0;
+  int mismatch_flags_received = 0;
+  int last_run_mismatch_flags = 0;
+
+  function automatic string reply_difference(input logic [63:0] got, input logic [63:0] expected);
+    logic [63:0] difference;
+    difference = got ^ expected;
+    if (difference == 64'(1) << 57) return $sformatf(" (amp_mismatch %0d, expected %0d)", got[57], expected[57]);
+    if (difference[63:58] != '0) return " (bits 63:58 not zero)";
+    return "";
+  endfunction
 
   always @(posedge clk) begin
     if (rst_n && reply_tvalid && reply_tready) begin
@@ -541,11 +551,13 @@ module tb_garble_resolver;
             fail($sformatf("reply %0d (0x%016h) beyond the %0d expected", reply_position, reply_tdata, reply_count));
           else if (reply_tdata !== expected_replies[reply_position]) begin
             reply_mismatches++;
-            fail($sformatf("reply %0d: got 0x%016h, expected 0x%016h", reply_position, reply_tdata,
-                           expected_replies[reply_position]));
+            fail($sformatf("reply %0d: got 0x%016h, expected 0x%016h%s", reply_position, reply_tdata,
+                           expected_replies[reply_position],
+                           reply_difference(reply_tdata, expected_replies[reply_position])));
           end
           reply_position++;
           replies_received++;
+          mismatch_flags_received += int'(reply_tdata[57]);
         end
         ReplySubsequence: begin
           checks++;
@@ -566,6 +578,7 @@ module tb_garble_resolver;
     reply_position = 0;
     replies_received = 0;
     reply_mismatches = 0;
+    mismatch_flags_received = 0;
   endtask
 
   // reply_tready patterns: always ready, short stalls, long stalls
@@ -714,7 +727,9 @@ module tb_garble_resolver;
       expect_equal($sformatf("%s: replies received", label), replies_received, held_reply_count());
     else if (ready != ReadyLongStalls)
       expect_equal($sformatf("%s: replies received", label), replies_received, reply_count);
-    $display("%s: %0d replies received, %0d mismatched", label, replies_received, reply_mismatches);
+    $display("%s: %0d replies received, %0d mismatched, %0d with amp_mismatch", label, replies_received,
+             reply_mismatches, mismatch_flags_received);
+    last_run_mismatch_flags = mismatch_flags_received;
     set_reply_mode(ReplyIgnore);
   endtask
 
@@ -794,6 +809,19 @@ module tb_garble_resolver;
     run_case(next_name, ReadyAlways, 1'b0);
   endtask
 
+  // reply bit 57 against the model, with the flag expected both set and clear
+  task automatic test_amp_check(input string name);
+    int expected_flags;
+    if (!load_case(name)) return;
+    expected_flags = 0;
+    for (int r = 0; r < reply_count; r++) expected_flags += int'(expected_replies[r][57]);
+    expect_true($sformatf("case %s expects amp_mismatch both set and clear (%0d of %0d set)", name, expected_flags,
+                          reply_count), expected_flags > 0 && expected_flags < reply_count);
+    run_case(name, ReadyAlways, 1'b0);
+    expect_equal("replies received with amp_mismatch", last_run_mismatch_flags, expected_flags);
+    $display("FIGURE amp_mismatch_replies %0d", last_run_mismatch_flags);
+  endtask
+
   task automatic test_workload(input string name);
     if (!load_case(name)) return;
     check_register_map();
@@ -1215,8 +1243,18 @@ module tb_garble_resolver;
       "reset_both": test_reset_both(case_override == "" ? "codes" : case_override);
       "backpressure": test_backpressure(case_override == "" ? "phase" : case_override,
                                         fresh == "" ? "overlap" : fresh, "reply_train");
-      "aging", "overlap", "stream_errors", "config_change":
+      "amp_check": test_amp_check(case_override == "" ? test : case_override);
+      "aging", "stream_errors", "config_change":
+        test_case_run(case_override == "" ? test : case_override);
+      // the amplitude case runs after the overlap case, behind a core reset
+      "overlap": begin
         test_case_run(case_override == "" ? test : case_override);
+        if (case_override == "") begin
+          pulse_core_reset(ResetMinimumNs);
+          repeat (4) @(posedge clk);
+          test_amp_check("amp_check");
+        end
+      end
       "ring_full": test_case_run(case_override == "" ? test : case_override,
                                  case_override == "" ? "ring_gap" : "");
       "codes": test_case_run(case_override == "" ? test : case_override,
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c47bf5d..41cc6d3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -112,6 +112,12 @@ Case               Cycles    Replies  Content
                                       F1 and F2 on each of 14 orthogonal directions, 29
                                       samples apart. The first 12 claim clusters 0 to 11
                                       and the last two are unassigned.
+``amp_check``      36,480    20       DET_THRESHOLD 0x4000. Two phantom brackets of two
+                                      aircraft on one bearing, about 3:1 apart in
+                                      amplitude, one in each order. Then 18 framing pairs
+                                      on three directions whose amp fields are exactly 2:1
+                                      or one step beyond it, in both orders, including
+                                      1024, 1023 and 0.
 =================  ========  =======  ====================================================
 
 Notes on the cases
@@ -200,3 +206,44 @@ threshold built with a wrong half of a norm loses the reply. Clusters 10 and
 unassigned F1s issue an even and an odd number of cycles after the last
 decision that touched cluster 11, and with a valid cluster 11 both stay
 unassigned (PULSES_UNASSIGNED 4).
+
+``amp_check`` covers the amplitude check of the decoder (reply bit 57). In
+each phantom, one aircraft sends a lone F1 and two code pulses, and a second
+aircraft 0.01 away in sine (the same cluster) starts a reply 406 samples
+later. Its F1 closes a bracket with the first aircraft's F1, at amp fields of
+122 and 41, and the record of that bracket then blocks the second aircraft's
+own bracket. The first phantom has the strong pulse first, the second has it
+last.
+
+The framing pairs are F1 and F2 alone, three to a round 10 samples apart, so
+that each bracket's scan reads the other pairs' pulses. The generator finds
+the signal level of each pulse by stepping it against the case's own noise
+until the amp field of its flat top lands on the intended value, and checks
+every amp field and flag in the model's result. The pairs are, as F1 and F2:
+
+=========  ===================================================
+Round      Pairs (direction 0, -0.375, 0.375)
+=========  ===================================================
+1          1024/512, 82/41, 41/83
+2          511/1024, 83/41, 41/82
+3          512/1024, 120/60, 60/121
+4          1024/511, 121/60, 60/120
+5          0/0, 0/1, 1/0
+6          1023/511, 2/4, 5/2
+=========  ===================================================
+
+A detected pulse cannot have an amp field above 1024: the envelope is at
+most 2^27, with every I and Q at -2048, and the field is the envelope of the
+flat top divided by 2^17. Amp 1024 is reached only in that state and 1023
+only near it (every component at +2047), so those pulses are sent at full
+scale on direction 0, where all channels have one phase. The 11-bit range
+above 1024 (2047 included) is covered by the decoder's unit testbench. An
+amp of 0 needs a flat-top envelope of at most 2^16, which a pulse reaches
+only with DET_THRESHOLD below that, hence 0x4000 in this case. The smaller
+amp is odd in some pairs and even in others, so bit 0 of either amp held at
+0 or 1 in either comparison changes some flag, and the pulses at 1024 show
+bit 10 held at 0.
+
+The reply of ``ring_gap`` has the flag set: its F1 has amp 78, and its F2,
+which takes the place of a train pulse and overlaps the pulse before it,
+has amp 163.
diff --git a/tests/unit/bracket_decoder_sweep_tb.sv b/tests/unit/bracket_decoder_sweep_tb.sv
index 5c5dbfd..93290b5 100644
--- a/tests/unit/bracket_decoder_sweep_tb.sv
+++ b/tests/unit/bracket_decoder_sweep_tb.sv
@@ -71,8 +71,8 @@ module bracket_decoder_sweep_tb;
   endtask
 
   function automatic logic [63:0] framing_reply(input int cluster, input logic [23:0] f1,
-                                                input logic [10:0] amplitude);
-    return {7'd0, amplitude, 3'd0, 5'(cluster), 14'd0, f1};
+                                                input logic [10:0] amplitude, input bit mismatch = 1'b0);
+    return {6'd0, mismatch, amplitude, 3'd0, 5'(cluster), 14'd0, f1};
   endfunction
 
   // time base: one sample every eight cycles, moved forward only while the ring is empty
@@ -173,7 +173,7 @@ module bracket_decoder_sweep_tb;
     add_entry(12, RECORD_12 + HALF_RANGE + 24'd499 + 24'd405, 11'd701);
     add_entry(3, RECORD_3 + HALF_RANGE + 24'd700 + 24'd406, 11'd0);
     expected_reply.push_back(framing_reply(12, RECORD_12 + HALF_RANGE + 24'd499, 11'd700));
-    expected_reply.push_back(framing_reply(3, RECORD_3 + HALF_RANGE + 24'd700, 11'd2047));
+    expected_reply.push_back(framing_reply(3, RECORD_3 + HALF_RANGE + 24'd700, 11'd2047, 1'b1));
     wait_samples(2200);
 
     expect_equal("replies after the wrap", observed_reply.size(), expected_reply.size());
diff --git a/tests/unit/bracket_decoder_tb.sv b/tests/unit/bracket_decoder_tb.sv
index 3bc76e2..e6e8f3c 100644
--- a/tests/unit/bracket_decoder_tb.sv
+++ b/tests/unit/bracket_decoder_tb.sv
@@ -4,7 +4,7 @@ module bracket_decoder_tb #(
   parameter int TS_WIDTH = 24
 );
 
-  localparam int SAMPLES = 24000;
+  localparam int SAMPLES = 28500;
   localparam int MAX_ENTRIES = 4000;
   localparam int MAX_PULSES = 8000;
 
@@ -88,6 +88,114 @@ module bracket_decoder_tb #(
     end
   endtask
 
+  // amplitude pairs written straight into the ring, each F1 and F2 alone in its cluster; the flag
+  // of each is given here, not by the reference, and checked against the first replies
+  int directed_t1 [$];
+  int directed_cluster [$];
+  bit directed_flag [$];
+
+  function automatic void add_directed_entry(input int ts, input int cluster0, input int cluster1, input int amplitude);
+    entry_ts[entry_count] = ts;
+    entry_cluster0[entry_count] = cluster0;
+    entry_cluster1[entry_count] = cluster1;
+    entry_overlap[entry_count] = 1'b0;
+    entry_gap[entry_count] = 1'b0;
+    entry_amplitude[entry_count] = amplitude;
+    entry_count++;
+  endfunction
+
+  function automatic void expect_directed(input int t1, input int cluster, input bit flag);
+    directed_t1.push_back(t1);
+    directed_cluster.push_back(cluster);
+    directed_flag.push_back(flag);
+  endfunction
+
+  // Four pairs a group, on clusters 4 (g mod 4) to 4 (g mod 4) + 3, one group every 150 samples, so
+  // that a cluster is used again only after its record has passed and no more than four brackets
+  // are held at once. Returns the first sample after the section.
+  function automatic int build_directed(input int start);
+    int pairs [$][3];
+    int ts [$];
+    int cluster0 [$];
+    int cluster1 [$];
+    int amplitude [$];
+    int order [$];
+    int group;
+    int t;
+
+    // boundaries of the rule, both orders, and the largest 11-bit values
+    pairs = '{'{0, 0, 0}, '{0, 1, 1}, '{1, 0, 1}, '{1, 1, 0}, '{1, 2, 0}, '{2, 1, 0}, '{1, 3, 1}, '{3, 1, 1},
+              '{2, 4, 0}, '{4, 2, 0}, '{2, 5, 1}, '{5, 2, 1}, '{3, 9, 1}, '{9, 3, 1}, '{0, 2047, 1},
+              '{2047, 0, 1}, '{2047, 2047, 0}, '{1023, 2046, 0}, '{2046, 1023, 0}, '{1023, 2047, 1},
+              '{2047, 1023, 1}, '{1024, 2047, 0}, '{2047, 1024, 0}, '{1023, 1024, 0}, '{1024, 1023, 0},
+              '{1024, 512, 0}, '{512, 1024, 0}, '{1024, 511, 1}, '{511, 1024, 1}};
+    // exactly 2:1 and one step over for a single one and a single zero in every bit of the smaller
+    // amplitude, so that each operand bit held at 0 or 1 changes some flag
+    for (int b = 0; b < 10; b++) begin
+      int k [2];
+      k = '{1 << b, 1023 ^ (1 << b)};
+      foreach (k[i]) begin
+        pairs.push_back('{2 * k[i], k[i], 0});
+        pairs.push_back('{2 * k[i] + 1, k[i], 1});
+        pairs.push_back('{k[i], 2 * k[i], 0});
+        pairs.push_back('{k[i], 2 * k[i] + 1, 1});
+      end
+    end
+
+    t = start;
+    group = 0;
+    for (int p = 0; p < pairs.size(); p += 4) begin
+      for (int m = 0; m < 4 && p + m < pairs.size(); m++) begin
+        int cluster;
+        cluster = 4 * (group % 4) + m;
+        ts.push_back(t + 6 * m);
+        cluster0.push_back(cluster);
+        cluster1.push_back(31);
+        amplitude.push_back(pairs[p + m][0]);
+        ts.push_back(t + 6 * m + 406);
+        cluster0.push_back(cluster);
+        cluster1.push_back(31);
+        amplitude.push_back(pairs[p + m][1]);
+        expect_directed(t + 6 * m, cluster, pairs[p + m][2] != 0);
+      end
+      t += 150;
+      group++;
+    end
+
+    // One F2 in two clusters whose F1s differ in amplitude, as tolerance allows: F1s at -tol and
+    // +tol (one time stamp at tolerance 0), F2 amp 150. 100 and 301 give clear and set, then set
+    // and clear.
+    for (int c = 0; c < 2; c++) begin
+      int first;
+      int second;
+      int base;
+      first = 4 * (group % 4) + 2 * c;
+      second = first + 1;
+      base = t + 20 * c;
+      ts.push_back(base - tol);
+      cluster0.push_back(first);
+      cluster1.push_back(31);
+      amplitude.push_back(c == 0 ? 100 : 301);
+      ts.push_back(base + tol);
+      cluster0.push_back(second);
+      cluster1.push_back(31);
+      amplitude.push_back(c == 0 ? 301 : 100);
+      ts.push_back(base + 406);
+      cluster0.push_back(first);
+      cluster1.push_back(second);
+      amplitude.push_back(150);
+      expect_directed(base - tol, first, c != 0);
+      expect_directed(base + tol, second, c == 0);
+    end
+    t += 150;
+
+    // ring order is time order
+    for (int i = 0; i < ts.size(); i++) order.push_back(i);
+    order.sort() with (ts[item]);
+    foreach (order[o]) add_directed_entry(ts[order[o]], cluster0[order[o]], cluster1[order[o]], amplitude[order[o]]);
+    return t + 406 + 150;
+  endfunction
+
   // scenario: random replies and noise, dedicated cases, quiet stretches
   int quiet_end [$];
 
@@ -95,7 +203,10 @@ module bracket_decoder_tb #(
     int t;
     int order [$];
     int last_ts;
-    t = 40;
+    int directed_count;
+    entry_count = 0;
+    t = build_directed(40);
+    directed_count = entry_count;
     for (int a = 0; a < 5; a++) begin
       add_reply(10 + a, t + 10 * a, 13'd0, 1'b1);
     end
@@ -135,8 +246,8 @@ module bracket_decoder_tb #(
     // time order, then merge pulses closer than six samples
     for (int i = 0; i < pulse_ts.size(); i++) order.push_back(i);
     order.sort() with (pulse_ts[item]);
-    entry_count = 0;
-    last_ts = -100;
+    entry_count = directed_count;
+    last_ts = entry_ts[directed_count - 1];
     foreach (order[o]) begin
       int p;
       p = order[o];
@@ -254,6 +365,7 @@ module bracket_decoder_tb #(
           word[44] = code_overlap;
           word[45] = incomplete;
           word[56:46] = 11'(entry_amplitude[f1]);
+          word[57] = entry_amplitude[f1] > 2 * entry_amplitude[i] || entry_amplitude[i] > 2 * entry_amplitude[f1];
           expected_reply.push_back(word);
           open_limit.push_back(t1 + 493 + tol);
         end
@@ -261,6 +373,13 @@ module bracket_decoder_tb #(
     end
   endtask
 
+  function automatic int count_flags(input logic [63:0] words [$]);
+    int count;
+    count = 0;
+    foreach (words[r]) count += int'(words[r][57]);
+    return count;
+  endfunction
+
   // time base: one sample every eight cycles
   int cycle = 0;
   always @(posedge clk) begin
@@ -362,6 +481,17 @@ module bracket_decoder_tb #(
         errors++;
       end
     end
+    // directed pairs: the first replies, in F2 order
+    for (int r = 0; r < directed_t1.size(); r++) begin
+      logic [63:0] word;
+      word = (r < observed_reply.size()) ? observed_reply[r] : 'x;
+      if (word[TS_WIDTH-1:0] !== TS_WIDTH'(directed_t1[r]) || word[42:38] !== 5'(directed_cluster[r])
+          || word[57] !== directed_flag[r] || word[63:58] !== 6'd0) begin
+        $error("directed reply %0d: %016x, expected F1 %0d, cluster %0d, amp_mismatch %0d", r, word,
+               directed_t1[r], directed_cluster[r], directed_flag[r]);
+        errors++;
+      end
+    end
     if (observed_lost != expected_lost) begin
       $error("lost brackets: %0d, expected %0d", observed_lost, expected_lost);
       errors++;
@@ -372,6 +502,8 @@ module bracket_decoder_tb #(
     end
     $display("decoder (TS_WIDTH %0d, tolerance %0d): %0d entries, %0d replies, %0d lost, %0d quiet checks, %0d ambiguous opens",
              TS_WIDTH, tol, entry_count, expected_reply.size(), expected_lost, quiet_checks, ambiguous_opens);
+    $display("amplitude check: %0d directed pairs, %0d of %0d replies with amp_mismatch", directed_t1.size(),
+             count_flags(observed_reply), observed_reply.size());
     if (errors == 0) $display("TEST PASS");
     else $display("TEST FAIL: %0d errors", errors);
     $finish;
