source flow/settings.tcl
set CORE_ASPECT_RATIO 2.5
