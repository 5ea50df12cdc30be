# The hand-off slow model with the clock-to-output of fetch_rsp_valid 1000 ps
# late and the setup and hold arcs of snoop_valid removed; apply with
# sed -f timing_model_shifted_arcs.sed omolon_l1i_slow.lib and give the result
# to scripts/check_timing_model.tcl as TIMING_MODEL_SLOW_LIB.
/^    pin ("fetch_rsp_valid") {$/,/^    }$/ {
  /^        cell_rise\|^        cell_fall/,/^        }$/ {
    /values (/,/);$/ s/\("\|, \)\([0-9]\)/\11\2/g
  }
}
/^    pin ("snoop_valid") {$/,/^    }$/ {
  /^      timing () {$/,/^      }$/d
}
