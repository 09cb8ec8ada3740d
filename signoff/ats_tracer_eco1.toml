# ============================================================================
# ats_tracer_eco1.toml : sign-off of release 1.1, a change on the 1.0 layout
# ============================================================================

include = ["signoff/ats_tracer.limits.toml", "signoff/ats_tracer.sources.toml",
           "signoff/ats_tracer.common.toml"]
name    = "ats_tracer-eco1"
design  = "build/ats_tracer_eco1/design.json"

[files]
synth = "build/ats_tracer_eco1/synth.v"
def   = "build/ats_tracer_eco1/finish.def"
gds   = "build/ats_tracer_eco1/ats_tracer.gds"

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ats_tracer/finish.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "to be filled"
