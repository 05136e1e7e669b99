# Noise cures off

# laypnr's repair also buffers wires against crosstalk, which no limit of sign-off asks for.
# On the global routes of this top that cut 59,228 wires with 129,808 buffers, 29% more area
# than the rows hold. The setting is kept in the database, so every later repair leaves it.
set_signoff_parts -noise_cures 0
