# One mode's constraints as the timer holds them on the final layout at one corner
# The port budgets then stand against a named clock pin, so the copy needs no helper procedure.
foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEW_RESOLVED_SDC)
