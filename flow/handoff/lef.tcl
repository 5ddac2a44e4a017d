source flow/lib/common.tcl

read_views
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
