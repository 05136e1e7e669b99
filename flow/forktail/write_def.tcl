# Placed top as DEF

read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
puts "placed DEF: $::env(PLACED_DEF)"
