group,x_um,y_um,cells
spare_0,205.529,24.514,spare_0_AO21x1_0 spare_0_AOI21x1_0 spare_0_AOI22x1_0 spare_0_BUFx2_0 spare_0_DFFHQNx1_0 spare_0_INVx2_0 spare_0_INVx2_1 spare_0_NAND2x1_0 spare_0_NAND2x1_1 spare_0_NOR2x1_0 spare_0_NOR2x1_1 spare_0_OA21x2_0 spare_0_OAI21x1_0 spare_0_OAI22x1_0 spare_0_XNOR2x2_0 spare_0_XOR2x2_0 spare_0_tie
spare_1,205.411,53.452,spare_1_AO21x1_0 spare_1_AOI21x1_0 spare_1_AOI22x1_0 spare_1_BUFx2_0 spare_1_DFFHQNx1_0 spare_1_INVx2_0 spare_1_INVx2_1 spare_1_NAND2x1_0 spare_1_NAND2x1_1 spare_1_NOR2x1_0 spare_1_NOR2x1_1 spare_1_OA21x2_0 spare_1_OAI21x1_0 spare_1_OAI22x1_0 spare_1_XNOR2x2_0 spare_1_XOR2x2_0 spare_1_tie
spare_2,205.443,144.680,spare_2_AO21x1_0 spare_2_AOI21x1_0 spare_2_AOI22x1_0 spare_2_BUFx2_0 spare_2_DFFHQNx1_0 spare_2_INVx2_0 spare_2_INVx2_1 spare_2_NAND2x1_0 spare_2_NAND2x1_1 spare_2_NOR2x1_0 spare_2_NOR2x1_1 spare_2_OA21x2_0 spare_2_OAI21x1_0 spare_2_OAI22x1_0 spare_2_XNOR2x2_0 spare_2_XOR2x2_0 spare_2_tie
spare_3,263.445,160.690,spare_3_AO21x1_0 spare_3_AOI21x1_0 spare_3_AOI22x1_0 spare_3_BUFx2_0 spare_3_DFFHQNx1_0 spare_3_INVx2_0 spare_3_INVx2_1 spare_3_NAND2x1_0 spare_3_NAND2x1_1 spare_3_NOR2x1_0 spare_3_NOR2x1_1 spare_3_OA21x2_0 spare_3_OAI21x1_0 spare_3_OAI22x1_0 spare_3_XNOR2x2_0 spare_3_XOR2x2_0 spare_3_tie
spare_4,323.614,160.849,spare_4_AO21x1_0 spare_4_AOI21x1_0 spare_4_AOI22x1_0 spare_4_BUFx2_0 spare_4_DFFHQNx1_0 spare_4_INVx2_0 spare_4_INVx2_1 spare_4_NAND2x1_0 spare_4_NAND2x1_1 spare_4_NOR2x1_0 spare_4_NOR2x1_1 spare_4_OA21x2_0 spare_4_OAI21x1_0 spare_4_OAI22x1_0 spare_4_XNOR2x2_0 spare_4_XOR2x2_0 spare_4_tie
spare_5,383.491,8.648,spare_5_AO21x1_0 spare_5_AOI21x1_0 spare_5_AOI22x1_0 spare_5_BUFx2_0 spare_5_DFFHQNx1_0 spare_5_INVx2_0 spare_5_INVx2_1 spare_5_NAND2x1_0 spare_5_NAND2x1_1 spare_5_NOR2x1_0 spare_5_NOR2x1_1 spare_5_OA21x2_0 spare_5_OAI21x1_0 spare_5_OAI22x1_0 spare_5_XNOR2x2_0 spare_5_XOR2x2_0 spare_5_tie
spare_6,383.462,160.721,spare_6_AO21x1_0 spare_6_AOI21x1_0 spare_6_AOI22x1_0 spare_6_BUFx2_0 spare_6_DFFHQNx1_0 spare_6_INVx2_0 spare_6_INVx2_1 spare_6_NAND2x1_0 spare_6_NAND2x1_1 spare_6_NOR2x1_0 spare_6_NOR2x1_1 spare_6_OA21x2_0 spare_6_OAI21x1_0 spare_6_OAI22x1_0 spare_6_XNOR2x2_0 spare_6_XOR2x2_0 spare_6_tie
spare_7,415.328,95.842,spare_7_AO21x1_0 spare_7_AOI21x1_0 spare_7_AOI22x1_0 spare_7_BUFx2_0 spare_7_DFFHQNx1_0 spare_7_INVx2_0 spare_7_INVx2_1 spare_7_NAND2x1_0 spare_7_NAND2x1_1 spare_7_NOR2x1_0 spare_7_NOR2x1_1 spare_7_OA21x2_0 spare_7_OAI21x1_0 spare_7_OAI22x1_0 spare_7_XNOR2x2_0 spare_7_XOR2x2_0 spare_7_tie
spare_8,443.354,95.842,spare_8_AO21x1_0 spare_8_AOI21x1_0 spare_8_AOI22x1_0 spare_8_BUFx2_0 spare_8_DFFHQNx1_0 spare_8_INVx2_0 spare_8_INVx2_1 spare_8_NAND2x1_0 spare_8_NAND2x1_1 spare_8_NOR2x1_0 spare_8_NOR2x1_1 spare_8_OA21x2_0 spare_8_OAI21x1_0 spare_8_OAI22x1_0 spare_8_XNOR2x2_0 spare_8_XOR2x2_0 spare_8_tie
spare_9,443.516,144.728,spare_9_AO21x1_0 spare_9_AOI21x1_0 spare_9_AOI22x1_0 spare_9_BUFx2_0 spare_9_DFFHQNx1_0 spare_9_INVx2_0 spare_9_INVx2_1 spare_9_NAND2x1_0 spare_9_NAND2x1_1 spare_9_NOR2x1_0 spare_9_NOR2x1_1 spare_9_OA21x2_0 spare_9_OAI21x1_0 spare_9_OAI22x1_0 spare_9_XNOR2x2_0 spare_9_XOR2x2_0 spare_9_tie
spare_10,451.327,24.562,spare_10_AO21x1_0 spare_10_AOI21x1_0 spare_10_AOI22x1_0 spare_10_BUFx2_0 spare_10_DFFHQNx1_0 spare_10_INVx2_0 spare_10_INVx2_1 spare_10_NAND2x1_0 spare_10_NAND2x1_1 spare_10_NOR2x1_0 spare_10_NOR2x1_1 spare_10_OA21x2_0 spare_10_OAI21x1_0 spare_10_OAI22x1_0 spare_10_XNOR2x2_0 spare_10_XOR2x2_0 spare_10_tie
spare_11,503.482,24.578,spare_11_AO21x1_0 spare_11_AOI21x1_0 spare_11_AOI22x1_0 spare_11_BUFx2_0 spare_11_DFFHQNx1_0 spare_11_INVx2_0 spare_11_INVx2_1 spare_11_NAND2x1_0 spare_11_NAND2x1_1 spare_11_NOR2x1_0 spare_11_NOR2x1_1 spare_11_OA21x2_0 spare_11_OAI21x1_0 spare_11_OAI22x1_0 spare_11_XNOR2x2_0 spare_11_XOR2x2_0 spare_11_tie
spare_12,503.243,84.581,spare_12_AO21x1_0 spare_12_AOI21x1_0 spare_12_AOI22x1_0 spare_12_BUFx2_0 spare_12_DFFHQNx1_0 spare_12_INVx2_0 spare_12_INVx2_1 spare_12_NAND2x1_0 spare_12_NAND2x1_1 spare_12_NOR2x1_0 spare_12_NOR2x1_1 spare_12_OA21x2_0 spare_12_OAI21x1_0 spare_12_OAI22x1_0 spare_12_XNOR2x2_0 spare_12_XOR2x2_0 spare_12_tie
spare_13,503.520,144.728,spare_13_AO21x1_0 spare_13_AOI21x1_0 spare_13_AOI22x1_0 spare_13_BUFx2_0 spare_13_DFFHQNx1_0 spare_13_INVx2_0 spare_13_INVx2_1 spare_13_NAND2x1_0 spare_13_NAND2x1_1 spare_13_NOR2x1_0 spare_13_NOR2x1_1 spare_13_OA21x2_0 spare_13_OAI21x1_0 spare_13_OAI22x1_0 spare_13_XNOR2x2_0 spare_13_XOR2x2_0 spare_13_tie
spare_14,558.136,24.673,spare_14_AO21x1_0 spare_14_AOI21x1_0 spare_14_AOI22x1_0 spare_14_BUFx2_0 spare_14_DFFHQNx1_0 spare_14_INVx2_0 spare_14_INVx2_1 spare_14_NAND2x1_0 spare_14_NAND2x1_1 spare_14_NOR2x1_0 spare_14_NOR2x1_1 spare_14_OA21x2_0 spare_14_OAI21x1_0 spare_14_OAI22x1_0 spare_14_XNOR2x2_0 spare_14_XOR2x2_0 spare_14_tie
spare_15,562.920,95.969,spare_15_AO21x1_0 spare_15_AOI21x1_0 spare_15_AOI22x1_0 spare_15_BUFx2_0 spare_15_DFFHQNx1_0 spare_15_INVx2_0 spare_15_INVx2_1 spare_15_NAND2x1_0 spare_15_NAND2x1_1 spare_15_NOR2x1_0 spare_15_NOR2x1_1 spare_15_OA21x2_0 spare_15_OAI21x1_0 spare_15_OAI22x1_0 spare_15_XNOR2x2_0 spare_15_XOR2x2_0 spare_15_tie
spare_16,563.463,144.728,spare_16_AO21x1_0 spare_16_AOI21x1_0 spare_16_AOI22x1_0 spare_16_BUFx2_0 spare_16_DFFHQNx1_0 spare_16_INVx2_0 spare_16_INVx2_1 spare_16_NAND2x1_0 spare_16_NAND2x1_1 spare_16_NOR2x1_0 spare_16_NOR2x1_1 spare_16_OA21x2_0 spare_16_OAI21x1_0 spare_16_OAI22x1_0 spare_16_XNOR2x2_0 spare_16_XOR2x2_0 spare_16_tie
spare_17,594.732,95.715,spare_17_AO21x1_0 spare_17_AOI21x1_0 spare_17_AOI22x1_0 spare_17_BUFx2_0 spare_17_DFFHQNx1_0 spare_17_INVx2_0 spare_17_INVx2_1 spare_17_NAND2x1_0 spare_17_NAND2x1_1 spare_17_NOR2x1_0 spare_17_NOR2x1_1 spare_17_OA21x2_0 spare_17_OAI21x1_0 spare_17_OAI22x1_0 spare_17_XNOR2x2_0 spare_17_XOR2x2_0 spare_17_tie
spare_18,623.467,8.632,spare_18_AO21x1_0 spare_18_AOI21x1_0 spare_18_AOI22x1_0 spare_18_BUFx2_0 spare_18_DFFHQNx1_0 spare_18_INVx2_0 spare_18_INVx2_1 spare_18_NAND2x1_0 spare_18_NAND2x1_1 spare_18_NOR2x1_0 spare_18_NOR2x1_1 spare_18_OA21x2_0 spare_18_OAI21x1_0 spare_18_OAI22x1_0 spare_18_XNOR2x2_0 spare_18_XOR2x2_0 spare_18_tie
spare_19,803.388,24.578,spare_19_AO21x1_0 spare_19_AOI21x1_0 spare_19_AOI22x1_0 spare_19_BUFx2_0 spare_19_DFFHQNx1_0 spare_19_INVx2_0 spare_19_INVx2_1 spare_19_NAND2x1_0 spare_19_NAND2x1_1 spare_19_NOR2x1_0 spare_19_NOR2x1_1 spare_19_OA21x2_0 spare_19_OAI21x1_0 spare_19_OAI22x1_0 spare_19_XNOR2x2_0 spare_19_XOR2x2_0 spare_19_tie
spare_20,803.455,144.728,spare_20_AO21x1_0 spare_20_AOI21x1_0 spare_20_AOI22x1_0 spare_20_BUFx2_0 spare_20_DFFHQNx1_0 spare_20_INVx2_0 spare_20_INVx2_1 spare_20_NAND2x1_0 spare_20_NAND2x1_1 spare_20_NOR2x1_0 spare_20_NOR2x1_1 spare_20_OA21x2_0 spare_20_OAI21x1_0 spare_20_OAI22x1_0 spare_20_XNOR2x2_0 spare_20_XOR2x2_0 spare_20_tie
