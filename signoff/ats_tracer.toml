# ============================================================================
# ats_tracer.toml : sign-off configuration of the tracer block
# ============================================================================

include = ["signoff/ats_tracer.limits.toml", "signoff/ats_tracer.sources.toml",
           "signoff/ats_tracer.common.toml"]
design  = "design.json"

[files]
synth = "build/ats_tracer/synth.v"
def   = "build/ats_tracer/finish.def"
gds   = "build/ats_tracer/ats_tracer.gds"
