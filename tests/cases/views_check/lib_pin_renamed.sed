# ----------------------------------------------------------------------------
# lib_pin_renamed.sed
# Renames the slow model's coef_last pin
# ----------------------------------------------------------------------------
# view: binarizer_ss.lib
# expect: binarizer_ss.lib: no pin coef_last

s/pin("coef_last")/pin("coef_lost")/
