# The hand-off abstract without its VDD and VSS pins; apply with
# sed -f abstract_no_supply_pins.sed omolon_l1i.lef and give the result to scripts/check_abstract.tcl.
/^  PIN VDD$/,/^  END VDD$/d
/^  PIN VSS$/,/^  END VSS$/d
