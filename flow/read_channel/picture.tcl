# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(DEF)
save_image -resolution 0.05 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
