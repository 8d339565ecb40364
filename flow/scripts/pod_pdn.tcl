# =============================================================================
#  pod_pdn.tcl : pod power grid up to M6
# =============================================================================

# -----------------------------------------------------------------------------
#  Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
#  Grid
# -----------------------------------------------------------------------------

# The M6 straps are the pod's supply pins, which the top reaches through M7.
# At 1,250 MHz the straps at a 5.4 um pitch left the row of output buffers
# under the north edge 4 um from the nearest M6 strap, and the static drop
# there reached 0.62%. At a 5.12 um pitch a strap pair lies under that row,
# and M5 straps at a 2.7 um pitch shorten the rails' run to them.
define_pdn_grid -name pod -voltage_domains CORE -pins M6

add_pdn_stripe -grid pod -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid pod -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid pod -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid pod -layer M6 -width 0.288 -spacing 0.096 -pitch 5.120 -offset 0.513

add_pdn_connect -grid pod -layers {M1 M2}
add_pdn_connect -grid pod -layers {M2 M5}
add_pdn_connect -grid pod -layers {M5 M6}
