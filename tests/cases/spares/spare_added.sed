# expect: spare_99_invx2_0: in the layout but not in the plan
/^ *- spare_05_nand2x1_0 /a\    - spare_99_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
