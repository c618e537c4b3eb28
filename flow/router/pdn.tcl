# Router power grid
source flow/common/session.tcl
read_libraries {slow}

set build build/router
read_db $build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid on M1, M2, M5 and M6, with the supply pins on M6
# The router stops at M6, so the M6-to-M7 via spacing of the kit never arises inside it. The static drop
# budget inside the router is 0.75% of the supply, the rest of the 3% being the block grid's.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap each SRAM on M5 at 1.08 um
# An SRAM draws several times the current of the cells around it through M4 rails only 8.4 um long, which the
# core's 5.4 um M5 pitch crosses once or twice. Eight strap pairs over each SRAM feed every rail along its length.
# The SRAM's signal pins sit on M4 at its side edge, outside the straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
puts "pdn: wrote $build/pdn.odb"
