# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(DEF)

# Microns a pixel, 0.05 unless asked otherwise
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.05}]
save_image -resolution $resolution $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
