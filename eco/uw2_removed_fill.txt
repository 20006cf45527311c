# The 109 filler and decap cells that the ECO stage removed, each under a new cell.
# Written by make LEVEL=fde_slice_uw2 removed-fill from the stage's removed_fill.txt.
FILLER_155_5014 DECAPx4_ASAP7_75t_L
FILLER_155_5024 FILLER_ASAP7_75t_L
FILLER_157_4993 DECAPx6_ASAP7_75t_R
FILLER_171_5286 DECAPx6_ASAP7_75t_L
FILLER_171_5300 FILLERxp5_ASAP7_75t_L
FILLER_172_5259 DECAPx2_ASAP7_75t_L
FILLER_173_5249 DECAPx10_ASAP7_75t_R
FILLER_173_5271 DECAPx10_ASAP7_75t_R
FILLER_175_5274 DECAPx10_ASAP7_75t_R
FILLER_175_5296 FILLER_ASAP7_75t_R
FILLER_176_5278 DECAPx2_ASAP7_75t_R
FILLER_176_5284 FILLERxp5_ASAP7_75t_R
FILLER_176_5290 FILLER_ASAP7_75t_R
FILLER_176_5292 FILLERxp5_ASAP7_75t_R
FILLER_178_5300 DECAPx10_ASAP7_75t_L
FILLER_180_5414 DECAPx10_ASAP7_75t_L
FILLER_180_5436 DECAPx1_ASAP7_75t_L
FILLER_180_5466 DECAPx10_ASAP7_75t_L
FILLER_181_5477 DECAPx10_ASAP7_75t_L
FILLER_181_5521 DECAPx4_ASAP7_75t_L
FILLER_183_4895 DECAPx10_ASAP7_75t_R
FILLER_183_4917 DECAPx10_ASAP7_75t_R
FILLER_183_5492 DECAPx10_ASAP7_75t_L
FILLER_184_5526 DECAPx6_ASAP7_75t_L
FILLER_184_5540 DECAPx1_ASAP7_75t_L
FILLER_184_5544 FILLERxp5_ASAP7_75t_L
FILLER_184_5561 DECAPx6_ASAP7_75t_R
FILLER_185_5473 DECAPx6_ASAP7_75t_L
FILLER_185_5514 DECAPx10_ASAP7_75t_L
FILLER_185_5536 FILLER_ASAP7_75t_L
FILLER_185_5538 FILLERxp5_ASAP7_75t_L
FILLER_186_5536 DECAPx6_ASAP7_75t_L
FILLER_187_5513 DECAPx2_ASAP7_75t_L
FILLER_187_5519 FILLERxp5_ASAP7_75t_L
FILLER_196_4847 DECAPx10_ASAP7_75t_L
FILLER_196_4869 DECAPx6_ASAP7_75t_L
FILLER_196_4883 DECAPx2_ASAP7_75t_L
FILLER_207_1617 DECAPx2_ASAP7_75t_R
FILLER_209_1091 DECAPx10_ASAP7_75t_R
FILLER_209_1113 DECAPx2_ASAP7_75t_R
FILLER_209_1119 FILLER_ASAP7_75t_R
FILLER_209_1129 DECAPx10_ASAP7_75t_R
FILLER_209_1593 DECAPx10_ASAP7_75t_R
FILLER_209_1615 DECAPx4_ASAP7_75t_R
FILLER_209_1625 FILLER_ASAP7_75t_R
FILLER_209_1627 FILLERxp5_ASAP7_75t_R
FILLER_210_1122 DECAPx2_ASAP7_75t_R
FILLER_210_1128 FILLERxp5_ASAP7_75t_R
FILLER_210_1609 DECAPx6_ASAP7_75t_R
FILLER_211_1106 DECAPx2_ASAP7_75t_R
FILLER_211_1112 FILLERxp5_ASAP7_75t_R
FILLER_211_1576 DECAPx6_ASAP7_75t_L
FILLER_211_1590 DECAPx1_ASAP7_75t_L
FILLER_211_1594 FILLERxp5_ASAP7_75t_L
FILLER_211_1604 DECAPx10_ASAP7_75t_R
FILLER_211_1626 DECAPx10_ASAP7_75t_R
FILLER_212_1107 DECAPx10_ASAP7_75t_L
FILLER_212_1129 FILLER_ASAP7_75t_L
FILLER_212_1591 FILLER_ASAP7_75t_R
FILLER_212_1593 FILLERxp5_ASAP7_75t_R
FILLER_213_1089 DECAPx6_ASAP7_75t_L
FILLER_213_1103 FILLER_ASAP7_75t_L
FILLER_213_1105 FILLERxp5_ASAP7_75t_L
FILLER_213_1117 DECAPx4_ASAP7_75t_R
FILLER_213_1598 DECAPx10_ASAP7_75t_R
FILLER_213_1620 DECAPx4_ASAP7_75t_R
FILLER_213_1630 FILLER_ASAP7_75t_R
FILLER_214_1093 DECAPx6_ASAP7_75t_R
FILLER_214_1107 FILLER_ASAP7_75t_R
FILLER_214_4812 DECAPx4_ASAP7_75t_R
FILLER_215_4816 DECAPx4_ASAP7_75t_L
FILLER_216_1631 FILLER_ASAP7_75t_R
FILLER_216_1633 FILLERxp5_ASAP7_75t_R
FILLER_217_1587 DECAPx1_ASAP7_75t_L
FILLER_218_1572 DECAPx1_ASAP7_75t_R
FILLER_218_1576 FILLERxp5_ASAP7_75t_R
FILLER_218_1582 DECAPx6_ASAP7_75t_R
FILLER_218_1628 DECAPx10_ASAP7_75t_R
FILLER_218_4798 DECAPx2_ASAP7_75t_L
FILLER_219_1135 DECAPx10_ASAP7_75t_R
FILLER_219_1157 DECAPx4_ASAP7_75t_R
FILLER_220_1107 DECAPx6_ASAP7_75t_R
FILLER_222_1096 DECAPx10_ASAP7_75t_L
FILLER_222_1140 DECAPx10_ASAP7_75t_L
FILLER_222_1162 DECAPx6_ASAP7_75t_L
FILLER_222_1225 DECAPx10_ASAP7_75t_R
FILLER_224_1025 DECAPx10_ASAP7_75t_R
FILLER_225_1126 DECAPx10_ASAP7_75t_R
FILLER_226_1028 DECAPx10_ASAP7_75t_L
FILLER_226_1050 DECAPx4_ASAP7_75t_L
FILLER_226_1075 DECAPx10_ASAP7_75t_R
FILLER_226_1097 DECAPx2_ASAP7_75t_R
FILLER_226_1103 FILLER_ASAP7_75t_R
FILLER_226_1105 FILLERxp5_ASAP7_75t_R
FILLER_227_1096 DECAPx6_ASAP7_75t_R
FILLER_227_1138 DECAPx10_ASAP7_75t_R
FILLER_227_1160 DECAPx4_ASAP7_75t_R
FILLER_231_1544 DECAPx10_ASAP7_75t_R
FILLER_231_1566 DECAPx6_ASAP7_75t_R
FILLER_231_4767 DECAPx10_ASAP7_75t_SL
FILLER_232_1605 DECAPx4_ASAP7_75t_L
FILLER_232_1615 FILLER_ASAP7_75t_L
FILLER_232_1617 FILLERxp5_ASAP7_75t_L
FILLER_233_1672 DECAPx10_ASAP7_75t_R
FILLER_241_1590 DECAPx10_ASAP7_75t_R
FILLER_243_1468 DECAPx2_ASAP7_75t_R
FILLER_243_1474 FILLER_ASAP7_75t_R
FILLER_244_1422 DECAPx6_ASAP7_75t_L
FILLER_245_1388 DECAPx6_ASAP7_75t_L
