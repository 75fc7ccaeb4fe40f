Implicit RDPCM in the final revision (specification section 10.8), as changes to
the final sources. make applies it with patch -p1 after eco/final.patch to a
copy under build/final_metal/src.

diff --git a/model/coder_stream.py b/model/coder_stream.py
index 7b7cc5e..1f4db20 100644
--- a/model/coder_stream.py
+++ b/model/coder_stream.py
@@ -178,7 +178,8 @@ def beat_bins(beat):
 # ============================================================================
 
 RANGE_EXTENSION_FLAGS = ("persistent_rice_adaptation", "transform_skip_context",
-                         "transform_skip_rotation", "explicit_rdpcm_enabled")
+                         "transform_skip_rotation", "explicit_rdpcm_enabled",
+                         "implicit_rdpcm_enabled")
 
 
 def range_extension(config):
@@ -259,14 +260,14 @@ def sps(picture, config):
     bits.ue(0)
     bits.u(0, 4)
 
-    # sps_range_extension: implicit RDPCM, extended precision, intra smoothing,
-    # high-precision offsets and bypass alignment off
+    # sps_range_extension: extended precision, intra smoothing, high-precision
+    # offsets and bypass alignment off
     if range_extension(config):
         bits.u(1, 1)
         bits.u(0b1000_0000, 8)
         bits.u(config.transform_skip_rotation, 1)
         bits.u(config.transform_skip_context, 1)
-        bits.u(0, 1)
+        bits.u(config.implicit_rdpcm_enabled, 1)
         bits.u(config.explicit_rdpcm_enabled, 1)
         bits.u(0, 3)
         bits.u(config.persistent_rice_adaptation, 1)
diff --git a/model/cu_sequencer.py b/model/cu_sequencer.py
index 41582a5..c3d52d1 100644
--- a/model/cu_sequencer.py
+++ b/model/cu_sequencer.py
@@ -34,6 +34,7 @@ class ResidualRequest:
     explicit_rdpcm_coded: int = 0       # explicit_rdpcm_flag is coded
     explicit_rdpcm: int = 0
     explicit_rdpcm_dir: int = 0
+    implicit_rdpcm: int = 0             # intra transform-skip block of mode 10 or 26
     persistent_rice: int = 0
 
 
@@ -155,7 +156,8 @@ class CuSequencer:
     def start_slice(self, slice_record):
         if self.revision == "base":
             for name in ("persistent_rice_adaptation", "transform_skip_context",
-                         "transform_skip_rotation", "explicit_rdpcm_enabled"):
+                         "transform_skip_rotation", "explicit_rdpcm_enabled",
+                         "implicit_rdpcm_enabled"):
                 if getattr(slice_record, name):
                     raise ValueError(f"{name} is set in the base revision")
         if slice_record.slice_type > rec.SLICE_I:
@@ -614,3 +616,7 @@ class CuSequencer:
             request.explicit_rdpcm_coded = 1
             request.explicit_rdpcm = rdpcm[0]
             request.explicit_rdpcm_dir = rdpcm[1] if rdpcm[0] else 0
+
+        # In an intra CU the first bit of rdpcm says that the mode is 10 or 26
+        if config.implicit_rdpcm_enabled and skip and request.intra:
+            request.implicit_rdpcm = rdpcm[0]
diff --git a/model/quantizer.py b/model/quantizer.py
index 53e5fe8..7beaa70 100644
--- a/model/quantizer.py
+++ b/model/quantizer.py
@@ -42,6 +42,7 @@ class SliceConfig:
     transform_skip_context: int = 0
     transform_skip_rotation: int = 0
     explicit_rdpcm_enabled: int = 0
+    implicit_rdpcm_enabled: int = 0
 
     def record(self, slice_address):
         values = {name: getattr(self, name) for name in self.__dataclass_fields__}
@@ -493,16 +494,17 @@ class StreamWriter:
         if log2 == 2 and (x0 & 7) == 4 and (y0 & 7) == 4:
             chroma_node = self.parent_of_4x4
         chroma_log2 = max(log2 - 1, 2)
+        chroma_mode = chroma_mode_of(cu.chroma_mode, self.luma_modes[0]) if intra else None
         scan_chroma = tables.SCAN_DIAGONAL
         if intra and chroma_log2 == 2:
-            scan_chroma = mode_scan(chroma_mode_of(cu.chroma_mode, self.luma_modes[0]))
+            scan_chroma = mode_scan(chroma_mode)
 
         fields = {"log2_size_minus2": log2 - 2, "scan_idx_luma": scan_luma}
         luma_block = node.luma
         skip = node.transform_skip[0] if config.transform_skip_enabled and log2 == 2 else 0
         if any_nonzero(luma_block):
             fields["cbf_luma"] = 1
-            last, rdpcm = self.code_levels(luma_block, log2, scan_luma, intra, skip, node.rdpcm[0])
+            last, rdpcm = self.code_levels(luma_block, log2, scan_luma, intra, skip, node.rdpcm[0], luma_mode)
             fields["luma_last_x"], fields["luma_last_y"] = last
             fields["explicit_rdpcm_luma"], fields["explicit_rdpcm_dir_luma"] = rdpcm
         else:
@@ -532,7 +534,7 @@ class StreamWriter:
                 skip = chroma_node.transform_skip[c_idx] if config.transform_skip_enabled and chroma_log2 == 2 else 0
                 if any_nonzero(block):
                     last, rdpcm = self.code_levels(block, chroma_log2, scan_chroma, intra, skip,
-                                                   chroma_node.rdpcm[c_idx])
+                                                   chroma_node.rdpcm[c_idx], chroma_mode)
                     fields[f"{name}_last_x"], fields[f"{name}_last_y"] = last
                     fields[f"explicit_rdpcm_{name}"], fields[f"explicit_rdpcm_dir_{name}"] = rdpcm
                 if config.transform_skip_enabled and chroma_log2 == 2:
@@ -550,19 +552,26 @@ class StreamWriter:
                     fields[f"explicit_rdpcm_{name}"] = self.rng.getrandbits(1)
                     fields[f"explicit_rdpcm_dir_{name}"] = self.rng.getrandbits(1)
         fields["qp_delta"] = cu.qp_delta
+
+        # An intra CU's bits 8, 6 and 4 say that the mode is 10 or 26, in every record
+        if intra:
+            fields["explicit_rdpcm_luma"] = int(luma_mode in (10, 26))
+            fields["explicit_rdpcm_cb"] = fields["explicit_rdpcm_cr"] = int(chroma_mode in (10, 26))
         return rec.pack(rec.TU, **fields)
 
-    def code_levels(self, block, log2, scan_idx, intra, skip, rdpcm):
+    def code_levels(self, block, log2, scan_idx, intra, skip, rdpcm, mode=None):
         """Last position and RDPCM fields of a coded block; hides signs in place.
 
         A rotated block is coded turned by 180 degrees, so its hidden signs and
-        last position are those of the turned levels."""
+        last position are those of the turned levels. mode is the intra
+        prediction mode of the block's component."""
         config = self.config
         rotated = config.transform_skip_rotation and skip and intra and log2 == 2
         coded = rotate(block) if rotated else block
         rdpcm_coded = config.explicit_rdpcm_enabled and skip and not intra
         flag, direction = rdpcm if rdpcm_coded else (0, 0)
-        if config.sign_data_hiding and not flag:
+        implicit = config.implicit_rdpcm_enabled and skip and intra and mode in (10, 26)
+        if config.sign_data_hiding and not flag and not implicit:
             hide_signs(coded, log2, scan_idx)
         if rotated:
             block[:] = rotate(coded)
diff --git a/model/records.py b/model/records.py
index 9eba374..190ff2b 100644
--- a/model/records.py
+++ b/model/records.py
@@ -63,6 +63,7 @@ FIELDS = {
         ("transform_skip_context",           8,  8, False),
         ("transform_skip_rotation",          7,  7, False),
         ("explicit_rdpcm_enabled",           6,  6, False),
+        ("implicit_rdpcm_enabled",           5,  5, False),
     ),
     CTU: (
         ("column",                          59, 53, False),
diff --git a/model/residual.py b/model/residual.py
index 97f870d..03598e0 100644
--- a/model/residual.py
+++ b/model/residual.py
@@ -274,8 +274,8 @@ class BlockCoder:
         # coeff_sign_flag with sign data hiding
         first_sig = order[-1]
         last_sig = order[0]
-        sign_hidden = (self.request.sign_hiding and not self.request.explicit_rdpcm
-                       and last_sig - first_sig > 3)
+        rdpcm = self.request.explicit_rdpcm or self.request.implicit_rdpcm
+        sign_hidden = self.request.sign_hiding and not rdpcm and last_sig - first_sig > 3
         if sign_hidden:
             parity = sum(magnitudes.values()) & 1
             if parity != int(self.level(*positions[first_sig]) < 0):
diff --git a/rtl/cu_sequencer.sv b/rtl/cu_sequencer.sv
index 3edb3b0..f481bdd 100644
--- a/rtl/cu_sequencer.sv
+++ b/rtl/cu_sequencer.sv
@@ -274,6 +274,7 @@ module cu_sequencer
   logic        skip_context;
   logic        skip_rotation;
   logic        explicit_rdpcm_enabled;
+  logic        implicit_rdpcm_enabled;
 
   // CTU
   logic [6:0]  ctu_column;
@@ -507,6 +508,14 @@ module cu_sequencer
   assign chroma_rdpcm     = tu_cr ? rec[4] : rec[6];
   assign chroma_rdpcm_dir = tu_cr ? rec[3] : rec[5];
 
+  // Implicit RDPCM turns sign hiding off. In an intra CU, TU record bits 8, 6
+  // and 4 say that the block's prediction mode is 10 or 26.
+  logic luma_implicit_rdpcm;
+  logic chroma_implicit_rdpcm;
+
+  assign luma_implicit_rdpcm   = implicit_rdpcm_enabled & cu_intra & luma_skip & rec[8];
+  assign chroma_implicit_rdpcm = implicit_rdpcm_enabled & cu_intra & chroma_skip & chroma_rdpcm;
+
   always_comb begin
     case (rec_tu_size)
       3'd4:    {tu_cbf_cb, tu_cbf_cr} = {cbf_cb_node[4], cbf_cr_node[4]};
@@ -1066,7 +1075,7 @@ module cu_sequencer
         request_next.scan_idx               = rec[19:18];
         request_next.transform_skip_enabled = transform_skip_enabled & (rec_tu_size == 3'd2);
         request_next.transform_skip         = luma_skip;
-        request_next.sign_hiding_enabled    = sign_hiding;
+        request_next.sign_hiding_enabled    = sign_hiding & ~luma_implicit_rdpcm;
         request_next.intra                  = cu_intra;
         request_next.rice_adaptation        = rice_adaptation;
         request_next.skip_context           = skip_context;
@@ -1087,7 +1096,7 @@ module cu_sequencer
         request_next.scan_idx               = rec[17:16];
         request_next.transform_skip_enabled = transform_skip_enabled & (tu_chroma_size == 3'd2);
         request_next.transform_skip         = chroma_skip;
-        request_next.sign_hiding_enabled    = sign_hiding;
+        request_next.sign_hiding_enabled    = sign_hiding & ~chroma_implicit_rdpcm;
         request_next.intra                  = cu_intra;
         request_next.rice_adaptation        = rice_adaptation;
         request_next.skip_context           = skip_context;
@@ -1225,6 +1234,7 @@ module cu_sequencer
           skip_context           <= rec[8];
           skip_rotation          <= rec[7];
           explicit_rdpcm_enabled <= rec[6];
+          implicit_rdpcm_enabled <= rec[5];
           new_slice              <= 1'b1;
         end
 
diff --git a/scripts/gen_cases.py b/scripts/gen_cases.py
index eafcef0..b7ffe66 100755
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -1052,8 +1052,8 @@ def appending_writer(streams, rng=None, junk_fields=False):
     return writer
 
 
-def draw_tools(config, rng):
-    for name in RANGE_EXTENSION_FLAGS:
+def draw_tools(config, rng, tools=RANGE_EXTENSION_FLAGS):
+    for name in tools:
         setattr(config, name, rng.getrandbits(1))
     return config
 
@@ -1071,8 +1071,8 @@ def rext_config(rng, slice_type=None, **overrides):
     return random_config(rng, slice_type, **fields)
 
 
-def rext_random(streams, seed, pictures):
-    """Pictures whose slices draw the four range-extension flags each."""
+def rext_random(streams, seed, pictures, tools=RANGE_EXTENSION_FLAGS):
+    """Pictures whose slices draw the range-extension flags each."""
     rng = random.Random(seed)
     writer = appending_writer(streams, rng, junk_fields=True)
     planner = rext_planner(rng)
@@ -1080,7 +1080,8 @@ def rext_random(streams, seed, pictures):
         picture = Picture(width, height, tile_columns)
         config = rext_config(rng)
         starts = random_slice_starts(rng, picture, config.entropy_sync, rng.randint(1, 3))
-        specs = [SliceSpec(start, draw_tools(slice_level(config, rng, slice_types[number % len(slice_types)]), rng))
+        specs = [SliceSpec(start, draw_tools(slice_level(config, rng, slice_types[number % len(slice_types)]), rng,
+                                             tools))
                  for number, start in enumerate(starts)]
         writer.picture(picture, specs, planner)
 
@@ -1265,6 +1266,113 @@ def rext_reset(streams):
                                        SliceSpec(2, config)], rext_planner(rng, escape=0.2))
 
 
+# ============================================================================
+# Final revision: implicit RDPCM
+# ============================================================================
+
+IMPLICIT_RDPCM = "implicit_rdpcm_enabled"
+
+
+def hiding_block(rng, escape):
+    """A 4x4 block with levels at scan positions 0 and 15 of every scan, where sign hiding would hide a sign."""
+    block = random_block(rng, 2, "mixed", escape)
+    for x, y in ((0, 0), (3, 3)):
+        block[y][x] = block[y][x] or random_sign(rng, rng.randint(1, 3))
+    return block
+
+
+class ImplicitRdpcmPlanner:
+    """8x8 CUs of transform-skip 4x4 blocks, intra of modes 10 and 26 among others.
+
+    An intra CTU holds intra CUs alone, NxN mostly, else 2Nx2N with a split
+    tree. A mixed CTU alternates them with inter CUs of two PUs whose blocks
+    draw explicit RDPCM flags. Chroma modes are drawn from all five values
+    of intra_chroma_pred_mode, so that mode 34 takes the place of 10 or 26
+    where partition 0 has that mode."""
+
+    def __init__(self, rng, kinds, escape=0.05):
+        self.rng = rng
+        self.kinds = list(kinds)
+        self.escape = escape
+
+    def __call__(self, context):
+        kind = self.kinds.pop(0)
+        width, height = context.size
+        cus = []
+        for index in range(64):
+            x = sum(((index >> (2 * bit)) & 1) << bit for bit in range(3)) * 8
+            y = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(3)) * 8
+            if x >= width or y >= height:
+                continue
+            intra = kind == "intra" or index % 2 == 0
+            cus.append(self.intra_unit(x, y) if intra else self.inter_unit(x, y))
+        return CtuPlan(cus)
+
+    def block(self):
+        rng = self.rng
+        return hiding_block(rng, self.escape) if rng.random() < 0.75 else random_block(rng, 2, "sparse", self.escape)
+
+    def tree(self, rdpcm):
+        rng = self.rng
+        leaves = [TreeNode(2, luma=self.block(), transform_skip=(int(rng.random() < 0.85), 0, 0),
+                           rdpcm=(rdpcm(), (0, 0), (0, 0))) for _ in range(4)]
+        skip = tuple(int(rng.random() < 0.85) for _ in range(2))
+        return TreeNode(3, children=leaves, chroma=(self.block(), self.block()), transform_skip=(0,) + skip,
+                        rdpcm=((0, 0), rdpcm(), rdpcm()))
+
+    def intra_unit(self, x, y):
+        rng = self.rng
+        tree = self.tree(lambda: (0, 0))
+        if rng.random() < 0.75:
+            modes = [rng.choice((10, 26, 10, 26, rng.randrange(35))) for _ in range(4)]
+            return CuPlan(x, y, 3, "intra", part_mode=rec.PART_NxN, luma_modes=modes, chroma_mode=rng.randrange(5),
+                          tree=tree)
+        return CuPlan(x, y, 3, "intra", luma_modes=[rng.choice((10, 26, rng.randrange(35)))],
+                      chroma_mode=rng.randrange(5), tree=tree)
+
+    def inter_unit(self, x, y):
+        rng = self.rng
+        tree = self.tree(lambda: (rng.getrandbits(1), rng.getrandbits(1)))
+        pus = [PuPlan(merge_flag=0, mvd_l0=(rng.randint(-9, 9), rng.randint(-9, 9))) for _ in range(2)]
+        return CuPlan(x, y, 3, "inter", part_mode=rng.choice((rec.PART_2NxN, rec.PART_Nx2N)), pus=pus, tree=tree)
+
+
+IMPLICIT_CONFIG = SliceConfig(slice_type=rec.SLICE_I, slice_qp=27, max_depth_inter=0, max_depth_intra=1,
+                              transform_skip_enabled=1, sign_data_hiding=1, **ALL_TOOLS, implicit_rdpcm_enabled=1)
+
+
+def implicit_slices(flags):
+    """One-CTU slices of the given slice types and implicit RDPCM flags, intra CTUs in I slices."""
+    specs = []
+    kinds = []
+    for index, (slice_type, flag) in enumerate(flags):
+        specs.append(SliceSpec(index, replace(IMPLICIT_CONFIG, slice_type=slice_type, implicit_rdpcm_enabled=flag)))
+        kinds.append("intra" if slice_type == rec.SLICE_I else "mixed")
+    return specs, kinds
+
+
+def rext_implicit_worst_records(streams):
+    """An intra CTU and a mixed CTU of 8x8 CUs with implicit RDPCM, 32 rows high."""
+    rng = random.Random(64)
+    writer = appending_writer(streams, rng)
+    specs, kinds = implicit_slices([(rec.SLICE_I, 1), (rec.SLICE_P, 1)])
+    writer.picture(Picture(128, 32), specs, ImplicitRdpcmPlanner(rng, kinds))
+
+
+def rext_implicit_slices(streams):
+    """Implicit RDPCM set and clear from one slice to the next, which only the block sees.
+
+    ITU-T H.265 carries the flag in the sequence parameter set, so a decoder
+    test cannot hold these slices, and the bench checks them against the
+    model."""
+    rng = random.Random(73)
+    writer = appending_writer(streams, rng)
+    flags = [(rec.SLICE_I, 1), (rec.SLICE_I, 0), (rec.SLICE_P, 1), (rec.SLICE_B, 1), (rec.SLICE_P, 0),
+             (rec.SLICE_I, 1)]
+    specs, kinds = implicit_slices(flags)
+    writer.picture(Picture(384, 16), specs, ImplicitRdpcmPlanner(rng, kinds))
+
+
 # ============================================================================
 # Final revision: workload with the range-extension tools on
 # ============================================================================
@@ -1391,13 +1499,23 @@ FINAL_PHASES = {
 }
 
 
+def in_turn(*builders):
+    def build(streams):
+        for builder in builders:
+            builder(streams)
+    return build
+
+
 FINAL_ADDITIONS = {
-    "random": lambda streams: rext_random(streams, 111, [(192, 128, (), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B)),
-                                                         (136, 64, (1,), (rec.SLICE_B, rec.SLICE_P))]),
+    "random": in_turn(
+        lambda streams: rext_random(streams, 111, [(192, 128, (), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B)),
+                                                   (136, 64, (1,), (rec.SLICE_B, rec.SLICE_P))]),
+        lambda streams: rext_random(streams, 119, [(128, 128, (), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B))],
+                                    RANGE_EXTENSION_FLAGS + (IMPLICIT_RDPCM,))),
     "random_stall": lambda streams: rext_random(streams, 112, [(128, 128, (), (rec.SLICE_P, rec.SLICE_I))]),
     "reset_b": rext_reset,
-    "worst_records": rext_worst_records,
-    "slices": rext_slices,
+    "worst_records": in_turn(rext_worst_records, rext_implicit_worst_records),
+    "slices": in_turn(rext_slices, rext_implicit_slices),
     "wavefront": rext_wavefront,
     "levels": rext_levels,
 }
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index c2cb9ee..ad735b7 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -14,6 +14,7 @@ ROOT = Path(__file__).resolve().parents[2]
 sys.path.insert(0, str(ROOT))
 
 from model import binarizer_model as model                              # noqa: E402
+from model import hevc_tables as tables                                 # noqa: E402
 from model.cu_sequencer import CuSequencer, RiceMarker                  # noqa: E402
 from model.residual import BlockCoder, RiceStatistics                   # noqa: E402
 
@@ -90,9 +91,13 @@ def range_extension_events(name):
     sequencer = CuSequencer("final")
     statistics = RiceStatistics()
     seen = Counter()
+    slices = []
     for words, bank in zip(model.ctu_records(streams.records), model.ctu_banks(streams.coefficients)):
         _, requests = sequencer.code_ctu(words)
         ctu = sequencer.ctu
+        if not slices or slices[-1][0] is not sequencer.slice:
+            slices.append((sequencer.slice, Counter()))
+        in_slice = slices[-1][1]
         blocks = [request for request in requests if not isinstance(request, RiceMarker)]
         for request in requests:
             if isinstance(request, RiceMarker):
@@ -118,15 +123,41 @@ def range_extension_events(name):
                 seen[f"explicit_rdpcm_flag {request.explicit_rdpcm}"] += 1
                 if request.explicit_rdpcm:
                     seen[f"explicit_rdpcm_dir_flag {request.explicit_rdpcm_dir}"] += 1
+            if request.transform_skip and request.intra and request.sign_hiding and hiding_applies(coder):
+                mode = "implicit RDPCM" if request.implicit_rdpcm else "sign hidden"
+                seen[f"{mode}, {kind}"] += 1
+                in_slice[mode] += 1
+            if sequencer.slice.implicit_rdpcm_enabled and request.explicit_rdpcm:
+                seen["explicit_rdpcm_flag 1 beside implicit RDPCM"] += 1
             if request.persistent_rice:
                 seen["cRiceParam above 4"] += coder.largest_rice > 4
                 for sb_type, stat in enumerate(statistics.stat_coeff):
                     seen[f"StatCoeff {sb_type} at 56"] += stat == 56
         if ctu.wpp_save and any(statistics.stat_coeff):
             seen["wpp_save with nonzero StatCoeff"] += 1
+
+    # implicit RDPCM set and clear in consecutive slices, each with blocks that it decides
+    for (before, counts_before), (after, counts_after) in zip(slices, slices[1:]):
+        change = (before.implicit_rdpcm_enabled, after.implicit_rdpcm_enabled)
+        decided = counts_before["implicit RDPCM"] or counts_before["sign hidden"]
+        if change in ((0, 1), (1, 0)) and decided and counts_after["implicit RDPCM" if change[1] else "sign hidden"]:
+            seen[f"implicit RDPCM flag {change[0]} to {change[1]} between slices"] += 1
     return seen
 
 
+def hiding_applies(coder):
+    """A 4x4 block whose significant levels span more than three scan positions."""
+    request = coder.request
+    scan = tables.SCAN_ORDER[2][request.scan_idx]
+    significant = [n for n, (x, y) in enumerate(scan) if coder.level(x, y)]
+    return request.log2_size == 2 and significant[-1] - significant[0] > 3
+
+
+# Intra transform-skip blocks whose signs hiding would hide, of modes 10 and 26
+# and of others, beside inter blocks with explicit RDPCM
+IMPLICIT_CONTENT = ["implicit RDPCM, intra luma", "implicit RDPCM, intra chroma", "sign hidden, intra luma",
+                    "sign hidden, intra chroma", "explicit_rdpcm_flag 1 beside implicit RDPCM"]
+
 FINAL_CONTENT = {
     "workload": ["transform skip, intra luma", "transform skip, inter luma", "transform skip, intra chroma",
                  "transform skip, inter chroma", "rotation, intra luma", "rotation, intra chroma",
@@ -136,14 +167,17 @@ FINAL_CONTENT = {
     "random": ["transform skip, intra luma", "transform skip, inter luma", "transform skip, intra chroma",
                "transform skip, inter chroma", "rotation, intra luma", "rotation, intra chroma",
                "transform-skip context", "explicit_rdpcm_flag 0", "explicit_rdpcm_flag 1",
-               "explicit_rdpcm_dir_flag 0", "explicit_rdpcm_dir_flag 1", "clear of nonzero StatCoeff"],
+               "explicit_rdpcm_dir_flag 0", "explicit_rdpcm_dir_flag 1", "clear of nonzero StatCoeff",
+               "implicit RDPCM, intra luma", "implicit RDPCM, intra chroma"],
     "levels": [f"StatCoeff {sb_type} at 56" for sb_type in range(4)] + ["cRiceParam above 4",
                                                                          "rotation, intra luma",
                                                                          "rotation, intra chroma"],
     "wavefront": ["save at a wpp_save CTU without residual", "restore changes StatCoeff",
                   "clear of nonzero StatCoeff"],
-    "worst_records": ["explicit_rdpcm_flag 1", "rotation, intra luma", "transform skip, inter chroma"],
-    "slices": ["transform-skip context", "explicit_rdpcm_flag 1", "clear of nonzero StatCoeff"],
+    "worst_records": ["explicit_rdpcm_flag 1", "rotation, intra luma", "transform skip, inter chroma"]
+    + IMPLICIT_CONTENT,
+    "slices": ["transform-skip context", "explicit_rdpcm_flag 1", "clear of nonzero StatCoeff"] + IMPLICIT_CONTENT
+    + ["implicit RDPCM flag 0 to 1 between slices", "implicit RDPCM flag 1 to 0 between slices"],
 }
 
 
diff --git a/tests/model/test_decoder.py b/tests/model/test_decoder.py
index 6466739..1b72a10 100644
--- a/tests/model/test_decoder.py
+++ b/tests/model/test_decoder.py
@@ -22,7 +22,7 @@ from model import binarizer_model as model                              # noqa:
 from model import records as rec                                        # noqa: E402
 from model.bin_merge import pack_beats                                  # noqa: E402
 from model.coder_stream import annex_b                                  # noqa: E402
-from model.quantizer import Picture, SliceConfig, SliceSpec, StreamWriter  # noqa: E402
+from model.quantizer import Picture, SliceConfig, SliceSpec, StreamWriter, chroma_mode_of  # noqa: E402
 
 spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "scripts" / "gen_cases.py")
 gen = importlib.util.module_from_spec(spec)
@@ -294,9 +294,10 @@ def test_skipped_ctus(decode):
 # read exactly the quantizer's levels from the final stream. Summed levels
 # equal summed residuals only where scaling is exact, at QP 4 (the scale is
 # 2 to the power of the bit depth minus 8), so RDPCM sequences are coded at
-# QP 4 without QP deltas.
+# QP 4 without QP deltas. An intra transform-skip block of mode 10 or 26 is
+# summed along rows or columns when implicit RDPCM is on.
 
-RANGE_EXTENSION_FLAGS = gen.RANGE_EXTENSION_FLAGS
+RANGE_EXTENSION_FLAGS = gen.RANGE_EXTENSION_FLAGS + (gen.IMPLICIT_RDPCM,)
 
 
 class RecordingPlanner:
@@ -328,22 +329,42 @@ def summed(block, vertical):
     return out
 
 
+def nodes_with_modes(cu):
+    """Every node of a CU's tree with the intra prediction modes of its luma and chroma blocks.
+
+    An NxN CU's four luma blocks take the modes of their partitions, and its
+    chroma takes the mode derived from partition 0's."""
+    intra = cu.mode == "intra"
+    chroma_mode = chroma_mode_of(cu.chroma_mode, cu.luma_modes[0]) if intra else None
+
+    def walk(node, partition):
+        yield node, cu.luma_modes[partition] if intra else None, chroma_mode
+        quarters = intra and cu.part_mode == rec.PART_NxN and node is cu.tree
+        for index, child in enumerate(node.children or ()):
+            yield from walk(child, index if quarters else partition)
+
+    yield from walk(cu.tree, 0)
+
+
 def base_plan(plan, config):
     """The plan as the base revision codes it for the same residual."""
     plan = copy.deepcopy(plan)
     for cu in plan.cus:
         if cu.tree is None:
             continue
-        for node in tree_nodes(cu.tree):
-            blocks = [(0, node.luma if node.log2 == 2 else None)]
+        for node, luma_mode, chroma_mode in nodes_with_modes(cu):
+            blocks = [(0, node.luma if node.log2 == 2 else None, luma_mode)]
             if node.log2 == 3 and node.chroma is not None:
-                blocks += [(1, node.chroma[0]), (2, node.chroma[1])]
-            for c_idx, block in blocks:
+                blocks += [(1, node.chroma[0], chroma_mode), (2, node.chroma[1], chroma_mode)]
+            for c_idx, block, mode in blocks:
                 flag, direction = node.rdpcm[c_idx]
-                coded = (config.explicit_rdpcm_enabled and config.transform_skip_enabled and cu.mode == "inter"
-                         and node.transform_skip[c_idx])
-                if block is not None and coded and flag:
+                skipped = config.transform_skip_enabled and node.transform_skip[c_idx]
+                if block is None or not skipped:
+                    continue
+                if config.explicit_rdpcm_enabled and cu.mode == "inter" and flag:
                     block[:] = summed(block, direction)
+                elif config.implicit_rdpcm_enabled and cu.mode == "intra" and mode in (10, 26):
+                    block[:] = summed(block, mode == 26)
             node.rdpcm = ((0, 0), (0, 0), (0, 0))
     return plan
 
@@ -354,25 +375,35 @@ def base_sequence(sequence):
                        for spec in specs]) for picture, specs in sequence]
 
 
-def decode_against_base(sequence, planner, seed, decode, edit=None):
+def decode_against_base(sequence, planner, seed, decode):
     """Decode the final sequence and its base equivalent; both clean, same pictures."""
-    recorder = RecordingPlanner(planner)
-    writer = StreamWriter(random.Random(seed), junk_fields=True)
-    for picture, specs in sequence:
-        writer.picture(picture, specs, recorder)
-    final_pictures, final_messages = decode(annex_b(writer.streams, sequence))
-
-    config = sequence[0][1][0].config
-    plans = iter([base_plan(plan, config) for plan in recorder.plans])
-    base = base_sequence(sequence)
-    writer = StreamWriter()
-    for picture, specs in base:
-        writer.picture(picture, specs, lambda context: next(plans))
-    base_pictures, base_messages = decode(annex_b(writer.streams, base))
-
+    decode_sequences_against_base([sequence], planner, seed, decode)
+
+
+def decode_sequences_against_base(sequences, planner, seed, decode):
+    """The same for sequences played one after another, each with its own parameter sets."""
+    final_stream = b""
+    base_stream = b""
+    for index, sequence in enumerate(sequences):
+        recorder = RecordingPlanner(planner)
+        writer = StreamWriter(random.Random(seed + index), junk_fields=True)
+        for picture, specs in sequence:
+            writer.picture(picture, specs, recorder)
+        final_stream += annex_b(writer.streams, sequence)
+
+        config = sequence[0][1][0].config
+        plans = iter([base_plan(plan, config) for plan in recorder.plans])
+        base = base_sequence(sequence)
+        writer = StreamWriter()
+        for picture, specs in base:
+            writer.picture(picture, specs, lambda context: next(plans))
+        base_stream += annex_b(writer.streams, base)
+
+    final_pictures, final_messages = decode(final_stream)
+    base_pictures, base_messages = decode(base_stream)
     assert final_messages == []
     assert base_messages == []
-    assert len(final_pictures) == len(sequence)
+    assert len(final_pictures) == sum(len(sequence) for sequence in sequences)
     assert final_pictures == base_pictures
 
 
@@ -439,6 +470,48 @@ def test_rotation_in_inter_pictures_chroma(decode):
     decode_against_base(sequence, gen.rext_planner(random.Random(500)), 5, decode)
 
 
+@pytest.mark.parametrize("seed", range(3))
+def test_implicit_rdpcm(seed, decode):
+    """Random intra and inter CUs, half of the intra modes drawn from 0, 1, 10 and 26.
+
+    Rotation stays off, because the P and B pictures mix intra and inter CUs
+    (see the chroma rotation test above)."""
+    tools = ("implicit_rdpcm_enabled", "explicit_rdpcm_enabled", "persistent_rice_adaptation", "transform_skip_context")
+    sequence = range_sequence(seed, tools, [rec.SLICE_I, rec.SLICE_P, rec.SLICE_B], slice_qp=4,
+                              cu_qp_delta_enabled=0, sign_data_hiding=1)
+    decode_against_base(sequence, gen.rext_planner(random.Random(seed + 600), escape=0.0), seed, decode)
+
+
+def test_implicit_rdpcm_changes_with_the_sequence(decode):
+    """The flag set, clear and set again, each time with a new SPS and IDR picture.
+
+    The first sequence holds intra pictures with rotation, the others an
+    intra and a mixed picture without it. Every picture has 8x8 CUs of
+    transform-skip blocks, whose intra modes are mostly 10 and 26, with
+    levels where sign hiding would hide a sign."""
+    picture = Picture(128, 64)
+    config = replace(gen.IMPLICIT_CONFIG, slice_qp=4)
+    unrotated = replace(config, transform_skip_rotation=0)
+    sequences = [
+        [(picture, [SliceSpec(0, config)]), (picture, [SliceSpec(0, config)])],
+        [(picture, [SliceSpec(0, replace(unrotated, implicit_rdpcm_enabled=0))]),
+         (picture, [SliceSpec(0, replace(unrotated, implicit_rdpcm_enabled=0, slice_type=rec.SLICE_P))])],
+        [(picture, [SliceSpec(0, unrotated)]), (picture, [SliceSpec(0, replace(unrotated, slice_type=rec.SLICE_P))])],
+    ]
+    kinds = ["intra"] * 8 + ["intra", "intra", "mixed", "mixed"] * 2
+    decode_sequences_against_base(sequences, gen.ImplicitRdpcmPlanner(random.Random(65), kinds, escape=0.0), 65,
+                                  decode)
+
+
+def test_implicit_rdpcm_cannot_change_between_slices_of_one_sequence():
+    picture = Picture(128, 64)
+    specs = [SliceSpec(0, gen.IMPLICIT_CONFIG), SliceSpec(1, replace(gen.IMPLICIT_CONFIG, implicit_rdpcm_enabled=0))]
+    writer = StreamWriter()
+    writer.picture(picture, specs, gen.ImplicitRdpcmPlanner(random.Random(66), ["intra", "intra"]))
+    with pytest.raises(ValueError, match="differ between slices"):
+        annex_b(writer.streams, [(picture, specs)])
+
+
 def test_workload(decode):
     """The final revision's workload: an intra picture of rotated blocks and an
     inter picture of RDPCM blocks, each of one prediction mode, so that
diff --git a/tests/model/test_range_extension.py b/tests/model/test_range_extension.py
index 64e0a8d..05d7ff0 100644
--- a/tests/model/test_range_extension.py
+++ b/tests/model/test_range_extension.py
@@ -18,7 +18,7 @@ from model.bins import BYPASS, INIT, Token, coeff_abs_level_remaining   # noqa:
 from model.context_file import ContextFile                              # noqa: E402
 from model.cu_sequencer import CuSequencer, ResidualRequest, RiceMarker  # noqa: E402
 from model.quantizer import (CtuPlan, CuPlan, Picture, PuPlan, SliceConfig,   # noqa: E402
-                             SliceSpec, StreamWriter, TreeNode, zero_block)
+                             SliceSpec, StreamWriter, TreeNode, chroma_mode_of, zero_block)
 from model.residual import Bank, BlockCoder, RiceStatistics            # noqa: E402
 
 
@@ -198,10 +198,14 @@ class OneBlockPlanner:
     FILLERS = ((8, 0, 3), (0, 8, 3), (8, 8, 3), (16, 0, 4), (0, 16, 4), (16, 16, 4), (32, 0, 5), (0, 32, 5),
                (32, 32, 5))
 
-    def __init__(self, levels, mode, rdpcm=((0, 0), (0, 0), (0, 0))):
+    def __init__(self, levels, mode, rdpcm=((0, 0), (0, 0), (0, 0)), luma_modes=(1, 1, 1, 1), chroma_mode=4,
+                 chroma=None):
         self.levels = levels
         self.mode = mode
         self.rdpcm = rdpcm
+        self.luma_modes = list(luma_modes)
+        self.chroma_mode = chroma_mode
+        self.chroma = chroma
 
     def __call__(self, context):
         luma = zero_block(4)
@@ -209,9 +213,13 @@ class OneBlockPlanner:
             luma[y][x] = level
         leaves = [TreeNode(2, luma=luma, transform_skip=(1, 0, 0), rdpcm=self.rdpcm)]
         leaves += [TreeNode(2, luma=zero_block(4)) for _ in range(3)]
-        tree = TreeNode(3, children=leaves, chroma=(zero_block(4), zero_block(4)))
+        chroma = zero_block(4)
+        for (x, y), level in (self.chroma or {}).items():
+            chroma[y][x] = level
+        tree = TreeNode(3, children=leaves, chroma=(chroma, zero_block(4)), transform_skip=(0, 1, 1))
         if self.mode == "intra":
-            cus = [CuPlan(0, 0, 3, "intra", part_mode=rec.PART_NxN, luma_modes=[1] * 4, tree=tree)]
+            cus = [CuPlan(0, 0, 3, "intra", part_mode=rec.PART_NxN, luma_modes=self.luma_modes,
+                          chroma_mode=self.chroma_mode, tree=tree)]
         else:
             cus = [CuPlan(0, 0, 3, "inter", part_mode=rec.PART_2NxN, pus=[PuPlan(merge_flag=0)] * 2, tree=tree)]
         filler = "intra" if self.mode == "intra" else "skip"
@@ -220,11 +228,13 @@ class OneBlockPlanner:
         return CtuPlan(cus)
 
 
-def one_ctu(levels, mode="intra", rdpcm=((0, 0), (0, 0), (0, 0)), **tools):
-    config = SliceConfig(slice_type=rec.SLICE_I if mode == "intra" else rec.SLICE_P, slice_qp=30,
-                         transform_skip_enabled=1, max_depth_intra=1, max_depth_inter=1, **tools)
+def one_ctu(levels, mode="intra", rdpcm=((0, 0), (0, 0), (0, 0)), planner=None, **tools):
+    fields = dict(slice_type=rec.SLICE_I if mode == "intra" else rec.SLICE_P, slice_qp=30,
+                  transform_skip_enabled=1, max_depth_intra=1, max_depth_inter=1)
+    fields.update(tools)
+    config = SliceConfig(**fields)
     writer = StreamWriter()
-    writer.picture(Picture(64, 64), [SliceSpec(0, config)], OneBlockPlanner(levels, mode, rdpcm))
+    writer.picture(Picture(64, 64), [SliceSpec(0, config)], planner or OneBlockPlanner(levels, mode, rdpcm))
     return writer.streams
 
 
@@ -373,3 +383,96 @@ def test_restore_brings_back_the_statistics_after_the_first_ctu_of_the_row():
 
 def test_base_revision_sends_no_markers():
     assert all(kinds(requests) == ["block"] * len(requests) for requests in wavefront_requests("base"))
+
+
+# ============================================================================
+# Implicit RDPCM, sections 7.3.8.11 and 8.4.3
+# ============================================================================
+
+# scan positions 15 and 0 are significant, so sign hiding would hide the sign of (0, 0)
+HIDING_LEVELS = {(3, 3): 1, (0, 0): -1, (1, 1): 1}
+
+
+def test_implicit_rdpcm_codes_every_sign():
+    fields = dict(intra=1, transform_skip=1, sign_hiding=1)
+    hidden = code(dict(HIDING_LEVELS), implicit_rdpcm=0, **fields)
+    coded = code(dict(HIDING_LEVELS), implicit_rdpcm=1, **fields)
+    assert len(elements(hidden, "coeff_sign_flag")) == 2
+    assert [item.value for item in elements(coded, "coeff_sign_flag")] == [0, 0, 1]
+
+
+@pytest.mark.parametrize("chroma_mode, luma_mode, derived", [
+    (4, 10, 10), (4, 26, 26), (4, 9, 9),        # derived mode: the luma mode
+    (1, 10, 26), (2, 26, 10),                   # 26 and 10 where luma has another mode
+    (1, 26, 34), (2, 10, 34),                   # 34 where luma already has that mode
+    (0, 26, 0), (3, 10, 1),
+])
+def test_chroma_mode_derivation(chroma_mode, luma_mode, derived):
+    assert chroma_mode_of(chroma_mode, luma_mode) == derived
+
+
+def implicit_requests(luma_modes, chroma_mode, mode="intra", rdpcm=((0, 0), (0, 0), (0, 0)), **tools):
+    """Blocks of the first 8x8 CU: four luma blocks with a level each, and Cb with the hiding levels."""
+    levels = dict(HIDING_LEVELS)
+    planner = OneBlockPlanner(levels, mode, rdpcm, luma_modes, chroma_mode, chroma=dict(HIDING_LEVELS))
+    planner_blocks = planner.__call__
+
+    def with_every_luma_block(context):
+        plan = planner_blocks(context)
+        for leaf in plan.cus[0].tree.children[1:]:
+            leaf.luma[3][3] = 1
+            leaf.transform_skip = (1, 0, 0)
+        return plan
+
+    config = dict(sign_data_hiding=1, implicit_rdpcm_enabled=1)
+    config.update(tools)
+    streams = one_ctu(None, mode, planner=with_every_luma_block, **config)
+    sequencer = CuSequencer("final")
+    requests = sequencer.code_ctu(model.ctu_records(streams.records)[0])[1]
+    blocks = [item for item in requests if not isinstance(item, RiceMarker)]
+    return blocks[:5], tu_records(streams)[:4]
+
+
+def test_nxn_luma_blocks_take_their_own_modes_and_chroma_that_of_partition_0():
+    blocks, records = implicit_requests([26, 10, 9, 5], chroma_mode=4)
+    assert [block.component for block in blocks] == [0, 0, 0, 0, 1]
+    assert [record.explicit_rdpcm_luma for record in records] == [1, 1, 0, 0]
+    assert [block.implicit_rdpcm for block in blocks] == [1, 1, 0, 0, 1]
+    # chroma, coded with the last block, takes partition 0's mode 26, not the 5 of partition 3
+    assert records[3].explicit_rdpcm_cb == 1
+
+
+@pytest.mark.parametrize("chroma_mode, luma_mode, chroma_implicit", [
+    (4, 10, 1), (1, 10, 1), (2, 26, 1), (1, 26, 0), (2, 10, 0), (0, 10, 0), (3, 26, 0)])
+def test_chroma_follows_the_derived_mode(chroma_mode, luma_mode, chroma_implicit):
+    blocks, records = implicit_requests([luma_mode, 1, 1, 1], chroma_mode)
+    assert blocks[4].component == 1
+    assert blocks[4].implicit_rdpcm == chroma_implicit
+    assert records[3].explicit_rdpcm_cb == chroma_implicit
+    assert records[3].explicit_rdpcm_cr == chroma_implicit
+
+
+def test_implicit_rdpcm_needs_its_flag_and_transform_skip():
+    blocks, _ = implicit_requests([10, 26, 10, 26], 4, implicit_rdpcm_enabled=0)
+    assert [block.implicit_rdpcm for block in blocks] == [0] * 5
+    blocks, _ = implicit_requests([10, 26, 10, 26], 4, transform_skip_enabled=0)
+    assert [block.implicit_rdpcm for block in blocks] == [0] * 5
+
+
+def test_inter_cus_keep_bits_8_6_and_4_as_explicit_rdpcm_flags():
+    blocks, records = implicit_requests([1] * 4, 4, mode="inter", rdpcm=((1, 0), (0, 0), (0, 0)),
+                                        explicit_rdpcm_enabled=1)
+    assert records[0].explicit_rdpcm_luma == 1
+    assert (blocks[0].explicit_rdpcm_coded, blocks[0].explicit_rdpcm, blocks[0].implicit_rdpcm) == (1, 1, 0)
+    assert all(block.implicit_rdpcm == 0 for block in blocks)
+
+
+def test_base_revision_refuses_the_flag():
+    streams = one_ctu({(3, 3): 1}, implicit_rdpcm_enabled=1)
+    with pytest.raises(ValueError, match="implicit_rdpcm_enabled"):
+        CuSequencer("base").code_ctu(model.ctu_records(streams.records)[0])
+
+
+def test_slice_record_bit_5_holds_the_flag():
+    config = SliceConfig(implicit_rdpcm_enabled=1)
+    assert config.record(0) ^ SliceConfig().record(0) == 1 << 5
