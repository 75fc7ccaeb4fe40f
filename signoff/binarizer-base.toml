# ----------------------------------------------------------------------------
# binarizer-base.toml
# Sign-off entries of the base revision alone
# ----------------------------------------------------------------------------

# The base revision is the first implementation, so it has no [frozen] start.
