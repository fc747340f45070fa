diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -541,6 +541,7 @@
     assert len(results) == len(case.packs), f"{case.name}: descriptors cut {len(results)} packs"
     for pack, result in zip(case.packs, results):
         assert result.table.descriptors == len(pack.words)
+        assert result.padding == model.padding_tokens(result.table)
 
     for index, check in case.checks.items():
         check(results[index].tile)
@@ -563,10 +564,12 @@
     write_lines(folder / "ing.hex", 32, beats)
     write_lines(folder / "drn.hex", 64, [beat for result in results for beat in result.drain])
     write_lines(folder / "info.hex", 8, info)
+    write_lines(folder / "padding.hex", 8, [result.padding for result in results])
     return {
         "packs": len(results), "descriptors": len(words), "beats": len(beats), "blocks": blocks,
         "drain": model.TILE_BEATS * len(results), "errors": errors, "finite": all_finite,
         "pack_blocks": [result.blocks for result in results],
+        "padding": model.padding_count(result.table for result in results),
     }
 
 
@@ -647,13 +650,14 @@
         "---------",
         "",
         "Each folder holds the descriptors (``desc.hex``), the raw ingress beats (``ing.hex``), the",
-        "expected drain beats (``drn.hex``) and the counts and flags that the testbench checks",
-        "(``info.hex``).",
+        "expected drain beats (``drn.hex``), the counts and flags that the testbench checks",
+        "(``info.hex``) and the padding tokens N - T of each pack, which ``PADDING`` adds up",
+        "(``padding.hex``).",
         "",
     ]
-    header = ("case", "packs", "ingress beats", "blocks", "drain beats", "ERROR")
+    header = ("case", "packs", "ingress beats", "blocks", "drain beats", "ERROR", "padding")
     lines += rst_table(header, [(name, str(row["packs"]), str(row["beats"]), str(row["blocks"]), str(row["drain"]),
-                                 f"0x{row['errors']:X}") for name, row, _ in rows])
+                                 f"0x{row['errors']:X}", str(row["padding"])) for name, row, _ in rows])
     lines.append("")
     lines.append("The cases carry the following traffic.")
     lines.append("")
@@ -688,7 +692,7 @@
         row = build(case, target / case.name)
         print(f"{case.name}: {row['descriptors']} descriptors, {row['beats']} ingress beats, "
               f"{row['blocks']} blocks {row['pack_blocks']}, {row['drain']} drain beats, "
-              f"ERROR 0x{row['errors']:X}, finite {int(row['finite'])}", flush=True)
+              f"ERROR 0x{row['errors']:X}, padding {row['padding']}, finite {int(row['finite'])}", flush=True)
         rows.append((case.name, row, case.summary))
 
     part_rows = []
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -695,6 +695,73 @@
         raise AssertionError("misaligned ingress stream accepted")
 
 
+# Padding count
+
+def test_padding_count():
+    d = model.descriptor
+
+    # No padding, padding with a short last block, all padding and N = 0
+    packs = model.split_packs([
+        d(0, 40, last=True),
+        d(0, 15), d(15, 1, pad=True), d(16, 25), d(41, 7, pad=True, last=True),
+        d(0, 32, pad=True, last=True),
+        d(0, 0, last=True),
+    ])
+    assert [model.padding_tokens(pack) for pack in packs] == [0, 8, 32, 0]
+    assert model.padding_count(packs) == 40
+
+    # Tokens at N and above in the last chunk are not padding
+    assert model.padding_tokens(model.split_packs([d(0, 20, last=True)])[0]) == 0
+
+    # Lengths as the error rules take them
+    packs = model.split_packs([d(0, 20), d(7, 4100, pad=True), d(0, 3, pad=True, last=True),
+                               d(0, 5, pad=True), d(5, 0, pad=True), d(5, 3, last=True)])
+    assert [model.padding_tokens(pack) for pack in packs] == [4076, 5]
+
+    # A pack ended by the segment count keeps only its own segments
+    words = [d(n, 1, pad=bool(n % 2)) for n in range(64)] + [d(0, 9, pad=True, last=True)]
+    packs = model.split_packs(words)
+    assert [model.padding_tokens(pack) for pack in packs] == [32, 9]
+
+    # Count on from an earlier value, modulo 2**32
+    assert model.padding_count(packs, start=0xFFFFFFF0) == 0x19
+    assert model.padding_count([], start=7) == 7
+
+
+def test_padding_against_keep_mask():
+    rng = random.Random(37)
+    for _ in range(200):
+        words = []
+        for _ in range(rng.randint(1, 90)):
+            start = rng.choice((0, rng.randrange(4096)))
+            length = rng.choice((0, rng.randint(1, 100), rng.randint(1, 5000)))
+            words.append(model.descriptor(start, length, rng.random() < 0.4, rng.random() < 0.1))
+        words.append(model.descriptor(0, 0, last=True))
+        packs = model.split_packs(words)
+        expected = 0
+        for pack in packs:
+            padding = pack.tokens - sum(model.keep_mask(pack))
+            assert model.padding_tokens(pack) == padding
+            expected += padding
+        assert model.padding_count(packs) == expected
+
+
+def test_padding_of_pack_results():
+    d = model.descriptor
+    x_raw = [[0x38] * 48 for _ in range(model.ROWS)]
+    dy_raw = [[0x3C] * 48 for _ in range(model.COLUMNS)]
+    words = [d(0, 15), d(15, 1, pad=True), d(16, 25), d(41, 7, pad=True, last=True)]
+    result = run_single(words, x_raw, dy_raw)
+    assert result.padding == 8 and result.kept == 40
+
+    # All padding, and N = 0
+    x_short = [row[:32] for row in x_raw]
+    dy_short = [column[:32] for column in dy_raw]
+    result = run_single([d(0, 32, pad=True, last=True)], x_short, dy_short)
+    assert result.padding == 32 and result.kept == 0
+    assert run_single([d(0, 0, last=True)], None, None).padding == 0
+
+
 # Drain
 
 def test_drain_order():
diff -ruN a/model/wge_model.py b/model/wge_model.py
--- a/model/wge_model.py
+++ b/model/wge_model.py
@@ -20,6 +20,9 @@
 ERROR_OVERFLOW = 0x4
 ERROR_COUNT = 0x8
 
+# PADDING wraps at 32 bits
+PADDING_MODULUS = 1 << 32
+
 FP32_NAN = 0x7FC00000
 FP32_POS_INF = 0x7F800000
 FP32_NEG_INF = 0xFF800000
@@ -356,6 +359,16 @@
     return mask
 
 
+def padding_tokens(table):
+    """Padding tokens N - T of a pack, each token position counted once."""
+    return sum(segment.length for segment in table.segments if segment.pad)
+
+
+def padding_count(tables, start=0):
+    """PADDING after a run of packs, counted on from start."""
+    return (start + sum(padding_tokens(table) for table in tables)) % PADDING_MODULUS
+
+
 def chunk_count(tokens):
     return -(-tokens // CHUNK_TOKENS)
 
@@ -449,6 +462,10 @@
     tile: list
     drain: list
 
+    @property
+    def padding(self):
+        return self.table.tokens - self.kept
+
 
 def run_pack(table, beats, depth):
     """Tile and drain beats of one pack from its table and raw beats."""
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,22 +13,23 @@
 ---------
 
 Each folder holds the descriptors (``desc.hex``), the raw ingress beats (``ing.hex``), the
-expected drain beats (``drn.hex``) and the counts and flags that the testbench checks
-(``info.hex``).
+expected drain beats (``drn.hex``), the counts and flags that the testbench checks
+(``info.hex``) and the padding tokens N - T of each pack, which ``PADDING`` adds up
+(``padding.hex``).
 
-===========  =====  =============  ======  ===========  =====
-case         packs  ingress beats  blocks  drain beats  ERROR
-===========  =====  =============  ======  ===========  =====
-workload     1      3072           16      1024         0x0
-padded       5      9984           44      5120         0x0
-special      3      2112           9       3072         0x0
-short_packs  8      2688           14      8192         0x0
-empty        3      1728           8       3072         0x0
-desc_errors  7      101760         16      7168         0xF
-random       5      5568           27      5120         0x0
-small_a      1      576            3       1024         0x0
-small_b      1      960            4       1024         0x0
-===========  =====  =============  ======  ===========  =====
+===========  =====  =============  ======  ===========  =====  =======
+case         packs  ingress beats  blocks  drain beats  ERROR  padding
+===========  =====  =============  ======  ===========  =====  =======
+workload     1      3072           16      1024         0x0    0
+padded       5      9984           44      5120         0x0    132
+special      3      2112           9       3072         0x0    27
+short_packs  8      2688           14      8192         0x0    0
+empty        3      1728           8       3072         0x0    36
+desc_errors  7      101760         16      7168         0xF    8244
+random       5      5568           27      5120         0x0    37
+small_a      1      576            3       1024         0x0    5
+small_b      1      960            4       1024         0x0    12
+===========  =====  =============  ======  ===========  =====  =======
 
 The cases carry the following traffic.
 
diff -ruN a/tests/cases/desc_errors/padding.hex b/tests/cases/desc_errors/padding.hex
--- a/tests/cases/desc_errors/padding.hex
+++ b/tests/cases/desc_errors/padding.hex
@@ -0,0 +1,7 @@
+00000000
+00000000
+00000008
+00000fec
+00000ff0
+00000046
+0000000a
diff -ruN a/tests/cases/empty/padding.hex b/tests/cases/empty/padding.hex
--- a/tests/cases/empty/padding.hex
+++ b/tests/cases/empty/padding.hex
@@ -0,0 +1,3 @@
+00000004
+00000020
+00000000
diff -ruN a/tests/cases/padded/padding.hex b/tests/cases/padded/padding.hex
--- a/tests/cases/padded/padding.hex
+++ b/tests/cases/padded/padding.hex
@@ -0,0 +1,5 @@
+00000008
+00000003
+00000001
+0000000f
+00000069
diff -ruN a/tests/cases/random/padding.hex b/tests/cases/random/padding.hex
--- a/tests/cases/random/padding.hex
+++ b/tests/cases/random/padding.hex
@@ -0,0 +1,5 @@
+00000000
+00000005
+00000019
+00000000
+00000007
diff -ruN a/tests/cases/short_packs/padding.hex b/tests/cases/short_packs/padding.hex
--- a/tests/cases/short_packs/padding.hex
+++ b/tests/cases/short_packs/padding.hex
@@ -0,0 +1,8 @@
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/small_a/padding.hex b/tests/cases/small_a/padding.hex
--- a/tests/cases/small_a/padding.hex
+++ b/tests/cases/small_a/padding.hex
@@ -0,0 +1 @@
+00000005
diff -ruN a/tests/cases/small_b/padding.hex b/tests/cases/small_b/padding.hex
--- a/tests/cases/small_b/padding.hex
+++ b/tests/cases/small_b/padding.hex
@@ -0,0 +1 @@
+0000000c
diff -ruN a/tests/cases/special/padding.hex b/tests/cases/special/padding.hex
--- a/tests/cases/special/padding.hex
+++ b/tests/cases/special/padding.hex
@@ -0,0 +1,3 @@
+00000004
+00000017
+00000000
diff -ruN a/tests/cases/workload/padding.hex b/tests/cases/workload/padding.hex
--- a/tests/cases/workload/padding.hex
+++ b/tests/cases/workload/padding.hex
@@ -0,0 +1 @@
+00000000
