add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the Metal5 straps are the supply pins that the top lands on
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
# Metal4 stripes at half the strap pitch: at 50.4 um the Metal1 rails between
# them left an estimated 1.1% of static drop, over the tile's 1.0% share
add_pdn_stripe -grid tile -layer Metal4 -width 1.8 -pitch 25.2 -offset 12.0
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 45.36 -offset 10.0
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
