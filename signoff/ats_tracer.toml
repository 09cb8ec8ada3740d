# ============================================================================
# ats_tracer.toml : sign-off configuration of the tracer block
# ============================================================================

include = ["signoff/ats_tracer.limits.toml", "signoff/ats_tracer.sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ats_tracer/synth.v"
def   = "build/ats_tracer/finish.def"
gds   = "build/ats_tracer/ats_tracer.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "live"
sdc  = ["constraints/live.sdc"]

[[mode]]
name = "replay"
sdc  = ["constraints/replay.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supplies are fed at the chip's bump sites, listed by make sources in
# the included file. The documents give no pad size, so each site is fed
# over the smallest footprint that a pad on the strap can have.
[power]
workload = "test=workload"
from_ns  = "fullload_start_ns"
to_ns    = "fullload_end_ns"
