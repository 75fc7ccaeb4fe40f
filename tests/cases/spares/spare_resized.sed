# expect: spare_05_nand2x1_0: is NAND2x2_ASAP7_75t_R, planned NAND2x1_ASAP7_75t_R
s/^\( *- spare_05_nand2x1_0 \)NAND2x1_ASAP7_75t_R /\1NAND2x2_ASAP7_75t_R /
