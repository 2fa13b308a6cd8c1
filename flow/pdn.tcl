# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 straps with the block's supply pins on M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
source [file join [file dirname [info script]] global_connect.tcl]

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.3 -pitch 5.4 -offset 2.0

# Top straps
# One strap of each rail every 8 um on M8 and M9. The chip's bumps land on the M9 straps, VDD at
# x = 7.16 + 40i and VSS at x = 27.16 + 40i, and the 8 um pitch puts a strap of the right rail under
# every bump column. Bands of three straps of one rail 2.9 um apart did not work: pdngen left out
# every second strap of the band.
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width 1.8 -pitch 8.0 -offset 5.0 -nets VDD
  add_pdn_stripe -grid core -layer $layer -width 1.8 -pitch 8.0 -offset 1.0 -nets VSS
}

# Each layer reaches the next one up, so no via stack passes a layer without a strap on it. The stacks
# from M5 to M8 of the earlier grid left M6 pads as tall as the M8 straps, over the deck's 640 nm.
# Above M6 the default via arrays break the cut spacing, so those connections get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins are M4 bars across the macro, every 0.77 or 1.54 um. An SRAM draws as much as 8 mA
# from its small area, so it gets its own M5 straps every 1.08 um and M6 straps every 2.7 um, joined to
# the core grid's M7. The core grid runs up to the macro's edge, since a halo leaves the rows beside
# the macro without an M5 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

# The flow runs pdngen after this file
