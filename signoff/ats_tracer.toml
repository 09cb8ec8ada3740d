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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mem_n"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.write_gray", "u_event_fifo.delivered_gray"]
reason = "Gray-coded pointers of the event FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.lost_request", "u_event_fifo.lost_answer", "u_event_fifo.read_active"]
reason = "request and answer toggles of the lost count, and the read side's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_event_fifo.lost_hold"]
to     = ["u_event_fifo.lost"]
reason = "held stable while the request toggle is in flight, and taken only once its synchronized copy differs from the answer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_mux.link_enable", "u_clk_mux.mem_enable"]
gated_by = ["mode_replay"]
reason   = "clock switch handshake, each side taking the other's enable through two falling-edge flops"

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
