source flow/scripts/setup.tcl
load_design $results/2_2_macros.odb

source flow/scripts/pin_order.tcl
place_pin_order flow/pin_order.txt

write_db $results/2_3_pins.odb
