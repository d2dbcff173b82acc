# ======================================================================
# outline.tcl : table_partition abstract from its floorplan database
# ======================================================================

# Stands in for the partition's own abstract until its layout writes
# one: the outline, the east-edge pins and the M6 supply pins are final
# at the floorplan, and the whole inside is blocked on M1 to M6.
set source_db $::env(PARTITION_DB)
set lef_file  $::env(OUTLINE_LEF)

read_db $source_db
write_abstract_lef -bloat_occupied_layers $lef_file
