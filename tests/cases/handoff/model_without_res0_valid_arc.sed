# Timing model in which res0_valid has lost its clock-to-output arc
/^    pin("res0_valid") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
