# Read flops
# The read flops, input diodes and input drivers were held at their pins through global placement. From here on they are
# ordinary cells, so that legalization and repair can move them by a site or two.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 923 "$released read flops and diodes released after global placement"
