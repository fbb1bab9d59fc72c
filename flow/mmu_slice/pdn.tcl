source $::env(SLICE_SETUP)

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins. Their pitch leaves the west to east bus tracks free.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::slice_m5_straps width spacing pitch offset
add_pdn_stripe -grid slice -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::slice_m6_straps width spacing pitch offset
add_pdn_stripe -grid slice -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. The core's M5 straps, 5.4 um apart, cross a 6.08 um macro
# once per net and left it 3% below the supply, so each macro gets its own M5 straps every 1.08 um, joined to the
# M4 bars below and the M6 straps above.
# The halo keeps the core's M5 straps 1.5 um clear of the macros' pin edges (west and east) and none to the north
# and south. With 2 um all round, the core straps between the two macro pairs stopped at the M6 straps 2 um short
# of the macros, so the two rows next to each macro's inner edge reached M5 only 27 um away, at x = 17.7 and
# 44.7 um, and read the slice's worst static drop (0.53% VDD, 0.56% VSS; slice route 6).
# Each supply bar of the macro is 0.096 um of M4 across its width, and sign-off's analysis draws the macro's current
# from the middle of each bar. With the pairs 0.54 um apart (offset 0.3), the VDD strap stood over that middle and
# the nearest VSS straps 0.39 and 0.47 um away along the bar: VDD read 0.424% and VSS 0.50043% at one of those
# middles (slice route 7). The VDD and VSS straps of a pair now stand 0.108 um apart, and one pair straddles the
# macro's middle (3.04 um from its edge), so that each net has a via within 0.06 um of every bar's middle; the
# straps take the same M5 tracks over the macro as before.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.5 0.0 1.5 0.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.108 -pitch 1.08 -offset 0.718
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
