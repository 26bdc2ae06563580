source [file join [file dirname [info script]] settings.tcl]

set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
read_db $build_dir/6_final.odb

# The merged abstract is handed off. The exact one stays in the build, for the read-back check of the notch pins.
write_abstract_lef $::env(VIEW_ABSTRACT)
write_abstract_lef -bloat_factor 1 $::env(VIEW_EXACT)
