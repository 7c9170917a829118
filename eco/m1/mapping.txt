# ----------------------------------------------------------------------------
# mapping.txt : release 2.0's spare cells as release 2.1 uses them
# ----------------------------------------------------------------------------

# Spares and what they become. The reset tree's root inverter rebuffer6589
# sits at (185.3, 32.9) um, the synchronizer's last stage at (176.9, 26.5)
# and the read data registers hrdata[0] and hrdata[4] at (195.5, 37.0) and
# (198.6, 38.9). Each group holds one spare flip-flop, so the stretch takes
# the four groups nearest the root, and its gates sit beside the flip-flop
# that reads them.
#     spare                  becomes                          reason
spare spare_c3r0_SDFHx1_0    u_reset_sync.running             nearest spare flip-flop to the root inverter (23 um), so it drives the tree with the least wire
spare spare_c2r0_SDFHx1_0    u_reset_sync.reset_delay[0]      nearest other spare flip-flop to the synchronizer's last stage (28 um), which feeds it
spare spare_c2r1_SDFHx1_0    u_reset_sync.reset_delay[1]      next nearest group to c2r0 and c3r0 (about 80 and 110 um of wire)
spare spare_c3r1_SDFHx1_0    u_reset_sync.reset_delay[2]      group above c3r0 (61 um to the AND that reads it)
spare spare_c3r0_AND4x1_0    next state of running            released and the three inverted delayed resets, beside running
spare spare_c3r0_INVx1_0     released                         the synchronizer's QN inverted, beside the AND
spare spare_c2r0_INVx1_0     reset_delay[0] to [1]            the flip-flops have QN only, so the inverter keeps reset_delay[1] in the RTL's polarity
spare spare_c2r1_INVx1_0     reset_delay[1] to [2]            as above, for reset_delay[2]
spare spare_c2r1_BUFx4_0     reset_delay[1] inverted, to the AND  drives the 112 um to the AND, since the flip-flop's QN alone also drives its chain neighbour 57 um away and reached 470 ps of slew against the 320 ps limit (run m01)
spare spare_c3r0_AO32x1_0    next state of hrdata[0]          the old next state, or an ID read with hresetn high; group c3r0 is 14 um from the register
spare spare_c3r0_AO32x1_1    next state of hrdata[4]          as above, for hrdata[4]

# Connections. Every net is looked up in release 2.0's layout before any pin
# moves: INST/PIN is the net on that pin there, new:NAME a net that the ECO
# makes. A pin named here leaves its old net first (a spare input its tie).
# The spare flip-flops keep their clock leaf, SI, SE and the chain net on QN.
#     cell                                    pin  net
pin   rebuffer6589                            A    spare_c3r0_SDFHx1_0/QN

# Chain 5 ends on the synchronizer's last stage, whose QN reached scan_out[5]
# through the reset tree's first three buffers. The branch to scan_out[5]
# (rebuffer6525 onward, which feeds nothing else) goes back to stage[1], so
# that the chain keeps its last flip-flop (run m02's chain check).
pin   rebuffer6525                            A    u_reset_sync.u_sync.stage[1]$_DFF_P_/QN
pin   spare_c2r0_SDFHx1_0                     D    u_reset_sync.u_sync.stage[1]$_DFF_P_/QN
pin   spare_c3r0_INVx1_0                      A    u_reset_sync.u_sync.stage[1]$_DFF_P_/QN
pin   spare_c3r0_INVx1_0                      Y    new:m1_released
pin   spare_c2r0_INVx1_0                      A    spare_c2r0_SDFHx1_0/QN
pin   spare_c2r0_INVx1_0                      Y    new:m1_reset_delay0
pin   spare_c2r1_SDFHx1_0                     D    new:m1_reset_delay0
pin   spare_c2r1_INVx1_0                      A    spare_c2r1_SDFHx1_0/QN
pin   spare_c2r1_INVx1_0                      Y    new:m1_reset_delay1
pin   spare_c3r1_SDFHx1_0                     D    new:m1_reset_delay1
pin   spare_c3r0_AND4x1_0                     A    new:m1_released
pin   spare_c3r0_AND4x1_0                     B    spare_c2r0_SDFHx1_0/QN
pin   spare_c2r1_BUFx4_0                      A    spare_c2r1_SDFHx1_0/QN
pin   spare_c2r1_BUFx4_0                      Y    new:m1_reset_delay1_n
pin   spare_c3r0_AND4x1_0                     C    new:m1_reset_delay1_n
pin   spare_c3r0_AND4x1_0                     D    spare_c3r1_SDFHx1_0/QN
pin   spare_c3r0_AND4x1_0                     Y    new:m1_running_next
pin   spare_c3r0_SDFHx1_0                     D    new:m1_running_next

# ID read: _137309_/Y and _144209_/Y together decode a word read of address
# 0 in IDLE, and rebuffer32/Y is hresetn; B1 and B2 both take the old next
# state
pin   u_ahb.hrdata[0]$_SDFFE_PP0P_            D    new:m1_hrdata_next0
pin   spare_c3r0_AO32x1_0                     A1   _137309_/Y
pin   spare_c3r0_AO32x1_0                     A2   _144209_/Y
pin   spare_c3r0_AO32x1_0                     A3   rebuffer32/Y
pin   spare_c3r0_AO32x1_0                     B1   _144211_/Y
pin   spare_c3r0_AO32x1_0                     B2   _144211_/Y
pin   spare_c3r0_AO32x1_0                     Y    new:m1_hrdata_next0
pin   u_ahb.hrdata[4]$_SDFFE_PP0P_            D    new:m1_hrdata_next4
pin   spare_c3r0_AO32x1_1                     A1   _137309_/Y
pin   spare_c3r0_AO32x1_1                     A2   _144209_/Y
pin   spare_c3r0_AO32x1_1                     A3   rebuffer32/Y
pin   spare_c3r0_AO32x1_1                     B1   _144215_/Y
pin   spare_c3r0_AO32x1_1                     B2   _144215_/Y
pin   spare_c3r0_AO32x1_1                     Y    new:m1_hrdata_next4
