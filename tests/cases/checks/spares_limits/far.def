VERSION 5.8 ;
DESIGN dla_pair ;
UNITS DISTANCE MICRONS 1000 ;

COMPONENTS 203 ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 100000 100000 ) N ;
    - spare_00_inv_1_0 sg13g2_inv_1 + FIXED ( 101920 100000 ) N ;
    - spare_00_inv_1_1 sg13g2_inv_1 + FIXED ( 103360 100000 ) N ;
    - u_logic_0 sg13g2_inv_1 + PLACED ( 60000 60000 ) N ;
    - u_logic_1 sg13g2_inv_1 + PLACED ( 61440 60000 ) N ;
    - u_logic_2 sg13g2_inv_1 + PLACED ( 62880 60000 ) N ;
    - u_logic_3 sg13g2_inv_1 + PLACED ( 64320 60000 ) N ;
    - u_logic_4 sg13g2_inv_1 + PLACED ( 65760 60000 ) N ;
    - u_logic_5 sg13g2_inv_1 + PLACED ( 67200 60000 ) N ;
    - u_logic_6 sg13g2_inv_1 + PLACED ( 68640 60000 ) N ;
    - u_logic_7 sg13g2_inv_1 + PLACED ( 70080 60000 ) N ;
    - u_logic_8 sg13g2_inv_1 + PLACED ( 71520 60000 ) N ;
    - u_logic_9 sg13g2_inv_1 + PLACED ( 72960 60000 ) N ;
    - u_logic_10 sg13g2_inv_1 + PLACED ( 74400 60000 ) N ;
    - u_logic_11 sg13g2_inv_1 + PLACED ( 75840 60000 ) N ;
    - u_logic_12 sg13g2_inv_1 + PLACED ( 77280 60000 ) N ;
    - u_logic_13 sg13g2_inv_1 + PLACED ( 78720 60000 ) N ;
    - u_logic_14 sg13g2_inv_1 + PLACED ( 80160 60000 ) N ;
    - u_logic_15 sg13g2_inv_1 + PLACED ( 81600 60000 ) N ;
    - u_logic_16 sg13g2_inv_1 + PLACED ( 83040 60000 ) N ;
    - u_logic_17 sg13g2_inv_1 + PLACED ( 84480 60000 ) N ;
    - u_logic_18 sg13g2_inv_1 + PLACED ( 85920 60000 ) N ;
    - u_logic_19 sg13g2_inv_1 + PLACED ( 87360 60000 ) N ;
    - u_logic_20 sg13g2_inv_1 + PLACED ( 88800 60000 ) N ;
    - u_logic_21 sg13g2_inv_1 + PLACED ( 90240 60000 ) N ;
    - u_logic_22 sg13g2_inv_1 + PLACED ( 91680 60000 ) N ;
    - u_logic_23 sg13g2_inv_1 + PLACED ( 93120 60000 ) N ;
    - u_logic_24 sg13g2_inv_1 + PLACED ( 94560 60000 ) N ;
    - u_logic_25 sg13g2_inv_1 + PLACED ( 96000 60000 ) N ;
    - u_logic_26 sg13g2_inv_1 + PLACED ( 97440 60000 ) N ;
    - u_logic_27 sg13g2_inv_1 + PLACED ( 98880 60000 ) N ;
    - u_logic_28 sg13g2_inv_1 + PLACED ( 100320 60000 ) N ;
    - u_logic_29 sg13g2_inv_1 + PLACED ( 101760 60000 ) N ;
    - u_logic_30 sg13g2_inv_1 + PLACED ( 103200 60000 ) N ;
    - u_logic_31 sg13g2_inv_1 + PLACED ( 104640 60000 ) N ;
    - u_logic_32 sg13g2_inv_1 + PLACED ( 106080 60000 ) N ;
    - u_logic_33 sg13g2_inv_1 + PLACED ( 107520 60000 ) N ;
    - u_logic_34 sg13g2_inv_1 + PLACED ( 108960 60000 ) N ;
    - u_logic_35 sg13g2_inv_1 + PLACED ( 110400 60000 ) N ;
    - u_logic_36 sg13g2_inv_1 + PLACED ( 111840 60000 ) N ;
    - u_logic_37 sg13g2_inv_1 + PLACED ( 113280 60000 ) N ;
    - u_logic_38 sg13g2_inv_1 + PLACED ( 114720 60000 ) N ;
    - u_logic_39 sg13g2_inv_1 + PLACED ( 116160 60000 ) N ;
    - u_logic_40 sg13g2_inv_1 + PLACED ( 60000 63780 ) N ;
    - u_logic_41 sg13g2_inv_1 + PLACED ( 61440 63780 ) N ;
    - u_logic_42 sg13g2_inv_1 + PLACED ( 62880 63780 ) N ;
    - u_logic_43 sg13g2_inv_1 + PLACED ( 64320 63780 ) N ;
    - u_logic_44 sg13g2_inv_1 + PLACED ( 65760 63780 ) N ;
    - u_logic_45 sg13g2_inv_1 + PLACED ( 67200 63780 ) N ;
    - u_logic_46 sg13g2_inv_1 + PLACED ( 68640 63780 ) N ;
    - u_logic_47 sg13g2_inv_1 + PLACED ( 70080 63780 ) N ;
    - u_logic_48 sg13g2_inv_1 + PLACED ( 71520 63780 ) N ;
    - u_logic_49 sg13g2_inv_1 + PLACED ( 72960 63780 ) N ;
    - u_logic_50 sg13g2_inv_1 + PLACED ( 74400 63780 ) N ;
    - u_logic_51 sg13g2_inv_1 + PLACED ( 75840 63780 ) N ;
    - u_logic_52 sg13g2_inv_1 + PLACED ( 77280 63780 ) N ;
    - u_logic_53 sg13g2_inv_1 + PLACED ( 78720 63780 ) N ;
    - u_logic_54 sg13g2_inv_1 + PLACED ( 80160 63780 ) N ;
    - u_logic_55 sg13g2_inv_1 + PLACED ( 81600 63780 ) N ;
    - u_logic_56 sg13g2_inv_1 + PLACED ( 83040 63780 ) N ;
    - u_logic_57 sg13g2_inv_1 + PLACED ( 84480 63780 ) N ;
    - u_logic_58 sg13g2_inv_1 + PLACED ( 85920 63780 ) N ;
    - u_logic_59 sg13g2_inv_1 + PLACED ( 87360 63780 ) N ;
    - u_logic_60 sg13g2_inv_1 + PLACED ( 88800 63780 ) N ;
    - u_logic_61 sg13g2_inv_1 + PLACED ( 90240 63780 ) N ;
    - u_logic_62 sg13g2_inv_1 + PLACED ( 91680 63780 ) N ;
    - u_logic_63 sg13g2_inv_1 + PLACED ( 93120 63780 ) N ;
    - u_logic_64 sg13g2_inv_1 + PLACED ( 94560 63780 ) N ;
    - u_logic_65 sg13g2_inv_1 + PLACED ( 96000 63780 ) N ;
    - u_logic_66 sg13g2_inv_1 + PLACED ( 97440 63780 ) N ;
    - u_logic_67 sg13g2_inv_1 + PLACED ( 98880 63780 ) N ;
    - u_logic_68 sg13g2_inv_1 + PLACED ( 100320 63780 ) N ;
    - u_logic_69 sg13g2_inv_1 + PLACED ( 101760 63780 ) N ;
    - u_logic_70 sg13g2_inv_1 + PLACED ( 103200 63780 ) N ;
    - u_logic_71 sg13g2_inv_1 + PLACED ( 104640 63780 ) N ;
    - u_logic_72 sg13g2_inv_1 + PLACED ( 106080 63780 ) N ;
    - u_logic_73 sg13g2_inv_1 + PLACED ( 107520 63780 ) N ;
    - u_logic_74 sg13g2_inv_1 + PLACED ( 108960 63780 ) N ;
    - u_logic_75 sg13g2_inv_1 + PLACED ( 110400 63780 ) N ;
    - u_logic_76 sg13g2_inv_1 + PLACED ( 111840 63780 ) N ;
    - u_logic_77 sg13g2_inv_1 + PLACED ( 113280 63780 ) N ;
    - u_logic_78 sg13g2_inv_1 + PLACED ( 114720 63780 ) N ;
    - u_logic_79 sg13g2_inv_1 + PLACED ( 116160 63780 ) N ;
    - u_logic_80 sg13g2_inv_1 + PLACED ( 60000 67560 ) N ;
    - u_logic_81 sg13g2_inv_1 + PLACED ( 61440 67560 ) N ;
    - u_logic_82 sg13g2_inv_1 + PLACED ( 62880 67560 ) N ;
    - u_logic_83 sg13g2_inv_1 + PLACED ( 64320 67560 ) N ;
    - u_logic_84 sg13g2_inv_1 + PLACED ( 65760 67560 ) N ;
    - u_logic_85 sg13g2_inv_1 + PLACED ( 67200 67560 ) N ;
    - u_logic_86 sg13g2_inv_1 + PLACED ( 68640 67560 ) N ;
    - u_logic_87 sg13g2_inv_1 + PLACED ( 70080 67560 ) N ;
    - u_logic_88 sg13g2_inv_1 + PLACED ( 71520 67560 ) N ;
    - u_logic_89 sg13g2_inv_1 + PLACED ( 72960 67560 ) N ;
    - u_logic_90 sg13g2_inv_1 + PLACED ( 74400 67560 ) N ;
    - u_logic_91 sg13g2_inv_1 + PLACED ( 75840 67560 ) N ;
    - u_logic_92 sg13g2_inv_1 + PLACED ( 77280 67560 ) N ;
    - u_logic_93 sg13g2_inv_1 + PLACED ( 78720 67560 ) N ;
    - u_logic_94 sg13g2_inv_1 + PLACED ( 80160 67560 ) N ;
    - u_logic_95 sg13g2_inv_1 + PLACED ( 81600 67560 ) N ;
    - u_logic_96 sg13g2_inv_1 + PLACED ( 83040 67560 ) N ;
    - u_logic_97 sg13g2_inv_1 + PLACED ( 84480 67560 ) N ;
    - u_logic_98 sg13g2_inv_1 + PLACED ( 85920 67560 ) N ;
    - u_logic_99 sg13g2_inv_1 + PLACED ( 87360 67560 ) N ;
    - u_logic_100 sg13g2_inv_1 + PLACED ( 88800 67560 ) N ;
    - u_logic_101 sg13g2_inv_1 + PLACED ( 90240 67560 ) N ;
    - u_logic_102 sg13g2_inv_1 + PLACED ( 91680 67560 ) N ;
    - u_logic_103 sg13g2_inv_1 + PLACED ( 93120 67560 ) N ;
    - u_logic_104 sg13g2_inv_1 + PLACED ( 94560 67560 ) N ;
    - u_logic_105 sg13g2_inv_1 + PLACED ( 96000 67560 ) N ;
    - u_logic_106 sg13g2_inv_1 + PLACED ( 97440 67560 ) N ;
    - u_logic_107 sg13g2_inv_1 + PLACED ( 98880 67560 ) N ;
    - u_logic_108 sg13g2_inv_1 + PLACED ( 100320 67560 ) N ;
    - u_logic_109 sg13g2_inv_1 + PLACED ( 101760 67560 ) N ;
    - u_logic_110 sg13g2_inv_1 + PLACED ( 103200 67560 ) N ;
    - u_logic_111 sg13g2_inv_1 + PLACED ( 104640 67560 ) N ;
    - u_logic_112 sg13g2_inv_1 + PLACED ( 106080 67560 ) N ;
    - u_logic_113 sg13g2_inv_1 + PLACED ( 107520 67560 ) N ;
    - u_logic_114 sg13g2_inv_1 + PLACED ( 108960 67560 ) N ;
    - u_logic_115 sg13g2_inv_1 + PLACED ( 110400 67560 ) N ;
    - u_logic_116 sg13g2_inv_1 + PLACED ( 111840 67560 ) N ;
    - u_logic_117 sg13g2_inv_1 + PLACED ( 113280 67560 ) N ;
    - u_logic_118 sg13g2_inv_1 + PLACED ( 114720 67560 ) N ;
    - u_logic_119 sg13g2_inv_1 + PLACED ( 116160 67560 ) N ;
    - u_logic_120 sg13g2_inv_1 + PLACED ( 60000 71340 ) N ;
    - u_logic_121 sg13g2_inv_1 + PLACED ( 61440 71340 ) N ;
    - u_logic_122 sg13g2_inv_1 + PLACED ( 62880 71340 ) N ;
    - u_logic_123 sg13g2_inv_1 + PLACED ( 64320 71340 ) N ;
    - u_logic_124 sg13g2_inv_1 + PLACED ( 65760 71340 ) N ;
    - u_logic_125 sg13g2_inv_1 + PLACED ( 67200 71340 ) N ;
    - u_logic_126 sg13g2_inv_1 + PLACED ( 68640 71340 ) N ;
    - u_logic_127 sg13g2_inv_1 + PLACED ( 70080 71340 ) N ;
    - u_logic_128 sg13g2_inv_1 + PLACED ( 71520 71340 ) N ;
    - u_logic_129 sg13g2_inv_1 + PLACED ( 72960 71340 ) N ;
    - u_logic_130 sg13g2_inv_1 + PLACED ( 74400 71340 ) N ;
    - u_logic_131 sg13g2_inv_1 + PLACED ( 75840 71340 ) N ;
    - u_logic_132 sg13g2_inv_1 + PLACED ( 77280 71340 ) N ;
    - u_logic_133 sg13g2_inv_1 + PLACED ( 78720 71340 ) N ;
    - u_logic_134 sg13g2_inv_1 + PLACED ( 80160 71340 ) N ;
    - u_logic_135 sg13g2_inv_1 + PLACED ( 81600 71340 ) N ;
    - u_logic_136 sg13g2_inv_1 + PLACED ( 83040 71340 ) N ;
    - u_logic_137 sg13g2_inv_1 + PLACED ( 84480 71340 ) N ;
    - u_logic_138 sg13g2_inv_1 + PLACED ( 85920 71340 ) N ;
    - u_logic_139 sg13g2_inv_1 + PLACED ( 87360 71340 ) N ;
    - u_logic_140 sg13g2_inv_1 + PLACED ( 88800 71340 ) N ;
    - u_logic_141 sg13g2_inv_1 + PLACED ( 90240 71340 ) N ;
    - u_logic_142 sg13g2_inv_1 + PLACED ( 91680 71340 ) N ;
    - u_logic_143 sg13g2_inv_1 + PLACED ( 93120 71340 ) N ;
    - u_logic_144 sg13g2_inv_1 + PLACED ( 94560 71340 ) N ;
    - u_logic_145 sg13g2_inv_1 + PLACED ( 96000 71340 ) N ;
    - u_logic_146 sg13g2_inv_1 + PLACED ( 97440 71340 ) N ;
    - u_logic_147 sg13g2_inv_1 + PLACED ( 98880 71340 ) N ;
    - u_logic_148 sg13g2_inv_1 + PLACED ( 100320 71340 ) N ;
    - u_logic_149 sg13g2_inv_1 + PLACED ( 101760 71340 ) N ;
    - u_logic_150 sg13g2_inv_1 + PLACED ( 103200 71340 ) N ;
    - u_logic_151 sg13g2_inv_1 + PLACED ( 104640 71340 ) N ;
    - u_logic_152 sg13g2_inv_1 + PLACED ( 106080 71340 ) N ;
    - u_logic_153 sg13g2_inv_1 + PLACED ( 107520 71340 ) N ;
    - u_logic_154 sg13g2_inv_1 + PLACED ( 108960 71340 ) N ;
    - u_logic_155 sg13g2_inv_1 + PLACED ( 110400 71340 ) N ;
    - u_logic_156 sg13g2_inv_1 + PLACED ( 111840 71340 ) N ;
    - u_logic_157 sg13g2_inv_1 + PLACED ( 113280 71340 ) N ;
    - u_logic_158 sg13g2_inv_1 + PLACED ( 114720 71340 ) N ;
    - u_logic_159 sg13g2_inv_1 + PLACED ( 116160 71340 ) N ;
    - u_logic_160 sg13g2_inv_1 + PLACED ( 60000 75120 ) N ;
    - u_logic_161 sg13g2_inv_1 + PLACED ( 61440 75120 ) N ;
    - u_logic_162 sg13g2_inv_1 + PLACED ( 62880 75120 ) N ;
    - u_logic_163 sg13g2_inv_1 + PLACED ( 64320 75120 ) N ;
    - u_logic_164 sg13g2_inv_1 + PLACED ( 65760 75120 ) N ;
    - u_logic_165 sg13g2_inv_1 + PLACED ( 67200 75120 ) N ;
    - u_logic_166 sg13g2_inv_1 + PLACED ( 68640 75120 ) N ;
    - u_logic_167 sg13g2_inv_1 + PLACED ( 70080 75120 ) N ;
    - u_logic_168 sg13g2_inv_1 + PLACED ( 71520 75120 ) N ;
    - u_logic_169 sg13g2_inv_1 + PLACED ( 72960 75120 ) N ;
    - u_logic_170 sg13g2_inv_1 + PLACED ( 74400 75120 ) N ;
    - u_logic_171 sg13g2_inv_1 + PLACED ( 75840 75120 ) N ;
    - u_logic_172 sg13g2_inv_1 + PLACED ( 77280 75120 ) N ;
    - u_logic_173 sg13g2_inv_1 + PLACED ( 78720 75120 ) N ;
    - u_logic_174 sg13g2_inv_1 + PLACED ( 80160 75120 ) N ;
    - u_logic_175 sg13g2_inv_1 + PLACED ( 81600 75120 ) N ;
    - u_logic_176 sg13g2_inv_1 + PLACED ( 83040 75120 ) N ;
    - u_logic_177 sg13g2_inv_1 + PLACED ( 84480 75120 ) N ;
    - u_logic_178 sg13g2_inv_1 + PLACED ( 85920 75120 ) N ;
    - u_logic_179 sg13g2_inv_1 + PLACED ( 87360 75120 ) N ;
    - u_logic_180 sg13g2_inv_1 + PLACED ( 88800 75120 ) N ;
    - u_logic_181 sg13g2_inv_1 + PLACED ( 90240 75120 ) N ;
    - u_logic_182 sg13g2_inv_1 + PLACED ( 91680 75120 ) N ;
    - u_logic_183 sg13g2_inv_1 + PLACED ( 93120 75120 ) N ;
    - u_logic_184 sg13g2_inv_1 + PLACED ( 94560 75120 ) N ;
    - u_logic_185 sg13g2_inv_1 + PLACED ( 96000 75120 ) N ;
    - u_logic_186 sg13g2_inv_1 + PLACED ( 97440 75120 ) N ;
    - u_logic_187 sg13g2_inv_1 + PLACED ( 98880 75120 ) N ;
    - u_logic_188 sg13g2_inv_1 + PLACED ( 100320 75120 ) N ;
    - u_logic_189 sg13g2_inv_1 + PLACED ( 101760 75120 ) N ;
    - u_logic_190 sg13g2_inv_1 + PLACED ( 103200 75120 ) N ;
    - u_logic_191 sg13g2_inv_1 + PLACED ( 104640 75120 ) N ;
    - u_logic_192 sg13g2_inv_1 + PLACED ( 106080 75120 ) N ;
    - u_logic_193 sg13g2_inv_1 + PLACED ( 107520 75120 ) N ;
    - u_logic_194 sg13g2_inv_1 + PLACED ( 108960 75120 ) N ;
    - u_logic_195 sg13g2_inv_1 + PLACED ( 110400 75120 ) N ;
    - u_logic_196 sg13g2_inv_1 + PLACED ( 111840 75120 ) N ;
    - u_logic_197 sg13g2_inv_1 + PLACED ( 113280 75120 ) N ;
    - u_logic_198 sg13g2_inv_1 + PLACED ( 114720 75120 ) N ;
    - u_logic_far sg13g2_inv_1 + PLACED ( 251780 100000 ) N ;
END COMPONENTS

END DESIGN
