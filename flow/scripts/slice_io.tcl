source $::env(FLOW_SCRIPTS)/slice_pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
