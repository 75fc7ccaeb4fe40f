# ----------------------------------------------------------------------------
# sdc_delay_dropped.sed
# Drops the input delays of bin_ready from the functional constraints
# ----------------------------------------------------------------------------
# view: binarizer_func.sdc
# expect: bin_ready has no input delay

/set_input_delay .*\[get_ports {bin_ready}\]$/d
