# ============================================================================
# top_pdn.tcl : ribble_sce power grid, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps through every pair channel and over the
# SRAMs, and the M8/M9 mesh under the bumps. The mesh pitch of 10 um puts
# a strap of each net under every 12 um bump pad.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 1.7

# V6 and V7 cuts at the default spacing break the deck's via spacing, and V8
# cuts at 0.097 um fail the GDS wire check, so all three get a wider pitch.
# A stack from M5 to M8 is kept to six rows of cuts, because its M6 landing
# would otherwise take the M8 strap's height and break the 0.64 um limit.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Pods
# ----------------------------------------------------------------------------

# M7 straps over each pod cross its M6 supply pins and rise to the M8 mesh.
# The core's M5 straps stop 0.54 um above each pod. Without the halo the
# ground straps came down to 0.15 um above the pod, where the pod's M5 pins
# at 0.24 um pitch lie under them, and 186 wires into those pins broke M5
# spacing at the strap ends. The rows allow no larger halo.
define_pdn_grid -name pod -macro -cells {ribble_pod} -voltage_domains CORE \
  -halo {0 0 0 0.54}
add_pdn_stripe -grid pod -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid pod -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pod -layers {M7 M8} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# M5 straps of each SRAM's own stand 1 um clear of both side edges, so no
# strap lies over the signal pins of a mirrored or an unmirrored copy. The
# halo is 0.2 um above and below, or the rails of the rows next to the SRAM
# lose their vias up.
define_pdn_grid -name sram -macro -cells {fakeram_256x64} -voltage_domains CORE \
  -halo {0.5 0.2 0.5 0.2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
