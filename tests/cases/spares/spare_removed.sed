# expect: spare_07_invx2_1: missing from the layout
/^ *- spare_07_invx2_1 /d
