# sve_port power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins, which the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset puts a pair of M5 straps just inside the row ends beside the
# east macro column
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Give the macros M5 straps of their own across their M4 supply bars
# With the core's straps alone, one M5 strap a rail reached the east
# register files' bars, and the drop was 0.86% at the 6.99 mW that sign-off
# feeds a register file. With a 1.0 um halo the core straps stopped short of
# the threshold RAM and lost their vias to a VSS M6 strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
