read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 1 $::env(PICTURE_PNG)
