# Writes the LEF abstract of the core partition that the chip floorplan reads

read_db $::env(CORE_ODB)

# Every layer that the partition uses is blocked over its whole outline, so
# chip wiring crosses it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(CORE_LEF)
