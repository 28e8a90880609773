VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_66_0 asap7sc7p5t 1080 18900 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_66_1 asap7sc7p5t 22896 18900 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_67_0 asap7sc7p5t 1080 19170 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_67_1 asap7sc7p5t 22896 19170 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_68_0 asap7sc7p5t 1080 19440 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_68_1 asap7sc7p5t 22896 19440 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_69_0 asap7sc7p5t 1080 19710 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_69_1 asap7sc7p5t 22896 19710 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_70_0 asap7sc7p5t 1080 19980 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_70_1 asap7sc7p5t 22896 19980 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_71_0 asap7sc7p5t 1080 20250 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_71_1 asap7sc7p5t 22896 20250 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_72_0 asap7sc7p5t 1080 20520 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_72_1 asap7sc7p5t 22896 20520 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_73_0 asap7sc7p5t 1080 20790 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_73_1 asap7sc7p5t 22896 20790 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_74_0 asap7sc7p5t 1080 21060 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_74_1 asap7sc7p5t 22896 21060 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_75_0 asap7sc7p5t 1080 21330 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_75_1 asap7sc7p5t 22896 21330 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_76_0 asap7sc7p5t 1080 21600 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 22896 21600 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_77_0 asap7sc7p5t 1080 21870 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_77_1 asap7sc7p5t 22896 21870 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_78_0 asap7sc7p5t 1080 22140 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_78_1 asap7sc7p5t 22896 22140 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_79_0 asap7sc7p5t 1080 22410 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_79_1 asap7sc7p5t 22896 22410 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_80_0 asap7sc7p5t 1080 22680 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_80_1 asap7sc7p5t 22896 22680 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_81_0 asap7sc7p5t 1080 22950 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 22896 22950 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_82_0 asap7sc7p5t 1080 23220 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 22896 23220 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_83_0 asap7sc7p5t 1080 23490 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_83_1 asap7sc7p5t 22896 23490 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_84_0 asap7sc7p5t 1080 23760 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_84_1 asap7sc7p5t 22896 23760 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_85_0 asap7sc7p5t 1080 24030 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_85_1 asap7sc7p5t 22896 24030 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_86_0 asap7sc7p5t 1080 24300 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_86_1 asap7sc7p5t 22896 24300 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_87_0 asap7sc7p5t 1080 24570 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_87_1 asap7sc7p5t 22896 24570 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_88_0 asap7sc7p5t 1080 24840 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_88_1 asap7sc7p5t 22896 24840 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_89_0 asap7sc7p5t 1080 25110 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_89_1 asap7sc7p5t 22896 25110 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_90_0 asap7sc7p5t 1080 25380 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_90_1 asap7sc7p5t 22896 25380 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_91_0 asap7sc7p5t 1080 25650 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_91_1 asap7sc7p5t 22896 25650 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_92_0 asap7sc7p5t 1080 25920 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 22896 25920 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_93_0 asap7sc7p5t 1080 26190 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_93_1 asap7sc7p5t 22896 26190 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_94_0 asap7sc7p5t 1080 26460 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_94_1 asap7sc7p5t 22896 26460 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_95_0 asap7sc7p5t 1080 26730 FS DO 52 BY 1 STEP 54 0 ;
ROW ROW_95_1 asap7sc7p5t 22896 26730 FS DO 297 BY 1 STEP 54 0 ;
ROW ROW_96_0 asap7sc7p5t 1080 27000 N DO 52 BY 1 STEP 54 0 ;
ROW ROW_96_1 asap7sc7p5t 22896 27000 N DO 297 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 701 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 701 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 701 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_fifo fakeregfile_32x46 + FIXED ( 5000 20000 ) E ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_fast INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 5012 0 ) N ;
- fab_data[0] + NET fab_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 39988 25000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 10012 0 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
- fab_data[0] ( PIN fab_data[0] ) ( u_flop D ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
