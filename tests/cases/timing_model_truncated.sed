# The hand-off fast model cut off inside the pin of refill_valid, as a write
# that stopped halfway leaves it; apply like timing_model_shifted_arcs.sed and
# give the result to scripts/check_timing_model.tcl as TIMING_MODEL_FAST_LIB.
/^    pin ("refill_valid") {$/,$ {
  /^    pin ("refill_valid") {$/,/^      timing () {$/!d
}
