# ============================================================================
# ats_tracer.toml : sign-off configuration of the tracer block
# ============================================================================

include = "signoff/ats_tracer.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ats_tracer/synth.v"
def   = "build/ats_tracer/final.def"
gds   = "build/ats_tracer/final.gds"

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
[power]
workload = "test=workload"
from_ns  = "fullload_start_ns"
to_ns    = "fullload_end_ns"
