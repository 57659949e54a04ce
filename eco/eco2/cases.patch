Cases of revision B's model, written by scripts/revb_cases_patch.py
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -103,7 +103,9 @@
                       and ten-layer tracks that still rise in the seventh iteration
    trunk     1        121 cells of lane 0 that list one seven-cell trunk: 121 chains of eight
                       cells, 120 of them joined at the trunk's count-6 cell
-   ghost     1        a best track and 47 chains that each share one of its hits
+   ghost     5        a best track and 47 chains that each share one of its hits, five of
+                      them only its innermost hit, then the four cleaning windows of
+                      section 3
    short     8        windows of 10 to 30 cells that reuse the same hit indices
    fork      1        two count-5 cells on one count-4 predecessor; the later walk joins,
                       has chi-square 20 and leaves, the earlier one (898) is rejected
@@ -260,3 +262,61 @@
 so lanes 1 and 2 qualify together. In ``three`` every lane asks bank 1 in
 every cycle, and lane 2 reaches its bound of three losses. The probe bench
 checks every grant of the ``random`` run against the rule.
+
+The cleaning windows at the end of ``ghost`` are numbered within the case
+from the ghost window, which is 0. Windows 1 to 3 hold tracks of the given
+hits, sent track by track with their own track in ``nb0``. Within one length
+the tracks rank in the order listed, and every track leaves whole, leaves
+shortened or is rejected as below. Hits are listed outermost first.
+
+.. table:: Cleaning windows
+
+   ======  ============================================  ==========  ==========================================
+   Window  Hits                                          Outcome     Reason
+   ======  ============================================  ==========  ==========================================
+   1       100 to 107, 37                                whole       first chain; 37 was claimed in ``ghost``
+   1       110 to 117, 37                                shortened   nine hits, slot 8 cleared
+   1       120 to 127, 4095                              whole       follows a shortened chain of eight hits
+   1       130 to 136, 100                               shortened   innermost is the outermost hit of another
+   1       140 to 145, 117                               shortened   innermost claimed by a shortened chain
+   1       220 to 225, 4095                              shortened   largest hit index as the innermost
+   1       190, 102, 191, 192, 193, 103                  rejected    innermost and another hit claimed
+   1       150 to 154, 37                                shortened   innermost claimed by the first chain
+   1       160 to 163, 130                               shortened   five hits leave as four
+   1       0, 170 to 173                                 whole       a cleared slot claims no hit 0
+   1       200, 201, 104, 202, 203                       rejected    a hit other than the innermost claimed
+   1       180, 181, 182, 101                            rejected    four hits would leave three
+   1       183, 184, 185, 180                            whole       180 belongs to a rejected chain only
+   2       1, 2, 3, 4, 5                                 whole
+   2       6, 5, 7, 8, 5                                 rejected    innermost repeats a claimed earlier hit
+   2       6, 7, 6, 8, 5                                 shortened   repeated hit kept twice
+   2       9, 10, 11, 12, 9                              whole       innermost repeats an unclaimed hit
+   3       40 to 44, 37, 37                              whole       first chain, repeats its innermost
+   3       46 to 49, 37                                  shortened   same innermost as the first chain
+   3       50 to 53, 50                                  whole       innermost repeats an unclaimed hit
+   ======  ============================================  ==========  ==========================================
+
+Windows 1 and 3 use one claimed-hit SRAM, so a flag left from window 1
+would reject the first chain of window 3.
+
+Window 4 holds two chains of eight cells, cells 0 to 7 and 12 to 19, each
+joined at its innermost cell (0 and 12) by a walk of four own cells. Cell
+``k`` of a claimer has count ``k`` and hits ``600 + k`` (inner) and
+``601 + k`` (outer) in the first pair, ``700 + k`` and ``701 + k`` in the
+second. The hits of the first pair are consistent, so the joiner's cell above
+the junction has inner hit 601, the junction's outer hit, and the joined
+chain shares two hits with its claimer. The joiner of the second pair has
+inner hit 749 there and shares only hit 700.
+
+The chains of window 4 rank in the order below.
+
+.. table:: Join at the innermost cell
+
+   ============  ======================  ==========
+   Cells         Hits                    Outcome
+   ============  ======================  ==========
+   7 to 0        608 to 600              whole
+   19 to 12      708 to 700              whole
+   11 to 8, 0    653 to 650, 601, 600    rejected
+   23 to 20, 12  753 to 749, 700         shortened
+   ============  ======================  ==========
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/apbhold.cands.hex b/tests/cases/apbhold.cands.hex
--- a/tests/cases/apbhold.cands.hex
+++ b/tests/cases/apbhold.cands.hex
@@ -10,6 +10,7 @@
 100000000000000000000000000000000
 003e59049dedb249196f8b392640ebb24
 009479543a3ef8541169b314c9413c8b1
+0ffff6000000000c2b8513966293d6100
 018c5500000000000071b7e289f38e183
 0002a40000000000000004ec2cafb4ad6
 100000000000000000000000000000000
@@ -18,4 +19,6 @@
 100000000000000000000000000000000
 001756000000000cf203b70faf9f48091
 001c160000000006c90a9a127e0f4b845
+0843d5000000000000ef6f9bff8082a04
+0cf715000000000000d05cbb7b7337eaa
 100000000000000000000000000000000
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/apbhold.meta.hex b/tests/cases/apbhold.meta.hex
--- a/tests/cases/apbhold.meta.hex
+++ b/tests/cases/apbhold.meta.hex
@@ -1,12 +1,12 @@
 0000027d
-00000015
+00000018
 00000006
 00000006
 00000000
 00000117
 00000108
 00000000
-0000000f
-00000108
+00000012
+00000105
 00000b8f
 00000005
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/apbhold.windows.hex b/tests/cases/apbhold.windows.hex
--- a/tests/cases/apbhold.windows.hex
+++ b/tests/cases/apbhold.windows.hex
@@ -1,6 +1,6 @@
 00760005
 00680003
 002d0002
-00880005
+00880006
 006e0003
-007c0003
+007c0005
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.cands.hex b/tests/cases/ghost.cands.hex
--- a/tests/cases/ghost.cands.hex
+++ b/tests/cases/ghost.cands.hex
@@ -1,2 +1,30 @@
 0000090250550850b50e51151451751a5
+0802c800005c08c0bc0ec11c14c17c1ac
+0803780000530830b30e31131431731a3
+0805a80000410710a10d1101131161191
+08071800004a07a0aa0da10a13a16a19a
+0807280000380680980c80f8128158188
+100000000000000000000000000000000
+00007902506b06a069068067066065064
+0801c800007507407307207107006f06e
+0003f9fff07f07e07d07c07b07a079078
+080607000000088087086085084083082
+0807d600000000009109008f08e08d08c
+080b460000000000e10e00df0de0dd0dc
+08100500000000000009a099098097096
+080f340000000000000000a30a20a10a0
+0012c50000000000000ad0ac0ab0aa000
+0015240000000000000000b40b90b80b7
+100000000000000000000000000000000
+000035000000000000005004003002001
+0801b4000000000000000008006007006
+00030500000000000000900c00b00a009
+100000000000000000000000000000000
+00005700000002502502c02b02a029028
+0800c400000000000000003103002f02e
+0001b5000000000000032035034033032
+100000000000000000000000000000000
+000af925825925a25b25c25d25e25f260
+000fc92bc2bd2be2bf2c02c12c22c32c4
+080e050000000000002ed2ee2ef2f02f1
 100000000000000000000000000000000
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.cells.hex b/tests/cases/ghost.cells.hex
--- a/tests/cases/ghost.cells.hex
+++ b/tests/cases/ghost.cells.hex
@@ -382,3 +382,128 @@
 092094f94e94dd4fe371a517d
 092192094f94e2cc7e71ae175
 192292192094f10c6d71af17f
+200000000000000000006b025
+000000000080000004106a06b
+000000000080100008206906a
+00000000008020000c3068069
+0000000000803000104067068
+0000000000804000145066067
+0000000000805000186065066
+00000000008060001c7064065
+0000000000000000000075025
+0000000000808000081074075
+0000000000809000102073074
+000000000080a000183072073
+000000000080b000204071072
+000000000080c000285070071
+000000000080d00030606f070
+000000000080e00038706e06f
+000000000000000000007ffff
+00000000008100000c107e07f
+000000000081100018207d07e
+000000000081200024307c07d
+000000000081300030407b07c
+00000000008140003c507a07b
+000000000081500048607907a
+0000000000816000547078079
+0000000000000000000088064
+0000000000818000101087088
+0000000000819000202086087
+000000000081a000303085086
+000000000081b000404084085
+000000000081c000505083084
+000000000081d000606082083
+0000000000000000000091075
+000000000081f000141090091
+000000000082000028208f090
+00000000008210003c308e08f
+000000000082200050408d08e
+000000000082300064508c08d
+00000000000000000000e1fff
+00000000008250001810e00e1
+00000000008260003020df0e0
+00000000008270004830de0df
+00000000008280006040dd0de
+00000000008290007850dc0dd
+00000000000000000000c1067
+000000000082b0001c10c00c1
+000000000082c0003820bf0c0
+000000000082d0005430660bf
+000000000082e0007040be066
+000000000000000000009a025
+000000000083000020109909a
+0000000000831000402098099
+0000000000832000603097098
+0000000000833000804096097
+00000000000000000000a3082
+00000000008350002410a20a3
+00000000008360004820a10a2
+00000000008370006c30a00a1
+00000000000000000000ac0ad
+00000000008390002810ab0ac
+000000000083a0005020aa0ab
+000000000083b0007830000aa
+00000000000000000000ca0cb
+000000000083d0002c10680ca
+000000000083e0005820c9068
+000000000083f0008430c80c9
+00000000000000000000b6065
+00000000008410003010b50b6
+00000000008420006020b40b5
+00000000000000000000b90b4
+00000000008440003410b80b9
+10000000008450006820b70b8
+2000000000000000000004005
+0000000000800000041003004
+0000000000801000082002003
+00000000008020000c3001002
+0000000000000000000008005
+0000000000804000081007008
+0000000000805000102005007
+0000000000806000183006005
+0000000000000000000008005
+00000000008080000c1006008
+0000000000809000182007006
+000000000080a000243006007
+000000000000000000000c009
+000000000080c00010100b00c
+000000000080d00020200a00b
+100000000080e00030300900a
+2000000000000000000025025
+000000000080000004102c025
+000000000080100008202b02c
+00000000008020000c302a02b
+000000000080300010402902a
+0000000000804000145028029
+0000000000000000000031025
+0000000000806000081030031
+000000000080700010202f030
+000000000080800018302e02f
+0000000000000000000035032
+000000000080a0000c1034035
+000000000080b000182033034
+100000000080c000243032033
+2000000000000000000259258
+000000000080000014125a259
+000000000080100028225b25a
+00000000008020003c325c25b
+000000000080300050425d25c
+000000000080400064525e25d
+000000000080500078625f25e
+00000000008060008c726025f
+0000000000800003e2128a259
+0000000000808003c4228b28a
+0000000000809003a6328c28b
+000000000080a00388428d28c
+00000000000000000002bd2bc
+000000000080c0041812be2bd
+000000000080d0043022bf2be
+000000000080e0044832c02bf
+000000000080f0046042c12c0
+00000000008100047852c22c1
+00000000008110049062c32c2
+0000000000812004a872c42c3
+000000000080c007e212ee2ed
+0000000000814007c422ef2ee
+0000000000815007a632f02ef
+10000000008160078842f12f0
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.joins.hex b/tests/cases/ghost.joins.hex
--- a/tests/cases/ghost.joins.hex
+++ b/tests/cases/ghost.joins.hex
@@ -1 +1,3 @@
-00000000
+00000002
+0002000000259258
+00020000002bd2bc
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.meta.hex b/tests/cases/ghost.meta.hex
--- a/tests/cases/ghost.meta.hex
+++ b/tests/cases/ghost.meta.hex
@@ -1,12 +1,12 @@
-00000180
-00000002
-00000001
-00000001
-00000000
-00000030
+000001fd
+0000001e
+00000005
+00000005
 00000000
+00000048
+00000002
 00000000
-00000001
+00000019
 0000002f
-00000000
+0000001c
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.weights.hex b/tests/cases/ghost.weights.hex
--- a/tests/cases/ghost.weights.hex
+++ b/tests/cases/ghost.weights.hex
@@ -2,3 +2,19 @@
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
+10101010
+10101010
+10101010
+10101010
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/ghost.windows.hex b/tests/cases/ghost.windows.hex
--- a/tests/cases/ghost.windows.hex
+++ b/tests/cases/ghost.windows.hex
@@ -1 +1,5 @@
-01800002
+01800007
+0047000b
+00100004
+000e0004
+00180004
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/inflight.cands.hex b/tests/cases/inflight.cands.hex
--- a/tests/cases/inflight.cands.hex
+++ b/tests/cases/inflight.cands.hex
@@ -5,6 +5,7 @@
 0018450000000000002f3a4e895ed2b47
 0270a50000000000007500a992b0a70c6
 03e4a50000000000007df4783b564e1f7
+0c1cb40000000000000008d4c43ff7393
 00117400000000000000034ec6e90e99b
 100000000000000000000000000000000
 05e70800084994e3fc1dd3d15b9678b8e
@@ -18,6 +19,7 @@
 002ac50000000000002f3a4e895ed2b47
 0270a50000000000007500a992b0a70c6
 03e4a50000000000007df4783b564e1f7
+0ffff40000000000000008d4c43eebf21
 00127400000000000000034ec6e90e99b
 100000000000000000000000000000000
 03256800084994e3fc1dd3d15b9678b8e
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/inflight.meta.hex b/tests/cases/inflight.meta.hex
--- a/tests/cases/inflight.meta.hex
+++ b/tests/cases/inflight.meta.hex
@@ -1,12 +1,12 @@
 0000012e
-0000001a
+0000001c
 00000004
 00000002
 00000000
 00000039
 0000002e
 00000000
-0000000b
-0000002e
+0000000c
+0000002d
 0000017d
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/inflight.windows.hex b/tests/cases/inflight.windows.hex
--- a/tests/cases/inflight.windows.hex
+++ b/tests/cases/inflight.windows.hex
@@ -1,4 +1,4 @@
-00550009
+0055000a
 00420004
-00550009
+0055000a
 00420004
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.cands.hex b/tests/cases/random.cands.hex
--- a/tests/cases/random.cands.hex
+++ b/tests/cases/random.cands.hex
@@ -2,10 +2,14 @@
 03b46600000000045f9b4027f5a3cbb9b
 100000000000000000000000000000000
 0042896c6df36e87b1c6d0f8d9b663b1e
+0bd8a80005a0ae5eaa8a1f72c9ff0e7d7
+0fc668000187eac7fe2d3baa279b0c7fa
+0822a70000005f8d0a7c4d049e857bf90
 100000000000000000000000000000000
 069bd6000000000bdf51e9dec7bbcb7b9
 07fff6000000000d14e24e6745b2187cc
 002c8500000000000041c5495a41a49f2
+082d040000000000000005e37d9171d0f
 034d35000000000000e2bda611fa74aac
 0018f4000000000000000ef5bb9ee7ac9
 100000000000000000000000000000000
@@ -24,6 +28,7 @@
 001bc600000000027945e5c36180bfcf8
 001ff6000000000fb9c3278e6fa176b3e
 002526000000000e7a7cd785f3486dd1f
+08c505000000000000abc48bbf50b95ca
 0558560000000007c7fc70529c17498e2
 055f46000000000eb50cac9b0d90a27e4
 07fff5000000000000873e1ba9be328fa
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.meta.hex b/tests/cases/random.meta.hex
--- a/tests/cases/random.meta.hex
+++ b/tests/cases/random.meta.hex
@@ -1,12 +1,12 @@
 000005dd
-00000029
+0000002e
 0000000b
 0000000b
 00000000
 0000021c
 000001fc
 00000002
-0000001e
-000001fe
+00000023
+000001f9
 000029df
 00000007
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/random.windows.hex b/tests/cases/random.windows.hex
--- a/tests/cases/random.windows.hex
+++ b/tests/cases/random.windows.hex
@@ -1,10 +1,10 @@
 00280003
-01800002
-00440006
+01800005
+00440007
 00560003
 00530003
 00e00005
-007e0009
+007e000a
 017e0003
 00240003
 00240002
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/searched.cands.hex b/tests/cases/searched.cands.hex
--- a/tests/cases/searched.cands.hex
+++ b/tests/cases/searched.cands.hex
@@ -1,16 +1,16 @@
 038bc93e8002003004005006007068076
 0446f93ea00100e00f01201501801b13f
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
 038bc93e8002003004005006007068076
 0446f93ea00100e00f01201501801b13f
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
 038bc93e8002003004005006007068076
 0446f93ea00100e00f01201501801b13f
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
 038bc93e8002003004005006007068076
 0446f93ea00100e00f01201501801b13f
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/tight.cands.hex b/tests/cases/tight.cands.hex
--- a/tests/cases/tight.cands.hex
+++ b/tests/cases/tight.cands.hex
@@ -1,12 +1,12 @@
 038bc93e8001003004005006007068076
 04d0f93ea00200b00c01301401701a0fb
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
 038bc93e8001003004005006007068076
 04d0f93ea00200b00c01301401701a0fb
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
 038bc93e8001003004005006007068076
 04d0f93ea00200b00c01301401701a0fb
-07fff93e900004004304604904c04f150
+0ec9a800000001d02002302602902c146
 100000000000000000000000000000000
