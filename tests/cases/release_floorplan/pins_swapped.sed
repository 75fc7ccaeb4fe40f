# ----------------------------------------------------------------------------
# pins_swapped.sed
# Swaps coef_valid and coef_ready
# ----------------------------------------------------------------------------
# expect: FAULT pin order: south edge differs from position 1 (coef_ready in place of coef_valid)

/^    - coef_valid + NET /,/+ FIXED/s/+ FIXED ( 89340 42 )/+ FIXED ( 89532 42 )/
/^    - coef_ready + NET /,/+ FIXED/s/+ FIXED ( 89532 42 )/+ FIXED ( 89340 42 )/
