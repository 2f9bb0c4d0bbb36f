group,x_um,y_um,cells
spare_0,15.125,45.638,spare_0_AO21x1_0 spare_0_AOI21x1_0 spare_0_AOI22x1_0 spare_0_BUFx2_0 spare_0_DFFHQNx1_0 spare_0_INVx2_0 spare_0_INVx2_1 spare_0_NAND2x1_0 spare_0_NAND2x1_1 spare_0_NOR2x1_0 spare_0_NOR2x1_1 spare_0_OA21x2_0 spare_0_OAI21x1_0 spare_0_OAI22x1_0 spare_0_XNOR2x2_0 spare_0_XOR2x2_0 spare_0_tie
spare_1,15.096,74.433,spare_1_AO21x1_0 spare_1_AOI21x1_0 spare_1_AOI22x1_0 spare_1_BUFx2_0 spare_1_DFFHQNx1_0 spare_1_INVx2_0 spare_1_INVx2_1 spare_1_NAND2x1_0 spare_1_NAND2x1_1 spare_1_NOR2x1_0 spare_1_NOR2x1_1 spare_1_OA21x2_0 spare_1_OAI21x1_0 spare_1_OAI22x1_0 spare_1_XNOR2x2_0 spare_1_XOR2x2_0 spare_1_tie
spare_2,14.658,103.259,spare_2_AO21x1_0 spare_2_AOI21x1_0 spare_2_AOI22x1_0 spare_2_BUFx2_0 spare_2_DFFHQNx1_0 spare_2_INVx2_0 spare_2_INVx2_1 spare_2_NAND2x1_0 spare_2_NAND2x1_1 spare_2_NOR2x1_0 spare_2_NOR2x1_1 spare_2_OA21x2_0 spare_2_OAI21x1_0 spare_2_OAI22x1_0 spare_2_XNOR2x2_0 spare_2_XOR2x2_0 spare_2_tie
spare_3,47.172,10.538,spare_3_AO21x1_0 spare_3_AOI21x1_0 spare_3_AOI22x1_0 spare_3_BUFx2_0 spare_3_DFFHQNx1_0 spare_3_INVx2_0 spare_3_INVx2_1 spare_3_NAND2x1_0 spare_3_NAND2x1_1 spare_3_NOR2x1_0 spare_3_NOR2x1_1 spare_3_OA21x2_0 spare_3_OAI21x1_0 spare_3_OAI22x1_0 spare_3_XNOR2x2_0 spare_3_XOR2x2_0 spare_3_tie
spare_4,46.969,42.350,spare_4_AO21x1_0 spare_4_AOI21x1_0 spare_4_AOI22x1_0 spare_4_BUFx2_0 spare_4_DFFHQNx1_0 spare_4_INVx2_0 spare_4_INVx2_1 spare_4_NAND2x1_0 spare_4_NAND2x1_1 spare_4_NOR2x1_0 spare_4_NOR2x1_1 spare_4_OA21x2_0 spare_4_OAI21x1_0 spare_4_OAI22x1_0 spare_4_XNOR2x2_0 spare_4_XOR2x2_0 spare_4_tie
spare_5,47.274,74.480,spare_5_AO21x1_0 spare_5_AOI21x1_0 spare_5_AOI22x1_0 spare_5_BUFx2_0 spare_5_DFFHQNx1_0 spare_5_INVx2_0 spare_5_INVx2_1 spare_5_NAND2x1_0 spare_5_NAND2x1_1 spare_5_NOR2x1_0 spare_5_NOR2x1_1 spare_5_OA21x2_0 spare_5_OAI21x1_0 spare_5_OAI22x1_0 spare_5_XNOR2x2_0 spare_5_XOR2x2_0 spare_5_tie
spare_6,46.905,106.404,spare_6_AO21x1_0 spare_6_AOI21x1_0 spare_6_AOI22x1_0 spare_6_BUFx2_0 spare_6_DFFHQNx1_0 spare_6_INVx2_0 spare_6_INVx2_1 spare_6_NAND2x1_0 spare_6_NAND2x1_1 spare_6_NOR2x1_0 spare_6_NOR2x1_1 spare_6_OA21x2_0 spare_6_OAI21x1_0 spare_6_OAI22x1_0 spare_6_XNOR2x2_0 spare_6_XOR2x2_0 spare_6_tie
spare_7,47.172,138.597,spare_7_AO21x1_0 spare_7_AOI21x1_0 spare_7_AOI22x1_0 spare_7_BUFx2_0 spare_7_DFFHQNx1_0 spare_7_INVx2_0 spare_7_INVx2_1 spare_7_NAND2x1_0 spare_7_NAND2x1_1 spare_7_NOR2x1_0 spare_7_NOR2x1_1 spare_7_OA21x2_0 spare_7_OAI21x1_0 spare_7_OAI22x1_0 spare_7_XNOR2x2_0 spare_7_XOR2x2_0 spare_7_tie
spare_8,64.430,10.490,spare_8_AO21x1_0 spare_8_AOI21x1_0 spare_8_AOI22x1_0 spare_8_BUFx2_0 spare_8_DFFHQNx1_0 spare_8_INVx2_0 spare_8_INVx2_1 spare_8_NAND2x1_0 spare_8_NAND2x1_1 spare_8_NOR2x1_0 spare_8_NOR2x1_1 spare_8_OA21x2_0 spare_8_OAI21x1_0 spare_8_OAI22x1_0 spare_8_XNOR2x2_0 spare_8_XOR2x2_0 spare_8_tie
spare_9,79.566,46.035,spare_9_AO21x1_0 spare_9_AOI21x1_0 spare_9_AOI22x1_0 spare_9_BUFx2_0 spare_9_DFFHQNx1_0 spare_9_INVx2_0 spare_9_INVx2_1 spare_9_NAND2x1_0 spare_9_NAND2x1_1 spare_9_NOR2x1_0 spare_9_NOR2x1_1 spare_9_OA21x2_0 spare_9_OAI21x1_0 spare_9_OAI22x1_0 spare_9_XNOR2x2_0 spare_9_XOR2x2_0 spare_9_tie
spare_10,79.105,74.576,spare_10_AO21x1_0 spare_10_AOI21x1_0 spare_10_AOI22x1_0 spare_10_BUFx2_0 spare_10_DFFHQNx1_0 spare_10_INVx2_0 spare_10_INVx2_1 spare_10_NAND2x1_0 spare_10_NAND2x1_1 spare_10_NOR2x1_0 spare_10_NOR2x1_1 spare_10_OA21x2_0 spare_10_OAI21x1_0 spare_10_OAI22x1_0 spare_10_XNOR2x2_0 spare_10_XOR2x2_0 spare_10_tie
spare_11,78.934,106.499,spare_11_AO21x1_0 spare_11_AOI21x1_0 spare_11_AOI22x1_0 spare_11_BUFx2_0 spare_11_DFFHQNx1_0 spare_11_INVx2_0 spare_11_INVx2_1 spare_11_NAND2x1_0 spare_11_NAND2x1_1 spare_11_NOR2x1_0 spare_11_NOR2x1_1 spare_11_OA21x2_0 spare_11_OAI21x1_0 spare_11_OAI22x1_0 spare_11_XNOR2x2_0 spare_11_XOR2x2_0 spare_11_tie
spare_12,83.101,138.566,spare_12_AO21x1_0 spare_12_AOI21x1_0 spare_12_AOI22x1_0 spare_12_BUFx2_0 spare_12_DFFHQNx1_0 spare_12_INVx2_0 spare_12_INVx2_1 spare_12_NAND2x1_0 spare_12_NAND2x1_1 spare_12_NOR2x1_0 spare_12_NOR2x1_1 spare_12_OA21x2_0 spare_12_OAI21x1_0 spare_12_OAI22x1_0 spare_12_XNOR2x2_0 spare_12_XOR2x2_0 spare_12_tie
spare_13,111.137,74.401,spare_13_AO21x1_0 spare_13_AOI21x1_0 spare_13_AOI22x1_0 spare_13_BUFx2_0 spare_13_DFFHQNx1_0 spare_13_INVx2_0 spare_13_INVx2_1 spare_13_NAND2x1_0 spare_13_NAND2x1_1 spare_13_NOR2x1_0 spare_13_NOR2x1_1 spare_13_OA21x2_0 spare_13_OAI21x1_0 spare_13_OAI22x1_0 spare_13_XNOR2x2_0 spare_13_XOR2x2_0 spare_13_tie
spare_14,111.483,102.957,spare_14_AO21x1_0 spare_14_AOI21x1_0 spare_14_AOI22x1_0 spare_14_BUFx2_0 spare_14_DFFHQNx1_0 spare_14_INVx2_0 spare_14_INVx2_1 spare_14_NAND2x1_0 spare_14_NAND2x1_1 spare_14_NOR2x1_0 spare_14_NOR2x1_1 spare_14_OA21x2_0 spare_14_OAI21x1_0 spare_14_OAI22x1_0 spare_14_XNOR2x2_0 spare_14_XOR2x2_0 spare_14_tie
spare_15,112.874,10.570,spare_15_AO21x1_0 spare_15_AOI21x1_0 spare_15_AOI22x1_0 spare_15_BUFx2_0 spare_15_DFFHQNx1_0 spare_15_INVx2_0 spare_15_INVx2_1 spare_15_NAND2x1_0 spare_15_NAND2x1_1 spare_15_NOR2x1_0 spare_15_NOR2x1_1 spare_15_OA21x2_0 spare_15_OAI21x1_0 spare_15_OAI22x1_0 spare_15_XNOR2x2_0 spare_15_XOR2x2_0 spare_15_tie
spare_16,112.353,42.477,spare_16_AO21x1_0 spare_16_AOI21x1_0 spare_16_AOI22x1_0 spare_16_BUFx2_0 spare_16_DFFHQNx1_0 spare_16_INVx2_0 spare_16_INVx2_1 spare_16_NAND2x1_0 spare_16_NAND2x1_1 spare_16_NOR2x1_0 spare_16_NOR2x1_1 spare_16_OA21x2_0 spare_16_OAI21x1_0 spare_16_OAI22x1_0 spare_16_XNOR2x2_0 spare_16_XOR2x2_0 spare_16_tie
spare_17,132.203,10.459,spare_17_AO21x1_0 spare_17_AOI21x1_0 spare_17_AOI22x1_0 spare_17_BUFx2_0 spare_17_DFFHQNx1_0 spare_17_INVx2_0 spare_17_INVx2_1 spare_17_NAND2x1_0 spare_17_NAND2x1_1 spare_17_NOR2x1_0 spare_17_NOR2x1_1 spare_17_OA21x2_0 spare_17_OAI21x1_0 spare_17_OAI22x1_0 spare_17_XNOR2x2_0 spare_17_XOR2x2_0 spare_17_tie
spare_18,143.222,42.223,spare_18_AO21x1_0 spare_18_AOI21x1_0 spare_18_AOI22x1_0 spare_18_BUFx2_0 spare_18_DFFHQNx1_0 spare_18_INVx2_0 spare_18_INVx2_1 spare_18_NAND2x1_0 spare_18_NAND2x1_1 spare_18_NOR2x1_0 spare_18_NOR2x1_1 spare_18_OA21x2_0 spare_18_OAI21x1_0 spare_18_OAI22x1_0 spare_18_XNOR2x2_0 spare_18_XOR2x2_0 spare_18_tie
spare_19,143.273,74.337,spare_19_AO21x1_0 spare_19_AOI21x1_0 spare_19_AOI22x1_0 spare_19_BUFx2_0 spare_19_DFFHQNx1_0 spare_19_INVx2_0 spare_19_INVx2_1 spare_19_NAND2x1_0 spare_19_NAND2x1_1 spare_19_NOR2x1_0 spare_19_NOR2x1_1 spare_19_OA21x2_0 spare_19_OAI21x1_0 spare_19_OAI22x1_0 spare_19_XNOR2x2_0 spare_19_XOR2x2_0 spare_19_tie
spare_20,143.642,106.579,spare_20_AO21x1_0 spare_20_AOI21x1_0 spare_20_AOI22x1_0 spare_20_BUFx2_0 spare_20_DFFHQNx1_0 spare_20_INVx2_0 spare_20_INVx2_1 spare_20_NAND2x1_0 spare_20_NAND2x1_1 spare_20_NOR2x1_0 spare_20_NOR2x1_1 spare_20_OA21x2_0 spare_20_OAI21x1_0 spare_20_OAI22x1_0 spare_20_XNOR2x2_0 spare_20_XOR2x2_0 spare_20_tie
spare_21,143.187,138.518,spare_21_AO21x1_0 spare_21_AOI21x1_0 spare_21_AOI22x1_0 spare_21_BUFx2_0 spare_21_DFFHQNx1_0 spare_21_INVx2_0 spare_21_INVx2_1 spare_21_NAND2x1_0 spare_21_NAND2x1_1 spare_21_NOR2x1_0 spare_21_NOR2x1_1 spare_21_OA21x2_0 spare_21_OAI21x1_0 spare_21_OAI22x1_0 spare_21_XNOR2x2_0 spare_21_XOR2x2_0 spare_21_tie
spare_22,175.133,45.765,spare_22_AO21x1_0 spare_22_AOI21x1_0 spare_22_AOI22x1_0 spare_22_BUFx2_0 spare_22_DFFHQNx1_0 spare_22_INVx2_0 spare_22_INVx2_1 spare_22_NAND2x1_0 spare_22_NAND2x1_1 spare_22_NOR2x1_0 spare_22_NOR2x1_1 spare_22_OA21x2_0 spare_22_OAI21x1_0 spare_22_OAI22x1_0 spare_22_XNOR2x2_0 spare_22_XOR2x2_0 spare_22_tie
spare_23,175.101,74.369,spare_23_AO21x1_0 spare_23_AOI21x1_0 spare_23_AOI22x1_0 spare_23_BUFx2_0 spare_23_DFFHQNx1_0 spare_23_INVx2_0 spare_23_INVx2_1 spare_23_NAND2x1_0 spare_23_NAND2x1_1 spare_23_NOR2x1_0 spare_23_NOR2x1_1 spare_23_OA21x2_0 spare_23_OAI21x1_0 spare_23_OAI22x1_0 spare_23_XNOR2x2_0 spare_23_XOR2x2_0 spare_23_tie
spare_24,175.429,103.275,spare_24_AO21x1_0 spare_24_AOI21x1_0 spare_24_AOI22x1_0 spare_24_BUFx2_0 spare_24_DFFHQNx1_0 spare_24_INVx2_0 spare_24_INVx2_1 spare_24_NAND2x1_0 spare_24_NAND2x1_1 spare_24_NOR2x1_0 spare_24_NOR2x1_1 spare_24_OA21x2_0 spare_24_OAI21x1_0 spare_24_OAI22x1_0 spare_24_XNOR2x2_0 spare_24_XOR2x2_0 spare_24_tie
