# ----------------------------------------------------------------------------
# pin_moved.sed
# Moves coef_data[0] half a pin pitch east
# ----------------------------------------------------------------------------
# expect: FAULT pin coef_data[0]: INPUT south FIXED 91740 42 N

/^    - coef_data\[0\] + NET /,/+ FIXED/s/+ FIXED ( 91644 42 )/+ FIXED ( 91740 42 )/
