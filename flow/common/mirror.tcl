# Cell mirroring, in a session of its own

# optimize_mirroring is not repeatable at 8 threads: the same placed way
# came out in three ways over seven runs (HPWL 175,211.5 to 175,212.1 um,
# record runs/kemi_way/mirror_replay.rst). At 1 thread it gave one result
# in every run, so it runs at 1 thread.
source flow/common/setup.tcl
read_db $::env(MIRROR_FROM)
set_thread_count 1
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_TO)
