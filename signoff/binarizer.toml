# ----------------------------------------------------------------------------
# binarizer.toml
# Sign-off configuration of the binarizer block
# ----------------------------------------------------------------------------

include = ["signoff/binarizer.limits.toml", "signoff/power_sources.toml", "signoff/binarizer-$revision.toml"]
name    = "binarizer-$revision"
design  = "$design_json"
patience = 3

# The final revision: -D revision=final -D design_json=build/final/design.json
# The final revision with implicit RDPCM: -D revision=final_metal
# -D design_json=build/final_metal/design.json
[vars]
revision    = "base"
design_json = "design.json"

[files]
synth = "build/$revision/synth/binarizer.v"
def   = "build/$revision/final/binarizer.def"
gds   = "build/$revision/final/binarizer.gds"

# The block's share of the specification's 3% drop a rail; the chip's grid
# and bumps above it take the other 1% (specification section 7.1).
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# scan chain ports, 40% of each mode's period
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_pct = [0, 40]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0, 40]
load_ff    = 10

# data ports while the chains shift
[[timing.port]]
name       = "coef_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "rec_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "bin_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# clock, reset and scan enable drivers
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n enters only through the two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The layout faults damage the copy's built DEF or netlist. Make is told
# with -o to take the layout database as built, so that the copy runs the
# check alone and never a flow stage. The placed-pin fault of the revisions
# that are placed stands in their own files.
[[fault]]
name    = "scan_chain_cut"
build   = "sed -i.orig -f tests/faults/scan_chain_cut.sed build/$revision/final/binarizer.v && ! cmp -s build/$revision/final/binarizer.v.orig build/$revision/final/binarizer.v"
command = "make REVISION=$revision -o build/$revision/final/binarizer.def check-scan-routed"
says    = "1 of 16 chains failed"
needs   = ["build/$revision/final/binarizer.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract, timing models and constraints of the revision must
# equal what make views writes from this layout (make commit-views renews
# them).
[[rebuilt]]
committed = "views/$revision/*.lef"
built     = "build/$revision/views/*.lef"

[[rebuilt]]
committed = "views/$revision/*.lib"
built     = "build/$revision/views/*.lib"

[[rebuilt]]
committed = "views/$revision/*.sdc"
built     = "build/$revision/views/*.sdc"
