read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(TILE_DEF)
# Supply nets and pin shapes hidden, so that the signal routing shows. The
# M6 supply pins would otherwise draw markers wider than the tile's edge.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Pins} false} $::env(TILE_PICTURE)
