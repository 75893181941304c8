# The partitions keep their synthesized logic and only size and buffer,
# which their timing allows. The top sets REBUILD_CONES, whose repairs
# rebuild logic cones from their own leaves, because it missed setup
# without them. The database keeps these settings, so each is given every
# time.
if {[info exists ::env(REBUILD_CONES)] && $::env(REBUILD_CONES) eq "1"} {
  set_opt_config -keep_logic 0 -keep_cones 1
} else {
  set_opt_config -keep_logic 1
}
