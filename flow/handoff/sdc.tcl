# the committed constraints of one mode, as sign-off reads them on the final
# database, written out whole
# The port delays refer to the register nearest the mean clock arrival, which
# is chosen with the slow and the fast corner loaded, each with its parasitics.
read_db $::env(HANDOFF_DB)
define_corners slow fast
foreach library $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
