# ----------------------------------------------------------------------------
# binarizer-final_metal.toml
# Sign-off entries of the final revision with implicit RDPCM
# ----------------------------------------------------------------------------

# The layout is the final revision's base layers with implicit RDPCM built
# in metal from their spare cells, so every cell and its place are those of
# the start.
[frozen]
start  = "build/final/final/binarizer.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "implicit RDPCM is a metal-only change of the final revision's base layers, on their spare cells"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The RTL lives in the patched copy under build/final_metal/src, so each of
# these faults patches that copy rather than rtl/. The copy of the project
# leaves out built files over 1 MB unless they are named, and three files
# of the cases are that large.
[[fault]]
name  = "shared_context_stale_final_metal"
build = "patch -p1 -d build/final_metal/src < tests/faults/shared_context_stale.patch"
fails = "bench"
needs = ["build/final_metal/src/tests/cases/all_skip/coef.hex", "build/final_metal/src/tests/cases/wavefront/coef.hex",
         "build/final_metal/src/tests/cases/workload/beats.hex"]

[[fault]]
name  = "snapshot_one_beat_late_final_metal"
build = "patch -p1 -d build/final_metal/src < tests/faults/snapshot_one_beat_late_final.patch"
fails = "bench"
needs = ["build/final_metal/src/tests/cases/all_skip/coef.hex", "build/final_metal/src/tests/cases/wavefront/coef.hex",
         "build/final_metal/src/tests/cases/workload/beats.hex"]

[[fault]]
name  = "rice_previous_group_final_metal"
build = "patch -p1 -d build/final_metal/src < tests/faults/rice_previous_group.patch"
fails = "bench"
needs = ["build/final_metal/src/tests/cases/all_skip/coef.hex", "build/final_metal/src/tests/cases/wavefront/coef.hex",
         "build/final_metal/src/tests/cases/workload/beats.hex"]

[[fault]]
name  = "implicit_rdpcm_ignored"
build = "patch -p1 -d build/final_metal/src < tests/faults/implicit_rdpcm_ignored.patch"
fails = "bench"
needs = ["build/final_metal/src/tests/cases/all_skip/coef.hex", "build/final_metal/src/tests/cases/wavefront/coef.hex",
         "build/final_metal/src/tests/cases/workload/beats.hex"]

# The metal-only stage's layout, spoilt. A spare of the change moved by four
# sites is no longer where the base layers put it, and a spare input on the
# sign-hiding value in place of the transform-skip value changes the
# function.
[[fault]]
name  = "metal_spare_moved"
build = "python3 tests/faults/spare_fault.py --def build/final_metal/final/binarizer.def --mapping build/final_metal/route/metal_mapping.txt --gate hiding --move 216"
fails = "frozen:placement"
needs = ["build/final/final/binarizer.def", "build/final_metal/final/binarizer.def", "build/final_metal/route/metal_mapping.txt"]

[[fault]]
name  = "metal_spare_wrong_net"
build = "python3 tests/faults/spare_fault.py --def build/final_metal/final/binarizer.def --mapping build/final_metal/route/metal_mapping.txt --gate intra_skip --pin B --to-net _043615_"
fails = "equiv"
needs = ["build/final_metal/synth/binarizer.v", "build/final_metal/final/binarizer.def", "build/final_metal/route/metal_mapping.txt"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run plays the base stream and then the range-extension stream;
# power and drop are taken over the second, whose first and last beats the
# bench prints.
[power]
from_ns = "phase2_from_ns"
to_ns   = "phase2_to_ns"
