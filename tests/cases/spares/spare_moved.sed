# expect: spare_05_nand2x1_0: moved
s/^\( *- spare_05_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( \)\([0-9]*\) /\1\2054 /
