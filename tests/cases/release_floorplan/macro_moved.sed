# ----------------------------------------------------------------------------
# macro_moved.sed
# Moves the first tile macro one row up
# ----------------------------------------------------------------------------
# expect: FAULT macro u_tile_store.u_bank0_ram0.u_macro: fakeram7_64x256 FIXED 1080 87390 FN

s/^\(    - u_tile_store\.u_bank0_ram0\.u_macro fakeram7_64x256 + FIXED ( 1080\) 87120 )/\1 87390 )/
