# ----------------------------------------------------------------------------
# sse_1g25.toml : sign-off of release 2.0, the 1.25 GHz grade
# ----------------------------------------------------------------------------

include  = ["signoff/sse_1g25.limits.toml", "signoff/sse.power.toml"]
design   = "grade/design.json"
patience = 3

# The test controller keeps the four shift clocks at a fixed stagger, so a
# path between scan groups in capture is a timed path, not a crossing.
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]


# Folder of the grade's layout stages; another run's folder can be judged by -D
[vars]
layout = "build/sse_1g25"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "$layout/synth/sse.v"
def   = "$layout/final/sse.def"
gds   = "$layout/final/sse.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1g25/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so the slave needs only htrans[1], which tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The entries below hold in func, where core_clk and fabric_clk are
# asynchronous. In capture both domains run on the shift clocks.

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge", "u_cdc.irq_level", "u_cdc.request", "u_cdc.granted"]
modes  = ["func"]
reason = "four-phase request and acknowledge, the interrupt level and the kernel-lock grant, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "the asynchronous core reset enters only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.fabric_running", "u_reset_sync.u_sync.stage[1]"]
modes  = ["func"]
reason = "each domain sees the other's reset through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.staged_line", "u_ahb.staged_data", "u_cdc.request_index", "u_cdc.request_kernel",
          "u_cdc.request_wdata", "u_cdc.request_write"]
modes  = ["func"]
reason = "held by the fabric side from the request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_error", "u_cdc.response_rdata"]
modes  = ["func"]
reason = "held by the core until the request falls; the fabric side takes them on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# The bump feed points come from the floorplan stage, on release 1.0's die
[[rebuilt]]
committed = "signoff/sse.power.toml"
built     = "$layout/floorplan/power_sources.toml"
