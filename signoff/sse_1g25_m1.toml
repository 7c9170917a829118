# ----------------------------------------------------------------------------
# sse_1g25_m1.toml : sign-off of release 2.1, a metal-only ECO of 2.0
# ----------------------------------------------------------------------------

include  = ["signoff/sse_1g25.limits.toml", "signoff/sse.power.toml"]
design   = "eco/m1/design.json"
patience = 3

# The test controller keeps the four shift clocks at a fixed stagger, so a
# path between scan groups in capture is a timed path, not a crossing.
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]


# Folder of the ECO's stages; the start is release 2.0's routed layout
[vars]
layout = "build/sse_1g25_m1"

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
sdc  = ["constraints/m1/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/m1/capture.sdc"]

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
from   = ["u_cdc.fabric_running", "spare_c3r0_SDFHx1_0"]
modes  = ["func"]
reason = "each domain sees the other's reset through a synchronizer; the core reset leaves from u_reset_sync.running, which is the spare flip-flop spare_c3r0_SDFHx1_0 in the layout (eco/m1/mapping.txt)"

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

# The bump feed points come from release 2.0's floorplan stage, on release
# 1.0's die
[[rebuilt]]
committed = "signoff/sse.power.toml"
built     = "build/sse_1g25/floorplan/power_sources.toml"

# ----------------------------------------------------------------------------
# ECO on release 2.0
# ----------------------------------------------------------------------------

# Metal only: every new function is a spare cell of release 2.0, rewired
[frozen]
start  = "build/sse_1g25/final/sse.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 2.1 changes metal and via layers only, so the cells, their places, the pins and the clock tree are release 2.0's"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The edit stage counts the nets whose pins change before the route (26 in
# build/sse_1g25_m1/edit/changed_nets.txt: the new nets, the nets that gain
# or lose a pin, and the tie nets of the used spares). The allowance of 8
# is for held nets that the route stage may release, one for each pin that
# held wires shut in; release 1.1's held route released 16 beside 434.
[[goal]]
figure = "nets_rerouted"
max    = 34
