# ----------------------------------------------------------------------------
# lib_setup_lost.sed
# Turns the fast model's setup arc on bin_ready into a hold arc
# ----------------------------------------------------------------------------
# view: binarizer_ff.lib
# expect: binarizer_ff.lib: no setup arc on bin_ready

/pin("bin_ready")/,/^    }/s/timing_type : setup_rising/timing_type : hold_rising/
