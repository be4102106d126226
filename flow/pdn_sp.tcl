# ====================================================================
# pdn_sp.tcl
# Power grid of the derivative's outline
# ====================================================================

# ====================================================================
# Sizing for the 3% static drop (36 mV per rail at 1.2 V)
# ====================================================================
#
# Current, estimated: history reads (4 x 36 pJ), weight reads (2 x 48 pJ)
# and writes at 120 MHz give about 35 mW in the SRAMs, cells and clock
# tree up to 45 mW, so 80 mW or 67 mA per rail.
#
# The block is fed at its TopMetal1 pins. Drops below them, per rail:
#
#   Metal1 rail, 0.44 um at 0.135 ohm/sq = 0.31 ohm/um. At twice the mean
#   cell current density (60 mA/mm2) a rail carries 0.23 uA/um, and
#   between TopMetal1 straps 150 um apart drops J r L^2 / 8 = 0.2 mV.
#   Each via stack down to it carries 34 uA through about 6 ohm: 0.2 mV.
#
#   SRAM: a bank draws up to 4.5 mA on VDD. Metal5 straps of 1.2 um
#   (0.086 ohm/um) at a 52.92 um pitch cross each bank four times, so a
#   strap carries 1.1 mA over 685 um and drops 0.4 mV between TopMetal1
#   crossings. Via4 arrays onto the bank's Metal4 pins and TopVia1
#   arrays add less than 0.1 mV each.
#
#   TopMetal1 strap, 6 um at 0.021 ohm/sq: 4.2 mA over the core height.
#   Fed only at its two ends by the chip it would drop 3 mV; fed every
#   200 um, 0.05 mV.
#
# The block's own drop stays near 1 mV (0.1%), which leaves nearly all of
# the 3% to the chip's grid. Metal5 is also a signal layer, so its straps
# are kept to 5% of its tracks. The currents stay below half the LEF's
# limits (Metal5 2.4 mA per strap, TopMetal1 90 mA per strap).

# The derivative's outline keeps the base's strap pitches. Its core is
# 1982.40 um wide, which holds 14 TopMetal1 pairs (VSS and VDD, 16 um over
# both) at a 150 um pitch, 1966 um from the first strap's edge to the
# last's. The offset places the first strap's centre 8.2 um into the core,
# which leaves 5.2 um of core west of the first strap and 11.2 um east of
# the last. The
# Metal5 straps keep their place between the rails, every 14 rows. At
# the final's 49 mW computing power (41 mA per rail) the estimates above
# fall, because the TopMetal1 straps and Metal5 spans over a 416.64 um
# bank are both shorter.
set rail_width    0.44
set metal5_width  1.2
set metal5_space  2.58
set metal5_pitch  52.92
set metal5_offset 20.19
set top_width     6.0
set top_space     4.0
set top_pitch     150.0
set top_offset    8.2

# ====================================================================
# Supply nets
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ====================================================================
# Core grid
# ====================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip. Metal1 and Metal5 both run along the rows, and the via stacks from
# the rails to TopMetal1 pass Metal5 with pads wider than the rail. Each
# Metal5 strap therefore lies midway between two rails (1.2 um in the
# 3.34 um gap, a pitch of 14 rows), and wider straps leave some rails
# without a stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_space \
  -pitch $top_pitch -offset $top_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ====================================================================
# SRAM grid
# ====================================================================

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. The
# core's Metal5 straps cross them and are tied down to them here.
define_pdn_grid -macro -name sram -cells [list $::env(HISTORY_SRAM) RM_IHPSG13_1P_512x64_c2_bm_bist] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
