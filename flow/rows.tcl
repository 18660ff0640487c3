# Rows
# Rows stop one halo short of every macro, so no cell sits against a macro edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10

# Pin channels
# Macro placement leaves soft blockages over the cell channels in front of the SRAM pin edges, which would keep
# the tie cells and hold delay cells of the pins out of the channels made for them. The rows already stop a halo
# short of every macro, so the soft blockages go.
set soft_blockages [lmap blockage [[ord::get_db_block] getBlockages] {expr {[$blockage isSoft] ? $blockage : [continue]}}]
foreach blockage $soft_blockages {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 940 "[llength $soft_blockages] soft placement blockages removed"
