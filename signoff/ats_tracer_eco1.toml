# ============================================================================
# ats_tracer_eco1.toml : sign-off of release 1.1, a change on the 1.0 layout
# ============================================================================

include = ["signoff/ats_tracer.limits.toml", "signoff/ats_tracer.sources.toml",
           "signoff/ats_tracer.common.toml", "signoff/ats_tracer_eco1.frozen.toml"]
name    = "ats_tracer-eco1"
design  = "build/ats_tracer_eco1/design.json"

[files]
synth = "build/ats_tracer_eco1/synth.v"
def   = "build/ats_tracer_eco1/finish.def"
gds   = "build/ats_tracer_eco1/ats_tracer.gds"

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# The exceptions, written from the change list into the included file, are
# the registers that the change adds to the clock tree and the logic cells
# that no changed register reads any more.
[frozen]
start  = "build/ats_tracer/finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds 90 registers on the core tree and replaces the logic of 224 registers' next state"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The change list adds 2,070 cells, 90 of them registers. Its trial layout
# added 835 repair buffers, so the bound leaves room for about 1,100.
[[goal]]
figure = "cells_added"
max    = 3200

# Every cell of the release 1.0 layout keeps its place. Only new cells are
# placed, beside their loads.
[[goal]]
figure = "cells_moved"
max    = 0

# The nets of new and removed cells and of the 224 reconnected register
# inputs, 6,150 in the trial layout, and room for the repair's nets.
[[goal]]
figure = "nets_rerouted"
max    = 8000
