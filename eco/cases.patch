--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -46,11 +46,20 @@
      - 3
      - 0
      - 2
+   * - voice
+     - the workload's talker
+     - 65536
+     - 1024
+     - 0 to 2
+     - 0, 1, 1
+     - 2
 
-RUN is set from capture cycle 0 except in the loud case, the thresholds keep their reset values (VAD_ENERGY_TH = 0x2000, VAD_SPREAD_TH = 0x1000) and every case starts from reset. Each PDM file runs at least 15,000 frames past the end of its last processed hop, so that the hop is reported within the deadline while frames are still fed. The tone case processes three hops because the centre of the window, where the Hann weight is largest, first sees a sample after capture start in hop 2.
+RUN is set from capture cycle 0 except in the loud case, the thresholds keep their reset values (VAD_ENERGY_TH = 0x2000, VAD_SPREAD_TH = 0x1000) except in the voice case, and every case starts from reset. Each PDM file runs at least 15,000 frames past the end of its last processed hop, so that the hop is reported within the deadline while frames are still fed. The tone case processes three hops because the centre of the window, where the Hann weight is largest, first sees a sample after capture start in hop 2.
 
 The loud case is the only one whose window is full of signal. Hop 3 is the first hop whose window starts at or after capture start, so it is the first in which the samples t = 0 to 31, which come from the staged rows, are not zero. The tone lies on bin 2 and is clipped to a square wave, so that the largest bins grow past 2^22 in the polar conversion. RUN is clear until hop 2 has ended and is set before hop 3 ends, so hops 0 to 2 are only counted. The detector does not fire at the reset thresholds, so the hop is reported right after the detector decision.
 
+The voice case has only a hops file and replays the workload's PDM and sample files. VAD_ENERGY_TH is 0xFFFF, above any energy, and VAD_FORCE is written before each hop's decision, clear for hop 0 and set for hops 1 and 2, so a silent hop comes before two voiced ones. Hop 0 leaves the plane at zero, so hops 1 and 2 differ from the workload's.
+
 The restart case has no files of its own. After a memory BIST the init sequence clears the sample history, the FIR history and the plane, and capture restarts at a new capture cycle 0 with every decimator and hop counter cleared. PH0, PH1, FFT0 and FFT1 are not cleared, but a hop writes every word of them that it reads before reading it. With CTRL unchanged, the bench replays pdm_workload.hex from its first line after the restart and compares with hops_workload.hex.
 
 Files
@@ -85,7 +94,7 @@
    * - Word
      - Content
    * - 0
-     - detector fired, 0 or 1 (STATUS.VAD)
+     - detector fired, 0 or 1 (STATUS.VAD and STATUS.VOICE_DONE)
    * - 1
      - VAD_ENERGY
    * - 2
@@ -153,6 +162,21 @@
      - 0
      - 3184
      - 23440
+   * - voice
+     - 0
+     - 0
+     - 6816
+     - 3424
+   * - voice
+     - 1
+     - 1
+     - 10707
+     - 3629
+   * - voice
+     - 2
+     - 1
+     - 11850
+     - 2486
 
 .. list-table::
    :header-rows: 1
@@ -177,3 +201,7 @@
      - 4194048
      - 8516
      - 259
+   * - voice
+     - 2527360
+     - 0
+     - 0
--- /dev/null
+++ b/tests/cases/hops_voice.hex
@@ -0,0 +1,849 @@
+0000
+1aa0
+0d60
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0001
+29d3
+0e2d
+007b
+008c
+00a8
+00be
+00c3
+00b3
+0098
+0091
+00ad
+00c3
+00c8
+00b8
+009d
+009c
+00b3
+00b7
+00a7
+008c
+0097
+009b
+008c
+0070
+0085
+0075
+0059
+0070
+0055
+0064
+1f77
+1f83
+1e46
+1d88
+1da8
+1ddf
+1f5b
+1f1c
+1e35
+1d92
+1d6d
+1de1
+1f2a
+1e92
+1dcf
+1e06
+1e26
+1f9e
+1e1c
+1e47
+1e96
+1e9e
+1f41
+1f74
+1dd2
+1f2c
+1e0c
+1e28
+fefd
+fee0
+fec4
+feba
+003a
+0071
+00ad
+00cf
+008e
+00b3
+00c6
+00dc
+0007
+ffc6
+ff87
+ff53
+013f
+0135
+0126
+0116
+fde5
+fdc5
+fdba
+fdb8
+fee5
+fed5
+fecb
+feca
+fed7
+ff40
+ffa1
+0004
+ff7c
+ff4a
+ff19
+fee5
+fda7
+fdd0
+fe15
+fe63
+ff52
+ff8c
+ffbc
+fffd
+015f
+0138
+00fe
+00bb
+ff07
+fefb
+feff
+ff09
+0138
+016f
+0194
+01ad
+ff72
+ffad
+ffe4
+0018
+0180
+0151
+0111
+00d3
+0057
+0088
+00b3
+00da
+ff44
+fee1
+fe88
+fe3b
+ff90
+ff5e
+ff32
+ff0d
+fd79
+fd8d
+fdc0
+fe03
+0081
+004d
+0019
+ffdd
+fe17
+fdd2
+fd9f
+fd83
+fe5d
+fe6b
+fe7f
+fea4
+00c8
+00fb
+0122
+0131
+ff75
+ff3b
+ff11
+fee8
+ffdc
+003f
+00a5
+00fd
+ff55
+ff39
+ff21
+ff17
+0053
+00b5
+010b
+0157
+fff8
+0025
+0054
+007b
+00f2
+00bc
+0082
+0040
+fedc
+ff02
+ff27
+ff58
+011e
+0133
+013e
+0136
+00d7
+00cb
+00b9
+0099
+fe4a
+fe39
+fe36
+fe43
+00c7
+00eb
+0108
+011c
+ffed
+ffa3
+ff60
+ff2d
+fefb
+ff19
+ff3c
+ff6a
+01a4
+01b5
+01a4
+0194
+fed8
+feb4
+fe9e
+fe93
+0072
+00ba
+00fe
+0132
+0105
+012d
+0150
+0162
+ff8f
+ff41
+feff
+fec1
+fffa
+0050
+00a8
+00ff
+0126
+00ef
+00b7
+0077
+0106
+00df
+00b0
+007b
+feaa
+feb6
+fed5
+fefc
+fe80
+feaa
+fede
+ff21
+0153
+0154
+0147
+0129
+fef7
+feba
+fe8c
+fe6a
+fff6
+0026
+0059
+008d
+ffbc
+0008
+005a
+00a2
+00d1
+009c
+0063
+0025
+fe1b
+fe33
+fe60
+fe92
+00e4
+00f6
+00ff
+00f8
+026a
+0234
+01f0
+01a3
+fe99
+fe98
+fe9d
+feba
+0001
+2e4a
+09b6
+007b
+008c
+00a8
+00be
+00c3
+00b3
+0098
+0091
+00ad
+00c3
+00c8
+00b8
+009d
+009c
+00b3
+00b7
+00a8
+008c
+0097
+009b
+008c
+0070
+0085
+0075
+0059
+0070
+0055
+0064
+3734
+373f
+35e6
+350b
+34fd
+3584
+36ec
+36d2
+35f1
+353e
+34e1
+359c
+36dc
+3637
+3565
+357c
+35d5
+3714
+35e3
+360b
+3634
+3664
+3706
+3734
+3579
+36cb
+3582
+35c3
+fe4e
+fe18
+fde0
+fdcf
+0056
+00c1
+0127
+0176
+0110
+0157
+0183
+01a4
+0012
+ff94
+ff21
+febb
+01d8
+01d5
+01b9
+019f
+fc5c
+fc0d
+fbe1
+fbd6
+fe93
+fe78
+fe6b
+fe66
+fe03
+fed6
+ffa5
+007d
+ff4a
+ff10
+fed3
+fe96
+fb79
+fbda
+fc59
+fcf4
+ff28
+ff75
+ffbb
+0017
+0379
+0333
+02d0
+0248
+fe16
+fe14
+fe2b
+fe4b
+01b6
+0205
+0241
+0262
+ff82
+ffe1
+0040
+009a
+0240
+01ee
+0181
+0110
+0094
+00e0
+011e
+0151
+ff7c
+fec1
+fe19
+fd81
+ffb2
+ff76
+ff43
+ff0c
+fb2c
+fb74
+fbe4
+fc78
+0091
+0065
+002f
+fff6
+fc7c
+fbfa
+fb9f
+fb69
+fe09
+fe1a
+fe34
+fe65
+0249
+02c1
+0312
+033a
+fedb
+fe83
+fe40
+fe07
+ff6f
+ffff
+0092
+010e
+ff12
+fedc
+feb5
+fe9b
+001e
+00c4
+0156
+01dc
+ffa5
+ffe7
+0034
+0073
+02da
+0278
+0206
+017e
+fe45
+fe78
+feb0
+fef9
+02a1
+02d9
+0302
+02fa
+0159
+0147
+012a
+00fe
+fd1a
+fcdf
+fcb7
+fcb6
+01bb
+0200
+022f
+0251
+ff88
+ff13
+fea7
+fe4a
+fe30
+fe65
+fe9f
+fee6
+02c1
+02e9
+02e9
+02e1
+fdf1
+fdc1
+fda7
+fd96
+00ad
+012c
+01ad
+020b
+01d7
+021a
+024a
+0262
+ff83
+ff05
+fe92
+fe2b
+ffd0
+0065
+00fb
+018e
+016d
+0121
+00d0
+006b
+01dd
+019f
+014c
+00f4
+fd60
+fd6a
+fd9b
+fdd3
+fda4
+fde8
+fe3e
+feae
+0229
+022b
+0216
+01ed
+fd37
+fcef
+fcc4
+fcbd
+ffe5
+002d
+0074
+00b6
+ff6a
+ffea
+006f
+00e9
+0194
+0136
+00d5
+006e
+fcc1
+fd19
+fd8c
+fe12
+00f8
+0112
+0121
+011c
+033e
+02d3
+024b
+01b6
+fe26
+fe21
+fe2c
+fe4e
