# ============================================================================
# ats_tracer.common.toml : modes and settings of both tracer layouts
# ============================================================================

patience = 3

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
scheme = "synchroniser"
from   = ["u_event_fifo.lost_toggle"]
reason = "toggle of the read side, flipped once for every E_LOST record that the event port delivers"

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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hdr_meta[2]", "hdr_meta[3]", "hdr_meta[4]", "hdr_meta[5]", "hdr_meta[6]",
           "hdr_meta[7]", "hdr_meta[8]", "hdr_meta[9]", "hdr_meta[10]",
           "hdr_meta[11]", "hdr_meta[18]", "hdr_meta[19]", "hdr_meta[20]",
           "hdr_meta[21]", "hdr_meta[22]", "hdr_meta[23]", "hdr_meta[24]",
           "hdr_meta[25]", "hdr_meta[26]", "hdr_meta[27]", "hdr_meta[34]",
           "hdr_meta[35]", "hdr_meta[36]", "hdr_meta[37]", "hdr_meta[38]",
           "hdr_meta[39]", "hdr_meta[40]", "hdr_meta[41]", "hdr_meta[42]",
           "hdr_meta[43]", "hdr_meta[50]", "hdr_meta[51]", "hdr_meta[52]",
           "hdr_meta[53]", "hdr_meta[54]", "hdr_meta[55]", "hdr_meta[56]",
           "hdr_meta[57]", "hdr_meta[58]", "hdr_meta[59]"]
reason = "cpl dwords is a completion field, and completions arrive only in slots 4 and 5 (ats_tracer Ports, Records and Registers, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["hdr_meta[12]", "hdr_meta[13]", "hdr_meta[14]", "hdr_meta[15]",
           "hdr_meta[28]", "hdr_meta[29]", "hdr_meta[30]", "hdr_meta[31]",
           "hdr_meta[44]", "hdr_meta[45]", "hdr_meta[46]", "hdr_meta[47]",
           "hdr_meta[60]", "hdr_meta[61]", "hdr_meta[62]", "hdr_meta[63]",
           "hdr_meta[76]", "hdr_meta[77]", "hdr_meta[78]", "hdr_meta[79]",
           "hdr_meta[92]", "hdr_meta[93]", "hdr_meta[94]", "hdr_meta[95]"]
reason = "the front end's timestamp bits are carried for the trace and used by no check (ats_tracer Ports, Records and Registers, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["hdr_tlp[68]", "hdr_tlp[69]", "hdr_tlp[70]", "hdr_tlp[71]", "hdr_tlp[72]",
           "hdr_tlp[73]", "hdr_tlp[74]", "hdr_tlp[75]", "hdr_tlp[196]",
           "hdr_tlp[197]", "hdr_tlp[198]", "hdr_tlp[199]", "hdr_tlp[200]",
           "hdr_tlp[201]", "hdr_tlp[202]", "hdr_tlp[203]", "hdr_tlp[324]",
           "hdr_tlp[325]", "hdr_tlp[326]", "hdr_tlp[327]", "hdr_tlp[328]",
           "hdr_tlp[329]", "hdr_tlp[330]", "hdr_tlp[331]", "hdr_tlp[452]",
           "hdr_tlp[453]", "hdr_tlp[454]", "hdr_tlp[455]", "hdr_tlp[456]",
           "hdr_tlp[457]", "hdr_tlp[458]", "hdr_tlp[459]"]
reason = "record bits [75:68] of slots 0 to 3 are reserved, or hold the read and write bits of a page request, which get V_PASS unchecked (ats_tracer Ports, Records and Registers, sections 4.1 and 4.8)"

[[allow]]
what   = "unread_input"
names  = ["hdr_tlp[586]", "hdr_tlp[587]", "hdr_tlp[714]", "hdr_tlp[715]"]
reason = "record bits [75:74] of slots 4 and 5 are reserved in every host-to-device kind (ats_tracer Ports, Records and Registers, sections 4.4, 4.6 and 4.8)"


[[allow]]
what   = "unread_input"
names  = ["hdr_tlp[67]", "hdr_tlp[195]", "hdr_tlp[323]", "hdr_tlp[451]"]
reason = "record bit 67 of slots 0 to 3 is the no-write bit of a translation request, which the mirror does not keep because the mirrored write permission is the completion's W alone, or the last bit of a page request, which gets V_PASS unchecked (ats_tracer Ports, Records and Registers, sections 4.1, 4.8 and 5.3)"
