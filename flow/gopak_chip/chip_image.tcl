# Picture of the routed chip: pads, partition, ring, straps and signal wires
read_db $::env(CHIP_DB)
save_image -width 900 -display_option {Layers/TopMetal2 true} $::env(IMAGE_FILE)
