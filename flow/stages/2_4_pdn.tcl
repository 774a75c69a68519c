# GSU power grid

source [file dirname [info script]]/load.tcl
load_stage 2_3_pins.odb
set block [ord::get_db_block]

# Connect the taps to the supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Build each macro's grid from its M4 supply pins up to the M7 straps
# A macro draws several milliamperes, so its own M6 straps take the current straight up into the M7 straps
# that cross it. Through the core's M6 straps alone, the walk to the next M7 strap cost up to 4% of drop.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer strap} [list M5 $macro_strap_m5 M6 $macro_strap_m6] {
  dict with strap {
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

write_stage 2_4_pdn.odb
