# LEF abstract of a routed level

set_thread_count $::env(THREADS)
read_db $::env(ODB)

write_abstract_lef -bloat_occupied_layers $::env(OUT)
utl::info FLW 70 "wrote $::env(OUT)"
