read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)
# Supply nets hidden, so that the tiles and the spine's cells show.
save_image -resolution 0.35 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_PICTURE)
