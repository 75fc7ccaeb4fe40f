# ----------------------------------------------------------------------------
# reset_unit_never_reset.sed
# Ties off the context file's reset register
# ----------------------------------------------------------------------------
# expect: bin_valid   FAIL  unknown

/^ *DFFHQNx[0-9]*_ASAP7_75t_[A-Z]* \\\?rst_context_file\$_DFF_P_ *(/,/;/ s/\.D([^)]*)/.D(1'b0)/
