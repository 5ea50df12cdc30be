# The hand-off abstract with M9 obstructed over the whole block, supply straps
# included, as write_abstract_lef -bloat_occupied_layers leaves it; apply like
# abstract_no_supply_pins.sed.
/^  OBS$/,/^  END$/s/^    LAYER M9 ;$/&\n      RECT 0.000 0.000 232.848 174.960 ;/
