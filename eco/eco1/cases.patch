Cases of revision B's model, written by scripts/revb_cases_patch.py
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,7 +29,7 @@
    NAME.cands.hex       33      one expected candidate beat in order: bit 128 ``cand_last``,
                                 bits 127:0 ``cand_data``, bits 131:129 zero
    NAME.weights.hex     8       WEIGHT0 to WEIGHT3 of each window, four lines a window
-   NAME.meta.hex        8       the eleven words of the table below
+   NAME.meta.hex        8       the twelve words of the table below
    NAME.windows.hex     8       one line a window: cell beats in 31:16, candidate beats in 15:0
    NAME.joins.hex       8, 16   the number of entries, then one line for each cell-list word that
                                 takes joins: reads allowed in 63:48, the word in 47:0
@@ -53,11 +53,14 @@
 walks can be in flight when extraction stops. The generator fails when two
 cells of one case have the same cell-list word and different counts.
 
-The meta file holds these words, in order. Words 3 to 9 are totals over the
-case, modulo 2^16, except in ``inflight``, where they count its first two
-windows once, because the other two are the same cells under the second
-weight set and the generator checks that their counts are equal.
-``CONFLICTS`` depends on cycle timing and is not predicted.
+The meta file holds these words, in order. Words 3 to 10 are totals over the
+case, modulo 2^16, in the order of the status registers, except in
+``inflight``, where they count its first two windows once, because the
+other two are the same cells under the second weight set and the generator
+checks that their counts are equal. ``CONFLICTS`` is predicted for lanes
+that start every iteration in the same cycle and issue the same requests in
+every iteration, one a cycle in slot order and one idle cycle for a cell
+without used neighbors, under the grant rule of revision B.
 
 .. table:: Meta words
 
@@ -74,7 +77,8 @@
    7     OVERFLOWS
    8     CANDIDATES
    9     REJECTED
-   10    ITERATIONS of the last window
+   10    CONFLICTS
+   11    ITERATIONS of the last window
    ====  ================================
 
 2 Cases
@@ -91,8 +95,9 @@
    ========  =======  ======================================================================
    workload  6        reference windows of the cycle budget, 48 tracks of eight cells with
                       three false neighbors each, all chains kept
-   random    8        random windows of 40 to 384 cells linked mostly one layer inward, with
-                      invalid and forward neighbors, repeated hits and bank conflicts
+   random    11       random windows of 40 to 384 cells linked mostly one layer inward, with
+                      invalid and forward neighbors, repeated hits and bank conflicts, then
+                      the three conflict windows of section 3
    limits    6        a full window, a window of 385 cells, a single cell, invalid and
                       forward neighbors, 128 three-cell tracks (overflow at the 128th chain),
                       and ten-layer tracks that still rise in the seventh iteration
@@ -229,3 +234,29 @@
 most 24 cycles high (design review case M8). Each window then waits
 thousands of cycles for the sorter to empty while the cleaner holds the one
 before, and the run requires the input to stall for at least 4,500 cycles.
+
+3 Revision B windows
+====================
+
+The conflict windows at the end of ``random`` have 36 cells each. The three
+cells of slot 0 have no neighbors. Every other cell lists as neighbor ``j``
+the cell ``j + 1`` slots below it in the lane of the ``j``-th bank given for
+its lane, where that slot exists.
+The table gives the predicted ``CONFLICTS`` of each window under both grant
+rules and the longest run of losses of lanes 0, 1 and 2 under revision B.
+
+.. table:: Conflict windows
+
+   ======  ==========  ==========  ==========  ==========  ==========  ==========
+   Window  Lane 0      Lane 1      Lane 2      Rev. B      Rev. A      Losses
+   ======  ==========  ==========  ==========  ==========  ==========  ==========
+   starve  2, 2, 2, 2  1           2, 2, 2, 2  392         266         1, 0, 2
+   pairs   0, 0, 1, 1  0, 0, 0, 0  0, 0, 0, 0  917         560         2, 2, 3
+   three   1, 1, 1, 1  1, 1, 1, 1  1, 1, 1, 1  1,561       798         2, 2, 3
+   ======  ==========  ==========  ==========  ==========  ==========  ==========
+
+In ``starve`` lane 0 keeps bank 2 busy, so under revision A lane 2 waits for
+every request of lane 0. In ``pairs`` lane 0 leaves bank 0 after two wins,
+so lanes 1 and 2 qualify together. In ``three`` every lane asks bank 1 in
+every cycle, and lane 2 reaches its bound of three losses. The probe bench
+checks every grant of the ``random`` run against the rule.
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/apbhold.meta.hex b/tests/cases/apbhold.meta.hex
--- a/tests/cases/apbhold.meta.hex
+++ b/tests/cases/apbhold.meta.hex
@@ -8,4 +8,5 @@
 00000000
 0000000f
 00000108
+00000b8f
 00000005
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/config.meta.hex b/tests/cases/config.meta.hex
--- a/tests/cases/config.meta.hex
+++ b/tests/cases/config.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000018
 00000018
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/cross.meta.hex b/tests/cases/cross.meta.hex
--- a/tests/cases/cross.meta.hex
+++ b/tests/cases/cross.meta.hex
@@ -8,4 +8,5 @@
 00000004
 00000008
 000001f8
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/deep.meta.hex b/tests/cases/deep.meta.hex
--- a/tests/cases/deep.meta.hex
+++ b/tests/cases/deep.meta.hex
@@ -8,4 +8,5 @@
 00000000
 0000000c
 00000118
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/depths.meta.hex b/tests/cases/depths.meta.hex
--- a/tests/cases/depths.meta.hex
+++ b/tests/cases/depths.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000006
 00000024
+000000fc
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/forest.meta.hex b/tests/cases/forest.meta.hex
--- a/tests/cases/forest.meta.hex
+++ b/tests/cases/forest.meta.hex
@@ -8,4 +8,5 @@
 00000007
 00000016
 0000036a
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/fork.meta.hex b/tests/cases/fork.meta.hex
--- a/tests/cases/fork.meta.hex
+++ b/tests/cases/fork.meta.hex
@@ -9,3 +9,4 @@
 00000004
 00000001
 00000006
+00000006
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.meta.hex b/tests/cases/ghost.meta.hex
--- a/tests/cases/ghost.meta.hex
+++ b/tests/cases/ghost.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000001
 0000002f
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/groups.meta.hex b/tests/cases/groups.meta.hex
--- a/tests/cases/groups.meta.hex
+++ b/tests/cases/groups.meta.hex
@@ -8,4 +8,5 @@
 0000000c
 0000001c
 000005e4
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/inflight.meta.hex b/tests/cases/inflight.meta.hex
--- a/tests/cases/inflight.meta.hex
+++ b/tests/cases/inflight.meta.hex
@@ -8,4 +8,5 @@
 00000000
 0000000b
 0000002e
+0000017d
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/j1.meta.hex b/tests/cases/j1.meta.hex
--- a/tests/cases/j1.meta.hex
+++ b/tests/cases/j1.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000003
 00000003
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/j4.meta.hex b/tests/cases/j4.meta.hex
--- a/tests/cases/j4.meta.hex
+++ b/tests/cases/j4.meta.hex
@@ -8,4 +8,5 @@
 00000001
 00000001
 0000007f
+00000d9e
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/j6.meta.hex b/tests/cases/j6.meta.hex
--- a/tests/cases/j6.meta.hex
+++ b/tests/cases/j6.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000002
 00000002
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/joins.meta.hex b/tests/cases/joins.meta.hex
--- a/tests/cases/joins.meta.hex
+++ b/tests/cases/joins.meta.hex
@@ -8,4 +8,5 @@
 00000002
 0000001a
 000001b3
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/limits.meta.hex b/tests/cases/limits.meta.hex
--- a/tests/cases/limits.meta.hex
+++ b/tests/cases/limits.meta.hex
@@ -8,4 +8,5 @@
 00000001
 0000010e
 00000000
+000000c6
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/nested.meta.hex b/tests/cases/nested.meta.hex
--- a/tests/cases/nested.meta.hex
+++ b/tests/cases/nested.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000004
 0000000c
+000000a8
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ordered.meta.hex b/tests/cases/ordered.meta.hex
--- a/tests/cases/ordered.meta.hex
+++ b/tests/cases/ordered.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000100
 00000000
+00000000
 00000006
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/racing.meta.hex b/tests/cases/racing.meta.hex
--- a/tests/cases/racing.meta.hex
+++ b/tests/cases/racing.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000014
 00000014
+00000126
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.cands.hex b/tests/cases/random.cands.hex
--- a/tests/cases/random.cands.hex
+++ b/tests/cases/random.cands.hex
@@ -32,3 +32,10 @@
 01def9317340f7d2234dbf79ca85cc400
 021ea7000000e303b42b62775ac6d51d0
 100000000000000000000000000000000
+00188900100400700a00d010013016816
+00200900200500800b00e011014017817
+100000000000000000000000000000000
+00222900000300600900c00f012017817
+100000000000000000000000000000000
+00298900100400700a00d010013017817
+100000000000000000000000000000000
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.cells.hex b/tests/cases/random.cells.hex
--- a/tests/cases/random.cells.hex
+++ b/tests/cases/random.cells.hex
@@ -1391,3 +1391,111 @@
 000000095394bf8026bb927ef
 095595592d90e7f82b1fd45da
 100090f92c9066e3072f88b8c
+2000000000000fb81e0800000
+0000000000000f8be20801001
+0000000000000fc3f40802002
+000000000080205c1e1803003
+0000000000801013e91804004
+0000000000802034101805005
+0000000802805057f02806006
+0000000000804fa7e42807007
+0000000802805fdffd2808008
+0000802805808fcbf83809009
+0000000000807fcfff380a00a
+000080280580801c0e380b00b
+080280580880b0640d480c00c
+000000000080afc01b480d00d
+080280580880bfdbfb480e00e
+080580880b80e05418580f00f
+000000000080d064145810010
+080580880b80ef93e95811011
+080880b80e811fcbf96812012
+0000000000810033fe6813013
+080880b80e81103c0b6814014
+080b80e811814fb40b7815015
+0000000000813febf87816016
+080b80e811814fd7fb7817017
+080e811814817f88128818018
+0000000000816028098819019
+080e811814817ffbe3881a01a
+081181481781a03006981b01b
+0000000000819fc7e3981c01c
+081181481781af9c19981d01d
+081481781a81d04c04a81e01e
+000000000081cfd80fa81f01f
+081481781a81d00004a820020
+081781a81d820fd7e8b821021
+000000000081f03c0db822022
+181781a81d82007005b823023
+200000000000002c080800000
+00000000000000701c0801001
+0000000000000fdbfa0802002
+0000000000800fcff51803003
+000000000080004bf51804004
+000000000080004ff41805005
+0000000800803fdc092806006
+0000000800803fec092807007
+0000000800803fdc192808008
+0000801803806077f13809009
+0000800803806047e5380a00a
+0000800803806023e2380b00b
+0801804806809fc3ea480c00c
+0800803806809fabed480d00d
+0800803806809fac10480e00e
+080480780980c02be4580f00f
+080380680980cfec1d5810010
+080380680980c047e25811011
+080780a80c80ffac0a6812012
+080680980c80f074056813013
+080680980c80f0240d6814014
+080a80d80f812fd3f97815015
+080980c80f812057e97816016
+080980c80f812fbc187817017
+080d810812815ffc168818018
+080c80f812815017e28819019
+080c80f812815fec10881a01a
+08108138158180000d981b01b
+080f812815818fc81a981c01c
+080f8128158180341e981d01d
+081381681881b0241da81e01e
+081281581881bfbbe4a81f01f
+081281581881bfd01ba820020
+081681981b81e02806b821021
+081581881b81ef9fe4b822022
+181581881b81eff419b823023
+200000000000004fe80800000
+0000000000000fec0b0801001
+0000000000000057ff0802002
+0000000000801047f01803003
+0000000000801028021804004
+0000000000801013e61805005
+0000000801804f97f52806006
+0000000801804054172807007
+0000000801804fd0062808008
+0000801804807070063809009
+0000801804807f901e380a00a
+0000801804807ffc11380b00b
+080180480780a0501d480c00c
+080180480780afb3e5480d00d
+080180480780a0140d480e00e
+080480780a80dfabf4580f00f
+080480780a80d063f75810010
+080480780a80d028005811011
+080780a80d810044006812012
+080780a80d810034196813013
+080780a80d810fcc1a6814014
+080a80d810813017f27815015
+080a80d810813fe7fd7816016
+080a80d810813ff00b7817017
+080d810813816fe3e58818018
+080d810813816043fe8819019
+080d81081381600c15881a01a
+0810813816819fb3f9981b01b
+0810813816819fc807981c01c
+0810813816819fdff5981d01d
+081381681981cfafffa81e01e
+081381681981cf8c08a81f01f
+081381681981c073e9a820020
+081681981c81f04415b821021
+081681981c81f0241eb822022
+181681981c81ffec17b823023
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.joins.hex b/tests/cases/random.joins.hex
--- a/tests/cases/random.joins.hex
+++ b/tests/cases/random.joins.hex
@@ -1,4 +1,4 @@
-0000008c
+0000009e
 0004000197708593
 0002003de9978fb9
 0002003f8e9027c4
@@ -10,13 +10,19 @@
 0007017dd04c3b67
 00020180b0860f2e
 0004018228afcf1e
+000201c0e380b00b
 0002023eed2f8970
+0003028021804004
+000302be4580f00f
 000603015cd814db
 00020302885e0b6a
 00020340d5c0408b
 000c0340e58feeac
+0002034101805005
+0003034196813013
 0003037de4ec2260
 000203814d249f28
+000203c0b6814014
 0009047f313ecca8
 0003047f338a66dc
 00020480c6e29e86
@@ -27,11 +33,13 @@
 0005053e982641fa
 0004053eda0495c3
 00080540c47e9bbe
+0003054172807007
 000205fff9e19052
 000406012fe32082
 000206019f43cd04
 000306027df740ca
 000b063d98586223
+0003063f75810010
 0004064035424f40
 00030640b2b265ac
 0002067dc2d2d400
@@ -40,6 +48,7 @@
 00060681b3af3ae5
 000406828f99748b
 000206bf35e2dd63
+0003077f13809009
 0004077f480dcc21
 000307c2095e8f6e
 000307c236d47eaa
@@ -98,7 +107,9 @@
 0004f881afc2fcc4
 0002f8c110251d08
 000af8fee9b1c218
+0003f901e380a00a
 0007f93ddbebd9a2
+0002f93e95811011
 0004f941fef38bcc
 001ff97df08e0012
 000ff9be2cfe6059
@@ -113,15 +124,19 @@
 0002fabdc443f41c
 0004fabe13c83673
 0007fabecfae4327
+0003fac0a6812012
 0003fb022e30aed5
+0003fb3e5480d00d
 0002fb7d8af5d9d1
 0006fbc1fe6bb183
 000efc01c5fa8453
 000dfc3de2cbed0a
+0003fc3ea480c00c
 0002fc3ea5f8f1bf
 0003fc417ebd8741
 0002fc4252c04602
 0012fcc0452f36e8
+0003fcff51803003
 0002fd005eead56b
 0005fd010a06c78e
 0003fd01c2e35584
@@ -129,6 +144,9 @@
 0002fd7e30371058
 0002fd814608751d
 0003fd8258d7ba03
+0002fdbfb480e00e
+0003fdc092806006
+0002fdffd2808008
 000afe7dd302ece7
 0005fe7e4814ee8c
 000dfe7f1973feae
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.meta.hex b/tests/cases/random.meta.hex
--- a/tests/cases/random.meta.hex
+++ b/tests/cases/random.meta.hex
@@ -1,11 +1,12 @@
-00000571
-00000022
-00000008
-00000008
+000005dd
+00000029
+0000000b
+0000000b
 00000000
-000001fa
-000001de
+0000021c
+000001fc
 00000002
-0000001a
-000001e0
+0000001e
+000001fe
+000029df
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.weights.hex b/tests/cases/random.weights.hex
--- a/tests/cases/random.weights.hex
+++ b/tests/cases/random.weights.hex
@@ -30,3 +30,15 @@
 10101010
 10101010
 10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
+10101010
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.windows.hex b/tests/cases/random.windows.hex
--- a/tests/cases/random.windows.hex
+++ b/tests/cases/random.windows.hex
@@ -6,3 +6,6 @@
 00e00005
 007e0009
 017e0003
+00240003
+00240002
+00240002
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ring.meta.hex b/tests/cases/ring.meta.hex
--- a/tests/cases/ring.meta.hex
+++ b/tests/cases/ring.meta.hex
@@ -8,4 +8,5 @@
 00000003
 00000025
 0000015b
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/searched.meta.hex b/tests/cases/searched.meta.hex
--- a/tests/cases/searched.meta.hex
+++ b/tests/cases/searched.meta.hex
@@ -8,4 +8,5 @@
 00000004
 0000000c
 000001f4
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/short.meta.hex b/tests/cases/short.meta.hex
--- a/tests/cases/short.meta.hex
+++ b/tests/cases/short.meta.hex
@@ -8,4 +8,5 @@
 00000000
 0000002b
 00000000
+00000000
 00000005
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/snapshot.meta.hex b/tests/cases/snapshot.meta.hex
--- a/tests/cases/snapshot.meta.hex
+++ b/tests/cases/snapshot.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000010
 00000010
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/spread.meta.hex b/tests/cases/spread.meta.hex
--- a/tests/cases/spread.meta.hex
+++ b/tests/cases/spread.meta.hex
@@ -8,4 +8,5 @@
 00000004
 0000000c
 000001f4
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/tight.meta.hex b/tests/cases/tight.meta.hex
--- a/tests/cases/tight.meta.hex
+++ b/tests/cases/tight.meta.hex
@@ -8,4 +8,5 @@
 00000003
 00000009
 00000177
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/track.meta.hex b/tests/cases/track.meta.hex
--- a/tests/cases/track.meta.hex
+++ b/tests/cases/track.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000030
 00000000
+0000045c
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/trunk.meta.hex b/tests/cases/trunk.meta.hex
--- a/tests/cases/trunk.meta.hex
+++ b/tests/cases/trunk.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000001
 00000078
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/wide_sum.meta.hex b/tests/cases/wide_sum.meta.hex
--- a/tests/cases/wide_sum.meta.hex
+++ b/tests/cases/wide_sum.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000001
 00000001
+00000015
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/workload.meta.hex b/tests/cases/workload.meta.hex
--- a/tests/cases/workload.meta.hex
+++ b/tests/cases/workload.meta.hex
@@ -8,4 +8,5 @@
 00000000
 00000120
 00000000
+00000000
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/writes.meta.hex b/tests/cases/writes.meta.hex
--- a/tests/cases/writes.meta.hex
+++ b/tests/cases/writes.meta.hex
@@ -8,4 +8,5 @@
 00000002
 00000080
 00000080
+0000001c
 00000007
