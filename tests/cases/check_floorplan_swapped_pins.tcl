source flow/settings.tcl
set SOUTH_PIN_ORDER tests/cases/south_pins_swapped.txt
